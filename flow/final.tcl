source $::env(FLOW_DIR)/load.tcl

read_db $build/9_eco.odb

# fill every gap in the rows; the fill cells carry only their M1 rails. The
# placer fills a gap with cells of the threshold voltage beside it, so every
# flavor that the cells use is offered
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers

# global_connect skips cells marked do-not-touch (the top's shim repeaters,
# ODB-0383), whose supply pins then stay off their nets; the mark is lifted
# around it
set untouched {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouched $inst
  }
}
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}
check_placement -verbose

# every supply pin on its net, fill included
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}

# Verilog gives nets and instances one namespace, and insert_buffer numbers
# both from one counter: the top's shim repeaters drive nets of their own
# names, which Icarus and Yosys refuse. Such a net takes a suffix
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# database, DEF and netlist before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# GDS from the kit's cell layouts and the partitions' own GDS; the
# fakeregfile srams have no layout in the kit and stay empty cells, and so
# does the sensor, a black box. The reader counts relative LEF paths from the
# DEF's folder, so the views' paths go in full
set cell_gds [lmap tag $vt_tags {string cat $platform_dir/gds/asap7sc7p5t_28_ $tag _220121a.gds}]
set empty_cells {fakeregfile_.*}
if {[info exists black_boxes]} {
  append empty_cells |[join $black_boxes |]
}
if {![info exists level_gds]} {
  set level_gds {}
}
exec $::env(PYTHON) $::env(FLOW_DIR)/stream_gds.py $build/final.def $build/final.gds \
  $platform_dir/KLayout/asap7.lyt $design $empty_cells \
  $tech_lef {*}$cell_lefs {*}$sram_lefs {*}[lmap lef $level_lefs {file normalize $lef}] -- {*}$cell_gds ++ {*}$level_gds \
  >@ stdout 2>@ stderr
exec $::env(PYTHON) $::env(FLOW_DIR)/layout_image.py $build/final.def $reports/final.png \
  $tech_lef {*}$cell_lefs {*}$sram_lefs {*}[lmap lef $level_lefs {file normalize $lef}]

# timing on extracted parasitics at both corners
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

# the port budgets' reference register is chosen when the constraints are
# read: before the scenes and the extraction, run r8's lane read hold -16.2 ps
# at FF on its shim inputs here, where the ECO stage and sign-off read +3.4 and
# +4.2 ps
read_constraints
set_propagated_clock [all_clocks]
report_stage final
report_design_area
