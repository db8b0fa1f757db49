set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo_dbu [expr {round($macro_halo * $dbu)}]

# Each fence is exclusive: its cells stay inside, every other cell stays out.
proc make_fence {name x1 y1 x2 y2} {
  global block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  return [odb::dbGroup_create $region $name]
}

# BOUNDARIES
# Fences start at the lanes' south edge and reach the core's north edge, so the south channel and the
# ends of the macro columns stay open for the top nets and repair buffers.
set lane_boxes {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend lane_boxes [[$block findInst u_lane$lane] getBBox]
}
set stack_boxes {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set x_min {}
  set x_max {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    if {![regexp $macro_name_rule [$inst getName] -> macro_lane bank] || $macro_lane != $lane} continue
    set box [$inst getBBox]
    lappend x_min [$box xMin]
    lappend x_max [$box xMax]
  }
  lappend stack_boxes [list [tcl::mathfunc::min {*}$x_min] [tcl::mathfunc::max {*}$x_max]]
}
set fence_bottom [[lindex $lane_boxes 0] yMin]
set fence_top [$core yMax]

set fences {}
dict set fences west [make_fence west [$core xMin] $fence_bottom [[lindex $lane_boxes 0] xMin] $fence_top]
for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign [lindex $stack_boxes $lane] stack_west stack_east
  set next_west [expr {$lane + 1 < $lanes ? [[lindex $lane_boxes [expr {$lane + 1}]] xMin] : [$core xMax]}]
  dict set fences correction$lane [make_fence correction$lane [[lindex $lane_boxes $lane] xMax] $fence_bottom \
    [expr {$stack_west - $halo_dbu}] $fence_top]
  dict set fences h2c$lane [make_fence h2c$lane [expr {$stack_east + $halo_dbu}] $fence_bottom $next_west $fence_top]
}

# CHANNEL WIDTHS
set widths [list west [expr {[[lindex $lane_boxes 0] xMin] - [$core xMin]}] south [expr {$fence_bottom - [$core yMin]}]]
for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign [lindex $stack_boxes $lane] stack_west stack_east
  set next_west [expr {$lane + 1 < $lanes ? [[lindex $lane_boxes [expr {$lane + 1}]] xMin] : [$core xMax]}]
  lappend widths correction$lane [expr {$stack_west - [[lindex $lane_boxes $lane] xMax]}] h2c$lane [expr {$next_west - $stack_east}]
}
foreach {name width} $widths {
  set microns [expr {$width / double($dbu)}]
  puts [format "CHANNEL %-12s %7.3f um" $name $microns]
  if {$microns > $channel_limit + 1e-6} {
    error "channel $name is $microns um wide, above $channel_limit"
  }
}

# MEMBERS
# The h2c pipe's flops go to the quarter of their bit, its inverters to the fence of the flop they serve.
# The ring node, counters, resets and the ring clock multiplexer share the west strip. The core clock
# multiplexer stays unfenced, because it is put beside its port in the south channel before the tree.
set quarter [expr {544 / $lanes}]
set h2c_loose {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^gen_lane\\?\[(\d+)\\?\]\.u_correct\.} $name -> lane]} {
    [dict get $fences correction$lane] addInst $inst
  } elseif {[regexp {^u_h2c_pipe\.(stage|out_data)\\?\[(\d+)\\?\]} $name -> register bit]} {
    [dict get $fences h2c[expr {$bit / $quarter}]] addInst $inst
  } elseif {[string match u_h2c_pipe.* $name]} {
    lappend h2c_loose $inst
  } elseif {[regexp {^(u_ring_node|gen_lane\\?\[\d+\\?\]\.u_counters|u_core_reset_sync|u_ring_reset_sync|u_ring_clock_mux)\.} $name]} {
    [dict get $fences west] addInst $inst
  }
}
foreach inst $h2c_loose {
  set group NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[[$other getInst] getGroup] ne "NULL"} { set group [[$other getInst] getGroup] }
    }
  }
  if {$group eq "NULL"} {
    error "h2c cell [$inst getName] touches no fenced flop"
  }
  $group addInst $inst
}

# DENSITY
# Each fence must hold its cells, with an allowance for repair, at the placement density.
dict for {name group} $fences {
  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set room [expr {[$box getDX] * [$box getDY] / double($dbu) / $dbu}]
  set density [expr {$area * (1.0 + $fence_repair_allowance) / $room}]
  puts [format "FENCE %-12s %6d cells %8.1f um2 in %8.1f um2, %4.1f%% with repair" $name [llength [$group getInsts]] \
    $area $room [expr {100 * $density}]]
  if {[llength [$group getInsts]] == 0} {
    error "fence $name holds no cells"
  }
  if {$density > $place_density} {
    error "fence $name needs [format %.1f [expr {100 * $density}]]% of its area, above the placement density $place_density"
  }
}
