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

# each net's pins by instance and pin name, without masters and places: where
# these stay as they were, every net's extraction still names its pins
proc net_connections {} {
  set connections [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set items [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    dict set connections [$net getName] [lsort $items]
  }
  return $connections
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
  incr electrical [llength [fast_corner_pins]]
  return [list $electrical $setup $hold]
}

# the pins over their slew or capacitance limit at the fast corner, from the
# session of its own that eco.tcl runs ahead of this round
proc fast_corner_pins {} {
  global reports round
  set report $reports/eco_electrical_${round}_FF.rpt
  if {![file exists $report]} {
    error "no fast-corner electrical report $report"
  }
  set file [open $report]
  set pins {}
  foreach line [split [read $file] "\n"] {
    if {[string match "*(VIOLATED)*" $line] && [regexp {^\s*(\S+)} $line match name]} {
      lappend pins $name
    }
  }
  close $file
  return [lsort -unique $pins]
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
  set pins [fast_corner_pins]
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

# a net with load pins over their limit whose driver is held or already at
# its largest size has all its loads split among buffers of its own, each
# placed at the centre of its group, so that its nets stay short and the
# driver keeps only the buffers' inputs. Run r6's lane (the scan-enable pins
# of the clock gates of g_instance[0].g_bank[2], 0.325 ns) and switch (ten
# loads of the net of place2873, 0.324 ns, on a BUFx24) had such nets, and
# the buffer that repair_design placed 50 um from its loads in run r6 is the
# case that this placement avoids.
#
# The groups halve the loads across their longer side until each holds at
# most split_loads loads within split_span um: run r9's lane put one buffer
# at the centre of 14 scan-enable pins in two banks 40 um apart, whose wires
# then read 0.596 ns at FF. Every load of the net is split, not only those
# over the limit: run x8's lane gave a single far scan-enable pin of net6227
# (80 loads of 1.0 to 1.4 fF on a BUFx24) a buffer of its own at that pin,
# whose input then read 486.7 ps at SS, since the net kept its 100 fF of
# pins; three rounds so left 33 of its pins over the limit. Clock pins are
# left to the clock leaf split: a data buffer on a clock net skews the
# registers behind it (run r9's lane, round 3, on a leaf driver's input net)
set split_loads 16
set split_span 20.0
proc load_groups {loads} {
  global split_loads split_span
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || ([llength $loads] <= $split_loads && max($width, $height) <= $split_span)} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]]] [load_groups [lrange $sorted $half end]]]
}
proc split_loads {pins} {
  global round primary_tag
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nets [dict create]
  foreach name $pins {
    set net [get_nets -of_objects [get_pins $name]]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      puts "eco: $name on clock net [get_full_name $net] is left to the clock leaf split"
      continue
    }
    dict set nets [get_full_name $net] $net
  }
  set buffer_cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_$primary_tag] 0]
  set count 0
  dict for {net_name net} $nets {
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set groups [load_groups $loads]
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      set name eco_split_${round}_$count
      set group_pins [lmap load $group {lindex $load 0}]
      insert_buffer -buffer_cell $buffer_cell -load_pins $group_pins -buffer_name $name -net_name ${name}_net
      # the new cell is the driver of the loads' net (insert_buffer may add a
      # number to the name given)
      set cell NULL
      foreach other [[[sta::sta_to_db_pin [lindex $group_pins 0]] getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set cell [$other getInst]
        }
      }
      if {$cell eq "NULL" || ![string match "${name}*" [$cell getName]]} {
        error "eco round $round: insert_buffer left no buffer $name ahead of the loads of net $net_name"
      }
      $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $cell setPlacementStatus PLACED
      incr count
    }
    puts "eco: net $net_name split among [llength $groups] buffers for its [llength $loads] loads, at most\
      [tcl::mathfunc::max {*}[lmap group $groups {llength $group}]] each"
  }
  return $count
}

# the clock leaves over the clock's slew limit. Sign-off holds clock pins to
# 60 ps at TT; here the slow corner reads them, whose slew is the larger on
# these wire-bound leaves (run r7's lane: 77.6 ps at SS where TT read 74.1),
# against 55 ps. Returns the leaf nets, each with its worst pin's slew
set clock_slew_limit 55.0
proc clock_leaf_misses {} {
  global clock_slew_limit
  set misses {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      foreach property {slew_max_rise slew_max_fall} {
        set worst [expr {max($worst, [get_property $pin $property])}]
      }
    }
    if {$worst > $clock_slew_limit} {
      lappend misses [list $net $worst]
    }
  }
  return $misses
}

