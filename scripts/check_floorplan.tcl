set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# TARGETS
set targets {
  rsfec_lane {utilization 0.52 tolerance 0.04 max_layer M6 supply_layer M6 supply_top M6
              south {rx_* core_clk core_rst_n scan_* test_mode} north {tx_*} east {cw_* ev_* cd_* cfg_* sts_*} west {}}
  rsfec_top  {utilization {} tolerance {} max_layer M7 supply_layer M9 supply_top M9
              south {rx* h2c_out* core_clk {scan_in\[1[6-9]\]} {scan_in\[[2-7][0-9]\]} {scan_out\[1[6-9]\]}
                     {scan_out\[[2-7][0-9]\]}}
              north {tx* h2c_in*} east {}
              west {ring_* scan_clk scan_en {scan_in\[[0-9]\]} {scan_in\[1[0-5]\]} {scan_out\[[0-9]\]}
                    {scan_out\[1[0-5]\]} test_mode core_rst_n}}
}
set target [dict get $targets $block_name]
set tech [ord::get_db_tech]
set layer_limit [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
# The top's supply mesh continues above the signal layers, up to the bumps.
set supply_limit [[$tech findLayer [dict get $target supply_top]] getRoutingLevel]

# ROUTING LAYERS
verdict "flow max layer" [expr {$max_layer eq [dict get $target max_layer]}] "setup $max_layer, target [dict get $target max_layer]"
verdict "flow min layer" [expr {$min_layer eq "M2"}] "setup $min_layer"
verdict "supply pin layer" [expr {$supply_pin_layer eq [dict get $target supply_layer]}] "setup $supply_pin_layer"
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_limit : $layer_limit}]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $limit} {
        lappend high "[$net getName]:[$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_limit : $layer_limit}]
      if {[[$box getTechLayer] getRoutingLevel] > $limit} { lappend high "[$bterm getName]:[[$box getTechLayer] getName]" }
    }
  }
}
verdict "shapes within layers" [expr {[llength $high] == 0}] "[llength $high] above [dict get $target max_layer] [lrange $high 0 2]"

# PIN SIDES
set die [$block getDieArea]
proc pin_side {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
                      west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $best_distance} { set best $side; set best_distance $distance }
  }
  return $best
}
set wrong {}
set unplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} { incr unplaced; continue }
  set side [pin_side $bterm]
  foreach expected {south north east west} {
    foreach pattern [dict get $target $expected] {
      if {[string match $pattern $name]} {
        incr checked
        if {$side ne $expected} { lappend wrong "$name:$side" }
        break
      }
    }
  }
}
verdict "pin sides" [expr {[llength $wrong] == 0 && $unplaced == 0 && $checked > 0}] \
  "$checked checked, [llength $wrong] wrong [lrange $wrong 0 3], $unplaced without a pin"

# MACROS
set macros {}
set cells_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER}} {
    set cells_area [expr {$cells_area + $area}]
  }
}

if {$block_name eq "rsfec_top"} {
  # Delay-line pins face west, into the correction channel, and each stack stands east of its lane.
  set facing {}
  set halo_hits 0
  set rams 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    incr rams
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin_box [$iterm getBBox]
      set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      incr count
    }
    set pin_x [expr {$sum / $count}]
    if {$pin_x > ([$box xMin] + [$box xMax]) / 2.0} { lappend facing "[$inst getName]:east" }
    regexp $macro_name_rule [$inst getName] -> lane bank
    set lane_box [[$block findInst u_lane$lane] getBBox]
    set gap [microns [expr {[$box xMin] - [$lane_box xMax]}]]
    if {$gap < 0 || $gap > $correction_channel + 0.001} { lappend facing "[$inst getName]:gap $gap" }
  }
  verdict "macro orientation" [expr {[llength $facing] == 0 && $rams == 12}] "$rams delay-line macros, wrong: [lrange $facing 0 3]"

  # No standard cell inside a macro's halo.
  set halo [expr {round($macro_halo * $dbu)}]
  set hits {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
      set mbox [$macro getBBox]
      set grow [expr {[[$macro getMaster] getName] eq "fakeregfile_128x64" ? $halo : 0}]
      if {[$box xMax] > [$mbox xMin] - $grow && [$box xMin] < [$mbox xMax] + $grow
          && [$box yMax] > [$mbox yMin] - $grow && [$box yMin] < [$mbox yMax] + $grow} {
        lappend hits "[$inst getName]@[$macro getName]"
      }
    }
  }
  verdict "macro halos" [expr {[llength $hits] == 0}] "$macro_halo um around delay lines, [llength $hits] cells inside [lrange $hits 0 2]"
}

