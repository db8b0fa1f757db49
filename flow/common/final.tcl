source flow/common/open.tcl
source flow/$design/clock.tcl
set reports [file dirname $::env(OUT)]/reports
set results [file rootname $::env(OUT)]

# NET NAMES
# Scan stitching and the channel buffers move ports onto new nets, and the nets they leave keep the
# port's name. write_verilog prints such a net as the port and so shorts it to the port's new driver, so
# each is renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL" || [$bterm getNet] eq $net} continue
  set name [$net getName]
  $net rename "[string map {[ _ ] {}} $name]_left"
  puts "NET $name renamed to [$net getName]"
}

# FILL
# Rows take the well type of their cells' flavour, so every flavour's fillers are offered.
set fillers {}
foreach cell $fill_cells {
  foreach flavour {L R SL} {
    lappend fillers [regsub {_[A-Z]+$} $cell _$flavour]
  }
}
filler_placement $fillers
global_connect

# CHECKS
check_placement_strict $reports/9_final_check_placement.txt
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $::env(OUT)

# HAND-OFF VIEWS
# The DEF is the input of the GDS merge.
write_def $results.def
write_verilog -remove_cells [concat $fillers $tap_cell] $results.v
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $results.spef

# REPORTS
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $results.spef
source flow/common/report.tcl
source flow/common/clock_report.tcl
set ::env(CONGESTION) 0
write_report $reports/9_final
write_clock_report $reports/9_final.clocks.txt [mean_latencies] $clock_insertion_ps $clock_skew_limit_ps
