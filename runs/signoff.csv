name,figure,value
lane,bench_blocks_per_cycle,16
lane,bench_steady_end_ns,99286
lane,bench_steady_start_ns,92889
lane,cell_area_um2,6159.85
lane,core_area_um2,14296.6
lane,die_area_um2,15351
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.004807
lane,period_ns,1
lane,power_mw,55.2843
lane,setup_slack_ns,0.003151
lane,synth_cells,33371
lane,timed_endpoints,32160
lane,wire_length_um,476212
switch,bench_blocks_per_cycle,16
switch,bench_steady_end_ns,99286
switch,bench_steady_start_ns,92889
switch,cell_area_um2,4242.75
switch,core_area_um2,8828.48
switch,die_area_um2,9658.96
switch,excepted_endpoints,0
switch,exceptions,2
switch,hold_slack_ns,0.004852
switch,period_ns,1
switch,power_mw,28.4697
switch,setup_slack_ns,0.012445
switch,synth_cells,24315
switch,timed_endpoints,18938
switch,wire_length_um,366344
top,bench_blocks_per_cycle,16
top,bench_steady_end_ns,99286
top,bench_steady_start_ns,92889
top,cell_area_um2,3216.99
top,core_area_um2,115165
top,die_area_um2,118206
top,excepted_endpoints,262
top,exceptions,19
top,hold_slack_ns,0.005057
top,max_delays_ns,1
top,multicycles,16
top,period_ns,1
top,power_mw,266.174
top,setup_slack_ns,0.03473
top,synth_cells,9852
top,timed_endpoints,16463
top,wire_length_um,622860
