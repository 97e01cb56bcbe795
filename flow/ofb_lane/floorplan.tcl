source $::env(FLOW_DIR)/load.tcl

# outline
# The core stops one row short of the north and south edges, so the rails,
# which straddle the row edges, stay inside the lane.
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
