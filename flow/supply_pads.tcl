# Spacing at short edges of M1 to M3: the router's rules and supply via pads
# on M3 without short edges, for the ECO stage (flow/eco.tcl).
#
# The ASAP7 design rule manual, Table 3.12.1 (rules M1.S.2 to M1.S.5, which
# hold for M2 and M3 too), asks 25 to 31 nm between facing edges where one is
# 36 nm or shorter; the technology LEF counts only edges under 25 nm as line
# ends. The rules of flow/rules/short_edges.lef, read by the hook that
# ROUTE_RULES_HOOK names, make the router and its checker keep those spaces.
#
# Every via stack from an M2 rail to an M5 strap lands on M3 in a pad, the
# union of the M3 shapes of its two vias: 90 by 34 nm in the lane, as wide
# as the strap and 34 nm tall in the top's strip. A signal wire on the next
# M3 track passes the pad's 34 nm end 21 nm away. Each such pad gets a
# rectangle over it, as wide as the pad and pad_height tall, so that no edge
# of it is short; the rectangle grows the pad on one side only. Vias from M3
# to M4 sit on the M4 tracks, and the M3 end of such a via, which is short,
# needs 25 nm in front of the pad's long edge: the pad grows on the side
# where it takes that room from no via place that had it (on the ASAP7 rows
# and tracks, every fourth rail has an M4 track 60 nm from it on one side,
# whose via would stand 23 nm from a pad grown on that side).
proc widen_supply_pads {layer_name pad_height} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer $layer_name]
  set units [$block getDbUnitsPerMicron]
  set short [expr {int(round(0.036 * $units))}]
  set space [expr {int(round(0.025 * $units))}]
  set height [expr {int(round($pad_height * $units))}]
  # the layer above, its track positions across the pads, and the half
  # length of its via's shape on this layer
  set upper [$layer getUpperLayer]
  set upper [$upper getUpperLayer]
  set grid [$block findTrackGrid $upper]
  set tracks [lsort -integer [$grid getGridY]]
  set via_half 0
  foreach via [$tech getVias] {
    set boxes [$via getBoxes]
    set layers [lmap box $boxes {[$box getTechLayer] getName}]
    if {[$layer getName] in $layers && [$upper getName] in $layers} {
      foreach box $boxes {
        if {[$box getTechLayer] eq $layer} {
          set via_half [expr {max($via_half, ([$box yMax] - [$box yMin]) / 2)}]
        }
      }
    }
  }
  set added 0
  set grown {up 0 down 0}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      # the union of the layer's via shapes at each via origin
      set pads [dict create]
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $layer} continue
          set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          if {[dict exists $pads "$x $y"]} {
            lassign [dict get $pads "$x $y"] x1 y1 x2 y2
            lassign $rect a1 b1 a2 b2
            set rect [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] \
              [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
          }
          dict set pads "$x $y" $rect
        }
      }
      dict for {origin rect} $pads {
        lassign $rect x1 y1 x2 y2
        if {$x2 - $x1 <= $short || $y2 - $y1 > $short} continue
        set grow [expr {$height - ($y2 - $y1)}]
        # via places above and below that keep the space now and would
        # lose it on the grown side
        set lost {up 0 down 0}
        set reach [expr {$space + $grow + $via_half}]
        set first [expr {max(0, [lsearch -sorted -integer -bisect $tracks [expr {$y1 - $reach}]])}]
        foreach track [lrange $tracks $first end] {
          if {$track > $y2 + $reach} break
          if {$track >= $y2} {
            set gap [expr {$track - $via_half - $y2}]
            if {$gap >= $space && $gap - $grow < $space} {
              dict incr lost up
            }
          } elseif {$track <= $y1} {
            set gap [expr {$y1 - $track - $via_half}]
            if {$gap >= $space && $gap - $grow < $space} {
              dict incr lost down
            }
          }
        }
        if {[dict get $lost up] <= [dict get $lost down]} {
          set y2 [expr {$y2 + $grow}]
          dict incr grown up
        } else {
          set y1 [expr {$y1 - $grow}]
          dict incr grown down
        }
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
        incr added
      }
    }
  }
  puts "supply pads: $added pads on $layer_name drawn $pad_height um tall,\
    [dict get $grown up] grown upward and [dict get $grown down] downward"
  return $added
}

# the rules, then the pads; the database keeps both for the later stages
proc short_edge_rules_and_pads {pad_height} {
  source $::env(ROUTE_RULES_HOOK)
  widen_supply_pads M3 $pad_height
}
