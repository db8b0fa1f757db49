source flow/common/open.tcl
read_sdc_strict $::env(SDC_FILE)
set reports [file dirname $::env(OUT)]/reports
set_dont_use [concat $synth_dont_use *_ASAP7_75t_[string map {VT ""} $repair_vt]]
set_routing_layers -signal $min_layer-$max_layer

# SCAN CHAINS
source flow/common/stitch.tcl

# CHANNEL NETS
if {[file exists flow/$design/channel_nets.tcl]} {
  source flow/$design/channel_nets.tcl
}

# PORT BUFFERS
# Every port that switches gets a buffer beside it. buffer_ports leaves out the inputs that the functional
# SDC holds by case analysis, so test_mode and scan_en get theirs by insert_buffer.
set port_buffer BUFx4_ASAP7_75t_L
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
foreach port {test_mode scan_en} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set unit [$block getDbUnitsPerMicron]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer -buffer_name ${port}_port_buffer \
    -net_name ${port}_buffered -location [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}]]
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
if {![info exists repair_design_options]} {
  set repair_design_options {}
}
repair_design {*}$repair_design_options

# A port that every mode holds by case analysis is a constant to repair, which leaves its net behind the
# port buffer (the top's test_mode: 1.85 ns of slew over 600 um in run r022). A level names such ports,
# with the value that the functional SDC gives them, and their nets are repaired once with it lifted
# (flow/common/checks.tcl).
repair_constant_nets {*}$repair_design_options
global_connect

# TIMING REPAIR
if {[info exists repair_setup_at_place] && $repair_setup_at_place} {
  repair_timing -setup -setup_margin 0
  global_connect
}

# DETAILED PLACEMENT
source flow/common/fence_cells.tcl
join_fenced_cells $fence_join_margin
detailed_placement {*}$detail_place_options
optimize_mirroring
detailed_placement {*}$detail_place_options

# CHECKS
check_placement_strict $reports/5_place_check_placement.txt
check_supply_pins
check_macros
# The functional mode holds scan_en low, so the scan path (SI pins and scan outputs) is timed in the
# shift mode only.
check_constrained $reports/5_place_check_setup.txt {scan_out* */SI}

# REPORTS
estimate_parasitics -placement
source flow/common/report.tcl
write_report $reports/5_place

write_db $::env(OUT)
