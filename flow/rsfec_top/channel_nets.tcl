# The lane abstracts block M2 to M6, and M7 runs north to south only, so a net between two columns
# can only cross in the south channel. The router searches close to a net's bounding box, so a net
# whose pins all lie above the channel crosses the lanes and overflows. Every net that spans columns
# gets a buffer at the foot of each channel it serves, in the foot fence just inside the south channel,
# and the feet are joined along the channel. Buffers outside the fences were placed by global placement
# on straight lines over the lanes, so they are removed first, and repair_design buffers the planned nets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set foot_master [[ord::get_db] findMaster $channel_buffer_cell]
set lane_bottom [[[$block findInst u_lane0] getBBox] yMin]

# CHANNELS
# Each channel is an x span with its column: the west strip, then per lane the lane itself, its correction
# channel (the lane's east edge and the macro pins included) and its h2c channel.
set die [$block getDieArea]
set channels [list west [$die xMin] [[[$block findInst u_lane0] getBBox] xMin] west]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set lane_box [[$block findInst u_lane$lane] getBBox]
  set stack_west {}
  set stack_east {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $macro_name_rule [$inst getName] -> macro_lane bank] && $macro_lane == $lane} {
      lappend stack_west [[$inst getBBox] xMin]
      lappend stack_east [[$inst getBBox] xMax]
    }
  }
  set stack_middle [expr {([tcl::mathfunc::min {*}$stack_west] + [tcl::mathfunc::max {*}$stack_east]) / 2}]
  set next [expr {$lane + 1 < $lanes ? [[[$block findInst u_lane[expr {$lane + 1}]] getBBox] xMin] : [$die xMax] + 1}]
  lappend channels lane$lane [$lane_box xMin] [expr {[$lane_box xMax] - 1}] column$lane
  lappend channels correction$lane [expr {[$lane_box xMax] - 1}] $stack_middle column$lane
  lappend channels h2c$lane $stack_middle $next column$lane
}

# Every pin has a column by its x. A pin in the south channel or on a lane's edge needs no foot, so its
# channel is empty. A lane's east-edge pins lie in its correction channel.
proc place_of {x y} {
  global channels lane_bottom
  foreach {name x1 x2 column} $channels {
    if {$x >= $x1 && $x < $x2} {
      return [list [expr {$y <= $lane_bottom || [string match lane* $name] ? "" : $name}] $column]
    }
  }
  error "no channel at x [expr {$x / 1000.0}] um"
}

proc term_location {term} {
  if {[string match *dbBTerm* $term]} {
    set box [[lindex [$term getBPins] 0] getBBox]
  } else {
    set box [$term getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A fenced cell is in its fence's channel. Ports and block pins go by their place. Cells outside every
# fence are left where the placer puts them.
proc term_place {term} {
  if {[string match *dbITerm* $term]} {
    set inst [$term getInst]
    if {![[$inst getMaster] isBlock]} {
      set group [$inst getGroup]
      if {$group eq "NULL"} {
        return ""
      }
      set name [$group getName]
      if {[regexp {^(correction|h2c)(\d+)$} $name -> kind lane]} {
        return [list $name column$lane]
      }
      # The ring read fence lies in the south channel itself, so its cells need no foot.
      if {$name eq "ring_read"} {
        return [place_of {*}[term_location $term]]
      }
      return [list $name $name]
    }
  }
  return [place_of {*}[term_location $term]]
}

proc signal_terms {net} {
  set terms [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { lappend terms $iterm }
  }
  return $terms
}

# Clock nets are left to the tree builder.
set clock_nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK rclk wclk core_clk rx_clk tx_clk scan_clk} && [$iterm getNet] ne "NULL"} {
      dict set clock_nets [[$iterm getNet] getName] 1
    }
  }
}

