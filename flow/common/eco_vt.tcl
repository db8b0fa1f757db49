# The last hold misses of a routed block are mended by threshold flavour alone: a buffer or inverter on the
# hold path takes the next slower flavour of its master (SLVT, LVT, RVT), which has the same footprint and
# pins, so the wires stay as they are and no routing runs. A re-route moves single nets by 20 ps and more
# (after run r036 the trim's route took the last wire of h2c_in[101] from 28.1 to 10.3 ps of delay at FF,
# and its shift hold from a predicted 25.1 to -0.9 ps), so a fix that routes again cannot be the last one.
#
# The flow runs the hold session in shift mode at FF. Functional hold is left to the ECO and the trim,
# because at the top the receive bits miss it by about 150 ps at FF through the lane's timing view (the
# 'tool:' row of sign-off's pending list), which no flavour swap must pad.
#
# The last setup misses are mended the other way: a cell on the worst setup path takes the next faster
# flavour, the slowest cell first. In the trial top on run r038's lane the paths from the ring node to lane
# 3's SPACING and snapshot registers (about 500 um through ten repeaters, most of them RVT) read 34 to 50 ps
# worse at sign-off than in the trim that had last timed them, on the trim's own re-route.
#
# Sign-off holds the registers at a clock's ports within 5% of its period of the clock's mean arrival
# (its port skew). In the top of the run after r038 the 136 registers of lane 0's h2c input column arrived
# 40 to 52 ps after the core clock's mean at SS, where the ECO's column balance, on its own route, had read
# the column 22 ps after the mean. So before the setup swaps, the clock buffers above the latest port
# registers take faster flavours, leaf first, where no port register below them would come near the early
# end of the band.
#
# VT_MODE extract writes the parasitics of the routed database (OUT names the file). VT_MODE hold loads
# one corner and the SDC in VT_SDC, as sign-off does, with the parasitics read before the SDC (its port
# delays refer to the register nearest the clock's mean arrival on these wires), and swaps flavours on the
# worst hold paths until each endpoint keeps the margin; it writes the swaps (OUT). VT_MODE setup loads the
# slow corner and the functional SDC, applies the swaps of VT_SWAPS, gives back those whose paths would
# fall below the setup margin, then swaps clock buffers for port skew and cells of the paths still below
# the setup target to faster flavours, writes those swaps (VT_FAST) and the database (OUT). VT_MODE check
# loads the fast corner and the SDC in VT_SDC, gives back each faster swap of VT_FAST through whose cell, or
# from whose registers, a hold path falls below the hold margin, and writes the database (OUT); the flow
# runs it with the functional and the shift SDC.
source flow/common/open.tcl
source flow/$design/clock.tcl
source flow/$design/eco.tcl
source flow/common/slew.tcl
set mode $::env(VT_MODE)
set block [ord::get_db_block]
set ::clock_tree_built 1

# The hold margin covers what the one-corner session and sign-off still differ by (the port delays'
# reference register may change with a swap), with the level's block margin on top (flow/$design/eco.tcl),
# and the setup margin the flavour's slower delay on the paths that the swapped cell also drives.
set vt_hold_margin_ps [expr {3.0 + $hold_margin_block_ps}]
set vt_setup_margin_ps 10.0
set vt_hold_limit_ps 0.0
set vt_slower {SL L L R}
set vt_rounds 6
# The setup target covers the slack that sign-off and this session still differ by.
set vt_setup_target_ps 10.0
set vt_faster {R L L SL}
set vt_fast_rounds 24
# Sign-off's port skew limit, a share of the clock's period, less a margin for the typical corner, which
# this session does not load.
set vt_port_skew_share 0.05
set vt_port_skew_margin_ps 5.0
set vt_port_skew_rounds 12
# A clock buffer's swap is taken only where every port register below it stays this far inside the band's
# early end, which covers the most that one swap moves them.
set vt_port_skew_room_ps 10.0
# Sign-off's slew limit at SS, and the share below it that a slower swap must leave on every pin of the nets
# that the cell drives. A hold buffer is a weak driver: in the top built on commit 2f8aa56, sign-off read
# 346.3 ps at a hold buffer's output and 352.2 ps at the h2c register's scan input that it drives.
set vt_slew_limit_ps 320.0
set vt_slew_margin 0.05
# A cell is tried slower for slew only where its nets already read this share of the limit.
set vt_slew_floor 0.5

