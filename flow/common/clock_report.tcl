# Mean, earliest and latest arrival at each clock's registers, in ps, from sign-off's own measure.
proc mean_latencies {} {
  set means {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      lappend times [expr {[tcl::mathfunc::max {*}[dict values $corners]] * 1e12}]
    }
    dict set means $clock [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  }
  return $means
}

proc write_clock_report {file means targets skew_limits} {
  set handle [open $file w]
  puts $handle [format "%-10s %8s %10s %10s %10s %10s %8s %10s" clock sinks "mean (ps)" "min (ps)" "max (ps)" \
    "skew (ps)" target "skew limit"]
  dict for {clock values} $means {
    lassign $values mean low high sinks
    set target [expr {[dict exists $targets $clock] ? [dict get $targets $clock] : "-"}]
    set limit [expr {[dict exists $skew_limits $clock] ? [dict get $skew_limits $clock] : "-"}]
    puts $handle [format "%-10s %8d %10.1f %10.1f %10.1f %10.1f %8s %10s" $clock $sinks $mean $low $high \
      [expr {$high - $low}] $target $limit]
  }
  close $handle
}

# Setup and hold per clock and corner: worst slack, total negative slack and failing endpoints.
proc write_corner_report {file} {
  set handle [open $file w]
  puts $handle [format "%-8s %-6s %-12s %10s %12s %8s" corner check clock "WNS (ps)" "TNS (ps)" failing]
  foreach corner_name [sta::scenes] {
    foreach {check delay} {setup max hold min} {
      foreach clock [all_clocks] {
        set name [get_name $clock]
        set worst ""
        foreach path [find_timing_paths -scenes $corner_name -path_group $name -path_delay $delay -group_path_count 1] {
          set worst [get_property $path slack]
        }
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -scenes $corner_name -path_group $name -path_delay $delay \
                        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
          set slack [get_property $path slack]
          if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
          }
        }
        if {$worst eq ""} {
          puts $handle [format "%-8s %-6s %-12s %10s %12s %8s" $corner_name $check $name - - -]
        } else {
          puts $handle [format "%-8s %-6s %-12s %10.1f %12.1f %8d" $corner_name $check $name $worst $total $failing]
        }
      }
    }
  }
  close $handle
}
