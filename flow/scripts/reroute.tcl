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

# Detailed route of a repaired database. When the router finds no access point for a pin (DRT-1231), the wires of
# every net of the cells within 2 um of that pin's cell are destroyed, and the router runs again, at most three
# more times. On the partition's finish stage of P8d the two pins that it named (scan-enable pins of flops that
# the repair had not touched) stood on nets that had been rerouted, beside other nets' standing wires.
proc detailed_route_retrying {block args} {
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return $attempt
    }
    set blocked {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst ne "NULL"} {
        lappend blocked $inst
      }
    }
    if {$attempt >= 3 || ![llength $blocked]} {
      error "detailed route failed after $attempt retries: $message"
    }
    set destroyed [destroy_wires_near $block $blocked 2.0]
    puts "Router found no access point on [llength $blocked] pins; wires of $destroyed nets beside them destroyed, routing again"
  }
}
