source $::env(FLOW_DIR)/load_corners.tcl
read_constraints_after_tree

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# the database and DEF are written before extraction, which drops the
# router's patches
write_db $results/13_final.odb
write_def $results/final.def
write_verilog -remove_cells [get_lib_cells FILLER*] $results/final.v

# results on extracted wires
set_case_analysis 0 [get_ports [list $scan_enable_port $scan_in_port*]]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
# one set of extraction rules serves every corner
write_spef $results/final.spef
foreach corner $corners {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
}
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
