source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_corners final
set block [ord::get_db_block]
set prefix $out/reports/eco
proc slacks {} {
  return [format "setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" [sta::worst_slack -scene ss -max] \
    [sta::worst_slack -scene ss -min] [sta::worst_slack -scene ff -min]]
}
foreach corner {ss ff} {
  read_spef -corner $corner $out/final.spef
}
puts "Final: [slacks]"

# SETUP BY THRESHOLD VOLTAGE
# The logic cells of each failing path at SS are swapped to their SLVT twins. A twin has the same footprint
# and pins, so the routed wires and the fill stand. Flops and clock buffers keep their flavour. The resizer's
# own repair_timing crashed on this routed database with its extracted parasitics.
proc slvt_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} {
    return ""
  }
  set twin [get_lib_cells -quiet */${stem}SL]
  return [expr {[llength $twin] ? [get_name [lindex $twin 0]] : ""}]
}

set swapped {}
for {set round 0} {$round < 10} {incr round} {
  set failing [find_timing_paths -scenes ss -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max 0.0]
  if {![llength $failing]} {
    break
  }
  set before [llength $swapped]
  foreach path $failing {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [string match clk* [$inst getName]]} {
        continue
      }
      set twin [slvt_twin [$master getName]]
      if {$twin ne ""} {
        replace_cell [get_cells [$inst getName]] $twin
        lappend swapped [$inst getName]
      }
    }
  }
  puts [format "Round %d: %d failing endpoints, %d cells swapped to SLVT; %s" $round [llength $failing] \
    [expr {[llength $swapped] - $before}] [slacks]]
  if {[llength $swapped] == $before} {
    break
  }
}

# HOLD BY THRESHOLD VOLTAGE
# The finish stage repairs hold before it routes; when that route runs in full, the new wires can leave an
# endpoint short again (P9: -1.9 ps at FF on a flop's scan input fed straight from the previous flop). Each
# cell of a path short of hold, the launching flop included and clock cells not, is tried as its RVT twin,
# slower at the same footprint and pins, from the launch on; a swap stands if the path's hold slack rises and
# setup at SS stays at or above 5 ps or its value before, whichever is lower.
proc rvt_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavour]} {
    return ""
  }
  set twin [get_lib_cells -quiet */${stem}R]
  return [expr {[llength $twin] ? [get_name [lindex $twin 0]] : ""}]
}
proc hold_slack_at {pin} {
  set worst 1e9
  foreach path [find_timing_paths -to $pin -scenes {ss ff} -path_delay min -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
set hold_swapped {}
for {set round 0} {$round < 5} {incr round} {
  set short [find_timing_paths -scenes {ss ff} -path_delay min -group_path_count 100 -endpoint_path_count 1 \
    -slack_max 0.0]
  if {![llength $short]} {
    break
  }
  set before [llength $hold_swapped]
  set setup_floor [expr {min(5.0, [sta::worst_slack -scene ss -max])}]
  # Names first: a swap rebuilds the timing graph, and the paths found before it must not be read after it
  set jobs {}
  foreach path $short {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        set name [[[sta::sta_to_db_pin $pin] getInst] getName]
        if {$name ni $cells} {
          lappend cells $name
        }
      }
    }
    lappend jobs [list [get_full_name [get_property $path endpoint]] $cells]
  }
  foreach job $jobs {
    lassign $job endpoint cells
    set slack [hold_slack_at [get_pins $endpoint]]
    foreach name $cells {
      if {$slack >= 0.0} {
        break
      }
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [string match clk* $name] || $name in $hold_swapped} {
        continue
      }
      set twin [rvt_twin $master]
      if {$twin eq ""} {
        continue
      }
      replace_cell [get_cells $name] $twin
      set trial [hold_slack_at [get_pins $endpoint]]
      if {$trial > $slack && [sta::worst_slack -scene ss -max] >= $setup_floor} {
        set slack $trial
        lappend hold_swapped $name
        puts [format "Hold swap %s to %s: %s at %.1f ps" $name $twin $endpoint $slack]
      } else {
        replace_cell [get_cells $name] $master
      }
    }
  }
  puts [format "Hold round %d: %d endpoints short, %d cells swapped to RVT; %s" $round [llength $short] \
    [expr {[llength $hold_swapped] - $before}] [slacks]]
  if {[llength $hold_swapped] == $before} {
    break
  }
}

