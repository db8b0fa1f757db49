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
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

# SCAN CHAINS
# The top's wiring to a lane's scan ports takes up to 500 ps of the 4.5 ns outside the lane.
set_input_delay {*}$scan_edge -max 4500 [get_ports scan_in*]
# At the top a chain head's data can arrive 120 ps before the scan edge that its lane register sees,
# because each lane's scan_clk pin is padded to the top's mean arrival plus the lane's own tree (flat
# timing of run r015: -90.0 ps of shift hold from the scan_in ports into lane 0's chain heads). The top
# can't repair these paths, since the lane's view clocks no register in shift, so the lane pads them.
set_input_delay {*}$scan_edge -min -120 [get_ports scan_in*]
set_output_delay {*}$scan_edge -max 4500 [get_ports scan_out*]
set_output_delay {*}$scan_edge -min 0 [get_ports scan_out*]
if {!$signoff_session} {
    set_input_delay {*}$scan_edge -max 4500 [get_ports scan_en]
    set_input_delay {*}$scan_edge -min 0 [get_ports scan_en]
}

# FUNCTIONAL PORTS
# Held by the tester during shift. Their minimums are those of func, so shift adds no hold buffers.
set_input_delay {*}$scan_edge -max 4500 [get_ports {rx_data* cd_* cfg_*}]
set_input_delay {*}$scan_edge -min 60 [get_ports rx_data*]
set_input_delay {*}$scan_edge -min 0 [get_ports {cd_* cfg_*}]
set_output_delay {*}$scan_edge -max 4500 [get_ports {cw_* ev_* sts_*}]
set_output_delay {*}$scan_edge -min 0 [get_ports {cw_* ev_* sts_*}]
# The transmit registers take scan_clk without the padding that sits ahead of the transmit multiplexer
# for func, about 200 ps before the mean scan edge. Their outputs are timed from the scan_clk port, as the
# SerDes times them at its pin, so that shift hold puts no delay on a functional output.
set_output_delay -clock scan_clk -max 4500 [get_ports tx_data*]
set_output_delay -clock scan_clk -min 0 [get_ports tx_data*]

# RESETS
# The tester holds every reset port inactive while shifting, so a shifted value never resets a domain
# through the test_mode bypass. They are constants in this mode.
set_case_analysis 1 [get_ports {core_rst_n rx_rst_n tx_rst_n}]