# The next flavour of a master in the order given (a dict from flavour to flavour), or "" at its end.
proc next_master {order master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  if {![dict exists $order $flavour]} {
    return ""
  }
  set name $stem[dict get $order $flavour]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# The combinational standard cells of a path, slowest first by their delay on it (from their input pin's
# arrival to their output's). Registers, macros and the lanes keep their masters.
proc slowest_cells {path} {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {[string match *_ASAP7_75t_* [get_property $inst ref_name]] && ![llength [get_pins -quiet $name/CLK]]} {
        lappend cells [list $name [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return [lmap cell [lsort -real -decreasing -index 1 $cells] { lindex $cell 0 }]
}

# A swap file has a heading line and then a line for each swapped cell: its name, its master before, its
# master after and the first endpoint that it was swapped for. The heading keeps a file without swaps from
# being empty, which the flow takes for a failed stage.
set swap_heading "# cell, master before, master after, first endpoint"
proc read_swaps {file} {
  global swap_heading
  set swaps {}
  set handle [open $file]
  if {[gets $handle line] < 0 || $line ne $swap_heading} {
    error "$file does not start with the swap file heading"
  }
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 4} {
      error "unparsed line in $file: $line"
    }
    lassign $line name original swapped endpoint
    dict set swaps $name [list $original $swapped $endpoint]
  }
  close $handle
  return $swaps
}
proc write_swaps {file swaps} {
  global swap_heading
  set handle [open $file w]
  puts $handle $swap_heading
  dict for {name swap} $swaps {
    puts $handle [list $name {*}$swap]
  }
  close $handle
}

# The worst slack (DELAY max or min) of the paths through a cell's outputs.
proc worst_through {inst delay} {
  set worst 1e30
  foreach path [find_timing_paths -through [get_pins -of_objects $inst -filter "direction == output"] \
      -path_delay $delay -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# The register clock pins below a cell's output, through buffers and inverters.
proc registers_below {inst} {
  set found {}
  set nets [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load [get_cells -of_objects $pin]
      if {[regexp {^(BUF|INV|HB)} [get_property $load ref_name]]} {
        lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $load -filter "direction == output"]]
      } elseif {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend found $pin
      }
    }
  }
  return $found
}

# The worst hold through a cell's outputs and of the paths launched by the registers below it.
proc worst_hold {inst} {
  set worst [worst_through $inst min]
  set clocked [registers_below $inst]
  if {[llength $clocked]} {
    foreach path [find_timing_paths -from $clocked -path_delay min -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Each clock's register clock pins with their arrival in ps (the latest over the corners loaded), as the
# SDC's port delays read them.
proc clock_arrivals {} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set arrivals $clock [get_full_name $pin] [expr {[tcl::mathfunc::max {*}[dict values $corners]] * 1e12}]
    }
  }
  return $arrivals
}

# The clock pins of the registers at ports: those that capture from an input and those that launch to an
# output, the clocks' own ports left out.
proc port_registers {} {
  set registers {}
  set inputs {}
  foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
      lappend inputs $port
    }
  }
  foreach {side objects} [list endpoint [list -from $inputs] startpoint [list -to [all_outputs]]] {
    foreach path [find_timing_paths {*}$objects -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      set inst [get_cells -quiet -of_objects [get_property $path $side]]
      if {[llength $inst] && [llength [get_pins -quiet [get_full_name $inst]/CLK]]} {
        dict set registers [get_full_name $inst]/CLK 1
      }
    }
  }
  return [dict keys $registers]
}

# A cell of a swap file, which must be in the design with one of the masters given.
proc swapped_cell {name masters source} {
  set inst [get_cells -quiet $name]
  if {![llength $inst]} {
    error "swapped cell $name is not in the design"
  }
  if {[get_property $inst ref_name] ni $masters} {
    error "$name is [get_property $inst ref_name], not [join $masters { or }] as $source left it"
  }
  return $inst
}

