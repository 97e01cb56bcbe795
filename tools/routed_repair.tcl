# laypnr's own commands for flow/routed_repair.tcl

# markers that the detailed route left
set markers [finish_route]
puts "router markers after the first mending: $markers"

# timing and limits on extracted wires, with the touched nets routed again;
# the router repairs nothing while the route is far from closing (RCX-0943)
repair_routed_timing -rounds $routed_repair_rounds \
  -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]

set markers [finish_route]
puts "router markers after the repair: $markers"
detailed_route -check_only -output_drc $results/12_routed_repair.drc
