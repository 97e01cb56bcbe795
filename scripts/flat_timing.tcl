set started [clock milliseconds]
proc elapsed {} {
  format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

# the top's database at one corner
source $::env(FLOW_DIR)/load.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set mode [lindex [split [file tail $::env(SDC_FILE)] .] end-1]

# top wires
# Without the top's own SPEF the top is only placed, so its wires are
# estimated from the placement and written out as a SPEF, and its clocks stay
# ideal because it has no tree yet.
if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
  set top_spef $::env(TOP_SPEF)
  set top_wires "extracted, read from $top_spef"
  set clocks propagated
} else {
  set top_spef $report_dir/ofb_top_placed_$corner.spef
  estimate_parasitics -placement -spef_file $top_spef
  set top_wires "estimated from the placement of $::env(STAGE_INPUT)"
  set clocks "ideal, because the top has no clock tree yet"
}
puts "top wires ready after [elapsed]"

# flat netlist
# The netlists replace the database, so every lane is timed through its own
# cells and not through its timing view.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(LANE_NETLIST)
link_design -hier $design
set lane_instances [get_cells -filter "is_hierarchical == 1" *]
if {[llength $lane_instances] == 0} {
  puts "FLAT TIMING ERROR: no lane instance in $::env(TOP_NETLIST)"
  exit 1
}
puts "linked [join [lmap lane $lane_instances { get_full_name $lane }]] after [elapsed]"

# parasitics
# The SPEFs are read before the SDC, so that the mean clock arrival behind the
# port budgets is measured on real wires, and again after it, because a load
# set later is timed wrongly until they are read again.
proc read_parasitics {} {
  foreach lane $::lane_instances {
    read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
  }
  read_spef $::top_spef
}
read_parasitics

# constraints
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# lane crossings
# The lanes' own constraints bound their crossings between the core clock
# and each link clock by one period from the launching register, with no
# hold check. The top's constraints bound the link-to-core ones from the
# lane's clock pin, since a lane's timing view counts the lane's own clock
# tree into its arcs; flat, the bound is set here from the registers, both
# ways, for every link clock of the top. The shift mode has one clock.
if {$mode eq "func"} {
  set period [get_property [get_clocks clk_core] period]
  foreach link [get_clocks {clk_tx_* clk_rx_*}] {
    set_max_delay $period -ignore_clock_latency -from [get_clocks clk_core] -to $link
    set_false_path -hold -from [get_clocks clk_core] -to $link
    set_max_delay $period -ignore_clock_latency -from $link -to [get_clocks clk_core]
    set_false_path -hold -from $link -to [get_clocks clk_core]
  }
}
read_parasitics
puts "constraints and parasitics read after [elapsed]"

# figures
puts "\nflat timing of $design, mode $mode, corner $corner"
puts "lanes: [llength $lane_instances] instances of $::env(LANE_NETLIST), wires from $::env(LANE_SPEF)"
puts "top wires: $top_wires"
puts "clocks: $clocks"
report_parasitic_annotation

# a slack of INF means that nothing was timed
proc figure {command pattern} {
  with_output_to_variable text $command
  if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
    puts "FLAT TIMING ERROR: no figure from '$command': [string trim $text]"
    exit 1
  }
  return $value
}

set figures {}
set worst_ends {}
foreach {side check} {max setup min hold} {
  set wns [figure [list report_worst_slack -$side -digits 1] {worst slack\s+(?:max\s+|min\s+)?(-?[0-9.]+)\s}]
  set tns [figure [list report_tns -$side -digits 1] {tns\s+(?:max\s+|min\s+)?(-?[0-9.]+)\s}]
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  if {[llength $ends] == 0} {
    puts "FLAT TIMING ERROR: no $check path"
    exit 1
  }
  dict set figures $check [list $wns $tns]
  dict set worst_ends $check [lindex $ends 0]
}
puts ""
puts [format "%-6s %10s %12s" check "WNS (ps)" "TNS (ps)"]
dict for {check values} $figures {
  puts [format "%-6s %10.1f %12.1f" $check {*}$values]
}

# worst paths
foreach {side check} {max setup min hold} {
  puts "\nworst $check endpoints, corner $corner"
  report_checks -path_delay $side -sort_by_slack -group_path_count 10 -format end -digits 1
  puts "worst $check path, corner $corner"
  set endpoint [get_property [dict get $worst_ends $check] endpoint]
  report_checks -to $endpoint -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
}
puts "reported after [elapsed]"

# the top's registers at the ends of the lanes' chains
# In shift mode a lane's timing view, written for the functional mode, has no
# arc from clk_scan to the ends of its transmit and receive chains, so the
# top's sign-off times no shift path into the top's registers at those ends.
# Here the lanes' own cells carry clk_scan through their muxes, so each of
# those registers must have a timed setup and hold path, and both count in
# the verdict through the figures above.
set chain_ends_timed 1
if {$mode eq "shift" && [file exists $::env(FLOW_DIR)/$design/backend_settings.tcl]} {
  source $::env(FLOW_DIR)/$design/backend_settings.tcl
}
if {$mode eq "shift" && [info exists scan_unstitched_flops]} {
  set pins [get_pins -quiet "$scan_unstitched_flops/D"]
  if {[llength $pins] != $scan_unstitched_count} {
    puts "FLAT TIMING ERROR: [llength $pins] pins match $scan_unstitched_flops/D, against $scan_unstitched_count"
    exit 1
  }
  set untimed {}
  set worst {}
  foreach {side check} {max setup min hold} {
    foreach pin $pins {
      set paths [find_timing_paths -to $pin -path_delay $side]
      if {[llength $paths] == 0} {
        lappend untimed "[get_full_name $pin] ($check)"
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      if {![dict exists $worst $check] || $slack < [dict get $worst $check]} {
        dict set worst $check $slack
      }
    }
  }
  puts "\nchain-end registers of the lanes, shift mode: [llength $pins] D pins"
  dict for {check slack} $worst {
    puts [format "  worst %s slack %.1f ps" $check $slack]
  }
  if {[llength $untimed] > 0} {
    puts "  untimed: [lrange $untimed 0 9]"
    set chain_ends_timed 0
  }
}

# verdict
# Estimated wires and ideal clocks give figures to steer by, not to sign off
# on, so a placed top fails only where a figure is missing.
set met [expr {[lindex [dict get $figures setup] 0] >= 0 && [lindex [dict get $figures hold] 0] >= 0 && $chain_ends_timed}]
if {$clocks ne "propagated"} {
  puts "FLAT TIMING ESTIMATE ($mode, $corner)"
} elseif {$met} {
  puts "FLAT TIMING PASS ($mode, $corner)"
} else {
  puts "FLAT TIMING FAIL ($mode, $corner)"
  exit 1
}
