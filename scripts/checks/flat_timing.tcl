# LIBERTY
# The kit's libraries come first, so the session keeps their ps units.
suppress_msg 1212
set corner $::env(CHECK_CORNER)
foreach vt {LVT RVT SLVT} {
  set libs [lsort [glob -nocomplain $::env(CHECK_KIT)/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib]]
  if {![llength $libs]} { error "no $vt Liberty at $corner in $::env(CHECK_KIT)" }
  foreach lib $libs { read_liberty $lib }
}
read_liberty $::env(CHECK_SRAM_LIB)
# With a view the top is timed as sign-off times it, with the lane as one cell.
set view_run [info exists ::env(CHECK_LANE_VIEW)]
if {$view_run} { read_liberty $::env(CHECK_LANE_VIEW) }

# DESIGN
# A view run reads the top's database in openroad, as sign-off does, so that the SDC takes the lanes
# for macros and not for registers when it looks for a clock's mean arrival.
if {$view_run} {
  read_db $::env(CHECK_TOP_DB)
} else {
  read_verilog $::env(CHECK_LANE_NETLIST)
  read_verilog $::env(CHECK_TOP_NETLIST)
  link_design rsfec_top
}
set lanes [lsort [lmap inst [get_cells -quiet -filter "ref_name == rsfec_lane" *] { get_full_name $inst }]]
foreach lane $lanes { puts "LANE $lane" }
if {![llength $lanes]} { error "rsfec_top holds no rsfec_lane instance" }

proc read_parasitics {lanes} {
  read_spef $::env(CHECK_TOP_SPEF)
  if {$::view_run} return
  foreach lane $lanes { read_spef -path $lane $::env(CHECK_LANE_SPEF) }
}
read_parasitics $lanes

# CONSTRAINTS
# The SDC sets port loads after its clocks, so the parasitics are read once more afterwards. The lanes'
# files are read again too, because the top's file alone cuts every net at a lane's pins.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# LANE CROSSINGS
# The lane's own constraints bound its crossings between core_clk and its receive and transmit clocks.
# The top's file has no such paths, so in func each lane's pair of clocks gets the lane's bounds here.
if {$::env(CHECK_MODE) eq "func" && !$view_run} {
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

# LANE CLOCK REFERENCE
# The SerDes times receive and transmit data at its pins against a fixed lane clock insertion, so the
# port budgets count from that insertion after the clock port and not from the built tree's mean arrival.
# A tree later than the reference loses the difference from receive hold and transmit setup.
if {$::env(CHECK_MODE) eq "func"} {
  set reference $::env(CHECK_LANE_CLOCK_PS)
  foreach name {receive_window transmit_window} {
    if {![info exists $name]} { error "the SDC left no $name" }
  }
  lassign $receive_window receive_min receive_max
  lassign $transmit_window transmit_min transmit_max
  foreach lane $lanes {
    regexp {(\d+)$} $lane -> index
    set rx_ports [get_ports rx${index}_data*]
    set tx_ports [get_ports tx${index}_data*]
    if {![llength $rx_ports] || ![llength $tx_ports]} { error "no data ports of lane $index" }
    unset_input_delay $rx_ports
    unset_output_delay $tx_ports
    set_input_delay -clock rx${index}_clk -max [expr {$receive_max + $reference}] $rx_ports
    set_input_delay -clock rx${index}_clk -min [expr {$receive_min + $reference}] $rx_ports
    set_output_delay -clock tx${index}_clk -max [expr {$transmit_max - $reference}] $tx_ports
    set_output_delay -clock tx${index}_clk -min [expr {$transmit_min - $reference}] $tx_ports
  }
  puts "REFERENCE $reference"
}
set_propagated_clock [all_clocks]
read_parasitics $lanes

# PARASITICS
# Pins of drivers and loads that the files leave out, for the check of each group's worst path.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found } $line]} { puts $line }
  if {[regexp {^ +(\S+)$} $line -> pin]} { dict set unannotated [string map {\\ ""} $pin] 1 }
}

