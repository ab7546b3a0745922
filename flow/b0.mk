# B0 STEPPING
# B0 re-closes each level's routed A0 database by an ECO under the B0 rules: 10 ps of hold uncertainty at SS
# and FF (flow/constraints/b0.sdc, read after A0's constraints) and 110 ps of slew on data nets at SS. A0's
# stages, scripts and files stay as they are. B0_FROM names the folder of the A0 database and B0_OUT that of
# the B0 files; both are the level's build folder unless given. The B0 database is b0_final.odb: the ECO
# stage's routed and touched-up b0.odb after the final slew ECO, which routes only the nets that it changes.
.PHONY: b0 b0_final b0_gds b0_views b0_picture check_power_grid check_power_grid_bad check_b0_rules check_b0_rules_bad

B0_FROM       ?= $(OUT)
B0_OUT        ?= $(OUT)
SDC_B0        := flow/constraints/b0.sdc
B0_VIEWS      := $(B0_OUT)/b0_views
B0_SETTINGS   := $(FINISH_SETTINGS)

# The top is closed on the partition's B0 views and merges the partition's B0 GDS
B0_PANEL_FROM ?= build/flow/bse_panel
B0_PANEL      ?= build/flow/bse_panel
B0_PANEL_LIBS := $(B0_PANEL)/b0_views/bse_panel_ss.lib $(B0_PANEL)/b0_views/bse_panel_tt.lib \
                 $(B0_PANEL)/b0_views/bse_panel_ff.lib
B0_BLOCK      := $(if $(filter bse_top,$(LEVEL)),$(B0_PANEL_LIBS) $(B0_PANEL)/b0_views/bse_panel.lef $(B0_PANEL)/b0.gds)
# What the top's ECO reads of the partition: its timing views and abstract, not its GDS
B0_BLOCK_READ := $(if $(filter bse_top,$(LEVEL)),$(B0_PANEL_LIBS) $(B0_PANEL)/b0_views/bse_panel.lef)
B0_BLOCK_ENV   = $(if $(filter bse_top,$(LEVEL)),env SLOW_LIBS="$(SLOW_LIBS) $(B0_PANEL)/b0_views/bse_panel_ss.lib" \
                 FF_LIBS="$(FF_LIBS) $(B0_PANEL)/b0_views/bse_panel_ff.lib")

B0_DB     := $(B0_OUT)/b0_final.odb
b0:       $(B0_DB)
b0_final: $(B0_DB)
b0_gds:   $(B0_OUT)/b0.gds
b0_views: $(B0_VIEWS)/$(LEVEL).lef $(B0_VIEWS)/$(LEVEL)_ss.lib $(B0_VIEWS)/$(LEVEL)_tt.lib $(B0_VIEWS)/$(LEVEL)_ff.lib \
          $(B0_VIEWS)/$(LEVEL)_ss.clock $(B0_VIEWS)/$(LEVEL)_tt.clock $(B0_VIEWS)/$(LEVEL)_ff.clock $(B0_VIEWS)/$(LEVEL).v \
          $(B0_VIEWS)/$(LEVEL).func.sdc $(B0_VIEWS)/$(LEVEL).shift.sdc $(B0_VIEWS)/b0.sdc

ifeq ($(LEVEL),bse_top)
$(B0_BLOCK) &: FORCE
	$(MAKE) --no-print-directory LEVEL=bse_panel B0_FROM=$(B0_PANEL_FROM) B0_OUT=$(B0_PANEL) b0_views b0_gds
endif

# ECO
# The ECO session edits, routes and writes the routed database; a second session applies the threshold-voltage
# touch-up that the first chose on the extracted wires, and writes the B0 database
B0_ENV = env $(call settings,$(B0_SETTINGS)) OUT=$(B0_OUT) B0_FROM=$(B0_FROM) SDC_B0=$(SDC_B0) THREADS=$(THREADS) \
         $(B0_BLOCK_ENV)

