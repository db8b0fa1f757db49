# TIMING REPAIR
# Run r010 lost 28 ps of setup between global and detailed route, so repair before routing keeps 30.
set setup_margin_ps 30
set hold_margin_ps 10
set repair_flavor SLVT
set repair_flavor_max_share 0.35     ;# of all cells
set hold_buffer BUFx2_ASAP7_75t_R

# Hold inside the lane reads 4 to 6 ps worse in flat timing than alone, so the block keeps that margin.
set hold_margin_block_ps 6

# ECO ROUTING
# Nets whose pins moved are unrouted before the incremental route. A rerouted net without an access
# point (DRT-1231) has its wires destroyed and is routed again.
set eco_reroute_limit 3

# SHIFT PATHS
# The functional SDC holds scan_en at 0. Repair after the tree sees it free, so that the scan paths
# between neighbouring flops get hold repair too (sign-off's shift mode checks them on the same trees).
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# Shift-mode hold is repaired in a session of its own after the functional one, to the same margin. A
# further 25 ps for shift alone put a hold buffer on most of the 15,740 scan paths and stopped at the
# buffer limit (RSZ-0060 after 19,409 buffers), so the transmit pointers that routing took to -21.3 ps at
# FF in run r010 are left to the post-route ECO, which times them on the extracted wires.
set shift_hold_margin_ps 0

# The receive data's 60 ps minimum in shift counts from scan_clk's mean arrival, and the receive buffer's
# gated entry registers are clocked up to 85 ps after it at SS; repaired on the estimate with the margin
# above, routing left -3.0 ps on 11 of them (runs r025, r028, r029). The shift repair therefore reads
# that minimum 20 ps lower. rx_clk has 521.8 ps of setup slack in func (run r029), so the delay costs
# nothing there. Sign-off keeps the SDC's 60 ps.
# The chain heads behind scan_in are repaired alike: with the SDC's -120 ps and the same margin, routing
# left -1.4 ps at FF on scan_in[14] (run r033), so the repair reads -140 ps.
proc shift_repair_exceptions {} {
  set edge [at_mean_arrival scan_clk]
  set_input_delay {*}$edge -min 40 [get_ports rx_data*]
  set_input_delay {*}$edge -min -140 [get_ports scan_in*]
  puts "SHIFT REPAIR rx_data minimum read as 40 ps (SDC 60 ps), scan_in as -140 ps (SDC -120 ps)"
}

# Run r010 left 15 pins over the 320 ps slew limit after routing with no margin, and run r033 two
# repeaters of the key-equation start broadcast at 322.4 ps with a 20% margin.
set repair_slew_margin 30
set repair_cap_margin 10
