set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set platform $::env(FLOW_HOME)/platforms/asap7

# CELL AREA
# Each DFFHQN becomes an SDFH of the same drive after the floorplan, so the difference is added here.
set cell_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [$scan_master getWidth] * [$scan_master getHeight] / double($dbu) / $dbu - $area}]
    incr flops
  }
}
set placed_area [expr {($cell_area + $scan_area) * (1.0 + $repair_allowance)}]

# TAP AREA
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width [expr {[$tap_master getWidth] / double($dbu)}]
set row_height [expr {[$tap_master getHeight] / double($dbu)}]
set tap_share [expr {$tap_width / $tap_distance}]
set core_area [expr {$placed_area * (1.0 + $tap_share) / $target_utilization}]

# LANE HEIGHT
# The lane spans the top's height, so its height follows from the top's outline. With columns of
# lane width w and fixed width K, and a fixed height S, lanes * w + K = aspect * (h + S) and w * h = core area.
set top [interp create]
$top eval {source flow/rsfec_top/setup.tcl}
foreach name {lanes west_strip correction_channel macro_halo macro_width h2c_channel south_channel north_margin
              core_margin aspect_target block_grid_x block_grid_y} {
  set top_$name [$top eval set $name]
}
set fixed_width [expr {$top_west_strip + 2 * $top_core_margin
                       + $top_lanes * ($top_correction_channel + $top_macro_width + $top_h2c_channel
                                       + 2 * $core_margin)}]
set fixed_height [expr {$top_south_channel + $top_north_margin + 2 * $top_core_margin + 2 * $core_margin}]
set linear [expr {$top_aspect_target * $fixed_height - $fixed_width}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4.0 * $top_aspect_target * $top_lanes * $core_area))
                       / (2.0 * $top_aspect_target)}]

set die_height [expr {ceil(($core_height + 2 * $core_margin) / $top_block_grid_y) * $top_block_grid_y}]
set core_height [expr {$die_height - 2 * $core_margin}]
# The width goes to the nearest grid step rather than up, since one step is 1.5% of the area and the die has
# its own goal (the specification's 26,300 um2).
set die_width [expr {round(($core_area / $core_height + 2 * $core_margin) / $top_block_grid_x) * $top_block_grid_x}]
puts [format "LANE cells %.1f um2, scan %.1f um2 (%d flops), core %.1f um2, die %.3f x %.3f um" \
  $cell_area $scan_area $flops $core_area $die_width $die_height]

# DIE AND ROWS
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# SOUTH PINS
# Core clock, resets and test pins sit at the west end, where the top's south channel brings them in.
# Receive data is centred under the lane so that each top port lies straight below its pin.
source flow/common/pins.tcl
set m3_pitch 0.036
set m4_pitch 0.048
set test_pins [concat core_clk core_rst_n test_mode scan_clk scan_en [bus_bits scan_in 16] [bus_bits scan_out 16]]
place_pin_row $test_pins south $pin_layer_vertical [expr {$core_margin + 0.009}] [expr {8 * $m3_pitch}]

set receive_pins [concat rx_clk rx_rst_n [bus_bits rx_data 128]]
set receive_pitch [expr {6 * $m3_pitch}]
set receive_start [expr {0.009 + $m3_pitch * round(($die_width - [llength $receive_pins] * $receive_pitch) / 2 / $m3_pitch)}]
place_pin_row $receive_pins south $pin_layer_vertical $receive_start $receive_pitch

# NORTH PINS
set transmit_pins [concat tx_clk tx_rst_n [bus_bits tx_data 128]]
place_pin_row $transmit_pins north $pin_layer_vertical $receive_start $receive_pitch

# EAST PINS
# Word bit k of cw_, ev_ and cd_ faces row k of the delay line: bank k / 64 of the macro stack, at the
# bank's own height. Flags are word bits 160 to 177.
set stack_base [$top eval [list macro_stack_base $die_height]]
set bank_pitch [expr {[$top eval set macro_height] + [$top eval set macro_gap]}]
set bit_pitch [expr {10 * $m4_pitch}]
for {set bit 0} {$bit < 178} {incr bit} {
  if {$bit < 160} {
    set triple [list "cw_data\[$bit\]" "ev_data\[$bit\]" "cd_data\[$bit\]"]
  } else {
    set flag [expr {$bit - 160}]
    set triple [list "cw_flags\[$flag\]" "cd_flags\[$flag\]"]
  }
  set bank [expr {$bit / 64}]
  set y [expr {$stack_base + $bank * $bank_pitch + 0.5 + ($bit % 64) * $bit_pitch + 0.012}]
  place_pin_row $triple east $pin_layer_horizontal $y [expr {3 * $m4_pitch}]
}
set control_pins [concat cw_valid ev_valid ev_invert [bus_bits ev_index 6] cd_valid]
set control_start [expr {$stack_base + 2 * $bank_pitch + 0.5 + 52 * $bit_pitch + 0.012}]
place_pin_row $control_pins east $pin_layer_horizontal $control_start [expr {4 * $m4_pitch}]

# Configuration and status run to the ring node and counters in the top's west strip, over the south channel.
set status_pins [concat [bus_bits cfg_spacing 13] sts_locked sts_event sts_uncorrectable [bus_bits sts_symbols 4] \
  [bus_bits sts_fault 8]]
place_pin_row $status_pins east $pin_layer_horizontal [expr {$core_margin + 0.012}] [expr {4 * $m4_pitch}]
check_all_pins_placed
interp delete $top
