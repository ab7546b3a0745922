source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reroute.tcl]
set prefix $out/reports/b0

# SESSION
# The routed A0 database at SS and FF, timed with A0's functional constraints and the B0 rules read after
# them. The A0 database is only read: every result goes to the B0 files.
define_corners ss ff
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FF_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner ff $lib
}
set ::clock_tree_built 1
if {[resuming_route]} {
  stage_input b0 b0_unrouted
  read_db $out/b0_unrouted.odb
} else {
  read_db $::env(B0_FROM)/eco.odb
}
read_timing_setup
read_sdc $::env(SDC_B0)
set_routing_layers -signal $::env(ROUTING) -clock $::env(CLOCK_ROUTING)
clock_wire_rc
set block [ord::get_db_block]

# The scan enable is timed as in shift mode, from the mean register arrival with no delay, so that its pins
# are held to the B0 hold uncertainty and its nets to the data-net slew limit
unset_path_exceptions -from [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]

# FIGURES
# The B0 limit of data-net slew at SS is held here and in the project's own check, not in the constraints,
# since the timer would give a clock's data-path limit to the frozen clock tree as well
set slew_limit 110.0

proc data_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin]} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc slew_figures {limit} {
  set worst 0.0
  set over 0
  foreach net [data_nets] {
    set slew [net_slew $net]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      incr over
    }
  }
  return [list $worst $over]
}

proc slacks {} {
  return [format "setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" [sta::worst_slack -scene ss -max] \
    [sta::worst_slack -scene ss -min] [sta::worst_slack -scene ff -min]]
}

# CELLS THAT MAY CHANGE
# Clock-tree cells, clock gates and macros are frozen. No cell changes its function: a cell gives way only
# to one of the same stem and pins. A register keeps its footprint and place, since the route keeps A0's
# clock wires and they end on its clock pin, so it may change only its threshold voltage.
set frozen [dict create]
set clock_sinks [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set frozen [[$iterm getInst] getName] 1
    } else {
      dict set clock_sinks [[$iterm getInst] getName] 1
    }
  }
}
set cell_pattern {^(.*?)x([0-9]*)(p[0-9]+)?(f?)_ASAP7_75t_(L|R|SL)$}
set families [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp $cell_pattern [$master getName] -> stem]} {
      dict lappend families $stem $master
    }
  }
}

proc may_change {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![dict exists $::frozen [$inst getName]]
                && [regexp $::cell_pattern [$master getName]]}]
}

proc pins_of {master} {
  return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}

# Drive strength and speed of a master; SLVT is the fastest flavour and RVT the slowest
proc drive {master} {
  regexp $::cell_pattern [$master getName] -> stem whole part
  return [expr {($whole eq "" ? 0 : $whole) + ($part eq "" ? 0.0 : "0.[string range $part 1 end]")}]
}

proc speed {master} {
  regexp $::cell_pattern [$master getName] -> stem whole part fast flavour
  return [dict get {SL 3 L 2 R 1} $flavour]
}

# Other masters of a cell's family
proc variants {master} {
  regexp $::cell_pattern [$master getName] -> stem
  set found {}
  foreach other [dict get $::families $stem] {
    if {$other ne $master && [pins_of $other] eq [pins_of $master]} {
      lappend found $other
    }
  }
  return $found
}

# A size that the flow keeps out of repair serves only as a flavour twin of the same footprint
proc usable {other master} {
  if {[drive $other] == [drive $master] && [$other getWidth] == [$master getWidth]} {
    return 1
  }
  foreach pattern $::env(RESIZE_DONT_USE) {
    if {[string match $pattern [$other getName]]} {
      return 0
    }
  }
  return 1
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc swap {inst master} {
  replace_cell [get_cells [$inst getName]] [$master getName]
}

# A flavour twin keeps the footprint and pins of the cell it replaces
proc footprint {master} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {}]
}

