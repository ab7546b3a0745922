# Wires to destroy before an incremental detailed route. A repair on a routed database places new cells
# beside cells that stay locked; the router then found no access point for pins of those neighbours
# (DRT-1231 on two scan-enable pins of partition run P8d, nets that the repair had not touched), and the
# stage stopped. Every net of a changed cell, and every net of a cell within a margin of one, loses its
# wires; the global route's guides stay.
proc destroy_wires_near {block changed margin_um} {
  set margin [ord::microns_to_dbu $margin_um]
  set bin [ord::microns_to_dbu 5.0]
  # Cells by 5 um bins of their lower left corner
  set bins [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
  }
  set nets [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $bins "$bx,$by"]} {
          continue
        }
        foreach near [dict get $bins "$bx,$by"] {
          set near_box [$near getBBox]
          if {[$near_box xMax] < $x0 || [$near_box xMin] > $x1 || [$near_box yMax] < $y0 || [$near_box yMin] > $y1} {
            continue
          }
          foreach iterm [$near getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  set destroyed 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}


# Detailed route of a repaired database. The router's incremental run stopped on DRT-1231 (no access point for
# a pin) in the partition's finish stage of P8d, each time at a pin of a net that no repair had touched, and
# retries in the same session beside the named pins met new such pins while carrying the failed runs' wires
# along. A failed incremental run is therefore followed by a full one in a fresh session: every signal wire is
# destroyed, the global route's guides stay, the database is written as the checkpoint UNROUTED, and the
# process ends with status 3; flow/scripts/restartable.sh then runs the stage's script again with ROUTE_RESUME
# set, which reads that checkpoint and routes it from the first pass. The values in KEEP (a dict of names and
# values) are written beside it for that process.
proc resuming_route {} {
  return [info exists ::env(ROUTE_RESUME)]
}

proc route_or_restart {block drc_report unrouted keep} {
  if {[resuming_route]} {
    detailed_route -output_drc $drc_report -droute_end_iter 24 -verbose 1
    return
  }
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![regexp {DRT-1231} "$message $output"]} {
    error $message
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
  puts "Incremental route stopped on DRT-1231; wires of all $destroyed signal nets destroyed, routing in full in a new session"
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
