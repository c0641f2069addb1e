source $::env(FLOW_DIR)/load.tcl

read_db $build/7_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/fences.tcl
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# the tree's double-spacing rule on its upper nets made the router give it up
# one net at a time (GRT-0273), each time after a full set of iterations; the
# nets take the default rule, as the tree's lower levels do
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# the grid's straps and rails and the srams already count as blockages, so
# the adjustment covers only pin and via access: 0.2 on M2, under the cell
# pins, and 0.1 above, unless a level sets its own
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

# without -allow_congestion the router stops on any overflow that it cannot
# remove
set arguments [expr {[info exists global_route_arguments] ? $global_route_arguments : {}}]
global_route -congestion_iterations 50 -congestion_report_file $reports/groute_congestion.rpt -verbose {*}$arguments
estimate_parasitics -global_routing
read_constraints
set_propagated_clock [all_clocks]
report_stage groute_initial

# repair with the routed wire lengths, then legalize and reroute what moved.
# A repaired net's new pieces can be detoured again, and in run r3 one round
# left 117 pins at up to 0.93 ns of slew, so the repair goes on while misses
# remain, three rounds at most. The margin covers the detailed route, which
# lengthened nets up to 0.38 ns in run r5 after a repair to 0.29 ns, and
# which the ECO's repair cannot follow, since it judges the nets that it
# edits by their placement. The repair reads the slow corner. A partition
# repairs with a margin of 30%: with 20%, the lane's scan-enable net of
# wire6034 (43 loads, 144 um) read 311 ps at SS and 328 ps at FF after the
# detailed route in run r8, against 320 ps at both, and the ECO's split of
# its far loads in run r9 was rerouted to 256 um. The top keeps 20%: its
# framer and shim nets run through held repeaters, and at 30% the resizer
# tried to buffer ahead of one and stopped (RSZ-3006, run r9)
set groute_slew_margin [expr {$::env(LEVEL) eq "top" ? 20 : 30}]

# cells held from placement on (the top's planned repeaters, which
# repair_timing would remove) take no buffer ahead of them, and where the
# router detours a net between two of them repair_design stops on RSZ-3006:
# in run r13 the net from shim_repeater7592 to shim_repeater7593, 74 um
# apart, came out of the congestion iterations with 82 fF, 277 ps of wire
# delay and 829 ps of slew at SS. repair_design removes no buffer, so the
# held cells are released for it, which lets it buffer such a net, and held
# again after it; repair_timing still finds them held
proc repair_design_held {args} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held [$inst getName]
    }
  }
  repair_design {*}$args
  set block [ord::get_db_block]
  foreach name $held {
    [$block findInst $name] setDoNotTouch 1
  }
  puts "groute: [llength $held] held cells released for repair_design"
}

proc repair_routed_design {stage} {
  global groute_slew_margin
  global reports
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -global_routing
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "groute $stage round $round: $misses slew and capacitance misses"
    if {!$misses && $round > 1} {
      break
    }
    repair_design_held -slew_margin $groute_slew_margin -cap_margin 10
    global_route -start_incremental
    join_fences
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/groute_congestion_${stage}_$round.rpt
  }
}
repair_routed_design design

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
repair_hold 5
global_route -start_incremental
join_fences
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_timing.rpt
repair_routed_design timing
check_placement -verbose

# antennas; the diodes take their place like any other cell
repair_antennas -iterations 5
check_placement -verbose
if {[check_antennas -report_file $reports/groute_antennas.rpt]} {
  error "antenna violations remain after repair"
}

estimate_parasitics -global_routing
report_stage groute
report_design_area
write_db $build/8_groute.odb
