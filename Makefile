LEVEL   ?= bse_panel
THREADS ?= 4

include flow/settings.mk

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: FORCE synth floorplan pdn scan place cts route finish eco gds picture views ir check_floorplan check_floorplan_bad \
        panel top signoff clean_level

OUT         := build/flow/$(LEVEL)
STAMP       := flow/scripts/stamp.sh
SCRIPTS     := flow/scripts
DESIGN_JSON := $($(LEVEL).DESIGN_JSON)
SDC_FUNC    := flow/constraints/$(LEVEL).func.sdc
SDC_SHIFT   := flow/constraints/$(LEVEL).shift.sdc

# Lists from the level's design file; an empty list stops synthesis
json_list    = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d.get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1) 2>/dev/null)
RTL_FILES    := $(call json_list,files)
RTL_INCLUDES := $(call json_list,inc)

# A setting is the level's own value where it has one, else the common one
setting  = $(if $(filter undefined,$(origin $(LEVEL).$(1))),$($(1)),$($(LEVEL).$(1)))
settings = $(foreach name,$(1),$(name)="$(strip $(call setting,$(name)))")

COMMON_SETTINGS := LEVEL OUT PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS MACRO_LIBS BLOCK_LIBS RC_TCL \
                   SDC_FUNC SDC_SHIFT SITE ROUTING CLOCK_ROUTING RESIZE_DONT_USE FREE_TEST_PORTS
COMMON_INPUTS    = $(SCRIPTS)/load.tcl $(TECH_LEF) $(CELL_LEFS) $(call setting,MACRO_LEFS) $(SLOW_LIBS) $(MACRO_LIBS) \
                   $(call setting,BLOCK_LIBS) \
                   $(RC_TCL) $(SDC_FUNC) $(SDC_SHIFT)

SYNTH_SETTINGS     := LEVEL OUT RTL_FILES RTL_INCLUDES BLACKBOXES SLOW_LIBS MAP_LIBS DFF_LIB MACRO_LIBS DONT_USE \
                      TIE_HIGH TIE_LOW MIN_BUFFER ABC_DRIVER ABC_LOAD_FF CLOCK_PS ABC_SCRIPT
FLOORPLAN_SETTINGS := $(COMMON_SETTINGS) UTILIZATION ASPECT WIDTH_STEP CORE_MARGIN MACRO_HALO PIN_CHANNEL \
                      TAP_CELL TAP_DISTANCE SCAN_FLOP_MAP PANEL_CHANNEL SOUTH_BAND NORTH_STRIP TABLE_GAP
PDN_SETTINGS       := $(COMMON_SETTINGS) BUMP_PITCH BUMP_ORIGIN
SCAN_SETTINGS      := $(COMMON_SETTINGS) SCAN_FLOP_MAP
PLACE_SETTINGS     := $(COMMON_SETTINGS) PLACE_DENSITY SCAN_CHAINS SYNC_FIRST_STAGE
CTS_SETTINGS       := $(COMMON_SETTINGS) FF_LIBS $(if $(filter bse_top,$(LEVEL)),SCAN_CHAINS)
ROUTE_SETTINGS     := $(COMMON_SETTINGS) FF_LIBS
FINISH_SETTINGS    := $(COMMON_SETTINGS) FF_LIBS

FLOORPLAN_SCRIPT := $(if $(filter bse_top,$(LEVEL)),floorplan_top.tcl,floorplan.tcl)
PDN_SCRIPT       := $(if $(filter bse_top,$(LEVEL)),pdn_top.tcl,pdn.tcl)

# Run one stage with its settings in the environment; the log keeps all, the terminal its tail on failure
define run_stage
	@echo "[$(LEVEL)] $(1)"
	@mkdir -p $(OUT)/logs $(OUT)/reports
	@env $(call settings,$(2)) THREADS=$(THREADS) $(3) > $(OUT)/logs/$(1).log 2>&1 \
	  || { tail -40 $(OUT)/logs/$(1).log; echo "[$(LEVEL)] $(1) failed, see $(OUT)/logs/$(1).log"; exit 1; }
