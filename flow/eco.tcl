source $::env(FLOW_DIR)/load_corners.tcl
read_constraints_after_tree
if {[file exists $::env(FLOW_DIR)/$design/eco_settings.tcl]} {
  source $::env(FLOW_DIR)/$design/eco_settings.tcl
}

# Spacing at short edges of M1 to M3, first, where the level's ECO settings
# give eco_supply_pad_height: the router and its checker read the rules that
# the technology LEF lacks, the supply via pads on M3 are drawn that tall so
# that none of their edges is short (flow/supply_pads.tcl), and the router
# repairs what the rules and the pads touch, before the rounds below route
# anything. The layout before the ECO is the one that the top was built
# against (the lane) and the one whose placement and routes carry the top's
# timing (the top), and it stays as it was but for those repairs.
if {[info exists eco_supply_pad_height]} {
  source $::env(FLOW_DIR)/supply_pads.tcl
  short_edge_rules_and_pads $eco_supply_pad_height
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
}

# Delay cells ahead of named register inputs, where the level's ECO settings
# give eco_hold_pins (pairs of a pin and a cell): each gets its cell in
# front of it, placed beside it with every other cell locked, and the nets
# that it touches are routed again. A delay cell has its own footprint, so
# the routes of other nets stand.
if {[info exists eco_hold_pins]} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set touched {}
  foreach {pin_name cell} $eco_hold_pins {
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} {
      error "eco_hold_pins: $pin_name names [llength $pin] pins"
    }
    set name eco_hold_[regsub -all {[^A-Za-z0-9]+} [regsub {/[^/]*$} $pin_name ""] _]
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net
    puts "eco: $cell $name ahead of $pin_name"
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
          lappend touched [$iterm getNet]
        }
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
}

# Threshold-voltage swaps of named clock cells, where the level's ECO
# settings give eco_clock_swaps (pairs of an instance pattern and a cell),
# ahead of the clock balance below: a cell of another threshold voltage has
# the same footprint and pins, so the routed wires stand.
if {[info exists eco_clock_swaps]} {
  foreach {pattern cell} $eco_clock_swaps {
    foreach inst [get_cells $pattern] {
      puts "eco: [get_full_name $inst] [get_property $inst ref_name] -> $cell"
      set db_inst [sta::sta_to_db_inst $inst]
      set kept [$db_inst isDoNotTouch]
      $db_inst setDoNotTouch 0
      replace_cell $inst $cell
      $db_inst setDoNotTouch $kept
    }
  }
}

# ECO on the routed database, in two parts: rounds that balance the clock
# (in the first round, where the level's eco_settings.tcl names its script in
# eco_clock_balance), take hold cells off late paths, size and buffer, and
# route the touched nets again (where it gives eco_hold_trim_margin), then
# threshold-voltage swaps (where its settings give eco_setup_margin). A level
# that gives neither passes its database on unchanged.
#
# Threshold-voltage swaps: the routed repair leaves a few setup misses at the
# slow corner, a few ps each, on paths whose cells and wires it can no longer
# change without detours. A cell of another threshold voltage has the same
# footprint and the same pin shapes, so the routed wires stand as they are
# and only the GDS changes. Registers keep their threshold voltage: a faster
# clock-to-output would take hold slack from the scan paths. Hold cells keep
# theirs too, since the repair counts a delay cell and a buffer of like size
# as one footprint, and their pins differ. A swap to any other cell than the
# same one of another threshold voltage, whose pins may lie elsewhere, is
# taken back (BUFx4f to BUFx5 on a trial of run 023). If the swaps leave a
# hold miss at any corner that was not there before, every swap is taken
# back and the stage says so.
proc eco_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  return $masters
}

proc eco_slacks {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "eco %s: worst setup %.1f ps, worst hold %.1f ps, setup TNS %.1f ps" \
    $label [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  return [list $setup $hold]
}

# ECO on the routed database: hold cells taken off late paths
# Hold repair before routing pads paths by the wires that placement and
# global routing foresee. Where detailed routing then takes a padded net
# round, the hold cells on it cost setup and are no longer needed for hold.
# A hold cell on a late path at the slow corner is removed where the hold
# slack at its output, the least over both corners in the functional and
# the shift mode, exceeds by eco_hold_trim_margin the early delay from its
# input to its farthest load. Sizing and buffering on the extracted wires
# follow (tools/eco_resize.tcl), then hold repair if any end misses. Cells
# that did not change are locked while the changed ones are legalized, and
# the nets of every removed, added, resized or moved cell are routed again.
# Run 018's layout went from -197.0 to -54.9 ps of setup at the slow corner
# on the flow's extraction with eco_hold_trim_margin 10 (runs/019).
proc eco_trim_candidates {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [get_property $pin instance]
    set master [get_property $inst ref_name]
    if {[string match hold* [get_full_name $inst]] && ([string match HB* $master] || [string match BUF* $master])} {
      lappend cells [get_full_name $inst]
    }
  }
  return $cells
}

