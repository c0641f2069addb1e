# units: ps and fF

# clocks; in test mode the clock mux hands clk to the sensor, and each chain
# stays on one clock
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# test mode and scan enable are high while the chains shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation; the sensor's figures are typical only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fom_tvsensor]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fom_tvsensor]

# the partitions' timing views hold one arc from the clock to each output,
# the latest (write_timing_model writes no early arc): in run r7 the
# switch's view gave req_instance[5] 307.3 ps at SS, where the earliest path
# took 292.5 ps underated, 5% less (flat timing, hold -7.0 ps to
# g_station[1].u_request_station where the top alone read +6.3 ps). Their
# early derate is 0.95 x 0.95, so that hold on their outputs keeps that 5%.
# Flat timing reads the partitions' netlists, in which the views' cells are
# absent
set partition_views [get_lib_cells -quiet {*/fom_lane */fom_switch}]
if {[llength $partition_views]} {
  set_timing_derate -early 0.90 -cell_delay $partition_views
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source flow/sdc/clock_arrival.tcl
set outside [at_mean_arrival clk]
set outside_bus [at_mean_arrival hclk]

# every port at 30% of the shift period, on the clock of its logic; in test
# mode the resets drive the registers directly
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready scan_in[19] scan_in[21]}]
set_input_delay {*}$outside_bus -max 3000 $bus_inputs
set_input_delay {*}$outside_bus -min 0 $bus_inputs
set bus_outputs [get_ports {hreadyout hrdata[*] hresp irq scan_out[19] scan_out[21]}]
set_output_delay {*}$outside_bus -max 3000 $bus_outputs
set_output_delay {*}$outside_bus -min 0 $bus_outputs
set core_inputs [get_ports {shim* odu_mfs rst_n test_mode scan_en}]
set core_outputs [get_ports {odu_valid[*] odu_block[*]}]
for {set chain 0} {$chain < 22} {incr chain} {
  if {$chain ni {19 21}} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
  }
}
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# the first stage of the core reset synchronizer samples rst_n
# asynchronously in every mode, so it has no hold check; its setup check at
# the port's delay stays as the bound. Through the test bypass rst_n drives
# the registers as a clocked input and keeps both checks, and hresetn, a bus
# input synchronous to hclk, keeps both everywhere
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_core_reset_sync.stage1_reg/D]

# the clocks stay asynchronous in shift; the chains do not cross
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
