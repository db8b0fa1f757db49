# Buffers from repair and the clock tree join no group, and detailed placement keeps cells without a
# group out of every exclusive fence. Each such cell whose origin lies in a fence joins that fence's
# group, so that it is legalized where it was put and not pushed out of the channel. A cell just beside
# a fence, in a macro halo where no row runs, joins it too.
proc join_fenced_cells {{margin 0}} {
  set block [ord::get_db_block]
  set grow [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
    }
  }
  if {[llength $fences] == 0} {
    return 0
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    foreach extra [list 0 $grow] {
      set found ""
      foreach fence $fences {
        lassign $fence x1 y1 x2 y2 group
        if {$x >= $x1 - $extra && $x < $x2 + $extra && $y >= $y1 - $extra && $y < $y2 + $extra} {
          set found $group
          break
        }
      }
      if {$found ne ""} {
        $found addInst $inst
        incr joined
        break
      }
    }
  }
  puts "FENCES $joined cells joined the fence they lie in"
  return $joined
}
