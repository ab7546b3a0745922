source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reroute.tcl]
set ::clock_tree_built 1
load_corners [stage_input final eco_unrouted]
set block [ord::get_db_block]
set prefix $out/reports/eco
proc slacks {} {
  return [format "setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" [sta::worst_slack -scene ss -max] \
    [sta::worst_slack -scene ss -min] [sta::worst_slack -scene ff -min]]
}
if {![resuming_route]} {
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
  if {[sta::worst_slack -scene ss -min] < 0.0 || [sta::worst_slack -scene ff -min] < 0.0} {
    error "the threshold-voltage swaps left hold short: [slacks]"
  }

  # NAMES
  # The scan stitch named its port buffers after the port bit ("port_buffer_scan_in[2]4628"). Their pins were
  # then missing from the extracted parasitics as read back, so the buffers are renamed without brackets.
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {port_buffer_*\[*} $name]} {
      $inst rename [regsub -all {\[([0-9]+)\]} $name {_\1_}]
      incr renamed
    }
  }
  puts "$renamed port buffers renamed"

  # SCAN INPUT HOLD
  # The flow holds the scan inputs in functional mode, so their paths to the first flop of each chain are timed
  # in shift mode only, at sign-off. Those flops are clocked about 35 ps after the mean arrival that the input
  # budget refers to, and the panel's first sign-off run found 16 of them short of hold by up to 49 ps at SS and
  # 35 ps at FF. Each scan input's loads get a chain of five LVT BUFx2, about 17 ps each at SS and 10 ps at FF.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  set scan_holds 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    foreach input [[$bterm getNet] getITerms] {
      set output [[$input getInst] findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set loads {}
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
      }
      for {set stage 0} {$stage < 5} {incr stage} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads -buffer_name scan_hold
        incr scan_holds
      }
    }
  }
  puts "$scan_holds scan hold buffers"

  # The chain stands at the first flop, which at the top lies up to 350 um from its port's buffer on the west
  # edge: the top's trial run S4 read 532 ps of slew at the first hold buffer's input. A long input wire gets
  # LVT BUFx4 repeaters at most 80 um apart along its L-shaped route, from the load back to the driver.
  proc repeat_long_wire {load_pin} {
    set pitch [ord::microns_to_dbu 80.0]
    set iterm [sta::sta_to_db_pin $load_pin]
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set from_x [[$driver getBBox] xMin]
    set from_y [[$driver getBBox] yMin]
    set to_x [[[$iterm getInst] getBBox] xMin]
    set to_y [[[$iterm getInst] getBBox] yMin]
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count [expr {int(ceil(double($length) / $pitch)) - 1}]
    set pins [list $load_pin]
    for {set step $count} {$step >= 1} {incr step -1} {
      # Distance along the route from the driver: first along x, then along y
      set along [expr {double($length) * $step / ($count + 1)}]
      set dx [expr {abs($to_x - $from_x)}]
      if {$along <= $dx} {
        set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * $along}]
        set y $from_y
      } else {
        set x $to_x
        set y [expr {$from_y + ($to_y > $from_y ? 1 : -1) * ($along - $dx)}]
      }
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -buffer_name scan_repeat \
        -location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]]
      foreach candidate [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
          set pins [get_pins [[$candidate getInst] getName]/A]
        }
      }
    }
    return [expr {max($count, 0)}]
  }
  set scan_repeaters 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    foreach input [[$bterm getNet] getITerms] {
      set output [[$input getInst] findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          incr scan_repeaters [repeat_long_wire [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
        }
      }
    }
  }
  puts "$scan_repeaters scan input repeaters"

  # SCAN ENABLE HOLD
  # The flow cuts scan_en as a false path, so no stage repairs its hold, and sign-off found eight scan-enable
  # pins of late-clocked flops short of hold in shift mode by up to 14.4 ps at SS. Here the port is timed as in
  # shift mode, from the mean register arrival with no delay, and each pin within 10 ps of a hold miss at SS or
  # FF gets one LVT BUFx2 in front of it a round, until none is left.
  unset_path_exceptions -from [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
  set enable_holds 0
  for {set round 0} {$round < 4} {incr round} {
    set short [dict create]
    foreach scene {ss ff} {
      foreach path [find_timing_paths -from [get_ports scan_en] -scenes $scene -path_delay min \
                      -group_path_count 10000 -endpoint_path_count 1 -slack_max 10.0] {
        set pin [get_property $path endpoint]
        dict set short [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin] 1
      }
    }
    if {![dict size $short]} {
      break
    }
    set pin_count 0
    dict for {net pins} $short {
      incr pin_count [dict size $pins]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [dict keys $pins]] \
        -buffer_name scan_enable_hold
      incr enable_holds
    }
    puts [format "Scan enable round %d: %d pins short of the margin, %d buffers in all" $round \
      $pin_count $enable_holds]
  }

  # Only the new cells move, and only their nets are routed again
  set changed {}
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
    } else {
      lappend kept [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $kept {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  set rerouted [destroy_wires_near $block $changed 0.1]
  puts "ECO: [llength $changed] new cells, wires of $rerouted nets at or beside them destroyed"
  global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt
}
route_or_restart $block ${prefix}_drc.rpt eco_unrouted [info script] \
  [dict create swapped $swapped scan_holds $scan_holds enable_holds $enable_holds scan_repeaters $scan_repeaters]
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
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
puts $summary "scan_holds     $scan_holds"
puts $summary "enable_holds   $enable_holds"
puts $summary "supply_vias    $supply_vias"
puts $summary "scan_repeaters $scan_repeaters"
set violations 0
set report [open ${prefix}_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $report
puts $summary "router_drc     $violations"
close $summary
