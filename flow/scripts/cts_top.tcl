source [file join [file dirname [info script]] corners.tcl]
load_corners 5_place
set block [ord::get_db_block]

# MACRO CLOCK PINS OFF THE TREE
# The tree builder would put the table SRAMs and the partitions on a macro tree of their own, balanced apart
# from the registers. Each SRAM is hung again on the tree below its own clock gate once that stands; the
# partitions get a branch of their own, balanced below against their internal insertion delay.
set sram_clock_pins {}
set sram_gated_nets {}
set panel_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$master getName] eq "bse_panel"} {
    lappend panel_clock_pins $pin
  } else {
    lappend sram_clock_pins $pin
    lappend sram_gated_nets [[$pin getNet] getName]
  }
  $pin disconnect
}
if {[llength $panel_clock_pins] != 4 || [llength $sram_clock_pins] != 2} {
  error "expected four partition and two SRAM clock pins"
}

# CLOCK TREES
# clk and pclk, built as in the partition: 20-pin leaf clusters within 30 um, trunk buffers at most 50 um apart
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -distance_between_buffers 50

# The builder's latency balancing puts BUFx16f delay buffers on the free trunk, where they toggle while every
# unit is idle: 33 of them drew 0.31 mW of T15's 2.87 mW idle power. -delay_buffer_derate 0 did not stop
# them, so they are taken out, and the balancing step below puts the delay behind the unit gates.
set trunk_delays {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend trunk_delays $inst
  }
}
foreach inst $trunk_delays {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "[llength $trunk_delays] trunk delay buffers of the tree builder taken out"

# CLOCK PORTS TO THEIR ROOTS
# The APB clock enters on the west edge and its tree's root stands near its registers in the middle of the
# strip: on trial T10, 309 um of wire from the port left 433 ps of slew at the root buffer. A clock port whose
# root lies over 80 um away gets a BUFx16f beside the port and BUFx16f repeaters at most 80 um apart along an
# L-shaped route to each far root.
proc place_repeater {cell name pins x y} {
  insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name \
    -location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]]
  foreach candidate [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  error "no driver after inserting $name"
}

proc repeat_clock_port {block port cell} {
  set pitch [ord::microns_to_dbu 80.0]
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set die [$block getDieArea]
  # A point just inside the die from the port
  set port_x [expr {min(max([$box xMin], [$die xMin] + [ord::microns_to_dbu 2.0]), [$die xMax] - [ord::microns_to_dbu 2.0])}]
  set port_y [expr {min(max([$box yMin], [$die yMin] + [ord::microns_to_dbu 2.0]), [$die yMax] - [ord::microns_to_dbu 2.0])}]
  set loads {}
  set far 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend loads $iterm
    set x [[[$iterm getInst] getBBox] xMin]
    set y [[[$iterm getInst] getBBox] yMin]
    if {abs($x - $port_x) + abs($y - $port_y) > $pitch} {
      set far 1
    }
  }
  if {!$far} {
    return 0
  }
  set pins {}
  foreach iterm $loads {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  place_repeater $cell clkbuf_port_$port $pins $port_x $port_y
  set repeaters 1
  foreach iterm $loads pin $pins {
    set to_x [[[$iterm getInst] getBBox] xMin]
    set to_y [[[$iterm getInst] getBBox] yMin]
    set dx [expr {abs($to_x - $port_x)}]
    set length [expr {$dx + abs($to_y - $port_y)}]
    set count [expr {int(ceil(double($length) / $pitch)) - 1}]
    set load_pins [list $pin]
    for {set step $count} {$step >= 1} {incr step -1} {
      set along [expr {double($length) * $step / ($count + 1)}]
      if {$along <= $dx} {
        set x [expr {$port_x + ($to_x > $port_x ? 1 : -1) * $along}]
        set y $port_y
      } else {
        set x $to_x
        set y [expr {$port_y + ($to_y > $port_y ? 1 : -1) * ($along - $dx)}]
      }
      set repeater [place_repeater $cell clkbuf_port_$port $load_pins $x $y]
      set load_pins [get_pins [$repeater getName]/A]
      incr repeaters
    }
  }
  return $repeaters
}
foreach port {clk pclk} {
  puts "Clock port $port: [repeat_clock_port $block $port BUFx16f_ASAP7_75t_L] repeaters"
}

