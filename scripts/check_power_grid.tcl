set level $::env(LEVEL)
set design $::env(CHECK_DB)

# LOAD
if {![file exists $design]} {
  puts "CHECK ${level}_power_grid - - FAIL"
  error "no database $design"
}
read_db $design
set block [ord::get_db_block]

# SUPPLY SHAPES
# Every wire and via of the supply nets and every shape of their pins, one line each, in database units
set shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lappend shapes "$name via [$via getName] [join [$box getViaXY]]"
      } else {
        lappend shapes [format "%s %s %d %d %d %d %s" $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax] [$box getWireShapeType]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [format "%s pin %s %s %d %d %d %d" $name [$bterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set shapes [lsort $shapes]
file mkdir [file dirname $::env(GRID_DUMP)]
set dump [open $::env(GRID_DUMP) w]
puts $dump [join $shapes "\n"]
close $dump
puts "[llength $shapes] supply shapes of $design in $::env(GRID_DUMP)"
if {![llength $shapes]} {
  puts "CHECK ${level}_power_grid - - FAIL"
  error "$design holds no supply shape"
}

# COMPARISON WITH THE START
if {![info exists ::env(GRID_START)]} {
  exit 0
}
set counts [dict create]
set source [open $::env(GRID_START)]
foreach line [split [read $source] "\n"] {
  if {$line ne ""} {
    dict incr counts $line
  }
}
close $source
foreach line $shapes {
  dict incr counts $line -1
}
set missing {}
set added {}
dict for {line count} $counts {
  for {set k 0} {$k < abs($count)} {incr k} {
    if {$count > 0} {
      lappend missing $line
    } else {
      lappend added $line
    }
  }
}
foreach {words list} [list "missing from $design" $missing "not in the start" $added] {
  foreach line [lrange $list 0 9] {
    puts "$words: $line"
  }
}
set differences [expr {[llength $missing] + [llength $added]}]
puts "CHECK ${level}_power_grid $differences 0 [expr {$differences == 0 ? {PASS} : {FAIL}}]"
if {$differences} {
  exit 1
}
