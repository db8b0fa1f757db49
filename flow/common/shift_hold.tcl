source flow/common/open.tcl
source flow/$design/clock.tcl
source flow/$design/eco.tcl
set reports [file dirname $::env(OUT)]/reports
set_dont_use $synth_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_wire_rc -clock -layer $clock_wire_layer

# SHIFT MODE
# OpenSTA times one mode a session, so shift gets its own hold repair after the functional one. In shift
# every domain runs on scan_clk through its own tree, and the crossings that func bounds as asynchronous
# become hold paths between trees of different insertion.
set ::clock_tree_built 1
read_sdc_strict sdc/$design.shift.sdc
if {[llength [info procs shift_repair_exceptions]]} {
  shift_repair_exceptions
}
set_propagated_clock [all_clocks]
set parasitics $::env(SHIFT_PARASITICS)
estimate_parasitics -$parasitics

# A level that names its clock multiplexers gets its shift-mode trees balanced before repair, once, on the
# placement estimate after the tree.
if {$parasitics eq "placement" && [info exists shift_tree_muxes]} {
  source flow/common/shift_trees.tcl
  balance_shift_trees $shift_tree_muxes $shift_tree_lead_ps
  estimate_parasitics -$parasitics
}

# HOLD REPAIR
if {$parasitics eq "global_routing"} {
  global_route -start_incremental
}
repair_timing -hold -hold_margin [expr {$hold_margin_ps + $hold_margin_block_ps + $shift_hold_margin_ps}]
detailed_placement
if {$parasitics eq "global_routing"} {
  global_route -end_incremental -congestion_report_file $reports/[file rootname [file tail $::env(OUT)]].incremental.rpt
}

# CHECKS
global_connect
check_placement_strict $reports/[file rootname [file tail $::env(OUT)]]_shift_check_placement.txt
check_supply_pins

# REPORTS
estimate_parasitics -$parasitics
sta::redirect_file_begin $reports/[file rootname [file tail $::env(OUT)]].shift_hold.txt
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 5 -format end
sta::redirect_file_end
write_db $::env(OUT)
