# LIBRARIES
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NLDM_DIR     := $(PLATFORM_DIR)/lib/NLDM
LIB_DIR      := build/flow/lib

# Flops and clock buffers are LVT; SLVT serves where slack is short, RVT where power can be recovered
VT_FLAVOURS := LVT RVT SLVT
VT_TAG.LVT  := L
VT_TAG.RVT  := R
VT_TAG.SLVT := SL

lib_names = asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib \
            asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib \
            asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
SLOW_LIBS  := $(addprefix $(LIB_DIR)/,$(foreach vt,$(VT_FLAVOURS),$(call lib_names,$(vt),SS)))
TYPICAL_LIBS := $(addprefix $(LIB_DIR)/,$(foreach vt,$(VT_FLAVOURS),$(call lib_names,$(vt),TT)))
DFF_LIB    := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
# Mapping picks from LVT and SLVT with a delay script: on the panel, LVT alone with ABC's own script left
# -114 ps at placement, and this maps 11% of cells to SLVT and closed placement with +52 ps
MAP_LIBS   := $(addprefix $(LIB_DIR)/,$(call lib_names,LVT,SS) $(call lib_names,SLVT,SS))
MACRO_LIBS := $(NLDM_DIR)/fakeram_256x64.lib $(NLDM_DIR)/fakeram_256x128.lib

TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(VT_TAG.$(vt))_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
RC_TCL     := $(PLATFORM_DIR)/setRC.tcl

# LEVELS
# The top reads each partition by the views of its routed run: the abstract, and a timing view a corner,
# each written in a session of its own from constraints without driving cells. Views of the placed panel
# were tried first: its clock pin then carried the whole unbuffered clock net (583 fF, 0.56 to 4.4 ns of
# insertion), which put every boundary path of the top 400 to 640 ps wrong.
PANEL_VIEWS := build/flow/bse_panel/views
PANEL_LEF   := $(PANEL_VIEWS)/bse_panel.lef
PANEL_LIBS  := $(PANEL_VIEWS)/bse_panel_ss.lib $(PANEL_VIEWS)/bse_panel_tt.lib $(PANEL_VIEWS)/bse_panel_ff.lib
bse_top.MACRO_LEFS    := $(MACRO_LEFS) $(PANEL_LEF)
BLOCK_LIBS            :=
bse_top.BLOCK_LIBS    := $(PANEL_VIEWS)/bse_panel_ss.lib
bse_top.BLOCK_FF_LIBS := $(PANEL_VIEWS)/bse_panel_ff.lib
bse_top.BLOCK_GDS     := build/flow/bse_panel/final.gds
# The top's clock tree is balanced against the partition's mean register arrival from its clock pin at SS,
# which the partition's view stage writes
bse_top.BLOCK_CLOCK   := $(PANEL_VIEWS)/bse_panel_ss.clock
bse_panel.DESIGN_JSON := designs/bse_panel.json
bse_top.DESIGN_JSON   := design.json
bse_top.BLACKBOXES    := bse_panel

# SYNTHESIS
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
# The clock gates stay ICGx1 because no other ICG may be chosen; dont_touch would also stop buffering of their nets
RESIZE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*
TIE_HIGH  := TIEHIx1_ASAP7_75t_L H
TIE_LOW   := TIELOx1_ASAP7_75t_L L
MIN_BUFFER := BUFx2_ASAP7_75t_L A Y
ABC_DRIVER := BUFx2_ASAP7_75t_L
ABC_LOAD_FF := 3.9
# Mapping script and delay target
ABC_SCRIPT := flow/scripts/abc_speed.script
bse_panel.CLOCK_PS := 1017
bse_top.CLOCK_PS   := 1017

# SCAN
# The top's test_mode stays held: it only selects the raw reset ports for scan, and released it put every
# path from rst_n through the bypass into the flow's view (-583 ps to stat_valid after the clock tree)
bse_panel.FREE_TEST_PORTS := scan_en
bse_top.FREE_TEST_PORTS   := scan_en
SCAN_FLOP_MAP     := DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
# Every bse_sync instance, reset or handshake, has a name that ends in _sync
SYNC_FIRST_STAGE  := *_sync.stage1*
bse_panel.SCAN_CHAINS := clk:0-7
bse_top.SCAN_CHAINS   := clk:32-35 pclk:36-36

# FLOORPLAN
SITE            := asap7sc7p5t
TAP_CELL        := TAPCELL_ASAP7_75t_L
TAP_DISTANCE    := 25
bse_panel.UTILIZATION  := 0.53
bse_panel.ASPECT       := 0.73
bse_panel.WIDTH_STEP   := 0.432
bse_panel.CORE_MARGIN  := 1.08
bse_panel.MACRO_HALO   := 2.0
bse_panel.PIN_CHANNEL  := 8.0
bse_panel.ROUTING      := M2-M6
bse_panel.CLOCK_ROUTING := M4-M6
# The top's rows are sparse by design: its utilization is a ceiling, not a sizing target
bse_top.UTILIZATION    := 0.40
bse_top.CORE_MARGIN    := 1.08
bse_top.MACRO_HALO     := 2.0
bse_top.PIN_CHANNEL    := 8.0
bse_top.PANEL_CHANNEL  := 10.0
bse_top.SOUTH_BAND     := 5.0
bse_top.NORTH_STRIP    := 95.0
bse_top.TABLE_GAP      := 40.0
bse_top.ROUTING        := M2-M7
bse_top.CLOCK_ROUTING  := M4-M7

# POWER GRID
# Flip-chip bumps of each rail on a 50 um grid, VDD from (25, 25) and VSS from (50, 50), 16 um pads on M9
BUMP_PITCH   := 50.0
BUMP_ORIGIN  := 25.0
BUMP_SIZE    := 16.0
SUPPLY_VOLTS := 0.70
IR_STAGE     := 5_place

PANEL_POWER_REPORT := build/flow/bse_panel/reports/ir_power.txt
bse_panel.IR_LIMIT_PCT := 1.0
bse_top.IR_LIMIT_PCT   := 2.0

# PLACEMENT
bse_panel.PLACE_DENSITY := 0.62
bse_top.PLACE_DENSITY   := 0.55
