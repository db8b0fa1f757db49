# TIMING REPAIR
set setup_margin_ps 0
set hold_margin_ps 10
set repair_flavor SLVT
set repair_flavor_max_share 0.35
set hold_buffer BUFx2_ASAP7_75t_R

# Delay-line inputs need about 50 ps of hold at every corner, so room is left beside the macro pins
# for about five buffers an input.
set macro_hold_buffers 5

# ECO ROUTING
set eco_reroute_limit 3

# SHIFT PATHS
# The functional SDC holds scan_en at 0. Repair after the tree sees it free, so that the scan paths
# between neighbouring flops get hold repair too (sign-off's shift mode checks them on the same trees).
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}
