# constraints without the port drivers
# The timing view must not count the driving cell of the clock port into its
# arcs, so the set_driving_cell commands are left out of the SDC it is written from.
set source [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
# VIEWS_STAGE names the views: 14 for the final lane, 12 for its routed repair
set view_stage $::env(VIEWS_STAGE)
set view_sdc $::env(RESULTS_DIR)/${view_stage}_views_$::env(CORNER).sdc
set output [open $view_sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $output $line
  }
}
close $output
set ::env(SDC_FILE) $view_sdc

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/$design/backend_settings.tcl

# routed timing
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_clock_latency

# views
write_timing_model -library_name ${design}_$corner $results/${view_stage}_${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/${view_stage}_$design.lef
}
