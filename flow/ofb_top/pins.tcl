source $::env(FLOW_DIR)/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set lane [$db findMaster $lane_master]
set lane_width [expr {[$lane getWidth] / double($dbu)}]
set lane_pitch [expr {$lane_width + $channel_width}]
set center [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]
set lane_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
    dict set lane_x [expr {round($x / $lane_pitch)}] $x
  }
}

# pins beside the lanes
# Each PHY port lies on the die edge exactly over the lane pin that it feeds.
# Its net is kept from repair, because a buffer on it could only stand away
# from both pins, in a channel, and the wire would run there and back.
set placed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set is_lane_port 0
  foreach pattern $lane_pin_ports {
    if {[string match $pattern $name]} {
      set is_lane_port 1
    }
  }
  if {!$is_lane_port} continue
  set lane_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $lane_master} {
      set lane_pin $iterm
    }
  }
  if {$lane_pin eq ""} {
    error "$name reaches no lane pin"
  }
  set shape [lindex [[$lane_pin getMTerm] getMPins] 0]
  set geometry [lindex [$shape getGeometry] 0]
  set layer [[$geometry getTechLayer] getName]
  set box [$lane_pin getBBox]
  if {[$box yMin] != 0} {
    error "$name meets its lane away from the south edge"
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMax] - [$box yMin]) / 2.0 / $dbu}]] \
    -pin_size [list [expr {([$box xMax] - [$box xMin]) / double($dbu)}] [expr {([$box yMax] - [$box yMin]) / double($dbu)}]]
  [$bterm getNet] setDoNotTouch 1
  lappend placed $name
}

# pins above the columns
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[lsearch -exact $placed $name] >= 0} continue
  set column ""
  for {set index 0} {$index < $lane_count} {incr index} {
    foreach pattern $column_pin_ports {
      if {[string match [string map [list @ $index] $pattern] $name]} {
        set column $index
      }
    }
  }
  if {$column eq "" && [string match scan_* $name]} {
    # A lane's scan_out bit is driven by the top's register at the chain's
    # end, so it takes the column of the scan_in bit of the same index,
    # which meets the lane.
    set lane_side $bterm
    if {[regexp {^scan_out\[([0-9]+)\]$} $name -> index]} {
      set lane_side [$block findBTerm "scan_in\[$index\]"]
    }
    foreach iterm [[$lane_side getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $lane_master} {
        set column [expr {round([lindex [$inst getLocation] 0] / $dbu / $lane_pitch)}]
      }
    }
  }
  if {$column eq ""} continue
  set x [dict get $lane_x $column]
  set_io_pin_constraint -pin_names $name -region "top:$x-[expr {$x + $lane_width}]"
  lappend placed $name
}

# pins at the north center
set center_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[lsearch -exact $placed $name] >= 0} continue
  foreach pattern [concat $center_pin_ports {scan_in* scan_out*}] {
    if {[string match $pattern $name]} {
      lappend center_ports $name
      break
    }
  }
}
set_io_pin_constraint -pin_names $center_ports \
  -region "top:[expr {$center - $center_pin_span}]-[expr {$center + $center_pin_span}]"
lappend placed {*}$center_ports

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a side: $unplaced"
}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 1

write_db $results/5_pins.odb
write_def $results/5_pins.def
