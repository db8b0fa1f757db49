set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/common/pins.tcl

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Signal pin centre of a master's terminal along one axis, in microns.
proc pin_centre {master name axis} {
  set box [lindex [[lindex [[$master findMTerm $name] getMPins] 0] getGeometry] 0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# OUTLINE
set lane_master [[ord::get_db] findMaster rsfec_lane]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set macro_master [[ord::get_db] findMaster fakeregfile_128x64]
if {abs([$macro_master getWidth] / double($dbu) - $macro_width) > 1e-6
    || abs([$macro_master getHeight] / double($dbu) - $macro_height) > 1e-6} {
  error "fakeregfile_128x64 is not $macro_width x $macro_height um"
}
set column_pitch [snap [expr {$lane_width + $correction_channel + $macro_width + $h2c_channel}] \
  $block_grid_x]
set die_width [snap [expr {2 * $core_margin + $west_strip + $lanes * $column_pitch}] $block_grid_x]
set die_height [snap [expr {2 * $core_margin + $south_channel + $lane_height + $north_margin}] $block_grid_y]
puts [format "TOP lane %.3f x %.3f um, column %.3f um, die %.3f x %.3f um, aspect %.2f" \
  $lane_width $lane_height $column_pitch $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# LANES
# Lanes stand in one row above the south channel, each at the west end of its column.
set lane_y [snap [expr {$core_margin + $south_channel}] $block_grid_y]
set lane_x {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set x [snap [expr {$core_margin + $west_strip + $lane * $column_pitch}] $block_grid_x]
  lappend lane_x $x
  place_macro -macro_name u_lane$lane -location [list $x $lane_y] -orientation R0 -exact
}

# DELAY-LINE MACROS
# The macro's pins are on one vertical edge. The stack east of the correction channel is turned so
# that they face the channel.
set west_facing [expr {[pin_centre $macro_master rdata_out\[0\] x] < $macro_width / 2}]
set macro_orientation [expr {$west_facing ? "R0" : "MY"}]
set stack_base [macro_stack_base $lane_height]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {![regexp $macro_name_rule [$inst getName] -> lane bank]} {
    error "no lane and bank in macro name [$inst getName]"
  }
  set x [snap [expr {[lindex $lane_x $lane] + $lane_width + $correction_channel}] 0.054]
  set y [expr {$lane_y + $stack_base + $bank * ($macro_height + $macro_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macro_orientation -exact
}

# SOUTH AND NORTH PINS
# A lane's receive and transmit ports lie straight below and above the lane's own pins. A quarter of
# h2c enters above the channel east of each stack and leaves below it, on every second M3 track.
set m3_pitch 0.036
set m4_pitch 0.048
for {set lane 0} {$lane < $lanes} {incr lane} {
  set x0 [lindex $lane_x $lane]
  foreach {side prefix edge} {rx rx$lane south tx tx$lane north} {
    set prefix [subst $prefix]
    foreach lane_pin [concat ${side}_clk ${side}_rst_n [bus_bits ${side}_data 128]] {
      set top_pin [string map [list ${side}_ ${prefix}_] $lane_pin]
      place_pin_row [list $top_pin] $edge $pin_layer_vertical [expr {$x0 + [pin_centre $lane_master $lane_pin x]}] 0
    }
  }
}
# A lane's chain ports lie below the lane's own scan pins too. From the west edge the longest of them took
# 450 ps of wire to reach lane 3, after the 630 ps that the lane's view gives from its clock to scan_out.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set x0 [lindex $lane_x $lane]
  for {set chain 0} {$chain < 16} {incr chain} {
    set bit [expr {16 * ($lane + 1) + $chain}]
    foreach name {scan_in scan_out} {
      place_pin_row [list "$name\[$bit\]"] south $pin_layer_vertical \
        [expr {$x0 + [pin_centre $lane_master "$name\[$chain\]" x]}] 0
    }
  }
}

# The core clock enters near the middle of the south edge, below the correction channel of the lane
# west of the middle, so that its trunks reach both ends of the die and the four lane pins.
set clock_lane [expr {$lanes / 2 - 1}]
set clock_x [expr {0.009 + $m3_pitch * round(([lindex $lane_x $clock_lane] + $lane_width + $correction_channel / 2) / $m3_pitch)}]
place_pin_row [list core_clk] south $pin_layer_vertical $clock_x 0

set quarter [expr {544 / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set channel_west [expr {[lindex $lane_x $lane] + $lane_width + $correction_channel + $macro_width}]
  set channel_east [expr {$lane + 1 < $lanes ? [lindex $lane_x [expr {$lane + 1}]] : $die_width - $core_margin}]
  set span [expr {($quarter - 1) * 2 * $m3_pitch}]
  set start [expr {0.009 + $m3_pitch * round(($channel_west + $channel_east - $span) / 2 / $m3_pitch)}]
  set inputs {}
  set outputs {}
  for {set bit [expr {$lane * $quarter}]} {$bit < ($lane + 1) * $quarter} {incr bit} {
    lappend inputs "h2c_in\[$bit\]"
    lappend outputs "h2c_out\[$bit\]"
  }
  place_pin_row $inputs north $pin_layer_vertical $start [expr {2 * $m3_pitch}]
  place_pin_row $outputs south $pin_layer_vertical $start [expr {2 * $m3_pitch}]
}

# WEST PINS
# Clock, reset and test pins enter low, next to the south channel that carries them to the lanes.
set west_pins [concat core_rst_n test_mode scan_clk scan_en [bus_bits scan_in 16] [bus_bits scan_out 16] \
  ring_clk ring_rst_n ring_in_valid ring_in_write ring_in_ack [bus_bits ring_in_addr 16] [bus_bits ring_in_data 32] \
  ring_out_valid ring_out_write ring_out_ack [bus_bits ring_out_addr 16] [bus_bits ring_out_data 32]]
place_pin_row $west_pins west $pin_layer_horizontal [expr {$core_margin + 0.012}] [expr {4 * $m4_pitch}]
check_all_pins_placed
