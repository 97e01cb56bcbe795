source $::env(FLOW_DIR)/load.tcl
set output $::env(HANDOFF_DIR)

# physical netlist
write_verilog -include_pwr_gnd $output/$design.physical.v

# abstract for the level above
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}

# logical netlist
# Fill, decap and tap cells are removed from this session's database, which
# is not written back, so the netlist holds only cells that carry a function.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "$design: $removed fill, decap and tap cells left out of $design.v"
write_verilog $output/$design.v
