source [file join [file dirname [info script]] corners.tcl]
set prefix $out/reports/b0

# SESSION
# The routed B0 database as flow/scripts/b0.tcl wrote it before extraction, with the B0 constraints
define_corners ss ff
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FF_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner ff $lib
}
set ::clock_tree_built 1
read_db $out/b0_routed.odb
read_timing_setup
read_sdc $::env(SDC_B0)
set_routing_layers -signal $::env(ROUTING) -clock $::env(CLOCK_ROUTING)
clock_wire_rc
set block [ord::get_db_block]
unset_path_exceptions -from [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]

# TOUCH-UP
# The threshold-voltage swaps that the ECO session chose on the extracted wires; a twin keeps the footprint
# and pins, so wires and fill stand
source $out/b0_touchup.tcl
foreach entry $touchup {
  lassign $entry name master
  replace_cell [get_cells $name] $master
}
puts "[llength $touchup] threshold-voltage swaps on the routed wires"

# B0 DATABASE, DEF AND NETLIST
write_db $out/b0.odb.part
file rename -force $out/b0.odb.part $out/b0.odb
write_def $out/b0.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/b0.v

# REPORTS
# A failed report leaves the B0 database in place and says so in the summary
if {[catch {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/b0.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $out/b0.spef
  }
  set stage b0
  source [file join [file dirname [info script]] report_corners.tcl]

  # Data-net slew at SS against the B0 limit of 110 ps
  set worst 0.0
  set over 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set slew 0.0
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin]} {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew > 110.0} {
      incr over
    }
  }
  set after [format "setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF; data-net slew %.1f ps at SS, %d nets over 110 ps" \
    [sta::worst_slack -scene ss -max] [sta::worst_slack -scene ss -min] [sta::worst_slack -scene ff -min] $worst $over]
  puts "B0: $after"

  set summary [open ${prefix}_summary.txt a]
  puts $summary [join [list \
    "a0_under_b0    $before" \
    "b0             $after" \
    "cells_added    $added" \
    "cells_resized  $resized (before the touch-up)" \
    "cells_moved    $moved" \
    "slew_resized   $slew_resized" \
    "slew_buffers   $slew_buffers" \
    "hold_resized   $hold_resized" \
    "hold_buffers_added $hold_buffers" \
    "setup_swaps    $setup_swaps (before the route)" \
    "touchup_swaps  [llength $touchup]" \
    "router_drc     $violations"] "\n"]
  close $summary
} message]} {
  puts "B0 reports failed: $message"
  set summary [open ${prefix}_summary.txt a]
  puts $summary "reports failed: $message"
  close $summary
}
