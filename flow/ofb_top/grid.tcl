source $::env(FLOW_DIR)/load.tcl

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strip rails and straps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $strip_strap_width \
  -spacing $strip_strap_spacing -pitch $strip_strap_pitch -offset $strip_strap_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# mesh over the lanes
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
# The strip gets every M6 strap of the lanes' 5.4 um pitch, while over the
# lanes every other one is left out for the wires that cross them.
if {[info exists strip_m6_count]} {
  add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
    -offset $strip_m6_offset -number_of_straps $strip_m6_count
}
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 2}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 2}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 2}]
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V8 arrays at pdngen's own pitch break the cut spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes and memories
define_pdn_grid -name lanes -macro -cells $lane_master -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M5 M6}
define_pdn_grid -name memories -macro -cells {fakeregfile_.*} -orient {R0 R180 MX MY} \
  -voltage_domains CORE -halo $macro_halo
# Each memory has M5 straps of its own over its M4 rails, tied to the M6
# straps above, so its current does not run along the rails to the strip's
# M5 straps.
add_pdn_stripe -grid memories -layer M5 -width $memory_strap_width -spacing $memory_strap_spacing \
  -pitch $memory_strap_pitch -offset $memory_strap_offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
# the rails of a memory on its side run upright on M4, beside the M5 straps, so they land on M6
define_pdn_grid -name turned_memories -macro -cells {fakeregfile_.*} -orient {R90 R270 MXR90 MYR90} \
  -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid turned_memories -layers {M4 M6}
pdngen

write_db $results/4_grid.odb
write_def $results/4_grid.def
