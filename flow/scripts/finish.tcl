source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reroute.tcl]
set ::clock_tree_built 1
load_corners [stage_input 7_route final_unrouted]
set block [ord::get_db_block]
set prefix $out/reports/final

proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}
if {![resuming_route]} {
  # The routed stage's own extraction is read, not redone here: extraction rewrites the wires it reads, and the
  # router then met them as 1.4 million violations in its first pass
  foreach corner {ss ff} {
    read_spef -corner $corner $out/7_route.spef
  }

  # REPAIR ON THE ROUTED LAYOUT
  # Extracted wires left a few nets over the slew limit (one 84-load placement buffer's net read 199 ps
  # against 160) and one SRAM address pin 1 ps short of hold at FF. One round of repair fixes them: only
  # new and resized cells may move, and only their nets are routed again.
  foreach corner {ss ff} {
    puts [format "Routed %s: setup %.1f ps, hold %.1f ps" $corner \
      [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers

  # THE ROUTER'S LEFTOVERS
  # A violation that the router's last passes could not mend between a signal wire and a supply via stack is
  # a pin that the stack's track shadows: P8's router ended on one short between VDD and the D pins of four
  # flops stacked in one column at the stack's x. The cell of each such net nearest the violation moves four
  # sites east, legalization settles it, and its nets are routed again below with the repaired ones.
  set leftovers 0
  set route_drc $out/reports/7_route_drc.rpt
  if {[file exists $route_drc]} {
    set report [open $route_drc]
    set lines [split [read $report] "\n"]
    close $report
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set moved {}
    set sources {}
    foreach line $lines {
      set line [string trim $line]
      if {[string match "srcs:*" $line]} {
        set sources [regexp -all -inline {net:(\S+)} $line]
      } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        set nets {}
        set supply 0
        foreach {match name} $sources {
          if {$name in {VDD VSS}} {
            set supply 1
          } else {
            lappend nets $name
          }
        }
        set sources {}
        if {!$supply} {
          continue
        }
        set cx [ord::microns_to_dbu [expr {($x0 + $x1) / 2}]]
        set cy [ord::microns_to_dbu [expr {($y0 + $y1) / 2}]]
        foreach name $nets {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
          }
          if {$net eq "NULL"} {
            error "router violation names net $name, which the database does not hold"
          }
          set nearest ""
          set best 1e18
          foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [$inst getName] in $moved} {
              continue
            }
            set box [$inst getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $cx) + abs(([$box yMin] + [$box yMax]) / 2 - $cy)}]
            if {$distance < $best} {
              set best $distance
              set nearest $inst
            }
          }
          if {$nearest ne ""} {
            lassign [$nearest getLocation] x y
            $nearest setLocation [expr {$x + 4 * $site_width}] $y
            lappend moved [$nearest getName]
            incr leftovers
            puts "Router leftover on $name: [$nearest getName] moved four sites east"
          }
        }
      }
    }
  }
  puts "$leftovers cells moved off the router's leftover violations"

  global_route -start_incremental
  repair_slew_limit
  repair_design
  repair_hold 10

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
  # The scan enable goes back to the flow's false path for the rest of the stage
  set_false_path -from [get_ports scan_en]

  # New cells stand one site clear of their neighbours, which eases the pin access of the cells around them
  set changed {}
  set kept {}
  set new_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
      if {![dict exists $before $name] && [regexp {^[A-Za-z0-9_]+$} $name] && ![string match port_buffer_* $name]} {
        lappend new_cells $name
      }
    } else {
      lappend kept [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  if {[llength $new_cells]} {
    set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
  }
  detailed_placement
  if {[llength $new_cells]} {
    set_placement_padding -instances [get_cells $new_cells] -left 0 -right 0
  }
  foreach entry $kept {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  puts "Repair: [llength $changed] new or resized cells"
  global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt
}
route_in_full $block ${prefix}_drc.rpt final_unrouted \
  [dict create scan_holds $scan_holds enable_holds $enable_holds scan_repeaters $scan_repeaters]
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# FINAL CHECKS
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced instances are not placed"
}

# FINAL DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches
write_db $out/final.odb.part
file rename -force $out/final.odb.part $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/final.v

# REPORTS
# A failed report leaves the final database in place and says so in the summary
if {[catch {
  define_process_corner -ext_model_index 0 X
  extract_corners $out/final.spef
  set stage final
  source [file join [file dirname [info script]] report_corners.tcl]
  set violations 0
  set report [open ${prefix}_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
  set summary [open ${prefix}_summary.txt a]
  puts $summary "scan_holds     $scan_holds"
  puts $summary "enable_holds   $enable_holds"
  puts $summary "scan_repeaters $scan_repeaters"
  puts $summary "router_drc     $violations"
  close $summary
} message]} {
  puts "Final reports failed: $message"
  set summary [open ${prefix}_summary.txt a]
  puts $summary "reports failed: $message"
  close $summary
}
