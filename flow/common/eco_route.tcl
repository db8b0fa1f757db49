# POST-ROUTE ECO
# Two sessions on the routed database, because OpenSTA holds one SDC a session. ECO_MODE func repairs
# slew, capacitance, setup and hold in the functional mode at the slow and the fast corner together, on
# parasitics extracted from the routed wires. ECO_MODE shift then repairs hold in the shift mode, and
# routes the block again. A level may add its own edits in flow/LEVEL/post_route.tcl.
source flow/common/open.tcl
source flow/$design/clock.tcl
source flow/$design/eco.tcl
if {[file exists flow/$design/post_route.tcl]} {
  source flow/$design/post_route.tcl
}
source flow/common/clock_report.tcl
set mode $::env(ECO_MODE)
set reports [file dirname $::env(OUT)]/reports
set stage [file rootname [file tail $::env(OUT)]]
set_dont_use $synth_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same file.
# Nets without wires (those the first session changed) keep their placement estimates, so their entries
# are taken out of the extracted file. (write_spef -nets crashed on a list of the top's nets.)
proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef.all
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
      dict set unrouted [string map {\\ {}} [$net getName]] 1
    }
  }
  set input [open $spef.all]
  set output [open $spef w]
  set names {}
  set section ""
  set skip 0
  set dropped 0
  while {[gets $input line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
      set section map
    } elseif {[string match {\*D_NET *} $line]} {
      set section nets
      set key [lindex [split $line] 1]
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
      set skip [dict exists $unrouted $name]
      incr dropped $skip
    } elseif {$section eq "map" && [regexp {^(\*\d+) (\S+)$} $line -> key name]} {
      dict set names $key [string map {\\ {}} $name]
    }
    if {!$skip} {
      puts $output $line
    }
    if {$skip && [string match {\*END*} $line]} {
      set skip 0
    }
  }
  close $input
  close $output
  puts "ECO $dropped of [dict size $unrouted] nets without wires found in the extraction and left to the estimates"
  read_spefs $spef
}

proc read_spefs {spef} {
  global timing_corners
  if {[llength $timing_corners] > 1} {
    foreach timing_corner $timing_corners {
      read_spef -corner $timing_corner $spef
    }
  } else {
    read_spef $spef
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc_strict $::env(SDC_FILE)
  free_scan_enable
} elseif {$mode eq "shift"} {
  read_sdc_strict sdc/$design.shift.sdc
  if {[llength [info procs shift_repair_exceptions]]} {
    shift_repair_exceptions
  }
} else {
  error "ECO_MODE must be func or shift, not $mode"
}
set_propagated_clock [all_clocks]
# The resizer estimates the nets that it changes from their placement; every other net keeps its
# extracted parasitics. (Estimates from the stored guides stopped with RSZ-0074 on nets whose pins the
# detailed router reached off their guides.)
estimate_parasitics -placement
set spef $reports/$stage.in.spef
read_extracted $spef

proc summary {label} {
  set line "ECO $label:"
  foreach scene [sta::scenes] {
    append line " $scene"
    foreach {check delay} {setup max hold min} {
      set worst "-"
      foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set worst [format %.1f [get_property $path slack]]
        break
      }
      append line " $check $worst"
    }
    append line " ps;"
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  append line " slew and capacitance violators [regexp -all -line {\(VIOLATED\)} $text];"
  dict for {clock values} [mean_latencies] {
    append line [format " %s mean %.1f ps" $clock [lindex $values 0]]
  }
  puts $line
  return $line
}
set before [summary "before ($mode)"]

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  return [regexp -all -line {\(VIOLATED\)} $text]
}

