source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/ofb_top/clock_groups.tcl
set_wire_rc -signal -layers $signal_wire_layers
set_wire_rc -clock -layer $clock_wire_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port buffers
buffer_ports -buffer_cell $port_buffer
detailed_placement

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

proc loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc center_x {object} {
  set box [$object getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

proc center_y {object} {
  set box [$object getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# sites taken by fixed cells and block halos
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set taken [dict create]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set margin $halo
  } else {
    set margin 0
  }
  foreach row $rows {
    lassign $row - x_low y_low x_high y_high
    if {$y_low < [$box yMax] + $margin && $y_high > [$box yMin] - $margin} {
      dict lappend taken $y_low [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
    }
  }
}

# Puts a cell on the free site nearest x y and fixes it there, so that the
# other cells are legalized around the trunk. A cell placed for a trial is
# left movable and takes no site.
proc place_cell {inst x y {status FIRM}} {
  set width [[$inst getMaster] getWidth]
  set x [expr {round($x * $::dbu)}]
  set y [expr {round($y * $::dbu)}]
  set candidates {}
  foreach row $::rows {
    lassign $row row x_low y_low x_high
    if {$x < $x_low - 20 * $::dbu || $x > $x_high + 20 * $::dbu} continue
    lappend candidates [list [expr {abs($y_low - $y)}] $row]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set row [lindex $candidate 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
    set used [expr {[dict exists $::taken [$box yMin]] ? [dict get $::taken [$box yMin]] : {}}]
    for {set step 0} {$step < 200} {incr step} {
      set location [expr {$start + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $site}]
      if {$location < [$box xMin] || $location + $width > [$box xMax]} continue
      set free 1
      foreach span $used {
        if {$location < [lindex $span 1] && $location + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {!$free} continue
      if {$status eq "FIRM"} {
        dict lappend ::taken [$box yMin] [list $location [expr {$location + $width}]]
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $location [$box yMin]
      $inst setPlacementStatus $status
      return
    }
  }
  error "no free site for [$inst getName] near [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]"
}

proc add_buffer {master name x y pins {status FIRM}} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  # the net is named apart from its driver, since a netlist reader takes an
  # instance and a net of one name as a clash
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  [$inst findITerm Y] connect $net
  place_cell $inst $x $y $status
  lappend ::built_cells $name
  return $inst
}

proc nearest_lane {x} {
  set nearest ""
  dict for {index lane_x} $::lane_x {
    if {$nearest eq "" || abs($x - $lane_x) < abs($x - [dict get $::lane_x $nearest])} {
      set nearest $index
    }
  }
  return $nearest
}

# root mux and gates
# A gate is told by what it clocks, and a lane by the tx_valid port it drives.
set root_mux ""
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "A1"} {
    set root_mux [$iterm getInst]
  }
}
if {$root_mux eq ""} {
  error "no clock mux takes clk_core on A1"
}
set root_net [output_net $root_mux]

set lane_gates [dict create]
set lane_blocks [dict create]
set region_gates [dict create]
foreach pin [loads $root_net] {
  set gate [$pin getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set kind ""
  foreach load [loads [output_net $gate]] {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $lane_master} {
      foreach bterm [[[$inst findITerm tx_valid] getNet] getBTerms] {
        regexp {^tx_valid_([0-9]+)$} [$bterm getName] -> index
      }
      dict set lane_gates $index $gate
      dict set lane_blocks $index $inst
      set kind lane
    } elseif {$master eq $replay_master} {
      set kind replay
    } elseif {$master eq $staging_master} {
      set kind staging
    }
  }
  if {$kind eq ""} {
    error "gate [$gate getName] clocks neither a lane nor a memory"
  }
  if {$kind ne "lane"} {
    dict set region_gates $kind $gate
  }
}
if {[dict size $lane_gates] != $lane_count || [dict size $region_gates] != 2} {
  error "found [dict size $lane_gates] lane gates and [dict size $region_gates] region gates"
}
set lane_gates [lsort -stride 2 -integer -index 0 $lane_gates]
set replay_gate [dict get $region_gates replay]
set staging_gate [dict get $region_gates staging]
set replay_net [output_net $replay_gate]
set staging_net [output_net $staging_gate]

# The region gates drive long wires. ICGx4 has the clock pin load of the lane
# gates' ICGx1, so the gates still arrive together.
$replay_gate swapMaster [$db findMaster $replay_gate_cell]
$staging_gate swapMaster [$db findMaster $staging_gate_cell]

# heights between the lanes and the replay memories
# The band is the strip between the lanes' north edge and the replay memories'
# south edge. The staging memories stand in the channels below the lanes'
# north edge and do not bound it: counted, they made the band negative and put
# the trunk and the spines inside the lanes' rows, from where legalization
# pushed them into the channels.
set lane_top 0
foreach inst [dict values $lane_blocks] {
  set lane_top [expr {max($lane_top, [[$inst getBBox] yMax] / double($dbu))}]
}
set macro_bottom [expr {[[$block getDieArea] yMax] / double($dbu)}]
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in [list $replay_master $staging_master]} {
    lappend macros $inst
  }
  if {$master eq $replay_master} {
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
if {$macro_bottom <= $lane_top} {
  error "no strip between the lanes' north edge ($lane_top um) and the replay memories ($macro_bottom um)"
}
set band [expr {$macro_bottom - $lane_top}]
set gate_y [expr {$lane_top + 0.1 * $band}]
set trunk_y [expr {$lane_top + $band / 3.0}]
set spine_y [expr {$lane_top + 2.0 * $band / 3.0}]

# lane gates and ungated taps
set built_cells {}
set tap_nets {}
set trunk_leaves {}
set lane_x [dict create]
dict for {index gate} $lane_gates {
  set x [center_x [[dict get $lane_blocks $index] findITerm clk_core]]
  dict set lane_x $index $x
  place_cell $gate $x $gate_y
  set tap [add_buffer $tap_buffer clock_tap_$index [expr {$x + 2.0}] $gate_y {}]
  lappend tap_nets clock_tap_${index}_net
  lappend trunk_leaves [list $x [list [$gate findITerm CLK] [$tap findITerm A]]]
}

# ungated registers to the tap of their column
foreach pin [loads $root_net] {
  set inst [$pin getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  $pin disconnect
  $pin connect [$block findNet clock_tap_[nearest_lane [center_x $inst]]_net]
}

# Pairs the leaves west to east under a buffer halfway between each pair,
# level by level, so that every leaf is reached over the same cells and the
# same length of wire.
proc build_tree {prefix leaves master y roots} {
  set level 0
  while {[llength $leaves] > $roots} {
    set parents {}
    set number 0
    foreach {west east} $leaves {
      if {$east eq ""} {
        lappend parents $west
        continue
      }
      set x [expr {([lindex $west 0] + [lindex $east 0]) / 2.0}]
      set pins [concat [lindex $west 1] [lindex $east 1]]
      set inst [add_buffer $master ${prefix}_${level}_$number $x $y $pins]
      lappend parents [list $x [list [$inst findITerm A]] $inst]
      incr number
    }
    set leaves $parents
    incr level
  }
  return [lmap leaf $leaves {lindex $leaf 2}]
}
# trunk
set trunk_root [build_tree clock_trunk $trunk_leaves $trunk_buffer $trunk_y 1]
[$trunk_root findITerm A] connect $root_net

# central gates
# The replay and staging gates hang on a copy of the branch to the lane gate
# nearest the middle, buffer for buffer at the same places, so that they
# track the lane gates at every corner.
set middle_x [center_x $trunk_root]
set center_lane ""
dict for {index x} $lane_x {
  if {$x < $middle_x && ($center_lane eq "" || $x > [dict get $lane_x $center_lane])} {
    set center_lane $index
  }
}
set branch {}
set inst [driver [[[dict get $lane_gates $center_lane] findITerm CLK] getNet]]
while {$inst ne $trunk_root} {
  set branch [linsert $branch 0 $inst]
  set inst [driver [[$inst findITerm A] getNet]]
}
set pins [list [$replay_gate findITerm CLK] [$staging_gate findITerm CLK]]
set number [llength $branch]
foreach copied [lreverse $branch] {
  incr number -1
  set box [$copied getBBox]
  set inst [add_buffer [[$copied getMaster] getName] clock_center_$number \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $pins]
  set pins [list [$inst findITerm A]]
}
[lindex $pins 0] connect [output_net $trunk_root]
place_cell $replay_gate [expr {$middle_x - 1.0}] $gate_y
place_cell $staging_gate [expr {$middle_x + 1.0}] $gate_y

# replay spine
# One leaf a column, between the two replay halves, drives their four clock
# pins alone.
set replay_pins [dict create]
set staging_macros {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $replay_master} {
    lappend staging_macros $inst
    continue
  }
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] eq "CLOCK"} {
      dict lappend replay_pins [nearest_lane [center_x $inst]] $pin
    }
  }
}
set spine_leaves {}
set replay_leaves {}
dict for {index pins} [lsort -stride 2 -integer -index 0 $replay_pins] {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set x [expr {$x + [center_x $pin] / [llength $pins]}]
    set y [expr {$y + [center_y $pin] / [llength $pins]}]
  }
  set leaf [add_buffer $leaf_buffer clock_replay_leaf_$index $x $y $pins]
  lappend replay_leaves $leaf
  lappend spine_leaves [list $x [list [$leaf findITerm A]]]
}
set spine_root [build_tree clock_spine $spine_leaves $trunk_buffer $spine_y 1]

