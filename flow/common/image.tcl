source flow/$::env(BLOCK)/setup.tcl
read_db $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The view is given as the die box, because save_image fails on the default fit in batch mode.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -resolution 0.2 [file normalize $::env(OUT)]
