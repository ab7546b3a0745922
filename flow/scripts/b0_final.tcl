source [file join [file dirname [info script]] corners.tcl]
set prefix $out/reports/b0_final

# FINAL SLEW ECO ON THE ROUTED B0 DATABASE
# Each full route of the B0 stage lays every signal net again, so a repair judged on one route's wires is
# undone in part by the next: every full global route after a repair laid one to three other nets over the
# B0 limit of 110 ps of data-net slew at SS (B19, B20), and B20's detailed route and threshold-voltage
# touch-up left two. This stage mends the nets still over the limit on the extracted wires of the B0
# database, and routes only the nets that it changes: every other net, clock and data alike, is held with
# its routed wire, so no net that met the limit changes.

# SESSION
# The B0 database and its extracted parasitics, timed with A0's functional constraints and the B0 rules
define_corners ss ff
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FF_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner ff $lib
}
set ::clock_tree_built 1
read_db $out/b0.odb
read_timing_setup
read_sdc $::env(SDC_B0)
set_routing_layers -signal $::env(ROUTING) -clock $::env(CLOCK_ROUTING)
clock_wire_rc
set block [ord::get_db_block]
unset_path_exceptions -from [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
foreach corner {ss ff} {
  read_spef -corner $corner $out/b0.spef
}

# FIGURES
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
proc slow_nets {limit} {
  set nets {}
  foreach net [data_nets] {
    set slew [net_slew $net]
    if {$slew > $limit} {
      lappend nets [list $slew [$net getName]]
    }
  }
  return [lsort -real -decreasing -index 0 $nets]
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
lassign [slew_figures $slew_limit] worst over
set before [format "%s; data-net slew %.1f ps at SS, %d nets over %.0f ps" [slacks] $worst $over $slew_limit]
puts "B0 database: $before"

# SPLITS
# A net over 108 ps at SS, 2 ps inside the limit, is split: its loads are halved along the longer side of
# the net, and the half farther from the driver goes behind a new LVT BUFx4 at that half's centre, so that
# the driver sees one pin where that half's wire and pins were. A load with less than 25 ps of setup slack at
# SS stays on the driver, since the buffer adds its delay to the loads behind it. Only the split nets and
# the new buffer's output are routed again. No clock net is touched: the B0 stage's data nets are the only
# candidates (a clock net is not a data net here).
set split_target 108.0
set keep_slack 25.0
proc centre {loads} {
  set x 0.0
  set y 0.0
  foreach load $loads {
    set x [expr {$x + [lindex $load 0]}]
    set y [expr {$y + [lindex $load 1]}]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}
set changed_nets {}
set new_cells {}
set index 0
foreach entry [slow_nets $split_target] {
  lassign $entry slew name
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      lassign [$iterm getAvgXY] found driver_x driver_y
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set slack [get_property [get_pins $pin] slack_max]
      lappend loads [list $x $y $pin [expr {[string is double -strict $slack] ? $slack : 1e9}]]
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]] || [llength $loads] < 2} {
    puts [format "Net %s at %.1f ps: no driving cell, a port or a single load; left" $name $slew]
    continue
  }
  set xs [concat $driver_x [lmap load $loads {lindex $load 0}]]
  set ys [concat $driver_y [lmap load $loads {lindex $load 1}]]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set origin [expr {$axis == 0 ? $driver_x : $driver_y}]
  set ranked [lsort -real -decreasing -index 0 [lmap load $loads {list [expr {abs([lindex $load $axis] - $origin)}] $load}]]
  set far {}
  foreach item [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]] {
    set load [lindex $item 1]
    if {[lindex $load 3] >= $keep_slack} {
      lappend far $load
    }
  }
  if {![llength $far]} {
    puts [format "Net %s at %.1f ps: no far load with %.0f ps of setup slack; left" $name $slew $keep_slack]
    continue
  }
  lassign [centre $far] x y
  set buffer_name slew_final_$index
  incr index
  # insert_buffer appends a number to the name it is given
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [lmap load $far {get_pins [lindex $load 2]}] \
    -buffer_name $buffer_name -location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]]
  set found [get_cells -quiet ${buffer_name}*]
  if {[llength $found] != 1} {
    error "the buffer on $name was not inserted"
  }
  set buffer [$block findInst [get_full_name $found]]
  lappend new_cells $buffer
  lappend changed_nets $name [[[$buffer findITerm Y] getNet] getName]
  puts [format "Split %s at %.1f ps: %d of %d loads behind %s" $name $slew [llength $far] [llength $loads] $buffer_name]
}
set changed_nets [lsort -unique $changed_nets]

