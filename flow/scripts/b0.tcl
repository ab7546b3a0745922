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

# PARASITICS ON THE GLOBAL ROUTE
# The estimate on the global route covers every net, clock nets too, whose kept wires it cannot see; with
# its own clock parasitics hold on B16's edits read -10.6 ps at SS against +6.2 ps after the route. The clock
# nets therefore take A0's extracted parasitics instead, copied from A0's SPEF into each corner's estimate,
# with names for indices and in the estimate's units. Hold on B16's edits then read +6.1 ps at SS and +0.8 ps
# at FF, against +6.2 and +0.3 ps after the route.
proc spef_lines {path} {
  set source [open $path]
  set lines [split [read $source] "\n"]
  close $source
  return $lines
}

proc spef_units {lines} {
  set units [dict create]
  foreach line $lines {
    if {[regexp {^\*(C|R)_UNIT\s+(\S+)\s+(\S+)} $line whole kind value unit]} {
      dict set units $kind [expr {$value * [dict get {PF 1e-12 FF 1e-15 NF 1e-9 OHM 1.0 KOHM 1e3} $unit]}]
    }
    if {$line eq "*NAME_MAP"} {
      break
    }
  }
  return $units
}

proc spef_name_map {lines} {
  set names [dict create]
  set reading 0
  foreach line $lines {
    if {$line eq "*NAME_MAP"} {
      set reading 1
    } elseif {$reading && [regexp {^(\*[0-9]+) (.+)$} $line whole index name]} {
      dict set names $index $name
    } elseif {$reading && $line ne ""} {
      break
    }
  }
  return $names
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# The D_NET sections of the named nets, with indices written out and values scaled by the unit ratios
proc spef_sections {lines nets names cap_scale res_scale} {
  set found {}
  set keep 0
  set section ""
  foreach line $lines {
    if {[string match {\*D_NET *} $line]} {
      set index [lindex [split $line " "] 1]
      set keep [dict exists $nets [plain_name [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]]]
    }
    if {!$keep} {
      continue
    }
    set tokens {}
    foreach token [regexp -all -inline {\S+} $line] {
      if {[regexp {^(\*[0-9]+)(.*)$} $token whole index rest] && [dict exists $names $index]} {
        set token [dict get $names $index]$rest
      }
      lappend tokens $token
    }
    if {[lindex $tokens 0] eq "*D_NET"} {
      lset tokens 2 [expr {[lindex $tokens 2] * $cap_scale}]
    } elseif {[string match {\**} [lindex $tokens 0]]} {
      set section [lindex $tokens 0]
    } elseif {$section eq "*CAP" && [llength $tokens] > 1} {
      lset tokens end [expr {[lindex $tokens end] * $cap_scale}]
    } elseif {$section eq "*RES" && [llength $tokens] > 1} {
      lset tokens end [expr {[lindex $tokens end] * $res_scale}]
    }
    lappend found [join $tokens " "]
    if {[lindex $tokens 0] eq "*END"} {
      set keep 0
    }
  }
  return $found
}

proc read_route_estimate {} {
  set clock_nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock_nets [plain_name [$net getName]] 1
    }
  }
  set base $::env(OUT)/b0_estimate
  estimate_parasitics -global_routing -spef_file $base.spef
  foreach corner {ss ff} {
    set lines [spef_lines ${base}_$corner.spef]
    if {![info exists ::a0_clock]} {
      set a0 [spef_lines $::env(B0_FROM)/eco.spef]
      set units [spef_units $lines]
      set a0_units [spef_units $a0]
      set ::a0_clock [spef_sections $a0 $clock_nets [spef_name_map $a0] \
        [expr {[dict get $a0_units C] / [dict get $units C]}] [expr {[dict get $a0_units R] / [dict get $units R]}]]
    }
    set names [spef_name_map $lines]
    set merged [open ${base}_$corner.spef w]
    set keep 1
    foreach line $lines {
      if {[string match {\*D_NET *} $line]} {
        set index [lindex [split $line " "] 1]
        set keep [expr {![dict exists $clock_nets [plain_name [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]]]}]
      }
      if {$keep} {
        puts $merged $line
      }
      if {$line eq "*END"} {
        set keep 1
      }
    }
    puts $merged [join $::a0_clock "\n"]
    close $merged
    read_spef -corner $corner ${base}_$corner.spef
  }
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

