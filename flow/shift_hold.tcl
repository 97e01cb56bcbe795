source $::env(FLOW_DIR)/load_corners.tcl

# shift mode constraints behind the tree
# The functional constraints leave hold between the core, transmit and
# receive registers unchecked, because those clocks are asynchronous. In the
# shift mode all three trees run on clk_scan, so those paths, and the scan
# and reset inputs, are repaired here against the shift constraints, as the
# last repair before detailed routing.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# scan clock balance
# In the shift mode the core registers take clk_scan through the clk_core pin
# and the transmit and receive registers through the clock muxes. A tree whose
# mean arrival is early by more than the tolerance gets delay buffers ahead of
# its muxes, one at a time, since only these change the shift mode alone.
# Each buffer's size is chosen by the gap left after it.
source $::env(FLOW_DIR)/clock_domain.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set clock_pins [dict create]
set muxes [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set port [clock_port [[$inst findITerm CLK] getNet]]
    dict lappend clock_pins $port [get_pins "[$inst getName]/CLK"]
  }
  set scan_input [$inst findITerm B1]
  set functional_input [$inst findITerm A1]
  if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL" && [$functional_input getNet] ne "NULL"
      && [clock_port [$scan_input getNet]] eq $scan_clock_port} {
    dict lappend muxes [clock_port [$functional_input getNet]] $inst
  }
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  return [expr {$total / [llength $pins]}]
}

# delay buffers ahead of a group of clock inputs on one net, one at a time,
# until the group's sinks come within the tolerance of the reference mean
proc delay_branch {label inputs sinks reference} {
  global block db scan_clock_delays scan_clock_tolerance
  set early [expr {$reference - [mean_arrival $sinks]}]
  set added 0
  while {$early > $scan_clock_tolerance && $added < 20} {
    set source [[lindex $inputs 0] getNet]
    foreach input $inputs {
      if {[$input getNet] ne $source} {
        error "$label: the clock inputs are not on one net"
      }
    }
    unset_dont_touch [get_nets [$source getName]]
    set delay [odb::dbInst_create $block [$db findMaster [lindex $scan_clock_delays 0]] "scan_clock_delay_${label}_$added"]
    set delayed [odb::dbNet_create $block "scan_clock_delayed_${label}_$added"]
    [$delay findITerm A] connect $source
    [$delay findITerm Y] connect $delayed
    foreach input $inputs {
      $input disconnect
      $input connect $delayed
    }
    $delay setLocation {*}[[[lindex $inputs 0] getInst] getLocation]
    $delay setPlacementStatus PLACED

    # the size that comes nearest the reference is kept
    set best ""
    foreach master $scan_clock_delays {
      $delay swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      set gap [expr {$reference - [mean_arrival $sinks]}]
      if {$best eq "" || abs($gap) < abs($after)} {
        set best $master
        set after $gap
      }
    }
    $delay swapMaster [$db findMaster $best]
    estimate_parasitics -placement

    # a buffer that overshoots by more than the gap it closes is taken out
    if {abs($after) >= abs($early)} {
      foreach input $inputs {
        $input disconnect
        $input connect $source
      }
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delayed
      set_dont_touch [get_nets [$source getName]]
      estimate_parasitics -placement
      break
    }
    set_dont_touch [get_cells [$delay getName]]
    set_dont_touch [get_nets [list [$source getName] [$delayed getName]]]
    set early $after
    incr added
  }
  puts [format "%s in the shift mode: %d delay buffers, %.1f ps from the reference mean" $label $added [expr {-$early}]]
}

estimate_parasitics -placement
if {[info exists scan_balance_master]} {
  # hardened blocks: each one's scan clock pin is matched to its core clock
  # pin, behind which the block balances its own trees
  lassign $scan_balance_pins reference_pin delayed_pin
  set blocks 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_balance_master} continue
    set name [$inst getName]
    delay_branch "${name}_$delayed_pin" [list [$inst findITerm $delayed_pin]] \
      [get_pins "$name/$delayed_pin"] [mean_arrival [get_pins "$name/$reference_pin"]]
    incr blocks
  }
  if {$blocks == 0} {
    error "no instance of $scan_balance_master"
  }
} else {
  # own trees: each mux-fed tree is matched to the first domain's
  set core_mean [mean_arrival [dict get $clock_pins [lindex $scan_chain_clocks 0]]]
  foreach port [lrange $scan_chain_clocks 1 end] {
    set inputs [lmap mux [dict get $muxes $port] { $mux findITerm B1 }]
    delay_branch $port $inputs [dict get $clock_pins $port] $core_mean
  }
}
detailed_placement

# functional mode beside the shift mode
# Hold cells on the shift paths must not lengthen paths that are late in the
# functional mode (eleven of them put 969 ps on one path into a replay memory
# in run 013), so the functional constraints are loaded as a second mode and
# the repair keeps to the setup slack of both.
# The functional hold checks were repaired at global routing and are left out
# here, so that the shift margin does not pad them again.
if {[info exists ::env(FUNC_SDC)]} {
  set_mode shift
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set_mode func
  foreach corner $corners {
    define_scene func_$corner -mode func -liberty [corner_libraries $corner]
  }
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  set_false_path -hold -to [all_clocks]
  set_mode shift
}

# hold repair on global routes
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route {*}$global_route_options
estimate_parasitics -global_routing
if {[info exists ::env(FUNC_SDC)]} {
  foreach corner $corners {
    report_checks -path_delay max -scenes func_$corner -group_path_count 1 -format end
  }
}
repair_hold -hold_margin $shift_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# results
estimate_parasitics -global_routing
foreach corner $corners {
  puts "corner $corner"
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
  if {[info exists ::env(FUNC_SDC)]} {
    report_checks -path_delay max -scenes func_$corner -group_path_count 1 -format end
  }
}
report_tns -min
report_design_area

write_db $results/11_shift_hold.odb
write_guides $results/11_shift_hold.guide
