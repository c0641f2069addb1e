source $::env(FLOW_DIR)/load.tcl

read_db $build/2_floorplan.odb
source $::env(FLOW_DIR)/$pdn_script

# The kit asks 25 nm of M3 in front of an edge of 36 nm or less where the
# edge across is longer (M3.S.2). The stacks from the M2 rails to the M5
# straps land on M3 across the strap's width but only 28 nm (M2 to M3) and
# 34 nm (M3 to M4) high, and the router keeps a signal wire on the next
# track 18 nm off such a side, the spacing of two long edges. Each landing
# is drawn 40 nm high on its net, so that its sides are long edges too. The
# router also keeps a wire's 18 nm end 18 nm from the landing's top and
# bottom edges, where the kit asks 25 nm (M3.S.2), so an M3 routing
# obstruction 7 nm higher than the landing on each side holds wire ends off.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set landing_height [expr {round(0.040 * $dbu)}]
set landing_m3 [[ord::get_db_tech] findLayer M3]
set landing_keepout [expr {round(0.007 * $dbu)}]
set landings 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    # one landing a stack: the union of its vias' M3 across, 40 nm high
    set spans [dict create]
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M3" || [$box getDY] >= $landing_height} {
          continue
        }
        set key [list $x [expr {$y + ([$box yMin] + [$box yMax]) / 2}]]
        set span [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
        if {[dict exists $spans $key]} {
          lassign [dict get $spans $key] west east
          set span [list [expr {min($west, [lindex $span 0])}] [expr {max($east, [lindex $span 1])}]]
        }
        dict set spans $key $span
      }
    }
    dict for {key span} $spans {
      set middle [lindex $key 1]
      odb::dbSBox_create $swire $landing_m3 [lindex $span 0] [expr {$middle - $landing_height / 2}] \
        [lindex $span 1] [expr {$middle + $landing_height / 2}] STRIPE
      odb::dbObstruction_create $block $landing_m3 [lindex $span 0] [expr {$middle - $landing_height / 2 - $landing_keepout}] \
        [lindex $span 1] [expr {$middle + $landing_height / 2 + $landing_keepout}]
      incr landings
    }
  }
}
puts "M3 landings of the supply grid drawn [expr {$landing_height / double($dbu) * 1000}] nm high, with obstructions\
  [expr {$landing_keepout / double($dbu) * 1000}] nm beyond: $landings"

# every supply pin on its net, and each net a connected grid
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}
check_power_grid -net VDD -error_file $reports/grid_VDD.rpt
check_power_grid -net VSS -error_file $reports/grid_VSS.rpt

write_db $build/3_pdn.odb
