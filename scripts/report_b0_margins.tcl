# One corner and one mode a session: CORNER_LIBS, CHECK_DB, SPEF, SDC, RC_TCL, CORNER and MODE from the caller
suppress_message STA 1212
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(RC_TCL)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# HOLD MARGIN
# Endpoints under 5 ps of hold slack need work once the hold uncertainty rises by 5 ps
set short [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 5.0]
set negative 0
foreach path $short {
  if {[get_property $path slack] < 0.0} {
    incr negative
  }
}
puts [format "MARGIN %s %s hold_endpoints_under_5ps %d already_negative %d worst_hold_ps %.1f" $::env(CORNER) \
  $::env(MODE) [llength $short] $negative [sta::worst_slack -min]]

# DATA SLEW
# Nets whose worst pin reads over 110 ps; clock nets are left to the tree
if {$::env(CORNER) eq "ss" && $::env(MODE) eq "func"} {
  set block [ord::get_db_block]
  set slow 0
  set worst 0.0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set net_worst 0.0
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin]} {
        set net_worst [expr {max($net_worst, [get_property $pin slew_max])}]
      }
    }
    if {$net_worst > 110.0} {
      incr slow
      if {[info exists ::env(LIST_NETS)]} {
        puts [format "  %s %.1f ps" [$net getName] $net_worst]
      }
    }
    set worst [expr {max($worst, $net_worst)}]
  }
  puts [format "MARGIN ss func data_nets_over_110ps %d worst_data_slew_ps %.1f" $slow $worst]
}
