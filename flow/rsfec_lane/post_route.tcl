# TEST MODE NET
# test_mode is a constant in both modes, so no repair buffers its net, and sign-off read 524 ps of slew at
# SS on the transmit reset synchronizer's inputs (run r018). The net is repaired once with the constant
# lifted.
proc before_eco_repair {mode} {
  if {$mode ne "func"} return
  unset_case_analysis [get_ports test_mode]
  repair_design {*}[repair_design_margins]
  set_case_analysis 0 [get_ports test_mode]
  bound_scan_outputs
}

# SCAN OUTPUTS
# The top times each scan output through the lane's view against the specification's 800 ps bound, and the
# view's arc includes the lane's clock insertion, which the top's -ignore_clock_latency can't take off an
# arc: run r026 read -4.3 ps on scan_out[12] of each lane (arc 782.6 ps, of it 380.3 ps from the chain's
# last flop at the lane's pin and about 402 ps of insertion, then 21 ps in the top's output buffer). The
# lane's own bound ignores clock latency, so for the func round it is lowered by the mean core insertion,
# the top's output buffer and 15 ps for chain tails clocked after the mean, and repair speeds up the tails.
set scan_out_bound_ps 800.0
set scan_out_top_ps 36.0
proc bound_scan_outputs {} {
  set insertion [lindex [dict get [mean_latencies] core_clk] 0]
  set bound [expr {$::scan_out_bound_ps - $insertion - $::scan_out_top_ps}]
  set_max_delay $bound -ignore_clock_latency -to [get_ports scan_out*]
  puts [format "ECO scan outputs bounded to %.1f ps from their flops (core insertion %.1f ps)" $bound $insertion]
}

# SHIFT ROUND
# The shift round bounds its hold repair by each endpoint's functional setup slack less this margin
# (flow/common/eco_route.tcl), so that the hold buffers on the transmit data registers' inputs, which the
# functional read path shares, keep func setup (the ECO of run r020 without it: tx_clk setup -111.2 ps).
set shift_repair_func_bound_ps 10
