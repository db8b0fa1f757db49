# POST-ROUTE ECO OF THE TOP
# The padding between each clock mux and its tree was sized on estimated wires. On the routed and extracted
# tree each clock's mean arrival is measured again, after the column balance, and padding buffers next to
# the mux come off or go on, one at a time, while the mean lies more than half a buffer's delay from its
# target. Taking off alone left the top's core registers at 560.1 ps against 595 ps after the column
# balance (run r026), 22 ps before the lanes' registers, so flat timing, whose reference arrival is then a
# lane register, read the h2c inputs 29 ps worse than sign-off did.
set eco_padding_limit 3
set eco_padding_stage_ps 25.0
set eco_setup_margin_ps 20.0

proc first_padding_buffer {clock} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ${clock}_padding_* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && ![string match ${clock}_padding_* [[$driver getInst] getName]]} {
      return [$inst getName]
    }
  }
  return ""
}

proc trim_padding {} {
  global clock_insertion_ps eco_padding_limit eco_padding_stage_ps clock_padding_buffer
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {clock target} $clock_insertion_ps {
    set changed 0
    set mean [lindex [dict get [mean_latencies] $clock] 0]
    while {abs($changed) < $eco_padding_limit && abs($mean - $target) > $eco_padding_stage_ps / 2} {
      set name [first_padding_buffer $clock]
      if {$name eq ""} break
      if {$mean > $target} {
        if {$changed > 0} break
        remove_buffers $name
        incr changed -1
      } else {
        if {$changed < 0} break
        lassign [[[ord::get_db_block] findInst $name] getLocation] x y
        insert_buffer -load_pins [get_pins $name/A] -buffer_cell $clock_padding_buffer \
          -buffer_name ${clock}_padding_eco_[expr {$changed + 1}] -net_name ${clock}_padded_eco_[expr {$changed + 1}] \
          -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
        incr changed
      }
      set mean [lindex [dict get [mean_latencies] $clock] 0]
    }
    puts [format "ECO CLOCK %-8s padding changed by %d buffers, mean %.1f ps against %.1f ps" $clock $changed \
      $mean $target]
  }
}

# LONG LEAVES
# Some leaf nets of the h2c output columns reach registers 100 um from their buffer (run r012: 179 ps of
# clock slew at typical, against 60). Registers further than the span from their leaf buffer get a buffer
# of their own next to them.
set eco_leaf_span_um 40.0
set eco_leaf_buffer BUFx12f_ASAP7_75t_L

proc split_long_leaves {} {
  global eco_leaf_span_um eco_leaf_buffer
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    # Pins are taken as timer objects, because the odb names of bus registers do not match as patterns.
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $eco_leaf_span_um * $unit} {
        lappend far $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {[llength $far] == 0} continue
    set location [list [expr {$sum_x / [llength $far] / $unit}] [expr {$sum_y / [llength $far] / $unit}]]
    insert_buffer -net [$net getName] -load_pins $far -buffer_cell $eco_leaf_buffer -location $location \
      -buffer_name eco_leaf_$split -net_name eco_leaf_net_$split
    incr split
  }
  puts "ECO CLOCK $split leaf nets split"
}

# TIE NETS
# Scan stitching left one TIELOx1 driving 81 loads over 77 um in the ring node (run r013: 530 ps of slew),
# and repair does not buffer a constant net, so every load gets a tie cell of its own.
proc split_tie_nets {} {
  foreach pin {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    repair_tie_fanout $pin
  }
}

# COLUMN BALANCE
# The columns were balanced at their feet on estimated wires, and some feet stand far from their trunk
# tap. Routed and extracted, the four h2c input columns spread from 570 to 688 ps at SS around a mean of
# 609 ps (run r014), so sign-off's port skew failed on 272 registers. Each column's mean is measured on
# the extracted wires, and balance buffers next to its foot come off a column later than the mean of all
# registers, one buffer's delay (about 26 ps at SS) at a time. No buffer goes on an early column, and the
# first buffer of a chain stays: either would change the long net from the trunk, whose placement
# estimate read up to 90 ps more than its extraction.
# A buffer comes off only where the column stays at or after the mean. In run r026 the second pass took
# h2c0_in from 14.2 ps after the mean to 9.9 ps before it, the shift round's re-route moved it 20 ps
# earlier again, and its stage registers, captured 30 ps before the mean at SS, missed func setup on the
# h2c inputs by 18.1 ps while their shift hold at FF kept 29.9 ps.
set eco_balance_stage_ps 26.0
set eco_balance_passes 4

# Register clock pins under a column foot, through buffers, inverters and clock gates.
proc foot_members {foot} {
  set found {}
  set nets [list [[$foot findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^ICG} $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc find_column_feet {} {
  set ::column_feet {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^core_foot_(.+)$} [$inst getName] -> name]} {
      dict set ::column_feet $name [list $inst [foot_members $inst]]
    }
  }
  if {[dict size $::column_feet] == 0} {
    error "no column feet (core_foot_*) in the routed database"
  }
}

