# constraints without the port drivers
# The timing view must not count the driving cell of the clock port into its
# arcs, so the set_driving_cell commands are left out of the SDC it is written from.
set mode $::env(MODE)
set source [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set view_sdc $::env(RESULTS_DIR)/handoff_views_${mode}_$::env(CORNER).sdc
set output [open $view_sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $output $line
  }
}
close $output
set ::env(SDC_FILE) $view_sdc

source $::env(FLOW_DIR)/load.tcl

# routed timing
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
report_clock_latency

# timing view of one mode and corner
write_timing_model -library_name ${design}_${mode}_$corner $::env(HANDOFF_DIR)/$design.$mode.$corner.lib
