source $::env(FLOW_DIR)/load.tcl

# one round of the ECO stage (eco.tcl): its repair on the routed database and
# that database's extraction, and the incremental global route of the nets
# that the repair changed. Writes 9_eco_placed.odb, and its outcome to
# eco_status.txt: clean (no miss), unchanged (a miss that the repair left as
# it was) or placed
set round $::env(ECO_ROUND)
read_db $build/9_eco.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/fences.tcl
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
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
set block [ord::get_db_block]
proc outcome {words} {
  global build
  set file [open $build/eco_status.txt w]
  puts $file $words
  close $file
}

# the top's planned repeaters are held from placement to the routed
# database, where the ECO's resizer skips buffer removal anyway. Held, they
# left the hold repair nowhere to go on lane 2's shim inputs but their
# ports (RSZ-3009 in run r5, -32.7 ps at FF on the routed wires)
set released 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match {*_repeater*} [$inst getName]]} {
    $inst setDoNotTouch 0
    incr released
  }
}
puts "eco: $released held cells released"

# each cell's master, and each net's pins with their cells' places
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

# the nets with two or more pins and no wires
proc unrouted {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

# the misses of the parasitics in use: slew and capacitance pins, and the
# worst setup and hold slack over both corners. A round repairs below 5 ps,
# since sign-off's extraction read the switch's worst hold 1.3 ps lower than
# this one in run r5
proc misses {} {
  global scenes
  set setup 1e9
  set hold 1e9
  foreach scene $scenes {
    set setup [expr {min($setup, [sta::time_sta_ui [sta::worst_slack_scene $scene max]])}]
    set hold [expr {min($hold, [sta::time_sta_ui [sta::worst_slack_scene $scene min]])}]
  }
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  return [list $electrical $setup $hold]
}

# the drivers of the nets over their slew or capacitance limit, sized up.
# The repair adds no buffer: in run r6's lane a buffer that repair_design
# placed 50 um from its loads got a detailed route of 68 fF and 13 kohm
# (0.767 ns of slew, setup -103.9 ps), as in run r5a (0.856 ns)
proc drive_of {master} {
  if {![regexp {x(p?)([0-9]+)(p([0-9]+))?f?_ASAP7} $master match fraction whole point decimals]} {
    return ""
  }
  if {$fraction ne ""} {
    return "0.$whole"
  }
  return [expr {$decimals eq "" ? double($whole) : double("$whole.$decimals")}]
}
proc size_up_drivers {report} {
  global block
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set pins {}
  foreach line [split [read $file] "\n"] {
    if {[string match "*(VIOLATED)*" $line] && [regexp {^\s*(\S+)} $line match name]} {
      lappend pins $name
    }
  }
  close $file
  if {![llength $pins]} {
    error "no pin over its limit found in $report"
  }
  set sized {}
  set unsized {}
  foreach name [lsort -unique $pins] {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set served 0
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set master [[$inst getMaster] getName]
      if {[lsearch -exact $sized [$inst getName]] >= 0} {
        set served 1
        continue
      }
      if {[$inst isDoNotTouch]} {
        continue
      }
      set drive [drive_of $master]
      regexp {^(.*)x[0-9p]+f?_ASAP7_75t_(.*)$} $master match family threshold
      if {$drive eq "" || ![info exists family]} {
        continue
      }
      # the next size of at least twice the drive, or the largest
      set best ""
      set best_drive 0
      foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$threshold] {
        set candidate [get_property $cell name]
        if {![regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_$threshold\$" $candidate]} {
          continue
        }
        set value [drive_of $candidate]
        if {$value <= $drive} {
          continue
        }
        if {$best eq "" || ($best_drive < 2 * $drive && $value > $best_drive)
            || ($value >= 2 * $drive && $value < $best_drive)} {
          set best $candidate
          set best_drive $value
        }
      }
      unset family
      if {$best ne ""} {
        replace_cell [get_cells -of_objects $driver] [lindex [get_lib_cells */$best] 0]
        lappend sized [$inst getName]
        set served 1
        puts "eco: $master to $best at [$inst getName] for $name"
      }
    }
    if {!$served && [get_property $pin direction] eq "input"} {
      lappend unsized $name
    }
  }
  puts "eco: [llength [lsort -unique $pins]] pins over their limit, [llength $sized] drivers sized up,\
    [llength $unsized] load pins on drivers that are held or at their largest size"
  return $unsized
}

