# Port slacks of the routed database under one SDC, one mode and corner a
# session, in the order of sign-off: wires first, then the constraints with the
# tree built, and the wires read again after them.
source $::env(FLOW_DIR)/load.tcl

read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SPEF_FILE)

# port groups
# A group is a port name without its bus index and lane number.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set groups {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  regsub {\[[0-9]+\]$} $name {} group
  regsub {_[0-7]$} $group {} group
  dict lappend groups "[get_property $port direction] $group" $port
}

# worst path of each group, then every port
set output [open $::env(SLACK_FILE) w]
dict for {key ports} $groups {
  lassign $key direction group
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    puts "group $group, $direction, $side"
    report_checks $through $ports -path_delay $side -format end -group_path_count 1
  }
  foreach port $ports {
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      puts $output "[get_full_name $port] $direction $side $slack"
    }
  }
}
close $output
puts "wrote $::env(SLACK_FILE)"
