# Surplus hold buffers come off the worst functional setup paths of the routed ECO database, and the
# remaining slew violators get a buffer, with parasitics extracted from the final wires. TRIM_MODE hold
# loads one corner and the SDC in TRIM_SDC, as sign-off does, and writes each endpoint's hold slack; with
# TRIM_EXTRACT = 1 it first extracts the wires and writes the parasitics that the other sessions read.
# TRIM_MODE func reads the hold files, edits, and routes the changed nets again. The extraction stays out
# of the editing session, because it drops the detailed router's patches from the wires that the database
# keeps. The SDC's port delays refer to the register nearest the clock's mean arrival, chosen when the SDC
# is read, so each session reads the parasitics first and the SDC after them, and hold is read with one
# corner loaded, as at sign-off. Read the other way round, on run r036's ECO database, the sessions chose
# lane 0's cd_data[11] register for scan_clk, whose arrival on the extracted wires is 22 ps after the
# mean (out_data[456] of the h2c pipe, which sign-off chose on the trial after it, is 0.3 ps from it), so
# the trim read each h2c input's hold about 20 ps too well.
source flow/common/open.tcl
source flow/$design/clock.tcl
source flow/$design/eco.tcl
source flow/$design/trim.tcl
set mode $::env(TRIM_MODE)
set reports [file dirname $::env(OUT)]/reports
set stage [lindex [split [file rootname [file tail $::env(OUT)]] .] 0]
set spef $reports/$stage.spef
set hold_file_shift [file dirname $::env(OUT)]/$stage.shift_FF.txt
set hold_file_func [file dirname $::env(OUT)]/$stage.func_FF.txt
set block [ord::get_db_block]
set_dont_use $synth_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set ::clock_tree_built 1

proc read_spefs {spef} {
  global timing_corners
  if {[llength $timing_corners] == 1} {
    read_spef $spef
    return
  }
  foreach timing_corner $timing_corners {
    read_spef -corner $timing_corner $spef
  }
}

# Each endpoint's worst slack over the corners, for paths below the limit.
proc endpoint_slacks {delay limit} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $limit] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

# COLUMN BALANCE SESSIONS
# The ECO's column balance reads its clock columns before its own re-route, and in run r039 it read lane 0's
# h2c input column 22.4 ps after the core clock's mean and took nothing off, where the ECO's routed wires put
# it 55.1 ps after. TRIM_MODE extract writes the parasitics of the ECO's wires to OUT. TRIM_MODE balance
# reads them (TRIM_SPEF) before the SDC and takes balance buffers off the late columns by the ECO's rule, so
# that the hold sessions and the trim time the balanced trees. No timer search follows a removal, because
# one stopped with ORD-2018. The net into each changed foot is left without wires, and the trim's route
# routes it with the signal nets. It runs a few microns from the balance buffer beside the foot, so the
# hold sessions, which read it without wire, are off by less than a picosecond. Routed on its own, with
# every other net keeping its wires, a net stopped the detailed router with DRT-1231 in a trial on the lane
# (a pin elsewhere without an access point).
if {$mode eq "extract"} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(OUT)
  exit
}
if {$mode eq "balance"} {
  if {![file exists flow/$design/post_route.tcl]} {
    error "no column balance for $design: flow/$design/post_route.tcl is missing"
  }
  source flow/$design/post_route.tcl
  source flow/common/clock_report.tcl
  read_spefs $::env(TRIM_SPEF)
  read_sdc_strict $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  find_column_feet
  set target [lindex [dict get [mean_latencies] core_clk] 0]
  set means [column_means]
  set lines {}
  set feet {}
  dict for {name mean} $means {
    set foot [lindex [dict get $::column_feet $name] 0]
    set delta [expr {$mean - $target}]
    set count [expr {$delta < $eco_balance_stage_ps ? 0 : int(floor($delta / $eco_balance_stage_ps))}]
    set taken 0
    while {$taken < $count} {
      set buffer [foot_balance_buffer $name $foot]
      if {$buffer eq ""} break
      remove_buffers $buffer
      incr taken
    }
    if {$taken > 0} {
      lappend feet $foot
    }
    lappend lines [format "TRIM column %-12s mean %.1f ps, all registers %.1f ps, %d balance buffers taken off" \
      $name $mean $target $taken]
    puts [lindex $lines end]
  }

  set unit [$block getDbUnitsPerMicron]
  foreach foot $feet {
    set net [[$foot findITerm A] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lassign [$foot getLocation] foot_x foot_y
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    lappend lines [format "TRIM %s driven from %.1f um away, without wires until the trim's route" \
      [$foot getName] [expr {(abs($x - $foot_x) + abs($y - $foot_y)) / double($unit)}]]
    puts [lindex $lines end]
  }
  write_db $::env(OUT)
  set handle [open $reports/$stage.balance.txt w]
  puts $handle [join $lines \n]
  close $handle
  exit
}

# HOLD SESSION
if {$mode eq "hold"} {
  if {[llength $timing_corners] != 1} {
    error "a hold session loads one corner, not $timing_corners"
  }
  if {[info exists ::env(TRIM_EXTRACT)] && $::env(TRIM_EXTRACT) eq "1"} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
  } elseif {![file exists $spef]} {
    error "no parasitics at $spef: the first hold session extracts them"
  }
  read_spefs $spef
  read_sdc_strict $::env(TRIM_SDC)
  set_propagated_clock [all_clocks]
  puts "TRIM port delay references: [lsort [array names ::clock_arrival::chosen]]"
  set slacks [endpoint_slacks min $trim_hold_limit_ps]
  if {![dict size $slacks]} {
    error "no hold path below $trim_hold_limit_ps ps with $::env(TRIM_SDC)"
  }
  set handle [open $::env(OUT) w]
  dict for {name slack} $slacks {
    puts $handle [list $name [format %.2f $slack]]
  }
  close $handle
  puts "TRIM hold slack at $timing_corners of [dict size $slacks] endpoints with $::env(TRIM_SDC) written to $::env(OUT)"
  exit
}
if {$mode ne "func"} {
  error "TRIM_MODE must be extract, balance, hold or func, not $mode"
}