# a clock leaf over the limit is split among copies of its buffer, each fed
# from the buffer's own input net, so that every register keeps the tree's
# depth. The loads are grouped by their side of each sram that lies within
# their bounding box: run r7's lane clocked eight head registers at 74.1 ps
# on a leaf whose loads lay on both sides of an sram column, and whose route
# ran 87 um around the column's south end to a register 17 um from the
# buffer. A leaf that no sram divides is halved across its longer side. The
# group nearest the buffer stays on it; each other group gets a copy at its
# centre
proc split_clock_leaves {misses} {
  global round
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set count 0
  foreach miss $misses {
    lassign $miss net worst
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || [llength $loads] < 2
        || ![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
      puts "eco: clock leaf [$net getName] at [format %.1f $worst] ps left as it is: no buffer of its own drives it"
      continue
    }
    set places {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set groups [dict create]
    foreach iterm $loads place $places {
      lassign $place x y
      set key ""
      foreach box $macros {
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
          continue
        }
        if {$x < [$box xMin]} {
          append key w
        } elseif {$x > [$box xMax]} {
          append key e
        } elseif {$y < [$box yMin]} {
          append key s
        } else {
          append key n
        }
      }
      dict lappend groups $key [list $iterm $x $y]
    }
    if {[dict size $groups] < 2} {
      set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
      set middle [expr {$axis == 1 ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
      set groups [dict create]
      foreach iterm $loads place $places {
        lassign $place x y
        dict lappend groups [expr {[lindex $place [expr {$axis - 1}]] < $middle}] [list $iterm $x $y]
      }
    }
    lassign [$driver getLocation] driver_x driver_y
    set nearest ""
    set distance 1e30
    set centres [dict create]
    dict for {key members} $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
      dict set centres $key [list $x $y]
      set span [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$span < $distance} {
        set distance $span
        set nearest $key
      }
    }
    set dbu [$block getDbUnitsPerMicron]
    dict for {key members} $groups {
      if {$key eq $nearest} {
        continue
      }
      set name eco_clock_${round}_$count
      set copy [odb::dbInst_create $block [$driver getMaster] $name]
      set leaf [odb::dbNet_create $block ${name}_net]
      $leaf setSigType CLOCK
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect $leaf
        }
      }
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $leaf
      }
      lassign [dict get $centres $key] x y
      $copy setLocation [expr {int($x)}] [expr {int($y)}]
      $copy setPlacementStatus PLACED
      puts "eco: $name ([[$driver getMaster] getName]) takes [llength $members] of the [llength $loads] loads of clock leaf\
        [$net getName] ([format %.1f $worst] ps) at ([format %.2f [expr {$x / double($dbu)}]], [format %.2f [expr {$y / double($dbu)}]]) um"
      incr count
    }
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
set clock_leaves [clock_leaf_misses]
puts "eco round $round, extracted: $electrical slew and capacitance pins, [llength $clock_leaves] clock leaves over\
  $clock_slew_limit ps, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
if {$electrical == 0 && ![llength $clock_leaves] && $setup >= 5 && $hold >= 5} {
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
set unsized {}
if {$electrical} {
  set unsized [size_up_drivers $reports/eco_electrical_$round.rpt]

  # replace_cell leaves the resized cells' nets without parasitics, which
  # stops the resizer (EST-0104); their pins are unchanged, so the
  # extraction serves them again
  estimate_parasitics -placement
  read_spef $build/9_eco.spef
}

# timing is repaired ahead of the splits below, on the extraction, since a
# split net's extraction would name pins that the net no longer has. Run
# x8's lane split a net in each round and left its timing to the next, so
# that setup stayed at -12.9 ps and hold at -4.0 ps through three rounds
if {$setup < 5} {
  repair_timing -setup -setup_margin 5 -skip_buffer_removal -skip_buffering -skip_gate_cloning
}
if {$hold < 5} {
  set connections_before [net_connections]
  repair_hold 5 -skip_buffer_removal

  # the hold repair tries sizes and takes back those that gain nothing; a
  # trial leaves its nets without wires, estimated from placement. In run
  # r10's top, rounds 3 and 4 took back their one resize, after which the
  # output net of g_group[0].u_deskew.oh_position[59]_reg read 17.6 fF
  # against the extraction's 13.6 fF, and the hold at
  # g_station[3].u_request_station.data_out[26]_reg/SI +14.5 ps against
  # -1.8 ps: the delay cells below found no endpoint under 5 ps, and the next
  # round's extraction read -1.8 ps again. Where the repair left every net's
  # pins as they were, the extraction serves every net again
  if {[net_connections] eq $connections_before} {
    estimate_parasitics -placement
    read_spef $build/9_eco.spef
    puts "eco round $round: the hold repair changed no net's pins, the extraction is read again"
  }

  # endpoints that the hold repair leaves short (RSZ-0064; in run r6's lane
  # the input registers behind in0_valid and in1_block, where setup had
  # 60 ps and more to spare) get a delay cell ahead of their pin, twice at
  # most, where setup has 40 ps to spare
  set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_$primary_tag] 0]
  for {set pass 1} {$pass <= 2} {incr pass} {
    # find_timing_paths searches the first scene only, which left run r7's
    # top at -1.8 ps at FF through three rounds; each scene's report is read
    set names {}
    foreach scene $scenes {
      set report $reports/eco_hold_${round}_${pass}_$scene.rpt
      report_checks -path_delay min -scenes $scene -group_path_count 1000 -slack_max 5 -format end > $report
      set file [open $report]
      foreach line [split [read $file] "\n"] {
        if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $line match name]} {
          lappend names $name
        }
      }
      close $file
    }
    set pins [get_pins -quiet [lsort -unique $names]]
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

# the splits, on the timing repaired above; the next round's extraction
# reads the new nets. Clock leaves are split in the first round only, so
# that the later rounds repair the timing that the new leaves give
if {[llength $unsized]} {
  set split [split_loads $unsized]
  puts "eco round $round: $split load buffers"
}
if {[llength $clock_leaves] && $round == 1} {
  set copies [split_clock_leaves $clock_leaves]
  puts "eco round $round: $copies clock buffer copies"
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
