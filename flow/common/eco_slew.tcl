# The last slew misses of a routed block are mended first by threshold flavour: the driver of a net whose
# slew comes within the margin of the limit takes the next faster flavour of its master (RVT, LVT, SLVT),
# which has the same footprint and pins, so the wires stay as they are.
#
# SLEW_MODE extract writes the parasitics of the routed database (OUT names the file). SLEW_MODE swap loads
# the slow corner, the parasitics and then the functional SDC, as sign-off does, reads the slew at every
# pin, swaps the drivers of the nets near the limit and writes the database (OUT).
source flow/common/open.tcl
source flow/$design/clock.tcl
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

proc worst_slew_ps {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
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
set nets {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $near} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net]} {
    dict set nets [get_full_name $net] 1
  }
}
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
  for {set round 0} {$round < $slew_rounds && [worst_slew_ps $net] > $near} {incr round} {
    set master [get_property $inst ref_name]
    set faster [faster_master $master]
    if {$faster eq ""} break
    replace_cell $inst [get_lib_cells */$faster]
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

set resized {}
foreach name [dict keys $nets] {
  set net [get_nets $name]
  set before [worst_slew_ps $net]
  if {$before <= $near} continue
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} continue
  set inst [get_cells -of_objects $driver]
  for {set round 0} {$round < $slew_rounds && [worst_slew_ps $net] > $near} {incr round} {
    set master [get_property $inst ref_name]
    set stronger [stronger_master $master]
    if {$stronger eq ""} break
    replace_cell $inst [get_lib_cells */$stronger]
    dict set resized [get_full_name $inst] 1
    puts [format "SLEW %s %s -> %s on %s" [get_full_name $inst] $master $stronger $name]
  }
  puts [format "SLEW %s %.1f ps before, %.1f ps after on the old wires" $name $before [worst_slew_ps $net]]
}
puts "SLEW [dict size $resized] drivers resized"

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
  set_placement_padding -instances [get_cells [dict keys $resized]] -left 1 -right 1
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
