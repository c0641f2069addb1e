# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# cell rails in the channels and the T regions, M5 straps, and the M8 and M9
# mesh; the M9 straps are the top's supply pins. The mesh straps are 1.8 um
# wide, under the deck's 2 um limit, with 1.2 um between the nets, above the
# 1 um that long wide wires need, so each net covers 30% of both layers.
# Vias between straps above M6 need a wider cut pitch than pdngen's default
# to meet the via spacing rules. The vias from M5 to M8 keep two rows, so
# that their M6 and M7 landings in the channels stay short.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: M7 straps across their M6 supply pins, joined to the M8 mesh.
# The straps take a tenth of the M7 tracks over a partition. A VSS and VDD
# pair straddles the partition's middle, because sign-off's drop analysis
# draws a partition's whole current from the middle of each supply pin: in
# run r3 the nearest straps lay 3.0 um (VDD) and 4.4 um (VSS) off it, and the
# M6 between, at 1.3 ohm a micron, accounts for about 10 of the 13.3 mV
# read at lane2 on VDD.
#
# The core's M5 straps stop short of each partition: ending 0.1 um off a
# partition's edge, they shorted or crowded the wires that leave its M5 pins
# (86 violations left after eight passes of the detailed router, every one
# at a lane's north edge). The grid's halo is 0.1 um under the rows' halo,
# because the rows stop on the row grid up to 0.27 um inside theirs: at the
# rows' own halo the last rail under the switch lay 0.03 um from the cut, got
# no via stack and was fed over 54 um of M1 and M2 (VSS 6.1% at a clock
# buffer in C_H, run r3)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach master {fom_lane fom_switch} {
  set width [expr {[[[ord::get_db] findMaster $master] getWidth] / double($dbu)}]
  define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE \
    -halo [lrepeat 4 [expr {$macro_halo - 0.1}]]
  add_pdn_stripe -grid $master -layer M7 -width 0.544 -spacing 0.896 -pitch 10.0 \
    -offset [expr {fmod($width / 2 - 0.72, 10.0)}]
  add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $master -layers {M7 M8} -cut_pitch {0.078 0.078}
}

# sensor: one M7 strap over each supply pin and its own pair of M8 straps,
# VDD over the pin row and VSS just above it. Its 1.7 mA drops 1.3 mV in a
# micron of M7, so each pin meets M8 within 2 um. The core's M8 straps stop
# 1 um beyond the halo, and with a 2 um halo those ends fall between two M9
# straps on both sides: at 1.2 um the east ends lay 0.04 um over an M9
# strap, where pdngen put vias of one cut column (V8.AUX.1). The stack from a
# pin to its M7 strap lands on M6 across the pin's full 1.2 um height unless
# its rows are capped, and the kit allows M6 at most 640 nm across (M6.W.2):
# eight rows of cuts at the 78 nm pitch give a 600 nm landing, 48 cuts a pin.
define_pdn_grid -name sensor -macro -cells fom_tvsensor -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 0.896 -pitch 24.0 -offset 1.18 -starts_with POWER
add_pdn_stripe -grid sensor -layer M8 -width 1.2 -spacing 1.0 -pitch 18.0 -offset 0.0 -starts_with POWER
add_pdn_connect -grid sensor -layers {M5 M7} -cut_pitch {0.078 0.078} -max_rows 8
add_pdn_connect -grid sensor -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# an M7 strap over a partition that crosses none of its M6 supply pins
# carries no current. The one 0.6 um inside lane1's east edge took the last
# M7 tracks there, so that wires crossing the lane on M7 had no way down to
# M6 outside it, and the detailed router left 5 shorts against the lane. Such
# straps go, with the vias from M8 onto them.
#
# pdngen stretches the other straps to the M8 strap that straddles the
# partition's edge, where their via arrays overlapped those of the channel's
# M5 straps off the cut grid (V7.S.1-2-3, run r3). They are cut back to the
# outline, and join M8 over the partition only.
set block [ord::get_db_block]
set removed 0
set clipped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fom_lane fom_switch}} {
    continue
  }
  set outline [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set pins [$iterm getBBox]
      lappend pin_x [$pins xMin] [$pins xMax]
    }
  }
  if {![llength $pin_x]} {
    error "[$inst getName] has no supply pins"
  }
  set pin_x_min [tcl::mathfunc::min {*}$pin_x]
  set pin_x_max [tcl::mathfunc::max {*}$pin_x]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set straps {}
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} {
          continue
        }
        if {[$shape xMin] >= [$outline xMin] && [$shape xMax] <= [$outline xMax]
            && [$shape yMin] < [$outline yMax] && [$shape yMax] > [$outline yMin]} {
          lappend straps $shape
        }
      }
      foreach strap $straps {
        set x1 [$strap xMin]
        set y1 [$strap yMin]
        set x2 [$strap xMax]
        set y2 [$strap yMax]
        set unused [expr {$x2 < $pin_x_min || $x1 > $pin_x_max}]
        foreach shape [$swire getWires] {
          if {![$shape isVia] || [$shape xMin] != $x1 || [$shape xMax] != $x2
              || [$shape yMin] < $y1 || [$shape yMax] > $y2} {
            continue
          }
          set middle [expr {([$shape yMin] + [$shape yMax]) / 2}]
          if {$unused || $middle < [$outline yMin] || $middle > [$outline yMax]} {
            odb::dbSBox_destroy $shape
          }
        }
        if {$unused} {
          incr removed
        } elseif {$y1 < [$outline yMin] || $y2 > [$outline yMax]} {
          odb::dbSBox_create $swire [$strap getTechLayer] $x1 [expr {max($y1, [$outline yMin])}] \
            $x2 [expr {min($y2, [$outline yMax])}] STRIPE
          incr clipped
        } else {
          continue
        }
        odb::dbSBox_destroy $strap
      }
    }
  }
}
puts "partition M7 straps without a supply pin under them removed: $removed, cut back to the outline: $clipped"

