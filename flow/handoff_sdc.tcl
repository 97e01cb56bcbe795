# The mode's SDC is run in a second interpreter that records every command
# with its object queries as written, so loops and variables come out flat.
# Each at_mean_arrival stands for a reference that this session measures on
# the routed clocks, and the port delays that use it are written out as
# literal numbers.
set level $::env(DESIGN)
set mode $::env(MODE)
set source_sdc $::env(MODE_SDC)
set output_sdc $::env(OUTPUT_SDC)

# record the mode's constraints
set commands {}
set referenced {}

proc object_query {command args} {
  set words [list $command]
  foreach word $args {
    if {[llength $word] > 1 || [regexp {[][$\\; ]} $word]} {
      lappend words "{[join $word { }]}"
    } else {
      lappend words $word
    }
  }
  return "\[[join $words { }]\]"
}

proc record {args} {
  lappend ::commands $args
  return ""
}

proc mean_reference {clock} {
  if {$clock ni $::referenced} {
    lappend ::referenced $clock
  }
  return [list -clock $clock -reference_pin "<mean $clock>"]
}

proc skip_signoff_procedures {file} {
  if {[file tail $file] ne "sdc.tcl"} {
    error "$file: a mode SDC may source only the procedures of the sign-off command"
  }
}

set recorder [interp create]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers} {
  interp alias $recorder $command {} object_query $command
}
interp alias $recorder at_mean_arrival {} mean_reference
interp alias $recorder source {} skip_signoff_procedures
interp alias $recorder unknown {} record
$recorder eval {proc * {} { return {[*]} }}

