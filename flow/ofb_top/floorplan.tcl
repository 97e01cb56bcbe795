source $::env(FLOW_DIR)/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

# outline
# As in the lane, the core stops one row short of the north and south edges.
set lane [$db findMaster $lane_master]
set lane_width [expr {[$lane getWidth] / double($dbu)}]
set lane_height [expr {[$lane getHeight] / double($dbu)}]
set lane_pitch [expr {$lane_width + $channel_width}]
set die_width [expr {$lane_count * $lane_width + ($lane_count - 1) * $channel_width}]
set die_height [expr {$lane_height + $strip_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set center [expr {$die_width / 2}]

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# lanes
# A lane's index is the one of the tx_valid port that it drives, so the row
# order follows the PHY order whatever the instance names are.
set lane_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  set net [[$inst findITerm tx_valid] getNet]
  set index ""
  foreach bterm [$net getBTerms] {
    regexp {^tx_valid_([0-9]+)$} [$bterm getName] -> index
  }
  if {$index eq ""} {
    error "[$inst getName] drives no tx_valid port"
  }
  set x [expr {$index * $lane_pitch}]
  dict set lane_x $index $x
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] 0
  $inst setPlacementStatus FIRM
}
if {[dict size $lane_x] != $lane_count} {
  error "found [dict size $lane_x] lanes, not $lane_count"
}

# channels
# Soft blockages keep the placer's logic out of the channels and leave them
# to repeaters and taps.
for {set index 1} {$index < $lane_count} {incr index} {
  set x_low [expr {round(([dict get $lane_x $index] - $channel_width) * $dbu)}]
  set x_high [expr {round([dict get $lane_x $index] * $dbu)}]
  set blockage [odb::dbBlockage_create $block $x_low 0 $x_high [expr {round($lane_height * $dbu)}]]
  $blockage setSoft
}

# macro orientation
# Picks the orientation from a list that puts the macro's signal pins on
# the wanted side.
proc face_pins {inst side orients} {
  foreach orient $orients {
    $inst setOrient $orient
    set box [$inst getBBox]
    set pins_x {}
    set pins_y {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set pin_box [$iterm getBBox]
      lappend pins_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      lappend pins_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
    set facing [switch $side {
      west {expr {[tcl::mathfunc::max {*}$pins_x] < ([$box xMin] + [$box xMax]) / 2}}
      east {expr {[tcl::mathfunc::min {*}$pins_x] > ([$box xMin] + [$box xMax]) / 2}}
      south {expr {[tcl::mathfunc::max {*}$pins_y] < ([$box yMin] + [$box yMax]) / 2}}
      north {expr {[tcl::mathfunc::min {*}$pins_y] > ([$box yMin] + [$box yMax]) / 2}}
    }]
    if {$facing} {
      return $orient
    }
  }
  error "no orientation puts the pins of [$inst getName] on the $side"
}

proc place_block {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * round($x * $dbu) - [$box xMin]}] [expr {2 * round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# Moves a macro by less than a track so that its signal pins sit on the M4
# tracks that reach them and on the M5 tracks above.
proc align_pins {inst} {
  set tech [[ord::get_db] getTech]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} break
  }
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set block [ord::get_db_block]
  lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] x_start - x_pitch
  lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] y_start - y_pitch
  set dx [expr {($x_start - $pin_x) % $x_pitch}]
  set dy [expr {($y_start - $pin_y) % $y_pitch - $y_pitch}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
}

# staging memories
# One a collector pair, upright in the channel between the pair's two lanes,
# under the strip, with its top at the lanes' north edge and its pins facing
# west. Standing in the strip, each was a wall for M2 to M5 that left only M6
# to the nets crossing it (run 013). Mirrored top to bottom, its read data
# pins come nearest the strip. A memory on its side would not do: a quarter
# of its pins, turned onto the edge along M4, have no access point for the
# router (run 012).
set staging [$db findMaster $staging_master]
set staging_width [expr {[$staging getWidth] / double($dbu)}]
set staging_height [expr {[$staging getHeight] / double($dbu)}]
set track 0.048
set staging_y [snap [expr {$lane_height - $staging_height}] $track]
set staging_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $staging_master} continue
  if {![regexp {staging_([0-9]+)} [$inst getName] -> pair]} {
    error "no pair index in [$inst getName]"
  }
  set channel_middle [expr {[dict get $lane_x [lindex $staging_channels $pair]] - $channel_width / 2}]
  face_pins $inst west {MX R0}
  place_block $inst [snap [expr {$channel_middle - $staging_width / 2}] $track] $staging_y
  align_pins $inst
  incr staging_count
}

# replay memories
# Each lane's pair sits at the north edge in the middle of its column, low
# half west and mirrored, high half east, with the pins facing each other
# across the lane's replay controller.
set replay [$db findMaster $replay_master]
set replay_width [expr {[$replay getWidth] / double($dbu)}]
set replay_height [expr {[$replay getHeight] / double($dbu)}]
set replay_y [snap [expr {$die_height - $replay_height}] $track]
set replay_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $replay_master} continue
  if {![regexp {replay_([0-9]+)\W.*u_(low|high)} [$inst getName] -> index half]} {
    error "no lane index or half in [$inst getName]"
  }
  set column_middle [expr {[dict get $lane_x $index] + $lane_width / 2}]
  if {$half eq "low"} {
    face_pins $inst east {MY}
    place_block $inst [snap [expr {$column_middle - $replay_gap / 2 - $replay_width}] $track] $replay_y
  } else {
    face_pins $inst west {R0}
    place_block $inst [snap [expr {$column_middle + $replay_gap / 2}] $track] $replay_y
  }
  incr replay_count
}
if {$replay_count != 2 * $lane_count || $staging_count != 4} {
  error "found $replay_count replay and $staging_count staging memories"
}

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