$(B0_OUT)/b0.sig: $(B0_FROM)/eco.odb $(B0_BLOCK) FORCE
	@$(STAMP) $@ $(call settings,$(B0_SETTINGS)) B0_FROM=$(B0_FROM) B0_OUT=$(B0_OUT) -- $(SCRIPTS)/b0.tcl \
	  $(SCRIPTS)/b0_touchup.tcl $(SCRIPTS)/reroute.tcl $(CORNER_INPUTS) $(SDC_B0) \
	  $(B0_FROM)/eco.spef $< $(B0_BLOCK_READ)

# The ECO session ends with status 3 once it has written the edited database, whose only wires are A0's clock
# wires; a fresh session routes every signal net in full around them (flow/scripts/b0.tcl, ROUTE)
$(B0_OUT)/b0.odb: $(B0_OUT)/b0.sig
	@echo "[$(LEVEL)] b0"
	@mkdir -p $(B0_OUT)/logs $(B0_OUT)/reports
	@: > $(B0_OUT)/logs/b0.log; \
	$(B0_ENV) openroad -exit -no_splash -threads $(THREADS) $(SCRIPTS)/b0.tcl >> $(B0_OUT)/logs/b0.log 2>&1 \
	  && status=0 || status=$$?; \
	if [ $$status -eq 3 ]; then \
	  echo "[$(LEVEL)] b0 route"; \
	  $(B0_ENV) ROUTE_RESUME=1 openroad -exit -no_splash -threads $(THREADS) $(SCRIPTS)/b0.tcl \
	    >> $(B0_OUT)/logs/b0.log 2>&1 && status=0 || status=$$?; \
	elif [ $$status -eq 0 ]; then \
	  echo "[$(LEVEL)] b0: the ECO session ended without its route"; status=1; \
	fi; \
	if [ $$status -ne 0 ]; then tail -40 $(B0_OUT)/logs/b0.log; echo "[$(LEVEL)] b0 failed, see $(B0_OUT)/logs/b0.log"; \
	  exit 1; fi
	@echo "[$(LEVEL)] b0_touchup"
	@$(B0_ENV) openroad -exit -no_splash -threads $(THREADS) $(SCRIPTS)/b0_touchup.tcl > $(B0_OUT)/logs/b0_touchup.log 2>&1 \
	  || { tail -40 $(B0_OUT)/logs/b0_touchup.log; echo "[$(LEVEL)] b0_touchup failed, see $(B0_OUT)/logs/b0_touchup.log"; \
	       exit 1; }

# FINAL SLEW ECO
# Data nets still over the limit on the extracted wires of b0.odb are split, and only the changed nets are
# routed (flow/scripts/b0_final.tcl)
$(B0_OUT)/b0_final.sig: $(B0_OUT)/b0.odb FORCE
	@$(STAMP) $@ $(call settings,$(B0_SETTINGS)) B0_OUT=$(B0_OUT) -- $(SCRIPTS)/b0_final.tcl $(CORNER_INPUTS) \
	  $(SDC_B0) $(B0_OUT)/b0.spef $<

$(B0_DB): $(B0_OUT)/b0_final.sig
	@echo "[$(LEVEL)] b0_final"
	@$(B0_ENV) openroad -exit -no_splash -threads $(THREADS) $(SCRIPTS)/b0_final.tcl > $(B0_OUT)/logs/b0_final.log 2>&1 \
	  || { tail -40 $(B0_OUT)/logs/b0_final.log; echo "[$(LEVEL)] b0_final failed, see $(B0_OUT)/logs/b0_final.log"; \
	       exit 1; }

# GDS
# Streamed as A0's, from the B0 DEF, with the technology file of its own folder under a name of its own
B0_GDS_IN   := $(CELL_GDS) $(if $(filter bse_top,$(LEVEL)),$(B0_PANEL)/b0.gds)
B0_GDS_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(if $(filter bse_top,$(LEVEL)),$(B0_PANEL)/b0_views/bse_panel.lef)

