source flow/common/open.tcl
source flow/$design/clock.tcl
set reports [file dirname $::env(OUT)]/reports
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# DETAILED ROUTE
# The guides of the global-route stage are stored in its database.
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/8_route.drc.rpt \
  -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
puts "ROUTE violations $violations"

# CHECKS
check_supply_pins
write_db $::env(OUT)
