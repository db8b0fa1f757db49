# LIBERTY
suppress_msg 1212
set corner $::env(CHECK_CORNER)
set level $::env(CHECK_LEVEL)
foreach vt {LVT RVT SLVT} {
  set libs [lsort [glob -nocomplain $::env(CHECK_KIT)/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib]]
  if {![llength $libs]} { error "no $vt Liberty at $corner in $::env(CHECK_KIT)" }
  foreach lib $libs { read_liberty $lib }
}
if {$level eq "top"} { read_liberty $::env(CHECK_SRAM_LIB) }

# DESIGN
# At the top the lane's netlist is linked under each rsfec_lane instance, and each bus is looked for
# once per instance.
read_verilog $::env(CHECK_LANE_NETLIST)
if {$level eq "top"} {
  read_verilog $::env(CHECK_TOP_NETLIST)
  link_design rsfec_top
  set lanes [lsort [lmap inst [get_cells -quiet -filter "ref_name == rsfec_lane" *] { get_full_name $inst }]]
  if {![llength $lanes]} { error "rsfec_top holds no rsfec_lane instance" }
  foreach lane $lanes { puts "LANE $lane" }
  set scopes $lanes
} else {
  link_design rsfec_lane
  set lanes {}
  set scopes {lane}
}

proc read_parasitics {} {
  global level lanes
  if {$level eq "top"} {
    read_spef $::env(CHECK_TOP_SPEF)
    foreach lane $lanes { read_spef -path $lane $::env(CHECK_LANE_SPEF) }
  } else {
    read_spef $::env(CHECK_LANE_SPEF)
  }
}
read_parasitics

# CONSTRAINTS
# The SDC sets port loads after its clocks, so the parasitics are read once more afterwards.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# LANE CROSSINGS
# The top's file has no paths between a lane's core and lane clocks, so each lane gets the bounds of
# the lane's own constraints, as in flat timing.
if {$level eq "top"} {
  if {![info exists crossing_bound]} { error "the SDC left no crossing_bound" }
  foreach lane $lanes {
    if {![regexp {(\d+)$} $lane -> index]} { error "no lane number in $lane" }
    foreach {launch capture} [list rx${index}_clk core_clk core_clk rx${index}_clk core_clk tx${index}_clk \
        tx${index}_clk core_clk] {
      set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
      set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}
set_propagated_clock [all_clocks]
read_parasitics

# PARASITICS
# Pins of drivers and loads that the files leave out, for the check of each timed path.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^ +(\S+)$} $line -> pin]} { dict set unannotated [string map {\\ ""} $pin] 1 }
}

# BUS BITS
# Each bus is given as NAME:BUFFER:REGISTER. Its Gray register bits are BUFFER.REGISTER[N]_reg, and each
# must reach the D pin of a synchronizer's first stage, a meta[N]_reg inside the same buffer. Names are
# matched below the scope, so that the lane's own names serve at both levels.
set timed {}
foreach scope $scopes {
  set prefix [expr {$scope eq "lane" ? "" : "$scope/"}]
  set instances {}
  foreach inst [get_cells -quiet "${prefix}*"] {
    set name [get_full_name $inst]
    if {![string equal -length [string length $prefix] $prefix $name]} { error "cell $name lies outside $scope" }
    lappend instances [string range $name [string length $prefix] end] $inst
  }
  if {![llength $instances]} { error "no cell found in $scope" }

  foreach bus $::env(CHECK_BUSES) {
    lassign [split $bus :] bus_name buffer register
    set buffer_pattern [string map {. \\.} $buffer]
    set bits {}
    foreach {name inst} $instances {
      if {[regexp "^${buffer_pattern}\\.${register}\\\\?\\\[(\\d+)\\\\?\\\]_reg\$" $name -> bit]} { dict set bits $bit $inst }
    }
    puts "FOUND $scope $bus_name [dict size $bits] [join [lsort -integer [dict keys $bits]] ,]"

    foreach bit [lsort -integer [dict keys $bits]] {
      set launch [dict get $bits $bit]
      set launch_name [get_full_name $launch]
      set clock_pin [get_pins -of_objects $launch -filter "is_clock==1"]
      set outputs [get_pins -of_objects $launch -filter "direction==output"]
      set captures {}
      foreach end [get_fanout -from $outputs -endpoints_only -flat] {
        if {[get_property $end lib_pin_name] ne "D"} continue
        set end_inst [get_full_name [get_cells -of_objects $end]]
        set end_local [string range $end_inst [string length $prefix] end]
        if {[string equal -length [string length $prefix] $prefix $end_inst]
            && [regexp "^${buffer_pattern}\\.\\w+\\.meta\\\\?\\\[(\\d+)\\\\?\\\]_reg\$" $end_local -> end_bit]} {
          lappend captures $end_bit $end
        }
      }
      if {[llength $captures] != 2} {
        puts "CAPTURE $scope $bus_name $bit $launch_name none [expr {[llength $captures] / 2}]"
        continue
      }
      lassign $captures end_bit end_pin
      set end_name [get_full_name $end_pin]

      # The path end is read at once, because a later timing command frees it. With the crossing's
      # set_max_delay -ignore_clock_latency, its data arrival counts from the launching clock pin.
      set path_end [find_timing_paths -from $clock_pin -to $end_pin -path_delay max]
      if {$path_end eq ""} {
        puts "CAPTURE $scope $bus_name $bit $launch_name $end_name nopath"
        continue
      }
      set bounded [$path_end is_path_delay]
      set arrival [expr {[$path_end data_arrival_time] * 1e12}]
      set slack [expr {[$path_end slack] * 1e12}]
      foreach point [get_property $path_end points] {
        set pin_name [get_full_name [get_property $point pin]]
        if {[dict exists $unannotated $pin_name]} { puts "UNANNOTATED $scope $bus_name $bit $pin_name" }
      }
      puts [format "BIT %s %s %d %s %s %d %d %.2f %.2f" $scope $bus_name $bit $launch_name $end_name $end_bit \
        $bounded $arrival $slack]
      lappend timed $clock_pin $end_pin
    }
  }
}

# PATHS
foreach {clock_pin end_pin} $timed {
  report_checks -from $clock_pin -to $end_pin -path_delay max -format full_clock_expanded -fields {slew capacitance}
}
puts "DONE"
