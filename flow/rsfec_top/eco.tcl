# TIMING REPAIR
# The ECO's full re-route of run r015 moved setup by 48 ps against its estimate, so repair before
# routing keeps 20.
set setup_margin_ps 20
set hold_margin_ps 10
set repair_flavor SLVT
set repair_flavor_max_share 0.35
set hold_buffer BUFx2_ASAP7_75t_R

# Flat timing across the levels reads hold inside a lane 4 to 6 ps worse than the lane alone, so the lane
# keeps that margin. The top's own paths are timed as they are here.
set hold_margin_block_ps 0

# Delay-line inputs need about 50 ps of hold at every corner, so room is left beside the macro pins
# for about five buffers an input.
set macro_hold_buffers 5

# ECO ROUTING
set eco_reroute_limit 3

# Shift-mode hold is repaired in a session of its own after the functional one. Run r015 lost up to 16 ps
# of shift hold at FF on the h2c inputs between the repair and the routed sign-off, so shift keeps 20.
set shift_hold_margin_ps 20

# Run r015 left 105 pins over the 320 ps slew limit after routing.
set repair_slew_margin 20
set repair_cap_margin 10

# SHIFT PATHS
# The functional SDC holds scan_en at 0. Repair after the tree sees it free, so that the scan paths
# between neighbouring flops get hold repair too (sign-off's shift mode checks them on the same trees).
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]

  # The receive data's hold budget counts from the port clock here, because the lane registers that sample
  # it are inside the lane's view and the top has none on the lane clocks. The lane's view adds its own
  # 350 ps of clock insertion to the hold arc, which the SerDes times at its pin, so repair would pad every
  # receive bit by about 300 ps. Repair leaves these paths alone, and flat timing judges them.
  set_false_path -hold -from [get_ports rx*_data*]
}

# The receive data's budget in shift counts from the port clock as in func (see free_scan_enable).
proc shift_repair_exceptions {} {
  set_false_path -hold -from [get_ports rx*_data*]
  # Hold repair inserts no buffer that breaks setup, but only in the mode it times. With the 10 ns scan
  # clock, the shift session of run r022 put delay cells on logic that the functional paths share (the
  # correction channels' pointers into the delay-line macros, the ring node's crossings) and took func
  # setup at SS from -13.0 to -370.8 ps between the global-route stage's two sessions. For repair alone,
  # paths between registers are held to the core period less its setup uncertainty, so that a buffer
  # that func setup can't afford is refused. Port paths keep the shift budgets.
  set registers [all_registers]
  set_max_delay [expr {$::clock_period_ps - 28.3}] -from $registers -to $registers

  # The bound left the h2c ports to their 4 ns shift budgets, and their hold chains then cost func setup
  # 116 ps at global route (trial of this bound on run r022). For repair the ports get func's room inside
  # the level: the core period less 425 ps outside and the setup uncertainty, counted back from the scan
  # clock's edge and uncertainty.
  set scan_clock [get_clocks scan_clk]
  set scan_period [get_property $scan_clock period]
  set inside [expr {$::clock_period_ps - 28.3 - 425.0}]
  set outside [expr {$scan_period - 300.0 - $inside}]
  set edge [at_mean_arrival scan_clk]
  set_input_delay {*}$edge -max $outside [get_ports h2c_in*]
  set_output_delay {*}$edge -max $outside [get_ports h2c_out*]
  puts [format "SHIFT REPAIR h2c ports held to %.1f ps inside the level (scan period %.1f ps)" $inside $scan_period]
}

# SHIFT-MODE TREES
# In shift, scan_clk reaches the ring clock multiplexer beside its west port at once, but the core clock
# multiplexer only after 290 um of wire to the core_clk port in the south channel. The ring registers
# were then clocked 176 ps (SS) and 146 ps (FF) before the core registers, and every ring-to-core
# crossing needed that much hold delay: five cfg_spacing bits still missed by 37.6 ps after the
# global-route stage's repair (run r023). The multiplexer's scan input gets padding buffers, one at a
# time, while the ring registers stay at least shift_ring_lead_ps ahead of the core registers' mean at
# every corner, so that no core-to-ring path needs new hold delay. The buffers scale about 1.75 times
# from FF to SS where the wire does not, so FF keeps the larger remainder. Functional mode holds the
# multiplexer on ring_clk and does not see them.
set shift_ring_lead_ps 15.0
set shift_ring_padding_limit 12

