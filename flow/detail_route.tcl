# Detailed route on the global routes' guides

set ::clock_tree_built 1
source flow/load_corners.tcl
tee -variable sdc_messages [list read_sdc $::env(SDC)]
layout_constraints

lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set markers [file rootname $::env(OUT_DB)]_drc.rpt

detailed_route -output_drc $markers \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_end_iteration -verbose 1

# A route that leaves markers is still written, so that they can be looked
# at, and the stage fails after.
set remaining [route_to_clean]
write_db $::env(OUT_DB)
puts "route: $remaining markers left"
set opens [wiring_faults]
puts "route: $opens wiring faults"
if {$remaining > 0 || $opens > 0} {
  error "route: $remaining markers and $opens wiring faults left"
}
