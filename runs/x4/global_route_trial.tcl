# run x4: the global route stage's first part on a tree database, with or
# without the capacity cut of channel_regions.tcl (X_ADJ above 0), then the
# slack and slew at lane 2's and lane 3's input pins. Run from the checkout
# with FLOW_DIR=flow LEVEL=top BUILD_DIR=<folder with 7_cts.odb> THREADS=2
# X_ADJ=0.85 X_HLAYERS=M2 X_VLAYERS=M3 openroad -no_init -exit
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

if {$::env(X_ADJ) > 0} { source [file join [file dirname [info script]] channel_regions.tcl] }
# without -allow_congestion the router stops on any overflow that it cannot
# remove
set arguments [expr {[info exists global_route_arguments] ? $global_route_arguments : {}}]
global_route -congestion_iterations 50 -congestion_report_file $reports/groute_congestion.rpt -verbose {*}$arguments
estimate_parasitics -global_routing

set lane2 [get_pins -quiet {u_lane2/in*}]
set lane3 [get_pins -quiet {u_lane3/in*}]
foreach {name pins} [list lane2 $lane2 lane3 $lane3] {
  set worst ""
  set slew_max 0
  foreach pin $pins {
    set s [get_property $pin slack_max]
    if {$worst eq "" || $s < $worst} { set worst $s; set wpin [get_full_name $pin] }
    set sl [get_property $pin slew_max_fall]
    if {$sl > $slew_max} { set slew_max $sl }
  }
  puts "X $name pins [llength $pins] worst slack $worst at $wpin, max fall slew $slew_max"
}
report_checks -path_delay max -to $lane2 -fields {slew cap} -digits 1
report_checks -path_delay max -to $lane3 -fields {slew cap} -digits 1
report_worst_slack -max
