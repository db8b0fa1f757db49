# The last slew misses of a routed block are mended first by threshold flavour: the driver of a net whose
# slew comes within the margin of the limit takes the next faster flavour of its master (RVT, LVT, SLVT),
# which has the same footprint and pins, so the wires stay as they are. A driver still near the limit takes
# the next drive strength, and a net still near it, or driven by a port or a register, gets a buffer (DRIVE
# STRENGTH and BUFFERS below). Registers keep their masters, since a faster one takes hold from every path
# that it launches.
#
# SLEW_MODE extract writes the parasitics of the routed database (OUT names the file). SLEW_MODE swap loads
# the slow corner, the parasitics and then the functional SDC, as sign-off does, reads the slew at every
# pin, swaps the drivers of the nets near the limit and writes the database (OUT).
source flow/common/open.tcl
source flow/$design/clock.tcl
source flow/common/slew.tcl
set mode $::env(SLEW_MODE)
set block [ord::get_db_block]

set slew_limit_ps 320.0
set slew_margin 0.05
set slew_faster {R L L SL}
set slew_rounds 2

proc faster_master {master} {
  global slew_faster
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  if {![dict exists $slew_faster $flavour]} {
    return ""
  }
  set name $stem[dict get $slew_faster $flavour]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

if {$mode eq "extract"} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(OUT)
  exit
}
if {$mode ne "swap"} {
  error "SLEW_MODE must be extract or swap, not $mode"
}
if {$timing_corners ne "SS"} {
  error "a swap session loads the slow corner alone, not $timing_corners"
}

# SLEW AT EVERY PIN
set ::clock_tree_built 1
read_spef $::env(SLEW_SPEF)
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set near [expr {$slew_limit_ps * (1.0 - $slew_margin)}]
set nets [nets_above_slew $near]
puts [format "SLEW %d nets above %.1f ps at SS" [dict size $nets] $near]

# FLAVOUR SWAPS
set swapped 0
set left 0
foreach name [dict keys $nets] {
  set net [get_nets $name]
  set before [worst_slew_ps $net]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    puts [format "SLEW %s keeps %.1f ps: its driver is a port or not one pin" $name $before]
    incr left
    continue
  }
  set inst [get_cells -of_objects $driver]
  if {[llength [get_pins -quiet [get_full_name $inst]/CLK]]} {
    puts [format "SLEW %s keeps %.1f ps: its driver is a register" $name $before]
    incr left
    continue
  }
  for {set round 0} {$round < $slew_rounds && [worst_slew_ps $net] > $near} {incr round} {
    set master [get_property $inst ref_name]
    set faster [faster_master $master]
    if {$faster eq ""} break
    set slew [worst_slew_ps $net]
    replace_cell $inst [get_lib_cells */$faster]
    if {[worst_slew_ps $net] >= $slew} {
      replace_cell $inst [get_lib_cells */$master]
      break
    }
    puts [format "SLEW %s %s -> %s on %s" [get_full_name $inst] $master $faster $name]
    incr swapped
  }
  set after [worst_slew_ps $net]
  puts [format "SLEW %s %.1f ps before, %.1f ps after" $name $before $after]
  if {$after > $near} {
    incr left
  }
}
puts "SLEW $swapped swaps, $left nets still above [format %.1f $near] ps"

# DRIVE STRENGTH
# In the lane of the run after r038 the test_mode inverter read 341.4 ps at SLVT. A driver that is still
# near the limit at the fastest flavour takes the next drive strength of its function. That cell is wider,
# so it is legalized with every other cell held where it is, and the signal nets are routed again from a
# new global route, as in the top's trim. Routed alone, with every other net keeping its wires, the nets
# of the resized cells stopped the detailed router with DRT-1231 (a scan-enable pin elsewhere in the lane
# without an access point). Clock nets whose pins did not change keep their wires.
proc stronger_master {master} {
  if {![regexp {^(.+?)x(p?)([0-9]+)f?_ASAP7_75t_(SL|L|R)$} $master -> function point digits flavour]} {
    return ""
  }
  set size [expr {$point eq "p" ? double("0.$digits") : double($digits)}]
  set best ""
  set best_size 0.0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp {^(.+?)x(p?)([0-9]+)f?_ASAP7_75t_(SL|L|R)$} $name -> other_function other_point other_digits \
          other_flavour]} continue
      if {$other_function ne $function || $other_flavour ne $flavour} continue
      set other_size [expr {$other_point eq "p" ? double("0.$other_digits") : double($other_digits)}]
      if {$other_size > $size && ($best eq "" || $other_size < $best_size)} {
        set best $name
        set best_size $other_size
      }
    }
  }
  return $best
}

