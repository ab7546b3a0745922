source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_corners 6_cts
set block [ord::get_db_block]
set prefix $out/reports/7_route

# GLOBAL ROUTE
# The top's routing, as the partition's but for a second round of repair on the global route below.
# Every cell pin is reached from M2. At the platform's 0.25 on every layer, M2 was 44% used and M5 and M6
# 8 and 12%, and routing needed ten rounds to clear its overflow. Keeping half of M2 for pin access moves
# 35,000 track lengths of demand to M4, and M4 to M6 give up only 15% of their tracks.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.15
global_route -congestion_iterations 30 -congestion_report_file ${prefix}_congestion.rpt -verbose

# REPAIR AFTER GLOBAL ROUTE
estimate_parasitics -global_routing
foreach corner {ss ff} {
  puts [format "Global route %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
}
global_route -start_incremental
repair_slew_limit
repair_design -max_wire_length 60
repair_timing -setup -repair_tns 100
repair_hold 10
detailed_placement
global_route -end_incremental -congestion_report_file ${prefix}_congestion_repair.rpt
estimate_parasitics -global_routing

# SECOND REPAIR
# At the top the hold buffers for its wide clock spread and the rerouted nets cost setup again (-57.6 ps after
# one round); a second round repairs setup first, then hold
puts [format "Global route, first repair: setup %.1f ps, hold %.1f ps" [sta::worst_slack -scene ss -max] \
  [expr {min([sta::worst_slack -scene ss -min], [sta::worst_slack -scene ff -min])}]]
report_checks -scenes ss -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_hold 10
detailed_placement
global_route -end_incremental -congestion_report_file ${prefix}_congestion_repair2.rpt
estimate_parasitics -global_routing
report_checks -scenes ss -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -scenes ss -path_delay max -group_path_count 50 -format end

# Detailed routing starts only from a global route that nearly meets timing
set setup_wns [sta::worst_slack -scene ss -max]
set hold_wns [expr {min([sta::worst_slack -scene ss -min], [sta::worst_slack -scene ff -min])}]
puts [format "Global route repaired: setup %.1f ps, hold %.1f ps" $setup_wns $hold_wns]
if {$setup_wns < -20.0 || $hold_wns < -5.0} {
  error "global route leaves setup at $setup_wns ps and hold at $hold_wns ps; detailed routing not started"
}

# ANTENNAS
# ASAP7's technology LEF has no antenna rules, so this check finds nothing by construction
check_antennas -report_file ${prefix}_antenna.txt

# DETAILED ROUTE
# The repaired global route is kept, so that detailed routing can be studied or restarted without it. The
# router writes its violations after every pass, since a run stopped early writes none otherwise.
# Trial T10 reached zero in its eighth pass. The partition's rerun P8c held one short for over 40 passes
# (the router's limit is 64, and late passes took up to ten minutes), so the router stops after 24, and the
# finish stage moves a cell off any short to a supply net that is left.
write_db $out/7_groute.odb
detailed_route -output_drc ${prefix}_drc.rpt -drc_report_iter_step 1 -droute_end_iter 24 -verbose 1
write_db $out/7_route_unfilled.odb

# FILL
# Plain fillers only: decap cells carry M1 shapes that can break spacing to wires routed before them.
# Each gap takes a filler of its neighbours' threshold voltage.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

save_checkpoint 7_route

# REPORTS
# The router's patches are dropped by extraction, so the database is written first. One set of extraction
# rules serves both corners.
# A failed report leaves the routed database in place and says so in the summary.
if {[catch {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/7_route.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $out/7_route.spef
  }
  set stage 7_route
  source [file join [file dirname [info script]] report_corners.tcl]

  set violations 0
  if {[file exists ${prefix}_drc.rpt]} {
    set report [open ${prefix}_drc.rpt]
    foreach line [split [read $report] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $report
  }
  # No wire length here: this OpenROAD hands dbWire's length to Tcl as a pointer, which stopped the reports
  # ("expected integer"); sign-off reports the routed wire length
  set summary [open ${prefix}_summary.txt a]
  puts $summary "router_drc     $violations"
  close $summary
} message]} {
  puts "Route reports failed: $message"
  set summary [open ${prefix}_summary.txt a]
  puts $summary "reports failed: $message"
  close $summary
}