# replay registers
# A column's tap hangs one spine level above the memory leaf, because the
# registers' own tree is a level deeper than the leaf.
set replay_registers [dict create]
foreach pin [loads $replay_net] {
  dict lappend replay_registers [nearest_lane [center_x [$pin getInst]]] $pin
}
[$spine_root findITerm A] connect $replay_net
set replay_taps {}
foreach leaf $replay_leaves {
  set index [nearest_lane [center_x $leaf]]
  set pins [dict get $replay_registers $index]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set x [expr {$x + [center_x [$pin getInst]] / [llength $pins]}]
    set y [expr {$y + [center_y [$pin getInst]] / [llength $pins]}]
  }
  set tap [add_buffer $tap_buffer clock_replay_tap_$index $x $y $pins]
  set above [driver [[$leaf findITerm A] getNet]]
  [$tap findITerm A] connect [[$above findITerm A] getNet]
  lappend replay_taps $tap
  lappend tap_nets clock_replay_tap_${index}_net
}

# staging and scoreboard region
# The memories get a leaf each and a spine like the replay memories'. The
# registers get a tap in each lane column that holds any, at their center,
# and every tap hangs on one buffer halfway across them, which the gate
# drives. One tap beside the gate, with its registers spread over 260 um,
# took 303 ps to its latest register through five levels of the tree
# builder's buffers, 54 ps more when routed than placement foresaw, and set
# the block's latest insertion and its skew (run 022). Hung one spine level
# above the memory leaves, the taps shared the spine root's net of about
# 400 um with the memories, and the eastern ones came in 15 ps past the
# target at the stage, with no room for delay; on a spine of their own, the
# pairing of six taps took up to 250 um of wire to a tap (trials of run 023).
# The registers are listed before the memory spine's root joins the gate's
# net.
set staging_columns [dict create]
foreach pin [loads $staging_net] {
  if {[[[$pin getInst] getMaster] getName] ne $staging_master} {
    dict lappend staging_columns [nearest_lane [center_x [$pin getInst]]] $pin
  }
}
if {[dict size $staging_columns] == 0} {
  error "no register on the staging gate"
}
set staging_leaves {}
set spine_leaves {}
foreach inst [lsort -command {apply {{a b} {expr {[center_x $a] < [center_x $b] ? -1 : 1}}}} $staging_macros] {
  set pins {}
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] eq "CLOCK"} {
      lappend pins $pin
    }
  }
  set x [center_x [lindex $pins 0]]
  set leaf [add_buffer $leaf_buffer clock_staging_leaf_[llength $staging_leaves] $x [center_y [lindex $pins 0]] $pins]
  lappend staging_leaves $leaf
  lappend spine_leaves [list $x [list [$leaf findITerm A]]]
}
set staging_root [build_tree clock_staging_spine $spine_leaves $trunk_buffer [expr {($trunk_y + $spine_y) / 2.0}] 1]
[$staging_root findITerm A] connect $staging_net

