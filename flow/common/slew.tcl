# Slew as sign-off reads it, for the stages that mend it after the route (eco_slew.tcl, eco_vt.tcl). The
# timer's slews are in ps, the unit of the kit's Liberty.

# The worst slew on the pins of a net.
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

# The nets with an input pin above LIMIT, each with its worst input pin's slew.
proc nets_above_slew {limit} {
  set nets {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $limit} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      set name [get_full_name $net]
      if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
        dict set nets $name $slew
      }
    }
  }
  return $nets
}
