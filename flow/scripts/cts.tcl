source [file join [file dirname [info script]] corners.tcl]
load_corners 5_place
set block [ord::get_db_block]

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the five SRAMs a macro tree of their own, balanced apart from the registers.
# Their clock pins are taken off the net here and hung on the register tree once it stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# CLOCK TREE
# Leaves drive clusters of at most 20 clock pins within 30 um, so that a leaf buffer keeps the clock-pin
# slew well under 60 ps at TT. Trunk wires are at most 50 um between buffers. The root is an LVT BUFx16f,
# the rest LVT like the flops.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -distance_between_buffers 50
detailed_placement
read_built_clock_setup
estimate_parasitics -placement

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM takes its clock from the net that feeds its nearest leaf buffer, through a BUFx16f placed beside
# that one and a BUFx8 at its clock pin, so that it is clocked as deep in the tree as the registers around it.
# The long wire to the pin at the macro's north corner then loads its own buffers, not the tree. Once the
# estimate memories' read data was gated, the nearest free leaf stood up to 80 um from the pins, and a single
# buffer beside it gave 163 ps of slew at the pin. The SRAMs are hung
# before the balancing below and left out of it, so that they stay ahead of the delays it adds: their inputs
# need 50 ps of hold at every corner, while they had 300 ps of setup slack or more.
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

set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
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
if {![llength $leaves]} {
  error "no leaf buffer of the free-running clock tree found"
}

set sram_taps {}
foreach pin $sram_clock_pins {
  set macro [$pin getInst]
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
  lappend sram_taps [list [$macro getName] $nearest]
}
estimate_parasitics -placement
foreach tap $sram_taps {
  lassign $tap name nearest
  lassign [center_of $nearest] x y
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [get_pins $name/clk] \
    -buffer_name clkbuf_sram -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  lassign [center_of [[$block findInst $name] findITerm clk]] x y
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins $name/clk] \
    -buffer_name clkbuf_sram_pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  puts [format "SRAM clock %s beside %s, %.1f ps" $name [$nearest getName] \
    [get_property [get_pins $name/clk] arrival_max_rise]]
}
puts [format "Registers %.1f ps at SS (mean)" [mean_clock_arrival clk ss]]

