source $::env(FLOW_DIR)/load_corners.tcl
read_constraints_after_tree

# clock nets
# Clock nets get twice the width and spacing on every layer, so that their
# routed delay stays that of the clock stage.
if {[info exists clock_ndr_scale]} {
  create_ndr -name clock_wide -width $clock_ndr_scale -spacing $clock_ndr_scale
  assign_ndr -ndr clock_wide -all_clocks
}

# global route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/10_congestion.rpt -verbose {*}$global_route_options

# repair on routed wires
estimate_parasitics -global_routing
if {![info exists route_design_repair] || $route_design_repair} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

# settling pass
# Hold cells and the rerouted nets around them leave a few late paths that
# the first setup repair never saw (six source-port inputs at up to -72.7 ps
# in run 014), so setup is repaired once more on the final routes.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# results
estimate_parasitics -global_routing
foreach corner $corners {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end
}
report_tns -max
report_tns -min
report_design_area

write_db $results/10_global_route.odb
write_guides $results/10_global_route.guide
