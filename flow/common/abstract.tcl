# Views of the placed lane for the top: an abstract LEF and a timing model at the slow corner. The
# model is written after a trial clock tree in this session only, because the unbuffered clock nets of
# a placed block give tree delays of many nanoseconds. The SDC is read without port drivers, because
# write_timing_model adds the driver's delay to every arc.
set ::env(WRITE_TIMING_VIEWS) 1
source flow/common/open.tcl
source flow/$design/clock.tcl
file mkdir [file dirname $::env(OUT)]
write_abstract_lef -bloat_occupied_layers $::env(OUT)

# TRIAL CLOCK TREE
read_sdc_strict $::env(SDC_FILE)
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -sink_clustering_size $clock_sink_cluster -sink_clustering_max_diameter $clock_sink_diameter \
  -apply_ndr $clock_ndr
detailed_placement

# TIMING MODEL
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_latency > [file rootname $::env(OUT)].latency.txt
write_timing_model -library_name ${design}_$corner -cell_name $design [file rootname $::env(OUT)].lib
