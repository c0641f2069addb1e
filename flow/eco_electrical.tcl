source $::env(FLOW_DIR)/load.tcl

# slew and capacitance at one corner, in a session of its own. With the slow
# and the fast corner in one session, the fast scene read 298.2 ps at the
# lane's scan-enable pin of g_instance[0].g_bank[2].u_queue.ahead[2]_reg in
# run r8, where the fast corner alone (and sign-off) read 328.3 ps against
# 320 ps
read_db $build/9_eco.odb
set ::clock_tree_built 1
read_sdc [lindex $sdc_files 0]
read_spef $build/9_eco.spef
set_propagated_clock [all_clocks]
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_$::env(ECO_ROUND)_$corner.rpt