proc timing_holds {setup_floor hold_floor} {
  return [expr {[sta::worst_slack -scene ss -max] >= $setup_floor && [sta::worst_slack -scene ss -min] >= $hold_floor
                && [sta::worst_slack -scene ff -min] >= $hold_floor}]
}

proc slow_nets {target} {
  set found {}
  foreach net [data_nets] {
    set slew [net_slew $net]
    if {$slew > $target} {
      lappend found [list $slew [$net getName]]
    }
  }
  return [lsort -real -decreasing -index 0 $found]
}

# A cell on a clock net takes only a twin of its own footprint
proc keeps_clock_pins {inst other} {
  return [expr {![dict exists $::clock_sinks [$inst getName]] || [footprint $other] eq [footprint [$inst getMaster]]}]
}

proc slew_candidates {inst} {
  set master [$inst getMaster]
  set found {}
  foreach other [variants $master] {
    if {[speed $other] < [speed $master] || [drive $other] < [drive $master] || ![usable $other $master]
        || ![keeps_clock_pins $inst $other]} {
      continue
    }
    lappend found [list [$other getWidth] [drive $other] [speed $other] $other]
  }
  return [lmap entry [lsort -integer -index 2 [lsort -integer -index 0 [lsort -real -index 1 $found]]] {lindex $entry 3}]
}

