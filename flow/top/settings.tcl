set design fom_top

# synthesis; the partitions and the sensor are black boxes
set clock_period_ps 1000
set rtl_blackboxes {fom_lane fom_switch fom_tvsensor}
set synth_area_libs {views/fom_tvsensor_SS.lib}

# views beside the kit's: the sensor's and the placed partitions'
set level_lefs [list views/fom_tvsensor.lef $build_root/lane/views/fom_lane.lef $build_root/switch/views/fom_switch.lef]
foreach name $corners {
  set level_libs($name) [list views/fom_tvsensor_$name.lib $build_root/lane/views/fom_lane_$name.lib $build_root/switch/views/fom_switch_$name.lib]
}

# the mean clock arrival at the registers inside each partition, which the
# top's tree allows for at their clock pins
foreach name {lane switch} {
  set partition_clock_means(fom_$name) $build_root/$name/views/fom_${name}_SS.clocks
}

# the partitions' layouts join the top's GDS; the sensor has none
set level_gds [list $build_root/lane/final.gds $build_root/switch/final.gds]
set black_boxes {fom_tvsensor}

# constraints by mode; the first mode drives the flow
set sdc_files [list flow/sdc/top_func.sdc flow/sdc/top_shift.sdc]

# floorplan: the die follows the partitions' outlines and the channels
set outline_script top/outline.tcl
set core_margin 2.16
set min_layer M2
set max_layer M7
set pin_layer_horizontal {M4 M6}
set pin_layer_vertical {M5 M7}
set supply_pin_layer M9
# channels of 40 rows and 200 sites keep the plan's 12 um limit after the
# core is rounded up to whole rows; lane1 stands 16 rows in from the west
# edge, so that the input buffers of its shim ports sit beside its pins
set channel 10.8
set west_strip 4.32

# C_H is 44 rows (11.88 um). West of lane 1's east edge it carries lane 3's
# input bundle and the jog of lane 0's bus pins that lie under lane 1, and
# at 40 rows nets from its west end were routed round lane 0 through C_S.
set channel_middle 11.88

set macro_halo 1.0
set macro_orientations {R0 MX MY}

# sensor at 40% of the width and 60% of the height, with a keep-out for cells
# and no routing over it below M6
set sensor_center {0.40 0.60}
set sensor_keepout 4.0
set sensor_blocked_layers {M1 M2 M3 M4 M5}

# pins by edge, as fractions of the edge from its south or west end: the
# shim ports of lanes 0 and 1 face their input pins, those of lane 2 open
# into C_S and those of lane 3 into C_H; the framer and the bus face T2
set pin_regions {
  left 0.00 0.12 {shim4_* shim5_*}
  left 0.18 0.40 {shim0_* shim1_*}
  left 0.42 0.52 {shim6_* shim7_*}
  left 0.62 0.90 {shim2_* shim3_*}
  right 0.55 0.95 {odu_*}
  top 0.50 0.95 {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready hreadyout hrdata[*] hresp irq}
  bottom 0.00 1.00 {rst_n test_mode scan_*}
}

# the clock port at the mouth of channel V1, from which the trunk rises to
# C_H between the partitions' clock pins
lappend pin_regions bottom 0.350 0.358 {clk}

# request and read stations of lanes 0 and 1 in fences in T1, those of lane
# 2 in T2, each between the lane's bus pins and the switch
set station_prefix {g_station\[%d\].}

# No cell stands within 3.24 um (60 sites) of lane 1's east edge: the
# lane's halo reaches that far on its east side. In
# runs r6 and r8 the stations' cells stood against the lane's 1 um halo,
# and the read buses of lane 0 rose beside the lane to them: with the M3
# and M5 tracks of the 1 um strip taken, the detailed router ran nets up M7
# over the lane and came down to M6 at tracks 0.04 to 0.25 um inside its
# edge, where the lane's abstract obstructs M6 (r8: 4 shorts left after 64
# iterations and a retry). A V6 via on M7's first track outside the edge
# (0.024 um out) reaches 0.003 um into the obstruction too.
set station_edge_gap 3.24

# power grid
set pdn_script pdn_top.tcl

# repeaters along the channels of the shim inputs of lanes 2 and 3, and on
# the framer outputs from the switch to the east edge. At SS a BUFx12f drives
# a stage's 15 fF in 24 ps, where a BUFx6f took 28 ps
set shim_repeater BUFx12f_ASAP7_75t_SL
set repeater_script top/repeaters.tcl

# the congestion estimate keeps M7 over the partitions
set route_layers_script top/route_layers.tcl

# the router places the most critical nets by their layers' resistance. In
# run r4 it took the shim stages of lane 2 along C_S on M2, at 46 ohm/um,
# where M6 has 12
set global_route_arguments {-resistance_aware -critical_nets_percentage 5}

# clock trees: an own trunk for clk through the channels, one of fast
# buffers for the partitions' pins and one beside it for the clock gates and
# the taps of the top's registers in clusters of the radius, which the tree
# builder balances below
set tree_script top/clock_tree.tcl
set partition_trunk_flavour SL
set partition_pitch 80.0

# lane 2's shim inputs cross the die in about 300 ps against the 250 ps of the
# lane's budget. C_S cannot hold the whole bundle on M4 and M6, so part of it
# runs on M2, and the lane's view leaves out about 50 ps that flat timing
# finds inside the lane: its port buffer's delay under the slew of the top's
# last stage, and the variation on the top's share of the tree. Run r9's flat
# timing missed setup by 39.3 ps there at SS, with 224 ps to spare on lane 2's
# outputs, so its registers are aligned 80 ps after the top's
set partition_clock_offsets {u_lane2 80.0}
set trunk_pitch 60.0
set tap_radius 60.0
set sensor_clock_cells {u_sensor_sequencer.divider* u_sensor_sequencer.u_sclk_mux.*}
set sensor_clock_mux u_sensor_sequencer.u_sclk_mux.u_clock_mux_cell

# slew repair after legalization
set place_repair_script top/place_repair.tcl

# placement and scan: the top's own registers take the last two chains.
# They run through columns, because by rows a hop from T1 to T2 crosses the
# switch, over which the top has no horizontal layer; at 5.4 um a column
# gave the shortest chains on the placed stations.
set place_density 0.60
set scan_chain_clocks {clk hclk}
set scan_chain_ports {20 21}
set scan_column_width 5.4
set port_buffer BUFx4_ASAP7_75t_L
set case_analysis_ports {scan_en 0 test_mode 0}

