source $::env(FLOW_DIR)/load.tcl

# the detailed route again for the nets of the violations that the flow's
# detailed route (detail_route.tcl) left after its last iteration, in a
# session of its own on its failed database: their wires are taken up, and so
# are the wires of every net on the cells of the pins in ROUTE_ACCESS_PINS
# (pins for which an earlier attempt found no access point, DRT-1231, as the
# ECO stage does); the global router gives them new guides around everything
# routed, and the detailed router routes them beside the routed rest. Run
# r6's top stopped at a short and a spacing on M6 at lane 1's east edge (two
# read-station nets) after 64 iterations. Writes 9_route.odb only when no
# violation is left, and its outcome to route_status.txt: routed, or access
# followed by the pins of a new DRT-1231
read_db $build/9_route_failed.odb
set block [ord::get_db_block]
proc outcome {words} {
  global build
  set file [open $build/route_status.txt w]
  puts $file $words
  close $file
}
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

# names are split on blanks, not read as a list, so that the backslashes of
# escaped brackets stay; the report writes the database's names, and a name
# without backslashes is tried too
proc words {text} {
  return [regexp -all -inline {\S+} $text]
}
global_route -start_incremental
set taken {}
foreach name [words $::env(ROUTE_RETRY_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "route retry: the violation report names net $name, which the database does not hold"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend taken [$net getName]
  }
}
foreach pin [words $::env(ROUTE_ACCESS_PINS)] {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "route retry: the router named pin $pin, which the database does not hold"
  }
  foreach other [[$iterm getInst] getITerms] {
    set net [$other getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend taken [$net getName]
    }
  }
}
puts "route retry: the wires of [llength $taken] nets taken up ([llength [words $::env(ROUTE_RETRY_NETS)]] named\
  by the violations, the rest on the cells of [llength [words $::env(ROUTE_ACCESS_PINS)]] pins)"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/route_retry_congestion.rpt

# the signal layers of the flow's detailed route (the route-layer script
# opens M8 to the global router only)
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $reports/route_retry_drc.rpt -drc_report_iter_step 4 -droute_end_iter 64 -verbose 1
} message]
set log [utl::teeStringEnd]
if {$failed} {
  set pins [lsort -unique [lmap {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {set pin}]]
  if {![llength $pins]} {
    error "route retry: $message"
  }
  outcome [concat access $pins]
  exit
}
set violations [drt::detailed_route_num_drvs]
puts "route_retry_violations $violations"
if {$violations} {
  write_db $build/9_route_retry_failed.odb
  error "$violations routing violations remain after the second route of [llength $taken] nets"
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
outcome routed
