# constraints without the port drivers
# The timing view must not count the driving cell of the clock port into its
# arcs, so the set_driving_cell commands are left out of the SDC it is written from.
set source [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set abstract_sdc $::env(RESULTS_DIR)/abstract_$::env(CORNER).sdc
set output [open $abstract_sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $output $line
  }
}
close $output
set ::env(SDC_FILE) $abstract_sdc

source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

# views
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
