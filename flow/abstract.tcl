source $::env(FLOW_DIR)/load.tcl

# views of the routed database with its extracted parasitics; a trial of the
# top before the partitions are routed may name an earlier database, whose
# wires are then estimated from placement
if {[info exists ::env(ABSTRACT_DATABASE)]} {
  read_db $::env(ABSTRACT_DATABASE)
} else {
  read_db $build/final.odb
}
set timing_model 1
set ::clock_tree_built 1
read_sdc [lindex $sdc_files 0]
if {[info exists ::env(ABSTRACT_DATABASE)]} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $build/final.spef
}

# one corner a session, so that each view keeps its own clock-to-output
file mkdir $build/views
set view $build/views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

source $::env(FLOW_DIR)/view_limits.tcl
add_slew_limit $view

# the mean clock arrival at the registers inside, by which the top drives
# each clock pin ahead of its own registers
set means [open $build/views/${design}_$corner.clocks w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  if {[get_property $clock is_generated]} {
    continue
  }
  puts $means "$name [format %.1f [mean_clock_arrival $name]]"
}
close $means
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef

  # each layer's obstruction is the bounding box of the shapes on it; on the
  # lane's clock-tree database that left a strip of 2 um along its east and
  # south edges open on M1 to M6, where the top's router then drew wires onto
  # the ends of the lane's M6 supply pins. Every obstruction covers the whole
  # outline
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set channel [open $build/views/$design.lef]
  set lines [split [read $channel] \n]
  close $channel
  set inside 0
  set replaced 0
  set out {}
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set inside 1
    } elseif {$inside && [string trim $line] eq "END"} {
      set inside 0
    } elseif {$inside && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "$indent$outline"
      incr replaced
    }
    lappend out $line
  }
  if {!$replaced} {
    error "no obstruction in $build/views/$design.lef"
  }
  set channel [open $build/views/$design.lef w]
  puts -nonewline $channel [join $out \n]
  close $channel
}
