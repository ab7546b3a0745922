.PHONY: checks checks_bad \
        check_reset_unknown check_reset_unknown_rtl check_reset_unknown_panel check_reset_unknown_netlist \
        check_reset_unknown_bad check_cells check_cells_bad check_scan_shift check_scan_shift_bad \
        check_clock_tree check_clock_tree_bad check_flat_timing check_flat_timing_placed check_flat_timing_bad \
        check_idle_power check_idle_power_bad check_clock_wires check_clock_wires_bad report_b0_margins report_hold_buffers

CHECKS_OUT   := build/checks
CHECK_CASES  := tests/cases/checks
OPENROAD_RUN := openroad -exit -no_splash -threads 1

# Latest database of the level, unless STAGE names one
STAGE        ?= $(basename $(notdir $(lastword $(wildcard $(OUT)/5_place.odb $(OUT)/6_cts.odb $(OUT)/7_route.odb \
                                                          $(OUT)/final.odb $(OUT)/eco.odb))))
STAGE_DB      = $(OUT)/$(STAGE).odb

# Corner libraries; the macros have one typical view, read at both corners
fast_lib          = $(firstword $(wildcard $(NLDM_DIR)/$(1).gz $(NLDM_DIR)/$(1)) $(NLDM_DIR)/$(1))
FAST_LIBS        := $(foreach name,$(foreach vt,$(VT_FLAVOURS),$(call lib_names,$(vt),FF)),$(call fast_lib,$(name)))
SLOW_CORNER_LIBS  = $(SLOW_LIBS) $(MACRO_LIBS)
FAST_CORNER_LIBS  = $(FAST_LIBS) $(MACRO_LIBS)
CORNER_SETTINGS   = SLOW_CORNER_LIBS="$(SLOW_CORNER_LIBS)" FAST_CORNER_LIBS="$(FAST_CORNER_LIBS)" \
                    SDC_DIR=flow/constraints RC_TCL=$(RC_TCL)

# The netlist reset check reads both levels' netlists, so it runs with the top's checks
RESET_CHECKS = $(if $(filter bse_top,$(LEVEL)),check_reset_unknown_netlist,check_reset_unknown_rtl check_reset_unknown_panel)
checks: $(RESET_CHECKS) check_cells check_scan_shift check_idle_power check_clock_tree \
        $(if $(filter b0_final,$(STAGE)),check_clock_wires)
checks_bad: check_reset_unknown_bad check_cells_bad check_scan_shift_bad check_clock_tree_bad check_flat_timing_bad \
            check_idle_power_bad check_clock_wires_bad

# FOUR-STATE RESET
# The netlist views read the synthesized netlists unless STAGE is given on the command line
NETLIST_STAGE = $(if $(filter command line environment,$(origin STAGE)),$(STAGE),1_synth)

check_reset_unknown: check_reset_unknown_rtl check_reset_unknown_panel check_reset_unknown_netlist

check_reset_unknown_rtl:
	scripts/check_reset_unknown.sh rtl

check_reset_unknown_panel:
	NETLIST_STAGE=$(NETLIST_STAGE) scripts/check_reset_unknown.sh panel

check_reset_unknown_netlist:
	NETLIST_STAGE=$(NETLIST_STAGE) scripts/check_reset_unknown.sh netlist

# An output stage whose valid flop has no reset
check_reset_unknown_bad:
	scripts/expect_fail.sh reset_unknown_rtl \
	  scripts/check_reset_unknown.sh rtl $(CHECK_CASES)/reset_unknown/bse_skid_buffer.sv

# UTILIZATION, SLVT AND HOLD BUFFERS
# Utilization counts the cells after scan insertion, so it is read on the scan database whatever STAGE is
CELL_LIMITS := SLVT_LIMIT=0.32 HOLD_LIMIT=0.10 HOLD_PATTERNS='hold* scan_hold*' UTILIZATION_TOLERANCE=0.01
START_UTILIZATION = $(if $(filter bse_panel,$(LEVEL)),$(call setting,UTILIZATION))

check_cells:
	@test -n "$(STAGE)" || { echo "CHECK $(LEVEL)_cells - - FAIL"; echo "no database under $(OUT)"; exit 1; }
	@env $(call settings,LEVEL MACRO_HALO) UTILIZATION="$(START_UTILIZATION)" $(CELL_LIMITS) CHECK_DB=$(OUT)/4_scan.odb \
	  CHECK_FIGURES=utilization $(OPENROAD_RUN) scripts/check_cells.tcl
	@env $(call settings,LEVEL MACRO_HALO) UTILIZATION="$(START_UTILIZATION)" $(CELL_LIMITS) CHECK_DB=$(STAGE_DB) \
	  CHECK_FIGURES="slvt hold" $(OPENROAD_RUN) scripts/check_cells.tcl

