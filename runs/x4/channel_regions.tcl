# run x4: cut the capacity of the lower layers in the channels C_S and C_H
# (horizontal, X_HLAYERS) and V1 and V2 (vertical, X_VLAYERS) by X_ADJ, so
# that the shim bundles must take the upper layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cx1 [expr {[$core xMin] / double($dbu)}]; set cy1 [expr {[$core yMin] / double($dbu)}]
set cx2 [expr {[$core xMax] / double($dbu)}]; set cy2 [expr {[$core yMax] / double($dbu)}]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fom_lane"} {
    set box [$inst getBBox]
    lappend lanes [list [$inst getName] {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$v / double($dbu)}}]]
  }
}
set row_y [tcl::mathfunc::min {*}[lmap l $lanes {lindex $l 2}]]
set south [lsort -real -index 1 [lmap l $lanes {expr {[lindex $l 2] == $row_y ? $l : [continue]}}]]
set north_y [tcl::mathfunc::min {*}[lmap l $lanes {expr {[lindex $l 2] > $row_y ? [lindex $l 2] : [continue]}}]]
lassign [lindex $south 0] - w_x1 w_y1 w_x2 w_y2
lassign [lindex $south 1] - m_x1 m_y1 m_x2 m_y2
lassign [lindex $south 2] - e_x1 e_y1 e_x2 e_y2
set adj $::env(X_ADJ)
set regions [list \
  C_S [list $cx1 $cy1 $e_x1 $row_y] H \
  C_H [list $cx1 $w_y2 $m_x1 $north_y] H \
  V1 [list $w_x2 $row_y $m_x1 $w_y2] V \
  V2 [list $m_x2 $row_y $e_x1 $e_y2] V]
foreach {name box dir} $regions {
  set layers [expr {$dir eq "H" ? $::env(X_HLAYERS) : $::env(X_VLAYERS)}]
  foreach layer $layers {
    puts "region $name $box $layer $adj"
    set_global_routing_region_adjustment [lmap v $box {format %.3f $v}] -layer $layer -adjustment $adj
  }
}