# FOOT FENCES
# A fence in the south channel below each channel, as wide as the channel, holds its feet. The fences
# are made here, after global placement, which cannot place a fence that has no cells yet.
set foot_groups {}
set foot_top [expr {$lane_bottom - round($macro_halo * $dbu)}]
set foot_bottom [expr {$foot_top - round($channel_foot_height * $dbu)}]
foreach {name x1 x2 column} $channels {
  if {[string match lane* $name]} continue
  set left [expr {$name eq "west" ? [$core xMin] : [string match correction* $name] ? $x1 + 1 : $x1}]
  set right [expr {min($x2, [$core xMax])}]
  set region [odb::dbRegion_create $block foot_$name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $foot_bottom $right $foot_top
  dict set foot_groups $name [odb::dbGroup_create $region foot_$name]
}

proc make_foot {channel input output} {
  global block foot_master foot_groups count
  set foot [odb::dbInst_create $block $foot_master channel_buffer_$count]
  [$foot findITerm A] connect $input
  [$foot findITerm Y] connect $output
  set group [dict get $foot_groups $channel]
  $group addInst $foot
  set box [lindex [[$group getRegion] getBoundaries] 0]
  $foot setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $foot setPlacementStatus PLACED
  incr count
}

# UNFENCED BUFFERS
set loose {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && [regexp {^BUF} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose] > 0} {
  remove_buffers {*}$loose
}

# FEET
set count 0
set spanned 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL RESET SCAN TIEOFF} || [dict exists $clock_nets [$net getName]]} continue
  set groups {}
  set columns {}
  set driver_channel ""
  set local {}
  foreach term [signal_terms $net] {
    set place [term_place $term]
    if {$place eq ""} continue
    lassign $place channel column
    dict set columns $column 1
    if {$channel eq ""} {
      lappend local $term
      continue
    }
    set drives [expr {[string match *dbBTerm* $term] ? [$term getIoType] eq "INPUT" : [$term isOutputSignal]}]
    if {$drives} {
      set driver_channel $channel
    } else {
      dict lappend groups $channel $term
    }
  }
  if {[dict size $columns] < 2} continue
  incr spanned

  # The driver's own channel gets a foot that drives the trunk in the south channel, and every other
  # channel with loads gets a foot that the trunk drives.
  set trunk $net
  if {$driver_channel ne ""} {
    set trunk [odb::dbNet_create $block channel_net_$count]
    foreach term $local {
      $term disconnect
      $term connect $trunk
    }
    make_foot $driver_channel $net $trunk
  }
  dict for {channel terms} $groups {
    if {$channel eq $driver_channel} continue
    set branch [odb::dbNet_create $block channel_net_$count]
    foreach term $terms {
      $term disconnect
      $term connect $branch
    }
    make_foot $channel $trunk $branch
  }
}
puts "CHANNELS [llength $loose] buffers removed, $spanned nets span columns, $count buffers at the channel feet"

# High-fanout nets among them, such as the counters' snapshot enable, would get chains for slew. With a
# fanout limit, repair_design rebuilds them as trees of clustered loads.
set_max_fanout $channel_max_fanout [current_design]

# TRANSMIT OUTPUT PADDING
# In shift the lanes' transmit registers take scan_clk about 190 ps (SS) and 65 ps (FF) before the
# registers at the mean arrival of the whole die, the reference of the transmit ports' shift budgets,
# because the lane keeps them 40 ps or more ahead of its core registers for the transmit buffer's reads.
# The lane's view does not time the transmit outputs in shift, so each gets two delay cells beside its
# port. They go in as the slowest pair, and before each setup repair at the tree and the global route
# each port keeps the slowest pair that its func setup allows (fit_transmit_padding, eco.tcl).
set transmit_padding_cell HB4xp67_ASAP7_75t_R
set transmit_padding_stages 2
set padding_row_height 0.27
set padded 0
foreach bterm [$block getBTerms] {
  if {![regexp {^tx[0-9]+_data\[[0-9]+\]$} [$bterm getName]]} continue
  lassign [term_location $bterm] port_x port_y
  for {set stage 0} {$stage < $transmit_padding_stages} {incr stage} {
    set y [expr {$port_y / double($dbu) - (3 + 2 * ($transmit_padding_stages - $stage)) * $padding_row_height}]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $transmit_padding_cell \
      -buffer_name transmit_padding -net_name transmit_padded -location [list [expr {$port_x / double($dbu)}] $y]
  }
  incr padded
}
if {$padded != 128 * $lanes} {
  error "transmit output padding: $padded ports padded, [expr {128 * $lanes}] expected"
}
puts "TRANSMIT PADDING $padded outputs, $transmit_padding_stages x $transmit_padding_cell"