set staging_taps {}
set tap_inputs {}
set west ""
set east ""
dict for {index pins} [lsort -stride 2 -integer -index 0 $staging_columns] {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set x [expr {$x + [center_x [$pin getInst]] / [llength $pins]}]
    set y [expr {$y + [center_y [$pin getInst]] / [llength $pins]}]
  }
  set tap [add_buffer $tap_buffer clock_staging_tap_$index $x $y $pins]
  lappend staging_taps $tap
  lappend tap_inputs [$tap findITerm A]
  lappend tap_nets clock_staging_tap_${index}_net
  if {$west eq "" || $x < $west} {
    set west $x
  }
  if {$east eq "" || $x > $east} {
    set east $x
  }
}
set column [add_buffer $trunk_buffer clock_staging_column [expr {($west + $east) / 2.0}] [expr {$spine_y + $band / 6.0}] $tap_inputs]
[$column findITerm A] connect $staging_net
puts "staging registers: [llength $staging_taps] column taps from [format %.1f $west] to [format %.1f $east] um"

# trees below the taps
# The hand-built cells and nets are kept from the tree builder and repair.
set kept_nets {}
foreach name $built_cells {
  if {"${name}_net" ni $tap_nets} {
    lappend kept_nets ${name}_net
  }
}
set gates [concat [dict values $lane_gates] $replay_gate $staging_gate]
detailed_placement
set_dont_touch [get_nets $kept_nets]
set_dont_touch [get_cells [concat $built_cells [$root_mux getName] [lmap gate $gates {$gate getName}]]]
clock_tree_synthesis -clk_nets $tap_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew
read_constraints_after_tree
estimate_parasitics -placement

