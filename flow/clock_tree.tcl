source $::env(FLOW_DIR)/load.tcl

read_db $build/6_place.odb
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/fences.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# the platform's clock wire is 51 ohm/um, M5 has 19, and the tree runs on M4
# to M6
set_wire_rc -clock -layer M5

# every register and clock gate keeps its clock; run r4's top left the
# sensor divider's first flop without one, which only sign-off's netlist
# checks then found
proc check_clock_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] clock pins left unconnected by the tree: [lrange $open 0 9]"
  }
}

# a level that lays out its own trunk builds its trees in a script of its own
if {[info exists tree_script]} {
  source $::env(FLOW_DIR)/$tree_script
  exit
}

# the tree builder puts macro clock pins on a tree of their own, clocked apart
# from the registers, so the srams leave the tree until it is built; the
# partitions stay on that tree
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || [info exists partition_clock_means($master)]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      lappend sram_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# tree on the slow corner; clock gates stay in it as branch points. With two
# corners loaded the builder finds no layout for its dummy loads (CTS-0118),
# so it balances without them
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_$primary_tag \
  -buf_list [lmap drive {4 8 12f} {string cat BUFx${drive}_ASAP7_75t_ $primary_tag}] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}$cts_arguments

# each sram gets a buffer of its own for each clock, fed from the net above
# the nearest leaf of that clock's ungated register tree, so that it is
# clocked like the registers that it talks to without loading their leaf
proc register_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $master]} {
        lappend leaves $current
      }
    }
  }
  return [lsort -unique $leaves]
}
set sram_clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$primary_tag]

# via stacks from the M2 rails up to the M5 straps; a buffer draws up to
# 50 uA, which dropped 5.9 mV through the rail from a stack 5 um away, so
# each sits on the stack nearest its sram pin
set stacks {}
foreach wire [[$block findNet VDD] getSWires] {
  foreach shape [$wire getWires] {
    if {![$shape isVia]} {
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getBlockVia]
    }
    if {[[$via getBottomLayer] getName] eq "M2"} {
      lappend stacks [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
    }
  }
}

set index 0
foreach item $sram_clock_pins {
  lassign $item iterm net
  set key [[$iterm getInst] getName],[$net getName]
  if {[info exists sram_clock_nets($key)]} {
    $iterm connect $sram_clock_nets($key)
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set parent ""
  set distance 1e30
  foreach leaf [register_leaves $net] {
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] leaf_x leaf_y
        set span [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$span < $distance} {
          set distance $span
          set parent [[[$driver getInst] findITerm A] getNet]
        }
      }
    }
  }
  # a clock that reaches no register, such as the sensor's sclk, has no
  # tree, and the pin goes back on its own net
  if {$parent eq ""} {
    $iterm connect $net
    puts "[[$iterm getInst] getName] on [$net getName], which reaches no register"
    continue
  }
  set buffer [odb::dbInst_create $block $sram_clock_buffer sram_clock_buffer_$index]
  set leaf [odb::dbNet_create $block sram_clock_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  set stacks_by_span {}
  foreach stack $stacks {
    lassign $stack stack_x stack_y
    lappend stacks_by_span [list [expr {abs($stack_x - $x) + abs($stack_y - $y)}] $stack_x $stack_y]
  }
  set buffer_width [$sram_clock_buffer getWidth]
  set row_found 0
  foreach stack [lsort -real -index 0 $stacks_by_span] {
    lassign $stack span stack_x stack_y
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] > $stack_x || [$row_box xMax] < $stack_x || [$row_box dx] < $buffer_width} {
        continue
      }
      if {(abs([$row_box yMax] - $stack_y) <= 1 && $y < $stack_y) || (abs([$row_box yMin] - $stack_y) <= 1 && $y >= $stack_y)} {
        set row_found 1
        set site_width [[$row getSite] getWidth]
        set sites [expr {round(($stack_x - $buffer_width / 2.0 - [$row_box xMin]) / $site_width)}]
        set buffer_x [expr {[$row_box xMin] + $sites * $site_width}]
        set buffer_x [expr {max([$row_box xMin], min($buffer_x, [$row_box xMax] - $buffer_width))}]
        $buffer setOrient [$row getOrient]
        $buffer setLocation $buffer_x [$row_box yMin]
        break
      }
    }
    if {$row_found} {
      break
    }
  }
  if {!$row_found} {
    error "no row under a via stack for sram_clock_buffer_$index"
  }
  $buffer setPlacementStatus PLACED
  $iterm connect $leaf
  set sram_clock_nets($key) $leaf
  puts "[[$iterm getInst] getName] on [$net getName] through sram_clock_buffer_$index from [$parent getName]"
  incr index
}
leave_macros
join_fences
detailed_placement
global_connect

# port budgets follow the tree from here
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]
report_stage cts_tree

# a partition's port registers to the mean arrival of its registers
if {![array exists partition_clock_means]} {
  source $::env(FLOW_DIR)/port_clock.tcl
  join_fences
  detailed_placement
  estimate_parasitics -placement
  read_constraints
  set_propagated_clock [all_clocks]
  report_stage cts_ports
}

# a top's registers and the partitions' registers to one mean arrival; the
# reference register of the port budgets follows
if {[array exists partition_clock_means]} {
  source $::env(FLOW_DIR)/clock_alignment.tcl
  join_fences
  detailed_placement
  estimate_parasitics -placement
  read_constraints
  set_propagated_clock [all_clocks]
  report_stage cts_aligned
}

# setup, then hold at both corners; the hold margin covers the change from
# estimated to routed parasitics on the short scan paths, and global routing
# repairs again on its own wires. A margin of 15 ps took more than 7,700
# buffers in the lane, which has about 4,200 scan paths under 15 ps. Hold
# repair may use the kit's delay cells, which the platform's *xp* bars
# elsewhere: one of them does the work of three or four buffers at a port
# input, where the buffers crowded the switch's pins
repair_timing -setup -setup_margin 10
repair_hold 5
join_fences
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_design_area
check_clock_pins
write_db $build/7_cts.odb
