# Detailed route of a repaired database. Every incremental run of the finish stage stopped on DRT-1231 (no
# access point for a pin) at a pin of a net that no repair had touched, at both levels (P8d, M1 to M5; review
# R47), M5's partition after 30 minutes. The stage therefore routes in full at once: every signal wire is
# destroyed, the global route's guides stay, the database is written as the checkpoint UNROUTED, and the
# process ends with status 3; flow/scripts/restartable.sh then runs the stage's script again with
# ROUTE_RESUME set, which reads that checkpoint and routes it from the first pass. The values in KEEP (a dict
# of names and values) are written beside it for that process.
proc resuming_route {} {
  return [info exists ::env(ROUTE_RESUME)]
}

proc route_in_full {block drc_report unrouted keep} {
  if {[resuming_route]} {
    detailed_route -output_drc $drc_report -droute_end_iter 24 -verbose 1
    return
  }
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  write_db $::env(OUT)/$unrouted.odb
  set saved [open $::env(OUT)/$unrouted.tcl w]
  dict for {name value} $keep {
    puts $saved [list set ::$name $value]
  }
  close $saved
  puts "Wires of all $destroyed signal nets destroyed, routing in full in a new session"
  # flow/scripts/restartable.sh runs the stage again with ROUTE_RESUME set; this process ends first, so that
  # its memory (18 GB at the partition, 30 GB at the top) is free for the route
  exit 3
}

# The checkpoint that a stage starts from: its usual input, or the unrouted copy of a restarted route, whose
# kept values are read back
proc stage_input {stage unrouted} {
  if {![resuming_route]} {
    return $stage
  }
  uplevel #0 [list source $::env(OUT)/$unrouted.tcl]
  return $unrouted
}