# FUNCTIONAL SETUP IN THE SHIFT ROUND
# The shift round times shift alone, so its hold buffers may land on inputs that a functional path shares
# (the lane's ECO of run r020 took tx_clk setup to -111.2 ps on the transmit data registers). A level that
# sets shift_repair_func_bound_ps has the func round write each register input's functional setup slack,
# and the shift round bounds every path into that input (set_max_delay) so that its shift setup slack is
# the functional one less that margin (to 1 ps below), or about 1 ps where the functional slack is already
# below the margin.
# A delay that repair adds there lowers both by the same amount. Hold repair backs a buffer out only when
# it takes the worst setup slack of the whole block below zero, so the bounds must leave none negative, and
# output ports are left out, because a bound on a port counts neither its output delay nor the clock
# uncertainty. The bound holds on the session's estimates only: in run r027 repair left tx_data[118] 43.2 ps
# of its 109.0 ps, and the routed block read its func setup at -63.5 ps.
set func_slack_file $reports/[lindex [split $stage .] 0].func_slack.txt
set func_slack_limit_ps 400
proc bound_shift_by_func {file margin} {
  set period [get_property [get_clocks scan_clk] period]
  set handle [open $file]
  set groups {}
  set targets {}
  set count 0
  set skipped 0
  set ports 0
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 2} {
      error "unparsed line in $file: $line"
    }
    lassign $line name func
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      if {[llength [get_ports -quiet $name]]} {
        incr ports
        continue
      }
      error "endpoint $name of $file is not in the design"
    }
    set shift [get_property $pin slack_max]
    if {![string is double -strict $shift] || abs($shift) > 1e20} {
      # No shift path reaches this input, so no shift hold buffer lands on it.
      incr skipped
      continue
    }
    set target [expr {max($func - $margin, 1.5)}]
    set bound [expr {int(floor($target - $shift + $period))}]
    dict lappend groups $bound $pin
    lappend targets $pin $target
    incr count
  }
  close $handle
  dict for {bound pins} $groups {
    set_max_delay $bound -to $pins
  }

  # Every bound is read back, and the block's worst setup slack must not be negative.
  set worst_error 0.0
  foreach {pin target} $targets {
    set slack [get_property $pin slack_max]
    set worst_error [expr {max($worst_error, abs($slack - $target))}]
    if {$slack < $target - 1.05 || $slack > $target + 0.05} {
      error "shift bound on [get_full_name $pin] reads $slack ps against $target ps"
    }
  }
  set worst ""
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
    set worst [get_property $path slack]
    break
  }
  if {$worst eq ""} {
    error "no setup path after the shift bounds"
  }
  if {$worst < 0} {
    report_checks -path_delay max -group_path_count 3 -format end
    error "setup slack $worst ps after the shift bounds, so hold repair would keep buffers that break them"
  }
  puts [format "ECO shift repair bounded by functional setup less %s ps on %d register inputs (%d bounds)" \
    $margin $count [dict size $groups]]
  puts [format "ECO %d inputs without a shift path, %d output ports left out, read back within %.2f ps,\
    worst setup %.1f ps" $skipped $ports $worst_error $worst]
}
if {$mode eq "shift" && [info exists shift_repair_func_bound_ps]} {
  if {![file exists $func_slack_file]} {
    error "no functional slack file $func_slack_file from the func round"
  }
  bound_shift_by_func $func_slack_file $shift_repair_func_bound_ps
}

# EDITS
# Every instance's master and place and every net's pins before the edits, so that only new, resized or
# moved cells are legalised and only the nets whose pins changed are rerouted.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set old {}
foreach inst [$block getInsts] {
  dict set old [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set old_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set old_nets [$net getName] [net_pins $net]
}
if {[llength [info procs before_eco_repair]]} {
  before_eco_repair $mode
}
# The second session re-routes every net, which moved setup by up to 20 ps on the top, so a level may ask
# for more setup margin here than before routing (eco_setup_margin_ps).
if {$mode eq "func"} {
  repair_design {*}[repair_design_margins]
  set margin [expr {[info exists eco_setup_margin_ps] ? $eco_setup_margin_ps : $setup_margin_ps}]
  set hold_margin [expr {[info exists eco_hold_margin_ps] ? $eco_hold_margin_ps : $hold_margin_ps}]
  repair_timing -setup -setup_margin $margin -hold -hold_margin [expr {$hold_margin + $hold_margin_block_ps}]
} else {
  # Shift-mode hold buffers land on functional paths that this session cannot time. A level's wrapper
  # that frees the delay cells is bypassed, so that each step is a buffer's delay and not a delay cell's
  # three times larger one at the slow corner (run r013: one HB4xp67 for 7 ps of hold took 158 ps of
  # functional setup on an h2c input).
  set repair [expr {[llength [info commands repair_timing_kit]] ? "repair_timing_kit" : "repair_timing"}]
  $repair -hold -hold_margin [expr {$hold_margin_ps + $hold_margin_block_ps + $shift_hold_margin_ps}]
}

# LEGALISATION
# Unchanged cells are locked, so that only new and resized cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old $name] && [dict get $old $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved {}
foreach inst $changed {
  set name [$inst getName]
  if {![dict exists $old $name] || [lindex [dict get $old $name] 1] ne [$inst getLocation]} {
    lappend moved $inst
  }
}
puts "ECO [llength $changed] new or resized instances, [llength $moved] new or moved"

# CHANGED NETS
# Nets that are new, whose pins changed, or that reach a new, resized or moved cell lose their wires, so
# that the next session's extraction leaves them to the estimates.
set changed_names {}
foreach inst $changed {
  dict set changed_names [$inst getName] 1
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set dirty [expr {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_pins $net]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_names [[$iterm getInst] getName]]} {
        set dirty 1
        break
      }
    }
  }
  if {!$dirty} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr unrouted
}
puts "ECO $unrouted nets unrouted"
global_connect
check_placement_strict $reports/${stage}_check_placement.txt
check_supply_pins