# Resized and new cells by their database names, and as the timer's cells for their padding.
set resized {}
set padded {}
foreach name [dict keys $nets] {
  set net [get_nets $name]
  set before [worst_slew_ps $net]
  if {$before <= $near} continue
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} continue
  set inst [get_cells -of_objects $driver]
  if {[llength [get_pins -quiet [get_full_name $inst]/CLK]]} continue
  for {set round 0} {$round < $slew_rounds && [worst_slew_ps $net] > $near} {incr round} {
    set master [get_property $inst ref_name]
    set stronger [stronger_master $master]
    if {$stronger eq ""} break
    set slew [worst_slew_ps $net]
    replace_cell $inst [get_lib_cells */$stronger]
    if {[worst_slew_ps $net] >= $slew} {
      replace_cell $inst [get_lib_cells */$master]
      break
    }
    dict set resized [[sta::sta_to_db_inst $inst] getName] 1
    lappend padded $inst
    puts [format "SLEW %s %s -> %s on %s" [get_full_name $inst] $master $stronger $name]
  }
  puts [format "SLEW %s %.1f ps before, %.1f ps after on the old wires" $name $before [worst_slew_ps $net]]
}
puts "SLEW [dict size $resized] drivers resized"

# BUFFERS
# A net that is still near the limit on its old wires with the driver at its fastest flavour and next
# strength, or that a port or a register drives, gets a buffer halfway between its driver and the centre
# of its loads, which takes every load. So does a net that read above the limit itself before the swaps:
# a stronger driver lowers only the driver's share of its slew, and the signal nets are routed again
# below, so the wire's share can come back larger. The new buffer is legalized and its nets routed with
# the resized drivers'.
set slew_buffer BUFx4_ASAP7_75t_L
# A net with more loads, such as a clock tree's leaf, would move their arrivals together and wants a tree.
set slew_buffer_loads 16
set unit [$block getDbUnitsPerMicron]
set buffers {}
set buffered 0
foreach name [dict keys $nets] {
  set net [get_nets $name]
  set before [worst_slew_ps $net]
  if {$before <= $near && [dict get $nets $name] <= $slew_limit_ps} continue
  set db_net [sta::sta_to_db_net $net]
  set driver [$db_net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] driver_x driver_y
  } elseif {[llength [$db_net getBTerms]] == 1} {
    set box [[lindex [[lindex [$db_net getBTerms] 0] getBPins] 0] getBBox]
    set driver_x [$box xMin]
    set driver_y [$box yMin]
  } else {
    puts [format "SLEW %s keeps %.1f ps: no driver found to buffer it from" $name $before]
    continue
  }
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  if {[llength [get_pins -of_objects $net]] > $slew_buffer_loads + 1} {
    puts [format "SLEW %s keeps %.1f ps: it has more loads than one buffer takes here" $name $before]
    continue
  }
  foreach pin [get_pins -of_objects $net] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend loads $pin
  }
  if {![llength $loads]} continue
  set x [expr {($driver_x + $sum_x / [llength $loads]) / 2.0 / $unit}]
  set y [expr {($driver_y + $sum_y / [llength $loads]) / 2.0 / $unit}]
  lappend buffers [list $name $loads $x $y]
  puts [format "SLEW %s %.1f ps: a buffer at (%.1f, %.1f) um takes its %d loads" $name $before $x $y [llength $loads]]
}
# The swaps above leave the estimator's parasitics invalid, which stops insert_buffer (EST-0104), and no
# slew is read after this point, so the estimates are made afresh first.
if {[llength $buffers]} {
  estimate_parasitics -placement
}
foreach buffer $buffers {
  lassign $buffer name loads x y
  insert_buffer -net $name -load_pins $loads -buffer_cell $slew_buffer -location [list $x $y] \
    -buffer_name slew_buffer_$buffered -net_name slew_net_$buffered
  foreach inst [$block getInsts] {
    if {[string match slew_buffer_$buffered* [$inst getName]]} {
      dict set resized [$inst getName] 1
      lappend padded [get_cells [$inst getName]]
    }
  }
  incr buffered
}
puts "SLEW $buffered nets buffered"

if {[dict size $resized]} {
  set reports [file dirname $::env(OUT)]/reports
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $resized [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # A site free on each side keeps the wider cell's pins clear of its neighbours' pin access.
  set_placement_padding -instances $padded -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement_strict $reports/8_slew_check_placement.txt

  set dirty {}
  foreach name [dict keys $resized] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set dirty [$net getName] 1
      }
    }
  }
  set kept 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK" && ![dict exists $dirty [$net getName]]} {
      incr kept
      continue
    }
    odb::dbWire_destroy [$net getWire]
  }
  puts "SLEW $kept clock nets keep their wires"
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  sta::redirect_file_begin $reports/8_slew.groute.txt
  global_route -congestion_iterations 50 -verbose
  sta::redirect_file_end
  global_connect
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $reports/8_slew.drc.rpt -droute_end_iter $route_iterations -verbose 1
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    error "$violations routing violations after resizing, see $reports/8_slew.drc.rpt"
  }
  set_thread_count $::env(NUM_THREADS)
}
write_db $::env(OUT)
