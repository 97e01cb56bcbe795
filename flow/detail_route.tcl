source $::env(FLOW_DIR)/load_corners.tcl
read_constraints_after_tree

# detailed route
detailed_route -output_drc $results/12_detail_route.drc \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -verbose 1
check_antennas -report_file $results/12_antenna.rpt

write_db $results/12_detail_route.odb
