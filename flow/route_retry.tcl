source $::env(FLOW_DIR)/load.tcl

# the detailed route again for the nets of the violations that the flow's
# detailed route (detail_route.tcl) left after its last iteration, in a
# session of its own on its failed database: their wires are taken up, the
# global router gives them new guides around everything routed, and the
# detailed router routes them beside the routed rest. Run r6's top stopped at
# a short and a spacing on M6 at lane 1's east edge (two read-station nets)
# after 64 iterations. Writes 9_route.odb only when no violation is left
read_db $build/9_route_failed.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
if {[info exists route_layer_adjustments]} {
  foreach {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
} else {
  set_global_routing_layer_adjustment $min_layer 0.20
  set_global_routing_layer_adjustment M3-$max_layer 0.10
}
if {[info exists route_layers_script]} {
  source $::env(FLOW_DIR)/$route_layers_script
}

global_route -start_incremental
set taken 0
foreach name $::env(ROUTE_RETRY_NETS) {
  # the report writes the database's names, which may keep the backslashes
  # of escaped brackets; a name without them is tried too
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "route retry: the violation report names net $name, which the database does not hold"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
puts "route retry: the wires of $taken of [llength $::env(ROUTE_RETRY_NETS)] nets taken up"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/route_retry_congestion.rpt

# the signal layers of the flow's detailed route (the route-layer script
# opens M8 to the global router only)
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
detailed_route -output_drc $reports/route_retry_drc.rpt -drc_report_iter_step 4 -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "route_retry_violations $violations"
if {$violations} {
  write_db $build/9_route_retry_failed.odb
  error "$violations routing violations remain after the second route of [llength $::env(ROUTE_RETRY_NETS)] nets"
}
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
if {$open} {
  error "route retry: $open nets without wires after the detailed route"
}
if {[check_antennas -report_file $reports/route_antennas.rpt]} {
  error "antenna violations after routing"
}
write_db $build/9_route.odb