# Swaps flavours on the worst path (DELAY max or min) into each endpoint until it keeps the target: each round
# takes the first cell that the proc CELLS lists for the path, leaves out the cells in KEEP, and gives it the
# next flavour in ORDER. Returns the swaps as a swap file holds them.
proc swap_paths {endpoints delay target rounds cells order keep} {
  set swaps {}
  set fixed 0
  set left 0
  foreach endpoint $endpoints {
    set pin [get_pins -quiet $endpoint]
    if {![llength $pin]} {
      set pin [get_ports $endpoint]
    }
    for {set round 0} {$round < $rounds} {incr round} {
      set path [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
      set slack [get_property $path slack]
      if {$slack >= $target} break
      set swapped 0
      foreach name [$cells $path] {
        if {[dict exists $keep $name]} continue
        set inst [get_cells $name]
        set master [get_property $inst ref_name]
        set next [next_master $order $master]
        if {$next eq ""} continue
        replace_cell $inst [get_lib_cells */$next]
        set original $master
        set first $endpoint
        if {[dict exists $swaps $name]} {
          lassign [dict get $swaps $name] original _ first
        }
        dict set swaps $name [list $original $next $first]
        puts [format "VT %s %s -> %s for %s (%.1f ps before)" $name $master $next $endpoint $slack]
        set swapped 1
        break
      }
      if {!$swapped} break
    }
    set slack [get_property [lindex [find_timing_paths -to $pin -path_delay $delay] 0] slack]
    if {$slack >= $target} {
      incr fixed
    } else {
      incr left
      puts [format "VT %s keeps %.1f ps: no cell left to swap on its path" $endpoint $slack]
    }
  }
  puts "VT [dict size $swaps] cells swapped, $fixed endpoints at $target ps or more, $left below"
  return $swaps
}

# A data-path cell with one input and one output (buffer, inverter or delay cell) on the path.
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    if {![regexp {^(BUF|INV|HB)} $cell]} continue
    lappend cells [get_full_name $inst]
  }
  return $cells
}

# The worst slew in ps on the pins of the nets that a cell drives.
proc output_slew_ps {inst} {
  set worst 0.0
  foreach net [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == output"]] {
    set worst [expr {max($worst, [worst_slew_ps $net])}]
  }
  return $worst
}

# A slew file lists, under its heading, the cells that must keep their flavour for slew: name, master and
# the slew in ps that the next slower master would give.
set slew_heading "# cell, master, slew at SS with the next slower master (ps)"
proc read_slew_keep {file} {
  global slew_heading
  set keep {}
  set handle [open $file]
  if {[gets $handle line] < 0 || $line ne $slew_heading} {
    error "$file does not start with the slew file heading"
  }
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 3} {
      error "unparsed line in $file: $line"
    }
    dict set keep [lindex $line 0] 1
  }
  close $handle
  return $keep
}

if {$mode eq "extract"} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(OUT)
  exit
}

read_spef $::env(VT_SPEF)
# VT_MODE slew loads the slow corner and the functional SDC, tries the next slower flavour of each buffer,
# inverter and delay cell whose nets already read the floor share of the limit, and lists (OUT) those with
# which a pin would come within the margin of the limit. The hold session leaves them alone.
if {$mode eq "slew"} {
  if {$timing_corners ne "SS"} {
    error "a slew session loads the slow corner alone, not $timing_corners"
  }
  read_sdc_strict $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set near [expr {$vt_slew_limit_ps * (1.0 - $vt_slew_margin)}]
  set floor [expr {$vt_slew_limit_ps * $vt_slew_floor}]
  set handle [open $::env(OUT) w]
  puts $handle $slew_heading
  set tried 0
  set kept 0
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![regexp {^(BUF|INV|HB)} $master]} continue
    set slower [next_master $vt_slower $master]
    if {$slower eq "" || [output_slew_ps $inst] < $floor} continue
    replace_cell $inst [get_lib_cells */$slower]
    set slew [output_slew_ps $inst]
    replace_cell $inst [get_lib_cells */$master]
    incr tried
    if {$slew > $near} {
      puts $handle [list [get_full_name $inst] $master [format %.1f $slew]]
      incr kept
    }
  }
  close $handle
  puts "VT $tried cells tried slower at SS, $kept of them would come above [format %.1f $near] ps of slew"
  exit
}
if {$mode eq "hold"} {
  if {[llength $timing_corners] != 1} {
    error "a hold session loads one corner, not $timing_corners"
  }
  read_sdc_strict $::env(VT_SDC)
  set_propagated_clock [all_clocks]
  puts "VT port delay references: [lsort [array names ::clock_arrival::chosen]]"
  set target [expr {$vt_hold_limit_ps + $vt_hold_margin_ps}]
  set misses [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $target]
  set endpoints [lmap path $misses { get_full_name [get_property $path endpoint] }]
  puts "VT [llength $endpoints] endpoints below $target ps of hold at $timing_corners with $::env(VT_SDC)"
  set keep [read_slew_keep $::env(VT_SLEW)]
  puts "VT [dict size $keep] cells keep their flavour for slew"
  write_swaps $::env(OUT) [swap_paths $endpoints min $target $vt_rounds path_cells $vt_slower $keep]
  exit
}

