# Planted fault: the first segment of the first routed clock net gets a copy one track across its run
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

set segment ""
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  $paths begin [$net getWire]
  while {$segment eq "" && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [$shape getLength] > 0} {
        set segment [list $net [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        break
      }
    }
  }
  if {$segment ne ""} {
    break
  }
}
if {$segment eq ""} {
  error "no clock wire in $::env(SOURCE_DB)"
}

# The copy runs on the segment's centre line, one pitch of its layer aside
lassign $segment net layer x0 y0 x1 y1
set half [expr {[$layer getWidth] / 2}]
set pitch [$layer getPitch]
set copy [odb::dbWire_create $block]
set encoder [odb::dbWireEncoder]
$encoder begin $copy
$encoder newPath $layer ROUTED
if {$x1 - $x0 >= $y1 - $y0} {
  set y [expr {($y0 + $y1) / 2 + $pitch}]
  $encoder addPoint [expr {$x0 + $half}] $y
  $encoder addPoint [expr {$x1 - $half}] $y
} else {
  set x [expr {($x0 + $x1) / 2 + $pitch}]
  $encoder addPoint $x [expr {$y0 + $half}]
  $encoder addPoint $x [expr {$y1 - $half}]
}
$encoder end
[$net getWire] append $copy
odb::dbWire_destroy $copy
puts "Copied the [$layer getName] segment ($x0, $y0) to ($x1, $y1) of [$net getName] one track over"

file mkdir [file dirname $::env(CHECK_DB)]
write_db $::env(CHECK_DB)
