# the port registers take their own clock buffers, so that they are clocked
# at the mean arrival of the registers, against which the port budgets count.
# The tree builder reaches the cores' edges late: in run r3 the lane's port
# registers sat up to 27 ps after the mean at SS and missed hold at FF by up
# to 7.6 ps behind hold buffers
set block [ord::get_db_block]
set port_leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_$primary_tag]
set port_delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary_tag]
set port_relay_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$primary_tag]
set port_clock_tolerance 6.0
set port_clock_reach 50.0
set port_clock_count 0

# midway arrival of a rising clock at a pin at the slow corner, in ps
proc port_pin_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  set clock [lindex [dict keys $times] 0]
  return [expr {[dict get $times $clock SS] * 1e12}]
}

# the clock pins of the port registers by the net that clocks them, each
# group with the mean arrival over every register of its clock
proc port_groups {registers} {
  set groups {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set sum 0.0
    set members {}
    dict for {pin corners} $pins {
      set time [expr {[dict get $corners SS] * 1e12}]
      set sum [expr {$sum + $time}]
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[dict exists $registers [$inst getName]]} {
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        dict lappend members [[$iterm getNet] getName] [list $iterm $time]
      }
    }
    set mean [expr {$sum / [dict size $pins]}]
    dict for {net items} $members {
      dict set groups $net [list $mean $items]
    }
  }
  return $groups
}

proc group_mean {group} {
  set sum 0.0
  foreach item $group {
    set sum [expr {$sum + [lindex $item 1]}]
  }
  return [expr {$sum / [llength $group]}]
}

# a buffer from the given net to the given clock pins, at their centre or at
# the given place
proc port_buffer {master net iterms {place {}}} {
  global block port_clock_count
  set buffer [odb::dbInst_create $block $master port_clock_$port_clock_count]
  set output [odb::dbNet_create $block port_clock_$port_clock_count]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set x 0
  set y 0
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  if {[llength $place]} {
    $buffer setLocation {*}$place
  } else {
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  }
  $buffer setPlacementStatus PLACED
  incr port_clock_count
  return $buffer
}

# the nets above a leaf through buffers, nearest first, each with the arrival
# at its driver's output; a clock gate ends the climb
proc leaf_ancestors {net} {
  set found {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set name [[$driver getInst] getName]/A
    lappend found [list $net [port_pin_arrival $name] [[$driver getInst] getLocation]]
  }
  return $found
}

source $::env(FLOW_DIR)/port_registers.tcl
set port_registers [port_registers]
puts "port clocks: [dict size $port_registers] port registers"
if {[dict size $port_registers]} {
  set groups [port_groups $port_registers]

  # each group that misses the mean gets a buffer of its own, fed from the
  # highest net above its leaf that still arrives ahead of the mean by one
  # buffer's delay; groups that would come early are delayed below. A
  # buffer fed from above the leaf's own net stands where that net already
  # reaches, beside the buffer below it: placed at the registers, it
  # stretched the higher net, and the switch's read-bus registers ended
  # 50.7 ps late in run r4
  set step 18.0
  set moved {}
  dict for {name entry} $groups {
    lassign $entry mean group
    set offset [expr {[group_mean $group] - $mean}]
    if {abs($offset) <= $port_clock_tolerance} {
      continue
    }
    set source [$block findNet $name]
    set place {}
    set level 0
    foreach ancestor [leaf_ancestors $source] {
      lassign $ancestor net arrival location
      set source $net
      if {[incr level] > 1} {
        set place $location
      }
      if {$arrival + $step <= $mean} {
        break
      }
    }
    # a group farther than port_clock_reach um from that place gets its
    # buffer at its centre, fed by a relay at the place: in run x8 the lane's
    # rd_block[149] and [154] registers stood 86 um from the buffer beside
    # which their port buffer was placed, and their routed leaf read 39 fF
    # and 215 ps of slew at SS. The switch's read-bus groups stand up to
    # 37 um from theirs and met the clock slew limit in that run
    set iterms [lmap item $group {lindex $item 0}]
    set far 0
    if {[llength $place]} {
      set x 0
      set y 0
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
      }
      set dbu [$block getDbUnitsPerMicron]
      set reach [expr {(abs($x / [llength $iterms] - [lindex $place 0]) + abs($y / [llength $iterms] - [lindex $place 1]))
        / double($dbu)}]
      set far [expr {$reach > $port_clock_reach}]
    }
    if {$far} {
      set buffer [port_buffer $port_leaf_master $source $iterms]
      set relay [port_buffer $port_relay_master $source [list [$buffer findITerm A]] $place]
      puts "port clocks: [$buffer getName] at its [llength $iterms] registers, [format %.1f $reach] um from\
        [$relay getName], which relays it"
    } else {
      set buffer [port_buffer $port_leaf_master $source $iterms $place]
    }
    lappend moved [[[$buffer findITerm Y] getNet] getName]
  }
  estimate_parasitics -placement
  puts "port clocks: [llength $moved] groups on buffers of their own"

  # delay buffers ahead of each early group, counted from one buffer's
  # measured delay, then once more
  for {set round 0} {$round < 3} {incr round} {
    set groups [port_groups $port_registers]
    set added 0
    foreach name $moved {
      if {![dict exists $groups $name]} {
        continue
      }
      lassign [dict get $groups $name] mean group
      set offset [expr {[group_mean $group] - $mean}]
      if {$offset >= -$port_clock_tolerance} {
        continue
      }
      set count [expr {max(1, int(round(-$offset / $step)))}]
      set net [$block findNet $name]
      set iterms [lmap item $group {lindex $item 0}]
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
      set input [[$driver findITerm A] getNet]
      for {set index 0} {$index < $count} {incr index} {
        set delay [port_buffer $port_delay_master $input [list [$driver findITerm A]]]
        set input [[$delay findITerm Y] getNet]
      }
      incr added $count
    }
    estimate_parasitics -placement
    puts "port clocks: round $round, $added delay buffers"
    if {!$added} {
      break
    }
  }

  set offsets {}
  dict for {name entry} [port_groups $port_registers] {
    lassign $entry mean group
    foreach item $group {
      lappend offsets [expr {[lindex $item 1] - $mean}]
    }
  }
  puts "port clocks: port registers [format %+.1f [tcl::mathfunc::min {*}$offsets]] to [format %+.1f [tcl::mathfunc::max {*}$offsets]] ps from their clock's mean at SS"
}
