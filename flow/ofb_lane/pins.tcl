source $::env(FLOW_DIR)/load.tcl

# pins by side
set block [ord::get_db_block]
set half [expr {$die_width / 2}]
set regions [dict create \
  bottom_west "bottom:0-$half" \
  bottom_east "bottom:$half-$die_width" \
  top_center "top:[expr {$half - $center_pin_span}]-[expr {$half + $center_pin_span}]" \
  top "top:*"]
set placed {}
foreach {group patterns} $pin_groups {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[lsearch -exact $placed $name] >= 0} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {[llength $names] == 0} {
    error "pin group $group matches no port"
  }
  set_io_pin_constraint -pin_names $names -region [dict get $regions $group]
  lappend placed {*}$names
}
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
