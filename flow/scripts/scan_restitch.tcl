set block [ord::get_db_block]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The flop whose scan input hangs on a net, through repair buffers
proc scan_load {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc scan_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [scan_driver $net]}]
}

proc remove_dead_buffers {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [scan_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  remove_dead_buffers $input
}

# SCAN CHAINS BY CLOCK LEAF
# Stitched by location at placement, four in five links of the top's chains joined flops under different leaf
# buffers (T15), whose skew under the derates took one hold buffer a link: 3,066 of the top's 4,522. Each
# chain keeps its flops, its first and its last; the middle is walked again, each flop followed by the nearest
# one left under its own leaf buffer, and by the nearest one left anywhere once its leaf is done.
set cross_before 0
set cross_after 0
set file [open $::env(OUT)/scan_chains.txt w]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock bits
  lassign [split $bits -] first_bit last_bit
  for {set bit $first_bit} {$bit <= $last_bit} {incr bit} {
    set flop [scan_load [[$block findBTerm "scan_in\[$bit\]"] getNet]]
    set order {}
    while {$flop ne ""} {
      if {[lsearch -exact $order $flop] >= 0} {
        error "scan chain $bit loops at [$flop getName]"
      }
      lappend order $flop
      set flop [scan_load [[$flop findITerm QN] getNet]]
    }
    if {[llength $order] < 3} {
      error "scan chain $bit has [llength $order] flops"
    }
    for {set j 1} {$j < [llength $order]} {incr j} {
      if {[scan_leaf [lindex $order $j]] ne [scan_leaf [lindex $order [expr {$j - 1}]]]} {
        incr cross_before
      }
    }

    set head [lindex $order 0]
    set tail [lindex $order end]
    set left {}
    foreach flop [lrange $order 1 end-1] {
      lassign [$flop getLocation] x y
      lappend left [list $flop [scan_leaf $flop] $x $y]
    }
    set walk [list $head]
    set leaf [scan_leaf $head]
    lassign [$head getLocation] current_x current_y
    while {[llength $left]} {
      set best_index -1
      set best_distance 0
      set best_same 0
      set index 0
      foreach candidate $left {
        lassign $candidate flop candidate_leaf x y
        set same [expr {$candidate_leaf eq $leaf}]
        set distance [expr {abs($x - $current_x) + abs($y - $current_y)}]
        if {$best_index < 0 || ($same && !$best_same) || ($same == $best_same && $distance < $best_distance)} {
          set best_index $index
          set best_distance $distance
          set best_same $same
        }
        incr index
      }
      lassign [lindex $left $best_index] flop leaf current_x current_y
      lappend walk $flop
      set left [lreplace $left $best_index $best_index]
    }
    lappend walk $tail

    # The old links go first, so that no scan input is left on a net that the new order reuses
    for {set j 1} {$j < [llength $walk]} {incr j} {
      set input [[lindex $walk $j] findITerm SI]
      set old [$input getNet]
      $input disconnect
      remove_dead_buffers $old
    }
    for {set j 1} {$j < [llength $walk]} {incr j} {
      [[lindex $walk $j] findITerm SI] connect [[[lindex $walk [expr {$j - 1}]] findITerm QN] getNet]
      if {[scan_leaf [lindex $walk $j]] ne [scan_leaf [lindex $walk [expr {$j - 1}]]]} {
        incr cross_after
      }
    }
    puts $file "chain $bit $clock [llength $walk]"
    foreach flop $walk {
      puts $file "  [$flop getName]"
    }
  }
}
close $file
puts "Scan links between leaf buffers: $cross_before before, $cross_after after the walk"