$(B0_OUT)/b0_gds.sig: $(B0_DB) $(B0_GDS_IN) FORCE
	@$(STAMP) $@ GDS_LEFS="$(B0_GDS_LEFS)" -- $(B0_GDS_LEFS) $(B0_GDS_IN) $(FLOW_HOME)/util/def2stream.py \
	  $(FLOW_HOME)/util/generate_klayout_tech.py $<

$(B0_OUT)/b0.gds: $(B0_OUT)/b0_gds.sig
	@echo "[$(LEVEL)] b0_gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(B0_OUT)/b0_klayout.lyt --reference-dir $(B0_OUT) --lef-files $(B0_GDS_LEFS)
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(B0_OUT)/b0_final.def \
	  -rd in_files="$(B0_GDS_IN)" -rd seal_file="" -rd out_file=$(B0_OUT)/b0.part.gds \
	  -rd tech_file=$(B0_OUT)/b0_klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(B0_OUT)/logs/b0_gds.log 2>&1 \
	  || { tail -20 $(B0_OUT)/logs/b0_gds.log; echo "[$(LEVEL)] b0_gds failed, see $(B0_OUT)/logs/b0_gds.log"; exit 1; }
	@if grep -q "Macro not found in LEF" $(B0_OUT)/logs/b0_gds.log; then \
	  grep "Macro not found in LEF" $(B0_OUT)/logs/b0_gds.log; echo "[$(LEVEL)] b0_gds: a macro had no LEF"; exit 1; fi
	@mv $(B0_OUT)/b0.part.gds $@

# Layout picture of the B0 GDS for the run records
b0_picture: runs/pictures/$(LEVEL)_b0.png
runs/pictures/$(LEVEL)_b0.png: $(B0_OUT)/b0.gds $(SCRIPTS)/picture.py
	klayout -zz -rd gds=$< -rd png=$@ -rd width=800 -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd tech=b0_klayout.lyt \
	  -r $(SCRIPTS)/picture.py

# VIEWS FOR THE TOP
# The view stage of A0 on the B0 database; the constraints are A0's with the B0 rules beside them
$(B0_VIEWS)/views.sig: $(B0_DB) $(TYPICAL_LIBS) FORCE
	@$(STAMP) $@ $(call settings,$(VIEW_SETTINGS)) VIEW_DIR=$(B0_VIEWS) -- $(SCRIPTS)/abstract_routed.tcl \
	  $(SCRIPTS)/views_tables.py $(CORNER_INPUTS) $(TYPICAL_LIBS) $(B0_OUT)/b0_final.spef $<

$(B0_VIEWS)/$(LEVEL)_%.lib: $(B0_VIEWS)/views.sig
	@echo "[$(LEVEL)] b0_views_$*"
	@env $(call settings,$(VIEW_SETTINGS)) OUT=$(B0_OUT) VIEW_DIR=$(B0_VIEWS) VIEW_DATABASE=$(B0_DB) \
	  VIEW_CORNER=$* THREADS=$(THREADS) openroad -exit -no_splash -threads $(THREADS) $(SCRIPTS)/abstract_routed.tcl \
	  > $(B0_OUT)/logs/b0_views_$*.log 2>&1 \
	  || { tail -40 $(B0_OUT)/logs/b0_views_$*.log; echo "[$(LEVEL)] b0_views_$* failed"; exit 1; }

$(B0_VIEWS)/$(LEVEL).lef: $(B0_VIEWS)/$(LEVEL)_ss.lib

$(B0_VIEWS)/$(LEVEL)_%.clock: $(B0_VIEWS)/$(LEVEL)_%.lib
	@test -s $@ || { echo "[$(LEVEL)] $@ was not written with $<"; exit 1; }

$(B0_VIEWS)/$(LEVEL).v: $(B0_DB)
	@mkdir -p $(B0_VIEWS)
	cp $(B0_OUT)/b0_final.v $@

