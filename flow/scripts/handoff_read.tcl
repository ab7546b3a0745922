set level $::env(LEVEL)
suppress_msg 1212

# LOAD
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) [string map {% ss} $::env(HANDOFF_BLOCK_VIEWS)]] {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The hand-off constraints must read without the sign-off helper
set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_DIR)/$level.$mode.sdc
set source [open $sdc]
set text [read $source]
close $source
if {[regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival} $text]} {
  error "$sdc refers to the sign-off helper"
}
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# SLACK AT SS
check_setup -verbose
foreach path_delay {max min} {
  set paths [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no constrained $path_delay path in $mode"
  }
  puts [format "HANDOFF %s %s %s slack %.1f" $level $mode $path_delay [get_property [lindex $paths 0] slack]]
}