proc tree_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } else {
        dict set sinks [string map {\\ ""} [$inst getName]/[[$iterm getMTerm] getName]] 1
      }
    }
  }
  return $sinks
}

# Mean scan_clk arrival of the ring registers and of all others, {corner {ring others}} in ps.
proc shift_tree_means {ring_sinks} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set times {}
  dict for {pin corners} [dict get $all scan_clk] {
    set group [expr {[dict exists $ring_sinks [string map {\\ ""} [get_full_name $pin]]] ? "ring" : "others"}]
    dict for {corner time} $corners { dict lappend times $corner $group [expr {$time * 1e12}] }
  }
  set means {}
  dict for {corner groups} $times {
    set pair {}
    foreach group {ring others} {
      if {![dict exists $groups $group]} { error "no $group registers on scan_clk at $corner" }
      set values [dict get $groups $group]
      lappend pair [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    dict set means $corner $pair
  }
  return $means
}

proc balance_shift_trees {} {
  global shift_ring_lead_ps shift_ring_padding_limit clock_padding_buffer
  set ring_sinks [tree_sinks [clock_net_of_mux u_ring_clock_mux]]
  set scan_pin {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_ring_clock_mux.clk_scan* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne "test_mode"
          && ![string match channel_net* [[$iterm getNet] getName]]} {
        lappend scan_pin [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $scan_pin] != 1} { error "scan inputs on the ring clock multiplexer: '$scan_pin', not one" }
  # Each buffer goes in right before the multiplexer's pin, so the chain grows from there. A buffer is
  # added only where the step of the last one (30 ps assumed for the first) still leaves the
  # ring registers the lead at every corner, so no buffer is ever taken out again.
  set means [shift_tree_means $ring_sinks]
  set steps [dict map {corner pair} $means { expr {30.0} }]
  set added 0
  while 1 {
    set fits 1
    dict for {corner pair} $means {
      lassign $pair ring others
      puts [format "SHIFT TREES %d ring scan padding buffers, %s: ring %.1f ps, others %.1f ps" $added $corner $ring $others]
      if {$others - $ring - $shift_ring_lead_ps < 1.1 * [dict get $steps $corner]} { set fits 0 }
    }
    if {!$fits || $added >= $shift_ring_padding_limit} break
    insert_buffer -load_pins [get_pins [lindex $scan_pin 0]] -buffer_cell $clock_padding_buffer \
      -buffer_name ring_scan_padding_$added -net_name ring_scan_padding_$added
    incr added
    estimate_parasitics -placement
    set next [shift_tree_means $ring_sinks]
    dict for {corner pair} $next {
      dict set steps $corner [expr {[lindex $pair 0] - [lindex [dict get $means $corner] 0]}]
    }
    set means $next
  }
}

# HOLD BUFFERS
# The kit's delay cells are barred with every *xp* cell, but they give hold repair two to four times a
# buffer's delay in one cell, so they are freed while repair runs.
set hold_delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]

# Repair may add up to 20% of the instances as buffers by default. The h2c ports' hold budgets and the
# paths between columns at FF took more than 11,000 buffers in the first runs of the whole top.
# Buffer removal is left out: at global route its first move on the reset nets stopped the incremental
# router with GRT-0228 (an edge usage of 65529, an underflow), in two runs on the same database.
set max_buffer_percent 40
if {![llength [info commands repair_timing_kit]]} {
  rename repair_timing repair_timing_kit
  proc repair_timing {args} {
    unset_dont_use $::hold_delay_cells
    repair_timing_kit -max_buffer_percent $::max_buffer_percent -skip_buffer_removal {*}$args
    set_dont_use $::hold_delay_cells
  }
}
