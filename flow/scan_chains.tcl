source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/$design/backend_settings.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/clock_domain.tcl

# chains of this level
# scan_chain_clocks gives the clock of every scan port index. A level stitches
# the first scan_own_chains of them, and the chains of one clock are
# consecutive.
set own_count [expr {[info exists scan_own_chains] ? $scan_own_chains : [llength $scan_chain_clocks]}]
set own_clocks [lrange $scan_chain_clocks 0 [expr {$own_count - 1}]]
set chain_counts [dict create]
set runs 0
set previous ""
foreach port $own_clocks {
  dict incr chain_counts $port
  if {$port ne $previous} {
    incr runs
  }
  set previous $port
}
if {$runs != [dict size $chain_counts]} {
  error "the chains of one clock are not consecutive in $own_clocks"
}

# Flops that the level names in scan_unstitched_flops are left out of its
# own chains: SI goes on their D net, so in shift mode they pass D as in
# capture (the top's registers at the ends of the lanes' chains).
set flops_by_clock [dict create]
set unstitched 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[info exists scan_unstitched_flops] && [string match $scan_unstitched_flops [$inst getName]]} {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect [[$inst findITerm D] getNet]
    incr unstitched
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_counts $port]} {
    error "scan flop [$inst getName] is clocked from '$port', which has no chain"
  }
  dict lappend flops_by_clock $port $inst
}