# SLACK
# One line per path group (capture clock, path delay and the like). Every value is taken from a path
# end before the next search, because a search frees the path ends of the one before.
proc group_slack {check delay group} {
  global unannotated
  set worst ""
  foreach path_end [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1] {
    set worst [expr {[$path_end slack] * 1e12}]
    foreach point [get_property $path_end points] {
      set pin_name [get_full_name [get_property $point pin]]
      if {[dict exists $unannotated $pin_name]} { puts "UNANNOTATED $check {$group} $pin_name" }
    }
  }
  set total 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 10000000 \
                      -endpoint_path_count 1 -slack_max 0] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    puts [format "SLACK %s {%s} none" $check $group]
  } else {
    puts [format "SLACK %s {%s} %.2f %.2f %d" $check $group $worst $total $failing]
  }
}

set groups [sta::path_group_names]
foreach {check delay} {setup max hold min} {
  foreach group $groups { group_slack $check $delay $group }
}
foreach {check delay} {setup max hold min} {
  report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded
}

# LANE PORTS
# Worst slack of the paths through each lane pin, on the same pins with the view and flat. An input is
# read at the view's pin, or flat at its loads inside the lane, because the top's driver can feed a
# second lane. An output is read at its loads in the top, which the lane pin alone drives.
proc worst_slack {pins side} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { return none }
  return [format %.2f $worst]
}

proc largest_slew {pins} {
  set largest 0.0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $largest} { set largest $slew }
  }
  return [format %.1f $largest]
}

proc leaf_pins {net direction} {
  get_pins -quiet -of_objects $net -filter "is_hierarchical == 0 && direction == $direction"
}

foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    set name [get_full_name $pin]
    set port [string range $name [string length $lane/] end]
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set loads [expr {$view_run ? $pin : [leaf_pins [get_nets $name] input]}]
    } elseif {$direction eq "output"} {
      set loads [leaf_pins [get_nets -of_objects $pin] input]
    } else {
      error "$name is neither an input nor an output"
    }
    puts [format "PORT %s %s %s %d %s %s %s" $lane $port $direction [llength $loads] \
      [worst_slack $loads max] [worst_slack $loads min] [largest_slew $loads]]
  }
}

# PATHS THROUGH LANE PINS
# Only on request (CHECK_PROBE), to look into a difference that the port table shows.
if {[info exists ::env(CHECK_PROBE)]} {
  foreach name $::env(CHECK_PROBE) {
    foreach delay {max min} {
      puts "PROBE $delay $name"
      report_checks -through [get_pins $name] -path_delay $delay -format full_clock_expanded \
        -fields {slew cap input_pin} -digits 2
    }
  }
}

if {$view_run} {
  puts "DONE"
  exit
}

# CLOCK ARRIVAL
# The arrival at a register is taken midway between its early and late arrival, which takes the SDC's
# symmetric derates back out. Only registers on the rising source edge count; any other is listed.
# A macro pin with no output arc (a write clock) takes its edge from its setup check.
proc active_transition {pin} {
  foreach role {"Reg Clk to Q" setup} {
    foreach edge [get_timing_edges -from $pin] {
      if {[$edge role] eq $role} { return [[lindex [$edge timing_arcs] 0] from_edge_name] }
    }
  }
  return ""
}

proc arrival_summary {label clock pins} {
  global transition_of
  set arrivals {}
  set skipped 0
  foreach pin $pins {
    set cell [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
    if {![info exists transition_of($cell)]} { set transition_of($cell) [active_transition $pin] }
    set transition [dict get {rise rise fall fall ^ rise v fall "" ""} $transition_of($cell)]
    if {$transition eq ""} { incr skipped; continue }
    set early [get_property $pin arrival_min_$transition]
    set late [get_property $pin arrival_max_$transition]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      incr skipped
      continue
    }
    lappend arrivals [expr {($early + $late) / 2.0}]
  }
  if {![llength $arrivals]} {
    puts [format "%s %s 0 %d" $label $clock $skipped]
    return
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "%s %s %d %d %.2f %.2f %.2f" $label $clock [llength $arrivals] $skipped $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  arrival_summary CLOCK $clock [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  set falling [llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]
  set latches [llength [all_registers -clock $clock -level_sensitive -clock_pins]]
  puts "OTHER_SINKS $clock $falling $latches"
}
set macro_pins {}
foreach inst [get_cells -quiet -filter "ref_name == $::env(CHECK_SRAM)" *] {
  foreach pin [get_pins -of_objects $inst -filter "is_clock == 1"] {
    foreach clock [get_property $pin clocks] { dict lappend macro_pins [get_name $clock] $pin }
  }
}
dict for {clock pins} $macro_pins { arrival_summary MACRO $clock $pins }
puts "DONE"
