# units: ps and fF

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# test mode and scan enable are low in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the sensor clock is clk divided by 8 in a register; it is defined on the
# clock mux that follows the divider, because the tree builder cannot start
# a generated clock on the divider's own output
create_generated_clock -name sclk -source [get_ports clk] -divide_by 8 [get_pins *u_clock_mux_cell/Y]
set_clock_uncertainty -setup 30 [get_clocks sclk]
set_clock_uncertainty -hold 8 [get_clocks sclk]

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

# flexe shim
set shim_inputs [get_ports {shim*}]
set_input_delay {*}$outside -max 450 $shim_inputs
set_input_delay {*}$outside -min 0 $shim_inputs

# oducn framer
set_input_delay {*}$outside -max 500 [get_ports odu_mfs]
set_input_delay {*}$outside -min 0 [get_ports odu_mfs]
set framer_outputs [get_ports {odu_valid[*] odu_block[*]}]
set_output_delay {*}$outside -max 500 $framer_outputs
set_output_delay {*}$outside -min 0 $framer_outputs

# ahb-lite and interrupt; the bus releases hresetn after a rising edge of
# hclk, and the slave takes the pin itself to answer the first transfer
# after the reset, so it is timed as a bus input
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set_input_delay {*}$outside_bus -max 1100 $bus_inputs
set_input_delay {*}$outside_bus -min 0 $bus_inputs
set bus_outputs [get_ports {hreadyout hrdata[*] hresp irq}]
set_output_delay {*}$outside_bus -max 1100 $bus_outputs
set_output_delay {*}$outside_bus -min 0 $bus_outputs

# scan; chains 19 and 21 hold hclk registers
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 22} {incr chain} {
  if {$chain ni {19 21}} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
  }
}
set bus_scan_inputs [get_ports {scan_in[19] scan_in[21]}]
set bus_scan_outputs [get_ports {scan_out[19] scan_out[21]}]
set_input_delay {*}$outside -max 300 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 300 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs
set_input_delay {*}$outside_bus -max 750 $bus_scan_inputs
set_input_delay {*}$outside_bus -min 0 $bus_scan_inputs
set_output_delay {*}$outside_bus -max 750 $bus_scan_outputs
set_output_delay {*}$outside_bus -min 0 $bus_scan_outputs

# the core reset is an asynchronous outside pin, sampled by a reset
# synchronizer, so only its delay to the first stage is bounded
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hclk and clk are asynchronous; every crossing passes a synchronizer or a
# handshake that holds its data, so only its delay is bounded
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# the sequencer changes en, start and sel on the clk edge at which sclk falls,
# four clk cycles before the sclk edge that samples them and four after the
# one before, which an assertion in the sequencer checks. Every path through
# these pins starts at a clk register of the sequencer, so no -from is given:
# OpenSTA's path search finds no path for a clock -from joined with -through
# on the placed top, which times the same paths with this exception
set sensor_inputs [get_pins {u_sensor/en u_sensor/start u_sensor/sel}]
set_multicycle_path 4 -setup -start -through $sensor_inputs -to [get_clocks sclk]
set_multicycle_path 7 -hold -start -through $sensor_inputs -to [get_clocks sclk]

# the sequencer samples code and done at least three clk cycles after the
# sclk edge that launches them, which the testbench asserts. Only sclk
# launches from these pins, so again no -from is given
set sensor_outputs [get_pins {u_sensor/code[*] u_sensor/done}]
set_multicycle_path 3 -setup -end -through $sensor_outputs -to [get_clocks clk]
set_multicycle_path 2 -hold -end -through $sensor_outputs -to [get_clocks clk]
