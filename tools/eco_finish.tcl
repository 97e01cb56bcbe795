# laypnr's own commands for flow/eco.tcl: the markers that the ECO's detailed
# routes left, mended where the router can.
#
# finish_route mends what it can in place. Then each marker left on M1 to M3
# or their vias, where the sign-off's rule deck does not judge gaps at short
# edges, has the signal nets that it names routed again in a trial, which is
# kept only if it leaves no more markers on those layers and no more in all,
# and fewer in one of the two counts; up to three passes, while one gains.
# The markers left are written to 12_eco.drc.

proc eco_markers {file} {
  global min_routing_layer max_routing_layer
  detailed_route -check_only -output_drc $file \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 0
  set channel [open $file]
  set text [read $channel]
  close $channel
  set markers {}
  set sources {}
  foreach line [split $text \n] {
    if {[regexp {srcs: (.*)$} $line -> sources]} continue
    if {[regexp {bbox = .* on Layer (\S+)} $line -> layer]} {
      lappend markers [list $layer $sources]
    }
  }
  return $markers
}

proc eco_low_markers {markers} {
  lmap marker $markers {
    if {[lindex $marker 0] ni {M1 V1 M2 V2 M3}} continue
    set marker
  }
}

set markers [finish_route]
puts "eco: router markers after the mending: $markers"

set block [ord::get_db_block]
set scratch $results/12_eco_markers.drc
set all [eco_markers $scratch]
set low [eco_low_markers $all]
puts "eco: [llength $all] markers, [llength $low] of them on M1 to M3"
for {set pass 1} {$pass <= 3 && [llength $low] > 0} {incr pass} {
  set gained 0
  set tried {}
  foreach marker $low {
    set nets {}
    foreach source [lindex $marker 1] {
      if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS}} {
        lappend nets $name
      }
    }
    set nets [lsort -unique $nets]
    if {[llength $nets] == 0 || $nets in $tried} continue
    lappend tried $nets
    begin_trial
    global_route -start_incremental
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 0
    finish_route
    set now [eco_markers $scratch]
    set now_low [eco_low_markers $now]
    if {[llength $now_low] <= [llength $low] && [llength $now] <= [llength $all]
        && ([llength $now_low] < [llength $low] || [llength $now] < [llength $all])} {
      end_trial -keep
      puts "eco: pass $pass, $nets routed again: [llength $now] markers, [llength $now_low] on M1 to M3"
      set all $now
      set low $now_low
      set gained 1
    } else {
      end_trial -undo
      puts "eco: pass $pass, $nets routed again would leave [llength $now] markers, [llength $now_low] on M1 to M3; taken back"
    }
  }
  if {!$gained} break
}
file delete $scratch
puts "eco: [llength $all] router markers left, [llength $low] of them on M1 to M3"
foreach marker $low {
  puts "eco:   [lindex $marker 0] [lindex $marker 1]"
}
detailed_route -check_only -output_drc $results/12_eco.drc \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