# no grid shape below M6 over a partition: run r3 took M5 straps through the
# east edges of lanes 0 and 1, where the lanes' views then left the outline
# open, and joined VDD to wires inside both lanes
set inside 0
set partitions [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] in {fom_lane fom_switch} ? [$inst getBBox] : [continue]}
}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] >= 6} {
        continue
      }
      foreach outline $partitions {
        if {[$shape xMin] < [$outline xMax] && [$shape xMax] > [$outline xMin]
            && [$shape yMin] < [$outline yMax] && [$shape yMax] > [$outline yMin]} {
          puts [format "%s %s shape over a partition from (%.3f, %.3f) to (%.3f, %.3f)" $net_name [$layer getName] \
            {*}[lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {expr {double($value) / $dbu}}]]
          incr inside
        }
      }
    }
  }
}
if {$inside} {
  error "$inside grid shapes below M6 lie over a partition"
}

# every point of a rail within one M5 strap pitch of a via stack
set reach [expr {round(5.4 * $dbu)}]
set weak 0
foreach net_name {VDD VSS} {
  array unset rails
  array unset stacks
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      set middle [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "M2"} {
          lappend stacks($middle) [expr {([$shape xMin] + [$shape xMax]) / 2}]
        }
      } elseif {[[$shape getTechLayer] getName] eq "M2"} {
        lappend rails($middle) [list [$shape xMin] [$shape xMax]]
      }
    }
  }
  foreach y [array names rails] {
    set feeds [expr {[info exists stacks($y)] ? [lsort -integer $stacks($y)] : {}}]
    foreach rail $rails($y) {
      lassign $rail x1 x2
      set points [lmap x $feeds {expr {$x >= $x1 && $x <= $x2 ? $x : [continue]}}]
      if {![llength $points]} {
        set gap [expr {$x2 - $x1}]
      } else {
        set gap [expr {max([lindex $points 0] - $x1, $x2 - [lindex $points end])}]
        foreach left [lrange $points 0 end-1] right [lrange $points 1 end] {
          set gap [expr {max($gap, ($right - $left) / 2)}]
        }
      }
      if {$gap > $reach} {
        puts [format "%s rail at y %.3f from x %.2f to %.2f: a point lies %.2f um from its nearest via stack" \
          $net_name [expr {double($y) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($gap) / $dbu}]]
        incr weak
      }
    }
  }
}
if {$weak} {
  error "$weak rails have points more than 5.4 um from a via stack"
}
