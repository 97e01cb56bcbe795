source $::env(FLOW_DIR)/load.tcl

# row taps
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -endcap_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo

# short rows
# The tap command can leave rows under 14 um beside blocks without a tap, and
# the channels between lanes are such rows, so every row is walked here and a
# tap is added wherever a stretch of the row lies beyond tap_reach of one.
set db [ord::get_db]
set block [ord::get_db_block]
set tap [$db findMaster $tap_master]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($tap_reach * $dbu)}]
set tap_width [$tap getWidth]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master} continue
  set y [lindex [$inst getLocation] 1]
  dict lappend taps_by_row $y [lindex [$inst getLocation] 0]
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x_low [$box xMin]
  set x_high [$box xMax]
  set y [$box yMin]
  set site_width [[$row getSite] getWidth]
  set row_taps {}
  if {[dict exists $taps_by_row $y]} {
    foreach x [dict get $taps_by_row $y] {
      if {$x >= $x_low && $x < $x_high} {
        lappend row_taps $x
      }
    }
  }
  set row_taps [lsort -integer $row_taps]
  set covered $x_low
  set new_taps {}
  foreach x [concat $row_taps [list [expr {$x_high + $reach}]]] {
    while {$x - $reach > $covered && $covered < $x_high} {
      set sites [expr {($covered + $reach - $tap_width - $x_low) / $site_width}]
      set last_site [expr {($x_high - $x_low - $tap_width) / $site_width}]
      set new_x [expr {$x_low + max(0, min($sites, $last_site)) * $site_width}]
      lappend new_taps $new_x
      set covered [expr {$new_x + $tap_width + $reach}]
    }
    set covered [expr {max($covered, $x + $tap_width + $reach)}]
  }
  foreach new_x $new_taps {
    set inst [odb::dbInst_create $block $tap "row_tap_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation $new_x $y
    $inst setPlacementStatus FIRM
    incr added
  }
}
puts "row taps added: $added"

write_db $results/3_taps.odb
write_def $results/3_taps.def
