source $::env(FLOW_DIR)/load_corners.tcl
read_constraints_after_tree

# ECO on the routed database: threshold-voltage swaps
# The routed repair leaves a few setup misses at the slow corner, a few ps
# each, on paths whose cells and wires it can no longer change without
# detours. A cell of another threshold voltage has the same footprint and
# the same pin shapes, so the routed wires stand as they are and only the
# GDS changes. Registers keep their threshold voltage: a faster
# clock-to-output would take hold slack from the scan paths, which this
# stage does not time. Hold cells keep theirs too, since the repair counts
# a delay cell and a buffer of like size as one footprint, and their pins
# differ. A swap to any other cell than the same one of another threshold
# voltage stops the stage. If the swaps leave a hold miss at any corner that was
# not there before, every swap is taken back and the stage says so.
# A level whose settings give no eco_setup_margin passes its database on
# unchanged.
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

if {[info exists eco_setup_margin]} {
  # functional paths only; the shift constraints are not loaded here
  set_case_analysis 0 [get_ports [list $scan_enable_port $scan_in_port*]]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

  set before [eco_masters]
  lassign [eco_slacks before] setup_before hold_before

  set kept [concat [all_registers -cells] [get_cells -filter "ref_name =~ HB*" *]]
  set_dont_touch $kept
  repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap \
    -match_cell_footprint -skip_pin_swap
  unset_dont_touch $kept

  lassign [eco_slacks after] setup_after hold_after
  set swapped {}
  dict for {name master} [eco_masters] {
    if {![dict exists $before $name]} {
      error "eco: instance $name was added, which a swap of threshold voltage never does"
    }
    if {[dict get $before $name] ne $master} {
      set was [[dict get $before $name] getName]
      regsub {_ASAP7_75t_(R|L|SL)$} $was {} was_cell
      regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {} new_cell
      if {$was_cell ne $new_cell} {
        error "eco: $name went from $was to [$master getName], not a swap of threshold voltage"
      }
      dict lappend swapped [[dict get $before $name] getName]->[$master getName] $name
    }
  }
  set count 0
  dict for {kind names} $swapped {
    incr count [llength $names]
  }
  puts "eco: $count cells swapped"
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

write_db $results/12_eco.odb