# The source is run one top-level command at a time, so that the comment
# above a command stays with what it records.
set channel [open $source_sdc]
set text [read $channel]
close $channel
set notes {}
set pending {}
set chunk ""
foreach line [split $text \n] {
  if {$chunk eq "" && [regexp {^\s*#} $line]} {
    lappend pending [string trim $line]
    continue
  }
  if {$chunk eq "" && [string trim $line] eq ""} {
    if {[llength $pending] > 0} {
      lappend pending ""
    }
    continue
  }
  append chunk $line \n
  if {![info complete $chunk]} {
    continue
  }
  set first [llength $commands]
  $recorder eval $chunk
  set chunk ""
  while {[llength $pending] > 0 && [lindex $pending end] eq ""} {
    set pending [lrange $pending 0 end-1]
  }
  if {[llength $pending] > 0 && [llength $commands] > $first} {
    dict set notes $first $pending
  }
  if {[llength $commands] > $first} {
    set pending {}
  }
}
interp delete $recorder

# mode constraints with the references left out, for this session
set plain_sdc $::env(RESULTS_DIR)/handoff_${mode}_$::env(CORNER)_plain.sdc
set channel [open $plain_sdc w]
foreach command $commands {
  set index [lsearch -exact $command -reference_pin]
  if {$index >= 0} {
    set command [lreplace $command $index [expr {$index + 1}]]
  }
  puts $channel [join $command { }]
}
close $channel
set ::env(SDC_FILE) $plain_sdc

source $::env(FLOW_DIR)/load.tcl

# routed clocks and wires
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# register arrivals
# A register counts when it takes the clock's rising edge, is no macro and
# drives no clock (clock gates). Its arrival is the mean of the early and late
# rise at its clock pin.
proc register_arrivals {clock} {
  set found {}
  set pattern "([get_name [get_clocks $clock]] ^) r "
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [get_cells -of_objects $pin]
    if {[get_property $instance is_macro]} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
      if {[llength [get_property $output clocks]] > 0} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set start [string first $pattern $text]
    if {$start < 0} {
      continue
    }
    if {[scan [string range $text [expr {$start + [string length $pattern]}] end] %f:%f early late] != 2} {
      continue
    }
    dict set found [get_full_name $pin] [list $early $late]
  }
  return $found
}

set reference {}
foreach clock $referenced {
  set arrivals [register_arrivals $clock]
  if {[dict size $arrivals] == 0} {
    dict set reference $clock {}
    continue
  }
  set sum 0.0
  dict for {pin times} $arrivals {
    set sum [expr {$sum + [tcl::mathop::+ {*}$times] / 2.0}]
  }
  set mean [expr {$sum / [dict size $arrivals]}]

  # nearest register to the mean, ties by name
  set ranked {}
  dict for {pin times} $arrivals {
    lappend ranked [list [expr {abs([tcl::mathop::+ {*}$times] / 2.0 - $mean)}] $pin]
  }
  set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  lassign [dict get $arrivals $nearest] early late
  dict set reference $clock [dict create count [dict size $arrivals] mean $mean pin $nearest early $early late $late]
}

# literal port delays
# The timer adds the reference register's late arrival to a -max input delay
# and its early one to a -min input delay, and takes the early arrival from a
# -max output delay and the late one from a -min output delay. The literal
# numbers repeat that, so the slacks stay those of sign-off.
proc literal_delays {command} {
  set name [lindex $command 0]
  set words [lrange $command 1 end]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    return [list $command]
  }
  set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
  set words [lreplace $words $index [expr {$index + 1}]]
  set sides {}
  foreach side {-max -min} {
    if {[lsearch -exact $words $side] >= 0} {
      lappend sides $side
    }
  }
  if {[llength $sides] == 0} {
    set sides {-max -min}
  }
  set value_index -1
  for {set position 0} {$position < [llength $words]} {incr position} {
    set word [lindex $words $position]
    if {$word in {-clock -reference_pin}} {
      incr position
      continue
    }
    if {[string is double -strict $word]} {
      set value_index $position
      break
    }
  }
  set budget [lindex $words $value_index]
  set measured [dict get $::reference $clock]
  set written {}
  foreach side $sides {
    set side_words [lsearch -all -inline -not -exact $words $side]
    set side_words [lsearch -all -inline -not -exact $side_words [expr {$side eq "-max" ? "-min" : "-max"}]]
    set side_index [lsearch -exact $side_words $budget]
    if {[dict size $measured] == 0} {
      set value $budget
    } else {
      set arrival [dict get $measured [expr {($name eq "set_input_delay") == ($side eq "-max") ? "late" : "early"}]]
      set value [expr {$name eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
    }
    set side_words [lreplace $side_words $side_index $side_index [format %.3f $value]]
    lappend written [concat [list $name $side] $side_words]
  }
  return $written
}

# hand-off SDC
set channel [open $output_sdc w]
set clock_lines {}
puts $channel "# $level, mode $mode, $::env(CORNER) corner, from $source_sdc on $::env(STAGE_INPUT)"
puts $channel "# Port delays hold their reference as a literal number, in ps from the clock edge at the clock pin."
set position -1
foreach command $commands {
  incr position
  if {[dict exists $notes $position]} {
    puts $channel ""
    puts $channel [join [dict get $notes $position] \n]
  }
  if {[lindex $command 0] ni {set_input_delay set_output_delay}} {
    puts $channel [join $command { }]
    continue
  }
  set index [lsearch -exact $command -reference_pin]
  if {$index >= 0} {
    set clock [lindex $command [expr {[lsearch -exact $command -clock] + 1}]]
    if {$clock ni $clock_lines} {
      lappend clock_lines $clock
      set measured [dict get $reference $clock]
      puts $channel ""
      if {[dict size $measured] == 0} {
        puts $channel "# reference $clock: no register of $level takes it, so its budgets count from the $clock pin"
      } else {
        puts $channel [format "# reference %s: mean arrival %.1f ps from the pin over %d registers; nearest register %s, early %.1f ps, late %.1f ps" \
          $clock [dict get $measured mean] [dict get $measured count] [dict get $measured pin] [dict get $measured early] [dict get $measured late]]
        puts $channel [format "# from the %s pin, an input budget d is written as d + %.1f (-max) or + %.1f (-min), an output budget as d - %.1f (-max) or - %.1f (-min)" \
          $clock [dict get $measured late] [dict get $measured early] [dict get $measured early] [dict get $measured late]]
      }
    }
  }
  foreach line [literal_delays $command] {
    puts $channel [join $line { }]
  }
}

# crossings without latency
# A set_max_delay with -ignore_clock_latency drops the reference register's
# arrival from a port budget, but not from a literal number. Each port group
# that such a bound reaches gets a bound of its own, moved by the arrival that
# its delay holds.
set moved {}
foreach command $commands {
  if {[lindex $command 0] ne "set_max_delay" || "-ignore_clock_latency" ni $command} {
    continue
  }
  set from [lindex $command [expr {[lsearch -exact $command -from] + 1}]]
  set to [lindex $command [expr {[lsearch -exact $command -to] + 1}]]
  if {![regexp {^\[get_clocks (\S+)\]$} $from -> from_clock] || ![regexp {^\[get_clocks (\S+)\]$} $to -> to_clock]} {
    continue
  }
  set bound [lindex $command 1]
  foreach delay $commands {
    if {"-reference_pin" ni $delay || "-min" in $delay} {
      continue
    }
    set clock [lindex $delay [expr {[lsearch -exact $delay -clock] + 1}]]
    set measured [dict get $reference $clock]
    if {[dict size $measured] == 0} {
      continue
    }
    set ports [lindex $delay end]
    if {[lindex $delay 0] eq "set_output_delay" && $clock eq $to_clock} {
      lappend moved [format "set_max_delay %.3f -ignore_clock_latency -from %s -to %s" \
        [expr {$bound - [dict get $measured early]}] $from $ports]
    } elseif {[lindex $delay 0] eq "set_input_delay" && $clock eq $from_clock} {
      lappend moved [format "set_max_delay %.3f -ignore_clock_latency -from %s -to %s" \
        [expr {$bound + [dict get $measured late]}] $ports $to]
    }
  }
}
if {[llength $moved] > 0} {
  puts $channel ""
  puts $channel "# port budgets on crossings, which count from the clock edge without latency"
  puts $channel [join $moved \n]
}

# routed clocks
puts $channel ""
puts $channel "set_propagated_clock \[all_clocks\]"
close $channel

dict for {clock measured} $reference {
  if {[dict size $measured] == 0} {
    puts "reference $clock: no register, counts from the pin"
  } else {
    puts [format "reference %s: mean %.3f ps over %d registers, nearest %s (early %.3f, late %.3f)" $clock \
      [dict get $measured mean] [dict get $measured count] [dict get $measured pin] [dict get $measured early] [dict get $measured late]]
  }
}
puts "wrote $output_sdc"