$(B0_VIEWS)/$(LEVEL).%.sdc: flow/constraints/$(LEVEL).%.sdc
	@mkdir -p $(B0_VIEWS)
	cp $< $@

$(B0_VIEWS)/b0.sdc: $(SDC_B0)
	@mkdir -p $(B0_VIEWS)
	cp $< $@

# SIGN-OFF
# make signoff builds and judges B0 beside A0 (Makefile)

# POWER GRID
# The grid is frozen from A0: every supply shape of the B0 database must be one of the A0 database, and
# every A0 supply shape must still stand
GRID_DUMPS := $(CHECKS_OUT)/power_grid

check_power_grid:
	@mkdir -p $(GRID_DUMPS)
	@env LEVEL=$(LEVEL) CHECK_DB=$(B0_FROM)/eco.odb GRID_DUMP=$(GRID_DUMPS)/$(LEVEL)_a0.txt \
	  $(OPENROAD_RUN) scripts/check_power_grid.tcl
	@env LEVEL=$(LEVEL) CHECK_DB=$(B0_DB) GRID_DUMP=$(GRID_DUMPS)/$(LEVEL)_b0.txt \
	  GRID_START=$(GRID_DUMPS)/$(LEVEL)_a0.txt $(OPENROAD_RUN) scripts/check_power_grid.tcl

# One VDD strap of the A0 database moved by 0.5 um
check_power_grid_bad:
	@mkdir -p $(GRID_DUMPS)
	env SOURCE_DB=$(B0_FROM)/eco.odb CHECK_DB=$(CHECKS_OUT)/power_grid_bad/$(LEVEL).odb \
	  $(OPENROAD_RUN) $(CHECK_CASES)/power_grid/moved_strap.tcl
	@env LEVEL=$(LEVEL) CHECK_DB=$(B0_FROM)/eco.odb GRID_DUMP=$(GRID_DUMPS)/$(LEVEL)_a0.txt \
	  $(OPENROAD_RUN) scripts/check_power_grid.tcl
	scripts/expect_fail.sh $(LEVEL)_power_grid env LEVEL=$(LEVEL) CHECK_DB=$(CHECKS_OUT)/power_grid_bad/$(LEVEL).odb \
	  GRID_DUMP=$(GRID_DUMPS)/$(LEVEL)_bad.txt GRID_START=$(GRID_DUMPS)/$(LEVEL)_a0.txt \
	  $(OPENROAD_RUN) scripts/check_power_grid.tcl

# B0 RULES
# Sign-off reads the B0 constraints, but its configuration cannot hold them to the B0 rules (signoff/pending):
# in every mode of the level's B0 configuration, every clock's hold uncertainty is checked against 10 ps and
# every data net's slew at SS against 110 ps
B0_CHECK_LIBS = $(SLOW_LIBS) $(MACRO_LIBS) $(if $(filter bse_top,$(LEVEL)),$(B0_PANEL)/b0_views/bse_panel_ss.lib)

check_b0_rules: $(SLOW_LIBS)
	@env CHECK_LIBS="$(B0_CHECK_LIBS)" CHECK_OUT=$(CHECKS_OUT)/b0_rules \
	  scripts/check_b0_rules.sh $(LEVEL) signoff/$(LEVEL)_b0.toml $(B0_DB) $(B0_OUT)/b0_final.spef

# The A0 database under A0's constraints: 5 ps of hold uncertainty, data nets up to 143 ps at SS
check_b0_rules_bad: $(SLOW_LIBS)
	env CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS) $(call setting,BLOCK_LIBS)" CHECK_OUT=$(CHECKS_OUT)/b0_rules_bad \
	  scripts/expect_fail.sh $(LEVEL)_func_hold_uncertainty,$(LEVEL)_func_data_slew,$(LEVEL)_shift_hold_uncertainty,$(LEVEL)_shift_data_slew \
	  scripts/check_b0_rules.sh $(LEVEL) signoff/$(LEVEL).toml $(B0_FROM)/eco.odb $(B0_FROM)/eco.spef
