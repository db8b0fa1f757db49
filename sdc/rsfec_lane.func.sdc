source [file join [file dirname [info script]] rsfec_common.sdc]

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk -period 1204.5 [get_ports rx_clk]
create_clock -name tx_clk -period 1204.5 [get_ports tx_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -setup 36.2 [get_clocks {rx_clk tx_clk}]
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
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set rx_edge [at_mean_arrival rx_clk]
set tx_edge [at_mean_arrival tx_clk]

# RECEIVE DATA
set_input_delay {*}$rx_edge -max 480 [get_ports rx_data*]
set_input_delay {*}$rx_edge -min 60 [get_ports rx_data*]

# TRANSMIT DATA
set_output_delay {*}$tx_edge -max 480 [get_ports tx_data*]
set_output_delay {*}$tx_edge -min 0 [get_ports tx_data*]

# CORE-DOMAIN BUSES
# Registered on both sides. The lane keeps 35% of the core period, the top's channel gets the rest.
set channel_delay [expr {(1.0 - $lane_share) * $core_period}]
set lane_outputs [get_ports {cw_* ev_* sts_*}]
set lane_inputs [get_ports {cd_* cfg_*}]
set_output_delay {*}$core_edge -max $channel_delay $lane_outputs
set_output_delay {*}$core_edge -min 0 $lane_outputs
set_input_delay {*}$core_edge -max $channel_delay $lane_inputs
set_input_delay {*}$core_edge -min 0 $lane_inputs

# RESETS
set reset_ports [get_ports {core_rst_n rx_rst_n tx_rst_n}]
# Raw resets are asynchronous and reach only the first flop of their rsfec_reset_sync, so they are bounded
# like a crossing.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
# The synchronizer's first flop may go metastable, so it needs no hold check.
set_false_path -hold -from $reset_ports

# CROSSINGS
# Paths between core_clk and the lane clocks end in rsfec_sync or rsfec_pulse_sync (Gray pointers, running
# levels, fault toggles) or are elastic-buffer words that a synchronized pointer qualifies.
foreach {launch capture} {rx_clk core_clk core_clk rx_clk core_clk tx_clk tx_clk core_clk} {
    # Bounded below one period of either clock, so a Gray pointer changes by one bit at the capture.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # A synchronizer's first flop needs no hold check, and a buffer word is held until its pointer is seen.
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
