# flow/flat_timing.tcl up to its constraints (its first 98 lines), then:
report_check_types -max_slew -max_capacitance -violators -digits 1
