read_db $::env(IN)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc box_text {box} {
  global dbu
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

set handle [open $::env(OUT) w]
puts $handle "design [$block getName]"
puts $handle "die [box_text [$block getDieArea]]"
puts $handle "core [box_text [$block getCoreArea]]"
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $handle "fence [$region getName] [box_text $box]"
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $handle "block [$inst getName] [$master getName] [box_text [$inst getBBox]]"
  } elseif {[$master getType] eq "CORE" && [$inst isPlaced]} {
    puts $handle "cell [box_text [$inst getBBox]]"
  }
}
close $handle
