set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
source $::env(SETTINGS)

# libraries
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_code [dict get {slow SS typical TT fast FF} $corner]
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
set lib_files {}
foreach flavor {R L SL} vt {RVT LVT SLVT} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend lib_files $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner_code}_nldm_$date.lib.gz
  }
  lappend lib_files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_code}_nldm_220123.lib
}
foreach macro {fakeregfile_32x46 fakeregfile_128x64} {
  lappend lef_files $platform/lef/$macro.lef
  lappend lib_files $platform/lib/NLDM/$macro.lib
}

# hardened lanes
if {[info exists ::env(BLOCK_LEF)]} {
  lappend lef_files $::env(BLOCK_LEF)
  lappend lib_files $::env(BLOCK_LIB)
}

foreach file $lib_files {
  read_liberty $file
}

# design
if {[info exists ::env(STAGE_INPUT)]} {
  read_db $::env(STAGE_INPUT)
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
} else {
  foreach file $lef_files {
    read_lef $file
  }
  read_verilog $::env(NETLIST)
  link_design $design
}
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {[info exists signal_wire_layers]} {
  set_wire_rc -signal -layers $signal_wire_layers
}
set_dont_use $dont_use_cells