proc hold_slack_at {pin} {
  set worst 1e9
  foreach path [find_timing_paths -to $pin -scenes {ss ff} -path_delay min -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc short_paths {target} {
  set jobs {}
  foreach path [find_timing_paths -scenes {ss ff} -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                  -slack_max $target] {
    set endpoint [get_property $path endpoint]
    set capture [[sta::sta_to_db_pin $endpoint] getInst]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {$inst ne $capture && [$inst getName] ni $cells} {
        lappend cells [$inst getName]
      }
    }
    lappend jobs [list [get_full_name $endpoint] $cells]
  }
  return $jobs
}

set delay_cells [lmap name {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {[ord::get_db] findMaster ${name}_ASAP7_75t_R}]

proc hold_candidates {inst} {
  set master [$inst getMaster]
  set found {}
  foreach other [variants $master] {
    if {![keeps_clock_pins $inst $other]} {
      continue
    }
    if {[drive $other] == [drive $master] && [$other getWidth] == [$master getWidth] && [speed $other] < [speed $master]} {
      lappend found [list 0 [expr {-[speed $other]}] $other]
    } elseif {[drive $other] < [drive $master] && [speed $other] == [speed $master] && [usable $other $master]} {
      lappend found [list 1 [expr {-[drive $other]}] $other]
    }
  }
  if {[regexp {^(hold|scan_hold|scan_enable_hold)} [$inst getName]] && [string match BUF* [$master getName]]} {
    foreach cell $::delay_cells {
      lappend found [list 2 0 $cell]
    }
  }
  return [lmap entry [lsort -real -index 1 [lsort -integer -index 0 $found]] {lindex $entry 2}]
}

if {![resuming_route]} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(B0_FROM)/eco.spef
  }
  lassign [slew_figures $slew_limit] worst over
  set before [format "%s; data-net slew %.1f ps at SS, %d nets over %.0f ps" [slacks] $worst $over $slew_limit]
  puts "A0 under the B0 rules: $before"

  # Cells as A0 left them, to tell new, resized and moved cells apart later
  set start [dict create]
  foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [$inst getMaster] [list [$inst getLocation] [$inst getOrient]]]
  }
  remove_fillers
  global_route -start_incremental

  # DATA-NET SLEW BY SIZING
  # Nets are repaired to 95 ps against the 110 ps limit, since the full route after the edits moves the slew
  # of nets that no edit touched: by up to 25 ps either way on B1, and on B9 by +30 ps on one net of 98.3 ps
  # (45,572 nets with an unchanged driver: standard deviation 1.4 ps, 27 over +10 ps). The touch-up after it
  # has only threshold voltages to mend them with. The driver of each net over the target therefore takes a stronger cell of its
  # own flavour first, smallest first, and a faster flavour only where no size serves, so that the faster twin
  # stays for the touch-up: on B9 two of the three nets left over 110 ps after the route had SLVT drivers
  # that this sizing had chosen. A choice stands if the net comes under the target, no input net of the driver
  # ends over the limit or its own slew before, setup at SS stays at 5 ps or its value before, and hold
  # stays at 2 ps or its value before. An input net that ends over the target is taken in the next pass.
  # A long net needs more margin: on the top's trial B5 a 110 um repeater net sized to 99.9 ps on A0's wires
  # read 145.5 ps on its new wires, since its resized driver moved and the net was routed again. A net whose
  # pins span over 60 um (half perimeter) is repaired to 85 ps.
  set slew_target 95.0
  set long_target 85.0
  proc net_target {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} {
      return $::slew_target
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
      - [tcl::mathfunc::min {*}$ys]}]
    return [expr {$span > [ord::microns_to_dbu 60.0] ? $::long_target : $::slew_target}]
  }
  set split_loads 32
  proc load_count {net} {
    return [llength [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
  }
  set slew_resized {}
  for {set pass 0} {$pass < 4} {incr pass} {
    set slow [lmap entry [slow_nets $long_target] {
      if {[lindex $entry 0] <= [net_target [$block findNet [lindex $entry 1]]]} {
        continue
      }
      set entry
    }]
    set unsized {}
    set before_pass [llength $slew_resized]
    foreach entry $slow {
      lassign $entry slew name
      set net [$block findNet $name]
      set slew [net_slew $net]
      set driver [driver_of $net]
      set target [net_target $net]
      if {$slew <= $target} {
        continue
      }
      # A net of many loads is split rather than sized: on B9 and B11 a placement buffer's net of 55 loads,
      # sized to its target on A0's wires, read 112 and 123 ps after the route, and on B10 the top's
      # scan-enable net of 47 loads read 114 ps
      if {$driver eq "" || ![may_change $driver] || [load_count $net] >= $split_loads} {
        lappend unsized $name
        continue
      }
      set master [$driver getMaster]
      set inputs [lmap input [input_nets $driver] {list $input [expr {max($slew_limit, [net_slew $input])}]}]
      set setup_floor [expr {min(5.0, [sta::worst_slack -scene ss -max])}]
      set hold_floor [expr {min(2.0, [sta::worst_slack -scene ss -min], [sta::worst_slack -scene ff -min])}]
      set chosen ""
      foreach other [slew_candidates $driver] {
        swap $driver $other
        set fits [expr {[net_slew $net] <= $target && [timing_holds $setup_floor $hold_floor]}]
        foreach input $inputs {
          lassign $input input_net bound
          if {[net_slew $input_net] > $bound} {
            set fits 0
          }
        }
        if {$fits} {
          set chosen $other
          break
        }
      }
      if {$chosen eq ""} {
        swap $driver $master
        # A long net that no size takes under 85 ps stays as it is where it is under the short-net target already
        if {$slew > $slew_target} {
          lappend unsized $name
        }
      } else {
        lappend slew_resized [$driver getName]
        puts [format "Slew %s to %s: %s from %.1f to %.1f ps" [$driver getName] [$chosen getName] $name $slew \
          [net_slew $net]]
      }
    }
    puts [format "Slew pass %d: %d data nets over %.0f ps (%.0f ps if long), %d drivers resized, %d left; %s" $pass \
      [llength $slow] $slew_target $long_target [expr {[llength $slew_resized] - $before_pass}] [llength $unsized] [slacks]]
    if {[llength $slew_resized] == $before_pass} {
      break
    }
  }

  # DATA-NET SLEW BY BUFFERS
  # A net that no size of its driver brings under the target, or one of 32 loads or more, is split. Its
  # loads are halved along the longer side of the net, and the half farther from the driver gets a buffer at
  # its centre: the driver's own cell in LVT where the driver is a buffer, else an LVT BUFx4. The extracted
  # parasitics still hold the net as it was and the new net has none, so the split nets are judged on their
  # routed wires, in the reports.
  proc centre {loads} {
    set x 0.0
    set y 0.0
    foreach load $loads {
      set x [expr {$x + [lindex $load 0]}]
      set y [expr {$y + [lindex $load 1]}]
    }
    return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
  }
  set slew_buffers {}
  foreach name $unsized {
    set net [$block findNet $name]
    set driver [driver_of $net]
    if {$driver eq ""} {
      puts "Slew on $name: no driving cell to split from"
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set xs [concat $driver_x [lmap load $loads {lindex $load 0}]]
    set ys [concat $driver_y [lmap load $loads {lindex $load 1}]]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set far [lrange $sorted $half end]
    if {$half > 0} {
      set near [lrange $sorted 0 [expr {$half - 1}]]
      lassign [centre $near] near_x near_y
      lassign [centre $far] far_x far_y
      if {abs($near_x - $driver_x) + abs($near_y - $driver_y) > abs($far_x - $driver_x) + abs($far_y - $driver_y)} {
        set far $near
      }
    }
    # A net of many loads keeps its most critical half on its driver: on B13 halves taken by place alone
    # took setup at SS from +12.5 to -2.4 ps before the route. So does a register's net of two loads or more,
    # since the register keeps its size: split by place, one put a buffer on the worst path of B15 (-8.1 ps).
    if {[llength $loads] >= $split_loads || ([dict exists $clock_sinks [$driver getName]] && [llength $loads] > 1)} {
      set ranked {}
      foreach load $loads {
        set slack [get_property [get_pins [lindex $load 2]] slack_max]
        lappend ranked [list {*}$load [expr {[string is double -strict $slack] ? $slack : 1e9}]]
      }
      set ranked [lsort -real -decreasing -index 3 $ranked]
      set far [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]]
    }
    lassign [centre $far] x y
    set pins {}
    foreach load $far {
      lappend pins [get_pins [lindex $load 2]]
    }
    set cell BUFx4_ASAP7_75t_L
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set cell [regsub {_ASAP7_75t_(R|SL)$} [[$driver getMaster] getName] {_ASAP7_75t_L}]
    }
    insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name slew_b0 \
      -location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]]
    lappend slew_buffers $name
    puts [format "Slew split %s: %d of %d loads behind a new %s" $name [llength $far] [llength $loads] $cell]
  }
  puts "[llength $slew_buffers] buffers for slew; [slacks]"

  # HOLD BY SLOWER CELLS
  # Each path short of 2 ps beyond the B0 uncertainty at SS or FF is tried cell by cell from its launch on,
  # the capturing register and the clock tree aside: first as a slower flavour of the same footprint, then
  # as a weaker size of its own flavour, and a hold buffer of A0 as a delay cell. A swap stands if the path's
  # slack rises, setup at SS stays at 5 ps or its value before, and the cell's output net stays within the
  # slew target.
  set hold_target 2.0
  set hold_resized {}
  for {set round 0} {$round < 3} {incr round} {
    set jobs [short_paths $hold_target]
    if {![llength $jobs]} {
      break
    }
    set before_round [llength $hold_resized]
    foreach job $jobs {
      lassign $job endpoint cells
      set slack [hold_slack_at [get_pins $endpoint]]
      foreach name $cells {
        if {$slack >= $hold_target} {
          break
        }
        set inst [$block findInst $name]
        if {![may_change $inst]} {
          continue
        }
        set master [$inst getMaster]
        set setup_floor [expr {min(5.0, [sta::worst_slack -scene ss -max])}]
        set net [output_net $inst]
        foreach other [hold_candidates $inst] {
          swap $inst $other
          set trial [hold_slack_at [get_pins $endpoint]]
          if {$trial > $slack && [sta::worst_slack -scene ss -max] >= $setup_floor
              && ($net eq "" || [net_slew $net] <= $slew_target)} {
            puts [format "Hold swap %s from %s to %s: %s from %.1f to %.1f ps" $name [$master getName] [$other getName] \
              $endpoint $slack $trial]
            set slack $trial
            set master $other
            lappend hold_resized $name
          } else {
            swap $inst $master
          }
        }
      }
    }
    puts [format "Hold round %d: %d endpoints short of %.0f ps, %d swaps; %s" $round [llength $jobs] $hold_target \
      [expr {[llength $hold_resized] - $before_round}] [slacks]]
    if {[llength $hold_resized] == $before_round} {
      break
    }
  }

  # HOLD BY DELAY CELLS
  # An endpoint still short gets an RVT HB4xp67 delay cell in front of it, the cell of A0's hold repair,
  # if its setup slack at SS leaves room for it; otherwise an RVT BUFx2
  set hold_buffers 0
  for {set round 0} {$round < 3} {incr round} {
    set jobs [short_paths $hold_target]
    if {![llength $jobs]} {
      break
    }
    foreach job $jobs {
      lassign $job endpoint
      set pin [get_pins $endpoint]
      if {[hold_slack_at $pin] >= $hold_target} {
        continue
      }
      set room [get_property $pin slack_max]
      set cell [expr {$room > 80.0 ? "HB4xp67_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_b0
      incr hold_buffers
      puts [format "Hold buffer %s before %s, setup room %.1f ps: hold now %.1f ps" $cell $endpoint $room \
        [hold_slack_at $pin]]
    }
    puts "Hold buffer round $round: [llength $jobs] endpoints short, $hold_buffers buffers in all; [slacks]"
  }

  # PLACEMENT OF NEW AND RESIZED CELLS
  # A flavour twin has the footprint and pins of the cell it replaces, so it stays where it is. Only new cells
  # and cells of another size move. They stand one site clear of their neighbours, as new cells do in the
  # finish stage.
  set changed {}
  set kept {}
  set new_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
      lappend changed $inst
      lappend new_cells $name
    } elseif {[footprint [lindex [dict get $start $name] 0]] ne [footprint [$inst getMaster]]} {
      lappend changed $inst
    } else {
      lappend kept [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  set moving [lmap inst $changed {$inst getName}]
  if {[llength $moving]} {
    set_placement_padding -instances [get_cells $moving] -left 1 -right 1
  }
  detailed_placement
  if {[llength $moving]} {
    set_placement_padding -instances [get_cells $moving] -left 0 -right 0
  }
  foreach entry $kept {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }

  # COUNTS AGAINST A0
  # Taken over every instance but fill and tap cells, which the filler and tap stages own
  set added 0
  set resized 0
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $start $name]} {
      incr added
      continue
    }
    lassign [dict get $start $name] old_master old_location
    if {$old_master ne $master} {
      incr resized
    }
    if {$old_location ne [list [$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
    if {[dict exists $clock_sinks $name] && ([footprint $old_master] ne [footprint $master]
                                             || $old_location ne [list [$inst getLocation] [$inst getOrient]])} {
      error "B0 edits moved the clock pin of $name, where a kept clock wire ends"
    }
  }
  # WIRES FOR THE ROUTE
  # Every signal wire is destroyed and the global route's guides stay, so that the detailed route below is a
  # full one. An incremental route of the edited nets alone stopped on DRT-1231 (a pin without an access
  # point) on nets that no edit touched in every trial (B1, B3, B6, R47), and the routes that followed it,
  # or that read the access points again first (M4), took as long as a full route and more sessions. The
  # clock nets keep A0's wires, which the route holds in place (ROUTE below).
  set rerouted 0
  set clock_wires 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_wires
    } else {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "B0 edits: $added cells added, $resized resized, $moved moved; wires of all $rerouted signal nets destroyed,\
    $clock_wires clock nets keep theirs"

  # The incremental global route destroys the wire of every net whose pins a swap touched, so the clock wires
  # are set aside while it runs: on B15 the 95 clock nets of registers that had tried a flavour lost theirs
  set clock_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      set wire [$net getWire]
      $wire detach
      lappend clock_nets [list $net $wire]
    }
  }
  global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt
  foreach entry $clock_nets {
    lassign $entry net wire
    $wire attach $net
  }
  set keep [dict create before $before added $added resized $resized moved $moved \
    slew_resized [llength [lsort -unique $slew_resized]] slew_buffers [llength $slew_buffers] hold_resized [llength [lsort -unique $hold_resized]] \
    hold_buffers $hold_buffers]
  dict for {name value} $keep {
    set ::$name $value
  }
} else {
  set keep {}
}

