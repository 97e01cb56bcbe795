# nets of the routed top that carry no wire
# A PHY port of the top lies on the die edge exactly over the pin of its lane,
# so the router draws nothing between them and extraction writes no
# parasitics for that net. Every net without wire must be such a pair: one
# port and one pin of a hardened block, whose shapes overlap on one layer.
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

proc shapes_of_bterm {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc shapes_of_iterm {iterm} {
  set shapes {}
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

proc overlap {first second} {
  foreach a $first {
    lassign $a layer_a ax0 ay0 ax1 ay1
    foreach b $second {
      lassign $b layer_b bx0 by0 bx1 by1
      if {$layer_a eq $layer_b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        return 1
      }
    }
  }
  return 0
}

set contacts 0
set faults {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} continue
  set bterms [$net getBTerms]
  set iterms [$net getITerms]
  if {[llength $bterms] + [llength $iterms] < 2} continue
  if {[llength $bterms] != 1 || [llength $iterms] != 1 || ![[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
    lappend faults "[$net getName]: no wire, and not one port and one block pin"
    continue
  }
  if {![overlap [shapes_of_bterm [lindex $bterms 0]] [shapes_of_iterm [lindex $iterms 0]]]} {
    lappend faults "[$net getName]: no wire, and the port does not touch [[[lindex $iterms 0] getInst] getName]/[[[lindex $iterms 0] getMTerm] getName]"
    continue
  }
  incr contacts
}

foreach fault [lrange $faults 0 19] {
  puts "fault $fault"
}
puts "nets without wire: $contacts port-to-pin contacts, [llength $faults] faults"
if {[llength $faults] > 0 || $contacts == 0} {
  puts "PORT CONTACT FAIL"
  exit 1
}
puts "PORT CONTACT PASS"
