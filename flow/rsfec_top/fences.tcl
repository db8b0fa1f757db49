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

# RING READ PATH
# The ring node answers a read with the snapshot word of one lane's counters, which stand in that lane's
# correction channel. From the west strip, lane 3's words crossed about 560 um of the south channel and up
# to 225 um of each column, and one bit missed the 800 ps crossing bound by 36.5 ps at global route (run
# r019). The ring node's output data registers and the logic in front of them therefore stand in a fence
# of their own in the south channel, halfway between the first and the last correction channel, which
# halves the longest crossing. Everything else there runs on ring_clk (10 ns) from the west ports.
set ring_read_fill 0.35             ;# cell area over the fence's area, before repair

proc is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]
}
set ring_read {}
set queue {}
foreach inst [$block getInsts] {
  if {[regexp {^u_ring_node\.ring_out_data\\?\[\d+\\?\]_reg$} [$inst getName]]} {
    dict set ring_read [$inst getName] $inst
    lappend queue $inst
  }
}
if {[llength $queue] != 32} {
  error "[llength $queue] ring output data registers found, not 32"
}
while {[llength $queue]} {
  set inst [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[is_register [$inst getMaster]] && [[$iterm getMTerm] getName] ne "D"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      set name [$source getName]
      if {![string match u_ring_node.* $name] || [dict exists $ring_read $name]} continue
      if {[[$source getMaster] isBlock] || [is_register [$source getMaster]]} continue
      dict set ring_read $name $source
      lappend queue $source
    }
  }
}
# A cell that also drives logic outside the read path stays in the west strip with that logic (run r020
# trial: the spacing registers' inverter, pulled east, took the cfg_spacing crossing 700 um out and back).
set pruned 1
while {$pruned} {
  set pruned 0
  dict for {name inst} $ring_read {
    if {[is_register [$inst getMaster]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && ![dict exists $ring_read [[$load getInst] getName]]} {
          set pruned 1
        }
      }
      if {[llength [[$iterm getNet] getBTerms]]} {
        set pruned 1
      }
    }
    if {$pruned} {
      dict unset ring_read $name
      break
    }
  }
}
set ring_read_area 0.0
dict for {name inst} $ring_read {
  set master [$inst getMaster]
  set ring_read_area [expr {$ring_read_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set first_correction [expr {([[lindex $lane_boxes 0] xMax] + [lindex $stack_boxes 0 0]) / 2}]
set last_correction [expr {([[lindex $lane_boxes end] xMax] + [lindex $stack_boxes end 0]) / 2}]
set ring_read_middle [expr {($first_correction + $last_correction) / 2}]
set ring_read_top [expr {$fence_bottom - $halo_dbu}]
set ring_read_height [expr {$ring_read_top - [$core yMin]}]
set ring_read_width [expr {max(round(20.0 * $dbu), round($ring_read_area * (1.0 + $fence_repair_allowance) \
  / $ring_read_fill * $dbu * $dbu / $ring_read_height))}]
dict set fences ring_read [make_fence ring_read [expr {$ring_read_middle - $ring_read_width / 2}] [$core yMin] \
  [expr {$ring_read_middle + $ring_read_width / 2}] $ring_read_top]
puts [format "RING READ %d cells, %.1f um2, fence %.2f um wide centred at x %.2f um" [dict size $ring_read] \
  $ring_read_area [expr {$ring_read_width / double($dbu)}] [expr {$ring_read_middle / double($dbu)}]]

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
# Each lane's counters and configuration stage stand in its correction channel beside the lane's status
# pins, so that status events stay local and only the ring's reads and writes cross the die (run r015 read
# -27.8 ps from lane 3's sts_fault into counters in the west strip). The ring node's read path has its
# fence above; the rest of the ring node, the resets and the ring clock multiplexer share the west strip. The core clock multiplexer stays unfenced, because it is put
# beside its port in the south channel before the tree.
set quarter [expr {544 / $lanes}]
set h2c_loose {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^gen_lane\\?\[(\d+)\\?\]\.} $name -> lane]} {
    [dict get $fences correction$lane] addInst $inst
  } elseif {[regexp {^u_h2c_pipe\.(stage|out_data)\\?\[(\d+)\\?\]} $name -> register bit]} {
    [dict get $fences h2c[expr {$bit / $quarter}]] addInst $inst
  } elseif {[string match u_h2c_pipe.* $name]} {
    lappend h2c_loose $inst
  } elseif {[dict exists $ring_read $name]} {
    [dict get $fences ring_read] addInst $inst
  } elseif {[regexp {^(u_ring_node|u_core_reset_sync|u_ring_reset_sync|u_ring_clock_mux)\.} $name]} {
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

# H2C REGISTERS
# The two stages of a quarter of h2c have no logic between them, so the placer can put a bit's pair
# anywhere along the 225 um of its column at equal wire length. It spread them over the column (run r015:
# leaf clock nets of 100 um, 105 slew pins and 62 ps of port skew). Each stage is therefore placed as a
# block of rows before global placement, the first stage at the north end beside h2c_in and the second
# at the south end beside h2c_out, in pin order. The long
# net between them is left to the placement's repair.
# At four registers a row, starting at the fence's end, each block packed 136 flops into 9 um of a 9.7 um
# channel. Detailed routing of run r021's top was still at 10,201 violations after seven passes; a two-pass
# probe on its global route put 80% of the 14,464 violations in the stage blocks and most of the rest in the
# out_data blocks. The flops are not the bulk there: the h2c inputs' hold budget (0 ps from the mean clock
# arrival) takes a chain of about nine hold and input buffers on every stage register's input and one on
# every scan input, and the repair puts them beside their register, so 1,244 such cells stood in the north
# 40 um of lane 3's channel. A denser block (two a row, 16 rows from the end) made it worse. Each block
# therefore takes one register every third row over half of the column, so that a register's chain finds
# room beside it.
set h2c_row_registers 1
set h2c_row_stride 3
set h2c_block_offset 4            ;# rows

proc place_register_block {fence registers from_top} {
  global block
  set box [lindex [[$fence getRegion] getBoundaries] 0]
  set width [[[lindex $registers 0] getMaster] getWidth]

  # Free spans of the fence's rows, taps and end caps taken out.
  set fixed {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set inst_box [$inst getBBox]
    if {[$inst_box xMax] <= [$box xMin] || [$inst_box xMin] >= [$box xMax]} continue
    dict lappend fixed [$inst_box yMin] [list [$inst_box xMin] [$inst_box xMax]]
  }
  set spans {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} continue
    set x1 [expr {max([$row_box xMin], [$box xMin])}]
    set x2 [expr {min([$row_box xMax], [$box xMax])}]
    if {$x2 - $x1 < $width} continue
    set site [[$row getSite] getWidth]
    set taken {}
    if {[dict exists $fixed [$row_box yMin]]} {
      foreach interval [dict get $fixed [$row_box yMin]] {
        lassign $interval taken_min taken_max
        if {$taken_max > $x1 && $taken_min < $x2} {
          lappend taken $interval
        }
      }
    }
    set x [expr {[$row_box xMin] + $site * int(ceil(($x1 - [$row_box xMin]) / double($site)))}]
    set slots {}
    foreach interval [lsort -integer -index 0 $taken] {
      lassign $interval taken_min taken_max
      while {$x + $width <= min($taken_min, $x2)} {
        lappend slots $x
        incr x $width
      }
      if {$x < $taken_max} {
        set x [expr {[$row_box xMin] + $site * int(ceil(($taken_max - [$row_box xMin]) / double($site)))}]
      }
    }
    while {$x + $width <= $x2} {
      lappend slots $x
      incr x $width
    }
    if {[llength $slots]} {
      lappend spans [list [$row_box yMin] [$row getOrient] $slots]
    }
  }
  set spans [lsort -integer -index 0 {*}[expr {$from_top ? "-decreasing" : ""}] $spans]

  # Rows are filled in pin order from the fence's end, with room left between the registers for the
  # inverters, hold buffers and clock leaves beside them.
  global h2c_row_registers h2c_block_offset h2c_row_stride
  set index 0
  set rows 0
  set seen 0
  foreach span [lrange $spans $h2c_block_offset end] {
    lassign $span y orient slots
    if {$index >= [llength $registers]} break
    if {[incr seen] % $h2c_row_stride != 1 % $h2c_row_stride} continue
    incr rows
    set count [expr {min([llength $slots], $h2c_row_registers)}]
    for {set slot 0} {$slot < $count} {incr slot} {
      if {$index >= [llength $registers]} break
      set x [lindex $slots [expr {int(($slot + 0.5) * [llength $slots] / $count)}]]
      set inst [lindex $registers $index]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr index
    }
  }
  if {$index < [llength $registers]} {
    error "[llength $registers] registers don't fit in fence [$fence getName]"
  }
  return $rows
}

set h2c_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_h2c_pipe\.(stage|out_data)\\?\[(\d+)\\?\]_reg$} [$inst getName] -> register bit]} {
    dict set h2c_registers $register $bit $inst
  }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach {register from_top} {stage 1 out_data 0} {
    set registers {}
    for {set bit [expr {$lane * $quarter}]} {$bit < ($lane + 1) * $quarter} {incr bit} {
      if {![dict exists $h2c_registers $register $bit]} {
        error "no register u_h2c_pipe.$register\[$bit\]"
      }
      lappend registers [dict get $h2c_registers $register $bit]
    }
    set rows [place_register_block [dict get $fences h2c$lane] $registers $from_top]
    puts "H2C lane $lane $register: [llength $registers] registers in $rows rows"
  }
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
