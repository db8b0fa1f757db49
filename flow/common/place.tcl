source flow/common/open.tcl
read_sdc_strict $::env(SDC_FILE)
set reports [file dirname $::env(OUT)]/reports
set_dont_use [concat $synth_dont_use *_ASAP7_75t_[string map {VT ""} $repair_vt]]
set_routing_layers -signal $min_layer-$max_layer

# SCAN CHAINS
source flow/common/stitch.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
detailed_placement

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
