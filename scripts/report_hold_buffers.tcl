set block [ord::get_db_block]
if {$block eq "NULL"} {
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
}

proc hold_buffer {inst} {
  return [regexp {^(hold|scan_hold)} [$inst getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Where a chain of hold and repair buffers starts
proc chain_source {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] ""]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list none "" ""]
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[hold_buffer $source] || [regexp {^(BUF|HB)} [$master getName]]} {
      set inst $source
      continue
    }
    if {[$master isBlock]} {
      return [list partition [[$driver getMTerm] getName] [$source getName]]
    }
    if {[$master isSequential]} {
      return [list register [$source getName] [$source getName]]
    }
    return [list logic [$source getName] ""]
  }
  return [list none "" ""]
}

# What a chain of buffers feeds, as kinds of load
proc chain_loads {inst} {
  set loads {}
  set nets [list [[$inst findITerm Y] getNet]]
  for {set count 0} {[llength $nets] && $count < 256} {incr count} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      lappend loads [list port [$bterm getName] ""]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[$master isBlock]} {
        lappend loads [list [expr {[string match fakeram* [$master getName]] ? "sram" : "partition"}] \
          [[$iterm getMTerm] getName] [$load getName]]
      } elseif {[$master isSequential]} {
        lappend loads [list register [[$iterm getMTerm] getName] [$load getName]]
      } else {
        lappend loads [list logic [[$iterm getMTerm] getName] [$load getName]]
      }
    }
  }
  return $loads
}

# PATH CLASSES
# Scan first, then the partition boundary, feed-throughs from the ports, the APB side, and the top's own paths
proc path_class {source loads} {
  lassign $source kind name owner
  set sink_kinds {}
  set scan 0
  set apb [expr {[string match apb_* $name] || [string match *u_apb_regs* $owner]}]
  foreach load $loads {
    lassign $load load_kind pin load_name
    lappend sink_kinds $load_kind
    if {$pin eq "SI" || [string match scan_in* $pin] || [string match scan_out* $pin]} {
      set scan 1
    }
    if {[string match *u_apb_regs* $load_name] || [string match apb_* $pin]} {
      set apb 1
    }
  }
  if {$scan || [string match scan_in* $name]} {
    return scan
  }
  if {$kind eq "partition"} {
    return "partition outputs into the top"
  }
  if {"partition" in $sink_kinds} {
    return [expr {$kind eq "port" ? "ports through to partition inputs" : "top into partition inputs"}]
  }
  if {$apb} {
    return "APB"
  }
  if {$kind eq "port" || "port" in $sink_kinds} {
    return "other ports"
  }
  if {"sram" in $sink_kinds} {
    return "top into its SRAMs"
  }
  return "top registers and logic"
}

set counts [dict create]
set areas [dict create]
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} {
    continue
  }
  set class [path_class [chain_source $inst] [chain_loads $inst]]
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr counts $class
  if {![dict exists $areas $class]} {
    dict set areas $class 0.0
  }
  dict set areas $class [expr {[dict get $areas $class] + $area}]
  incr total
  set total_area [expr {$total_area + $area}]
}
puts [format "%-36s %8s %10s" "Path class" "Buffers" "Area um2"]
foreach class [lsort [dict keys $counts]] {
  puts [format "%-36s %8d %10.1f" $class [dict get $counts $class] [dict get $areas $class]]
}
puts [format "%-36s %8d %10.1f" "All" $total $total_area]
