# a timing view's pins get the kit's slew limit (default_max_transition,
# 320 ps in each of its libraries), which write_timing_model leaves out.
# Without it the top's repair and its slew check saw no limit at a
# partition's inputs: in run r10's flat timing at SS, 15 port buffers inside
# the partitions read up to 706.8 ps at their input, behind top nets of up
# to 240 um with no repeater (scan_in[18] to the switch: setup -100.9 ps),
# while the top's own slew check passed
set kit_max_transition 320
proc add_slew_limit {view} {
  global kit_max_transition
  set channel [open $view]
  set text [read $channel]
  close $channel
  if {[string first default_max_transition $text] >= 0} {
    error "$view: write_timing_model wrote a default_max_transition of its own"
  }
  if {![regsub {\n(\s*)time_unit\s*:\s*"1ps";} $text "&\n\\1default_max_transition : $kit_max_transition;" text]} {
    error "$view: no time unit of 1ps in the header"
  }
  set channel [open $view w]
  puts -nonewline $channel $text
  close $channel
}
