# Places pins in a row along one edge, on the layer's tracks, from a start coordinate and a pitch.
proc place_pin_row {pins edge layer start pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set depth [expr {4 * $width}]
  set position $start
  foreach pin $pins {
    switch $edge {
      south { set location [list $position [expr {[$die yMin] / double($dbu)}]]; set size [list $width $depth] }
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]]; set size [list $width $depth] }
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $position]; set size [list $depth $width] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $position]; set size [list $depth $width] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

# Bit-ordered names of a bus port, least significant first.
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc check_all_pins_placed {} {
  set loose {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 }
    }
    if {!$placed} { lappend loose [$bterm getName] }
  }
  if {[llength $loose] > 0} {
    error "[llength $loose] pins have no place, first: [lrange $loose 0 4]"
  }
}
