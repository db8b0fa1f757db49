source flow/common/open.tcl
read_sdc_strict $::env(SDC_FILE)
set reports [file dirname $::env(OUT)]/reports

# Every endpoint must be constrained before any layout work starts.
check_constrained $reports/2_floorplan_check_setup.txt

# DIE, ROWS, PINS AND MACROS
source flow/$design/floorplan.tcl

# TAPS
# Taps are left a site clear of macros so that short rows beside a stack still get one.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.08 -halo_width_y 1.08

# SCAN FLOPS
source flow/common/scan.tcl

# FENCES
# Made after the scan swap, which recreates every flop and would drop it from its group.
if {[file exists flow/$design/fences.tcl]} {
  source flow/$design/fences.tcl
}

# CHECKS
check_macros
report_design_area
write_db $::env(OUT)
