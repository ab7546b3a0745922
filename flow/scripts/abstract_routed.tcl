source [file join [file dirname [info script]] load.tcl]
set corner $::env(VIEW_CORNER)
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$out/views"}]
file mkdir $views

# ONE CORNER A SESSION
# With several corners loaded, every view takes the slow clock-to-output
set libs [dict get [dict create ss $::env(SLOW_LIBS) tt $::env(TYPICAL_LIBS) ff $::env(FF_LIBS)] $corner]
# A top reads its partitions' views of the same corner
set block_libs [expr {[info exists ::env(VIEW_BLOCK_LIBS)] ? $::env(VIEW_BLOCK_LIBS) : ""}]
foreach lib [concat $libs $::env(MACRO_LIBS) $block_libs] {
  read_liberty $lib
}
set database [expr {[info exists ::env(VIEW_DATABASE)] ? $::env(VIEW_DATABASE) : "$out/eco.odb"}]
read_db $database
set spef [file rootname $database].spef

# CONSTRAINTS WITHOUT DRIVING CELLS
# The timing model would count the clock port's driving cell into every arc, so the functional constraints
# are read without their set_driving_cell lines. The port budgets and the uncertainty are left out as well:
# the arcs below are measured from the clock edge at the ports, and the top adds its own uncertainty.
set source [open $::env(SDC_FUNC)]
set text [read $source]
close $source
set kept {}
foreach line [split $text "\n"] {
  set command [lindex [split [string trim $line]] 0]
  if {$command ni {set_driving_cell set_clock_uncertainty set_input_delay set_output_delay}} {
    lappend kept $line
  }
}
set sdc [open $views/$level.views.sdc w]
puts $sdc [join $kept "\n"]
close $sdc
# A load set after the parasitics is timed wrongly until they are read again
set ::clock_tree_built 1
read_spef $spef
read_sdc $views/$level.views.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# INSERTION DELAY FROM THE CLOCK PIN
# The top balances its registers against the partition's: the mean register arrival of clk from the clock
# pin, read here with no driving cell, so that the top adds it to the arrival at the pin that its own tree
# gives. The partition's stage reports count from the driving cell that its SDC puts on the port, which at SS
# adds 36.7 ps (P10) and put the top's registers that much late on R1.
set clock_file [open $views/${level}_$corner.clock.part w]
puts $clock_file "# Written by flow/scripts/abstract_routed.tcl from [file tail $database], corner $corner"
puts $clock_file [format "insertion_ps %.1f" [mean_clock_arrival clk]]
foreach clock [all_clocks] {
  if {[get_name $clock] ne "clk"} {
    puts $clock_file [format "insertion_ps_%s %.1f" [get_name $clock] [mean_clock_arrival $clock]]
  }
}
close $clock_file

# PORTS, CAPACITANCES AND CLOCK TREE ARCS
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.model.lib

# ARC CHARACTERISATION
# write_timing_model sets its arcs aside the SDC's derates, times them at an ideal input slew, and gives
# each output its late delay only, while the kit's pin capacitance ranges make early delays about 6% shorter
# again. Each arc is therefore measured per port from the clock edge at the ports: the checks with the
# derates applied, over the data and clock slews at the pins, and the clock-to-output delays without derate,
# since the top applies its own to them, early and late apart, over the clock slew and the load.
proc measured {value} {
  if {$value eq "INF" || $value eq "" || abs($value) > 1e20} {
    return "-"
  }
  return $value
}

# A pin's slack in OpenSTA can carry the clock reconvergence credit of another path to the same endpoint. No
# port path here shares a clock path with its check, so the credit is turned off to keep it out of the arcs.
sta::set_crpr_enabled 0

set clock_names {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_names [get_full_name $source]
  }
}
set clock_ports [get_ports $clock_names]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_names} {
    lappend data_inputs $port
  }
}
set outputs [all_outputs]

