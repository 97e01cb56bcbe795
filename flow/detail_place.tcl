source $::env(FLOW_DIR)/load.tcl

# repair and legalize
estimate_parasitics -placement
# scan_en is held by case analysis in the functional constraints, and without
# -case_ports its thousands of loads would stay on one unbuffered net.
repair_design -case_ports
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $results/7_detail_place.timing.rpt
report_worst_slack -max
report_tns
report_design_area

write_db $results/7_detail_place.odb
write_def $results/7_detail_place.def
write_verilog $results/7_detail_place.v