# DATA SLEW BY THRESHOLD VOLTAGE
# The finish stage repairs slew on the wires before its full route too: P9's sign-off run S7 read two pins
# at 162 ps against 160 at SS on the new wires (wire2586/A, and hold9735/Y, a delay cell's output). The driver
# of each data net whose pins read over 150 ps at SS is tried as its SLVT twin, stronger at the same footprint
# and pins; the swap stands if the net's worst slew falls and hold stays at or above 0 ps at both corners.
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
set slew_swapped {}
set slow_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock] || [string match clk* [$driver getName]]} {
    continue
  }
  if {[net_slew $net] > 150.0} {
    lappend slow_nets [list $net $driver]
  }
}
foreach entry $slow_nets {
  lassign $entry net driver
  set slew [net_slew $net]
  set master [[$driver getMaster] getName]
  set twin [slvt_twin $master]
  if {$twin eq ""} {
    puts [format "Slew %.1f ps on %s: driver %s has no SLVT twin" $slew [$net getName] $master]
    continue
  }
  set hold_floor [expr {min(0.0, [sta::worst_slack -scene ss -min], [sta::worst_slack -scene ff -min])}]
  replace_cell [get_cells [$driver getName]] $twin
  set trial [net_slew $net]
  if {$trial < $slew && [sta::worst_slack -scene ss -min] >= $hold_floor
      && [sta::worst_slack -scene ff -min] >= $hold_floor} {
    lappend slew_swapped [$driver getName]
    puts [format "Slew swap %s to %s: %s from %.1f to %.1f ps" [$driver getName] $twin [$net getName] $slew $trial]
  } else {
    replace_cell [get_cells [$driver getName]] $master
    puts [format "Slew %.1f ps on %s: the SLVT twin of %s gave %.1f ps or cost hold" $slew [$net getName] \
      [$driver getName] $trial]
  }
}
puts "[llength $slow_nets] data nets over 150 ps at SS, [llength $slew_swapped] drivers swapped to SLVT; [slacks]"

# CLOCK-PIN SLEW BY THRESHOLD VOLTAGE
# S7 read 68.3 ps at TT (against 60) at four register clock pins hung on two trunk BUFx16f of the ingress
# beat clock, 73.6 ps at SS here, after the finish stage's full route. A clock buffer that drives a register
# clock pin over 62 ps at SS is tried as its SLVT twin; the swap stands if the pin's slew falls and setup and
# hold stay at or above their values before or 5 and 0 ps.
set clock_swapped {}
set slow_clock_drivers [dict create]
foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock == 1"] {
  if {[get_property $pin slew_max] > 62.0} {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    dict lappend slow_clock_drivers [get_full_name $driver] [get_full_name $pin]
  }
}
dict for {name pins} $slow_clock_drivers {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
  }
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set twin [slvt_twin $master]
  if {$twin eq ""} {
    puts [format "Clock-pin slew %.1f ps below %s: %s has no SLVT twin" $worst $name $master]
    continue
  }
  set setup_floor [expr {min(5.0, [sta::worst_slack -scene ss -max])}]
  set hold_floor [expr {min(0.0, [sta::worst_slack -scene ss -min], [sta::worst_slack -scene ff -min])}]
  replace_cell [get_cells $name] $twin
  set trial 0.0
  foreach pin $pins {
    set trial [expr {max($trial, [get_property [get_pins $pin] slew_max])}]
  }
  if {$trial < $worst && [sta::worst_slack -scene ss -max] >= $setup_floor
      && [sta::worst_slack -scene ss -min] >= $hold_floor && [sta::worst_slack -scene ff -min] >= $hold_floor} {
    lappend clock_swapped $name
    puts [format "Clock-pin slew swap %s to %s: %d pins from %.1f to %.1f ps" $name $twin [llength $pins] $worst $trial]
  } else {
    replace_cell [get_cells $name] $master
    puts [format "Clock-pin slew %.1f ps below %s: its SLVT twin gave %.1f ps or cost timing" $worst $name $trial]
  }
}
puts "[dict size $slow_clock_drivers] clock drivers over 62 ps at SS, [llength $clock_swapped] swapped to SLVT; [slacks]"

