# the slow and the fast corner in one session; the srams have a typical view
# only, which both corners share. The fast libraries lack a few arcs of the
# slow ones (STA-1111), which affects no cell that the flow uses. A level's
# own views join their corner too: a scene without them crashed the slew check
suppress_message STA 1111
foreach lib [concat $corner_libs(FF) $level_libs(FF)] {
  read_liberty $lib
}

# the functional constraints with the scan enable left free, so that repair
# also sees the shift paths into the scan inputs; sign-off times each mode
# apart with the enable held. The top's test mode stays held: left free, the
# reset ports' 1 ns bound reached every register through the synchronizers'
# test bypass
proc read_constraints {} {
  global sdc_files
  read_sdc [lindex $sdc_files 0]
  unset_case_analysis [get_ports scan_en]
}
read_constraints
set scenes {SS FF}
foreach name $scenes {
  define_scene $name -mode default -liberty [concat $corner_libs($name) $sram_libs $level_libs($name)]
}

# timing, electrical checks and cell figures of a stage, one file each
proc report_stage {stage} {
  global reports scenes
  set summary [open $reports/${stage}_summary.txt w]
  foreach scene $scenes {
    foreach {side check} {max setup min hold} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts $summary "${check}_wns_ps $scene [format %.1f $slack]"
      puts $summary "${check}_tns_ps $scene [format %.1f $tns]"
    }
  }
  report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_clock_skew > $reports/${stage}_clock.rpt
  report_clock_latency >> $reports/${stage}_clock.rpt

  # cells without taps and fill; the share of slvt cells among them
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  puts $summary "cells $cells"
  puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
  puts $summary "utilization_pct [format %.1f [expr {100.0 * $area / $core_area}]]"
  close $summary
  puts [exec cat $reports/${stage}_summary.txt]
}

# hold repair with the kit's delay cells, which the platform's *xp* bars
# elsewhere. A partition's input ports keep their nets free of delay cells:
# such a cell's delay follows the slew of the top's driver, which the
# partition's timing views do not carry. In run r7 a HB4xp67 between lane 2's
# shim input and its port buffer took 122 ps in the lane alone and 188 ps
# behind the top's repeaters in flat timing at SS (setup -34.3 ps). Held, the
# port net leaves the delay to the cells behind the port buffer, whose input
# the buffer shields
proc repair_hold {margin args} {
  set held {}
  if {![array exists ::partition_clock_means]} {
    foreach bterm [[ord::get_db_block] getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
      }
      $net setDoNotTouch 1
      lappend held $net
    }
    puts "hold repair: [llength $held] input port nets held"
  }
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use $delay_cells
  foreach net $held {
    $net setDoNotTouch 0
  }
}