# WIDE AND DISTANT LEAF GROUPS
# The tree builder clusters the registers of a gated subtree among themselves and places its buffers on the
# subtree's branch points. A gather capture word, whose 64 registers stand along 100 um of the band above the
# partitions, got a leaf buffer 88 um west of its 8 registers: 86 ps of clock slew at TT on trial run S4,
# against 60. A leaf buffer whose registers span over 45 um is split: its registers are taken in runs of at
# most 30 um along x, the run nearest the leaf stays, and each other run gets a copy of the leaf buffer at its
# middle, fed from the leaf's own input net, so that every register keeps its depth in the tree. A leaf buffer
# over 20 um from the middle of its registers moves there, with the tree builder's dummy loads beside it.
proc split_wide_leaves {block} {
  set span_limit [ord::microns_to_dbu 45.0]
  set run_limit [ord::microns_to_dbu 30.0]
  set move_limit [ord::microns_to_dbu 20.0]
  set copies 0
  set moves 0
  foreach net [$block getNets] {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[$iterm isInputSignal] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]
                && ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend sinks [list $x $y $iterm]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} {
      continue
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
      lappend xs [lindex $sink 0]
      lappend ys [lindex $sink 1]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
      - [tcl::mathfunc::min {*}$ys]}]
    lassign [$driver getLocation] driver_x driver_y
    set middle_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set middle_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    set offset [expr {abs($middle_x - $driver_x) + abs($middle_y - $driver_y)}]
    if {$span <= $span_limit && $offset <= $move_limit} {
      continue
    }
    set runs {}
    set run {}
    foreach sink [lsort -integer -index 0 $sinks] {
      if {[llength $run] && [lindex $sink 0] - [lindex [lindex $run 0] 0] > $run_limit} {
        lappend runs $run
        set run {}
      }
      lappend run $sink
    }
    lappend runs $run
    set nearest 0
    set best 1e18
    set index 0
    foreach run $runs {
      foreach sink $run {
        set distance [expr {abs([lindex $sink 0] - $driver_x) + abs([lindex $sink 1] - $driver_y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $index
        }
      }
      incr index
    }
    set input_net [[$driver findITerm A] getNet]
    set index 0
    foreach run $runs {
      if {$index != $nearest} {
        set sum_x 0
        set sum_y 0
        foreach sink $run {
          incr sum_x [lindex $sink 0]
          incr sum_y [lindex $sink 1]
        }
        set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$copies]
        set copy_net [odb::dbNet_create $block clknet_split_$copies]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input_net
        [$copy findITerm Y] connect $copy_net
        foreach sink $run {
          set iterm [lindex $sink 2]
          $iterm disconnect
          $iterm connect $copy_net
        }
        $copy setLocation [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
        $copy setPlacementStatus PLACED
        incr copies
      } else {
        set sum_x 0
        set sum_y 0
        foreach sink $run {
          incr sum_x [lindex $sink 0]
          incr sum_y [lindex $sink 1]
        }
        set run_x [expr {$sum_x / [llength $run]}]
        set run_y [expr {$sum_y / [llength $run]}]
        if {abs($run_x - $driver_x) + abs($run_y - $driver_y) > $move_limit} {
          # The dummy loads on the leaf net keep their place beside the buffer
          foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [string match clkload* [$load getName]]} {
              lassign [$load getLocation] x y
              $load setLocation [expr {$x - $driver_x + $run_x}] [expr {$y - $driver_y + $run_y}]
            }
          }
          $driver setLocation $run_x $run_y
          incr moves
        }
      }
      incr index
    }
    puts [format "Leaf %s: registers over %.1f um and %.1f um from the buffer, %d runs" [$net getName] \
      [ord::dbu_to_microns $span] [ord::dbu_to_microns $offset] [llength $runs]]
  }
  puts "$copies leaf buffer copies, $moves leaf buffers moved to their registers"
}
split_wide_leaves $block