endef

synth:     $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pdn:       $(OUT)/3_pdn.odb
scan:      $(OUT)/4_scan.odb
place:     $(OUT)/5_place.odb
cts:       $(OUT)/6_cts.odb
route:     $(OUT)/7_route.odb
finish:    $(OUT)/final.odb
eco:       $(OUT)/eco.odb
gds:       $(OUT)/final.gds

panel:
	$(MAKE) LEVEL=bse_panel place check_floorplan
top:
	$(MAKE) LEVEL=bse_top place check_floorplan

# LIBRARIES
$(LIB_DIR)/%.lib:
	@mkdir -p $(LIB_DIR)
	@if [ -f $(NLDM_DIR)/$*.lib.gz ]; then gunzip -c $(NLDM_DIR)/$*.lib.gz > $@.part; else cp $(NLDM_DIR)/$*.lib $@.part; fi
	@mv $@.part $@

# SYNTHESIS
$(OUT)/1_synth.sig: $(SLOW_LIBS) FORCE
	@test -n "$(RTL_FILES)" || { echo "[$(LEVEL)] no RTL files in $(DESIGN_JSON)"; exit 1; }
	@$(STAMP) $@ $(call settings,$(SYNTH_SETTINGS)) -- $(SCRIPTS)/synth.tcl $(RTL_FILES) $(SLOW_LIBS) $(MACRO_LIBS) \
	  $(call setting,ABC_SCRIPT)

$(OUT)/1_synth.v: $(OUT)/1_synth.sig
	$(call run_stage,1_synth,$(SYNTH_SETTINGS),yosys -c $(SCRIPTS)/synth.tcl)

# PARTITION VIEWS
# The top reads the partition by its routed views; the partition's own make rebuilds them when its run changes
ifeq ($(LEVEL),bse_top)
$(PANEL_LEF) $(PANEL_LIBS) $(call setting,BLOCK_GDS) $(call setting,BLOCK_CLOCK) &: FORCE
	$(MAKE) --no-print-directory LEVEL=bse_panel views gds
endif

# FLOORPLAN
$(OUT)/2_floorplan.sig: $(OUT)/1_synth.v $(if $(filter bse_top,$(LEVEL)),$(PANEL_LEF) $(PANEL_LIBS)) FORCE
	@$(STAMP) $@ $(call settings,$(FLOORPLAN_SETTINGS)) -- $(SCRIPTS)/$(FLOORPLAN_SCRIPT) $(COMMON_INPUTS) $<

$(OUT)/2_floorplan.odb: $(OUT)/2_floorplan.sig
	$(call run_stage,2_floorplan,$(FLOORPLAN_SETTINGS),openroad -exit -no_splash -threads $(THREADS) $(SCRIPTS)/$(FLOORPLAN_SCRIPT))

# POWER GRID
$(OUT)/3_pdn.sig: $(OUT)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(call settings,$(PDN_SETTINGS)) -- $(SCRIPTS)/$(PDN_SCRIPT) $(COMMON_INPUTS) $<

$(OUT)/3_pdn.odb: $(OUT)/3_pdn.sig
	$(call run_stage,3_pdn,$(PDN_SETTINGS),openroad -exit -no_splash -threads $(THREADS) $(SCRIPTS)/$(PDN_SCRIPT))

# SCAN FLOPS
$(OUT)/4_scan.sig: $(OUT)/3_pdn.odb FORCE
	@$(STAMP) $@ $(call settings,$(SCAN_SETTINGS)) -- $(SCRIPTS)/scan_swap.tcl $(COMMON_INPUTS) $<

$(OUT)/4_scan.odb: $(OUT)/4_scan.sig
	$(call run_stage,4_scan,$(SCAN_SETTINGS),openroad -exit -no_splash -threads $(THREADS) $(SCRIPTS)/scan_swap.tcl)

# PLACEMENT
$(OUT)/5_place.sig: $(OUT)/4_scan.odb FORCE
	@$(STAMP) $@ $(call settings,$(PLACE_SETTINGS)) -- $(SCRIPTS)/place.tcl $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/report_timing.tcl $(COMMON_INPUTS) $<

