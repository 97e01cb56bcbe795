set top [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set boxes {}
set block_libraries {}
set sources {}
set words [lrange $argv 3 end]
while {[llength $words]} {
  set words [lassign $words word]
  if {$word eq "-blackbox"} {
    set words [lassign $words module]
    lappend boxes -blackbox $module
  } elseif {$word eq "-block_lib"} {
    set words [lassign $words library]
    lappend block_libraries $library
  } else {
    lappend sources $word
  }
}

# slow corner, three flavours, memories last
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {RVT LVT SLVT} {
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
lappend libraries $lib_dir/fakeregfile_32x46.lib $lib_dir/fakeregfile_128x64.lib {*}$block_libraries
read_liberty $libraries

# the platform's barred cells, and DFFHQx4, which has no scan twin for the later swap
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*}

# registers stay one to one with the RTL and keep its polarity, for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# the clock gates and clock muxes are placed by hand in the RTL
set hand_cells [get_cells -hierarchical -filter {ref_name =~ *_ASAP7_75t_*}]
set_dont_touch $hand_cells

set_thread_count 8
synthesize -stages $out/stages
write_netlist $out/synth.v

report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_cell_usage > $out/synth_cells.txt
report_check_types > $out/synth_electrical.txt
