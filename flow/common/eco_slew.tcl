# The last slew misses of a routed block are mended by threshold flavour alone: the driver of a net whose
# slew comes within the margin of the limit takes the next faster flavour of its master (RVT, LVT, SLVT),
# which has the same footprint and pins, so the wires stay as they are and no routing runs. A re-route of
# the lane takes about three hours and moves other nets as much.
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
write_db $::env(OUT)