if {$block_name eq "rsfec_top"} {
  # Channels between blocks, from the lanes and the delay-line stacks as placed, at their widest.
  set core [$block getCoreArea]
  set lane_boxes {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend lane_boxes [[$block findInst u_lane$lane] getBBox]
  }
  set widths [list west [microns [expr {[[lindex $lane_boxes 0] xMin] - [$core xMin]}]] \
    south [microns [expr {[[lindex $lane_boxes 0] yMin] - [$core yMin]}]]]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set stack_west {}
    set stack_east {}
    foreach inst $macros {
      if {[regexp $macro_name_rule [$inst getName] -> macro_lane bank] && $macro_lane == $lane} {
        lappend stack_west [[$inst getBBox] xMin]
        lappend stack_east [[$inst getBBox] xMax]
      }
    }
    set next [expr {$lane + 1 < $lanes ? [[lindex $lane_boxes [expr {$lane + 1}]] xMin] : [$core xMax]}]
    lappend widths correction$lane [microns [expr {[tcl::mathfunc::max {*}$stack_west] - [[lindex $lane_boxes $lane] xMax]}]] \
      h2c$lane [microns [expr {$next - [tcl::mathfunc::min {*}$stack_east]}]]
  }
  set wide {}
  foreach {name width} $widths {
    if {$width > $channel_limit + 1e-6 || $width <= 0} { lappend wide [format "%s %.3f" $name $width] }
  }
  verdict "channel widths" [expr {[llength $wide] == 0 && [llength $widths] == 4 + 4 * $lanes}] \
    [format "%d channels, widest %.3f um, limit %.1f um %s" [expr {[llength $widths] / 2}] \
      [tcl::mathfunc::max {*}[dict values $widths]] $channel_limit $wide]

  # Each fenced cell lies inside its fence, and each unit's cells are in a fence named for it: a lane's
  # correction unit, counters and configuration stage in its correction channel, the ring node in the west
  # strip or, for its read path, in the ring read fence.
  set expected [list {west ring_read} {^u_ring_node\.}]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend expected correction$lane "^gen_lane\\\\?\\\[$lane\\\\?\\\]\\."
  }
  set outside {}
  set misplaced {}
  set fenced 0
  set fence_names {}
  foreach region [$block getRegions] {
    if {![string match foot_* [$region getName]]} { lappend fence_names [$region getName] }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set group [$inst getGroup]
    set name [$inst getName]
    set fence [expr {$group eq "NULL" ? "" : [$group getName]}]
    foreach {want pattern} $expected {
      if {[regexp $pattern $name] && $fence ni $want} { lappend misplaced "$name:$fence" }
    }
    if {[regexp {^u_h2c_pipe\.(stage|out_data)\\?\[(\d+)\\?\]} $name -> register bit]
        && $fence ne "h2c[expr {$bit / (544 / $lanes)}]"} {
      lappend misplaced "$name:$fence"
    }
    if {$group eq "NULL"} continue
    incr fenced
    set box [$inst getBBox]
    set fence_box [lindex [[$group getRegion] getBoundaries] 0]
    if {[$box xMin] < [$fence_box xMin] || [$box yMin] < [$fence_box yMin]
        || [$box xMax] > [$fence_box xMax] || [$box yMax] > [$fence_box yMax]} {
      lappend outside "$name:$fence"
    }
  }
  verdict "fences" [expr {[llength $fence_names] == 2 + 2 * $lanes && $fenced > 0 && [llength $outside] == 0 && [llength $misplaced] == 0}] \
    "[llength $fence_names] unit fences, $fenced cells fenced, [llength $outside] outside [lrange $outside 0 2], [llength $misplaced] in a wrong fence [lrange $misplaced 0 2]"
}

if {$block_name eq "rsfec_lane"} {
  # The data buses face the top's delay-line stack: every one of them on the east edge.
  verdict "macro orientation" [expr {[llength $macros] == 0}] "lane holds [llength $macros] macros"
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
set utilization [expr {$cells_area / $core_area}]
if {[dict get $target utilization] ne ""} {
  set goal [dict get $target utilization]
  set tolerance [dict get $target tolerance]
  verdict "utilization" [expr {abs($utilization - $goal) <= $tolerance && abs($target_utilization - $goal) < 1e-6}] \
    [format "%.1f%% placed, target %.0f%% +/- %.0f, setup %.0f%%" [expr {100 * $utilization}] [expr {100 * $goal}] \
      [expr {100 * $tolerance}] [expr {100 * $target_utilization}]]
} else {
  verdict "utilization" 1 [format "%.1f%% placed (no target at this level)" [expr {100 * $utilization}]]
}

# SCAN
set plain {}
set scan {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $cell]} { lappend plain [$inst getName] }
  if {[regexp {^SDFH} $cell]} { lappend scan $inst }
}
verdict "scan flops" [expr {[llength $plain] == 0 && [llength $scan] > 0}] "[llength $scan] scan flops, [llength $plain] plain [lrange $plain 0 2]"

# Each chain runs from scan_in[i] through SI and QN to scan_out[i], in one clock net tree.
proc clock_source {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "port" }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^ICG} $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
}
# Nets reached from a net through repair buffers, the net itself included.
proc buffered_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $nets} { lappend nets $output }
      }
    }
  }
  return $nets
}

# A clock net before the tree has thousands of pins, so each net's source is looked up once.
set clock_sources {}
set chained 0
set problems {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set domains {}
  set last ""
  while {$net ne "NULL"} {
    set next ""
    foreach reached [buffered_nets $net] {
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq ""} break
    incr length
    set last $next
    set clock_net [[$next findITerm CLK] getNet]
    if {![dict exists $clock_sources $clock_net]} {
      dict set clock_sources $clock_net [clock_source $clock_net]
    }
    dict set domains [dict get $clock_sources $clock_net] 1
    set net [[$next findITerm QN] getNet]
    if {$length > 100000} { lappend problems "chain $chain loops"; break }
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {$length == 0 || $net eq "NULL" || $out_net ni [buffered_nets $net]} { lappend problems "chain $chain open after $length" }
  if {$length > $scan_chain_max} { lappend problems "chain $chain has $length flops" }
  if {[dict size $domains] > 1} { lappend problems "chain $chain spans [dict keys $domains]" }
  if {$last ne "" && [string match $scan_sync_first_stage [$last getName]]} { lappend problems "chain $chain ends on [$last getName]" }
  incr chained $length
}
verdict "scan chains" [expr {[llength $problems] == 0 && $chained == [llength $scan]}] \
  "$scan_chains chains, $chained of [llength $scan] flops chained, [lrange $problems 0 3]"

puts "$failures failed"
if {$failures > 0} {
  error "floorplan check failed"
}