# PLACEMENT
# Only the new buffers move; every other cell is locked where it stands. As in the B0 stage, no new cell
# lands in a row under a kept clock wire on M2, and new cells stand one site clear of their neighbours.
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
set moved {}
if {[llength $new_cells]} {
  remove_fillers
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
  set kept {}
  set places [dict create]
  foreach inst [$block getInsts] {
    if {$inst in $new_cells} {
      continue
    }
    dict set places [$inst getName] [$inst getLocation]
    lappend kept [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  set new_names [lmap inst $new_cells {$inst getName}]
  set_placement_padding -instances [get_cells $new_names] -left 1 -right 1
  detailed_placement
  set_placement_padding -instances [get_cells $new_names] -left 0 -right 0
  foreach entry $kept {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  dict for {name location} $places {
    if {[[$block findInst $name] getLocation] ne $location} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    error "cells that were locked moved: [lrange $moved 0 9]"
  }
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement -verbose
}

# ROUTE OF THE CHANGED NETS
# Every net that keeps its wire is made special for the route, with its wire's segments and vias as special
# shapes and its own wire set aside, as the B0 stage holds its clock nets: the router routes around special
# shapes and leaves them be. Guides and pin access points of the held nets are cleared (DRT-0218, and the
# write-back crash in dbITerm::setAccessPoint). The held clock nets with a non-default rule get its extra
# spacing as strips beside their segments from M3 up, as in the B0 stage. The changed nets lose their wires
# and are routed globally and then in detail; afterwards the held nets get their own wires back.
set violations 0
if {[llength $changed_nets]} {
  foreach name $changed_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set tech [ord::get_db_tech]
  set band_levels [list 3 [[$tech findLayer [lindex [split $::env(CLOCK_ROUTING) -] end]] getRoutingLevel]]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set decoder [odb::dbWireDecoder]
  set held {}
  set bands {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $changed_nets} {
      continue
    }
    set rule NULL
    if {[$net getSigType] eq "CLOCK"} {
      set rule [$net getNonDefaultRule]
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set rule NULL
        }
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
      }
    }
    # Patches, which the path iterator leaves out, are read from the raw encoding (an opcode of 14 and three
    # operands, offsets from the point before)
    set wire [$net getWire]
    set patches {}
    for {set i 0} {$i < [$wire length]} {incr i} {
      if {([$wire getOpcode $i] & 0x1f) == 14} {
        lappend patches [lmap next {0 1 2 3} {$wire getData [expr {$i + $next}]}]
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
  puts "[llength $held] nets held in place, [llength $changed_nets] nets to route, [llength $bands] spacing strips"

  global_route -congestion_iterations 30 -congestion_report_file ${prefix}_congestion.rpt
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
  if {[file exists ${prefix}_drc.rpt]} {
    set report [open ${prefix}_drc.rpt]
    foreach line [split [read $report] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $report
  }
  foreach name $changed_nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "net $name has no wire after the route"
    }
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# B0 DATABASE, DEF AND NETLIST
# Written before extraction, which rewrites the wires it reads
write_db $out/b0_final.odb.part
file rename -force $out/b0_final.odb.part $out/b0_final.odb
write_def $out/b0_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/b0_final.v

# REPORTS
# A failed report leaves the database in place and says so in the summary
if {[catch {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/b0_final.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $out/b0_final.spef
  }
  set stage b0_final
  source [file join [file dirname [info script]] report_corners.tcl]
  lassign [slew_figures $slew_limit] worst over
  set after [format "%s; data-net slew %.1f ps at SS, %d nets over %.0f ps" [slacks] $worst $over $slew_limit]
  puts "B0 final: $after"
  set summary [open ${prefix}_summary.txt a]
  puts $summary [join [list \
    "b0_touchup     $before" \
    "b0_final       $after" \
    "split_nets     [expr {[llength $new_cells]}]" \
    "cells_added    [llength $new_cells] ([join [lmap inst $new_cells {$inst getName}] { }])" \
    "nets_routed    [llength $changed_nets]" \
    "router_drc     $violations"] "\n"]
  close $summary
} message]} {
  puts "B0 final reports failed: $message"
  set summary [open ${prefix}_summary.txt a]
  puts $summary "reports failed: $message"
  close $summary
}