# CLOCK GATES BESIDE THEIR TREES
# The tree builder roots each gated subtree in a buffer near the gated registers but leaves the gate where the
# placer put it, by its enable logic. Across the top's sparse rows an ICGx1 then drove up to 20 fF of wire:
# 146 ps and 316 ps of slew at the first global route, and 165 ps of hold lost. Each gate moves beside the
# root buffer of its subtree, and its enable takes the long wire instead.
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  foreach load [$gated getITerms] {
    set root [$load getInst]
    if {[$load isInputSignal] && [string match BUF* [[$root getMaster] getName]]} {
      lassign [$root getLocation] x y
      $inst setLocation $x $y
      incr gates_moved
      break
    }
  }
}
puts "$gates_moved clock gates moved beside their subtree's root buffer"
detailed_placement
read_built_clock_setup
estimate_parasitics -placement

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each table SRAM takes its clock from the input net of the nearest leaf buffer of the tree below its clock
# gate, so that it is clocked as deep as the registers around it. Its own buffer stands at the clock pin in the
# macro's far corner: placed beside the leaf instead, it drove 113 um of wire into the pin, 98 ps at SS.
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  return ""
}

proc clock_input {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc center_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc drives_registers {net} {
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
      return 1
    }
  }
  return 0
}

# Leaf buffers below a clock net, through buffers only
proc leaf_buffers {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      if {[drives_registers $output]} {
        lappend leaves $inst
      } else {
        lappend nets $output
      }
    }
  }
  return $leaves
}

set clock_net [[$block findBTerm clk] getNet]
set sram_taps {}
foreach pin $sram_clock_pins gated $sram_gated_nets {
  set macro [$pin getInst]
  set gated_net [$block findNet $gated]
  set leaves [leaf_buffers $gated_net]
  if {![llength $leaves]} {
    $pin connect $gated_net
    puts "SRAM clock [$macro getName] back on $gated"
    continue
  }
  lassign [center_of $pin] pin_x pin_y
  set nearest ""
  set best 1e18
  foreach leaf $leaves {
    lassign [center_of $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  $pin connect [[$nearest findITerm A] getNet]
  lappend sram_taps [list [$macro getName] $nearest $gated [center_of $pin]]
}
estimate_parasitics -placement
foreach tap $sram_taps {
  lassign $tap name nearest gated location
  lassign $location x y
  insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins [get_pins $name/clk] \
    -buffer_name clkbuf_sram -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  puts "SRAM clock $name from the net of [$nearest getName] below $gated"
}

# CLOCK GATES ON A NEAR LEAF
# The tree builder clusters the unit gates where the placer put them, by their enable logic, and hangs them on
# a leaf buffer there; the step above then moves each gate beside its subtree, which can lie far from that
# leaf. On M2 the sel output stage's gate stood 20 um from the clk root but hung on a leaf 90 um west of it,
# reached back through two far-load repeaters: its 215 registers, all on the sel_data ports, arrived 61 ps
# after the mean at SS, against the 50.85 ps that registers on port paths are allowed. A gate over 30 um from
# its leaf moves to the nearest buffer of the same free tree that drives registers, where that is less than
# half as far; a gate below another gate keeps its driver.
proc tree_root {inst} {
  # The clock port net above a buffer or gate, and whether a gate stands between them
  set gated 0
  while 1 {
    set input [$inst findITerm [clock_input $inst]]
    if {$input eq "NULL"} {
      # Not a buffer or a gate: not a tree of the clock ports
      return [list NULL 1]
    }
    set driver [clock_driver $input]
    if {$driver eq ""} {
      return [list [$input getNet] $gated]
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gated 1
    }
    set inst $driver
  }
}
proc rehang_far_gates {block} {
  set limit [ord::microns_to_dbu 30.0]
  set free_leaves [dict create]
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || ![drives_registers [$output getNet]]} {
      continue
    }
    lassign [tree_root $inst] root gated
    if {!$gated && $root ne "NULL"} {
      dict lappend free_leaves [$root getName] $inst
    }
  }
  set rehung 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set driver [clock_driver $clock_pin]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [tree_root $driver] root gated
    if {$gated || $root eq "NULL" || ![dict exists $free_leaves [$root getName]]} {
      continue
    }
    lassign [center_of $gate] gate_x gate_y
    lassign [center_of $driver] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance <= $limit} {
      continue
    }
    set nearest ""
    set best $distance
    foreach leaf [dict get $free_leaves [$root getName]] {
      lassign [center_of $leaf] x y
      set candidate [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$candidate < $best} {
        set best $candidate
        set nearest $leaf
      }
    }
    if {$nearest eq "" || $best > $distance / 2} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect [[$nearest findITerm Y] getNet]
    puts [format "Clock gate %s from %s (%.1f um) to %s (%.1f um)" [$gate getName] [$driver getName] \
      [ord::dbu_to_microns $distance] [$nearest getName] [ord::dbu_to_microns $best]]
    incr rehung
  }
  return $rehung
}
puts "[rehang_far_gates $block] clock gates hung on a nearer leaf"
estimate_parasitics -placement

