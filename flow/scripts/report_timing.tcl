# Reports of one stage at SS with the functional constraints as committed: the test inputs are held again
foreach port $::env(FREE_TEST_PORTS) {
  set_case_analysis 0 [get_ports $port]
}
estimate_parasitics -placement
set prefix $out/reports/$stage

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > ${prefix}_hold.txt
report_checks -path_delay max -group_path_count 100 -format end > ${prefix}_setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
check_setup -verbose > ${prefix}_check_setup.txt

# A path end lives only until the next timing query, so its points are read at once
set worst [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
set worst_points {}
if {$worst ne ""} {
  set worst_points [list [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
set summary [open ${prefix}_summary.txt w]
puts $summary [format "setup_wns_ps   %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps   %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps    %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "hold_tns_ps    %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
if {[llength $worst_points]} {
  puts $summary "worst_start    [lindex $worst_points 0]"
  puts $summary "worst_end      [lindex $worst_points 1]"
}
set violations 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0] {
  incr violations
}
puts $summary "setup_failing_endpoints $violations"
set flavours [dict create LVT 0 RVT 0 SLVT 0]
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  foreach {flavour tag} {SLVT _SL LVT _L RVT _R} {
    if {[string match *$tag [$master getName]]} {
      dict incr flavours $flavour
      break
    }
  }
}
puts $summary "cells          $cells"
puts $summary [format "cell_area_um2  %.1f" $area]
puts $summary [format "utilization    %.3f" [expr {$area / [row_area]}]]
dict for {flavour count} $flavours {
  puts $summary [format "cells_%-8s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
}
close $summary