proc eco_cell_delay {name} {
  # the most early delay that removing the cell takes off: from its input to
  # the farthest load of its output net, the wire included
  set in [get_pins $name/A]
  set loads {}
  foreach iterm [[[[[ord::get_db_block] findInst $name] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set delay 0.0
  foreach load $loads {
    foreach edge {rise fall} {
      set d [expr {[get_property $load arrival_min_$edge] - [get_property $in arrival_min_$edge]}]
      if {$d > $delay} {
        set delay $d
      }
    }
  }
  return $delay
}

proc eco_locations {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
  }
  return $places
}

# Slew on extracted wires: after the timing rounds, where the level's
# settings give eco_slew_repair, a last round repairs the nets of the pins
# over the slew limit at the slow corner alone, every other net and every
# delay cell kept, and routes them again like the other rounds. In run 023
# the router took a hold cell's net of 10 um round over 135 um, and the
# sign-off found 20 pins over the limit at the slow corner and 2 at the
# typical one.
proc eco_slew_nets {} {
  set block [ord::get_db_block]
  with_output_to_variable text {report_check_types -max_slew -violators -scene slow}
  set nets {}
  set pins 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      incr pins
      set name [string map {[ \\[ ] \\]} $pin]
      set object [get_pins -quiet $name]
      if {[llength $object] == 0} {
        set object [get_ports $name]
      }
      lappend nets [[sta::sta_to_db_net [get_nets -of_objects $object]] getName]
    }
  }
  set nets [lsort -unique $nets]
  puts "eco slew: $pins pins over the limit at the slow corner, on [llength $nets] nets"
  if {[llength $nets] == 0} {
    return {}
  }
  set kept {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch] || [$net getName] in $nets} continue
    $net setDoNotTouch 1
    lappend kept $net
  }
  set kept_cells {}
  foreach inst [$block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept_cells $inst
    }
  }
  repair_design -slew_margin 0
  foreach net $kept {
    $net setDoNotTouch 0
  }
  foreach inst $kept_cells {
    $inst setDoNotTouch 0
  }
  return $nets
}

proc eco_round {round {kind timing}} {
  global eco_hold_trim_margin eco_resize_margin min_routing_layer max_routing_layer corners platform port_buffer
  global_route -start_incremental
  set block [ord::get_db_block]
  set placed_before [eco_locations]
  set removed {}
  set touched {}

  # port buffers
  # The repair at the tree stage may take a port's buffer out again: in run
  # 022's signed-off top, scan_mode met three AND2 cells directly. Every
  # input port, clock ports left out, that meets a cell other than a buffer
  # or a lane pin gets a buffer back.
  if {$round == 1 && [info exists port_buffer]} {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set net [$bterm getNet]
      if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[regexp {^clk_} $name]} continue
      set unbuffered 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          set unbuffered 1
        }
      }
      if {!$unbuffered} continue
      set net_name [$net getName]
      lappend touched $net_name
      set cell [insert_buffer -buffer_cell $port_buffer -net [get_nets [string map {[ \\[ ] \\]} $net_name]] \
        -buffer_name eco_port_buffer -net_name eco_port_net]
      puts "eco: port $name buffered by [get_full_name $cell]"
    }
  }
  # clock balance on the extracted wires, where the level's settings name
  # the script that holds it; the trim and repair below then see the clock
  # as it will stand
  if {$round == 1 && [info exists ::eco_clock_balance]} {
    source $::env(FLOW_DIR)/$::design/$::eco_clock_balance
    lappend touched {*}[clock_balance]
  }

  if {$kind eq "slew"} {
    lappend touched {*}[eco_slew_nets]
  } else {
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
    puts "eco trim: [llength $paths] late endpoints at the slow corner"
    set candidates {}
    foreach path $paths {
      lappend candidates {*}[eco_trim_candidates $path]
    }
    set candidates [lsort -unique $candidates]
    foreach name $candidates {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set slack [get_property [get_pins $name/Y] slack_min]
      set delay [eco_cell_delay $name]
      if {$slack - $delay < $eco_hold_trim_margin} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
          lappend touched [[$iterm getNet] getName]
        }
      }
      remove_buffers [get_cells $name]
      lappend removed $name
      puts [format "eco trim: %s removed, hold slack %.1f ps at its output, %.1f ps to its loads" $name $slack $delay]
    }
    puts "eco trim: [llength $removed] hold cells removed of [llength $candidates] on late paths"

    # sizing and buffering on the late paths that are left, hold cells kept,
    # then hold repair in both modes where any end misses; no cell is moved
    # but those that change. Registers may be sized here, since hold in the
    # shift mode is timed too.
    # Delay cells serve hold alone, and only hold repair may use them
    # (repair_hold, flow/load_corners.tcl). Left free, the sizing used an
    # HB1xp67 as a new buffer on a routed net of 30 fF, 309 ps of delay
    # (run 021).
    if {[info exists eco_resize_margin]} {
      set kept [get_cells -filter "ref_name =~ HB*" *]
      set_dont_touch $kept
      source $::env(ECO_RESIZE_HOOK)
      unset_dont_touch $kept
    }
  }
  if {[sta::worst_slack_cmd min] < 0} {
    repair_hold -hold_margin 0 -skip_cell_moves
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $placed_before $name] 0] eq [$inst getMaster]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name]
        && [dict get $placed_before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
  set rerouted 0
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  global_route -end_incremental
  puts "eco round $round: [llength $removed] hold cells removed, $changed cells added, resized or moved, $rerouted nets routed again"
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  foreach corner $corners {
    puts "eco round $round after: $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
    report_checks -path_delay min -scenes shift_$corner -group_path_count 1 -format end
  }
}