# CLOCK SLEW
# Trial sign-off run S6 read clock slew over the limits on T12's routed layout in two places: 67.9 ps at TT
# (against 60) at the clock pins of 60 APB registers, whose pclk leaf buffers read 92.5 ps at SS after the
# clock-tree stage, and 164 to 187 ps at SS (against 160) at the inputs of gather leaf buffers that had moved
# up to 88 um to their registers. A leaf buffer whose registers read over 75 ps at SS here, and a tree buffer
# whose loads read over 120 ps, is upsized a step along the tree's buffers. A tree buffer that is a BUFx16f
# already gives each load over 50 um away a BUFx16f repeater of its own, halfway; the balancing below then
# evens out the arrivals that this moves.
set clock_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}
set clock_upsized 0
set clock_repeaters 0

# LONG TREE WIRES
# The slew step below judges by the placement estimate, which misses detours: on run R1 the root buffer of the
# first gather capture word's gated tree drove eight leaf buffers, moved above to their registers, at up to
# 80 um on either side, and sign-off read 210 ps at the far leaf inputs (S10), where the estimate had read
# under 120. On T15 the builder hung a register on a trunk net 150 um from its BUFx16f (239 ps at SS).
# A tree buffer's loads over 45 um away, registers on trunk nets included, are taken in groups whose loads
# lie within 20 um of each other in x and in y; each group gets BUFx16f repeaters at most 45 um apart along
# an L-shaped route from the buffer to the group's middle. The clock ports' repeaters are spaced above
# already.
proc repeat_far_loads {block} {
  set pitch [ord::microns_to_dbu 45.0]
  set group_limit [ord::microns_to_dbu 20.0]
  set repeaters 0
  set drivers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] && ![string match clkbuf_port* [$inst getName]]
        && [string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} {
        continue
      }
      # Leaf nets are left to the leaf split above; a register hung on a trunk net is a far load like any
      set trunk 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]]} {
          set trunk 1
        }
      }
      if {$trunk || ![drives_registers $net]} {
        lappend drivers $inst
      }
    }
  }
  foreach inst $drivers {
    set net [[$inst findITerm Y] getNet]
    lassign [center_of $inst] from_x from_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lassign [center_of $iterm] x y
      if {abs($x - $from_x) + abs($y - $from_y) > $pitch} {
        lappend far [list $x $y $iterm]
      }
    }
    # Each load joins the first group whose first load lies within the limit in x and y
    set groups {}
    foreach load [lsort -integer -index 0 $far] {
      set joined 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        set first [lindex [lindex $groups $index] 0]
        if {abs([lindex $load 0] - [lindex $first 0]) <= $group_limit
            && abs([lindex $load 1] - [lindex $first 1]) <= $group_limit} {
          lset groups $index [concat [lindex $groups $index] [list $load]]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend groups [list $load]
      }
    }
    foreach group $groups {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y iterm
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        incr sum_x $x
        incr sum_y $y
      }
      set to_x [expr {$sum_x / [llength $group]}]
      set to_y [expr {$sum_y / [llength $group]}]
      set dx [expr {abs($to_x - $from_x)}]
      set length [expr {$dx + abs($to_y - $from_y)}]
      set count [expr {max(1, int(ceil(double($length) / $pitch)) - 1)}]
      # From the group back towards the buffer, each repeater driving the one after it
      for {set step $count} {$step >= 1} {incr step -1} {
        set along [expr {double($length) * $step / ($count + 1)}]
        if {$along <= $dx} {
          set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * $along}]
          set y $from_y
        } else {
          set x $to_x
          set y [expr {$from_y + ($to_y > $from_y ? 1 : -1) * ($along - $dx)}]
        }
        estimate_parasitics -placement
        set repeater [place_repeater BUFx16f_ASAP7_75t_L clkbuf_far $pins $x $y]
        set pins [get_pins [$repeater getName]/A]
        incr repeaters
      }
      puts [format "Clock net %s: %d loads %.1f um away get %d repeaters" [$net getName] [llength $group] \
        [ord::dbu_to_microns $length] $count]
    }
  }
  return $repeaters
}
puts "[repeat_far_loads $block] repeaters for far loads of tree buffers"

