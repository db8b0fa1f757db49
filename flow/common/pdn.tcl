source flow/common/open.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2 follow the rows. Straps cross the core on the layers in strap_layers, and the
# highest one carries the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
foreach layer $strap_layers {
  set pitch [dict get $strap_pitch $layer]
  set offset [expr {[info exists strap_offset] && [dict exists $strap_offset $layer] ? [dict get $strap_offset $layer] : $pitch / 2}]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap_width $layer] \
    -spacing [dict get $strap_spacing $layer] -pitch $pitch -offset $offset
}

# pdngen's default via arrays break the cut spacing rules from V6 up, so the cut pitch is set by the upper
# layer.
set cut_pitch {M7 {0.078 0.078} M8 {0.078 0.078} M9 {0.114 0.114}}
proc connect_layers {grid lower upper} {
  global cut_pitch
  if {[dict exists $cut_pitch $upper]} {
    add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch [dict get $cut_pitch $upper]
  } else {
    add_pdn_connect -grid $grid -layers [list $lower $upper]
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 [lindex $strap_layers 0]]
foreach lower [lrange $strap_layers 0 end-1] upper [lrange $strap_layers 1 end] {
  connect_layers core $lower $upper
}

# MACRO GRIDS
# Each macro kind joins the core grid from its own supply pin layer to the strap layer above it.
dict for {cell layers} $macro_grids {
  define_pdn_grid -name grid_$cell -voltage_domains CORE -macro -cells $cell -halo {1.08 1.08 1.08 1.08}
  connect_layers grid_$cell {*}$layers
}

pdngen

# CHECKS
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $::env(OUT)