# the load pins over their limit on a net whose driver is held or already at
# its largest size get a buffer of their own, placed where they are, so that
# its net stays short (run r6: the lane's scan-enable pins of the clock gates
# of g_instance[0].g_bank[2], 0.325 ns, and ten loads of the switch's net of
# place2873, 0.324 ns, on a BUFx24). The buffer that repair_design placed 50
# um from its loads in run r6 is the case that this placement avoids
proc split_loads {pins} {
  global round primary_tag
  set by_net [dict create]
  foreach name $pins {
    dict lappend by_net [get_full_name [get_nets -of_objects [get_pins $name]]] $name
  }
  set buffer_cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_$primary_tag] 0]
  set count 0
  dict for {net loads} $by_net {
    set x 0
    set y 0
    foreach name $loads {
      set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    set name eco_split_${round}_$count
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $loads] -buffer_name $name -net_name ${name}_net
    # the new cell is the driver of the loads' net (insert_buffer may add a
    # number to the name given)
    set cell NULL
    foreach other [[[sta::sta_to_db_pin [get_pins [lindex $loads 0]]] getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set cell [$other getInst]
      }
    }
    if {$cell eq "NULL" || ![string match "${name}*" [$cell getName]]} {
      error "eco round $round: insert_buffer left no buffer $name ahead of the loads of net $net"
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts "eco: [$cell getName] drives [llength $loads] loads of net $net from\
      ([format %.2f [expr {$x / double($dbu)}]], [format %.2f [expr {$y / double($dbu)}]]) um"
    incr count
  }
  return $count
}

set before [unrouted]
if {[llength $before]} {
  error "eco round $round: [llength $before] nets without wires in the routed database: [lrange $before 0 9]"
}

# the resizer estimates the nets that it edits from placement; every other
# net keeps its extracted parasitics
estimate_parasitics -placement
read_spef $build/9_eco.spef
read_constraints
set_propagated_clock [all_clocks]
report_stage eco_routed_$round
lassign [misses] electrical setup hold
puts "eco round $round, extracted: $electrical slew and capacitance pins, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
if {$electrical == 0 && $setup >= 5 && $hold >= 5} {
  outcome clean
  exit
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set nets_before [net_pins]

# the global router follows the edits and routes only the nets that they
# touch. Buffers stay: a removed one stopped the incremental route (GRT-0703).
# Each repair runs only where its own check misses, with margins of 5 ps: a
# round that repaired setup to 20 ps and hold to 10 ps changed 874 of the
# switch's nets in run r5, whose reroute detoured some of them and took
# setup to -125.5 ps
global_route -start_incremental
if {$electrical} {
  set unsized [size_up_drivers $reports/eco_electrical_$round.rpt]

  # replace_cell leaves the resized cells' nets without parasitics, which
  # stops the resizer (EST-0104); their pins are unchanged, so the
  # extraction serves them again
  estimate_parasitics -placement
  read_spef $build/9_eco.spef

  # a split net's extraction would name pins that the net no longer has: a
  # round that splits repairs no timing, and the next round does, on the
  # extraction of the new routes
  set split 0
  if {[llength $unsized]} {
    set split [split_loads $unsized]
  }
  if {$split} {
    puts "eco round $round: $split nets split, timing repair left to the next round"
    set setup 1e9
    set hold 1e9
  }
}
if {$setup < 5} {
  repair_timing -setup -setup_margin 5 -skip_buffer_removal -skip_buffering -skip_gate_cloning
}
if {$hold < 5} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 5 -skip_buffer_removal
  set_dont_use $delay_cells

  # endpoints that the hold repair leaves short (RSZ-0064; in run r6's lane
  # the input registers behind in0_valid and in1_block, where setup had
  # 60 ps and more to spare) get a delay cell ahead of their pin, twice at
  # most, where setup has 40 ps to spare
  set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_$primary_tag] 0]
  for {set pass 1} {$pass <= 2} {incr pass} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max 5] {
      lappend pins [get_property $path endpoint]
    }
    set inserted 0
    foreach pin $pins {
      if {[get_property $pin slack_min] >= 5 || [get_property $pin slack_max] < 40} {
        continue
      }
      set name eco_hold_${round}_${pass}_$inserted
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name $name -net_name ${name}_net
      # the new cell drives the pin; it starts at the register's place
      set load [sta::sta_to_db_pin $pin]
      foreach other [[$load getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set cell [$other getInst]
        }
      }
      $cell setLocation {*}[[$load getInst] getLocation]
      $cell setPlacementStatus PLACED
      incr inserted
    }
    puts "eco round $round, hold pass $pass: [llength $pins] endpoints under 5 ps, $inserted delay cells"
    if {!$inserted} {
      break
    }
  }
}

# new and resized cells take their places beside the others, which stay
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_fences
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# every net whose pins changed or moved loses its wires and is routed again,
# and so does every net that the resizer left without wires: its trials,
# undone when they gained nothing, take up the wires of the nets that they
# touch, and run r5's switch and top kept two such nets open each (a round
# that changed no pin, after which the database was written as routed)
set changed 0
dict for {name pins} [net_pins] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
set stripped [unrouted]
puts "eco round $round: $changed nets changed, [llength $stripped] nets without wires"
if {![llength $stripped]} {
  outcome unchanged
  exit
}
# the lane's incremental route of run r6 ended on overflow (GRT-0116) where
# the flow's own route had none; the detailed route clears such few places
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion_$round.rpt
report_stage eco_repaired_$round
write_db $build/9_eco_placed.odb
outcome placed
