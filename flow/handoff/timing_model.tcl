source $::env(FLOW_DIR)/handoff/load.tcl

# one corner a session: with several corners loaded, the fast view was
# written with the slow corner's delays
read_sdc $::env(HANDOFF)/work/${design}_model.sdc
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
source $::env(FLOW_DIR)/view_limits.tcl
add_slew_limit $out/${design}_$corner.lib

# the top's abstract; the partitions' come from the flow, as the top was built with them
if {$level eq "top" && $corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
