source [file join [file dirname [info script]] load.tcl]
load_netlist

set block [ord::get_db_block]
set halo $::env(MACRO_HALO)
set channel $::env(PIN_CHANNEL)
set margin $::env(CORE_MARGIN)

# MACROS BY QUERY
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set history [macros_of fakeram_256x128]
set store [macros_of fakeram_256x64]
if {[llength $history] != 1 || [llength $store] != 4} {
  error "expected one fakeram_256x128 and four fakeram_256x64, found [llength $history] and [llength $store]"
}
set macro_width [ord::dbu_to_microns [[[lindex $store 0] getMaster] getWidth]]
set store_height [ord::dbu_to_microns [[[lindex $store 0] getMaster] getHeight]]
set history_height [ord::dbu_to_microns [[[lindex $history 0] getMaster] getHeight]]

# OUTLINE
# The macros stand in one row along the north edge, west to east:
# history (pins east), channel, store 0 (pins west), store 1 (pins east), channel,
# store 2 (pins west), store 3 (pins east), channel. Macros back to back are two halos apart.
set macro_row [expr {5 * $macro_width + 3 * $channel + 4 * $halo}]
# Halos on the north edge and the history macro's west side fall outside the core
set keepout [expr {4 * ($macro_width + 2 * $halo) * ($store_height + $halo) \
                   + ($macro_width + $halo) * ($history_height + $halo)}]
set cell_area [standard_cell_area $::env(SCAN_FLOP_MAP)]
set utilization $::env(UTILIZATION)
set aspect $::env(ASPECT)

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Mirrored copies keep their sites and pins on the top's grid when the width is a multiple of 0.432 um
set core_area [expr {$cell_area / $utilization + $keepout}]
set core_width [expr {max(sqrt($core_area / $aspect), $macro_row + 20.0)}]
set core_height [expr {max($core_area / $core_width, $history_height + $halo + 10.0)}]
set die_width [snap_up [expr {$core_width + 2 * $margin}] $::env(WIDTH_STEP)]
set die_height [snap_up [expr {$core_height + 2 * $margin}] 0.54]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(ROUTING) -clock $::env(CLOCK_ROUTING)

# MACRO ROW
# Macro pins sit on M4 at 0.060 um + k * 0.288 um, so a y on the 0.048 um grid puts them on M4 tracks
set top [expr {$die_height - $margin}]
set x $margin
set plan [list \
  [lindex $history 0] MY $history_height $channel \
  [lindex $store 0]   R0 $store_height   [expr {2 * $halo}] \
  [lindex $store 1]   MY $store_height   $channel \
  [lindex $store 2]   R0 $store_height   [expr {2 * $halo}] \
  [lindex $store 3]   MY $store_height   $channel]
foreach {inst orientation height gap} $plan {
  set y [snap_down [expr {$top - $height}] 0.048]
  place_macro -macro_name [$inst getName] -location [list [snap_up $x 0.054] $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
  set x [expr {$x + $macro_width + $gap}]
}

# ROWS AND TAPS
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# PINS
# North pins gather at the east end, next to the top's centre, the gather reads first;
# south pins serve the ingress at the middle of the edge and scan beside it
proc pins_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach term [$::block getBTerms] {
      if {[string match $pattern [$term getName]]} {
        lappend matched [$term getName]
      }
    }
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

set pin_pitch 0.144
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
proc pin_group {edge start direction patterns} {
  global pin_pitch
  set names [pins_matching $patterns]
  set length [expr {[llength $names] * $pin_pitch + 1.0}]
  set end [expr {$start + $direction * $length}]
  set low [expr {min($start, $end)}]
  set high [expr {max($start, $end)}]
  set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $low $high] -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
  return $end
}

set x [expr {$die_width - $margin - 1.0}]
set x [pin_group top $x -1 {rd_data* rd_addr* rd_valid}]
set x [pin_group top $x -1 {nrg_ready nrg_valid nrg_head nrg_data*}]
set x [pin_group top $x -1 {buf_release err_*}]
set x [pin_group top $x -1 {clk rst_n}]
pin_group top $x -1 {sym_valid sym_written* sym_data*}

pin_group bottom [expr {$die_width / 2 - 6.0}] 1 {ing_valid ing_ready ing_first ing_slot* ing_symbol* ing_data*}
pin_group bottom [expr {$die_width / 2 - 8.0}] -1 {scan_en scan_in* scan_out*}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096 -corner_avoidance 2.0

# REPORT
set rows [row_area]
set report [open $out/reports/floorplan.txt w]
puts $report [format "die_um          %.3f x %.3f" $die_width $die_height]
puts $report [format "cell_area_um2   %.1f (flops at scan-flop area)" $cell_area]
puts $report [format "row_area_um2    %.1f" $rows]
puts $report [format "utilization     %.3f (target %.3f)" [expr {$cell_area / $rows}] $utilization]
foreach inst [concat $history $store] {
  lassign [$inst getLocation] x y
  puts $report [format "macro %-40s %-16s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $report

save_checkpoint 2_floorplan
