source $::env(FLOW_DIR)/load.tcl
set backend_settings $::env(FLOW_DIR)/$design/backend_settings.tcl
if {[file exists $backend_settings]} {
  source $backend_settings
}

# wires
# A routed database is extracted. A placed one has its wires estimated from
# the placement, as its own stages estimate them, and its netlist is written
# too, since only the routed lane has a written one.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(VIEW_DIR)/$design.spef
} else {
  # clock nets get estimates only once their clocks are propagated
  if {[info exists clock_wire_layer]} {
    set_wire_rc -clock -layer $clock_wire_layer
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement -spef_file $::env(VIEW_DIR)/$design.spef
  write_verilog $::env(VIEW_DIR)/$design.v
}
puts "$design: [expr {$routed ? "extracted" : "estimated"}] wires in $::env(VIEW_DIR)/$design.spef"
