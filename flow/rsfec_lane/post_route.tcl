# TEST MODE NET
# test_mode is a constant in both modes, so no repair buffers its net, and sign-off read 524 ps of slew at
# SS on the transmit reset synchronizer's inputs (run r018). The net is repaired once with the constant
# lifted.
proc before_eco_repair {mode} {
  if {$mode ne "func"} return
  unset_case_analysis [get_ports test_mode]
  repair_design {*}[repair_design_margins]
  set_case_analysis 0 [get_ports test_mode]
}