# Three SLVT cells of four, hold buffers of a third of the area, and a core far too large
check_cells_bad:
	env $(call settings,TECH_LEF CELL_LEFS MACRO_LEFS PLATFORM_DIR) CHECK_DB=$(CHECKS_OUT)/cells_bad/bad_cells.odb \
	  $(OPENROAD_RUN) $(CHECK_CASES)/cells/bad_cells.tcl
	scripts/expect_fail.sh bse_panel_utilization,bse_panel_slvt_share,bse_panel_hold_buffer_share env LEVEL=bse_panel MACRO_HALO=2.0 UTILIZATION=0.53 $(CELL_LIMITS) \
	  CHECK_DB=$(CHECKS_OUT)/cells_bad/bad_cells.odb CHECK_FIGURES="utilization slvt hold" \
	  $(OPENROAD_RUN) scripts/check_cells.tcl

# SCAN SHIFT
check_scan_shift:
	scripts/check_scan_shift.sh $(LEVEL) $(STAGE)

# Eight chains of three flops: one with an extra inverter, one tied off, one floating
check_scan_shift_bad:
	SCAN_NETLIST=$(CHECK_CASES)/scan_shift/bad_panel.v SCAN_CHAIN_LIST=$(CHECK_CASES)/scan_shift/bad_panel_chains.txt \
	  scripts/expect_fail.sh scan_shift_bse_panel scripts/check_scan_shift.sh bse_panel

# IDLE POWER
# Netlist simulation of the workload and power at SS in each window; about 25 minutes a level
check_idle_power: $(SLOW_LIBS)
	@$(CORNER_SETTINGS) scripts/check_idle_power.sh $(LEVEL) $(STAGE)

# 4000 flops that toggle on the ungated clock in every cycle
check_idle_power_bad: $(SLOW_LIBS)
	SOURCE_DB=$(STAGE_DB) CHECK_DB=$(CHECKS_OUT)/idle_power_bad/$(LEVEL).odb \
	  $(OPENROAD_RUN) $(CHECK_CASES)/idle_power/free_running.tcl
	@$(CORNER_SETTINGS) IDLE_POWER_DATABASE=$(CHECKS_OUT)/idle_power_bad/$(LEVEL).odb \
	  scripts/expect_fail.sh design_idle_power_ratio scripts/check_idle_power.sh $(LEVEL) $(STAGE)

# CLOCK TREE
# At the top the check also reads the panel's database of the same stage, and the partition's views of the
# same revision
CLOCK_PANEL_VIEWS = $(if $(filter b0_final,$(STAGE)),$(B0_PANEL)/b0_views/bse_panel_ss.lib $(B0_PANEL)/b0_views/bse_panel_ff.lib,\
                    $(call setting,BLOCK_LIBS) $(call setting,BLOCK_FF_LIBS))
check_clock_tree: $(SLOW_LIBS)
	@$(CORNER_SETTINGS) PANEL_SLOW_LIB="$(if $(call setting,BLOCK_LIBS),$(word 1,$(CLOCK_PANEL_VIEWS)))" \
	  PANEL_FAST_LIB="$(if $(call setting,BLOCK_FF_LIBS),$(word 2,$(CLOCK_PANEL_VIEWS)))" \
	  scripts/check_clock_tree.sh $(LEVEL) $(STAGE)

# A flop whose clock pin floats
check_clock_tree_bad: $(SLOW_LIBS)
	env $(call settings,TECH_LEF CELL_LEFS PLATFORM_DIR) CHECK_DB=$(CHECKS_OUT)/clock_tree_bad/bse_panel/6_cts.odb \
	  $(OPENROAD_RUN) $(CHECK_CASES)/clock_tree/bad_panel.tcl
	@$(CORNER_SETTINGS) SDC_DIR=$(CHECK_CASES)/clock_tree CLOCK_TREE_DATABASES=$(CHECKS_OUT)/clock_tree_bad \
	  scripts/expect_fail.sh bse_panel_clock_arrivals_ss,bse_panel_clock_arrivals_ff \
	  scripts/check_clock_tree.sh bse_panel 6_cts

# CLOCK WIRES
# The B0 route keeps A0's clock wires: every path of every clock net's wire in the B0 database is compared
# with the A0 database's
CLOCK_WIRE_DUMPS := $(CHECKS_OUT)/clock_wires

check_clock_wires:
	@env LEVEL=$(LEVEL) CHECK_DB=$(B0_FROM)/eco.odb CLOCK_WIRE_DUMP=$(CLOCK_WIRE_DUMPS)/$(LEVEL)_a0.txt \
	  $(OPENROAD_RUN) scripts/check_clock_wires.tcl
	@env LEVEL=$(LEVEL) CHECK_DB=$(B0_OUT)/b0_final.odb CLOCK_WIRE_DUMP=$(CLOCK_WIRE_DUMPS)/$(LEVEL)_b0.txt \
	  CLOCK_WIRE_START=$(CLOCK_WIRE_DUMPS)/$(LEVEL)_a0.txt $(OPENROAD_RUN) scripts/check_clock_wires.tcl