# sink groups, flow/ofb_top/clock_groups.tcl
set groups [clock_groups]

proc shortfall {groups} {
  set least ""
  foreach group $groups {
    lassign [clock_window $group] early late
    set missing [expr {$::clock_target - ($early + $late) / 2.0}]
    if {$least eq "" || $missing < $least} {
      set least $missing
    }
  }
  return $least
}

# Adds delay buffers in front of inputs on one net, one at a time, each of
# the size that leaves the groups nearest the target.
proc pad {inputs groups name} {
  set input [lindex $inputs 0]
  set kept [list [get_nets [[$input getNet] getName]]]
  set at [$input getInst]
  if {[[$at getMaster] getType] eq "BLOCK"} {
    set at [driver [$input getNet]]
  } else {
    lappend kept [get_cells [$at getName]]
  }
  foreach object $kept {
    unset_dont_touch $object
  }
  set x [center_x $at]
  set y [center_y $at]
  set added 0
  set chain {}
  set before [shortfall $groups]
  while {$before > $::clock_tolerance} {
    set net [[lindex $inputs 0] getNet]
    set inst [add_buffer [lindex $::clock_delay_buffers 0] ${name}_$added $x $y $inputs PLACED]
    [$inst findITerm A] connect $net
    set best ""
    foreach master $::clock_delay_buffers {
      $inst swapMaster [$::db findMaster $master]
      estimate_parasitics -placement
      set missing [shortfall $groups]
      if {$best eq "" || abs($missing) < abs($best_missing)} {
        set best $master
        set best_missing $missing
      }
    }
    $inst swapMaster [$::db findMaster $best]

    # a buffer that overshoots by more than it closes is taken out again
    if {abs($best_missing) >= abs($before)} {
      set padded [output_net $inst]
      foreach input $inputs {
        $input disconnect
        $input connect $net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $padded
      set ::built_cells [lrange $::built_cells 0 end-1]
      estimate_parasitics -placement
      break
    }
    place_cell $inst $x $y
    lappend chain $inst
    set before $best_missing
    set inputs [list [$inst findITerm A]]
    incr added
  }

  # The last step of a chain is one buffer, about 15 ps at the slow corner,
  # so the buffers already in it are sized again to close what is left.
  foreach inst [lreverse $chain] {
    if {abs($before) <= $::clock_tolerance} break
    set best [[$inst getMaster] getName]
    foreach master $::clock_delay_buffers {
      $inst swapMaster [$::db findMaster $master]
      estimate_parasitics -placement
      set missing [shortfall $groups]
      if {abs($missing) < abs($before)} {
        set best $master
        set before $missing
      }
    }
    $inst swapMaster [$::db findMaster $best]
  }
  estimate_parasitics -placement
  foreach object $kept {
    set_dont_touch $object
  }
  return $added
}

# balance
# Each group is centered on the target at the slow corner, its earliest
# early and latest late arrival as far either side. The root takes the least
# that any group lacks, and each group the rest.
report_clock_groups $groups
set root_pads [pad [list [$trunk_root findITerm A]] $groups clock_root_delay]
puts "root delay buffers: $root_pads"
foreach group $groups {
  set added [pad [dict get $group inputs] [list $group] clock_delay_[dict get $group name]]
  puts "[dict get $group name]: $added delay buffers"
}
report_clock_groups $groups
set pads {}
foreach name $built_cells {
  if {[string match clock_*delay* $name]} {
    lappend pads $name
  }
}
set_dont_touch [get_cells $pads]
set_dont_touch [get_nets [lmap pad $pads {string cat $pad _net}]]

# scan clock branch
# As in the lane, the buffers from clk_scan to the clock muxes are made clock
# buffers and kept from repair.
set clock_buffer_master [$db findMaster $scan_clock_buffer]
set nets [list [[$block findBTerm $scan_clock_port] getNet]]
set kept {}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  lappend kept [$net getName]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst swapMaster $clock_buffer_master
    }
    set_dont_touch [get_cells [$inst getName]]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