for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set changes 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match clkbuf* [$inst getName]] || [string match clkbuf_slew* [$inst getName]]
        || ![string match BUF* $master]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set leaf [drives_registers $net]
    set slew [load_slew $net]
    if {$slew <= ($leaf ? 75.0 : 120.0)} {
      continue
    }
    set step [lsearch $clock_sizes $master]
    if {$step >= 0 && $step < [llength $clock_sizes] - 1} {
      replace_cell [get_cells [$inst getName]] [lindex $clock_sizes [expr {$step + 1}]]
      incr clock_upsized
      incr changes
      continue
    }
    if {$leaf} {
      puts [format "Clock slew %.1f ps below leaf %s (%s) stays" $slew [$inst getName] $master]
      continue
    }
    # The resizer's insertion needs parasitics that no resize has left behind (EST-0104 on the top's run R1)
    estimate_parasitics -placement
    lassign [center_of $inst] from_x from_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [center_of $iterm] x y
      if {abs($x - $from_x) + abs($y - $from_y) <= [ord::microns_to_dbu 50.0]} {
        continue
      }
      insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L \
        -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] -buffer_name clkbuf_slew \
        -location [list [ord::dbu_to_microns [expr {($x + $from_x) / 2}]] \
                        [ord::dbu_to_microns [expr {($y + $from_y) / 2}]]]
      incr clock_repeaters
      incr changes
    }
    puts [format "Clock slew %.1f ps below %s (%s): repeaters for its far loads" $slew [$inst getName] $master]
  }
  puts [format "Clock slew round %d: %d changes, %d upsized and %d repeaters in all" $round $changes \
    $clock_upsized $clock_repeaters]
  if {!$changes} {
    break
  }
}

# CLOCK BALANCING INSIDE THE TOP
# Early clock-gate and leaf groups get buffers, about 20 ps each, until their mean is within 10 ps of the
# arrival that nine leaf groups in ten reach. A gate's delay goes behind it, in front of its subtree's root,
# so that it stops with the gate: on T15, 141 delay buffers in front of the gates and the free leaves drew
# 0.26 mW when idle. The gate's enable then has that much less time.
proc gate_above {inst} {
  while {$inst ne ""} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set inst [clock_driver [$inst findITerm A]]
  }
  return ""
}

proc register_groups {level clock} {
  set groups [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock == 1"] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set leaf [clock_driver $iterm]
    if {$leaf eq ""} {
      continue
    }
    set key [expr {$level eq "gate" ? [gate_above $leaf] : $leaf}]
    if {$key ne ""} {
      dict lappend groups $key $pin
    }
  }
  return $groups
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc drives_tree {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    set name [[[$load getInst] getMaster] getName]
    if {[$load isInputSignal] && ([string match BUF* $name] || [string match ICG* $name])} {
      return 1
    }
  }
  return 0
}