$(OUT)/5_place.odb: $(OUT)/5_place.sig
	$(call run_stage,5_place,$(PLACE_SETTINGS),openroad -exit -no_splash -threads $(THREADS) $(SCRIPTS)/place.tcl)

# CLOCK TREE AND ROUTING
# From the clock tree on, stages repair and report at SS and FF in one session
FF_LIBS       := $(addprefix $(LIB_DIR)/,$(foreach vt,$(VT_FLAVOURS),$(call lib_names,$(vt),FF)))
CORNER_INPUTS  = $(COMMON_INPUTS) $(FF_LIBS) $(SCRIPTS)/corners.tcl $(SCRIPTS)/report_corners.tcl \
                 $(call setting,BLOCK_FF_LIBS) $(call setting,BLOCK_CLOCK)
# At the top, each corner also reads the partition's view of that corner
BLOCK_ENV      = $(if $(call setting,BLOCK_LIBS),env SLOW_LIBS="$(SLOW_LIBS) $(call setting,BLOCK_LIBS)" \
                 FF_LIBS="$(FF_LIBS) $(call setting,BLOCK_FF_LIBS)" BLOCK_CLOCK="$(call setting,BLOCK_CLOCK)")
CTS_SCRIPT    := $(if $(filter bse_top,$(LEVEL)),cts_top.tcl scan_restitch.tcl,cts.tcl)
ROUTE_SCRIPT  := $(if $(filter bse_top,$(LEVEL)),route_top.tcl,route.tcl)

$(OUT)/6_cts.sig: $(OUT)/5_place.odb $(FF_LIBS) FORCE
	@$(STAMP) $@ $(call settings,$(CTS_SETTINGS)) -- $(addprefix $(SCRIPTS)/,$(CTS_SCRIPT)) $(CORNER_INPUTS) $<

$(OUT)/6_cts.odb: $(OUT)/6_cts.sig
	$(call run_stage,6_cts,$(CTS_SETTINGS),$(BLOCK_ENV) openroad -exit -no_splash -threads $(THREADS) \
	  $(SCRIPTS)/$(firstword $(CTS_SCRIPT)))

$(OUT)/7_route.sig: $(OUT)/6_cts.odb FORCE
	@$(STAMP) $@ $(call settings,$(ROUTE_SETTINGS)) -- $(SCRIPTS)/$(ROUTE_SCRIPT) $(CORNER_INPUTS) $<

$(OUT)/7_route.odb: $(OUT)/7_route.sig
	$(call run_stage,7_route,$(ROUTE_SETTINGS),$(BLOCK_ENV) openroad -exit -no_splash -threads $(THREADS) \
	  $(SCRIPTS)/$(ROUTE_SCRIPT))

# FINISH
$(OUT)/final.sig: $(OUT)/7_route.odb FORCE
	@$(STAMP) $@ $(call settings,$(FINISH_SETTINGS)) -- $(SCRIPTS)/finish.tcl $(SCRIPTS)/reroute.tcl $(SCRIPTS)/restartable.sh $(CORNER_INPUTS) $(OUT)/7_route.spef $<

$(OUT)/final.odb: $(OUT)/final.sig
	$(call run_stage,8_finish,$(FINISH_SETTINGS),$(BLOCK_ENV) $(SCRIPTS)/restartable.sh openroad -exit -no_splash \
	  -threads $(THREADS) $(SCRIPTS)/finish.tcl)

# ECO
# The last setup misses of the routed database, mended by threshold-voltage swaps that need no routing
$(OUT)/eco.sig: $(OUT)/final.odb FORCE
	@$(STAMP) $@ $(call settings,$(FINISH_SETTINGS)) -- $(SCRIPTS)/eco.tcl $(CORNER_INPUTS) $(OUT)/final.spef $<

$(OUT)/eco.odb: $(OUT)/eco.sig
	$(call run_stage,9_eco,$(FINISH_SETTINGS),$(BLOCK_ENV) openroad -exit -no_splash -threads $(THREADS) $(SCRIPTS)/eco.tcl)

