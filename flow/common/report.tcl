# Timing per clock, the worst paths with their start and end points, utilization and congestion.
proc write_report {prefix} {
  set handle [open $prefix.summary.txt w]

  # SLACK PER CLOCK
  puts $handle [format "%-12s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    # Only the failing endpoints are listed, because listing all of them takes minutes on the lane.
    set worst ""
    foreach path [find_timing_paths -path_group $name -path_delay max -group_path_count 1] {
      set worst [get_property $path slack]
    }
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $name -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} {
      puts $handle [format "%-12s %10s %12s %10s" $name - - -]
    } else {
      puts $handle [format "%-12s %10.1f %12.1f %10d" $name $worst $total $failing]
    }
  }

  # WORST PATHS
  puts $handle "\nworst setup paths"
  puts $handle [format "%8s  %-60s %s" "slack" startpoint endpoint]
  set paths [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    puts $handle [format "%8.1f  %-60s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $handle

  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} \
    -digits 1 > $prefix.paths.txt
  sta::redirect_file_begin $prefix.area.txt
  report_design_area
  report_cell_usage
  sta::redirect_file_end

  # CONGESTION
  # A quick global route gives the congestion map; it is thrown away with the session. It takes four
  # minutes on the lane, so CI leaves it out.
  if {!$::env(CONGESTION)} return
  sta::redirect_file_begin $prefix.groute.txt
  global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $prefix.congestion.rpt -verbose
  sta::redirect_file_end
}
