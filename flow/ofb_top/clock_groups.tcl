# clk_core sink groups of the top, for the trunk stage
# (flow/ofb_top/clock_trunk.tcl) and the clock balance of the ECO on the
# routed database (flow/ofb_top/clock_balance.tcl)
#
# A group is the set of clock sinks behind one input that delay buffers can
# move alone: a lane behind its clk_core pin, or the registers or memories
# behind one tap or leaf buffer. Its window is the earliest early and the
# latest late arrival of its sinks at the slow corner; a lane counts its own
# tree from its pin by the offsets lane_core_tree, as its final timing gives
# it.

proc clock_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# register and memory clock pins behind a net, through buffers
proc clock_sinks {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [clock_output_net $inst]
      } else {
        lappend pins [get_pins [$inst getName]/[[$pin getMTerm] getName]]
      }
    }
  }
  return $pins
}

# The pin properties give the extremes over all corners, so the slow corner's
# early and late arrival are read from the arrival report.
proc slow_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# The groups by the names that the trunk stage gives its cells: the lanes,
# then the ungated, replay and staging taps and the memory leaves. Each
# group's earliest and latest sink are found once, on the timing at hand.
proc clock_groups {} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::lane_master} continue
    set index ""
    foreach bterm [[[$inst findITerm tx_valid] getNet] getBTerms] {
      regexp {^tx_valid_([0-9]+)$} [$bterm getName] -> index
    }
    if {$index eq ""} {
      error "[$inst getName] drives no tx_valid port"
    }
    # The lane's scan clock pin shares the core clock pin's net, so that the
    # two start together in the shift mode, and is moved behind every delay
    # buffer with it.
    set inputs [list [$inst findITerm clk_core]]
    set scan_pin [$inst findITerm clk_scan]
    if {[$scan_pin getNet] ne [[lindex $inputs 0] getNet]} {
      error "[$inst getName]: clk_scan is not on the net of clk_core"
    }
    lappend inputs $scan_pin
    set pin [get_pins [$inst getName]/clk_core]
    lappend groups [list $index [dict create name lane_$index inputs $inputs \
      early_pin $pin late_pin $pin offsets $::lane_core_tree]]
  }
  if {[llength $groups] != $::lane_count} {
    error "found [llength $groups] lanes, not $::lane_count"
  }
  set groups [lmap entry [lsort -integer -index 0 $groups] {lindex $entry 1}]

  set buffers {}
  foreach pattern {clock_tap_* clock_replay_tap_* clock_replay_leaf_* clock_staging_tap_* clock_staging_leaf_*} {
    set names {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string match $pattern $name] && [regexp {_[0-9]+$} $name]} {
        lappend names $name
      }
    }
    if {[llength $names] == 0} {
      error "no clock buffer named $pattern"
    }
    lappend buffers {*}[lsort -dictionary $names]
  }
  foreach name $buffers {
    set buffer [$block findInst $name]
    set earliest ""
    set latest ""
    foreach pin [clock_sinks [clock_output_net $buffer]] {
      lassign [slow_arrival $pin] early late
      if {$earliest eq "" || $early < $earliest} {
        set earliest $early
        set early_pin $pin
      }
      if {$latest eq "" || $late > $latest} {
        set latest $late
        set late_pin $pin
      }
    }
    if {$earliest eq ""} {
      error "$name reaches no clock sink"
    }
    lappend groups [dict create name $name inputs [list [$buffer findITerm A]] \
      early_pin $early_pin late_pin $late_pin offsets {0 0}]
  }
  return $groups
}

proc clock_window {group} {
  lassign [dict get $group offsets] early_offset late_offset
  set early [expr {[lindex [slow_arrival [dict get $group early_pin]] 0] + $early_offset}]
  set late [expr {[lindex [slow_arrival [dict get $group late_pin]] 1] + $late_offset}]
  return [list $early $late]
}

proc clock_center {group} {
  lassign [clock_window $group] early late
  return [expr {($early + $late) / 2.0}]
}

proc report_clock_groups {groups} {
  set low ""
  set high ""
  foreach group $groups {
    lassign [clock_window $group] early late
    puts [format "%-24s %6.1f .. %6.1f ps, center %6.1f" [dict get $group name] $early $late [expr {($early + $late) / 2.0}]]
    if {$low eq "" || $early < $low} {
      set low $early
    }
    if {$high eq "" || $late > $high} {
      set high $late
    }
  }
  puts [format "all groups %6.1f .. %6.1f ps, %.1f ps apart" $low $high [expr {$high - $low}]]
}

# the delay buffers ahead of a group, nearest first: those of the trunk stage
# (clock_delay_*, clock_trim_*) and of the balance below (clock_balance_*)
proc clock_pads {group} {
  set name [dict get $group name]
  set pads {}
  set net [[lindex [dict get $group inputs] 0] getNet]
  while {1} {
    set inst [clock_driver $net]
    if {$inst eq "" || ![regexp "^clock_(delay|trim|balance)_${name}_\[0-9\]+\$" [$inst getName]]} break
    lappend pads $inst
    set net [[$inst findITerm A] getNet]
  }
  return $pads
}
