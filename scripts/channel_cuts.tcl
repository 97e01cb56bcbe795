# nets and free tracks across each vertical cut of the top, from a global route
read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# cuts in the middle of every channel and every lane column
set lane_pitch 59.184
set lane_width 49.680
set cuts {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend cuts [list "lane $lane" [expr {$lane * $lane_pitch + $lane_width / 2}]]
  if {$lane < 7} {
    lappend cuts [list "channel $lane/[expr {$lane + 1}]" [expr {$lane * $lane_pitch + $lane_width + ($lane_pitch - $lane_width) / 2}]]
  }
}
set layers {M2 M4 M6}

# blocked stretches of each layer along a cut: macro obstructions and pins, supply wires
proc blocked_spans {cut_dbu layer_name} {
  global block
  set spans {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set transform [$inst getTransform]
    foreach box [concat [$master getObstructions] [join [lmap mterm [$master getMTerms] {join [lmap mpin [$mterm getMPins] {$mpin getGeometry}]}]]] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      if {[$rect xMin] <= $cut_dbu && [$rect xMax] >= $cut_dbu} {
        lappend spans [list [$rect yMin] [$rect yMax]]
      }
    }
  }
  foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} continue
        if {[[$box getTechLayer] getName] ne $layer_name} continue
        if {[$box xMin] <= $cut_dbu && [$box xMax] >= $cut_dbu} {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  return $spans
}

proc free_tracks {cut_dbu layer_name} {
  global block tech
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set pitch [$layer getPitch]
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set spans [blocked_spans $cut_dbu $layer_name]
  set total 0
  set free 0
  foreach y [$grid getGridY] {
    incr total
    set open 1
    foreach span $spans {
      if {$y + $half > [lindex $span 0] && $y - $half < [lindex $span 1]} {
        set open 0
        break
      }
    }
    incr free $open
  }
  return [list $total $free]
}

# guides that cross each cut, by layer
set crossing [dict create]
set guide_file [open $::env(GUIDES)]
set net ""
while {[gets $guide_file line] >= 0} {
  set fields [split [string trim $line]]
  if {[llength $fields] == 1 && $fields ne "(" && $fields ne ")"} {
    set net $fields
    continue
  }
  if {[llength $fields] != 5} continue
  lassign $fields x_low - x_high - layer
  if {$layer ni $layers} continue
  foreach cut $cuts {
    set cut_dbu [expr {round([lindex $cut 1] * $dbu)}]
    if {$x_low < $cut_dbu && $x_high > $cut_dbu} {
      dict set crossing [lindex $cut 0] $layer $net 1
    }
  }
}
close $guide_file

puts [format "%-12s %8s  %s" cut x "layer nets/free tracks"]
foreach cut $cuts {
  lassign $cut name x
  set cut_dbu [expr {round($x * $dbu)}]
  set all_nets [dict create]
  set row [format "%-12s %8.1f " $name $x]
  foreach layer $layers {
    set nets 0
    if {[dict exists $crossing $name $layer]} {
      set nets [dict size [dict get $crossing $name $layer]]
      foreach key [dict keys [dict get $crossing $name $layer]] {
        dict set all_nets $key 1
      }
    }
    lassign [free_tracks $cut_dbu $layer] total free
    append row [format " %s %5d/%-5d" $layer $nets $free]
  }
  append row [format "  nets %5d" [dict size $all_nets]]
  puts $row
}