if {[info exists eco_hold_trim_margin]} {
  # both modes: the functional one as loaded, the shift one as scenes of its own
  set_mode func
  read_constraints_after_tree
  set_case_analysis 0 [get_ports [list $scan_enable_port $scan_in_port*]]
  set_mode shift
  foreach corner $corners {
    define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
  }
  set ::clock_tree_built 1
  read_sdc $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  set_mode func
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  foreach corner $corners {
    puts "eco trim before: $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
    report_checks -path_delay min -scenes shift_$corner -group_path_count 1 -format end
  }

  for {set round 1} {$round <= $eco_rounds} {incr round} {
    eco_round $round
  }
  if {[info exists eco_slew_repair]} {
    eco_round [expr {$eco_rounds + 1}] slew
  }
}

if {[info exists eco_setup_margin]} {
  # functional paths only; the shift constraints are not loaded here
  if {![info exists eco_hold_trim_margin]} {
    set_case_analysis 0 [get_ports [list $scan_enable_port $scan_in_port*]]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  }

  set before [eco_masters]
  lassign [eco_slacks before] setup_before hold_before

  set kept [concat [all_registers -cells] [get_cells -filter "ref_name =~ HB*" *]]
  set_dont_touch $kept
  repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap \
    -match_cell_footprint -skip_pin_swap
  unset_dont_touch $kept

  lassign [eco_slacks after] setup_after hold_after
  set swapped {}
  set taken_back 0
  dict for {name master} [eco_masters] {
    if {![dict exists $before $name]} {
      error "eco: instance $name was added, which a swap of threshold voltage never does"
    }
    if {[dict get $before $name] ne $master} {
      set was [[dict get $before $name] getName]
      regsub {_ASAP7_75t_(R|L|SL)$} $was {} was_cell
      regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {} new_cell
      if {$was_cell ne $new_cell} {
        # a cell of like footprint whose pins may lie elsewhere
        puts "eco: $name went from $was to [$master getName], not a swap of threshold voltage; taken back"
        [[ord::get_db_block] findInst $name] swapMaster [dict get $before $name]
        incr taken_back
        continue
      }
      dict lappend swapped [[dict get $before $name] getName]->[$master getName] $name
    }
  }
  set count 0
  dict for {kind names} $swapped {
    incr count [llength $names]
  }
  puts "eco: $count cells swapped"
  if {$taken_back > 0} {
    lassign [eco_slacks "after $taken_back other swaps were taken back"] setup_after hold_after
  }
  dict for {kind names} $swapped {
    puts [format "eco:   %4d %s" [llength $names] $kind]
  }

  if {$hold_after < 0 && $hold_after < $hold_before} {
    puts "eco: the swaps took hold to [format %.1f [sta::time_sta_ui $hold_after]] ps; every swap is taken back"
    set block [ord::get_db_block]
    dict for {name master} $before {
      set inst [$block findInst $name]
      if {[$inst getMaster] ne $master} {
        $inst swapMaster $master
      }
    }
    eco_slacks "taken back"
  }
}

# markers that the ECO's detailed routes left: those routes run no rounds of
# repair while the rest of the layout keeps its markers (about 1,400 on the
# top, most of them at the staging memories' pins), so the wires of the nets
# that the ECO routed again can stop short of the line-end spacing of their
# neighbours; the hook mends what it can, and routes again the nets of each
# marker left on M1 to M3, whose gaps at line ends the sign-off's rule deck
# does not judge, keeping only what leaves fewer markers
if {[info exists ::env(ECO_FINISH_HOOK)]} {
  source $::env(ECO_FINISH_HOOK)
}

write_db $results/12_eco.odb