# FUNCTIONAL SESSION
estimate_parasitics -placement
read_spefs $spef
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "TRIM port delay references: [lsort [array names ::clock_arrival::chosen]]"
proc read_hold_file {file} {
  set slacks {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "unparsed line in $file: $line"
    }
    dict set slacks {*}$line
  }
  close $handle
  if {![dict size $slacks]} {
    error "no endpoint in $file"
  }
  return $slacks
}
set shift_hold [read_hold_file $hold_file_shift]
set func_hold [read_hold_file $hold_file_func]

proc summary {label} {
  set line "TRIM $label:"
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
  append line " slew and capacitance violators [regexp -all -line {\(VIOLATED\)} $text]"
  puts $line
  return $line
}
set before [summary "before"]

# Delay of each hold buffer on a path, from its input pin's arrival to its output's.
proc hold_buffer_delays {path} {
  set delays {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    if {[regexp {^(hold\d+)/Y$} $name -> inst] && $previous ne ""} {
      dict set delays $inst [expr {$arrival - $previous}]
    }
    set previous $arrival
  }
  return $delays
}

# HOLD BUFFERS OFF SETUP PATHS
# An endpoint below the setup target loses hold buffers from its worst path while its hold keeps the margin
# after each removal. A buffer's hold cost is its delay on the hold path into the same endpoint, for each
# corner and each transition at the endpoint. Run r036's trim read the worst path alone, the rising one into
# the h2c pipe's stage[393] register, where the hold buffer delayed a fall by 48.6 ps at FF and a rise by
# 42.2 ps, so that the fall kept the less hold. The hold left is the sign-off hold (the files of the
# one-corner sessions at FF, functional and shift, and this session's figure at SS) less the cost that the
# worst transition then shows. Each removal takes the buffer that gains the setup still missing with the least
# delay, or the slowest where no single buffer gains it, so that little hold is spent beyond need.
proc hold_paths {pin} {
  set paths {}
  foreach corner {SS FF} {
    foreach transition {rise fall} {
      set path [find_timing_paths -${transition}_to $pin -path_delay min -corner $corner]
      if {![llength $path]} {
        return {}
      }
      dict set paths $corner $transition [list [get_property [lindex $path 0] slack] \
        [hold_buffer_delays [lindex $path 0]]]
    }
  }
  return $paths
}
# The hold left at a corner with the buffers in removed taken off, from the base figure of that corner.
proc hold_left {paths corner base removed} {
  set before 1e30
  set after 1e30
  foreach transition {rise fall} {
    lassign [dict get $paths $corner $transition] slack costs
    set left $slack
    foreach inst $removed {
      set left [expr {$left - [dict get $costs $inst]}]
    }
    set before [expr {min($before, $slack)}]
    set after [expr {min($after, $left)}]
  }
  return [expr {$base + $after - $before}]
}
set setup_slacks [endpoint_slacks max $trim_setup_target_ps]
set removals {}
set predicted {}
set trimmed 0
set short 0
dict for {endpoint slack} $setup_slacks {
  set pin [get_pins -quiet $endpoint]
  if {![llength $pin]} continue
  # A search frees the paths of the one before, so each path is read before the next search.
  set setup_path [find_timing_paths -to $pin -path_delay max -corner SS]
  if {![llength $setup_path]} continue
  set gains [hold_buffer_delays [lindex $setup_path 0]]
  if {![dict size $gains]} continue
  set paths [hold_paths $pin]
  if {![dict size $paths]} continue
  set bases {}
  set ss_base 1e30
  set ff_base 1e30
  foreach transition {rise fall} {
    set ss_base [expr {min($ss_base, [lindex [dict get $paths SS $transition] 0])}]
    set ff_base [expr {min($ff_base, [lindex [dict get $paths FF $transition] 0])}]
  }
  if {[dict exists $func_hold $endpoint]} {
    set ff_base [dict get $func_hold $endpoint]
  }
  if {[dict exists $shift_hold $endpoint]} {
    set ff_base [expr {min($ff_base, [dict get $shift_hold $endpoint])}]
  }
  if {abs($ss_base) > 1e20 || abs($ff_base) > 1e20} continue
  set candidates {}
  dict for {inst gain} $gains {
    if {[dict exists $removals $inst]} continue
    set in_all 1
    foreach corner {SS FF} {
      foreach transition {rise fall} {
        if {![dict exists [lindex [dict get $paths $corner $transition] 1] $inst]} {
          set in_all 0
        }
      }
    }
    if {!$in_all} continue
    # A buffer that drives more than one input would change other endpoints' hold.
    if {[[[[$block findInst $inst] findITerm Y] getNet] getITermCount] != 2} continue
    lappend candidates [list $gain $inst]
  }
  set candidates [lsort -real -index 0 $candidates]
  set need [expr {$trim_setup_target_ps - $slack}]
  set removed {}
  set hold [expr {min($ss_base, $ff_base)}]
  while {$need > 0 && [llength $candidates]} {
    set pick [lindex $candidates end]
    foreach candidate $candidates {
      if {[lindex $candidate 0] >= $need} {
        set pick $candidate
        break
      }
    }
    set candidates [lsearch -all -inline -not -exact $candidates $pick]
    lassign $pick gain inst
    set trial [concat $removed [list $inst]]
    set left [expr {min([hold_left $paths SS $ss_base $trial], [hold_left $paths FF $ff_base $trial])}]
    if {$left < $trim_hold_margin_ps} continue
    dict set removals $inst $endpoint
    puts [format "TRIM %s off %s: setup %.1f ps gained, hold %.1f ps left of %.1f ps" $inst $endpoint \
      $gain $left $hold]
    set removed $trial
    set hold $left
    set need [expr {$need - $gain}]
  }
  incr trimmed
  dict set predicted $endpoint [list [expr {$trim_setup_target_ps - $need}] $hold]
  if {$need > 0} {
    incr short
    puts [format "TRIM %s keeps %.1f ps of setup to find after its removals (hold left %.1f ps)" \
      $endpoint $need $hold]
  }
}
puts "TRIM [dict size $removals] hold buffers to remove on $trimmed endpoints, $short of them short of the target"