# The balance buffer that drives a column's foot, or "".
proc foot_balance_buffer {name foot} {
  set net [[$foot findITerm A] getNet]
  if {$net eq "NULL"} { return "" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  if {![string match ${name}_balance_* [$inst getName]]} { return "" }
  set feed [[[$inst findITerm A] getNet] getFirstOutput]
  if {$feed eq "NULL" || ![string match ${name}_balance_* [[$feed getInst] getName]]} { return "" }
  return [$inst getName]
}

proc balance_routed_columns {} {
  global eco_balance_stage_ps eco_balance_passes
  find_column_feet
  set removed 0
  for {set pass 1} {$pass <= $eco_balance_passes} {incr pass} {
    set target [lindex [dict get [mean_latencies] core_clk] 0]
    set changed 0
    dict for {name mean} [column_means] {
      set foot [lindex [dict get $::column_feet $name] 0]
      set delta [expr {$mean - $target}]
      set count [expr {$delta < $eco_balance_stage_ps ? 0 : \
        ($pass == 1 ? int(floor($delta / $eco_balance_stage_ps)) : 1)}]
      set taken 0
      while {$taken < $count} {
        set buffer [foot_balance_buffer $name $foot]
        if {$buffer eq ""} break
        remove_buffers $buffer
        incr taken
      }
      puts [format "ECO CLOCK pass %d column %-12s mean %.1f ps, all registers %.1f ps, %d balance buffers taken off" \
        $pass $name $mean $target $taken]
      incr removed $taken
      incr changed $taken
    }
    if {$changed == 0} break
  }
  dict for {name mean} [column_means] {
    puts [format "ECO CLOCK column %-12s mean %.1f ps after balancing" $name $mean]
  }
  puts "ECO CLOCK $removed balance buffers taken off"
}

# LANE SCAN CLOCKS
# In shift each lane's scan_clk pin came straight from the port, about 370 ps ahead of the top's padded
# tree, so lane outputs into top registers missed shift hold by up to 189 ps in flat timing (run r013).
# Each lane pin gets padding buffers beside it until its arrival is the top registers' mean scan_clk
# arrival less the lane's own mean arrival from its pin (its core_clk figure: both clock pins feed the
# lane's clock multiplexer and the same tree).
proc scan_pin_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times scan_clk]} {
    error "no scan_clk arrival at [get_full_name $pin]"
  }
  return [expr {[tcl::mathfunc::max {*}[dict values [dict get $times scan_clk]]] * 1e12}]
}

proc pad_lane_scan_clocks {} {
  global lane_clock_report clock_padding_buffer clock_padding_limit clock_insertion_tolerance_ps
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set lane_arrival [lane_core_arrival $lane_clock_report]
  set top_mean [lindex [dict get [mean_latencies] scan_clk] 0]
  set target [expr {$top_mean - $lane_arrival}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "rsfec_lane"} continue
    set lane [$inst getName]
    set pin [get_pins $lane/scan_clk]
    lassign [[$inst findITerm scan_clk] getAvgXY] found x y
    set added 0
    set arrival [scan_pin_arrival $pin]
    while {$arrival < $target - $clock_insertion_tolerance_ps && $added < $clock_padding_limit} {
      incr added
      insert_buffer -load_pins $pin -buffer_cell $clock_padding_buffer -buffer_name ${lane}_scan_padding_$added \
        -net_name ${lane}_scan_padding_$added -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
      set arrival [scan_pin_arrival $pin]
    }
    puts [format "ECO CLOCK %s scan_clk %d padding buffers, arrival %.1f ps, target %.1f ps (top mean %.1f, lane %.1f)" \
      $lane $added $arrival $target $top_mean $lane_arrival]
  }
}

# TEST MODE NET
# test_mode is a constant in both modes, so repair left its 574 um net behind one BUFx4, and sign-off read
# 2.26 ns of slew on it (run r012). The net is repaired once with the constant lifted.
proc before_eco_repair {mode} {
  if {$mode eq "shift"} {
    pad_lane_scan_clocks
    return
  }
  balance_routed_columns
  trim_padding
  split_long_leaves
  split_tie_nets
  unset_case_analysis [get_ports test_mode]
  repair_design {*}[repair_design_margins]
  set_case_analysis 0 [get_ports test_mode]
}

# SLEW IN THE ECO
# The func round's repair judges the nets it changes on placement estimates, and the shift round's
# full re-route made some of them longer: run r026 signed off 21 pins over the 320 ps limit, the worst
# (449 ps) a repeater 170 um from the next, the rest the h2c registers' outputs and hold buffers 1 to
# 35 ps over. In the ECO, repeaters stand at most 100 um apart and the slew margin is 30%.
set repair_slew_margin 30
if {![llength [info commands repair_design_margins_common]]} {
  rename repair_design_margins repair_design_margins_common
  proc repair_design_margins {} {
    concat -max_wire_length 100 [repair_design_margins_common]
  }
}

# HOLD CELLS IN THE ECO
# The delay cells that the stages before routing free for hold repair stay barred here. In the func round
# of the trial on run r027's first lane views, hold repair at FF put a third HB4xp67 (120 ps at SS) on
# h2c_in[11], and after the re-route its stage register missed setup by 40.0 ps at SS. A buffer's step
# costs about 2.2 times its FF delay at SS, a delay cell's about 2.7 times, and the steps are finer.
# The transmit ports' padding pairs and drivers keep the delay fitted at the global route (eco.tcl).
proc repair_timing {args} {
  keep_transmit_paths 1
  repair_timing_kit -max_buffer_percent $::max_buffer_percent -skip_buffer_removal {*}$args
  keep_transmit_paths 0
}
