# targets, in ps
set insertion_low 450
set insertion_high 550
set block_skew_limit 100
set lane_skew_limit 80
set link_insertion_limit 350
set link_skew_limit 80
set gate_spread_limit 30

set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set rows {}
set missing {}
set missed {}

# libraries of the corner
set corner_code [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner_code}_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_code}_nldm_220123.lib
}
foreach macro {fakeregfile_32x46 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# flat design
# The lane's routed netlist stands in for every lane instance, with its
# extracted wires read below each instance.
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier ofb_top
set lane_cells [get_cells -filter "ref_name == ofb_lane" *]
if {[llength $lane_cells] == 0} {
  error "no lane instance in the top netlist"
}
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
foreach lane $lane_cells {
  read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
}

proc record {item value target result} {
  lappend ::rows [list $item $value $target $result]
}

proc check {item low high value target} {
  if {$value eq ""} {
    lappend ::missing $item
    record $item "none" $target MISSING
    return
  }
  set met [expr {($low eq "" || $value >= $low) && ($high eq "" || $value <= $high)}]
  if {!$met} {
    lappend ::missed $item
  }
  record $item [format %.1f $value] $target [expr {$met ? "met" : "MISSED"}]
}

# earliest early and latest late arrival, none if a pin has no arrival
proc arrivals {pins} {
  set early {}
  set late {}
  foreach pin $pins {
    set low [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    if {![string is double -strict $low] || abs($low) > 1e6 || abs($high) > 1e6} {
      return {}
    }
    lappend early $low
    lappend late $high
  }
  if {[llength $early] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# lanes by the tx_valid port they drive
set lane_index [dict create]
foreach lane $lane_cells {
  set port [get_ports -quiet -of_objects [get_nets -of_objects [get_pins [get_full_name $lane]/tx_valid]]]
  if {![regexp {^tx_valid_([0-9]+)$} [get_full_name $port] -> index]} {
    error "[get_full_name $lane] drives no tx_valid port"
  }
  dict set lane_index $index $lane
}

# clk_core sinks
# Every register and memory clock pin of clk_core, clock gates left out,
# grouped by the lane whose hierarchy holds it or by the gate whose clock
# reaches it.
set sinks {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] -filter "direction == input"] {
  if {[get_property $pin is_clock] && [lsearch -exact $sinks $pin] < 0} {
    lappend sinks $pin
  }
}

# all_registers -clock follows the clock network through the lanes' clock
# muxes whatever their select, so it also returns the lanes' transmit and
# receive registers, whose scan clock pin lies on their lane's core clock net
# and which clk_core reaches in no mode that these constraints time. A pin
# is kept only where the timer gives clk_core a rising arrival; the pin
# properties would give the link clock's arrival there.
proc reached_by_core_clock {pin} {
  with_output_to_variable text {report_arrival $pin}
  return [regexp {\(clk_core \^\) r -?[0-9]} $text]
}
set listed [llength $sinks]
set sinks [lmap pin $sinks {
  if {![reached_by_core_clock $pin]} continue
  set pin
}]
puts "clk_core sinks: [llength $sinks] of the $listed clock pins that all_registers lists"
set gates [get_cells -filter "ref_name =~ ICG*" *]
set gate_names [dict create]
set region_sinks [dict create]
foreach gate $gates {
  set reached [lmap pin [get_fanout -from [get_pins [get_full_name $gate]/GCLK] -endpoints_only -flat] {
    if {![reached_by_core_clock $pin]} continue
    set pin
  }]
  set name ""
  foreach pin $reached {
    set owner [get_cells -of_objects $pin]
    set full [get_full_name $pin]
    dict for {index lane} $lane_index {
      if {[string first "[get_full_name $lane]/" $full] == 0} {
        set name "lane $index"
      }
    }
    if {$name ne ""} break
    switch -glob [get_property $owner ref_name] {
      fakeregfile_32x46 { set name replay }
      fakeregfile_128x64 { set name staging }
    }
    if {$name ne ""} break
  }
  if {$name eq ""} {
    error "gate [get_full_name $gate] reaches neither a lane nor a memory"
  }
  dict set gate_names $name $gate
  dict set region_sinks $name $reached
}
if {[dict size $gate_names] != 10} {
  error "found [dict size $gate_names] gates, not 10"
}
set gated {}
dict for {name pins} $region_sinks {
  foreach pin $pins {
    dict set gated [get_full_name $pin] 1
  }
}
set ungated {}
foreach pin $sinks {
  if {![dict exists $gated [get_full_name $pin]]} {
    lappend ungated $pin
  }
}
dict set region_sinks ungated $ungated

# common pins
# A skew or spread is the latest late arrival less the earliest early one,
# less the gap between late and early arrival at the last pin common to the
# group, which is pessimism that the timer takes out of a register pair too.
# That pin is the end of the single buffer chain after the root mux for the
# block and the gates, and the driver of a lane's clk_core pin for the lane.
proc gap {pin} {
  set arrival [arrivals [list $pin]]
  return [expr {[lindex $arrival 1] - [lindex $arrival 0]}]
}

proc spread {arrival common} {
  if {[llength $arrival] == 0} {
    return ""
  }
  return [expr {[lindex $arrival 1] - [lindex $arrival 0] - [gap $common]}]
}

proc driver_pin {pin} {
  return [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

set root_output ""
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk_core]]] {
  if {[string match */A1 [get_full_name $pin]]} {
    set root_output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
  }
}
if {$root_output eq ""} {
  error "no clock mux takes clk_core on A1"
}
set root_common $root_output
while {1} {
  set loads [get_pins -of_objects [get_nets -of_objects $root_common] -filter "direction == input"]
  if {[llength $loads] != 1} break
  set cell [get_cells -of_objects [lindex $loads 0]]
  if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} break
  set root_common [get_pins -of_objects $cell -filter "direction == output"]
}

# clk_core insertion and skew
set all [arrivals $sinks]
# The window is judged at the slow corner, where the plan checks every
# figure; a tree of cells scales with the corner and cannot hold it at all
# three, so the other corners only report it.
if {$corner eq "slow"} {
  check "clk_core insertion min, [llength $sinks] sinks" $insertion_low "" [lindex $all 0] ">= $insertion_low"
  check "clk_core insertion max" "" $insertion_high [lindex $all 1] "<= $insertion_high"
} else {
  record "clk_core insertion min, [llength $sinks] sinks" [format %.1f [lindex $all 0]] "slow corner only" reported
  record "clk_core insertion max" [format %.1f [lindex $all 1]] "slow corner only" reported
}
check "clk_core skew, block" "" $block_skew_limit [spread $all $root_common] "<= $block_skew_limit"
dict for {index lane} [lsort -stride 2 -integer -index 0 $lane_index] {
  set pins {}
  foreach pin $sinks {
    if {[string first "[get_full_name $lane]/" [get_full_name $pin]] == 0} {
      lappend pins $pin
    }
  }
  set common [driver_pin [get_pins [get_full_name $lane]/clk_core]]
  check "clk_core skew, lane $index" "" $lane_skew_limit [spread [arrivals $pins] $common] "<= $lane_skew_limit"
}
foreach name [concat [lmap index [lsort -integer [dict keys $lane_index]] {string cat "lane " $index}] replay staging ungated] {
  set pins [dict get $region_sinks $name]
  set region [arrivals $pins]
  if {[llength $region] == 0} {
    lappend missing "arrival $name"
    record "arrival $name" none "" MISSING
  } else {
    record "arrival $name, [llength $pins] sinks" [format "%.1f .. %.1f" [lindex $region 0] [lindex $region 1]] "$insertion_low .. $insertion_high" \
      [expr {[lindex $region 0] >= $insertion_low && [lindex $region 1] <= $insertion_high ? "met" : "MISSED"}]
  }
}

# gate clock pins
set gate_pins {}
dict for {name gate} $gate_names {
  set pin [get_pins [get_full_name $gate]/CLK]
  set arrival [arrivals [list $pin]]
  if {[llength $arrival] == 0} {
    lappend missing "gate $name"
    record "gate $name clock pin" none "" MISSING
    continue
  }
  lappend gate_pins $pin
  record "gate $name clock pin" [format "%.1f .. %.1f" [lindex $arrival 0] [lindex $arrival 1]] "" ""
}
check "gate spread" "" $gate_spread_limit [expr {[llength $gate_pins] == 10 ? [spread [arrivals $gate_pins] $root_common] : ""}] "<= $gate_spread_limit"

# scan enable
# Each gate's test enable must come from scan_en through buffers alone. The
# functional constraints hold scan_en still, so the walk crosses every arc.
# Hold repair may put the kit's delay buffers (HB) on the scan_en tree; they
# count as buffers.
dict for {name gate} $gate_names {
  set pin [get_pins [get_full_name $gate]/SE]
  set starts [lmap start [get_fanin -to $pin -startpoints_only -flat -trace_arcs all] {get_full_name $start}]
  set forced [expr {$starts eq "scan_en"}]
  foreach cell [get_fanin -to $pin -only_cells -flat -trace_arcs all] {
    set cell_name [get_full_name $cell]
    if {$cell_name ne "" && $cell_name ne [get_full_name $gate] && ![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
      set forced 0
    }
  }
  if {!$forced} {
    lappend missed "gate $name scan enable"
  }
  record "gate $name forced on by scan_en" [expr {$forced ? "yes" : "no"}] yes [expr {$forced ? "met" : "MISSED"}]
}

# link clocks
dict for {index lane} [lsort -stride 2 -integer -index 0 $lane_index] {
  foreach clock [list clk_tx_$index clk_rx_$index] {
    set link [arrivals [all_registers -clock $clock -clock_pins]]
    check "$clock insertion max" "" $link_insertion_limit [lindex $link 1] "<= $link_insertion_limit"
    check "$clock skew" "" $link_skew_limit [spread $link [get_ports $clock]] "<= $link_skew_limit"
  }
}

# gate enables
# Each gate enable is timed against its gate's propagated clock in the
# functional mode, and then in the shift mode, which replaces it.
proc enable_slacks {mode} {
  dict for {name gate} $::gate_names {
    set pin [get_pins [get_full_name $gate]/ENA]
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -to $pin -path_delay $delay]
      set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
      check "gate $name enable $check, $mode" 0 "" $slack ">= 0"
    }
  }
}
enable_slacks func
set_mode shift
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
enable_slacks shift

# table
puts "clock report, ofb_top, corner $corner, derates of the constraints included"
puts [format "%-46s %-18s %-14s %s" item value target result]
foreach row $rows {
  puts [format "%-46s %-18s %-14s %s" {*}$row]
}
if {[llength $missing] > 0} {
  puts "not measured: [join $missing {; }]"
  exit 2
}
if {[llength $missed] > 0} {
  puts "missed: [join $missed {; }]"
  exit 1
}
puts "all clock targets met at the $corner corner"