# ROUTE
# The edited database, with clock wires only, is written as a checkpoint and its signal nets are routed in
# full in a fresh session (status 3; the make rule runs it with ROUTE_RESUME set), so that the router has the
# memory of the ECO session too.
proc checkpoint {block keep} {
  write_db $::env(OUT)/b0_unrouted.odb
  set saved [open $::env(OUT)/b0_unrouted.tcl w]
  dict for {name value} $keep {
    puts $saved [list set ::$name $value]
  }
  close $saved
}
if {![resuming_route]} {
  checkpoint $block $keep
  puts "B0 edits written to b0_unrouted.odb; the full route runs in a new session"
  exit 3
}

# CLOCK WIRES HELD
# The router rips up and reroutes any ordinary net's wire, even of type FIXED, but routes around the shapes
# of special nets. Each clock net is therefore special during the route, with its wire's segments and vias
# as special shapes, and its own wire set aside. Its guides are cleared, since the router checks the guides
# of special nets too (DRT-0218), and so are the access points of its pins, without which the router's
# write-back crashed in dbITerm::setAccessPoint. A non-default rule's wider spacing holds only between the
# router's own wires, so each segment of such a net from M3 to the top clock layer is widened by the extra
# spacing as an obstruction of the layer's own width for spacing. Below M3 the cells' pins are reached, and
# A0's route left rule nets at the plain spacing there too. After the route the shapes and obstructions go, and
# the set-aside wires are attached again, so each clock net ends with A0's wire.
set tech [ord::get_db_tech]
set band_levels [list 3 [[$tech findLayer [lindex [split $::env(CLOCK_ROUTING) -] end]] getRoutingLevel]]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
set held {}
set bands {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  # No band beside a macro, whose pins on the clock layers it would cover
  set rule [$net getNonDefaultRule]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set rule NULL
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] COREWIRE
        continue
      }
      set layer [$shape getTechLayer]
      odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
      if {$rule eq "NULL" || [$layer getRoutingLevel] < [lindex $band_levels 0]
          || [$layer getRoutingLevel] > [lindex $band_levels 1]} {
        continue
      }
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL" || [$layer_rule getSpacing] <= [$layer getSpacing]} {
        continue
      }
      set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
      set band [odb::dbObstruction_create $block $layer [expr {[$shape xMin] - $extra}] [expr {[$shape yMin] - $extra}] \
        [expr {[$shape xMax] + $extra}] [expr {[$shape yMax] + $extra}]]
      $band setEffectiveWidth [$layer getWidth]
      lappend bands $band
    }
  }
  # Patches, which the path iterator leaves out, are read from the raw encoding (an opcode of 14 and three
  # operands, offsets from the point before)
  set wire [$net getWire]
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend patches [lmap next {0 1 2 3} {$wire getData [expr {$index + $next}]}]
    }
  }
  if {[llength $patches]} {
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
      if {$opcode == 4} {
        lassign [$decoder getPoint] x y
      } elseif {$opcode == 5} {
        lassign [$decoder getPoint_ext] x y
      } elseif {$opcode == 8} {
        lassign [lindex $patches 0] x1 y1 x2 y2
        set patches [lrange $patches 1 end]
        odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
          [expr {$y + $y2}] COREWIRE
      }
    }
  }
  $net clearGuides
  foreach iterm [$net getITerms] {
    $iterm clearPrefAccessPoints
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire]
}
puts "[llength $held] clock nets held in place, [llength $bands] segments with spacing bands"

