source [file join [file dirname [info script]] load.tcl]
set corner $::env(VIEW_CORNER)
set views $out/views
file mkdir $views

# ONE CORNER A SESSION
# With several corners loaded, every view takes the slow clock-to-output
set libs [dict get [dict create ss $::env(SLOW_LIBS) tt $::env(TYPICAL_LIBS) ff $::env(FF_LIBS)] $corner]
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $out/eco.odb
set spef $out/eco.spef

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
puts $clock_file "# Written by flow/scripts/abstract_routed.tcl from the routed partition, corner $corner"
puts $clock_file [format "insertion_ps %.1f" [mean_clock_arrival clk]]
close $clock_file

# PORTS, CAPACITANCES AND CLOCK TREE ARCS
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.model.lib

# ARC CHARACTERISATION
# write_timing_model sets its arcs aside the SDC's derates, times them at an ideal input slew, and gives
# each output its late delay only, while the kit's pin capacitance ranges make early delays about 6% shorter
# again. Each arc is therefore measured per port from the clock edge at the ports: the checks with the
# derates applied, over the data and clock slews at the pins, and the clock-to-output delays without derate,
# since the top applies its own to them, early and late apart, over the clock slew and the load.
set clock_port [get_ports clk]
set period [get_property [get_clocks clk] period]
proc measured {value} {
  if {$value eq "INF" || $value eq "" || abs($value) > 1e20} {
    return "-"
  }
  return $value
}
set data_inputs {}
foreach port [all_inputs] {
  if {$port ne $clock_port} {
    lappend data_inputs $port
  }
}
set outputs [all_outputs]
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk $outputs

set data_slews {5 25 50 75 110 160}
set clock_slews {5 20 35 60}
set loads {0.5 1 2 4 8 16 32}
set table [open $views/${level}_$corner.arcs w]
puts $table "axis data_slew $data_slews"
puts $table "axis clock_slew $clock_slews"
puts $table "axis load $loads"

# Setup and hold with derates
set checks [dict create]
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_port
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_inputs
    foreach port $data_inputs {
      foreach rf {rise fall} {
        set late [measured [get_property $port slack_max_$rf]]
        set early [measured [get_property $port slack_min_$rf]]
        dict lappend checks "[get_full_name $port] setup $rf" [expr {$late eq "-" ? "-" : $period - $late}]
        dict lappend checks "[get_full_name $port] hold $rf" [expr {$early eq "-" ? "-" : -$early}]
      }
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
    set_input_transition $clock_slew $clock_port
    foreach port $outputs {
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
exec python3 [file join [file dirname [info script]] views_tables.py] $views/${level}_$corner.model.lib \
  $views/${level}_$corner.arcs $views/${level}_$corner.lib.part
file rename -force $views/${level}_$corner.lib.part $views/${level}_$corner.lib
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