# SLOW LEAVES
# Sign-off run S8 read 67.3 ps at TT (against 60) at four register clock pins below two leaf BUFx16f of the
# ingress beat clock, whose 7 and 12 registers spread along the north edge; P9's tree stage had read up to
# 83.1 ps at SS at a clock pin. A leaf buffer whose registers read over 60 ps at SS is upsized a step along
# the tree's buffers; a BUFx16f that still does is split: its registers are sorted along the wider axis, the
# far half gets a copy of the buffer at its middle, fed from the leaf's own input net so that every register
# keeps its depth in the tree, and the buffer moves to the middle of the half it keeps. The balancing below
# then evens out the arrivals that this moves.
set leaf_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
proc register_sinks {net} {
  set sinks {}
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {[$load isInputSignal] && [$master isSequential] && ![$master isBlock]
        && ![string match ICG* [$master getName]] && [[$load getMTerm] getName] eq "CLK"} {
      lappend sinks $load
    }
  }
  return $sinks
}
proc sink_slew {sinks} {
  set worst 0.0
  foreach load $sinks {
    set worst [expr {max($worst, [get_property [get_pins [[$load getInst] getName]/CLK] slew_max])}]
  }
  return $worst
}
proc middle_of {sinks} {
  set sum_x 0
  set sum_y 0
  foreach load $sinks {
    lassign [center_of $load] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}
set leaves_upsized 0
set leaves_split 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set changes 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match clkbuf* [$inst getName]] || ![string match BUF* $master]
        || [set net [[$inst findITerm Y] getNet]] eq "NULL"} {
      continue
    }
    set sinks [register_sinks $net]
    if {[llength $sinks] < 2 || [sink_slew $sinks] <= 60.0} {
      continue
    }
    set step [lsearch $leaf_sizes $master]
    if {$step >= 0 && $step < [llength $leaf_sizes] - 1} {
      replace_cell [get_cells [$inst getName]] [lindex $leaf_sizes [expr {$step + 1}]]
      incr leaves_upsized
      incr changes
      continue
    }
    set xs {}
    set ys {}
    foreach load $sinks {
      lassign [center_of $load] x y
      lappend xs $x
      lappend ys $y
    }
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order {}
    foreach load $sinks {
      lappend order [list [lindex [center_of $load] $index] $load]
    }
    set order [lsort -integer -index 0 $order]
    set half [expr {[llength $order] / 2}]
    set kept {}
    set moved {}
    foreach entry [lrange $order 0 [expr {$half - 1}]] {
      lappend kept [lindex $entry 1]
    }
    foreach entry [lrange $order $half end] {
      lappend moved [lindex $entry 1]
    }
    lassign [center_of $inst] buffer_x buffer_y
    lassign [middle_of $kept] kept_x kept_y
    lassign [middle_of $moved] moved_x moved_y
    # The half nearer the buffer stays with it
    if {abs($moved_x - $buffer_x) + abs($moved_y - $buffer_y) < abs($kept_x - $buffer_x) + abs($kept_y - $buffer_y)} {
      lassign [list $kept $moved] moved kept
      lassign [middle_of $kept] kept_x kept_y
      lassign [middle_of $moved] moved_x moved_y
    }
    set slew [sink_slew $sinks]
    set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_half_$leaves_split]
    set copy_net [odb::dbNet_create $block clknet_half_$leaves_split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach load $moved {
      $load disconnect
      $load connect $copy_net
    }
    $copy setLocation $moved_x $moved_y
    $copy setPlacementStatus PLACED
    $inst setLocation $kept_x $kept_y
    incr leaves_split
    incr changes
    puts [format "Leaf %s: %.1f ps over %d registers, split in two" [$inst getName] $slew [llength $sinks]]
  }
  puts [format "Slow leaves round %d: %d changes, %d upsized and %d split in all" $round $changes \
    $leaves_upsized $leaves_split]
  if {!$changes} {
    break
  }
}

# CLOCK BALANCING
# The tree builder balances the 32 gated subtrees against the free tree only coarsely: in the first build the
# mean arrival behind each clock gate ranged from 350 to 389 ps at SS, and that of the leaf groups from 338
# to 401 ps. Early groups get buffers at their gate's or leaf buffer's clock input, about 20 ps each, until
# their mean is within 10 ps of the arrival that nine leaf groups in ten reach. Gates go first, as one buffer
# there serves every leaf behind it.
proc gate_above {inst} {
  while {$inst ne ""} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set inst [clock_driver [$inst findITerm A]]
  }
  return ""
}

# Register clock pins grouped by the leaf that drives them, or by the clock gate above them; the SRAMs
# stay where they were hung
proc register_groups {level} {
  set groups [dict create]
  foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock == 1"] {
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

set means {}
dict for {leaf pins} [register_groups leaf] {
  lappend means [mean_arrival $pins]
}
set means [lsort -real $means]
set balance_target [lindex $means [expr {int(0.9 * [llength $means])}]]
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

# A register hung on a trunk buffer is delayed at its own pin: a delay at the trunk's input once put every
# leaf below it 100 ps late
set delay_buffers 0
foreach level {gate leaf} {
  dict for {driver pins} [register_groups $level] {
    set input [get_pins [$driver getName]/[clock_input $driver]]
    if {$level eq "leaf" && [drives_tree $driver]} {
      set input $pins
    }
    while {[mean_arrival $pins] < $balance_target - 10.0} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $input -buffer_name clkdelay_$delay_buffers
      incr delay_buffers
    }
  }
}
puts [format "Clock balancing: target %.1f ps, %d delay buffers" $balance_target $delay_buffers]

global_connect

# LEGALIZATION
detailed_placement
check_placement -verbose

# TIMING REPAIR ON THE BUILT TREE
read_built_clock_setup
estimate_parasitics -placement
repair_slew_limit
repair_design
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