# ROUTE AGAIN
# The detailed router does not take a partly routed block: with the unchanged nets' wires kept, its first
# pass met 200,000 violations at a fifth of the top, with or without their guides. The incremental global
# router also stopped (GRT-0703) when a pin left a clock net that the detailed router had routed off its
# guide. So the second session takes every signal wire off and routes the block again from a new global
# route.
if {$mode eq "shift"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  sta::redirect_file_begin $reports/$stage.groute.txt
  global_route -congestion_iterations 50 -congestion_report_file $reports/$stage.congestion.rpt -verbose
  sta::redirect_file_end

  # The func round repairs slew on placement estimates, and this re-route lengthened 73 of the nets past
  # the limit in run r033 (h2c scan-enable nets up to 450 ps). Slew is repaired again on the new global
  # route, before detailed routing.
  estimate_parasitics -global_routing
  global_route -start_incremental
  set slew_before [slew_violators]
  repair_design {*}[repair_design_margins]
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/$stage.slew.congestion.rpt
  estimate_parasitics -global_routing
  puts "ECO slew on the global route: [slew_violators] pins over the limit, $slew_before before repair"
  global_connect
  check_placement_strict $reports/${stage}_slew_check_placement.txt
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $reports/$stage.drc.rpt -droute_end_iter $route_iterations -verbose 1
  set violations [detailed_route_num_drvs]
  puts "ECO route violations $violations"
  if {$violations > 0} {
    error "$violations routing violations after the ECO, see $reports/$stage.drc.rpt"
  }
  set_thread_count $::env(NUM_THREADS)
}

# REPORTS
# The database is written before the extraction, which drops the router's patches from the wires.
write_db $::env(OUT)
if {$mode eq "func" && [info exists shift_repair_func_bound_ps]} {
  # Each endpoint's worst functional setup slack over both corners, as the shift round will read this
  # database (nets changed here on their estimates).
  set slacks {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $func_slack_limit_ps] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  if {![dict size $slacks]} {
    error "no functional endpoint below $func_slack_limit_ps ps of setup slack"
  }
  set handle [open $func_slack_file w]
  dict for {name slack} $slacks {
    puts $handle [list $name [format %.2f $slack]]
  }
  close $handle
  puts "ECO functional setup slack of [dict size $slacks] endpoints written to $func_slack_file"
}
if {$mode eq "shift"} {
  read_extracted $reports/$stage.out.spef
}
set after [summary "after ($mode[expr {$mode eq "func" ? ", estimated where changed" : ", routed again"}])"]
set handle [open $reports/$stage.txt w]
puts $handle $before
puts $handle $after
puts $handle "[llength $changed] new or resized instances, [llength $moved] new or moved, $unrouted nets unrouted"
close $handle
report_checks -path_delay max -group_path_count 5 -format end > $reports/$stage.setup.txt
report_checks -path_delay min -group_path_count 5 -format end > $reports/$stage.hold.txt