# whether a flop's output reaches a synchronizer's first stage, through
# buffers and inverters only
proc feeds_synchronizer {inst} {
  global sync_first_stage
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        if {[string match $sync_first_stage [$sink getName]]} {
          return 1
        }
        if {[regexp {^(BUF|INV)} [[$sink getMaster] getName]]} {
          foreach output [$sink getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# whether a flop's output reaches, through logic, a register of another
# clock, as the data word of a crossing does
proc feeds_other_clock {inst port} {
  set nets [list [[$inst findITerm QN] getNet]]
  set seen [dict create]
  for {set depth 0} {$depth < 6 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        set clock_pin [$sink findITerm CLK]
        if {$clock_pin ne "NULL"} {
          if {[clock_port [$clock_pin getNet]] ne $port} {
            return 1
          }
          continue
        }
        if {[[$sink getMaster] isBlock]} continue
        foreach output [$sink getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# order by location
# Each chain runs in horizontal bands from the north edge, where the scan
# ports are, alternating west to east and east to west. The band height gives
# about two flops of the chain across a band. A synchronizer's first stage is
# always followed by its own second stage, so no chain ends on it and its
# output feeds only that stage.
set chains {}
set chain_clocks {}
dict for {port count} $chain_counts {
  set units {}
  set paired {}
  foreach inst [dict get $flops_by_clock $port] {
    set name [$inst getName]
    if {[string match $sync_first_stage $name]} {
      # synthesis may name the two stages by different cell kinds, so the
      # second is found by the name of its register
      set second NULL
      regsub {stage1_q(\[[0-9]+\])?.*$} $name {stage2_q\1} second_name
      foreach candidate [dict get $flops_by_clock $port] {
        set candidate_name [$candidate getName]
        if {$candidate_name eq $second_name || [string first "${second_name}\$" $candidate_name] == 0} {
          set second $candidate
          break
        }
      }
      if {$second eq "NULL"} {
        error "no second stage for $name"
      }
      lappend units [list $inst $second]
      lappend paired [$second getName]
    }
  }
  foreach inst [dict get $flops_by_clock $port] {
    set name [$inst getName]
    if {![string match $sync_first_stage $name] && [lsearch -exact $paired $name] < 0} {
      lappend units [list $inst]
    }
  }

  set placed {}
  set xs {}
  set ys {}
  foreach unit $units {
    set box [[lindex $unit 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend xs $x
    lappend ys $y
    lappend placed [list $x $y $unit]
  }
  set y_high [tcl::mathfunc::max {*}$ys]
  set area [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * ($y_high - [tcl::mathfunc::min {*}$ys])}]
  set band [expr {max(1, round(sqrt(2.0 * $area / [llength $units]) / $row_height)) * $row_height}]

  # Where the level sets scan_column_pitch, the units are first grouped by the
  # cell that drives their clock net (a regional gate or the root mux) and by
  # column, so that neighbours in a chain share a tree branch and the shift
  # paths between them keep the common clock path. Each group runs in bands
  # as above, and the columns alternate in direction from group to group.
  set keyed {}
  foreach item $placed {
    lassign $item x y unit
    set row [expr {int(($y_high - $y) / $band)}]
    set group ""
    set column 0
    if {[info exists scan_column_pitch]} {
      set group [clock_driver [[[lindex $unit 0] findITerm CLK] getNet]]
      set column [expr {int(($x + $scan_column_offset) / $scan_column_pitch)}]
    }
    lappend keyed [list $group $column $row [expr {$row % 2 == 0 ? $x : -$x}] $unit]
  }
  set groups [lsort -unique [lmap item $keyed {lindex $item 0}]]
  set ordered_units {}
  set group_index 0
  foreach group $groups {
    set members [lsearch -all -inline -exact -index 0 $keyed $group]
    set direction [expr {$group_index % 2 == 0 ? "-increasing" : "-decreasing"}]
    set sorted [lsort -integer $direction -index 1 [lsort -integer -index 2 [lsort -real -index 3 $members]]]
    foreach item $sorted {
      lappend ordered_units [lindex $item 4]
    }
    incr group_index
  }

  # a domain with several chains is cut into runs of neighbouring units
  set total_units [llength $ordered_units]
  for {set piece 0} {$piece < $count} {incr piece} {
    set first [expr {$piece * $total_units / $count}]
    set last [expr {($piece + 1) * $total_units / $count - 1}]
    set piece_units [lrange $ordered_units $first $last]

    # The chain ends on the flop nearest its scan output pin, so that the
    # functional-mode path to the port stays short (run 012), but never on a
    # flop that a synchronizer samples, which must feed that synchronizer
    # alone, nor on the data word of a crossing, whose output would then leave
    # its domain at the scan output too.
    set out_box [[$block findBTerm "$scan_out_port\[[llength $chains]\]"] getBBox]
    set out_x [expr {([$out_box xMin] + [$out_box xMax]) / 2.0 / $dbu}]
    set out_y [expr {([$out_box yMin] + [$out_box yMax]) / 2.0 / $dbu}]
    set end_index -1
    set end_distance 0
    for {set index 0} {$index < [llength $piece_units]} {incr index} {
      set last_flop [lindex $piece_units $index end]
      if {[feeds_synchronizer $last_flop] || [feeds_other_clock $last_flop $port]} continue
      set box [$last_flop getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $out_x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $out_y)}]
      if {$end_index < 0 || $distance < $end_distance} {
        set end_index $index
        set end_distance $distance
      }
    }
    if {$end_index < 0} {
      error "chain [llength $chains] ($port) has no flop to end on"
    }
    lappend piece_units [lindex $piece_units $end_index]
    set piece_units [lreplace $piece_units $end_index $end_index]

    set order {}
    foreach unit $piece_units {
      lappend order {*}$unit
    }
    lappend chains $order
    lappend chain_clocks $port
    puts [format "chain %d (%s): %d flops, bands of %.2f um" \
      [expr {[llength $chains] - 1}] $port [llength $order] $band]
  }
}

# stitch
# Each SI leaves the D net for the output of the flop before it. SDFH has
# only QN, so every flop inverts the shifted bit.
set report [open $results/8_scan_chains.txt w]
set index 0
foreach order $chains {
  set scan_in [$block findBTerm "$scan_in_port\[$index\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "${scan_in_port}_port_$index"]
    $scan_in connect $port_net
  }

  # chain start
  # The port buffer is added here, because scan_in is held by case analysis
  # in the functional constraints and the port buffering passes it over.
  set in_buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "${scan_in_port}_buffer_$index"]
  set previous [odb::dbNet_create $block "${scan_in_port}_buffered_$index"]
  [$in_buffer findITerm A] connect $port_net
  [$in_buffer findITerm Y] connect $previous
  set pin_box [$scan_in getBBox]
  $in_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - round(2 * $row_height * $dbu)}]
  $in_buffer setPlacementStatus PLACED
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_qn"]
      $qn connect $previous
    }
  }

  # chain end
  # The scan output is driven by a buffer from a tie cell in the netlist;
  # the buffer is kept and moved onto the last flop.
  set scan_out [$block findBTerm "$scan_out_port\[$index\]"]
  set out_net [$scan_out getNet]
  set out_buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq "" || [[$out_buffer getMaster] findMTerm A] eq "NULL"} {
    error "$scan_out_port\[$index\] is not driven by a buffer"
  }
  set buffer_input [$out_buffer findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts $report "chain $index [lindex $chain_clocks $index] [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  incr index
}
close $report

# check every flop is on exactly one chain
set stitched 0
foreach order $chains {
  incr stitched [llength $order]
}
set total 0
dict for {port insts} $flops_by_clock {
  incr total [llength $insts]
}
if {$stitched != $total} {
  error "$stitched of $total scan flops stitched"
}
puts "scan flops left out of the chains: $unstitched"
if {[info exists scan_unstitched_count] && $unstitched != $scan_unstitched_count} {
  error "$unstitched flops match $scan_unstitched_flops, against $scan_unstitched_count"
}
foreach order $chains {
  if {[string match $sync_first_stage [[lindex $order end] getName]]} {
    error "a chain ends on [[lindex $order end] getName]"
  }
}

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $results/8_scan_chains.odb
write_def $results/8_scan_chains.def
write_verilog $results/8_scan_chains.v
