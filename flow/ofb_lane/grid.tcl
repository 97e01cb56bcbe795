source $::env(FLOW_DIR)/load.tcl

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# The lane grid ends on M5, and its straps are the pins that the top's M6
# straps land on.
define_pdn_grid -name lane -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid lane -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer $strap_layer -width $strap_width \
  -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers [list M2 $strap_layer]
pdngen

write_db $results/4_grid.odb
write_def $results/4_grid.def
