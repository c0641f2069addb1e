source $::env(FLOW_DIR)/load.tcl

# the routed database repaired on its own extracted wires in rounds: slew and
# capacitance, setup, then hold at both corners, each round on the extraction
# of the last round's routes, until a round's extraction shows no miss or the
# fourth round has run. Each round repairs the timing before it splits nets
# or clock leaves, and run r7's lane needed three rounds of timing repair.
# Each step runs in an OpenROAD session of its own
# (eco_repair.tcl, eco_route.tcl): extraction rewrites every wire in memory
# and drops the router's patches, after which the detailed router saw a
# million violations, and a detailed route that stopped on DRT-1231 and was
# run again in the same session left 277 shorts on the lane in run r5
set rounds 4
set attempts 4
proc session {script {environment {}}} {
  foreach {name value} $environment {
    set ::env($name) $value
  }
  exec [info nameofexecutable] -no_init -exit $::env(FLOW_DIR)/$script >@ stdout 2>@ stderr
}
proc extract {database spef} {
  global build
  set script [string map [list DATABASE $database SPEF $spef] {
    source $::env(FLOW_DIR)/load.tcl
    read_db DATABASE
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef SPEF
  }]
  file delete $spef
  exec [info nameofexecutable] -no_init -exit /dev/stdin << $script >@ stdout 2>@ stderr
}
proc status {} {
  global build
  set file [open $build/eco_status.txt]
  set words [string trim [read $file]]
  close $file
  return $words
}

# a net named like an instance (the top's repeaters drive such nets) lost its
# extracted parasitics when read back, so that run r5's top saw 2.3 fF where
# sign-off saw 18 fF on each shim stage; such a net takes a suffix here, as
# in the final stage
read_db $build/9_route.odb
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from instances"
write_db $build/9_eco.odb

for {set round 1} {$round <= $rounds} {incr round} {
  extract $build/9_eco.odb $build/9_eco.spef
  exec env CORNER=FF ECO_ROUND=$round [info nameofexecutable] -no_init -exit $::env(FLOW_DIR)/eco_electrical.tcl >@ stdout 2>@ stderr
  file delete $build/eco_status.txt
  session eco_repair.tcl [list ECO_ROUND $round]
  set outcome [status]
  puts "eco round $round, repair: $outcome"
  if {$outcome ne "placed"} {
    break
  }

  # the router can stop on a pin of a net that the repair did not touch, for
  # which it finds no access point beside a new or moved cell (DRT-1231);
  # the wires of every net on that pin's cell are then taken up too, and a
  # new session routes again from the placed database
  set pins {}
  for {set attempt 1} {1} {incr attempt} {
    file delete $build/eco_status.txt
    session eco_route.tcl [list ECO_ROUND $round ECO_ACCESS_PINS [join $pins]]
    set outcome [status]
    if {[lindex $outcome 0] eq "routed"} {
      break
    }
    if {[lindex $outcome 0] ne "access" || $attempt >= $attempts} {
      error "eco round $round, route $attempt: $outcome"
    }
    set pins [lsort -unique [concat $pins [lrange $outcome 1 end]]]
    puts "eco round $round, route $attempt: DRT-1231 at [join [lrange $outcome 1 end] {, }], routing again"
  }
}
