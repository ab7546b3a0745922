set corner $::env(CORNER)
set flat [expr {$::env(PANEL) eq "flat"}]
suppress_msg 1212

# LOAD
# The partition as its netlist (flat) or as its timing view, in one file or as an early and a late file
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
if {$flat} {
  read_verilog $::env(PANEL_NETLIST)
} elseif {[llength $::env(PANEL)] == 2} {
  read_liberty -min [lindex $::env(PANEL) 0]
  read_liberty -max [lindex $::env(PANEL) 1]
} else {
  read_liberty $::env(PANEL)
}
read_verilog $::env(TOP_NETLIST)
link_design bse_top
set panels [lsort [lmap cell [get_cells -filter "ref_name == bse_panel" *] {get_full_name $cell}]]

# The constraints must name their reference registers, as the hand-off constraints do: a reference that each
# session picked for itself would differ between the flat and the view reading
read_sdc $::env(SDC)
read_spef $::env(TOP_SPEF)
if {$flat} {
  foreach panel $panels {
    read_spef -path $panel $::env(PANEL_SPEF)
  }
}
set_propagated_clock [all_clocks]

# PINS
# An input is read at the leaf inputs of its net inside the partition (flat) or at the view's pin, an output
# at the top's inputs on its net
set reading [dict create]
foreach panel $panels {
  foreach hpin [get_pins $panel/*] {
    set port [string range [get_full_name $hpin] [string length $panel/] end]
    set net [get_nets -quiet -of_objects $hpin]
    if {$port eq "clk" || $net eq "" || $net eq "NULL"} {
      continue
    }
    set inside {}
    set outside {}
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_hierarchical] || [get_property $pin direction] ne "input"} {
        continue
      }
      if {[string match "$panel/*" [get_full_name $pin]]} {
        lappend inside $pin
      } else {
        lappend outside $pin
      }
    }
    $pins finish
    set direction [get_property $hpin direction]
    if {$direction eq "input"} {
      set where [expr {$flat ? $inside : [list $hpin]}]
    } else {
      set where $outside
    }
    if {[llength $where]} {
      dict set reading [list $panel $port $direction] [list $hpin $where]
    }
  }
}

# SLACK
# Pin slack with clock reconvergence credit, which can be another path's, then without it, which no path across
# the partition edge earns; the worst path through each pin named in PATH_PINS as a report finds it
proc worst {values} {
  set worst 1e30
  foreach value $values {
    if {$value ne "" && $value ne "INF" && $value < $worst} {
      set worst $value
    }
  }
  return [format %.1f $worst]
}
foreach credit {1 0} {
  sta::set_crpr_enabled $credit
  dict for {key pins} $reading {
    set where [lindex $pins 1]
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend values [worst [lmap pin $where {get_property $pin $property}]]
    }
    puts "PIN$credit $corner [join $key { }] [join $values { }]"
  }
}
sta::set_crpr_enabled 1
dict for {key pins} $reading {
  set selected 0
  foreach pattern $::env(PATH_PINS) {
    if {[string match $pattern [lindex $key 1]]} {
      set selected 1
    }
  }
  if {!$selected} {
    continue
  }
  set values {}
  foreach {path_delay edge} {max rise max fall min rise min fall} {
    set paths [find_timing_paths -path_delay $path_delay -${edge}_through [lindex $pins 0] -group_path_count 1 \
      -endpoint_path_count 1]
    lappend values [worst [lmap path $paths {get_property $path slack}]]
  }
  puts "PATH $corner [join $key { }] [join $values { }]"
}
