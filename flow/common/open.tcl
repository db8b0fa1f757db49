source flow/$::env(BLOCK)/setup.tcl
suppress_message STA 1212
set_thread_count $::env(NUM_THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set kit $::env(KIT)

# LIBRARY EXCHANGE FORMAT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt [concat $vt_flavors $repair_vt] {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach cell $macro_cells {
  if {$cell eq "rsfec_lane"} {
    read_lef $::env(BUILD)/rsfec_lane/abstract/rsfec_lane.lef
  } else {
    read_lef $platform/lef/$cell.lef
  }
}

# LIBERTY
# Stages after the clock tree repair at the slow and the fast corner together (TIMING_CORNERS), the
# others see the slow corner alone.
set timing_corners $corner
if {[info exists ::env(TIMING_CORNERS)] && $::env(TIMING_CORNERS) ne ""} {
  set timing_corners $::env(TIMING_CORNERS)
}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
foreach timing_corner $timing_corners {
  set corner_option [expr {[llength $timing_corners] > 1 ? [list -corner $timing_corner] : {}}]
  foreach vt [concat $vt_flavors $repair_vt] {
    foreach lib [lsort [glob $kit/asap7sc7p5t_*_${vt}_${timing_corner}_nldm_*.lib]] {
      read_liberty {*}$corner_option $lib
    }
  }
  foreach cell $macro_cells {
    if {$cell eq "rsfec_lane"} {
      read_liberty {*}$corner_option $::env(BUILD)/rsfec_lane/abstract/rsfec_lane_$timing_corner.lib
    } else {
      read_liberty {*}$corner_option $platform/lib/NLDM/$cell.lib
    }
  }
}

# DESIGN
if {$::env(IN) eq ""} {
  read_verilog $::env(BUILD)/$design/1_synth.v
  link_design $design
} else {
  read_db $::env(IN)
}
source $platform/setRC.tcl
source flow/common/checks.tcl