# The nets on both sides of each buffer lose their wires.
set dirty_nets {}
dict for {inst endpoint} $removals {
  set db_inst [$block findInst $inst]
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty_nets [$net getName] 1
    }
  }
}

# USEFUL SKEW
# An endpoint still below the skew target after the trim gets its register's clock later by a chain of
# buffers at its clock pin, where the paths it launches keep the setup, and its inputs the hold, that the
# chain costs. A stage costs the launched paths its delay at SS, and the hold its delay at FF, where hold
# binds. Slacks are those predicted from the hold buffers' delays, because the timer is not asked again
# between the removals and the next edits (a search right after remove_buffers stopped with ORD-2018 on a
# removed pin).
set skewed 0
set skews {}
foreach endpoint [dict keys $setup_slacks] {
  set pin [get_pins -quiet $endpoint]
  if {![llength $pin]} continue
  set slack [dict get $setup_slacks $endpoint]
  if {[dict exists $predicted $endpoint]} {
    set slack [lindex [dict get $predicted $endpoint] 0]
  }
  if {$slack >= $trim_skew_target_ps} continue
  set inst [get_cells -of_objects $pin]
  set name [get_full_name $inst]
  set clock_pin [get_pins -quiet $name/CLK]
  if {![llength $clock_pin]} continue
  set launched 1e6
  foreach path [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1] {
    set launched [expr {min($launched, [get_property $path slack])}]
  }
  set held 1e6
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    set input_name [get_full_name $input]
    if {$input_name eq [get_full_name $clock_pin]} continue
    set value [get_property $input slack_min]
    if {[dict exists $func_hold $input_name]} {
      set value [dict get $func_hold $input_name]
    }
    if {[string is double -strict $value] && abs($value) < 1e20} {
      set held [expr {min($held, $value)}]
    }
    if {[dict exists $shift_hold $input_name]} {
      set held [expr {min($held, [dict get $shift_hold $input_name])}]
    }
    if {[dict exists $predicted $input_name]} {
      set held [expr {min($held, [lindex [dict get $predicted $input_name] 1])}]
    }
  }
  # A register that cannot take every stage that the target asks for takes as many as its launched paths and
  # its hold allow. The trial top on run r038's lane kept lane 3's snapshot register at -41.2 ps, since the
  # three stages of the target would have left 13.1 ps of hold, where two would have left 28.1.
  set wanted [expr {int(ceil(($trim_skew_target_ps - $slack) / $trim_skew_stage_ps))}]
  set by_launched [expr {int(floor(($launched - $trim_skew_margin_ps) / $trim_skew_stage_ps))}]
  set by_hold [expr {int(floor(($held - $trim_skew_margin_ps) / $trim_skew_hold_stage_ps))}]
  set stages [expr {min($wanted, $trim_skew_stages, $by_launched, $by_hold)}]
  if {$stages < 1} {
    puts [format "TRIM %s keeps %.1f ps: a skew stage would leave %.1f ps launched and %.1f ps of hold" \
      $endpoint $slack [expr {$launched - $trim_skew_stage_ps}] [expr {$held - $trim_skew_hold_stage_ps}]]
    continue
  }
  dict set skews $name [list $stages {*}[[sta::sta_to_db_inst $inst] getLocation]]
  puts [format "TRIM %s %.1f ps: %d of %d skew stages on %s/CLK (launched %.1f ps, hold %.1f ps before)" \
    $endpoint $slack $stages $wanted $name $launched $held]
  incr skewed
}
puts "TRIM $skewed registers to get useful skew"

