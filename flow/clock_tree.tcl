source $::env(FLOW_DIR)/load_corners.tcl

# port buffers
buffer_ports -buffer_cell $port_buffer
detailed_placement

# clock trees
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew
read_constraints_after_tree

# scan clock branch
# clk_scan reaches the transmit and receive trees through the clock muxes, and
# the functional constraints see it as an untimed input. Its buffers up to the
# muxes are made clock buffers, and they and their nets are kept from later
# repair, which would otherwise size them as data and undo the shift-mode
# balance and hold repair.
set block [ord::get_db_block]
set clock_buffer_master [[ord::get_db] findMaster $scan_clock_buffer]
set nets [list [[$block findBTerm $scan_clock_port] getNet]]
set kept {}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  lappend kept [$net getName]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst swapMaster $clock_buffer_master
    }
    set_dont_touch [get_cells [$inst getName]]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
set_dont_touch [get_nets $kept]
puts "scan clock nets kept: [llength $kept]"

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# results
estimate_parasitics -placement
foreach corner $corners {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
}
report_tns -max
report_tns -min
report_design_area

write_db $results/9_clock_tree.odb
write_def $results/9_clock_tree.def
