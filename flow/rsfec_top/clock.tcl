# CLOCK TREE
# Two roots, after the core and ring clock muxes. Each lane has its own tree inside, so the top's core
# tree is balanced against the latency in the lane's timing view.
set clock_roots {u_core_clock_mux u_ring_clock_mux}
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_sink_cluster 20
set clock_sink_diameter 40
set clock_min_layer M4
set clock_wire_layer M5
set clock_ndr none

# INSERTION DELAY
# The top's own core registers get the full 595 ps. Each lane's core_clk pin gets its own trunk, timed
# to 595 ps less the lane's own mean arrival from its pin. The ring and scan clocks only need balance.
set clock_insertion_ps {core_clk 595}
set clock_skew_limit_ps {core_clk 100 ring_clk 300}
set clock_mux_of {core_clk u_core_clock_mux ring_clk u_ring_clock_mux}
set clock_insertion_tolerance_ps 10
set clock_padding_buffer BUFx4_ASAP7_75t_L
set clock_padding_limit 40
set lane_trunk_buffer BUFx12f_ASAP7_75t_L
set lane_trunk_stage 100.0           ;# um between trunk buffers
set lane_clock_report $::env(BUILD)/rsfec_lane/abstract/rsfec_lane_SS.clocks.txt

# DETACHED SINKS
# The tree builder puts macros on a tree of their own and clocks them early. The delay-line clock pins
# and the lanes' core_clk pins are taken off before the tree is built, the delay lines are joined to the
# register tree afterwards, and the lanes to their trunks.
set clock_detached_pins {fakeregfile_128x64 {rclk wclk} rsfec_lane {core_clk}}

proc before_clock_tree {} {
  global clock_detached_pins
  set ::detached_sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $clock_detached_pins $master]} continue
    foreach pin [dict get $clock_detached_pins $master] {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend ::detached_sinks [list $iterm $net]
      $iterm disconnect
    }
  }
  puts "CLOCK [llength $::detached_sinks] macro clock pins detached"
}

proc after_clock_padding {} {
  global lane_clock_report
  set block [ord::get_db_block]
  set lane_arrival [lane_core_arrival $lane_clock_report]
  foreach sink $::detached_sinks {
    lassign $sink iterm net
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "rsfec_lane"} {
      build_lane_trunk $iterm $net [expr {595.0 - $lane_arrival}]
    } else {
      join_register_tree $iterm $net
    }
  }
}

# The lane's mean core_clk arrival from its own clock report.
proc lane_core_arrival {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line {^core_clk\s+\d+\s+([\d.]+)} $text -> mean]} {
    error "no core_clk arrival in $file"
  }
  puts "CLOCK lane core_clk mean arrival $mean ps from its pin"
  return $mean
}

# A delay-line clock pin joins the leaf net of the nearest register that its old net clocked.
proc join_register_tree {iterm net} {
  set root [clock_root $net]
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {[clock_root $leaf] ne $root} continue
    set best $leaf
    set best_distance $distance
  }
  if {$best eq ""} {
    error "no register under [$net getName] for [[$iterm getInst] getName]"
  }
  $iterm connect $best
}

# Walks a clock net up through buffers, inverters and clock gates to the net that starts it.
proc clock_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^ICG} $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
}

# A lane pin gets a chain of trunk buffers from the clock mux, one every lane_trunk_stage um along the
# path, then padding buffers at the pin until its arrival reaches the target.
proc build_lane_trunk {iterm net target} {
  global lane_trunk_buffer lane_trunk_stage clock_padding_buffer clock_padding_limit clock_insertion_tolerance_ps
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set inst [$iterm getInst]
  set lane [$inst getName]
  set index [regsub -all {\D} $lane ""]
  $iterm connect $net
  set pin [get_pins -of_objects [get_cells $lane] -filter "name == core_clk"]

  # TRUNK
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set driver $other }
  }
  lassign [$driver getAvgXY] found start_x start_y
  lassign [$iterm getAvgXY] found end_x end_y
  set length [expr {(abs($end_x - $start_x) + abs($end_y - $start_y)) / double($unit)}]
  set stages [expr {max(1, int(ceil($length / $lane_trunk_stage)))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [insert_buffer -load_pins $pin -buffer_cell $lane_trunk_buffer \
      -buffer_name lane${index}_trunk_$stage -net_name lane${index}_trunk_$stage]
    set fraction [expr {double($stage) / ($stages + 1)}]
    set trunk_inst [$block findInst lane${index}_trunk_$stage]
    $trunk_inst setLocation [expr {int($start_x + $fraction * ($end_x - $start_x))}] \
      [expr {int($start_y + $fraction * ($end_y - $start_y))}]
    $trunk_inst setPlacementStatus PLACED
  }

  # PADDING
  set added 0
  estimate_parasitics -placement
  set arrival [pin_arrival $pin]
  while {$arrival < $target - $clock_insertion_tolerance_ps && $added < $clock_padding_limit} {
    incr added
    insert_buffer -load_pins $pin -buffer_cell $clock_padding_buffer \
      -buffer_name lane${index}_padding_$added -net_name lane${index}_padding_$added
    set padding [$block findInst lane${index}_padding_$added]
    $padding setLocation [expr {int($end_x)}] [expr {int($end_y)}]
    $padding setPlacementStatus PLACED
    estimate_parasitics -placement
    set arrival [pin_arrival $pin]
  }
  puts [format "CLOCK %s core_clk trunk %d stages, %d padding buffers, arrival %.1f ps, target %.1f ps" \
    $lane $stages $added $arrival $target]
}

# Late rising arrival of the core clock at a pin, in ps.
proc pin_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times core_clk]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  return [expr {[tcl::mathfunc::max {*}[dict values [dict get $times core_clk]]] * 1e12}]
}
