source $::env(FLOW_DIR)/load.tcl

# one detailed route of the ECO stage (eco.tcl) on the placed database of its
# round, with the wires of the nets on the cells of the pins in
# ECO_ACCESS_PINS taken up first (pins for which an earlier attempt found no
# access point, DRT-1231). Writes 9_eco.odb, and its outcome to
# eco_status.txt: routed, or access followed by the pins of a new DRT-1231
set round $::env(ECO_ROUND)
read_db $build/9_eco_placed.odb
set block [ord::get_db_block]
proc outcome {words} {
  global build
  set file [open $build/eco_status.txt w]
  puts $file $words
  close $file
}

set taken {}
# split on blanks, not read as a list: the database's names keep the
# backslashes of escaped brackets (u_read.select\[147\]_reg/SE in run r7)
foreach pin [regexp -all -inline {\S+} $::env(ECO_ACCESS_PINS)] {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco round $round: the router named pin $pin, which the database does not hold"
  }
  foreach other [[$iterm getInst] getITerms] {
    set net [$other getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend taken [$net getName]
    }
  }
}
puts "eco round $round: the wires of [llength $taken] nets on the cells of [llength [regexp -all -inline {\S+} $::env(ECO_ACCESS_PINS)]] pins taken up"

# the signal layers of the flow's detailed route: the top's route-layer
# script opens M8 to the global router at no capacity, and run r5's top ECO,
# routed with it, put one net on M8
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 4 -droute_end_iter 64 -verbose 1
} message]
set log [utl::teeStringEnd]
if {$failed} {
  set pins [lsort -unique [lmap {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {set pin}]]
  if {![llength $pins]} {
    error "eco round $round: $message"
  }
  outcome [concat access $pins]
  exit
}
set violations [drt::detailed_route_num_drvs]
puts "eco round $round: $violations routing violations"
if {$violations} {
  write_db $build/9_eco_failed.odb
  error "$violations routing violations remain after the repair of round $round"
}
if {[check_antennas -report_file $reports/eco_antennas.rpt]} {
  error "antenna violations after the repair of round $round"
}
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
if {$open} {
  error "eco round $round: $open nets without wires after the detailed route"
}
report_design_area
write_db $build/9_eco.odb
outcome routed