# PORT CLOCKS
# A port belongs to the clock of most of the registers that it meets, through arcs that case analysis holds
# still too, since the scan inputs are held here. It belongs to clk where it meets none (a partition pin at
# the top).
set port_clock [dict create]
if {[llength [all_clocks]] > 1} {
  set register_clock [dict create]
  foreach clock [all_clocks] {
    foreach pin [concat [all_registers -clock $clock -data_pins] [all_registers -clock $clock -clock_pins]] {
      dict set register_clock [get_full_name $pin] [get_name $clock]
    }
  }
  foreach port [concat $data_inputs $outputs] {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat -trace_arcs all]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat -trace_arcs all]
    }
    set counts [dict create]
    foreach pin $pins {
      if {[dict exists $register_clock [get_full_name $pin]]} {
        dict incr counts [dict get $register_clock [get_full_name $pin]]
      }
    }
    if {[dict size $counts]} {
      dict set port_clock $port [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    }
  }
}
proc port_clock {port} {
  return [expr {[dict exists $::port_clock $port] ? [dict get $::port_clock $port] : "clk"}]
}
foreach port $data_inputs {
  set_input_delay 0 -clock [port_clock $port] $port
}
foreach port $outputs {
  set_output_delay 0 -clock [port_clock $port] $port
}

set data_slews {5 25 50 75 110 160}
set clock_slews {5 20 35 60}
set loads {0.5 1 2 4 8 16 32}
set table [open $views/${level}_$corner.arcs w]
puts $table "axis data_slew $data_slews"
puts $table "axis clock_slew $clock_slews"
puts $table "axis load $loads"
foreach port [concat $data_inputs $outputs] {
  if {[port_clock $port] ne "clk"} {
    puts $table "clock [get_full_name $port] [port_clock $port]"
  }
}

# Setup and hold with derates
proc measure_checks {ports} {
  set checks [dict create]
  foreach clock_slew $::clock_slews {
    set_input_transition $clock_slew $::clock_ports
    foreach data_slew $::data_slews {
      set_input_transition $data_slew $::data_inputs
      foreach port $ports {
        set period [get_property [get_clocks [port_clock $port]] period]
        foreach rf {rise fall} {
          set late [measured [get_property $port slack_max_$rf]]
          set early [measured [get_property $port slack_min_$rf]]
          dict lappend checks "[get_full_name $port] setup $rf" [expr {$late eq "-" ? "-" : $period - $late}]
          dict lappend checks "[get_full_name $port] hold $rf" [expr {$early eq "-" ? "-" : -$early}]
        }
      }
    }
  }
  return $checks
}
set checks [measure_checks $data_inputs]

# Scan inputs
# The functional constraints hold the scan inputs still, which left them without checks, and the top's scan
# shift then timed no path into them. The ports that those constraints hold and scan shift does not are
# measured again with their case analysis lifted, and held again after.
proc held_ports {sdc} {
  set held [dict create]
  set source [open $sdc]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+(.+)\]\s*$} $line whole value pattern]} {
      foreach port [get_ports [lindex $pattern 0]] {
        dict set held [get_full_name $port] $value
      }
    }
  }
  close $source
  return $held
}
set func_held [held_ports $views/$level.views.sdc]
set shift_held [held_ports $::env(SDC_SHIFT)]
set scan_inputs {}
foreach port $data_inputs {
  set name [get_full_name $port]
  if {[dict exists $func_held $name] && ![dict exists $shift_held $name]} {
    lappend scan_inputs $port
  }
}
if {[llength $scan_inputs]} {
  unset_case_analysis $scan_inputs
  set checks [dict merge $checks [measure_checks $scan_inputs]]
  foreach port $scan_inputs {
    set_case_analysis [dict get $func_held [get_full_name $port]] $port
  }
  puts "Scan inputs measured without the functional case analysis: [llength $scan_inputs]"
}
# Asynchronous inputs
# A port whose hold is cut by the constraints, such as a reset into its synchronizer, is bounded there by a
# maximum delay, which an arc from the clock edge would misstate. Such a port keeps no timing arc.
foreach port $data_inputs {
  set name [get_full_name $port]
  set hold [concat [dict get $checks "$name hold rise"] [dict get $checks "$name hold fall"]]
  set setup [concat [dict get $checks "$name setup rise"] [dict get $checks "$name setup fall"]]
  if {[lsort -unique $hold] eq "-" && [lsort -unique $setup] ne "-"} {
    puts $table "asynchronous $name"
    foreach key [list "$name setup rise" "$name setup fall"] {
      dict unset checks $key
    }
  }
}
dict for {key values} $checks {
  if {"-" ni $values} {
    puts $table "check $key [join [lmap value $values {format %.3f $value}]]"
  }
}

