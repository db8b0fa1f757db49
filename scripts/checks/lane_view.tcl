# LIBERTY
suppress_msg 1212
if {[info commands set_thread_count] ne ""} { set_thread_count $::env(CHECK_THREADS) }
set corner $::env(CHECK_CORNER)
foreach vt {LVT RVT SLVT} {
  set libs [lsort [glob -nocomplain $::env(CHECK_KIT)/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib]]
  if {![llength $libs]} { error "no $vt Liberty at $corner in $::env(CHECK_KIT)" }
  foreach lib $libs { read_liberty $lib }
}
set side $::env(CHECK_SIDE)

# DESIGN
# The view is timed as the top times it, as one cell under a wrapper whose ports carry the lane's names,
# so that the lane's own constraints apply to both sides unchanged.
if {$side eq "netlist"} {
  read_db $::env(CHECK_DB)
} elseif {$side eq "view"} {
  read_liberty $::env(CHECK_VIEW)
  set cells [get_lib_cells -quiet */rsfec_lane]
  if {[llength $cells] != 1} { error "$::env(CHECK_VIEW) holds [llength $cells] cells named rsfec_lane, not one" }
  set ports {}
  set connections {}
  set iterator [[lindex $cells 0] liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set name [get_name $port]
    if {[$port is_bus_bit] || [$port is_pwr_gnd]} continue
    set direction [get_property $port direction]
    if {$direction ni {input output}} { error "view pin $name is $direction" }
    set range ""
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [get_name [$members next]] -> bit
        lappend bits $bit
      }
      $members finish
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend ports "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  $iterator finish
  set wrapper [file join $::env(CHECK_WORK) rsfec_lane_wrapper.v]
  set file [open $wrapper w]
  puts $file "module rsfec_lane_wrapper ([join [lmap line $ports { lindex [string trimright $line ";"] end }] {, }]);"
  puts $file [join $ports "\n"]
  puts $file "  rsfec_lane u_lane ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design rsfec_lane_wrapper
} else {
  error "CHECK_SIDE is $side, neither netlist nor view"
}

# CONSTRAINTS
# The lane's own file without port drivers, as abstract.tcl reads it. No tree is declared, so that every
# port delay is set without a reference pin and can be taken off below. Clocks start ideal at the lane's
# pins and propagate inside, which is the convention of the view's arcs.
set ::env(WRITE_TIMING_VIEWS) 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {$side eq "netlist"} {
  read_spef $::env(CHECK_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]

  # Tree dummies and unused inputs drive nothing, so only a driver with loads counts.
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found } $line]} { puts $line }
    if {![regexp {^ +(\S+)$} $line -> name]} continue
    set name [string map {\\ ""} $name]
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      puts "UNANNOTATED $name"
    }
  }
}

# PORT DELAYS
# Only the port delays are taken off here. The derates stay, because flat timing derates the lane's own
# data path and clock tree while the top derates only the view's delay arcs and never its setup and hold
# arcs. A view whose setup and hold come straight from write_timing_model, which leaves the derates out,
# therefore reads optimistic by 5% of the lane's data delay and clock latency. The output load stays, as
# both sides see it.
foreach clock [all_clocks] {
  foreach edge {{} -clock_fall} {
    unset_input_delay -clock $clock {*}$edge [all_inputs]
    unset_output_delay -clock $clock {*}$edge [all_outputs]
  }
}

# PORT CAPACITANCE
# A view from another layout or without its parasitics shows first in its input pins' capacitance.
foreach port [lsort [lmap port [all_inputs] { get_full_name $port }]] {
  set net [get_nets -quiet $port]
  if {![llength $net]} { puts "CAP $port none"; continue }
  puts [format "CAP %s %.4f" $port [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]]
}

proc in_ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

# CLOCK TO OUTPUT
# Latest and earliest arrival at each output per launching clock edge, less the edge's time. Inputs carry no
# delay yet, so every arrival here is launched inside the lane. A view with one arc from a clock pin to an
# output gives the top the latest arrival for the earliest too, and so misses the netlist's spread between
# late and early analysis (Liberty's pin capacitance ranges among it).
proc clock_to_output {label} {
  sta::worst_slack_cmd max
  foreach port [lsort [lmap port [all_outputs] { get_full_name $port }]] {
    set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
    set found {}
    foreach transition {rise fall} {
      foreach extreme {min max} {
        set paths [$vertex path_iterator $transition $extreme]
        while {[$paths has_next]} {
          set path [$paths next]
          set tag [$path tag]
          if {[string match "*(clock *" $tag]} continue
          if {![regexp {^\d+ \S+ [\^v](min|max) (\S+) ([\^v]) } $tag -> mark clock edge]} {
            error "unparsed path tag at $port: $tag"
          }
          set clock_edge [expr {$edge eq "^" ? "rise" : "fall"}]
          set delay [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}]
          set key [list $extreme $clock $clock_edge]
          if {![dict exists $found $key]} {
            dict set found $key $delay
          } else {
            dict set found $key [tcl::mathfunc::$extreme $delay [dict get $found $key]]
          }
        }
        $paths finish
      }
    }
    dict for {key delay} $found {
      lassign $key extreme clock clock_edge
      puts "ARC $label $port - clock_to_output_$extreme $clock $clock_edge [in_ps $delay]"
    }
  }
}

# SETUP AND HOLD
# Each input in turn arrives at time zero on no clock, as in write_timing_model, and every check it
# reaches gives the view's quantity: data arrival less capture clock latency plus the check's margin for
# setup, the reverse for hold. The largest over the checks is kept for each clock edge. The inputs switch
# in zero time here and in the view, whose arcs are scalars. The slew that the top drives into a lane pin,
# the other cause of the cfg_ difference, is seen by flat timing alone.
proc input_checks {label} {
  foreach port [lsort [lmap port [all_inputs] { get_full_name $port }]] {
    set pin [sta::get_port_pin [get_ports $port]]
    if {[sta::is_clock_src $pin]} continue
    foreach transition {rise fall} {
      set found {}
      foreach path_end [find_timing_paths -${transition}_from [get_ports $port] -path_delay min_max \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set edge [$path_end target_clk_edge]
        if {$edge eq "NULL" || $edge eq ""} continue
        set arrival [$path_end data_arrival_time]
        set latency [$path_end target_clk_delay]
        set margin [$path_end margin]
        if {[$path_end min_max] eq "max"} {
          set check setup
          set value [expr {$arrival - $latency + $margin}]
        } else {
          set check hold
          set value [expr {$latency - $arrival + $margin}]
        }
        set key [list $check [get_name [$edge clock]] [$edge transition]]
        if {![dict exists $found $key] || $value > [dict get $found $key]} { dict set found $key $value }
      }
      dict for {key value} $found {
        lassign $key check clock clock_edge
        set clock_edge [expr {$clock_edge in {rise ^} ? "rise" : "fall"}]
        puts "ARC $label $port $transition $check $clock $clock_edge [in_ps $value]"
      }
    }
  }
}

clock_to_output sdc
sta::set_use_default_arrival_clock 1
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} { set_input_delay 0 $port }
}
input_checks sdc

# WITHOUT DERATES
# Only for a diagnosis: the netlist once more with the derates taken off, as write_timing_model times it.
if {$side eq "netlist" && [info exists ::env(CHECK_PLAIN)] && $::env(CHECK_PLAIN)} {
  unset_timing_derate
  foreach port [all_inputs] { unset_input_delay $port }
  clock_to_output plain
  foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} { set_input_delay 0 $port }
  }
  input_checks plain
}
puts DONE
