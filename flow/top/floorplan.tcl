set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set sensor_master [[$block findInst u_sensor] getMaster]
set sensor_width [expr {[$sensor_master getWidth] / double($dbu)}]
set sensor_height [expr {[$sensor_master getHeight] / double($dbu)}]

# south row: lane0 one channel east of lane1 so that its bus rises past
# lane1 into T1, then lanes 3 and 2 across channels V1 and V2; C_S below.
# Lane 3 takes the middle because its inputs arrive in C_H: they turn south
# in V1, and the middle lane's bus then crosses C_H with no bundle beside it.
set south_y [expr {$core_lly + $channel}]
set x [expr {$core_llx + $west_strip + $channel}]
foreach name {u_lane0 u_lane3 u_lane2} {
  place_macro -macro_name $name -location [list $x $south_y] -orientation R0
  set x [expr {$x + $lane_width + $channel}]
}

# north row above channel C_H: lane1 beside the west strip, then the switch
# east of the sensor's keep-out
set north_y [expr {$south_y + $lane_height + $channel_middle}]
set lane1_x [expr {$core_llx + $west_strip}]
place_macro -macro_name u_lane1 -location [list $lane1_x $north_y] -orientation R0

set sensor_x [expr {[lindex $sensor_center 0] * $die_width - $sensor_width / 2}]
set sensor_y [expr {[lindex $sensor_center 1] * $die_height - $sensor_height / 2}]
place_macro -macro_name u_sensor -location [list $sensor_x $sensor_y] -orientation R0
set switch_x [expr {$core_llx + ceil(($sensor_x + $sensor_width + $sensor_keepout - $core_llx) / $site_width) * $site_width}]
place_macro -macro_name u_switch -location [list $switch_x $north_y] -orientation R0

# the plan's rows must fit the die, and the sensor must sit in T1
if {$north_y + max($lane_height, $switch_height) > $core_ury} {
  error "the north row ends above the core"
}
if {$x - $channel > $core_urx + $site_width || $switch_x + $switch_width > $core_urx} {
  error "a row ends east of the core"
}
if {$sensor_x - $sensor_keepout < $lane1_x + $lane_width || $sensor_y - $sensor_keepout < $north_y} {
  error "the sensor's keep-out reaches lane1 or channel C_H"
}

# sensor keep-out for cells, as a halo that also cuts the rows and so keeps
# taps out, and no routing over it below M6; the pin band on its south edge
# stays open for the pins' wires
set sensor_inst [$block findInst u_sensor]
set sensor [$sensor_inst getBBox]
set keepout [expr {round($sensor_keepout * $dbu)}]
odb::dbBox_create $sensor_inst $keepout $keepout $keepout $keepout
odb::dbBlockage_create $block [expr {[$sensor xMin] - $keepout}] [expr {[$sensor yMin] - $keepout}] \
  [expr {[$sensor xMax] + $keepout}] [expr {[$sensor yMax] + $keepout}]
set pin_band [expr {round(1.4 * $dbu)}]
foreach layer $sensor_blocked_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$sensor xMin] [expr {[$sensor yMin] + $pin_band}] [$sensor xMax] [$sensor yMax]
}

# each partition's halo, the ring where no row lies, goes on the instance,
# so that the placers keep cells out of it. Blockages over the ring stopped
# the global placer (GPL-0305): it counts every blockage as fixed area in
# each fence, and the fence north of the sensor came to -42% utilization.
# Lane 1's halo reaches $station_edge_gap east of its edge (see the
# settings). The stations' fences in T1 still begin at that edge: a fence
# edge in the middle of the rows stopped the detailed placer in run r9
# (DPL-0017).
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fom_lane fom_switch}} {
    set east [expr {[$inst getName] eq "u_lane1" ? round(max($macro_halo, $station_edge_gap) * $dbu) : $halo}]
    odb::dbBox_create $inst $halo $halo $east $halo
  }
}

# outlines and pin spans in um, found on the placed instances
proc outline {name} {
  global block dbu
  set box [[$block findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

proc pin_span {name pins} {
  global block dbu
  set span {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getName] ni $pins} {
      continue
    }
    set box [$iterm getBBox]
    if {$span eq {}} {
      set span [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set span [list [expr {min([lindex $span 0], [$box xMin])}] [expr {min([lindex $span 1], [$box yMin])}] \
      [expr {max([lindex $span 2], [$box xMax])}] [expr {max([lindex $span 3], [$box yMax])}]]
  }
  if {$span eq {}} {
    error "$name has none of the pins [lindex $pins 0] ..."
  }
  return [lmap value $span {expr {$value / double($dbu)}}]
}

proc read_bus {lane} {
  for {set bit [expr {264 * $lane}]} {$bit < 264 * ($lane + 1)} {incr bit} {
    lappend names "rd_block\[$bit\]"
  }
  return $names
}

lassign [outline u_lane1] lane1_x1 lane1_y1 lane1_x2 lane1_y2
lassign [outline u_lane2] lane2_x1 lane2_y1 lane2_x2 lane2_y2
lassign [outline u_switch] switch_x1 switch_y1 switch_x2 switch_y2

# station fences: T1 is split at the switch's read pins of lane 1, and lane
# 2's stations take the band of T2 up to a channel above its switch pins.
# Lane 3's stations need none, as only C_H lies between its bus pins and the
# switch; the placer diverged on a fence in that channel (GPL-0307).
set split_y [lindex [pin_span u_switch [read_bus 1]] 1]
set lane2_y [expr {[lindex [pin_span u_switch [read_bus 2]] 3] + $channel}]
set fences [list \
  0 [list $lane1_x2 $lane1_y1 $switch_x1 $split_y] \
  1 [list $lane1_x2 $split_y $switch_x1 $core_ury] \
  2 [list $switch_x2 $lane2_y2 $core_urx $lane2_y]]
foreach {lane area} $fences {
  set region [odb::dbRegion_create $block station$lane]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $area {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region station$lane]
  set prefix [format $station_prefix $lane]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no instance of the stations of lane $lane"
  }
  puts "stations of lane $lane: $members instances in [lmap value $area {format %.2f $value}]"
}
