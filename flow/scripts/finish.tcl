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
  repair_timing -hold -hold_margin 10

  set changed {}
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
  puts "Repair: [llength $changed] new or resized cells, wires of $rerouted nets at or beside them destroyed"
  global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt
}
route_or_restart $block ${prefix}_drc.rpt final_unrouted [info script] {}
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
  puts $summary "router_drc     $violations"
  close $summary
} message]} {
  puts "Final reports failed: $message"
  set summary [open ${prefix}_summary.txt a]
  puts $summary "reports failed: $message"
  close $summary
}