# GDS
# The DEF is streamed with the platform's layer map, its LEF paths counted from the DEF's folder, and the
# cells' own layouts kept as instances. The platform ships no layout for the fakeram macros and lets them
# stand as empty cells (its GDS_ALLOW_EMPTY), which sign-off reads as black boxes. The top merges the
# partition's GDS.
CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_TAG.$(vt))_220121a.gds)
GDS_IN   := $(CELL_GDS) $(call setting,BLOCK_GDS)

# The LEF list is the level's own: at the top it holds the partition's abstract, without which the DEF reader
# made a dummy macro of no size and mirrored copies 2 and 3 about their left edge (the top's run R1; sign-off
# lvs found them off their places). The stage reruns when the LEFs, the cells' GDS or the streamer change.
GDS_LEFS := $(TECH_LEF) $(CELL_LEFS) $(call setting,MACRO_LEFS)

$(OUT)/gds.sig: $(OUT)/eco.odb $(GDS_IN) FORCE
	@$(STAMP) $@ GDS_LEFS="$(GDS_LEFS)" -- $(GDS_LEFS) $(GDS_IN) $(FLOW_HOME)/util/def2stream.py \
	  $(FLOW_HOME)/util/generate_klayout_tech.py $<

$(OUT)/final.gds: $(OUT)/gds.sig
	@echo "[$(LEVEL)] 10_gds"
	@mkdir -p $(OUT)/logs
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(OUT)/klayout.lyt --reference-dir $(OUT) --lef-files $(GDS_LEFS)
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(OUT)/eco.def \
	  -rd in_files="$(GDS_IN)" -rd seal_file="" -rd out_file=$(OUT)/final.part.gds -rd tech_file=$(OUT)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(OUT)/logs/10_gds.log 2>&1 \
	  || { tail -20 $(OUT)/logs/10_gds.log; echo "[$(LEVEL)] 10_gds failed, see $(OUT)/logs/10_gds.log"; exit 1; }
	@if grep -q "Macro not found in LEF" $(OUT)/logs/10_gds.log; then \
	  grep "Macro not found in LEF" $(OUT)/logs/10_gds.log; echo "[$(LEVEL)] 10_gds: a macro had no LEF"; exit 1; fi
	@mv $(OUT)/final.part.gds $@

# Layout picture for the README and the run records, drawn from the GDS
picture: runs/pictures/$(LEVEL)_route.png
runs/pictures/$(LEVEL)_route.png: $(OUT)/final.gds $(SCRIPTS)/picture.py
	@mkdir -p $(dir $@)
	klayout -zz -rd gds=$< -rd png=$@ -rd width=800 -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -r $(SCRIPTS)/picture.py

# VIEWS FOR THE TOP
# Abstract, one timing view a corner each in a session of its own, netlist and constraints of the routed level
VIEW_DIR      := $(OUT)/views
VIEW_SETTINGS := $(COMMON_SETTINGS) FF_LIBS TYPICAL_LIBS
views: $(VIEW_DIR)/$(LEVEL).lef $(VIEW_DIR)/$(LEVEL)_ss.lib $(VIEW_DIR)/$(LEVEL)_tt.lib $(VIEW_DIR)/$(LEVEL)_ff.lib \
       $(VIEW_DIR)/$(LEVEL)_ss.clock $(VIEW_DIR)/$(LEVEL)_tt.clock $(VIEW_DIR)/$(LEVEL)_ff.clock $(VIEW_DIR)/$(LEVEL).v \
       $(VIEW_DIR)/$(LEVEL).func.sdc $(VIEW_DIR)/$(LEVEL).shift.sdc

$(VIEW_DIR)/views.sig: $(OUT)/eco.odb $(TYPICAL_LIBS) FORCE
	@$(STAMP) $@ $(call settings,$(VIEW_SETTINGS)) -- $(SCRIPTS)/abstract_routed.tcl $(SCRIPTS)/views_tables.py \
	  $(CORNER_INPUTS) $(TYPICAL_LIBS) \
	  $(OUT)/eco.spef $<

