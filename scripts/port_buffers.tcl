# a buffer behind every switching port of the top, inside the lane where the
# port meets a lane pin
# The PHY ports and resets of the top lie on their lanes' pins with no cell
# between, by the floorplan; the buffer that the port needs stands inside the
# lane, at that pin. The check runs in two sessions, one database each:
#   PHASE=top   reads the routed top, checks that each port that meets a cell
#               meets a buffer, and writes the lane pins that ports meet
#               directly to PIN_LIST
#   PHASE=lane  reads the routed lane and checks that each pin in PIN_LIST is
#               buffered inside: an input drives exactly one cell, a buffer,
#               and an output is driven by a buffer
# Clock ports are left out: a clock port feeds its tree, not a port buffer.
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set phase $::env(PHASE)
set clock_ports {clk_core clk_scan clk_tx_* clk_rx_* clk_tx clk_rx}

proc is_clock_port {name} {
  foreach pattern $::clock_ports {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# buffers and delay cells, whose function is a buffer too
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

set faults {}
set checked 0
if {$phase eq "top"} {
  set lane_pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [is_clock_port $name]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    incr checked
    set cells 0
    set pins {}
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend pins [[$iterm getMTerm] getName]
      } else {
        incr cells
        if {![is_buffer $inst]} {
          lappend faults "$name meets [$inst getName] ([[$inst getMaster] getName]), not a buffer"
        }
      }
    }
    if {[llength $pins] > 0 && $cells > 0} {
      lappend faults "$name meets both lane pins and cells"
    }
    foreach pin $pins {
      if {[lsearch -exact $lane_pins $pin] < 0} {
        lappend lane_pins $pin
      }
    }
  }
  set file [open $::env(PIN_LIST) w]
  puts $file [join [lsort $lane_pins] "\n"]
  close $file
  puts "top: $checked switching ports, [llength $lane_pins] lane pins met directly"
} elseif {$phase eq "lane"} {
  set file [open $::env(PIN_LIST) r]
  set lane_pins [split [string trim [read $file]] "\n"]
  close $file
  foreach pin $lane_pins {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      lappend faults "$pin: no such lane pin"
      continue
    }
    incr checked
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      lappend faults "$pin: no net inside the lane"
      continue
    }
    set iterms [$net getITerms]
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength $iterms] != 1 || ![is_buffer [[lindex $iterms 0] getInst]]} {
        lappend faults "$pin: drives [llength $iterms] cells, not one buffer"
      }
    } else {
      set drivers [lmap iterm $iterms {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
      if {[llength $drivers] != 1 || ![is_buffer [lindex $drivers 0]]} {
        lappend faults "$pin: not driven by one buffer"
      }
    }
  }
  puts "lane: $checked pins"
} else {
  error "PHASE is top or lane, not $phase"
}

foreach fault [lrange $faults 0 19] {
  puts "fault $fault"
}
puts "faults: [llength $faults]"
if {[llength $faults] > 0 || $checked == 0} {
  puts "PORT BUFFERS FAIL"
  exit 1
}
puts "PORT BUFFERS PASS"
