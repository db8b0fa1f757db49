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
# The SDC is read as before a tree, so that no port delay has a reference pin: write_timing_model sets
# port delays aside anyway, and the figures below can take off only delays without one. The output load
# goes before the parasitics, because a load read earlier stays in the arrivals that the model is written
# from, and the top adds its own load through the model's tables.
read_sdc_strict $::env(SDC_FILE)
set_load 0 [all_outputs]
if {[string match *5_place* $::env(IN)]} {
  set_wire_rc -clock -layer $clock_wire_layer
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
    -sink_clustering_size $clock_sink_cluster -sink_clustering_max_diameter $clock_sink_diameter \
    -apply_ndr $clock_ndr
  detailed_placement
  estimate_parasitics -placement
} else {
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

# FIGURES FOR THE VIEW
# write_timing_model leaves the SDC's derates out, and the top derates only a view's delay arcs, never its
# setup and hold arcs. It also writes the latest clock-to-output alone, which the top then takes for hold
# at its outputs too. So the lane's recipe asks here for each input's derated setup and hold and for the
# earliest and latest arrival at each output, and scripts/patch_view.py mends the model with them.
if {[info exists ::env(VIEW_FIGURES)] && $::env(VIEW_FIGURES) ne ""} {
  proc in_ps {seconds} { format %.3f [expr {$seconds * 1e12}] }
  proc clock_pin {clock} { get_full_name [lindex [get_property [get_clocks $clock] sources] 0] }
  set figures [open $::env(VIEW_FIGURES) w]

  # Port delays off
  foreach clock [all_clocks] {
    foreach edge {{} -clock_fall} {
      unset_input_delay -clock $clock {*}$edge [all_inputs]
      unset_output_delay -clock $clock {*}$edge [all_outputs]
    }
  }

  # Setup and hold
  # Each input arrives at time zero on no clock, as write_timing_model times it, and the largest of its
  # checks at each capture edge is kept: data arrival less capture latency plus the check's margin for
  # setup, the reverse for hold.
  sta::set_use_default_arrival_clock 1
  set data_inputs [lsort [lmap port [all_inputs] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    get_full_name $port
  }]]
  foreach port $data_inputs { set_input_delay 0 [get_ports $port] }
  foreach port $data_inputs {
    foreach transition {rise fall} {
      set worst {}
      foreach path_end [find_timing_paths -${transition}_from [get_ports $port] -path_delay min_max \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set edge [$path_end target_clk_edge]
        if {$edge eq "NULL" || $edge eq ""} continue
        set arrival [$path_end data_arrival_time]
        set latency [$path_end target_clk_delay]
        set margin [$path_end margin]
        if {[$path_end min_max] eq "max"} {
          set key [list setup [get_name [$edge clock]] [$edge transition]]
          set value [expr {$arrival - $latency + $margin}]
        } else {
          set key [list hold [get_name [$edge clock]] [$edge transition]]
          set value [expr {$latency - $arrival + $margin}]
        }
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} { dict set worst $key $value }
      }
      dict for {key value} $worst {
        lassign $key check clock clock_edge
        set clock_edge [expr {$clock_edge in {rise ^} ? "rise" : "fall"}]
        puts $figures "check $port $transition $check [clock_pin $clock] $clock_edge [in_ps $value]"
      }
    }
  }

  # Clock to output
  # Without derates, as the model's own arcs, and with no input delay, so that every arrival at an output
  # is launched inside the lane.
  foreach port $data_inputs { unset_input_delay [get_ports $port] }
  unset_timing_derate
  sta::worst_slack_cmd max
  foreach port [lsort [lmap port [all_outputs] { get_full_name $port }]] {
    set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
    set arrivals {}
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
          set key [list $clock $clock_edge $transition $extreme]
          if {![dict exists $arrivals $key]} {
            dict set arrivals $key $delay
          } else {
            dict set arrivals $key [tcl::mathfunc::$extreme $delay [dict get $arrivals $key]]
          }
        }
        $paths finish
      }
    }
    dict for {key delay} $arrivals {
      lassign $key clock clock_edge transition extreme
      if {$extreme ne "max"} continue
      set earliest [list $clock $clock_edge $transition min]
      if {![dict exists $arrivals $earliest]} { error "$port has no earliest arrival from $clock $clock_edge" }
      set earliest [in_ps [dict get $arrivals $earliest]]
      puts $figures "output $port $transition [clock_pin $clock] $clock_edge [in_ps $delay] $earliest"
    }
  }
  close $figures
}
