set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
source $::env(SETTINGS)
source $::env(FLOW_DIR)/$design/backend_settings.tcl

# libraries of every corner
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
proc corner_libraries {corner} {
  global platform
  set corner_code [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner_code}_nldm_$date.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_code}_nldm_220123.lib
  }

  # the register files have one view, read at every corner
  foreach macro {fakeregfile_32x46 fakeregfile_128x64} {
    lappend files $platform/lib/NLDM/$macro.lib
  }

  # hardened lanes, one view a corner
  set block_lib BLOCK_LIB_[string toupper $corner]
  if {[info exists ::env($block_lib)]} {
    lappend files $::env($block_lib)
  }
  return $files
}

define_corners {*}$corners
foreach corner $corners {
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
}

# design
read_db $::env(STAGE_INPUT)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# hold repair
# The delay cells (hold_cells), which the barred patterns also cover, are
# freed for hold repair alone. Freed for every repair, the setup repair at
# the tree put 875 of them in as buffers, and one HB1xp67 on the path to the
# output col_valid_2 took 164 ps (run 022's first top).
proc repair_hold {args} {
  if {[info exists ::hold_cells]} {
    unset_dont_use $::hold_cells
  }
  repair_timing -hold {*}$args
  if {[info exists ::hold_cells]} {
    set_dont_use $::hold_cells
  }
}

# constraints behind a built tree
# The port budgets count from the mean register arrival, which the SDC finds
# only once the tree stands, so every stage after the tree reads it again.
# scan_en is then freed, so that the paths from each QN to the next SI get
# hold repair. Sign-off times them in the shift mode.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports $::scan_enable_port]

  # PHY inputs timed from the clock pin as well
  if {[info exists ::pin_hold_inputs]} {
    foreach {clock ports} $::pin_hold_inputs {
      set_input_delay -min 0 -add_delay -clock [get_clocks $clock] [get_ports $ports]
    }
  }

  # Each scan input gets a hold bound from its chain's clock edge at the
  # source, with no latency, so that hold repair covers the shift mode, whose
  # input delay counts from the mean arrival over all three trees.
  set index 0
  foreach clock $::scan_chain_clocks {
    set port [get_ports "$::scan_in_port\[$index\]"]
    unset_case_analysis $port
    set_input_delay -min 0 -clock $clock $port
    incr index
  }
}