detailed_route -output_drc ${prefix}_drc.rpt -droute_end_iter 24 -verbose 1

foreach band $bands {
  odb::dbObstruction_destroy $band
}
foreach entry $held {
  lassign $entry net wire
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# CHECKS
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ROUTED DATABASE
# Written before extraction, which rewrites the wires it reads and drops the router's patches; the touch-up
# below is applied to this database in a session of its own (flow/scripts/b0_touchup.tcl)
write_db $out/b0_routed.odb.part
file rename -force $out/b0_routed.odb.part $out/b0_routed.odb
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

# TOUCH-UP ON THE ROUTED WIRES
# The routed nets read slower or faster than before the route. With the extracted wires, each data net
# over 105 ps at SS gets a faster flavour of its driver, and each endpoint short of 1 ps of hold a slower
# flavour of a cell on its path, each at the same footprint, so no wire changes. A swap stands on the
# conditions of the sizing and hold steps above.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/b0_routed.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/b0_routed.spef
}
lassign [slew_figures $slew_limit] worst over
puts [format "Routed: %s; data-net slew %.1f ps at SS, %d nets over %.0f ps" [slacks] $worst $over $slew_limit]
set touchup {}
foreach entry [slow_nets 105.0] {
  lassign $entry slew name
  set net [$block findNet $name]
  set driver [driver_of $net]
  if {$driver eq "" || ![may_change $driver]} {
    continue
  }
  set master [$driver getMaster]
  set setup_floor [expr {min(5.0, [sta::worst_slack -scene ss -max])}]
  set hold_floor [expr {min(1.0, [sta::worst_slack -scene ss -min], [sta::worst_slack -scene ff -min])}]
  set trial_slew $slew
  foreach other [slew_candidates $driver] {
    if {[footprint $other] ne [footprint $master]} {
      continue
    }
    swap $driver $other
    if {[net_slew $net] < $trial_slew && [timing_holds $setup_floor $hold_floor]} {
      set trial_slew [net_slew $net]
      set master $other
    } else {
      swap $driver $master
    }
  }
  if {$trial_slew < $slew} {
    lappend touchup [list [$driver getName] [$master getName]]
    puts [format "Touch-up %s to %s: %s from %.1f to %.1f ps" [$driver getName] [$master getName] $name $slew $trial_slew]
  }
}
foreach job [short_paths 1.0] {
  lassign $job endpoint cells
  set slack [hold_slack_at [get_pins $endpoint]]
  foreach name $cells {
    set inst [$block findInst $name]
    if {$slack >= 1.0 || ![may_change $inst]} {
      continue
    }
    set original [$inst getMaster]
    set master $original
    set setup_floor [expr {min(5.0, [sta::worst_slack -scene ss -max])}]
    set net [output_net $inst]
    foreach other [hold_candidates $inst] {
      if {[footprint $other] ne [footprint $original]} {
        continue
      }
      swap $inst $other
      set trial [hold_slack_at [get_pins $endpoint]]
      if {$trial > $slack && [sta::worst_slack -scene ss -max] >= $setup_floor
          && ($net eq "" || [net_slew $net] <= 105.0)} {
        set slack $trial
        set master $other
      } else {
        swap $inst $master
      }
    }
    if {$master eq $original} {
      continue
    }
    lappend touchup [list $name [$master getName]]
    puts [format "Touch-up %s to %s: %s at %.1f ps" $name [$master getName] $endpoint $slack]
  }
}
lassign [slew_figures $slew_limit] worst over
puts [format "Touched up: %s; data-net slew %.1f ps at SS, %d nets over %.0f ps; %d swaps" [slacks] $worst $over \
  $slew_limit [llength $touchup]]

# Swaps and counts for the touch-up session
set saved [open $out/b0_touchup.tcl w]
foreach name {before added resized moved slew_resized slew_buffers hold_resized hold_buffers violations} {
  puts $saved [list set ::$name [set $name]]
}
puts $saved [list set ::touchup $touchup]
close $saved
