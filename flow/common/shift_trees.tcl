# SHIFT-MODE TREE BALANCE
# In shift every clock multiplexer passes scan_clk, so the trees that functional mode balances each from
# its own port start from wherever scan_clk reaches their multiplexer. Paths between the trees then need
# hold delay for the difference, on inputs that functional paths often share. Here each multiplexer's
# tree is measured (mean scan_clk arrival of the registers behind it, through buffers, inverters and clock
# gates), the latest tree is the reference, and every other multiplexer's scan input gets BUFx4 padding,
# one buffer at a time, while its registers stay lead_ps ahead of the reference at every corner. Each
# buffer goes in right before the multiplexer's pin. Functional mode holds the multiplexers on their
# functional clocks and does not see the padding.
set shift_tree_buffer BUFx4_ASAP7_75t_L
set shift_tree_padding_limit 12

# Register clock pins behind a net, as names without escapes.
proc shift_tree_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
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

# Whether a net is driven from the port through buffers alone.
proc shift_tree_from_port {net port} {
  for {set depth 0} {$depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { return 0 }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
    if {$net eq ""} { return 0 }
  }
  return 0
}

# The multiplexer's output net and its scan input pin, the input of its clk_scan gate that scan_clk
# drives through buffers alone.
proc shift_tree_mux {mux} {
  set output ""
  set scan_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match $mux.clk_out* $name]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [$iterm getNet] }
      }
    }
    if {[string match $mux.clk_scan* $name]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [shift_tree_from_port [$iterm getNet] scan_clk]} {
          lappend scan_pins [string map {\\ ""} $name]/[[$iterm getMTerm] getName]
        }
      }
    }
  }
  if {$output eq "" || [llength $scan_pins] != 1} {
    error "clock multiplexer $mux: output net '$output', scan inputs '$scan_pins' (one of each expected)"
  }
  return [list $output [lindex $scan_pins 0]]
}

# {mux {corner ps}}: the mean scan_clk arrival of each multiplexer's registers.
proc shift_tree_means {groups} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all scan_clk]} { error "no register on scan_clk" }
  set times {}
  dict for {pin corners} [dict get $all scan_clk] {
    set name [string map {\\ ""} [get_full_name $pin]]
    dict for {mux sinks} $groups {
      if {[dict exists $sinks $name]} {
        dict for {corner time} $corners { dict lappend times $mux $corner [expr {$time * 1e12}] }
      }
    }
  }
  set means {}
  dict for {mux sinks} $groups {
    if {![dict exists $times $mux]} { error "no register behind $mux on scan_clk" }
    dict for {corner values} [dict get $times $mux] {
      dict set means $mux $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  return $means
}

proc shift_tree_report {means label} {
  dict for {mux corners} $means {
    dict for {corner time} $corners {
      puts [format "SHIFT TREES %s: %-18s %s %.1f ps" $label $mux $corner $time]
    }
  }
}

proc balance_shift_trees {muxes lead_ps} {
  global shift_tree_buffer shift_tree_padding_limit
  set groups {}
  set scan_pin {}
  foreach mux $muxes {
    lassign [shift_tree_mux $mux] net pin
    dict set groups $mux [shift_tree_sinks $net]
    dict set scan_pin $mux $pin
  }
  set means [shift_tree_means $groups]
  shift_tree_report $means "before"
  # The reference is the latest tree at the slow corner.
  set corners [dict keys [dict get $means [lindex $muxes 0]]]
  set corner [lindex $corners 0]
  set reference [lindex $muxes 0]
  foreach mux $muxes {
    if {[dict get $means $mux $corner] > [dict get $means $reference $corner]} { set reference $mux }
  }
  puts "SHIFT TREES reference $reference"
  foreach mux $muxes {
    if {$mux eq $reference} continue
    # A buffer is added only where the step of the last one (30 ps assumed for the first) still leaves
    # the lead at every corner, so no buffer is taken out again.
    set steps [dict map {corner time} [dict get $means $mux] { expr {30.0} }]
    set added 0
    while {$added < $shift_tree_padding_limit} {
      set fits 1
      foreach corner $corners {
        set room [expr {[dict get $means $reference $corner] - [dict get $means $mux $corner] - $lead_ps}]
        if {$room < 1.1 * [dict get $steps $corner]} { set fits 0 }
      }
      if {!$fits} break
      set name [string map {. _} $mux]_scan_padding_$added
      insert_buffer -load_pins [get_pins [dict get $scan_pin $mux]] -buffer_cell $shift_tree_buffer \
        -buffer_name $name -net_name $name
      incr added
      estimate_parasitics -placement
      set next [shift_tree_means $groups]
      foreach corner $corners {
        dict set steps $corner [expr {[dict get $next $mux $corner] - [dict get $means $mux $corner]}]
      }
      set means $next
    }
    puts "SHIFT TREES $mux: $added padding buffers"
  }
  shift_tree_report $means "after"
}