# A register hung on a trunk buffer is delayed at its own pin, since a delay at the trunk's input delays every
# leaf below it (in the partition, one such delay put a leaf group 100 ps late)
set delay_buffers 0
foreach clock {clk pclk} {
  set means {}
  dict for {leaf pins} [register_groups leaf $clock] {
    lappend means [mean_arrival $pins]
  }
  set means [lsort -real $means]
  set balance_target [lindex $means [expr {int(0.9 * [llength $means])}]]
  foreach level {gate leaf} {
    dict for {driver pins} [register_groups $level $clock] {
      set input [get_pins [$driver getName]/[clock_input $driver]]
      if {$level eq "gate"} {
        set input [get_pins -of_objects [get_nets -of_objects [get_pins [$driver getName]/GCLK]] \
          -filter "direction == input"]
      } elseif {[drives_tree $driver]} {
        set input $pins
      }
      # A delay in front of a group of register pins drives them all: a BUFx2 before 20 pclk registers read
      # 92.5 ps of slew at SS, so such a group takes a BUFx6f
      set delay_cell [expr {[llength $input] > 1 ? "BUFx6f_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
      while {[mean_arrival $pins] < $balance_target - 10.0} {
        insert_buffer -buffer_cell $delay_cell -load_pins $input -buffer_name clkdelay_$delay_buffers
        incr delay_buffers
      }
    }
  }
  puts [format "Clock balancing %s: target %.1f ps, %d delay buffers so far" $clock $balance_target $delay_buffers]
}

# PARTITION BRANCH
# The partitions' registers sit a whole internal tree below their clock pin, so the pins are fed from the
# clock port by a short branch of their own: a root buffer below the port, one buffer for each pair of
# partitions and one beside each clock pin, all in the LVT BUFx16f of the tree's root
set panel_buffer BUFx16f_ASAP7_75t_L
foreach pin $panel_clock_pins {
  $pin connect $clock_net
}
estimate_parasitics -placement
lassign [center_of [$block findBTerm clk]] port_x port_y
set die_top [[$block getDieArea] yMax]
set root_y [expr {min($port_y, $die_top) - [ord::microns_to_dbu 20.0]}]
set panel_pins {}
set panel_xs {}
set panel_y 0
set panel_clock_pins [lsort -command {apply {{a b} {
  expr {[lindex [center_of $a] 0] - [lindex [center_of $b] 0]}}}} $panel_clock_pins]
foreach pin $panel_clock_pins {
  lappend panel_pins [get_pins [[$pin getInst] getName]/clk]
  lassign [center_of $pin] x y
  lappend panel_xs $x
  set panel_y $y
}
insert_buffer -buffer_cell $panel_buffer -load_pins $panel_pins -buffer_name clkbuf_panel_root \
  -location [list [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $root_y]]
set panel_leaves {}
foreach pin $panel_pins x $panel_xs {
  set name [get_full_name [get_cells -of_objects $pin]]
  insert_buffer -buffer_cell $panel_buffer -load_pins $pin -buffer_name clkbuf_panel_leaf \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$panel_y + [ord::microns_to_dbu 6.0]}]]]
  lappend panel_leaves [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
}
set leaf_inputs {}
foreach leaf $panel_leaves {
  lappend leaf_inputs [get_pins -of_objects $leaf -filter "direction == input"]
}
set mid_y [expr {($root_y + $panel_y) / 2}]
foreach pair {{0 1} {2 3}} {
  lassign $pair a b
  set mid_x [expr {([lindex $panel_xs $a] + [lindex $panel_xs $b]) / 2}]
  insert_buffer -buffer_cell $panel_buffer -load_pins [list [lindex $leaf_inputs $a] [lindex $leaf_inputs $b]] \
    -buffer_name clkbuf_panel_pair -location [list [ord::dbu_to_microns $mid_x] [ord::dbu_to_microns $mid_y]]
}

