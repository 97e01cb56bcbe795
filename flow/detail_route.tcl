source $::env(FLOW_DIR)/load_corners.tcl
read_constraints_after_tree

# detailed route
# clock nets are routed first and give way last
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}
detailed_route -first_nets $clock_nets \
  -output_drc $results/12_detail_route.drc \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -verbose 1
check_antennas -report_file $results/12_antenna.rpt

write_db $results/12_detail_route.odb
