# HAND-OFF
# Views of each level's routed database for chip integration, in build/handoff/REVISION/LEVEL. A database's
# netlist and parasitics are the files of the same name beside it.
.PHONY: handoff handoff_level

REVISION ?= A0

HANDOFF_DATABASE.A0.bse_panel := build/flow/bse_panel/eco.odb
HANDOFF_DATABASE.A0.bse_top   := build/flow/bse_top/eco.odb
HANDOFF_GDS.A0.bse_panel      := build/flow/bse_panel/final.gds
HANDOFF_GDS.A0.bse_top        := build/flow/bse_top/final.gds
HANDOFF_RULES.A0              :=

HANDOFF_DATABASE.B0.bse_panel ?= build/flow/bse_panel/b0_final.odb
HANDOFF_DATABASE.B0.bse_top   ?= build/flow/bse_top/b0_final.odb
HANDOFF_GDS.B0.bse_panel      ?= build/flow/bse_panel/b0.gds
HANDOFF_GDS.B0.bse_top        ?= build/flow/bse_top/b0.gds
# B0 is timed with its rules read after each mode's constraints
HANDOFF_RULES.B0              ?= flow/constraints/b0.sdc

HANDOFF_ROOT := build/handoff/$(REVISION)
HANDOFF_DIR  := $(HANDOFF_ROOT)/$(LEVEL)
HANDOFF_WORK := $(HANDOFF_ROOT)/work/$(LEVEL)
# The databases are taken as they stand. Named by absolute path, they are no target of the flow's rules, so
# the hand-off never starts a flow stage.
HANDOFF_DB   := $(abspath $(HANDOFF_DATABASE.$(REVISION).$(LEVEL)))
HANDOFF_STEM := $(basename $(HANDOFF_DB))
HANDOFF_GDS  := $(abspath $(HANDOFF_GDS.$(REVISION).$(LEVEL)))
HANDOFF_RULE := $(HANDOFF_RULES.$(REVISION))
# The top is timed on the partition's views of the same revision, % standing for the corner
HANDOFF_BLOCK_VIEWS := $(if $(filter bse_top,$(LEVEL)),$(HANDOFF_ROOT)/work/bse_panel/bse_panel_%.lib)
HANDOFF_BLOCKS      := $(foreach corner,ss tt ff,$(subst %,$(corner),$(HANDOFF_BLOCK_VIEWS)))

HANDOFF_LIBS  := $(foreach corner,ss tt ff,$(LEVEL)_$(corner)_early.lib $(LEVEL)_$(corner)_late.lib)
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,$(LEVEL).gds $(LEVEL).lef $(HANDOFF_LIBS) $(LEVEL).v \
                   $(LEVEL)_ss.spef $(LEVEL)_tt.spef $(LEVEL)_ff.spef $(LEVEL).func.sdc $(LEVEL).shift.sdc)
HANDOFF_READS := $(HANDOFF_WORK)/$(LEVEL).func.read $(HANDOFF_WORK)/$(LEVEL).shift.read
HANDOFF_ENV    = $(call settings,$(VIEW_SETTINGS)) THREADS=$(THREADS) HANDOFF_BLOCK_VIEWS="$(HANDOFF_BLOCK_VIEWS)"

