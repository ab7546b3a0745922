set level $::env(LEVEL)
set design $::env(CHECK_DB)

# LOAD
if {![file exists $design]} {
  puts "CHECK ${level}_clock_wires - - FAIL"
  error "no database $design"
}
read_db $design
set block [ord::get_db_block]

# CLOCK WIRING
# One line for each path of each clock net's wire as the database encodes it: layers, points, vias, patches,
# pin connections and rules, by name and in database units. The path iterator leaves patches out, so their
# offsets are read from the raw encoding (an opcode of 14 and three operands each).
set raw_rect 14
set operand 11
set decoder [odb::dbWireDecoder]
set lines {}
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr nets
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend lines "$name no wire"
    continue
  }
  set rects {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == $raw_rect} {
      set offsets [$wire getData $index]
      for {set next 1} {$next <= 3} {incr next} {
        if {([$wire getOpcode [expr {$index + $next}]] & 0x1f) != $operand} {
          error "$name: patch at $index of its wire without three operands"
        }
        lappend offsets [$wire getData [expr {$index + $next}]]
      }
      lappend rects $offsets
    }
  }
  $decoder begin $wire
  set path ""
  set count 0
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode {
      0 - 1 - 2 - 3 {
        if {$path ne ""} {
          lappend lines "$name $count$path"
        }
        incr count
        set kind [lindex {path junction short virtual} $opcode]
        set path " $kind [[$decoder getLayer] getName] [$decoder getWireType]"
        if {$opcode != 0} {
          append path " from [$decoder getJunctionValue]"
        }
      }
      4 {
        append path " ([join [$decoder getPoint]])"
      }
      5 {
        append path " ([join [$decoder getPoint_ext]])"
      }
      6 {
        append path " via [[$decoder getVia] getName]"
      }
      7 {
        append path " via [[$decoder getTechVia] getName]"
      }
      8 {
        if {![llength $rects]} {
          error "$name: more patches decoded than encoded"
        }
        append path " patch ([join [lindex $rects 0]])"
        set rects [lrange $rects 1 end]
      }
      9 {
        set iterm [$decoder getITerm]
        append path " pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      10 {
        append path " port [[$decoder getBTerm] getName]"
      }
      11 {
        append path " rule [[[$decoder getRule] getNonDefaultRule] getName]"
      }
      12 {
        break
      }
      default {
        error "$name: opcode $opcode of its wire is not read by this check"
      }
    }
  }
  if {$path ne ""} {
    lappend lines "$name $count$path"
  }
}
set lines [lsort $lines]
file mkdir [file dirname $::env(CLOCK_WIRE_DUMP)]
set dump [open $::env(CLOCK_WIRE_DUMP) w]
puts $dump [join $lines "\n"]
close $dump
puts "[llength $lines] wire paths of $nets clock nets of $design in $::env(CLOCK_WIRE_DUMP)"
if {![llength $lines]} {
  puts "CHECK ${level}_clock_wires - - FAIL"
  error "$design holds no clock wire"
}

# COMPARISON WITH THE START
if {![info exists ::env(CLOCK_WIRE_START)]} {
  exit 0
}
set counts [dict create]
set source [open $::env(CLOCK_WIRE_START)]
foreach line [split [read $source] "\n"] {
  if {$line ne ""} {
    dict incr counts $line
  }
}
close $source
foreach line $lines {
  dict incr counts $line -1
}
set changed [dict create]
set shown 0
dict for {line count} $counts {
  if {$count == 0} {
    continue
  }
  dict set changed [lindex $line 0] 1
  if {$shown < 10} {
    puts "[expr {$count > 0 ? "missing from $design" : "not in the start"}]: $line"
    incr shown
  }
}
set differences [dict size $changed]
puts "[expr {$nets - $differences}] of $nets clock nets keep their wires, $differences changed"
puts "CHECK ${level}_clock_wires $differences 0 [expr {$differences == 0 ? {PASS} : {FAIL}}]"
if {$differences} {
  exit 1
}
