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
# VT_MODE extract writes the parasitics of the routed database (OUT names the file). VT_MODE hold loads
# one corner and the SDC in VT_SDC, as sign-off does, with the parasitics read before the SDC (its port
# delays refer to the register nearest the clock's mean arrival on these wires), and swaps flavours on the
# worst hold paths until each endpoint keeps the margin; it writes the swaps (OUT). VT_MODE setup loads the
# slow corner and the functional SDC, applies the swaps of VT_SWAPS, gives back those whose paths would
# fall below the setup margin, and writes the database (OUT).
source flow/common/open.tcl
source flow/$design/clock.tcl
source flow/$design/eco.tcl
set mode $::env(VT_MODE)
set block [ord::get_db_block]
set ::clock_tree_built 1

# The hold margin covers what the one-corner session and sign-off still differ by (the port delays'
# reference register may change with a swap), and the setup margin the flavour's slower delay on the
# paths that the swapped cell also drives.
set vt_hold_margin_ps 3.0
set vt_setup_margin_ps 10.0
set vt_hold_limit_ps 0.0
set vt_slower {SL L L R}
set vt_rounds 6

proc slower_master {master} {
  global vt_slower
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  if {![dict exists $vt_slower $flavour]} {
    return ""
  }
  set name $stem[dict get $vt_slower $flavour]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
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

if {$mode eq "extract"} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(OUT)
  exit
}

read_spef $::env(VT_SPEF)
if {$mode eq "hold"} {
  if {[llength $timing_corners] != 1} {
    error "a hold session loads one corner, not $timing_corners"
  }
  read_sdc_strict $::env(VT_SDC)
  set_propagated_clock [all_clocks]
  puts "VT port delay references: [lsort [array names ::clock_arrival::chosen]]"
  set target [expr {$vt_hold_limit_ps + $vt_hold_margin_ps}]
  set swaps {}
  set fixed 0
  set left 0
  set misses [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $target]
  set endpoints [lmap path $misses { get_full_name [get_property $path endpoint] }]
  puts "VT [llength $endpoints] endpoints below $target ps of hold at $timing_corners with $::env(VT_SDC)"
  foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    set done 0
    for {set round 0} {$round < $vt_rounds} {incr round} {
      set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
      set slack [get_property $path slack]
      if {$slack >= $target} {
        set done 1
        break
      }
      set swapped 0
      foreach name [path_cells $path] {
        set inst [get_cells $name]
        set master [get_property $inst ref_name]
        set slower [slower_master $master]
        if {$slower eq ""} continue
        replace_cell $inst [get_lib_cells */$slower]
        set original $master
        set first $endpoint
        if {[dict exists $swaps $name]} {
          lassign [dict get $swaps $name] original first
        }
        dict set swaps $name [list $original $first $slower]
        puts [format "VT %s %s -> %s for %s (%.1f ps before)" $name $master $slower $endpoint $slack]
        set swapped 1
        break
      }
      if {!$swapped} break
    }
    set slack [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
    if {$slack >= $target} {
      incr fixed
    } else {
      incr left
      puts [format "VT %s keeps %.1f ps: no slower flavour left on its path" $endpoint $slack]
    }
  }
  set handle [open $::env(OUT) w]
  dict for {name swap} $swaps {
    lassign $swap original first slower
    puts $handle [list $name $original $slower $first]
  }
  close $handle
  puts "VT [dict size $swaps] cells swapped, $fixed endpoints at $target ps or more, $left below"
  exit
}

if {$mode ne "setup"} {
  error "VT_MODE must be extract, hold or setup, not $mode"
}
if {[llength $timing_corners] != 1} {
  error "a setup session loads one corner, not $timing_corners"
}
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "VT port delay references: [lsort [array names ::clock_arrival::chosen]]"
set swaps {}
set handle [open $::env(VT_SWAPS)]
while {[gets $handle line] >= 0} {
  if {[llength $line] != 4} {
    error "unparsed line in $::env(VT_SWAPS): $line"
  }
  lassign $line name master slower endpoint
  dict set swaps $name [list $master $slower $endpoint]
}
close $handle
set applied 0
set returned 0
dict for {name swap} $swaps {
  lassign $swap master slower endpoint
  set inst [get_cells -quiet $name]
  if {![llength $inst]} {
    error "swapped cell $name is not in the design"
  }
  if {[get_property $inst ref_name] ne $master} {
    error "$name is [get_property $inst ref_name], not $master as its hold session read it"
  }
  replace_cell $inst [get_lib_cells */$slower]
  set worst 1e30
  foreach path [find_timing_paths -through [get_pins -of_objects $inst -filter "direction == output"] \
      -path_delay max -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  if {$worst < $vt_setup_margin_ps} {
    replace_cell $inst [get_lib_cells */$master]
    incr returned
    puts [format "VT %s back to %s: setup through it would be %.1f ps" $name $master $worst]
  } else {
    incr applied
    puts [format "VT %s %s -> %s for %s, setup through it %.1f ps" $name $master $slower $endpoint $worst]
  }
}
puts "VT $applied swaps kept, $returned given back for setup"
write_db $::env(OUT)