# A copy of one clock segment of the A0 database, one track over
check_clock_wires_bad:
	env SOURCE_DB=$(B0_FROM)/eco.odb CHECK_DB=$(CHECKS_OUT)/clock_wires_bad/$(LEVEL).odb \
	  $(OPENROAD_RUN) $(CHECK_CASES)/clock_wires/moved_wire.tcl
	@env LEVEL=$(LEVEL) CHECK_DB=$(B0_FROM)/eco.odb CLOCK_WIRE_DUMP=$(CLOCK_WIRE_DUMPS)/$(LEVEL)_a0.txt \
	  $(OPENROAD_RUN) scripts/check_clock_wires.tcl
	scripts/expect_fail.sh $(LEVEL)_clock_wires env LEVEL=$(LEVEL) CHECK_DB=$(CHECKS_OUT)/clock_wires_bad/$(LEVEL).odb \
	  CLOCK_WIRE_DUMP=$(CLOCK_WIRE_DUMPS)/$(LEVEL)_bad.txt CLOCK_WIRE_START=$(CLOCK_WIRE_DUMPS)/$(LEVEL)_a0.txt \
	  $(OPENROAD_RUN) scripts/check_clock_wires.tcl

# FLAT TIMING
# Reads the final netlists and parasitics that sign-off writes for each level; REVISION=B0 reads the B0 runs'
# and times them under the B0 rules
check_flat_timing: $(SLOW_LIBS)
	@$(CORNER_SETTINGS) REVISION=$(REVISION) scripts/check_flat_timing.sh build/signoff

# Before routing: the placed netlists of both levels, with no parasitics
check_flat_timing_placed: $(SLOW_LIBS)
	mkdir -p $(CHECKS_OUT)/flat_netlists
	for level in bse_top bse_panel; do \
	  printf 'read_db build/flow/%s/$(STAGE).odb\nwrite_verilog $(CHECKS_OUT)/flat_netlists/%s.v\n' $$level $$level \
	    > $(CHECKS_OUT)/flat_netlists/write_$$level.tcl; \
	  $(OPENROAD_RUN) $(CHECKS_OUT)/flat_netlists/write_$$level.tcl; \
	done
	@$(CORNER_SETTINGS) FLAT_NETLISTS=$(CHECKS_OUT)/flat_netlists scripts/check_flat_timing.sh

# A path from a panel flop to a top flop that the clock period cannot hold
check_flat_timing_bad: $(SLOW_LIBS)
	@$(CORNER_SETTINGS) SDC_DIR=$(CHECK_CASES)/flat_timing FLAT_NETLISTS=$(CHECK_CASES)/flat_timing \
	  scripts/expect_fail.sh flat_func_ss_setup,flat_func_ff_setup,flat_shift_ss_setup,flat_shift_ff_setup \
	  scripts/check_flat_timing.sh

# B0 MARGINS
# Endpoints under 5 ps of hold slack per corner and mode, and data nets over 110 ps at SS, on the level's ECO
# database with the flow's own extraction: the work that the B0 rules leave for an ECO
report_b0_margins: $(SLOW_LIBS)
	@mkdir -p $(CHECKS_OUT)/b0_margins
	@for corner in ss ff; do for mode in func shift; do \
	  if [ $$corner = ss ]; then libs="$(SLOW_CORNER_LIBS) $(call setting,BLOCK_LIBS)"; \
	  else libs="$(FAST_CORNER_LIBS) $(call setting,BLOCK_FF_LIBS)"; fi; \
	  env CORNER_LIBS="$$libs" CHECK_DB=$(OUT)/eco.odb SPEF=$(OUT)/eco.spef SDC=flow/constraints/$(LEVEL).$$mode.sdc \
	    RC_TCL=$(RC_TCL) CORNER=$$corner MODE=$$mode openroad -exit -no_splash -threads 2 scripts/report_b0_margins.tcl \
	    > $(CHECKS_OUT)/b0_margins/$(LEVEL)_$${corner}_$$mode.log 2>&1 & \
	done; done; wait; \
	grep -h "^MARGIN" $(CHECKS_OUT)/b0_margins/$(LEVEL)_*.log | sed "s/^MARGIN/MARGIN $(LEVEL)/"; \
	test $$(grep -h "^MARGIN" $(CHECKS_OUT)/b0_margins/$(LEVEL)_*.log | wc -l) -eq 5

# HOLD BUFFERS BY PATH CLASS
report_hold_buffers:
	@CHECK_DB=$(OUT)/eco.odb $(OPENROAD_RUN) scripts/report_hold_buffers.tcl | grep -v '^\['