# LEAKAGE BY THRESHOLD VOLTAGE
# At SS an LVT cell leaks about seven times its RVT twin and an SLVT cell six times its LVT twin (BUFx2), and
# leakage was 45% of the partition's idle power on P10. Logic cells with setup slack to spare at SS go one
# flavour slower, from the most slack down, in batches. A batch that takes setup at SS under 15 ps or hold
# under 0 ps, or a swapped cell's net over 100 ps of slew at SS, is undone and tried again in halves. Flops,
# clock cells, hold buffers and the swaps above keep their flavour.
proc slower_twin {master} {
  if {[regexp {^(.*_ASAP7_75t_)SL$} $master -> stem]} {
    set twin [get_lib_cells -quiet */${stem}L]
  } elseif {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} {
    set twin [get_lib_cells -quiet */${stem}R]
  } else {
    return ""
  }
  return [expr {[llength $twin] ? [get_name [lindex $twin 0]] : ""}]
}

proc hold_room {pin} {
  set slack [get_property $pin slack_min]
  return [expr {$slack eq "" ? 1e9 : $slack}]
}

# A twin's smaller input pins speed up the nets that feed it, so a cell is tried only where its own hold
# paths and those of its inputs' drivers have 10 ps to spare
set kept [concat $swapped $hold_swapped $slew_swapped $clock_swapped]
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isSequential] || [$master isBlock] || [regexp {^(clk|delaybuf|hold|scan_hold)} $name]
      || [string match ICG* [$master getName]] || $name in $kept} {
    continue
  }
  set twin [slower_twin [$master getName]]
  if {$twin eq ""} {
    continue
  }
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  if {$clock_cell} {
    continue
  }
  set output ""
  set room 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output [get_pins $name/[[$iterm getMTerm] getName]]
      set output_net $net
      set room [expr {min($room, [hold_room $output])}]
    } elseif {[$iterm isInputSignal]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
          if {[llength $pin]} {
            set room [expr {min($room, [hold_room $pin])}]
          }
        }
      }
    }
  }
  if {$output eq "" || $room < 10.0} {
    continue
  }
  set slack [get_property $output slack_max]
  if {$slack > 40.0 && $slack < 1e6} {
    lappend candidates [list $name [$master getName] $twin $slack $output_net]
  }
}
set candidates [lsort -real -decreasing -index 3 $candidates]
set leakage_floor [expr {min(15.0, [sta::worst_slack -scene ss -max])}]
set leakage_hold_floor [expr {min(0.0, [sta::worst_slack -scene ss -min], [sta::worst_slack -scene ff -min])}]

# A swapped cell's slew is its own net's, so a cell over the slew limit is undone alone
proc try_leakage_batch {batch floor hold_floor} {
  foreach entry $batch {
    lassign $entry name master twin
    replace_cell [get_cells $name] $twin
  }
  set kept {}
  foreach entry $batch {
    lassign $entry name master twin slack net
    if {[net_slew $net] > 100.0} {
      replace_cell [get_cells $name] $master
    } else {
      lappend kept $entry
    }
  }
  if {[sta::worst_slack -scene ss -max] >= $floor && [sta::worst_slack -scene ss -min] >= $hold_floor
      && [sta::worst_slack -scene ff -min] >= $hold_floor} {
    return [llength $kept]
  }
  foreach entry $kept {
    lassign $entry name master twin
    replace_cell [get_cells $name] $master
  }
  if {[llength $kept] < 16} {
    return 0
  }
  set half [expr {[llength $kept] / 2}]
  return [expr {[try_leakage_batch [lrange $kept 0 [expr {$half - 1}]] $floor $hold_floor]
                + [try_leakage_batch [lrange $kept $half end] $floor $hold_floor]}]
}
set leakage_swaps 0
for {set first 0} {$first < [llength $candidates]} {incr first 2000} {
  incr leakage_swaps [try_leakage_batch [lrange $candidates $first [expr {$first + 1999}]] $leakage_floor \
    $leakage_hold_floor]
  puts "Leakage swaps to candidate $first: $leakage_swaps; [slacks]"
}
puts "[llength $candidates] logic cells with over 40 ps of setup slack, $leakage_swaps swapped one flavour slower; [slacks]"

