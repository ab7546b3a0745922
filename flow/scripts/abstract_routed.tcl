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

# CONSTRAINTS WITHOUT DRIVING CELLS
# The timing model would count the clock port's driving cell into every arc, so the functional constraints
# are read without their set_driving_cell lines
set source [open $::env(SDC_FUNC)]
set text [read $source]
close $source
set kept {}
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    lappend kept $line
  }
}
set sdc [open $views/$level.views.sdc w]
puts $sdc [join $kept "\n"]
close $sdc
# The port delays refer to the mean register arrival, so the parasitics come first; a load set after them
# is timed wrongly until they are read again
set ::clock_tree_built 1
read_spef $out/eco.spef
read_sdc $views/$level.views.sdc
set_propagated_clock [all_clocks]
read_spef $out/eco.spef

# INSERTION DELAY FROM THE CLOCK PIN
# The top balances its registers against the partition's: the mean register arrival of clk from the clock
# pin, read here with no driving cell, so that the top adds it to the arrival at the pin that its own tree
# gives. The partition's stage reports count from the driving cell that its SDC puts on the port, which at SS
# added 30 ps (P9) and put the top's registers that much late.
set clock_file [open $views/${level}_$corner.clock.part w]
puts $clock_file "# Written by flow/scripts/abstract_routed.tcl from the routed partition, corner $corner"
puts $clock_file [format "insertion_ps %.1f" [mean_clock_arrival clk]]
close $clock_file

# TIMING VIEW
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib.part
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
