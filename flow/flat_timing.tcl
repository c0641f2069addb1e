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

# whole design: setup at the slow corner, hold at both
if {$corner eq "SS"} {
  judge "worst setup slack" [worst_slack max]
  report_checks -path_delay max -digits 1
}
judge "worst hold slack" [worst_slack min]
report_checks -path_delay min -digits 1

# sensor interface at both corners
set sensor_inputs [get_pins {u_sensor/en u_sensor/start u_sensor/sel}]
set sensor_outputs [get_pins {u_sensor/code[*] u_sensor/done}]
judge "setup to the sensor" [worst_slack max -to $sensor_inputs]
judge "hold to the sensor" [worst_slack min -to $sensor_inputs]
judge "setup from the sensor" [worst_slack max -through $sensor_outputs]
judge "hold from the sensor" [worst_slack min -through $sensor_outputs]
report_checks -path_delay min_max -to $sensor_inputs -digits 1
report_checks -path_delay min_max -through $sensor_outputs -digits 1

# clock arrival of clk at registers and at the partitions' clock inputs, by
# level; reported for the record, since slack across the levels judges them
proc rise_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc spread {values} {
  set sum [tcl::mathop::+ {*}$values]
  return [format "min %.1f mean %.1f max %.1f ps" [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

if {$estimate} {
  puts "ESTIMATE: the arrivals below are those of clock nets that no tree buffers yet"
}
set levels {top u_lane0 u_lane1 u_lane2 u_lane3 u_switch}
foreach level $levels {
  set arrivals($level) {}
}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set level top
  regexp {^(u_lane[0-3]|u_switch)/} $name -> level
  lappend arrivals($level) [rise_arrival $pin max]
}
set all {}
foreach level $levels {
  if {![llength $arrivals($level)]} {
    error "no register of $level is clocked by clk"
  }
  lappend all {*}$arrivals($level)
  puts "$label $corner clk arrival at the registers of $level ([llength $arrivals($level)]): [spread $arrivals($level)]"
}
set top_mean [expr {[tcl::mathop::+ {*}$arrivals(top)] / [llength $arrivals(top)]}]
foreach {instance level} $partitions {
  set port {}
  foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend port [rise_arrival $pin max]
    }
  }
  if {![llength $port]} {
    error "no load of $instance/clk inside $instance"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals($instance)] / [llength $arrivals($instance)]}]
  puts [format "%s %s %s: clk at its clock input %.1f ps, its registers' mean %+.1f ps from the top's registers' mean" \
    $label $corner $instance [tcl::mathfunc::max {*}$port] [expr {$mean - $top_mean}]]
}
puts [format "%s %s clk arrival spread over the registers of every level: %.1f ps" $label $corner \
  [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]

if {$misses} {
  puts "$label $corner: $misses flat timing figures missed"
  exit 1
}
puts "$label $corner: flat timing met"
