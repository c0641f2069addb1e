source $::env(FLOW_DIR)/load.tcl

read_db $build/8_groute.odb
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 4 -droute_end_iter 64 -verbose 1

set violations [drt::detailed_route_num_drvs]
puts "route_drc_violations $violations"
if {$violations} {
  # the nets of the violations are routed again in a session of their own
  # (route_retry.tcl): a detailed route run again in one session left 277
  # shorts on the lane in run r5 (see eco.tcl)
  write_db $build/9_route_failed.odb
  set file [open $reports/route_drc.rpt]
  set nets [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read $file]] {set name}]]
  close $file
  if {![llength $nets]} {
    error "$violations routing violations remain, and the report names no net"
  }
  puts "route: $violations violations on [llength $nets] nets: [lrange $nets 0 19]"
  # a detailed route on a routed database can stop on a pin without access
  # point (DRT-1231; on the lane's routed database of run r7 at
  # u_read.select\[147\]_reg/SE): the wires on that pin's cell are then
  # taken up too, and a new session routes again, four times at most
  set ::env(ROUTE_RETRY_NETS) [join $nets]
  set pins {}
  for {set attempt 1} {1} {incr attempt} {
    set ::env(ROUTE_ACCESS_PINS) [join $pins]
    file delete $build/route_status.txt
    exec [info nameofexecutable] -no_init -exit $::env(FLOW_DIR)/route_retry.tcl >@ stdout 2>@ stderr
    set file [open $build/route_status.txt]
    set outcome [string trim [read $file]]
    close $file
    if {[lindex $outcome 0] eq "routed"} {
      exit
    }
    if {[lindex $outcome 0] ne "access" || $attempt >= 4} {
      error "route retry $attempt: $outcome"
    }
    set pins [lsort -unique [concat $pins [lrange $outcome 1 end]]]
    puts "route retry $attempt: DRT-1231 at [join [lrange $outcome 1 end] {, }], routing again"
  }
}

if {[check_antennas -report_file $reports/route_antennas.rpt]} {
  error "antenna violations after routing"
}
write_db $build/9_route.odb