if {[sta::worst_slack -scene ss -min] < 0.0 || [sta::worst_slack -scene ff -min] < 0.0} {
  error "the threshold-voltage swaps left hold short: [slacks]"
}

check_placement -verbose

# SUPPLY VIAS ON THE SRAM PINS
# The grid generator fills each SRAM's 96 nm M4 supply pin with its vias' M4 pads. The deck forbids a
# horizontal M4 shape whose height is an even multiple of the 24 nm minimum (M4.W.3): the top's trial run
# S4 found 5,177 such markers on the partitions' SRAMs. Each such via gives way to a copy whose M4 pad is
# 72 nm high, three times the minimum and still inside the pin, with its cuts in one row at the pad's
# middle. The supply net keeps every connection; no signal wire is touched.
proc fix_supply_vias {block} {
  set unit [ord::microns_to_dbu 0.024]
  set half [expr {3 * $unit / 2}]
  set twins [dict create]
  set replaced 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL"} {
          continue
        }
        set name [$via getName]
        if {![dict exists $twins $name]} {
          set twin ""
          set pad ""
          foreach shape [$via getBoxes] {
            if {[[$shape getTechLayer] getName] eq "M4"} {
              set pad $shape
            }
          }
          if {$pad ne "" && ([$pad yMax] - [$pad yMin]) % (2 * $unit) == 0} {
            set twin [odb::dbVia_create $block ${name}_w3]
            set cut_height 0
            set cut_layer ""
            set cut_xs {}
            foreach shape [$via getBoxes] {
              set layer [$shape getTechLayer]
              switch [$layer getName] {
                M4 {
                  odb::dbBox_create $twin $layer [$shape xMin] -$half [$shape xMax] $half
                }
                V4 {
                  set cut_layer $layer
                  set cut_height [expr {[$shape yMax] - [$shape yMin]}]
                  lappend cut_xs [list [$shape xMin] [$shape xMax]]
                }
                default {
                  odb::dbBox_create $twin $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
              }
            }
            foreach span [lsort -unique $cut_xs] {
              lassign $span x0 x1
              odb::dbBox_create $twin $cut_layer $x0 [expr {-$cut_height / 2}] $x1 [expr {$cut_height / 2}]
            }
          }
          dict set twins $name $twin
        }
        set twin [dict get $twins $name]
        if {$twin eq ""} {
          continue
        }
        lassign [$box getViaXY] x y
        odb::dbSBox_create $swire $twin $x $y [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr replaced
      }
    }
  }
  set kinds 0
  dict for {name twin} $twins {
    if {$twin ne ""} {
      incr kinds
    }
  }
  puts "$kinds supply via kinds with even M4 pads, $replaced vias replaced"
  return $replaced
}
set supply_vias [fix_supply_vias $block]

# ECO DATABASE, DEF AND NETLIST
write_db $out/eco.odb.part
file rename -force $out/eco.odb.part $out/eco.odb
write_def $out/eco.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/eco.v
set report [open ${prefix}_swaps.txt w]
puts $report [join $swapped "\n"]
close $report
set report [open ${prefix}_slew_swaps.txt w]
puts $report [join $slew_swapped "\n"]
close $report
set report [open ${prefix}_hold_swaps.txt w]
puts $report [join $hold_swapped "\n"]
close $report

# REPORTS
# Extracted again, as the twins' pin capacitances differ a little
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/eco.spef
}
set stage eco
source [file join [file dirname [info script]] report_corners.tcl]
set summary [open ${prefix}_summary.txt a]
puts $summary "slvt_swaps     [llength $swapped]"
puts $summary "rvt_hold_swaps [llength $hold_swapped]"
puts $summary "slvt_slew_swaps [llength $slew_swapped]"
puts $summary "slvt_clock_swaps [llength $clock_swapped]"
puts $summary "leakage_swaps  $leakage_swaps"
puts $summary "supply_vias    $supply_vias"
# The ECO stage does not route: the router's count stands in the finish stage's summary
close $summary
