# Planted faults: a macro in R90 with no pin channel, a cell in its halo, clk on the south edge,
# one scan chain of eight that ends on a handshake synchronizer's first stage, and a utilization far below
# the target
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog [file join [file dirname [info script]] bad_panel.v]
link_design bse_panel

initialize_floorplan -site asap7sc7p5t -die_area {0 0 60.48 60.48} -core_area {1.08 1.08 59.4 59.4}
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
place_macro -macro_name store -location {10.8 10.08} -orientation R90
place_inst -name first -location {30.24 30.24} -status PLACED
place_inst -name {u_apb_regs.u_config_ack_sync.stage1$_SDFF_PN0_} -location {32.4 30.24} -status PLACED
place_inst -name last -location {34.56 30.24} -status PLACED
place_inst -name error -location {10.8 8.64} -status PLACED

place_pin -pin_name clk -layer M5 -location {20.016 0} -pin_size {0.024 0.2}
place_pins -hor_layers M4 -ver_layers M5
set path [file join [file dirname [info script]] bad_panel.def]
write_def $path
set file [open $path]
set text [read $file]
close $file
set file [open $path w]
puts -nonewline $file "# Written by bad_panel.tcl beside this file\n$text"
close $file
