# run x5: flat timing as in flow/flat_timing.tcl (netlists, parasitics and the top's
# functional constraints), then the worst slacks again with the delay of lane 2's
# clock alignment buffer (clock_alignment_7) raised by X_EXTRA ps through a derate
# on that instance. Run with the environment of make flat-timing-SS or -FF and X_EXTRA.
source $::env(FLOW_DIR)/platform.tcl
sta::set_thread_count $::env(THREADS)

# one corner a session, so that no clock latency mixes corners
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  error "CORNER is $corner, flat timing runs at SS or FF"
}

# each level's final netlist and extracted parasitics; the estimate reads
# netlists written from placed databases and no parasitics at all
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) eq "1"}]
if {$estimate} {
  set label "ESTIMATE"
  puts "ESTIMATE: no parasitics are read, so every wire counts as zero delay"
  puts "ESTIMATE: clocks are ideal, since netlists before the tree hold no clock buffers"
  puts "ESTIMATE: these figures are no sign-off"
} else {
  set label "flat"
}
set files {}
foreach name {TOP_NETLIST LANE_NETLIST SWITCH_NETLIST TOP_SPEF LANE_SPEF SWITCH_SPEF} {
  if {$estimate && [string match *_SPEF $name]} {
    continue
  }
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    error "$name: missing input [expr {[info exists ::env($name)] ? $::env($name) : {(unset)}}]"
  }
  dict set files $name $::env($name)
}

# the kit's timing groups on output pins are read without a warning each time
suppress_msg 1212
foreach lib [concat $corner_libs($corner) $sram_libs views/fom_tvsensor_$corner.lib] {
  read_liberty $lib
}
read_verilog [dict get $files LANE_NETLIST]
read_verilog [dict get $files SWITCH_NETLIST]
read_verilog [dict get $files TOP_NETLIST]
link_design fom_top

# the four lanes share one netlist and one set of parasitics
set partitions {u_lane0 lane u_lane1 lane u_lane2 lane u_lane3 lane u_switch switch}
if {!$estimate} {
  read_spef [dict get $files TOP_SPEF]
  foreach {instance level} $partitions {
    read_spef -path $instance [dict get $files [string toupper $level]_SPEF]
  }
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers(.*)Found (\d+) partially unannotated drivers} $annotation -> unannotated listed partial]} {
    error "no annotation count in the parasitics report"
  }
  # a driver that drives nothing has no wire to annotate: input ports that
  # the registers do not decode, and the map SRAMs' unused bits 45:36
  set names {}
  foreach line [split $listed \n] {
    set name [string trim $line]
    if {$name ni {"" .}} {
      lappend names $name
    }
  }
  if {[llength $names] != $unannotated} {
    error "the parasitics report lists [llength $names] unannotated drivers and counts $unannotated"
  }
  set unloaded 0
  foreach name $names {
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
      set own 0
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      set own 1
    }
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] <= $own} {
      incr unloaded
    }
  }
  puts "$unloaded drivers drive nothing and have no parasitics"
  if {$unannotated - $unloaded + $partial > 0} {
    error "[expr {$unannotated - $unloaded}] drivers have no parasitics and $partial have only some"
  }
}

# the top's functional constraints with the tree built; the srams have a
# typical view only, and the partitions' own constraints derate them by 10%
if {!$estimate} {
  set ::clock_tree_built 1
}
read_sdc flow/sdc/top_func.sdc
if {!$estimate} {
  set_propagated_clock [all_clocks]
}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

set misses 0
proc judge {name slack} {
  global label corner misses
  if {$slack eq ""} {
    puts "$label $corner $name: no constrained path FAIL"
    incr misses
    return
  }
  set verdict pass
  if {$slack < 0} {
    set verdict FAIL
    incr misses
  }
  puts [format "%s %s %s: %+.1f ps (limit 0) %s" $label $corner $name $slack $verdict]
}

# worst slack of the paths that match, in ps, or empty when none does. The
# search gives one path for each path group, in the groups' order and not by
# slack: run r7's first flat run took the asynchronous group's +405.9 ps for
# the worst setup slack while report_checks showed -34.3 ps on a shim input,
# so the least slack over the groups is taken
proc worst_slack {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {![llength $ends]} {
    return ""
  }
  set worst ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc rise_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin] vertices] 0] rise $side]
  return [sta::time_sta_ui [$path arrival]]
}
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  set w ""
  foreach e $ends { set s [sta::time_sta_ui [$e slack]]; if {$w eq "" || $s < $w} { set w $s } }
  return $w
}
proc summary {tag} {
  global corner
  set lane2_in [get_pins -hierarchical -quiet {u_lane2/*}]
  if {$corner eq "SS"} {
    puts [format "WHATIF %s %s worst setup %.1f" $tag $corner [worst max]]
    puts [format "WHATIF %s %s setup from lane2 regs %.1f" $tag $corner [worst max -through [get_pins -quiet u_lane2/* -filter "direction == output"]]]
  }
  puts [format "WHATIF %s %s worst hold %.1f" $tag $corner [worst min]]
  set l2 [get_cells -quiet u_lane2/*]
  puts [format "WHATIF %s %s clk at u_lane2/delaybuf_5_clk/A %.1f" $tag $corner [rise_arrival u_lane2/delaybuf_5_clk/A max]]
}
summary base
set a [rise_arrival clock_alignment_7/A max]
set y [rise_arrival clock_alignment_7/Y max]
set nominal [expr {($y - $a) / 1.05}]
set extra $::env(X_EXTRA)
set k [expr {($nominal + $extra) / $nominal}]
puts "WHATIF alignment cell nominal $nominal ps, k $k"
set_timing_derate -cell_delay -early [expr {0.95 * $k}] [get_cells clock_alignment_7]
set_timing_derate -cell_delay -late [expr {1.05 * $k}] [get_cells clock_alignment_7]
summary "plus$extra"
report_checks -path_delay max -digits 1 -group_path_count 3 -format end
report_checks -path_delay min -digits 1 -group_path_count 3 -format end
report_checks -path_delay max -digits 1 -through [get_pins -quiet u_lane2/* -filter "direction == output"] -format end -group_path_count 5
report_checks -path_delay min -digits 1 -to [get_pins -quiet u_lane2/* -filter "direction == input"] -format end -group_path_count 5
