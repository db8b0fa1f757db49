# POST-ROUTE ECO OF THE TOP
# The padding between each clock mux and its tree was sized on estimated wires. On the routed and extracted
# tree each clock's mean arrival is measured again, and padding buffers next to the mux come off while the
# mean lies above its target by more than the tolerance.
set eco_padding_limit 3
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
  global clock_insertion_ps clock_insertion_tolerance_ps eco_padding_limit
  dict for {clock target} $clock_insertion_ps {
    set removed 0
    set mean [lindex [dict get [mean_latencies] $clock] 0]
    while {$removed < $eco_padding_limit && $mean > $target + $clock_insertion_tolerance_ps} {
      set name [first_padding_buffer $clock]
      if {$name eq ""} break
      remove_buffers $name
      incr removed
      set mean [lindex [dict get [mean_latencies] $clock] 0]
    }
    puts [format "ECO CLOCK %-8s %d padding buffers taken off, mean %.1f ps against %.1f ps" $clock $removed \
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

# TEST MODE NET
# test_mode is a constant in both modes, so repair left its 574 um net behind one BUFx4, and sign-off read
# 2.26 ns of slew on it (run r012). The net is repaired once with the constant lifted.
proc before_eco_repair {mode} {
  if {$mode ne "func"} return
  trim_padding
  split_long_leaves
  split_tie_nets
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports test_mode]
}
