source [file join [file dirname [info script]] rsfec_common.sdc]

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# test_mode high: every rsfec_clock_mux passes scan_clk and the reset ports bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]
if {$signoff_session} {
    # scan_en high: every scan flop shifts. Only sign-off holds it, because OpenSTA passes no rising edge
    # through an ASAP7 ICG whose SE is held at 1, and the flow would leave the gated registers unrepaired.
    set_case_analysis 1 [get_ports scan_en]
}

# PORT CELLS
if {$port_drivers} {
    set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

# SCAN CHAINS
set_input_delay {*}$scan_edge -max 4000 [get_ports scan_in*]
set_input_delay {*}$scan_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_edge -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_edge -min 0 [get_ports scan_out*]
if {!$signoff_session} {
    set_input_delay {*}$scan_edge -max 4000 [get_ports scan_en]
    set_input_delay {*}$scan_edge -min 0 [get_ports scan_en]
}

# FUNCTIONAL PORTS
# Held by the tester during shift. Their minimums are those of func, so shift adds no hold buffers.
set_input_delay {*}$scan_edge -max 4000 [get_ports {rx*_data* h2c_in* ring_in*}]
set_input_delay {*}$scan_edge -min 60 [get_ports rx*_data*]
set_input_delay {*}$scan_edge -min 0 [get_ports {h2c_in* ring_in*}]
set_output_delay {*}$scan_edge -max 4000 [get_ports {tx*_data* h2c_out* ring_out*}]
set_output_delay {*}$scan_edge -min 0 [get_ports {tx*_data* h2c_out* ring_out*}]

# RESETS
# The tester holds every reset port inactive while shifting, so a shifted value never resets a domain
# through the test_mode bypass. They are constants in this mode.
set_case_analysis 1 [get_ports {core_rst_n ring_rst_n rx*_rst_n tx*_rst_n}]