# HOLD PADDING
# A register input whose hold at FF is below the floor of either one-corner file (shift or functional) gets
# one hold buffer beside its register: the smallest of the padding cells whose delay at FF brings both holds
# to their targets, or, where its setup at SS has no room for that one, the largest that keeps the setup
# target. The ECO rounds read hold with the SDC before the parasitics, so their port delays refer to another
# register than sign-off's, and on the trial top on run r038's lane they left lane 0's h2c inputs 0 to 16 at
# -13.0 to -1.3 ps of shift hold at FF, which the flavour stage's swaps could mend by 3 ps at most. Inputs
# of the lanes and of the macros are left alone: their hold at the top is read through a timing view (the
# receive bits' 'tool:' row of sign-off's pending list).
set hold_need {}
foreach {slacks floor target} [list $shift_hold $trim_pad_shift_floor_ps $trim_pad_shift_target_ps \
    $func_hold $trim_pad_func_floor_ps $trim_pad_func_target_ps] {
  dict for {endpoint slack} $slacks {
    if {$slack >= $floor} continue
    set need [expr {$target - $slack}]
    if {![dict exists $hold_need $endpoint] || $need > [lindex [dict get $hold_need $endpoint] 0]} {
      dict set hold_need $endpoint [list $need $slack]
    }
  }
}
set pads {}
dict for {endpoint needed} $hold_need {
  lassign $needed need slack
  set pin [get_pins -quiet $endpoint]
  if {![llength $pin]} continue
  set inst [get_cells -of_objects $pin]
  set name [get_full_name $inst]
  if {![string match *_ASAP7_75t_* [get_property $inst ref_name]] || ![llength [get_pins -quiet $name/CLK]]} continue
  if {[dict exists $skews $name]} {
    puts [format "TRIM %s keeps %.1f ps of hold: its register takes useful skew" $endpoint $slack]
    continue
  }
  set setup 1e6
  foreach path [find_timing_paths -to $pin -path_delay max -corner SS] {
    set setup [expr {min($setup, [get_property $path slack])}]
  }
  if {[dict exists $predicted $endpoint]} {
    set setup [expr {min($setup, [lindex [dict get $predicted $endpoint] 0])}]
  }
  set pick ""
  foreach {cell ff ss} $trim_pad_cells {
    if {$setup - $ss < $trim_setup_target_ps} break
    set pick [list $cell $ff $ss]
    if {$ff >= $need} break
  }
  if {$pick eq ""} {
    puts [format "TRIM %s keeps %.1f ps of hold: setup %.1f ps leaves no room for a padding cell" \
      $endpoint $slack $setup]
    continue
  }
  lassign $pick cell ff ss
  dict set pads $endpoint [list $cell {*}[[sta::sta_to_db_inst $inst] getLocation]]
  puts [format "TRIM %s %.1f ps of hold, %.1f ps to find: %s, %.1f ps at FF, setup %.1f ps less %.1f at SS" \
    $endpoint $slack $need $cell $ff $setup $ss]
}
puts "TRIM [dict size $pads] of [dict size $hold_need] register inputs below the floors of hold to get a padding cell"