# Clock to output without derates
unset_timing_derate
set_input_transition 5 $data_inputs
set delays [dict create]
foreach load $loads {
  set_load $load $outputs
  read_spef $spef
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach port $outputs {
      set period [get_property [get_clocks [port_clock $port]] period]
      foreach rf {rise fall} {
        set late [measured [get_property $port slack_max_$rf]]
        set early [measured [get_property $port slack_min_$rf]]
        set name [get_full_name $port]
        dict lappend delays "$name max $rf delay" [expr {$late eq "-" ? "-" : $period - $late}]
        dict lappend delays "$name min $rf delay" [expr {$early eq "-" ? "-" : $early}]
        dict lappend delays "$name max $rf slew" [get_property $port slew_max_$rf]
        dict lappend delays "$name min $rf slew" [get_property $port slew_min_$rf]
      }
    }
  }
}
dict for {key values} $delays {
  if {"-" ni $values} {
    puts $table "output $key [join [lmap value $values {format %.3f $value}]]"
  }
}
close $table

# TIMING VIEW
# The single file is what OpenSTA reads; the early and late files carry the same arcs one side each
exec python3 [file join [file dirname [info script]] views_tables.py] $views/${level}_$corner.model.lib \
  $views/${level}_$corner.arcs $views/${level}_$corner.lib.part $views/${level}_${corner}_early.lib.part \
  $views/${level}_${corner}_late.lib.part
foreach side {_early _late {}} {
  file rename -force $views/${level}_$corner$side.lib.part $views/${level}_$corner$side.lib
}
file rename -force $views/${level}_$corner.clock.part $views/${level}_$corner.clock

# ABSTRACT
# Every layer the partition uses is blocked whole, so the top routes over it on M7 alone
# The whole-layer obstruction also covered the signal pins, which sit on the die edge, so the top's router
# met every pin inside a blockage of its own layer (18,886 violations in its first pass). On the pin layers
# the obstruction stops 0.2 um inside the die edge; only the pins' own stubs lie in that band.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef.part
  set pin_layers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $pin_layers} {
          lappend pin_layers $layer
        }
      }
    }
  }
  set clearance 0.2
  set source [open $views/$level.lef.part]
  set text [read $source]
  close $source
  set obstruction [string range $text [string first "  OBS" $text] end]
  foreach layer $pin_layers {
    set pattern [format {(LAYER %s ;\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)} $layer]
    if {![regexp $pattern $obstruction whole head x1 y1 x2 y2]} {
      error "no obstruction on pin layer $layer in the abstract"
    }
    set clear [format "%s%.3f %.3f %.3f %.3f" $head [expr {$x1 + $clearance}] [expr {$y1 + $clearance}] \
      [expr {$x2 - $clearance}] [expr {$y2 - $clearance}]]
    set obstruction [string map [list $whole $clear] $obstruction]
  }
  set text "[string range $text 0 [expr {[string first "  OBS" $text] - 1}]]$obstruction"
  set lef [open $views/$level.lef.part w]
  puts -nonewline $lef $text
  close $lef
  file rename -force $views/$level.lef.part $views/$level.lef
  puts "Obstruction cleared 0.2 um from the edges on $pin_layers"
}
