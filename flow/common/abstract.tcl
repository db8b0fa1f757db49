# Views of the lane for the top: an abstract LEF and one timing model for the corner in TIMING_CORNERS.
# Each corner is written in a session of its own, because with several corners loaded the fast model
# gets the slow clock-to-output. The SDC is read without port drivers, because write_timing_model adds
# the driver's delay to every arc.
set ::env(WRITE_TIMING_VIEWS) 1
source flow/common/open.tcl
source flow/$design/clock.tcl
set view_corner [lindex $timing_corners 0]
file mkdir [file dirname $::env(OUT)]
if {$view_corner eq "SS"} {
  set lef [file join [file dirname $::env(OUT)] $design.lef]
  write_abstract_lef -bloat_occupied_layers $lef
}

# CLOCK TREE
# A placed lane gets a trial tree in this session only, because its unbuffered clock nets give tree
# delays of many nanoseconds. A routed lane is read with the parasitics that its final stage extracted.
read_sdc_strict $::env(SDC_FILE)
if {[string match *5_place* $::env(IN)]} {
  set_wire_rc -clock -layer $clock_wire_layer
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
    -sink_clustering_size $clock_sink_cluster -sink_clustering_max_diameter $clock_sink_diameter \
    -apply_ndr $clock_ndr
  detailed_placement
  set ::clock_tree_built 1
  read_sdc_strict $::env(SDC_FILE)
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc_strict $::env(SDC_FILE)
  read_spef [file rootname $::env(IN)].spef
}
set_propagated_clock [all_clocks]

# TIMING MODEL
report_clock_latency > [file rootname $::env(OUT)].latency.txt
write_timing_model -library_name ${design}_$view_corner -cell_name $design $::env(OUT)

# CLOCK ARRIVALS
# The top reads the lane's mean core clock arrival from here to time its trunk to the lane pins.
source flow/common/clock_report.tcl
write_clock_report [file rootname $::env(OUT)].clocks.txt [mean_latencies] $clock_insertion_ps $clock_skew_limit_ps
