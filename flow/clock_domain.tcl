# clock domain of a flop
# The clock pin is followed back through buffers, clock gates and the A1 input
# of the clock muxes, which is the functional clock, to a clock port.
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm A1]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the cell that drives a clock net, or the port
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return port
}
