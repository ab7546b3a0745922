set level $::env(LEVEL)
set database $::env(HANDOFF_DATABASE)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# CORNERS
# All three corners in one session, so that the reference register is the one nearest the mean at each
define_corners ss tt ff
set corner_libs [dict create ss $::env(SLOW_LIBS) tt $::env(TYPICAL_LIBS) ff $::env(FF_LIBS)]
foreach corner {ss tt ff} {
  set block_libs [string map [list % $corner] $::env(HANDOFF_BLOCK_VIEWS)]
  foreach lib [concat [dict get $corner_libs $corner] $::env(MACRO_LIBS) $block_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $database
set spef [file rootname $database].spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $spef
}

# CONSTRAINTS OF THE MODE
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# REFERENCE REGISTERS
set source [open $::env(SDC)]
set text [read $source]
close $source
set notes {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text] {
  set pin [get_full_name [lindex [at_mean_arrival $clock] 3]]
  set means [lmap corner {ss tt ff} {format "%s %.1f ps" [string toupper $corner] [mean_clock_arrival $clock $corner]}]
  lappend notes "#   $clock: $pin, mean register arrival [join $means {, }]"
  set escaped [string map {[ \\[ ] \\]} $pin]
  set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$escaped}\]\]"] $text]
}

# HAND-OFF CONSTRAINTS
# The helper that the committed constraints source is replaced by the register that it chose on this layout
set replacement [join [concat \
  [list "# Port budgets count from the clock pin of one register, the one nearest its clock's mean register" \
        "# arrival at SS, TT and FF in [file tail $database] (written by flow/scripts/handoff_sdc.tcl):"] \
  [lsort -unique $notes]] "\n"]
set lines {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*source\s+/opt/signoff/sdc.tcl} $line]} {
    lappend lines $replacement
  } else {
    lappend lines $line
  }
}
set text [join $lines "\n"]
if {$::env(HANDOFF_RULES) ne ""} {
  set source [open $::env(HANDOFF_RULES)]
  append text "\n" [read $source]
  close $source
}
if {[regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival} $text]} {
  error "$::env(HANDOFF_SDC) still refers to the sign-off helper"
}
set sdc [open $::env(HANDOFF_SDC).part w]
puts -nonewline $sdc $text
close $sdc
file rename -force $::env(HANDOFF_SDC).part $::env(HANDOFF_SDC)
puts [join $notes "\n"]
