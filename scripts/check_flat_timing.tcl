set mode $::env(MODE)
set corner $::env(CORNER)
set name flat[expr {[info exists ::env(NAME_SUFFIX)] ? $::env(NAME_SUFFIX) : {}}]_${mode}_$corner

# LOAD
# The kit's Liberty has timing groups on output pins, which STA warns about by the thousand
suppress_msg 1212
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PANEL_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design bse_top
read_sdc $::env(SDC)
# B0: the stepping's rules after the mode's constraints
set extra_sdc [expr {[info exists ::env(SDC_EXTRA)] ? $::env(SDC_EXTRA) : ""}]
if {$extra_sdc ne ""} {
  read_sdc $extra_sdc
}

# PARASITICS
# The top's own nets, then each panel copy from the partition's extraction
set panels [get_cells -filter "ref_name == bse_panel" *]
if {[llength $panels] != 4} {
  error "expected four bse_panel instances, found [llength $panels]"
}
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  foreach panel $panels {
    read_spef -path [get_full_name $panel] $::env(PANEL_SPEF)
  }
  set_propagated_clock [all_clocks]
  # The port budgets refer to the registers' mean clock arrival, which the SDC measures as it is read: read
  # before the clocks were propagated, they referred to the ideal edge, and the first run on routed layouts
  # (R1 with P9) put every output port of the top 550 ps short. The SDC is read again with each clock
  # propagated as it is created.
  rename create_clock flat_create_clock
  proc create_clock {args} {
    set clock [uplevel 1 [list flat_create_clock {*}$args]]
    set_propagated_clock [all_clocks]
    return $clock
  }
  read_sdc $::env(SDC)
  if {$extra_sdc ne ""} {
    read_sdc $extra_sdc
  }
  rename create_clock {}
  rename flat_create_clock create_clock
} else {
  # Before the clock tree a propagated clock would carry the unbuffered clock nets' delays
  puts "$name: no parasitics, wires and clocks count as ideal"
}

# SLACK
proc worst {path_delay} {
  set paths [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no constrained $path_delay path"
  }
  return [get_property [lindex $paths 0] slack]
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1

# Paths that cross a partition edge are the ones that only this run sees whole
set edge_pins [get_pins -of_objects $panels -filter "direction != internal"]
set crossing_paths [find_timing_paths -path_delay max -through $edge_pins -group_path_count 1 -sort_by_slack]
if {[llength $crossing_paths]} {
  puts [format "%s: worst setup slack through a panel pin %.1f ps" $name \
    [get_property [lindex $crossing_paths 0] slack]]
  report_checks -path_delay max -through $edge_pins -format full_clock_expanded -digits 1
}

set failures 0
foreach {check path_delay} {setup max hold min} {
  set slack [worst $path_delay]
  set ok [expr {$slack >= 0}]
  puts [format "CHECK %s_%s %.1f 0 %s" $name $check $slack [expr {$ok ? {PASS} : {FAIL}}]]
  if {!$ok} {
    incr failures
  }
}
if {$failures} {
  exit 1
}