# The partition first, since the top is timed on its views
handoff:
	$(MAKE) --no-print-directory LEVEL=bse_panel handoff_level
	$(MAKE) --no-print-directory LEVEL=bse_top handoff_level
	cd $(HANDOFF_ROOT) && sha256sum bse_panel/* bse_top/* > SHA256SUMS

handoff_level: $(HANDOFF_FILES) $(HANDOFF_READS)
	@cat $(HANDOFF_READS)

# LAYOUT AND NETLIST
$(HANDOFF_DIR)/$(LEVEL).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(LEVEL).v: $(HANDOFF_STEM).v
	@mkdir -p $(@D)
	cp $< $@

# PARASITICS
# The kit's extraction rules hold one model, so the three corners share one extraction: the TT and FF files
# are links to the SS file
$(HANDOFF_DIR)/$(LEVEL)_ss.spef: $(HANDOFF_STEM).spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(LEVEL)_tt.spef $(HANDOFF_DIR)/$(LEVEL)_ff.spef: $(HANDOFF_DIR)/$(LEVEL)_ss.spef
	ln -f $< $@

# ABSTRACT AND TIMING VIEWS
# The view stage on the revision's database, one corner after another: each session writes the folder's
# constraints file that the next one reads
HANDOFF_VIEWS := $(HANDOFF_WORK)/$(LEVEL).lef \
                 $(foreach corner,ss tt ff,$(addprefix $(HANDOFF_WORK)/$(LEVEL)_$(corner),.lib _early.lib _late.lib))

$(HANDOFF_VIEWS) &: $(HANDOFF_DB) $(HANDOFF_BLOCKS) $(SCRIPTS)/abstract_routed.tcl $(SCRIPTS)/views_tables.py
	@mkdir -p $(HANDOFF_WORK)
	@for corner in ss tt ff; do \
	  echo "[$(LEVEL)] handoff $(REVISION) views $$corner"; \
	  env $(HANDOFF_ENV) OUT=$(HANDOFF_WORK) VIEW_DIR=$(HANDOFF_WORK) VIEW_DATABASE=$(HANDOFF_DB) \
	    VIEW_BLOCK_LIBS="$(subst %,$$corner,$(HANDOFF_BLOCK_VIEWS))" VIEW_CORNER=$$corner \
	    openroad -exit -no_splash -threads $(THREADS) $(SCRIPTS)/abstract_routed.tcl \
	    > $(HANDOFF_WORK)/views_$$corner.log 2>&1 \
	  || { tail -40 $(HANDOFF_WORK)/views_$$corner.log; echo "[$(LEVEL)] handoff views $$corner failed"; exit 1; }; \
	done

$(HANDOFF_DIR)/%.lib: $(HANDOFF_WORK)/%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.lef: $(HANDOFF_WORK)/%.lef
	@mkdir -p $(@D)
	cp $< $@

# CONSTRAINTS
# Each mode's constraints with the port budgets' reference register written in, so that they read without the
# sign-off helper, and the revision's rules after them
$(HANDOFF_DIR)/$(LEVEL).%.sdc: flow/constraints/$(LEVEL).%.sdc $(HANDOFF_RULE) $(HANDOFF_DB) $(HANDOFF_BLOCKS) \
                               $(SCRIPTS)/handoff_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "[$(LEVEL)] handoff $(REVISION) constraints $*"
	@env $(HANDOFF_ENV) HANDOFF_DATABASE=$(HANDOFF_DB) SDC=$< HANDOFF_SDC=$@ HANDOFF_RULES="$(HANDOFF_RULE)" \
	  openroad -exit -no_splash -threads $(THREADS) $(SCRIPTS)/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || { tail -40 $(HANDOFF_WORK)/sdc_$*.log; echo "[$(LEVEL)] handoff constraints $* failed"; exit 1; }

# Each mode's constraints read in plain OpenSTA with the hand-off netlist and parasitics at SS
$(HANDOFF_WORK)/$(LEVEL).%.read: $(HANDOFF_DIR)/$(LEVEL).%.sdc $(HANDOFF_DIR)/$(LEVEL).v $(HANDOFF_DIR)/$(LEVEL)_ss.spef \
                                 $(SCRIPTS)/handoff_read.tcl
	@env $(HANDOFF_ENV) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$* HANDOFF_NETLIST=$(HANDOFF_DIR)/$(LEVEL).v \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(LEVEL)_ss.spef sta -no_init -exit $(SCRIPTS)/handoff_read.tcl \
	  > $(HANDOFF_WORK)/read_$*.log 2>&1 \
	  || { tail -40 $(HANDOFF_WORK)/read_$*.log; echo "[$(LEVEL)] handoff constraints $* do not read"; exit 1; }
	@grep "^HANDOFF " $(HANDOFF_WORK)/read_$*.log > $@
