# The functional SDC is read before the tree is marked built, so that its link
# budgets count from the clock edge at the pin, and the clocks are propagated
# only afterwards. The registers then see the lane's own insertion and the PHY
# sees none. The SDC's uncertainty stays, so transmit data is due 28 ps before
# the 561 ps of the specification.
set ::clock_tree_built 0
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]

# extracted wires
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set spef $report_dir/${design}_$corner.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# worst path of each port, with an empty slack where none is timed
proc port_paths {direction side ports} {
  set found {}
  foreach port $ports {
    set name [get_full_name $port]
    set ends [find_timing_paths -$direction $port -path_delay $side -group_path_count 1]
    if {[llength $ends] == 0} {
      lappend found [list {} $name {}]
      continue
    }
    set end [lindex $ends 0]
    lappend found [list [get_property $end slack] $name $end]
  }
  return $found
}

# checks by port group
set checks {
  transmit setup to   max {tx_data[*] tx_valid tx_spare}
  transmit hold  to   min {tx_data[*] tx_valid tx_spare}
  receive  setup from max {rx_data[*] rx_valid rx_spare}
  receive  hold  from min {rx_data[*] rx_valid rx_spare}
}

puts "corner $corner, link ports against their clock pins"
set failures 0
set worst {}
foreach {interface check direction side patterns} $checks {
  set label "$interface $check"
  set ports [get_ports $patterns]
  set results [port_paths $direction $side $ports]
  set untimed [lmap result $results { if {[lindex $result 0] eq ""} { lindex $result 1 } else continue }]
  set timed [lsort -real -index 0 [lmap result $results { if {[lindex $result 0] ne ""} { set result } else continue }]]
  set failing [llength [lmap result $timed { if {[lindex $result 0] < 0} { set result } else continue }]]

  if {[llength $timed] == 0} {
    puts [format "%-16s no port timed" $label]
    incr failures
    continue
  }
  lassign [lindex $timed 0] slack port end
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  puts [format "%-16s %3d ports, %3d untimed, %3d failing, worst arrival %6.1f, required %6.1f, slack %6.1f ps, %s to %s" \
    $label [llength $ports] [llength $untimed] $failing [get_property $end arrival] [get_property $end required] \
    $slack $start $finish]
  if {[llength $untimed] > 0} {
    puts "  untimed [join $untimed { }]"
    incr failures
  }
  if {$failing > 0} {
    incr failures
  }
  lappend worst $label $direction $port $side
}

# worst path of each check
foreach {label direction port side} $worst {
  puts "\nworst $label path, corner $corner"
  report_checks -$direction [get_ports $port] -path_delay $side -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1
}

if {$failures > 0} {
  puts "PHY PIN TIMING FAIL ($corner, $failures checks)"
  exit 1
}
puts "PHY PIN TIMING PASS ($corner)"
