source flow/common/open.tcl
read_sdc_strict $::env(SDC_FILE)

# CELL CHOICE
# The repair flavour is held back until timing repair after the clock tree.
set_dont_use [concat $synth_dont_use *_ASAP7_75t_[string map {VT ""} $repair_vt]]
set_routing_layers -signal $min_layer-$max_layer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

write_db $::env(OUT)
