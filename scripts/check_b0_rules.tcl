set level $::env(LEVEL)
set mode $::env(CHECK_MODE)
set design $::env(CHECK_DB)
set failures 0

proc check {name value limit ok} {
  puts "CHECK $name $value $limit [expr {$ok ? {PASS} : {FAIL}}]"
  if {!$ok} {
    incr ::failures
  }
}

# LOAD
# One mode at SS, with the constraints that the level's sign-off configuration gives the mode
suppress_message STA 1212
foreach path [concat $design $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
  if {![file exists $path]} {
    puts "CHECK ${level}_${mode}_hold_uncertainty - - FAIL"
    puts "CHECK ${level}_${mode}_data_slew - - FAIL"
    error "no file $path"
  }
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $design
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# HOLD UNCERTAINTY
# Every clock's hold uncertainty as the constraints leave it, read back from the timer's own SDC
set written $::env(CHECK_OUT)/${level}_${mode}.sdc
file mkdir [file dirname $written]
write_sdc -no_timestamp $written
set uncertainty [dict create]
set source [open $written]
foreach line [split [read $source] "\n"] {
  if {[regexp {^set_clock_uncertainty -hold (\S+) (.+)$} $line whole value clocks]} {
    foreach clock [get_clocks [string trim $clocks "{}"]] {
      dict set uncertainty [get_name $clock] $value
    }
  }
}
close $source
set least 1e9
foreach clock [all_clocks] {
  set name [get_name $clock]
  set value [expr {[dict exists $uncertainty $name] ? [dict get $uncertainty $name] : 0.0}]
  puts [format "Clock %s: hold uncertainty %.1f ps" $name $value]
  set least [expr {min($least, $value)}]
}
check ${level}_${mode}_hold_uncertainty [format %.1f $least] 10.0 [expr {$least >= 10.0}]

# DATA-NET SLEW AT SS
# A data net is a signal net that reaches no register or macro clock pin; the clock tree keeps its A0 limit
set clock_nets [dict create]
foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock == 1"] {
  dict set clock_nets [get_full_name [get_nets -of_objects $pin]] 1
}
set worst 0.0
set slow {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $clock_nets [$net getName]]} {
    continue
  }
  set slew 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin]} {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  set worst [expr {max($worst, $slew)}]
  if {$slew > 110.0} {
    lappend slow [list $slew [$net getName]]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $slow] 0 9] {
  puts [format "Data net %s: %.1f ps" [lindex $entry 1] [lindex $entry 0]]
}
puts "[llength $slow] data nets over 110 ps"
check ${level}_${mode}_data_slew [format %.1f $worst] 110.0 [expr {$worst <= 110.0}]

if {$failures} {
  exit 1
}