# An endpoint by its name: a register's pin, or an output port at the top
proc endpoint_of {name} {
  set pin [get_pins -quiet $name]
  return [expr {[llength $pin] ? $pin : [get_ports $name]}]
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
    set capture ""
    if {![get_property $endpoint is_port]} {
      set capture [[sta::sta_to_db_pin $endpoint] getInst]
    }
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

# A twin one flavour faster, of the same footprint and pins
proc faster_twin {master} {
  if {[regexp {^(.*_ASAP7_75t_)R$} [$master getName] -> stem]} {
    set twin [[ord::get_db] findMaster ${stem}L]
  } elseif {[regexp {^(.*_ASAP7_75t_)L$} [$master getName] -> stem]} {
    set twin [[ord::get_db] findMaster ${stem}SL]
  } else {
    return ""
  }
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# Setup repair that changes no footprint: the cells of each path at SS short of TARGET, clock cells, macros and
# delay cells aside, go one flavour faster from the launch on until the endpoint meets TARGET. A swap stands if
# the endpoint's slack rises and hold at SS and FF stays at HOLD_TARGET or its value before. Returns the swaps
# as pairs of instance and master names.
proc setup_by_flavour {target hold_target} {
  set block [ord::get_db_block]
  set swaps {}
  for {set round 0} {$round < 6} {incr round} {
    # Names first: a swap rebuilds the timing graph, and the paths found before it must not be read after it
    set jobs {}
    foreach path [find_timing_paths -scenes ss -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $target] {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set name [[[sta::sta_to_db_pin $pin] getInst] getName]
        if {$name ni $cells} {
          lappend cells $name
        }
      }
      lappend jobs [list [get_full_name [get_property $path endpoint]] $cells]
    }
    if {![llength $jobs]} {
      break
    }
    set before [llength $swaps]
    foreach job $jobs {
      lassign $job endpoint cells
      set pin [endpoint_of $endpoint]
      foreach name $cells {
        set slack [get_property $pin slack_max]
        if {$slack >= $target} {
          break
        }
        set inst [$block findInst $name]
        if {![may_change $inst] || [regexp {^(hold|scan_hold|scan_enable_hold)} $name]} {
          continue
        }
        set master [$inst getMaster]
        set twin [faster_twin $master]
        if {$twin eq ""} {
          continue
        }
        set hold_floor [expr {min($hold_target, [sta::worst_slack -scene ss -min], [sta::worst_slack -scene ff -min])}]
        swap $inst $twin
        if {[get_property $pin slack_max] > $slack && [sta::worst_slack -scene ss -min] >= $hold_floor
            && [sta::worst_slack -scene ff -min] >= $hold_floor} {
          lappend swaps [list $name [$twin getName]]
        } else {
          swap $inst $master
        }
      }
    }
    puts [format "Setup round %d: %d endpoints short of %.0f ps, %d flavour swaps; %s" $round [llength $jobs] $target \
      [expr {[llength $swaps] - $before}] [slacks]]
    if {[llength $swaps] == $before} {
      break
    }
  }
  return $swaps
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
  proc resize_for_slew {net target} {
    set driver [driver_of $net]
    set master [$driver getMaster]
    set inputs [lmap input [input_nets $driver] {list $input [expr {max($::slew_limit, [net_slew $input])}]}]
    set setup_floor [expr {min(5.0, [sta::worst_slack -scene ss -max])}]
    set hold_floor [expr {min(2.0, [sta::worst_slack -scene ss -min], [sta::worst_slack -scene ff -min])}]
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
        return $other
      }
    }
    swap $driver $master
    return ""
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
      set chosen [resize_for_slew $net $target]
      if {$chosen eq ""} {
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
      set slack [hold_slack_at [endpoint_of $endpoint]]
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
          set trial [hold_slack_at [endpoint_of $endpoint]]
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
      set pin [endpoint_of $endpoint]
      if {[hold_slack_at $pin] >= $hold_target} {
        continue
      }
      # A buffer goes before a register's pin; an output port keeps the port buffer that drives it
      if {[get_property $pin is_port]} {
        puts [format "Hold at port %s: %.1f ps, no buffer" $endpoint [hold_slack_at $pin]]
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

  # DATA-NET SLEW BY BUFFERS
  # A net that no size of its driver brings under the target, or one of 32 loads or more, is split. Its
  # loads are halved along the longer side of the net, and the half farther from the driver gets a buffer at
  # its centre: the driver's own cell in LVT where the driver is a buffer, else an LVT BUFx4. The extracted
  # parasitics still hold the net as it was and the new net has none, so the split nets are judged on the
  # global route's wires below. The splits come after the hold steps, whose setup floor is the worst slack
  # before each swap: on M6's partition that read -497.5 ps once the splits stood on the old parasitics, so
  # the hold swaps were held to no real floor.
  proc centre {loads} {
    set x 0.0
    set y 0.0
    foreach load $loads {
      set x [expr {$x + [lindex $load 0]}]
      set y [expr {$y + [lindex $load 1]}]
    }
    return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
  }

  # A register keeps its size, so its slow net is one whose loads lie far from it. Such a net, with a load over
  # 8 um from the register, gets a buffer beside the register, and every load with 30 ps of setup slack at
  # SS or more goes behind it, so the register drives a short net and the buffer the long one. A load with
  # less slack stays on the register. The near loads go behind the buffer too: the next scan input beside the
  # register, left on a short net, would lose the hold margin that the long wire gave it. On B16 the
  # register splits took the half of the loads with the most slack, mostly that scan input, and left the far
  # loads on the register: five of its seven nets over 110 ps after the route were such register nets.
  set register_reach [ord::microns_to_dbu 8.0]
  set critical_slack 30.0
  proc split_net {net} {
    set name [$net getName]
    set driver [driver_of $net]
    if {$driver eq ""} {
      puts "Slew on $name: no driving cell to split from"
      return 0
    }
    lassign [$driver getLocation] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set slack [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
        lappend loads [list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
          [expr {[string is double -strict $slack] ? $slack : 1e9}]]
      } elseif {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found output_x output_y
      }
    }
    if {[dict exists $::clock_sinks [$driver getName]]} {
      set reach 0
      set far {}
      foreach load $loads {
        lassign $load x y pin slack
        if {abs($x - $output_x) + abs($y - $output_y) > $::register_reach} {
          set reach 1
        }
        if {$slack >= $::critical_slack} {
          lappend far $load
        }
      }
      if {!$reach || ![llength $far]} {
        puts "Slew on $name: no far load of the register can take a buffer"
        return 0
      }
      set x $output_x
      set y $output_y
    } else {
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
      # took setup at SS from +12.5 to -2.4 ps before the route
      if {[llength $loads] >= $::split_loads} {
        set ranked [lsort -real -decreasing -index 3 $loads]
        set far [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]]
      }
      lassign [centre $far] x y
    }
    set pins [lmap load $far {get_pins [lindex $load 2]}]
    set cell BUFx4_ASAP7_75t_L
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set cell [regsub {_ASAP7_75t_(R|SL)$} [[$driver getMaster] getName] {_ASAP7_75t_L}]
    }
    insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name slew_b0 \
      -location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]]
    puts [format "Slew split %s: %d of %d loads behind a new %s" $name [llength $far] [llength $loads] $cell]
    return 1
  }
  set slew_buffers {}
  foreach name $unsized {
    if {[split_net [$block findNet $name]]} {
      lappend slew_buffers $name
    }
  }
  puts "[llength $slew_buffers] buffers for slew; [slacks]"

  # PLACEMENT OF NEW AND RESIZED CELLS
  # A flavour twin has the footprint and pins of the cell it replaces, so it stays where it is. Only new cells
  # and cells of another size move. They stand one site clear of their neighbours, as new cells do in the
  # finish stage. No moving cell lands in a row under a kept clock wire on M2, since its pins would lie
  # beneath a wire that the route may not move: on B17 a placement buffer resized to BUFx8 went one row up,
  # under a clock leaf wire, and the route ended with its output shorted to that wire.
  proc clock_wire_boxes {net top_level} {
    set boxes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] <= $top_level} {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    return $boxes
  }
  proc place_edits {start} {
    set block [ord::get_db_block]
    set rows [lmap row [$block getRows] {
      set bounds [$row getBBox]
      list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]
    }]
    set blockages {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
        continue
      }
      foreach box [clock_wire_boxes $net 2] {
        lassign $box x0 y0 x1 y1
        foreach row $rows {
          lassign $row row_x0 row_y0 row_x1 row_y1
          if {$row_y1 > $y0 && $row_y0 < $y1 && $row_x1 > $x0 && $row_x0 < $x1} {
            lappend blockages [odb::dbBlockage_create $block $x0 $row_y0 $x1 $row_y1]
          }
        }
      }
    }
    set changed {}
    set kept {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {![dict exists $start $name] || [footprint [lindex [dict get $start $name] 0]] ne [footprint [$inst getMaster]]} {
        lappend changed [$inst getName]
      } else {
        lappend kept [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
      }
    }
    if {[llength $changed]} {
      set_placement_padding -instances [get_cells $changed] -left 1 -right 1
    }
    detailed_placement
    if {[llength $changed]} {
      set_placement_padding -instances [get_cells $changed] -left 0 -right 0
    }
    foreach entry $kept {
      lassign $entry inst status
      $inst setPlacementStatus $status
    }
    foreach blockage $blockages {
      odb::dbBlockage_destroy $blockage
    }
  }
  place_edits $start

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

  # The global route destroys the wire of every net that it routes, so the clock wires are set aside while it
  # runs: on B15 the 95 clock nets of registers that had tried a flavour lost theirs to the incremental route.
  # The first global route after the edits is a full one, with the layer adjustments of A0's route stage, so
  # that every net has the global route's wires for the estimate below.
  proc hold_clock_wires {command} {
    set clock_nets {}
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set wire [$net getWire]
        $wire detach
        lappend clock_nets [list $net $wire]
      }
    }
    uplevel #0 $command
    foreach entry $clock_nets {
      lassign $entry net wire
      $wire attach $net
    }
  }
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.3
  set_global_routing_layer_adjustment M4-M6 0.15
  hold_clock_wires [list global_route -congestion_iterations 30 -congestion_report_file ${prefix}_congestion.rpt]

  # DATA-NET SLEW ON THE GLOBAL ROUTE
  # The route lays every signal net again, so once the edits stand the global route's wires foretell the
  # routed slew better than A0's: on B16's edits the global route's estimate read the routed slew of the data
  # nets within 2.7 ps (standard deviation, 1.5 ps high on average), and 26 of the 29 nets over 110 ps after
  # the route were over 100 ps on it, though the sizing above had left none over 95 ps on A0's wires. Each
  # data net over 100 ps on the estimate is mended once more, by a size of its driver where one serves and
  # otherwise by a buffer, and the new and resized cells are placed and routed globally again.
  set route_target 100.0
  read_route_estimate
  lassign [slew_figures $slew_limit] worst over
  puts [format "Global route: %s; data-net slew %.1f ps at SS, %d nets over %.0f ps, %d over %.0f ps" [slacks] $worst \
    $over $slew_limit [llength [slow_nets $route_target]] $route_target]
  # The global route after a repair lays every net again and can take a net that no edit touched over the
  # target (on B19 two placement-buffer nets read 157 ps after the second global route), so the repair runs
  # again, up to three rounds, while any data net stays over 100 ps.
  for {set repair 0} {$repair < 3 && [llength [slow_nets $route_target]]} {incr repair} {
    set route_resized 0
    set route_split {}
    foreach entry [slow_nets $route_target] {
      lassign $entry slew name
      set net [$block findNet $name]
      set driver [driver_of $net]
      if {$driver ne "" && [may_change $driver] && ![dict exists $clock_sinks [$driver getName]]
          && [load_count $net] < $split_loads} {
        set chosen [resize_for_slew $net $slew_target]
        if {$chosen ne ""} {
          lappend slew_resized [$driver getName]
          incr route_resized
          puts [format "Slew on the global route %s to %s: %s from %.1f to %.1f ps" [$driver getName] \
            [$chosen getName] $name $slew [net_slew $net]]
          continue
        }
      }
      lappend route_split $name
    }

    # Splits come last and are placed on estimates from the placement: a buffer cannot be inserted while nets
    # resized on the global route's parasitics wait for a new estimate (EST-0104), and a split net has no
    # global route until the global route runs again
    estimate_parasitics -placement
    foreach name $route_split {
      if {[split_net [$block findNet $name]]} {
        lappend slew_buffers $name
      }
    }
    puts [format "Slew on the global route, round %d: %d drivers resized, %d nets to split" $repair $route_resized \
      [llength $route_split]]
    place_edits $start
    hold_clock_wires [list global_route -congestion_iterations 30 \
      -congestion_report_file ${prefix}_congestion_repair$repair.rpt]
    read_route_estimate
    lassign [slew_figures $slew_limit] worst over
    puts [format "Global route after repair %d: %s; data-net slew %.1f ps at SS, %d nets over %.0f ps, %d over %.0f ps" \
      $repair [slacks] $worst $over $slew_limit [llength [slow_nets $route_target]] $route_target]
    foreach entry [lrange [slow_nets $slew_limit] 0 9] {
      puts [format "Over %.0f ps on the global route: %s %.1f ps" $slew_limit [lindex $entry 1] [lindex $entry 0]]
    }
  }

  # SETUP BY FASTER FLAVOURS
  # A0's ECO stage slowed every logic cell with over 40 ps of setup slack by one flavour and stopped at 15 ps,
  # and the estimate on the new global route reads setup lower than the extracted wires: on B19 the edits
  # stood at +8.4 ps at SS on A0's wires and at -19.7 ps here (B17's estimate read 6.3 ps under its routed
  # figure). The cells of each path under the target are tried one flavour faster, RVT to LVT
  # before LVT to SLVT, from the launch on, until the endpoint meets it. A twin keeps the footprint and pins,
  # so nothing moves and no guide changes. A swap stands if the endpoint's slack rises and hold at SS and FF
  # stays at the hold target or its value before.
  set setup_target 5.0
  set setup_swaps [setup_by_flavour $setup_target $hold_target]
  puts [format "Setup on the global route: %d flavour swaps for %.0f ps; %s" [llength $setup_swaps] $setup_target \
    [slacks]]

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
  puts "B0 edits: $added cells added, $resized resized, $moved moved; wires of all $rerouted signal nets destroyed,\
    $clock_wires clock nets keep theirs"
  set keep [dict create before $before added $added resized $resized moved $moved \
    slew_resized [llength [lsort -unique $slew_resized]] slew_buffers [llength $slew_buffers] hold_resized [llength [lsort -unique $hold_resized]] \
    hold_buffers $hold_buffers setup_swaps [llength $setup_swaps]]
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
# router's own wires, so each segment of such a net from M3 to the top clock layer gets the extra spacing as
# obstructions beside it: a strip along each side and one across each end, each as deep as the extra
# spacing, so that the router's plain spacing to them makes up the rule's. Below M3 the cells' pins are
# reached, and A0's route left rule nets at the plain spacing there too. After the route the shapes and
# obstructions go, and the set-aside wires are attached again, so each clock net ends with A0's wire.
#
# A single band over the segment and both margins is 72 nm wide, and wide metal needs 72 nm on M4 and M5:
# on B16 the router counted rst_n, two tracks from a 96 nm clock stub on M5 (72 nm from the wire, against the
# rule's 48), as a spacing violation of that stub's band, and no marker stood there once the band was gone.
# A strip is no wider than a wire, so the plain spacing holds to it whatever width the router reads. The
# strips stop 1 nm short of one another at the corners, so that they never close into a ring.
set tech [ord::get_db_tech]
set band_levels [list 3 [[$tech findLayer [lindex [split $::env(CLOCK_ROUTING) -] end]] getRoutingLevel]]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
set held {}
set bands {}
set banded 0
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
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      if {$x1 - $x0 > $y1 - $y0} {
        set strips [list [list $x0 [expr {$y0 - $extra}] $x1 $y0] [list $x0 $y1 $x1 [expr {$y1 + $extra}]] \
          [list [expr {$x0 - $extra}] [expr {$y0 + 1}] $x0 [expr {$y1 - 1}]] \
          [list $x1 [expr {$y0 + 1}] [expr {$x1 + $extra}] [expr {$y1 - 1}]]]
      } else {
        set strips [list [list [expr {$x0 - $extra}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + $extra}] $y1] \
          [list [expr {$x0 + 1}] [expr {$y0 - $extra}] [expr {$x1 - 1}] $y0] \
          [list [expr {$x0 + 1}] $y1 [expr {$x1 - 1}] [expr {$y1 + $extra}]]]
      }
      foreach strip $strips {
        set band [odb::dbObstruction_create $block $layer {*}$strip]
        $band setEffectiveWidth [$layer getWidth]
        lappend bands $band
      }
      incr banded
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
puts "[llength $held] clock nets held in place, $banded segments with spacing strips ([llength $bands] obstructions)"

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
# The routed nets read slower or faster than before the route. With the extracted wires, each path short of
# 2 ps of setup at SS gets faster flavours, each data net over 105 ps at SS a faster flavour of its driver,
# and each endpoint short of 1 ps of hold a slower flavour of a cell on its path, each at the same footprint,
# so no wire changes. A swap stands on the
# conditions of the sizing and hold steps above.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/b0_routed.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/b0_routed.spef
}
lassign [slew_figures $slew_limit] worst over
puts [format "Routed: %s; data-net slew %.1f ps at SS, %d nets over %.0f ps" [slacks] $worst $over $slew_limit]
# Setup first, to 2 ps on the extracted wires, by the same flavour swaps as before the route
set touchup [setup_by_flavour 2.0 1.0]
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
  set slack [hold_slack_at [endpoint_of $endpoint]]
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
      set trial [hold_slack_at [endpoint_of $endpoint]]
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
foreach name {before added resized moved slew_resized slew_buffers hold_resized hold_buffers setup_swaps violations} {
  puts $saved [list set ::$name [set $name]]
}
puts $saved [list set ::touchup $touchup]
close $saved