$(VIEW_DIR)/$(LEVEL)_%.lib: $(VIEW_DIR)/views.sig
	$(call run_stage,views_$*,$(VIEW_SETTINGS),VIEW_CORNER=$* openroad -exit -no_splash -threads $(THREADS) \
	  $(SCRIPTS)/abstract_routed.tcl)

$(VIEW_DIR)/$(LEVEL).lef: $(VIEW_DIR)/$(LEVEL)_ss.lib

# The insertion delay from the clock pin is written in the same session as the corner's timing view
$(VIEW_DIR)/$(LEVEL)_%.clock: $(VIEW_DIR)/$(LEVEL)_%.lib
	@test -s $@ || { echo "[$(LEVEL)] $@ was not written with $<"; exit 1; }

$(VIEW_DIR)/$(LEVEL).v: $(OUT)/eco.odb
	@mkdir -p $(VIEW_DIR)
	cp $(OUT)/eco.v $@

$(VIEW_DIR)/$(LEVEL).%.sdc: flow/constraints/$(LEVEL).%.sdc
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# CHECKS
IR_SETTINGS := $(COMMON_SETTINGS) TYPICAL_LIBS SUPPLY_VOLTS IR_STAGE IR_LIMIT_PCT BUMP_PITCH BUMP_ORIGIN BUMP_SIZE \
               PANEL_POWER_REPORT

ir: $(OUT)/$(call setting,IR_STAGE).odb $(TYPICAL_LIBS)
	$(call run_stage,ir,$(IR_SETTINGS),openroad -exit -no_splash -threads $(THREADS) $(SCRIPTS)/ir.tcl)
	@cat $(OUT)/reports/ir.txt

CHECK_SETTINGS := LEVEL TECH_LEF CELL_LEFS MACRO_LEFS UTILIZATION MACRO_HALO PIN_CHANNEL ROUTING SCAN_CHAINS \
                  SYNC_FIRST_STAGE

check_floorplan: $(OUT)/5_place.odb
	env $(call settings,$(CHECK_SETTINGS)) CHECK_DESIGN=$< openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl

tests/cases/floorplan/bad_panel.def: tests/cases/floorplan/bad_panel.tcl tests/cases/floorplan/bad_panel.v
	env $(call settings,TECH_LEF CELL_LEFS MACRO_LEFS PLATFORM_DIR) openroad -exit -no_splash -threads 1 $<

# The check must fail on the small hand-written case, whose faults are listed in its generator
check_floorplan_bad: tests/cases/floorplan/bad_panel.def
	@mkdir -p build/checks
	! env $(call settings,$(CHECK_SETTINGS)) CHECK_DESIGN=tests/cases/floorplan/bad_panel.def \
	  openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl | tee build/checks/floorplan_bad.txt
	grep -q '^FAIL chain 0: ends on the synchronizer first stage u_apb_regs.u_config_ack_sync.stage1' \
	  build/checks/floorplan_bad.txt

clean_level:
	rm -rf $(OUT)

