source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_corners final
set block [ord::get_db_block]
set prefix $out/reports/eco
foreach corner {ss ff} {
  read_spef -corner $corner $out/final.spef
}

proc slacks {} {
  return [format "setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" [sta::worst_slack -scene ss -max] \
    [sta::worst_slack -scene ss -min] [sta::worst_slack -scene ff -min]]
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
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt
detailed_route -output_drc ${prefix}_drc.rpt -verbose 1
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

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
