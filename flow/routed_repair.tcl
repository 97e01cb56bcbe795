source $::env(FLOW_DIR)/load_corners.tcl
read_constraints_after_tree

# repair on the routed database
# Detailed routing leaves markers in the crowded strip and detours its nets,
# so the slews, loads and setup slack of the global routes no longer hold.
# The markers are mended, the nets that break a limit or a path are buffered
# or sized on extracted wires, and the touched nets are routed again.
if {$routed_repair_rounds > 0} {
  source $::env(ROUTED_REPAIR_HOOK)
}
check_antennas -report_file $results/12_routed_repair_antenna.rpt

write_db $results/12_routed_repair.odb