# SIGN-OFF
# A0 and B0 of both levels: each level to GDS, each revision's database judged by signoff run and by the
# project's own checks, then flat timing across both levels for each revision. Every step runs; the target
# fails if any failed. SIGNOFF_FLAGS=--record adds the sign-off runs' figures to runs/signoff.csv.
# While the top builds on THREADS, the partition's side job (SIDE_THREADS) judges A0 first, by its sign-off
# run and own checks, then builds the B0 database and views that the top's B0 stage waits for, and judges B0.
# A0's judgement thus never waits on the B0 route (in M4 the partition's B0 route, behind which A0's sign-off
# then stood, had not ended 2 h 23 min in). Once the top stands, its A0 sign-off run (TOP_SIGNOFF_THREADS) and
# A0 checks (SIDE_THREADS) go beside its B0 stage (B0_THREADS); its B0 sign-off run then takes THREADS. Each
# job's thread count is fixed, so that each result repeats; the sum stays within 15 cores but for the side
# job's tail.
SIGNOFF_FLAGS       ?=
SIDE_THREADS        ?= 4
TOP_SIGNOFF_THREADS ?= 6
B0_THREADS          ?= 5
SIGNOFF_LOGS        := build/logs/signoff
PANEL_B0_READY      := $(SIGNOFF_LOGS)/bse_panel_b0.ready
# The top's own checks start once the partition's A0 checks have ended, since the design's idle figure takes
# the partition's power runs (in M4 the top's check came first and failed for want of them)
PANEL_A0_CHECKED    := $(SIGNOFF_LOGS)/bse_panel_a0.checked
signoff:
	$(MAKE) LEVEL=bse_panel gds views picture
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(PANEL_B0_READY) $(PANEL_B0_READY).failed $(PANEL_A0_CHECKED)
	status=0; \
	( side=0; \
	  signoff run signoff/bse_panel.toml -j $(SIDE_THREADS) $(SIGNOFF_FLAGS) || side=1; \
	  $(MAKE) -k LEVEL=bse_panel STAGE=eco THREADS=$(SIDE_THREADS) checks || side=1; \
	  touch $(PANEL_A0_CHECKED); \
	  if $(MAKE) LEVEL=bse_panel THREADS=$(SIDE_THREADS) b0 b0_gds b0_views; then touch $(PANEL_B0_READY); \
	  else side=1; touch $(PANEL_B0_READY).failed; fi; \
	  signoff run signoff/bse_panel_b0.toml -j $(SIDE_THREADS) $(SIGNOFF_FLAGS) || side=1; \
	  $(MAKE) -k LEVEL=bse_panel STAGE=b0_final THREADS=$(SIDE_THREADS) checks check_power_grid check_b0_rules || side=1; \
	  exit $$side ) > $(SIGNOFF_LOGS)/bse_panel.log 2>&1 & panel=$$!; \
	$(MAKE) LEVEL=bse_top gds picture || status=1; \
	signoff run signoff/bse_top.toml -j $(TOP_SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/bse_top.log 2>&1 & \
	top_a0=$$!; \
	( while [ ! -e $(PANEL_A0_CHECKED) ]; do sleep 20; done; \
	  $(MAKE) -k LEVEL=bse_top STAGE=eco THREADS=$(SIDE_THREADS) checks ) > $(SIGNOFF_LOGS)/bse_top_checks.log 2>&1 & \
	top_checks=$$!; \
	while [ ! -e $(PANEL_B0_READY) ] && [ ! -e $(PANEL_B0_READY).failed ]; do sleep 20; done; \
	b0=0; \
	if [ -e $(PANEL_B0_READY) ]; then \
	  $(MAKE) LEVEL=bse_top THREADS=$(B0_THREADS) b0 b0_gds || b0=1; \
	else echo "the partition's B0 stage failed: no top B0"; b0=1; fi; \
	wait $$top_a0 || status=1; \
	cat $(SIGNOFF_LOGS)/bse_top.log; \
	if [ $$b0 -eq 0 ]; then \
	  $(MAKE) -k LEVEL=bse_top STAGE=b0_final THREADS=$(SIDE_THREADS) checks check_power_grid check_b0_rules \
	    > $(SIGNOFF_LOGS)/bse_top_b0_checks.log 2>&1 & top_b0_checks=$$!; \
	  signoff run signoff/bse_top_b0.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	  wait $$top_b0_checks || status=1; \
	else status=1; fi; \
	wait $$top_checks || status=1; \
	wait $$panel || status=1; \
	cat $(SIGNOFF_LOGS)/bse_panel.log $(SIGNOFF_LOGS)/bse_top_checks.log; \
	if [ -e $(SIGNOFF_LOGS)/bse_top_b0_checks.log ]; then cat $(SIGNOFF_LOGS)/bse_top_b0_checks.log; fi; \
	$(MAKE) check_flat_timing REVISION=A0 || status=1; \
	$(MAKE) check_flat_timing REVISION=B0 || status=1; \
	exit $$status

# PROJECT CHECKS
include scripts/checks.mk
include flow/handoff.mk
include flow/b0.mk