# The root to each pair buffer is 150 um, which left 155 ps of slew at the pair buffer: a trunk buffer halves it
foreach pair [get_cells clkbuf_panel_pair*] {
  lassign [center_of [$block findInst [get_full_name $pair]]] pair_x pair_y
  set trunk_x [expr {($port_x + $pair_x) / 2}]
  set trunk_y [expr {($root_y + $pair_y) / 2}]
  insert_buffer -buffer_cell $panel_buffer -load_pins [get_pins -of_objects $pair -filter "direction == input"] \
    -buffer_name clkbuf_panel_trunk -location [list [ord::dbu_to_microns $trunk_x] [ord::dbu_to_microns $trunk_y]]
}
detailed_placement
estimate_parasitics -placement

# PARTITIONS AGAINST THE TOP'S REGISTERS
# The partition's port budgets refer to its mean register arrival, as the top's refer to the top's. The
# partition's view stage gives its mean register arrival from its clock pin at SS; the top's register tree is
# delayed at its root until its mean matches the partitions' pin arrival plus that. Both sides are read
# midway between early and late arrival, as the constraints' mean is.
# Routing moves the two sides apart from the placement estimate: on run R1 the routed partition pins came
# 22.6 ps before the estimate at the end of this stage, and the top's registers 8.3 ps before it (SS). The
# partition branch's long wires run on the upper clock layers, whose resistance is below the estimate's M5.
# The target allows for the 14.3 ps between the two.
set routed_offset 14.3
proc read_clock_file {path} {
  set file [open $path]
  set value ""
  foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "insertion_ps"} {
      set value [lindex $line 1]
    }
  }
  close $file
  if {![string is double -strict $value]} {
    error "no insertion_ps in $path"
  }
  return $value
}
# The mean arrival of pins at SS, midway between early and late, in ps
proc mean_pin_arrival {pins} {
  # The arrivals are searched first: the path iterator reads only what a search has left
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    get_property $pin arrival_max_rise
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $times clk ss]} {
      error "no clk arrival at SS at [get_full_name $pin]"
    }
    set sum [expr {$sum + [dict get $times clk ss] * 1e12}]
  }
  return [expr {$sum / [llength $pins]}]
}
set panel_insertion [read_clock_file $::env(BLOCK_CLOCK)]
set register_roots {}
foreach load [$clock_net getITerms] {
  set inst [$load getInst]
  if {[$load isInputSignal] && ![string match clkbuf_panel* [$inst getName]]} {
    lappend register_roots [get_pins [$inst getName]/[clock_input $inst]]
  }
}
set target [expr {[mean_pin_arrival $panel_pins] + $panel_insertion - $routed_offset}]
puts [format "Partition pins %.1f ps, internal %.1f ps, routing offset %.1f ps, target %.1f ps; top registers %.1f ps" \
  [mean_pin_arrival $panel_pins] $panel_insertion $routed_offset $target [mean_clock_arrival clk ss]]
foreach buffer [get_cells clkbuf_panel*] {
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  puts [format "  %s at %.1f ps, slew %.1f ps" [get_full_name $buffer] [mean_pin_arrival $output] \
    [get_property $output slew_max]]
}

# Each buffer goes in front of the same root pins, so they form a chain below the port. The partition pins'
# arrival is read again after each, as the port net's load changes.
set root_delays 0
while {[mean_clock_arrival clk ss] < [mean_pin_arrival $panel_pins] + $panel_insertion - $routed_offset - 10.0
       && $root_delays < 40} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $register_roots -buffer_name clkroot_delay
  incr root_delays
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
set top_arrival [mean_clock_arrival clk ss]
set panel_arrival [expr {[mean_pin_arrival $panel_pins] + $panel_insertion - $routed_offset}]
puts [format "Top registers %.1f ps after %d root delay buffers; partition registers %.1f ps less the offset" \
  $top_arrival $root_delays $panel_arrival]
if {abs($top_arrival - $panel_arrival) > 20.0} {
  error [format "top registers at %.1f ps and partition registers at %.1f ps after %d delay buffers" \
    $top_arrival $panel_arrival $root_delays]
}

global_connect