if {$mode eq "check"} {
  if {$timing_corners ne "FF"} {
    error "a check session loads the fast corner alone, not $timing_corners"
  }
  read_sdc_strict $::env(VT_SDC)
  set_propagated_clock [all_clocks]
  puts "VT port delay references: [lsort [array names ::clock_arrival::chosen]]"
  set fast [read_swaps $::env(VT_FAST)]
  set kept 0
  set returned 0
  dict for {name swap} $fast {
    lassign $swap original faster endpoint
    set inst [swapped_cell $name [list $original $faster] "its setup session"]
    if {[get_property $inst ref_name] eq $original} {
      continue
    }
    set worst [worst_hold $inst]
    if {$worst < $vt_hold_margin_ps} {
      replace_cell $inst [get_lib_cells */$original]
      incr returned
      puts [format "VT %s back to %s: hold through it %.1f ps at FF with %s" $name $original $worst $::env(VT_SDC)]
    } else {
      incr kept
      puts [format "VT %s %s kept for %s, hold through it %.1f ps at FF" $name $faster $endpoint $worst]
    }
  }
  puts "VT $kept faster swaps kept, $returned given back for hold with $::env(VT_SDC)"
  write_db $::env(OUT)
  exit
}
if {$mode ne "setup"} {
  error "VT_MODE must be extract, hold, setup or check, not $mode"
}
if {[llength $timing_corners] != 1} {
  error "a setup session loads one corner, not $timing_corners"
}
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "VT port delay references: [lsort [array names ::clock_arrival::chosen]]"
set swaps [read_swaps $::env(VT_SWAPS)]
set applied 0
set returned 0
dict for {name swap} $swaps {
  lassign $swap master slower endpoint
  set inst [swapped_cell $name [list $master] "its hold session"]
  replace_cell $inst [get_lib_cells */$slower]
  set worst [worst_through $inst max]
  set slew [output_slew_ps $inst]
  if {$worst < $vt_setup_margin_ps} {
    replace_cell $inst [get_lib_cells */$master]
    incr returned
    puts [format "VT %s back to %s: setup through it would be %.1f ps" $name $master $worst]
  } elseif {$slew > $vt_slew_limit_ps * (1.0 - $vt_slew_margin)} {
    replace_cell $inst [get_lib_cells */$master]
    incr returned
    puts [format "VT %s back to %s: its nets would read %.1f ps of slew" $name $master $slew]
  } else {
    incr applied
    puts [format "VT %s %s -> %s for %s, setup through it %.1f ps" $name $master $slower $endpoint $worst]
  }
}
puts "VT $applied swaps kept, $returned given back for setup or slew"

