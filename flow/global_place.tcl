source $::env(FLOW_DIR)/load.tcl

# global placement
set options {}
if {[info exists place_repair_overflow]} {
  lappend options -keep_resize_below_overflow $place_repair_overflow
}
global_placement -timing_driven -density $place_density {*}$options
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $results/6_global_place.odb
write_def $results/6_global_place.def

# constraints
# check_setup also lists endpoints that only a set_max_delay times, so an
# endpoint counts as unconstrained only when no path to it is timed. Scan
# outputs have no arc until the chains are stitched, and are passed over.
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
foreach line [lrange [split [string trim $report] \n] 1 end] {
  set endpoint [string trim $line]
  if {[string match $unstitched_outputs $endpoint]} continue
  set objects [concat [get_pins -quiet $endpoint] [get_ports -quiet $endpoint]]
  if {[llength $objects] == 0 || [llength [find_timing_paths -to $objects -path_delay max]] == 0} {
    lappend unconstrained $endpoint
  }
}
if {[llength $unconstrained] > 0} {
  puts $report
  error "unconstrained endpoints: [lrange $unconstrained 0 9]"
}

# supplies
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins on no net"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