# NON-DEFAULT RULES ON THE FREE TREES ONLY
# The tree builder gives the root net of every subtree double spacing, gated subtrees too. The beam sorter's
# join FIFOs have a clock gate for each of their 124 entries, so 248 such nets crowd a few 10 um bins above
# the partitions' pin clusters; after the fifth pass of T7's detailed routing, 223 of the 317 violations
# left named one of them. A gated subtree spans at most a leaf cluster (30 um), so its nets drop the rule;
# the free trees of clk and pclk, and the partitions' branch, keep it.
set ndr_cleared 0
set ndr_kept 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      break
    }
  }
  if {$driver ne "" && [regexp {^(BUF|ICG)} [[$driver getMaster] getName]] && [gate_above $driver] ne ""} {
    $net setNonDefaultRule NULL
    incr ndr_cleared
  } else {
    incr ndr_kept
  }
}
puts "Non-default rule taken off $ndr_cleared gated clock nets, kept on $ndr_kept"

# LEGALIZATION
detailed_placement
check_placement -verbose

save_checkpoint 6_cts_tree

# TIE CELLS
# Synthesis leaves one tie cell for each constant: at the top a single TIELO held 36 unused write-data bits of
# the two table SRAMs over the strip, 520 ps of slew at the pins on trial run S4. Each load gets its own tie
# cell beside it.
set tie_masters {}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    lappend tie_masters [[$inst getMaster] getName]
  }
}
foreach master [lsort -unique $tie_masters] {
  set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
  repair_tie_fanout -separation 1.0 [get_full_name [lindex [get_lib_cells */$master] 0]]/$port
}
detailed_placement

# HELD TEST PORT WIRES
# test_mode stays under case analysis in the flow, so repair leaves its net alone: on T12 its port buffer
# drove 239 um of wire to three gates in the middle of the strip, 301 ps of slew at sign-off. The loads of a
# held test port's buffer get LVT BUFx4 repeaters at most 80 um apart along an L-shaped route from the
# buffer to their middle.
proc repeat_held_port {block port} {
  set pitch [ord::microns_to_dbu 80.0]
  set net [[$block findBTerm $port] getNet]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    return 0
  }
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [center_of $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  lassign [center_of $buffer] from_x from_y
  set to_x [expr {$sum_x / [llength $pins]}]
  set to_y [expr {$sum_y / [llength $pins]}]
  set dx [expr {abs($to_x - $from_x)}]
  set length [expr {$dx + abs($to_y - $from_y)}]
  set count [expr {int(ceil(double($length) / $pitch)) - 1}]
  for {set step $count} {$step >= 1} {incr step -1} {
    set along [expr {double($length) * $step / ($count + 1)}]
    if {$along <= $dx} {
      set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * $along}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($to_y > $from_y ? 1 : -1) * ($along - $dx)}]
    }
    set repeater [place_repeater BUFx4_ASAP7_75t_L test_repeat $pins $x $y]
    set pins [get_pins [$repeater getName]/A]
  }
  return [expr {max($count, 0)}]
}
estimate_parasitics -placement
puts "test_mode: [repeat_held_port $block test_mode] repeaters"
detailed_placement

# SCAN CHAINS BY CLOCK LEAF
source [file join [file dirname [info script]] scan_restitch.tcl]

# TIMING REPAIR ON THE BUILT TREE
# The port budgets follow the registers' mean arrival, which the root delays moved: the constraints are read
# again with the tree's parasitics in place
read_built_clock_setup
estimate_parasitics -placement
read_built_clock_setup
estimate_parasitics -placement
puts [format "Before repair: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
  [sta::worst_slack -scene ss -max] [sta::worst_slack -scene ss -min] [sta::worst_slack -scene ff -min]]
repair_slew_limit
# Repair buffers at most 60 um apart: on T12, BUFx2 buffers that repair put on 70 to 100 um of wire to the
# partitions' symbol inputs and to an output port read 167 to 204 ps at sign-off, the route having left the
# estimate's straight line
repair_design -max_wire_length 60
repair_timing -setup -repair_tns 100
repair_hold 10
detailed_placement
optimize_mirroring
check_placement -verbose

set stage 6_cts
read_built_clock_setup
estimate_parasitics -placement
source [file join [file dirname [info script]] report_corners.tcl]

save_checkpoint 6_cts
