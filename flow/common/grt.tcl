source flow/common/open.tcl
source flow/$design/clock.tcl
source flow/$design/eco.tcl
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
free_scan_enable
set_propagated_clock [all_clocks]
set reports [file dirname $::env(OUT)]/reports
set_dont_use $synth_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_wire_rc -clock -layer $clock_wire_layer

# GLOBAL ROUTE
sta::redirect_file_begin $reports/7_grt.groute.txt
global_route -congestion_iterations 50 -congestion_report_file $reports/7_grt.congestion.rpt -verbose
sta::redirect_file_end

# ANTENNAS
# The kit has no antenna rules, so this finds nothing today. It stays for a kit that has them.
repair_antennas
check_antennas

# TIMING REPAIR
# Repair moves and adds cells, so the route is reopened around it.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design {*}[repair_design_margins]
repair_timing -setup -setup_margin $setup_margin_ps -hold -hold_margin [expr {$hold_margin_ps + $hold_margin_block_ps}]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_grt.incremental.rpt

# CHECKS
# Cells added since the grid was built get their supply pins here.
global_connect
check_placement_strict $reports/7_grt_check_placement.txt
check_supply_pins

# REPORTS
estimate_parasitics -global_routing
source flow/common/report.tcl
source flow/common/clock_report.tcl
set ::env(CONGESTION) 0
write_report $reports/7_grt
write_corner_report $reports/7_grt.corners.txt
write_clock_report $reports/7_grt.clocks.txt [mean_latencies] $clock_insertion_ps $clock_skew_limit_ps
write_db $::env(OUT)
