source [file join [file dirname [info script]] rsfec_common.sdc]

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx${lane}_clk -period 1204.5 [get_ports rx${lane}_clk]
    create_clock -name tx${lane}_clk -period 1204.5 [get_ports tx${lane}_clk]
}
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -setup 36.2 [get_clocks {rx*_clk tx*_clk}]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# test_mode low: every rsfec_clock_mux passes its functional clock and every reset goes through its synchronizer.
set_case_analysis 0 [get_ports test_mode]
# scan_en low: scan flops take functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# PORT CELLS
if {$port_drivers} {
    set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# LANE PORTS
# The lane clocks reach only the lanes, whose views hold their own insertion delay, so these budgets count
# from the clock ports.
set receive_window {60 480}
set transmit_window {0 480}
foreach lane {0 1 2 3} {
    set rx_edge [at_mean_arrival rx${lane}_clk]
    set tx_edge [at_mean_arrival tx${lane}_clk]
    set_input_delay {*}$rx_edge -max [lindex $receive_window 1] [get_ports rx${lane}_data*]
    set_input_delay {*}$rx_edge -min [lindex $receive_window 0] [get_ports rx${lane}_data*]
    set_output_delay {*}$tx_edge -max [lindex $transmit_window 1] [get_ports tx${lane}_data*]
    set_output_delay {*}$tx_edge -min [lindex $transmit_window 0] [get_ports tx${lane}_data*]
}

# HOST-TO-CABLE BUS
set_input_delay {*}$core_edge -max 425 [get_ports h2c_in*]
set_input_delay {*}$core_edge -min 0 [get_ports h2c_in*]
set_output_delay {*}$core_edge -max 425 [get_ports h2c_out*]
set_output_delay {*}$core_edge -min 0 [get_ports h2c_out*]

# REGISTER RING
set_input_delay {*}$ring_edge -max 5000 [get_ports ring_in*]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_edge -max 5000 [get_ports ring_out*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out*]

# LANE BUSES
# cw_, ev_, cd_, cfg_ and sts_ are timed end to end on core_clk through the lane's view. The lane meets
# its 35% of the period against its own mean clock arrival, and the channel between the lane pins and the
# top's registers has the other 65%, skew between the two trees included.

# RESETS
set reset_ports [get_ports {core_rst_n ring_rst_n rx*_rst_n tx*_rst_n}]
# Raw resets are asynchronous and reach only the first flop of a rsfec_reset_sync, here or in a lane, so
# they are bounded like a crossing.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
# The synchronizer's first flop may go metastable, so it needs no hold check.
set_false_path -hold -from $reset_ports

# CROSSINGS
# Between core_clk and ring_clk the ring node hands over configuration and snapshot requests as toggles
# through rsfec_sync, and their data (SPACING, counter snapshots) is held until the toggle is seen.
foreach {launch capture} {ring_clk core_clk core_clk ring_clk} {
    # Bounded below one core period, so each handshake's data settles before its toggle is synchronized.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # A synchronizer's first flop needs no hold check, and the handshake data stays still until acknowledged.
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# SCAN PORTS
# Chains are stitched in layout. Until then the scan ports connect to nothing, and the bounds
# below would match no path.
set scan_loads [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]
if {[llength $scan_loads]} {
    # scan_en is low, so the scan inputs reach the scan flops only at their deselected input.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports scan_in*]
    # No register samples them in this mode.
    set_false_path -hold -from [get_ports scan_in*]
    # The scan outputs carry the last flop of each chain and are read only in shift.
    set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports scan_out*]
    # Nothing outside captures them in this mode.
    set_false_path -hold -to [get_ports scan_out*]
}
