# Planted fault: the first VDD strap of the database moved 0.5 um across its run, its vias left in place
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set shift [ord::microns_to_dbu 0.5]

set moved ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getWireShapeType] eq "STRIPE"} {
      set vertical [expr {[$box getDY] > [$box getDX]}]
      set dx [expr {$vertical ? $shift : 0}]
      set dy [expr {$vertical ? 0 : $shift}]
      odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] STRIPE
      set moved [format "%s strap at (%d, %d)" [[$box getTechLayer] getName] [$box xMin] [$box yMin]]
      odb::dbSBox_destroy $box
      break
    }
  }
  if {$moved ne ""} {
    break
  }
}
if {$moved eq ""} {
  error "no VDD strap in $::env(SOURCE_DB)"
}
puts "Moved the $moved by 0.5 um"

file mkdir [file dirname $::env(CHECK_DB)]
write_db $::env(CHECK_DB)