set_dont_touch [get_nets $kept]
puts "scan clock nets kept: [llength $kept]"

# delay cells on the source ports' inputs
# The north-edge inputs are budgeted from the clock's mean register arrival.
# At the fast corner that reference pin's clock path takes the early derate
# and the source port's registers take the late one, on some 300 ps of tree
# that they do not share, so each input path into u_src_* needs up to about
# 45 ps of delay for hold. Hold repair put that delay on each input
# register's D net, behind the load-enable mux, where it lengthens the enable
# path from src_valid too, which fans out to all 81 bits of the word: that
# path then missed setup by 223 ps at global routing (run 015). So each
# data bit gets a delay cell on its branch into the mux alone, and each
# src_valid one behind its port buffer, where it serves the enable of every
# bit at once; the parity bits come through their XOR trees and need none.
proc port_branch_pin {port mux} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {$inst eq $mux} {
        return $iterm
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return ""
}
set branch_cells 0
set branch_delays {}
for {set port 0} {$port < $src_ports} {incr port} {
  for {set bit 0} {$bit < $src_data_bits} {incr bit} {
    set register [$block findInst "u_src_$port.input_word_q\[$bit\]\$_DFFE_PP_"]
    if {$register eq "NULL"} {
      error "no input register for src_data_$port\[$bit\]"
    }
    set mux [driver [[$register findITerm D] getNet]]
    set iterm [port_branch_pin "src_data_$port\[$bit\]" $mux]
    if {$iterm eq ""} {
      error "src_data_$port\[$bit\] reaches no input of [$mux getName]"
    }
    set pin_name [$mux getName]/[[$iterm getMTerm] getName]
    if {[regexp {[][\\]} $pin_name]} {
      error "$pin_name: a name that get_pins would read as a pattern"
    }
    set cell [insert_buffer -buffer_cell $src_branch_delay_cell -load_pins [get_pins $pin_name] \
      -buffer_name src_branch_${port}_$bit -net_name src_branch_${port}_$bit]
    lappend branch_delays $cell
    incr branch_cells
  }
}
for {set port 0} {$port < $src_ports} {incr port} {
  set port_net [[$block findBTerm src_valid_$port] getNet]
  set port_loads [loads $port_net]
  if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    error "src_valid_$port does not end at one port buffer"
  }
  set buffered [output_net [[lindex $port_loads 0] getInst]]
  insert_buffer -buffer_cell $src_branch_delay_cell -net [get_nets [$buffered getName]] \
    -buffer_name src_valid_delay_$port -net_name src_valid_delay_$port
  incr branch_cells
}
# The data branches have setup slack to spare, and repair would size their
# delay cells down again; the src_valid ones are left to repair, since the
# enable path is the longer one.
set_dont_touch $branch_delays
puts "source port inputs: $branch_cells delay cells"

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin
detailed_placement

# balance again
# Repair shifts some groups by a few ps, so the early ones are padded again
# and hold is repaired once more.
foreach group $groups {
  set added [pad [dict get $group inputs] [list $group] clock_trim_[dict get $group name]]
  if {$added > 0} {
    puts "[dict get $group name]: $added more delay buffers"
  }
}
set trims {}
foreach name $built_cells {
  if {[string match clock_trim* $name]} {
    lappend trims $name
  }
}
if {[llength $trims] > 0} {
  set_dont_touch [get_cells $trims]
  set_dont_touch [get_nets [lmap trim $trims {string cat $trim _net}]]
}
repair_hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# results
estimate_parasitics -placement
report_clock_groups $groups
foreach corner $corners {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end
  report_clock_latency -scenes $corner -include_internal_latency
  report_clock_skew -scenes $corner -include_internal_latency
}
report_tns -max
report_tns -min
report_design_area

write_db $results/9_clock_tree.odb
write_def $results/9_clock_tree.def