# EDITS
set old {}
foreach inst [$block getInsts] {
  dict set old [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# remove_buffers takes one name, and strips every buffer of the block when the name matches nothing, so each
# name is looked up first and the instance count is checked after.
set count_before [llength [$block getInsts]]
foreach inst [dict keys $removals] {
  if {[$block findInst $inst] eq "NULL"} {
    error "hold buffer $inst is not in the design"
  }
  remove_buffers $inst
  if {[$block findInst $inst] ne "NULL"} {
    error "hold buffer $inst is still in the design after its removal"
  }
}
if {$count_before - [llength [$block getInsts]] != [dict size $removals]} {
  error "[expr {$count_before - [llength [$block getInsts]]}] instances removed for [dict size $removals] hold buffers"
}

set unit [$block getDbUnitsPerMicron]
set index 0
dict for {name place} $skews {
  lassign $place stages x y
  for {set step 0} {$step < $stages} {incr step} {
    insert_buffer -load_pins [get_pins $name/CLK] -buffer_cell $trim_skew_buffer \
      -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
      -buffer_name trim_skew_${index}_$step -net_name trim_skew_net_${index}_$step
  }
  incr index
}
set index 0
dict for {endpoint place} $pads {
  lassign $place cell x y
  insert_buffer -load_pins [get_pins $endpoint] -buffer_cell $cell \
    -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
    -buffer_name trim_pad_$index -net_name trim_pad_net_$index
  incr index
}

# SLEW
# The functional SDC holds scan_en at 0, and repair skips a constant net, so the case is lifted here.
unset_case_analysis [get_ports scan_en]
proc slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  return [dict keys $pins]
}

# A far load is one further than the span from the driver. Far loads are taken in order of distance and
# grouped while they lie within the span of the group's first, and each group gets a buffer at its centre,
# or halfway to the driver for a load alone.
proc split_far_loads {net_name index} {
  global trim_split_span_um trim_split_buffer
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set span [expr {$trim_split_span_um * $unit}]
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $span} {
      lappend far [list $distance $x $y $pin]
    }
  }
  set groups {}
  set group {}
  foreach load [lsort -real -index 0 $far] {
    lassign $load distance x y pin
    if {[llength $group] && abs($x - [lindex $group 0 1]) + abs($y - [lindex $group 0 2]) > $span} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  if {[llength $group]} {
    lappend groups $group
  }
  set made 0
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach load $group {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
      lappend pins [lindex $load 3]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {[llength $group] == 1} {
      set x [expr {($x + $driver_x) / 2.0}]
      set y [expr {($y + $driver_y) / 2.0}]
    }
    insert_buffer -net $net_name -load_pins $pins -buffer_cell $trim_split_buffer \
      -location [list [expr {$x / $unit}] [expr {$y / $unit}]] \
      -buffer_name trim_split_${index}_$made -net_name trim_split_net_${index}_$made
    incr made
  }
  return $made
}