# PORT SKEW
set ports [port_registers]
set clock_swaps {}
for {set round 0} {$round < $vt_port_skew_rounds} {incr round} {
  set arrivals [clock_arrivals]
  # The latest port register beyond its band, with its clock's mean and limit.
  set latest ""
  set beyond 0.0
  dict for {clock pins} $arrivals {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set limit [expr {$vt_port_skew_share * [get_property [get_clocks $clock] period]}]
    foreach pin $ports {
      if {![dict exists $pins $pin]} continue
      set over [expr {[dict get $pins $pin] - ($mean + $limit - $vt_port_skew_margin_ps)}]
      if {$over > $beyond} {
        set latest [list $clock $pin $mean $limit]
        set beyond $over
      }
    }
  }
  if {$latest eq ""} break
  lassign $latest clock pin mean limit
  puts [format "VT port register %s %.1f ps after %s's mean, %.1f ps beyond the band" $pin \
    [expr {[dict get $arrivals $clock $pin] - $mean}] $clock $beyond]
  set early_end [expr {$mean - $limit + $vt_port_skew_margin_ps + $vt_port_skew_room_ps}]
  set swapped 0
  set net [get_nets -of_objects [get_pins $pin]]
  while {!$swapped} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} break
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {![regexp {^(BUF|INV)} $master]} break
    set faster [next_master $vt_faster $master]
    if {$faster ne ""} {
      set early 1e30
      foreach below [registers_below $inst] {
        set name [get_full_name $below]
        if {[dict exists $arrivals $clock $name] && $name in $ports} {
          set early [expr {min($early, [dict get $arrivals $clock $name])}]
        }
      }
      if {$early < $early_end} break
      set name [get_full_name $inst]
      replace_cell $inst [get_lib_cells */$faster]
      set original $master
      if {[dict exists $clock_swaps $name]} {
        set original [lindex [dict get $clock_swaps $name] 0]
      }
      dict set clock_swaps $name [list $original $faster $pin]
      puts [format "VT %s %s -> %s for %s (port registers below it from %.1f ps)" $name $master $faster $pin $early]
      set swapped 1
      break
    }
    set input [get_pins -of_objects $inst -filter "direction == input"]
    if {[llength $input] != 1} break
    set net [get_nets -of_objects $input]
  }
  if {!$swapped} {
    puts "VT $pin keeps its arrival: no clock buffer above it to swap"
    break
  }
}
puts "VT [dict size $clock_swaps] clock buffers swapped faster for port skew"

# SETUP BY FASTER FLAVOURS
# Cells that a hold swap took keep their flavour.
set misses [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $vt_setup_target_ps]
set endpoints [lmap path $misses { get_full_name [get_property $path endpoint] }]
puts "VT [llength $endpoints] endpoints below $vt_setup_target_ps ps of setup at SS"
set fast [swap_paths $endpoints max $vt_setup_target_ps $vt_fast_rounds slowest_cells $vt_faster $swaps]
write_swaps $::env(VT_FAST) [dict merge $clock_swaps $fast]

# SLEW
# The driver of a net that still reads near the limit gives back its hold swap, or else takes the next
# faster flavour, until the net is clear or no flavour is left; registers keep theirs. These swaps stay out of the check sessions'
# list, so no hold check gives them back.
set near [expr {$vt_slew_limit_ps * (1.0 - $vt_slew_margin)}]
set near_nets [nets_above_slew $near]
set slew_swaps 0
dict for {name slew} $near_nets {
  set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts [format "VT %s keeps %.1f ps of slew: its driver is a port or not one pin" $name $slew]
    continue
  }
  set inst [get_cells -of_objects $driver]
  set cell [get_full_name $inst]
  if {[llength [get_pins -quiet $cell/CLK]]} {
    puts [format "VT %s keeps %.1f ps of slew: its driver is a register" $name $slew]
    continue
  }
  while {[output_slew_ps $inst] > $near} {
    set master [get_property $inst ref_name]
    if {[dict exists $swaps $cell] && $master eq [lindex [dict get $swaps $cell] 1]} {
      set next [lindex [dict get $swaps $cell] 0]
    } else {
      set next [next_master $vt_faster $master]
    }
    if {$next eq "" || [dict exists $fast $cell]} break
    replace_cell $inst [get_lib_cells */$next]
    incr slew_swaps
    puts [format "VT %s %s -> %s for slew on %s" $cell $master $next $name]
  }
  puts [format "VT %s %.1f ps of slew before, %.1f ps after" $name $slew [output_slew_ps $inst]]
}
puts "VT [dict size $near_nets] nets above [format %.1f $near] ps of slew at SS, $slew_swaps swaps for them"
write_db $::env(OUT)