set violators [slew_pins]
set slew_before [llength $violators]
set split_nets {}
foreach pin $violators {
  set found [get_pins -quiet $pin]
  if {![llength $found]} continue
  foreach net [get_nets -quiet -of_objects $found] {
    dict set split_nets [get_full_name $net] 1
  }
}
set splits 0
set index 0
foreach name [dict keys $split_nets] {
  if {[[$block findNet $name] getSigType] in {POWER GROUND CLOCK}} continue
  incr splits [split_far_loads $name $index]
  incr index
}
puts "TRIM $slew_before slew pins on [dict size $split_nets] nets, $splits buffers for far loads"
# Repair resizes hold buffers for their own slew (run r035's trial: an HB4xp67 became a BUFx2 next to a
# removed one, and shift hold at FF read -25.5 ps), so each one, and each padding cell, gets its master back
# afterwards. A
# dont_touch on them stopped repair with RSZ-3006 on the nets that they load.
set hold_masters {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] || [string match trim_pad_* [$inst getName]]} {
    dict set hold_masters [$inst getName] [[$inst getMaster] getName]
  }
}
repair_design -slew_margin $trim_slew_margin -cap_margin $repair_cap_margin
set restored 0
dict for {name master} $hold_masters {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
  }
}
puts "TRIM $restored hold buffers resized by repair given their masters back"
# A hold buffer is a weak driver, and the route that follows lengthens some of its nets: in the trial on
# run r036's ECO database with the trim of deee88d, nine pins of scan-in nets driven by hold buffers read
# up to 337 ps at sign-off, where this session had read none over the limit. So a net driven by a hold
# buffer whose slew comes within the repair's margin of the limit gets a buffer beside the hold buffer,
# which takes all of its loads and adds to the hold of the paths through it. (A set_max_transition on the
# design below the kit's pin limit changed nothing here, so the slews are read pin by pin.)
set near_limit [expr {$trim_slew_limit_ps * (1.0 - $trim_slew_margin / 100.0)}]
set near_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name] && ![string match trim_pad_* $name]} continue
  set output [get_pins -quiet $name/Y]
  if {![llength $output]} continue
  set net [get_nets -quiet -of_objects $output]
  if {![llength $net]} continue
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {$worst > $near_limit} {
    dict set near_nets [get_full_name $net] $name
  }
}
set index 0
dict for {net_name driver} $near_nets {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm isInputSignal]} {
      lappend loads $pin
    }
  }
  lassign [[$block findInst $driver] getLocation] x y
  insert_buffer -net $net_name -load_pins $loads -buffer_cell $trim_split_buffer \
    -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
    -buffer_name trim_after_$index -net_name trim_after_net_$index
  incr index
}
puts "TRIM $index nets of hold buffers above $near_limit ps given a buffer"
puts "TRIM slew on the extracted wires after repair: [llength [slew_pins]] pins over the limit"
set_case_analysis 0 [get_ports scan_en]

# LEGALISATION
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
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty_nets [$net getName] 1
    }
  }
}
set unrouted [dict size $dirty_nets]
puts "TRIM [llength $changed] new or resized instances, $unrouted nets changed, slew violators $slew_before before repair"
global_connect
check_placement_strict $reports/${stage}_check_placement.txt
check_supply_pins

# ROUTE
# The incremental global router stopped with GRT-0703 (a pin without a routed segment) on the first removal,
# so the signal nets are routed again from a new global route, as in the ECO's shift round. Slew is not
# repaired on it, because that repair's estimates read the long h2c column nets at half their slew.
# Clock nets whose pins did not change keep their wires. Routed again in run r036, the trees moved 33 ps
# against lane 0's h2c inputs at FF after the trim, and those inputs missed shift hold by 25.4 ps.
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  if {[$net getSigType] eq "CLOCK" && ![dict exists $dirty_nets [$net getName]]} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
}
puts "TRIM $kept clock nets keep their wires"
sta::redirect_file_begin $reports/$stage.groute.txt
global_route -congestion_iterations 50 -congestion_report_file $reports/$stage.congestion.rpt -verbose
sta::redirect_file_end
global_connect
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/$stage.drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
puts "TRIM route violations $violations"
if {$violations > 0} {
  error "$violations routing violations after the trim, see $reports/$stage.drc.rpt"
}
set_thread_count $::env(NUM_THREADS)
write_db $::env(OUT)

# REPORT
# Timed on the global route's estimates. The final stage extracts the whole block.
estimate_parasitics -global_routing
set after [summary "after (global route estimates)"]
set handle [open $reports/$stage.txt w]
puts $handle $before
puts $handle $after
puts $handle "[dict size $removals] hold buffers removed, [llength $changed] new or resized instances, $unrouted nets changed"
close $handle
