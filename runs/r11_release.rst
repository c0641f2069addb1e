Run r11: release 1.1
====================

Run r11 is one ``make signoff SIGNOFF_FLAGS=--record THREADS=7`` from an empty build folder on commit 03512d6,
followed by ``make handoff``. It started at 15:57 and its checkout did not move. Release 1.1 is commit 0e0e44e, which
adds to 03512d6 only doc/, runs/ and the removal of one signoff/pending row (below).

The build ran at seven threads, the two partitions side by side. Run x7 (the top on run r10's partitions with the new
views, at the lowest priority, stopped in its detailed route so that memory stayed for run r11's partitions) and two
CI runs on a fresh clone of commit 03512d6 (three jobs, lowest priority; the first was stopped by its memory guard, the
second passed in 28 min 35 s) shared the machine.

Every level's figures pass. The lane and the switch end SIGNOFF PASS in ``make signoff``. The top's sign-off step
ends SIGNOFF FAIL on one item alone: ``pending/*``, "nothing fails under the pending row top:slack: remove the row".
The row stood in signoff/pending at commit 03512d6, from run r10's hold miss, which this run closed; every other
check of the top, slack included, passed. Commit 0e0e44e removes the row and changes nothing else that a build or a
check reads (doc/, runs/ and signoff/pending only). The top's sign-off run was then made again on the same build
folder, ``signoff run signoff/top.toml -j 8 --record`` at commit 0e0e44e with an output folder of its own:
SIGNOFF PASS, 29 checks, slack's 30 items included (runs/r11/top_signoff_0e0e44e.txt). Its --record figures are
those of the first run. Flat timing passes at SS and FF, and every own check of ``make signoff`` passes, the top's scan flush among them.

Summary of ``make signoff`` (runs/r11/summary.txt, one line a step; runs/r11/*_signoff.txt has each level's checks):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - lane
     - SIGNOFF PASS, 28 checks: setup +3.2 ps at SS, hold +4.8 ps at FF, slew 0.3083 ns at SS (0.3035 ns at FF),
       clock slew 44.3 ps at TT, port skew 27.1 ps at SS, drop 0.446% VDD and 0.349% VSS
   * - switch
     - SIGNOFF PASS, 28 checks: setup +12.4 ps at SS, hold +4.9 ps at FF, slew 0.3167 ns at FF, clock slew 40.3 ps,
       port skew 38.4 ps, drop 0.323% VDD and 0.350% VSS
   * - top
     - SIGNOFF FAIL on the stale pending row top:slack alone; 28 checks pass, levels included. Slack's own items all
       pass: setup +71.3 ps at SS (``shim4_block[86]`` into lane 2), hold +5.1 ps at SS (both modes), +12.1 ps at
       TT, +5.7 ps at FF; slew 0.299 ns at SS, clock slew 23.7 ps at TT, port skew 5.6 ps; drop 1.558% VDD and
       1.723% VSS; routing, DRC and LVS pass
   * - top, again at commit 0e0e44e
     - SIGNOFF PASS, 29 checks (runs/r11/top_signoff_0e0e44e.txt); the same figures
   * - flat timing at SS
     - passes: setup +6.8 ps, hold +6.6 ps; the sensor interface passes
   * - flat timing at FF
     - passes: hold +4.8 ps; the sensor interface passes
   * - latency, R4
     - pass: 11 cycles from a map read to ``odu_block`` (at most 16); no unknown control output after reset
   * - scan shift
     - lane and switch pass (1,024 bits each); top: passes, 22 chains, 5,632 bits (runs/r11/scan_top.txt)
   * - sensor drop, sensor routing
     - pass: 0.819% VDD and 0.608% VSS at the sensor's pins (at most 1.0%); 0 shapes over the sensor outside its
       pins' windows
   * - targets, channel use
     - pass: utilization 59.4% (lane) and 53.2% (switch), SLVT 5.5%, 4.2% and 26.9%; 4 channels, at most 60.7% of a
       layer's tracks (u_lane2/u_lane3, M3), overflow 0

The builds
----------

Synthesis and the partitions' stages up to the detailed route are those of run r10, on the same inputs at the same
thread count. The ECO stage differs (commit 03512d6, below). The lane's ran four rounds:

.. code-block:: text

   eco round 1, extracted: 0 slew and capacitance pins, 9 clock leaves over 55.0 ps, setup 2.3 ps, hold -10.7 ps
   eco round 2, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 2.3 ps, hold -46.0 ps
   eco round 3, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 5.4 ps, hold 4.3 ps
   eco round 3: the hold repair changed no net's pins, the extraction is read again
   eco round 3, hold pass 1: 1 endpoints under 5 ps, 1 delay cells
   eco round 4, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 5.4 ps, hold 5.1 ps
   eco round 4, repair: clean

In run r10 the lane's rounds 3 and 4 both read hold +4.3 ps at ``rd_block[181]_reg/SI``, as the top's read -1.8 ps
below. The switch's round 4 read the extraction again and put one delay cell ahead of the endpoint that rounds 3 and 4
of run r10 had left at +4.5 ps.

The top's stages up to the global route gave the figures of run x7 to the tenth of a picosecond (placement setup
+30.3 ps, against -27.1 ps in run r10; global route setup +49.0 ps, hold +5.0 ps at SS and +5.4 ps at FF, overflow
0). Its detailed route left one short on M6 at lane 1's edge (``net9190``) after 64 iterations, and the route
retry's session took up that net's wires and routed it clean. The ECO stage ended clean in its third round:

.. code-block:: text

   eco round 1, extracted: 4 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 37.2 ps, hold -9.6 ps
   eco round 2, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 37.2 ps, hold 4.1 ps
   eco round 2: the hold repair changed no net's pins, the extraction is read again
   eco round 2, hold pass 1: 3 endpoints under 5 ps, 3 delay cells
   eco round 3, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 37.2 ps, hold 5.0 ps
   eco round 3, repair: clean

In flat timing lane 2's registers sit +95.8 ps after the top's registers' mean at SS and +94.4 ps at FF; the other
lanes and the switch sit -21.3 to +1.5 ps at SS and +11.9 to +35.3 ps at FF.

Classes closed in run r11
-------------------------

Slew into the partitions (flat timing at SS)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Before (run r10, runs/r10/flat_timing.txt): setup -100.9 ps at SS from ``scan_in[18]`` to
``u_switch/u_crossbar.select_q[1][57]_reg/SI`` in the functional mode. Read on run r10's sign-off netlists and
extractions with ``report_check_types -max_slew`` (runs/r11/flat_slew_r10.txt), 15 port buffers inside the
partitions are over the kit's 320 ps at SS:

.. code-block:: text

   u_switch/input5292/A                  320.0  706.8 -386.8 (VIOLATED)
   u_switch/input5293/A                  320.0  492.2 -172.2 (VIOLATED)
   u_switch/input5290/A                  320.0  490.0 -170.0 (VIOLATED)
   u_lane0/input5508/A                   320.0  486.8 -166.8 (VIOLATED)
   u_lane2/input5505/A                   320.0  461.4 -141.4 (VIOLATED)
   ...
   u_lane2/input5528/A                   320.0  322.7   -2.7 (VIOLATED)

Cause: write_timing_model gives a view's pins no slew limit, and the kit's limit is a library default
(``default_max_transition : 320``) that the views do not carry. The top's repairs and sign-off's slew check therefore
saw no limit at the partitions' pins. ``scan_in[18]`` enters at the south edge at x = 288 um, and the switch's pin
``scan_in[2]`` sits on its north edge; the top drove the 240 um between them from one BUFx16f at the port
(``wire1536``).

Fix (commit 03512d6, flow/view_limits.tcl): every timing view, the flow's and the hand-off's, carries the kit's limit
as its ``default_max_transition``. The top's repair after global placement then found 229 slew and 29 capacitance
violations and inserted 449 buffers on 227 nets, against 187, 9, 277 and 149 in run r10.

After (run r11): flat timing at SS meets setup by +6.8 ps and hold by +6.6 ps (runs/r11/flat_timing.txt). The
top's sign-off reads its worst slew at 0.299 ns, now with the partitions' pins among the pins that it checks.

The top's hold at a request station (top:slack)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Before (run r10): hold -1.8 ps at SS in both modes at ``g_station[3].u_request_station.data_out[26]_reg/SI``, through
three ECO rounds:

.. code-block:: text

   eco round 3, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 38.1 ps, hold -1.8 ps
   [hold repair] final |       1 |       0 |            0 |    +0.0% |   5.029 |   0.000 | u_lane0/in1_block[113]
   eco round 3, hold pass 1: 0 endpoints under 5 ps, 0 delay cells
   eco round 3: 0 nets changed, 3 nets without wires

Cause (a probe on run r10's routed top, the ECO round's own steps with reports around them): the hold repair tried a
size, took it back, and left the three nets of the trial without wires and with wires estimated from placement. The
output net of ``g_group[0].u_deskew.oh_position[59]_reg`` then read 17.6 fF against the extraction's 13.6 fF, and the
endpoint +14.5 ps against -1.8 ps, so the delay-cell pass behind the repair found no endpoint under 5 ps. Read again
from the extraction, the endpoint was at -1.8 ps; no cell had changed.

Fix (commit 03512d6, flow/eco_repair.tcl): where the hold repair leaves every net's pins as they were, the round
reads the extraction again before its delay-cell pass. On run r10's routed top the round then put three delay cells
ahead of the endpoints under 5 ps.

After (run r11): the top's ECO stage read the extraction again in round 2 and put three delay cells ahead of the
endpoints under 5 ps, and round 3 read hold +5.0 ps and ended clean. Sign-off reads hold +5.1 ps at SS, +12.1 ps at
TT and +5.7 ps at FF.

The top's scan flush (scan:top)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Before (run r10, runs/r10/scan_top.txt): chain 20, the top's own 2,206 registers on clk, puts out the wrong bit 130
times in 5,632 from cycle 2208 on.

Cause: the flush simulates the kit's models, which have no delay. A register's output changes in the same time step
as its clock edge, a few events after it, and a register whose clock passes more cells than that of the register
ahead of it on the chain takes the new bit: the chain loses one, and every later bit comes one cycle early. Chain 20
runs from registers behind 17 clock cells to registers behind 23 (runs/r11/scan_race.txt, from the netlist: into
the sensor sequencer's divider, the register block's read data and request stations' valid registers), and between
the first such pair the data passes no cell at all. It is no timing path of the layout: sign-off times those pairs in the
shift mode.

Fix (commit 03512d6, tests/scan_shift.py): the flush gives each register and latch model 10 ps from clock to output,
after every clock edge of its time step; the clock gates keep none, so the clock tree still has no delay. The flush
on run r10's sign-off netlists then passed, 5,632 bits in 1,118 s (runs/r11/scan_top_r10_netlists.txt). The same
flush fails on a lane netlist with one scan register's shift enable tied low: 124 wrong bits in 1,024
(runs/r11/scan_bad_input.txt).

After (run r11): the top's flush passes, 22 chains and 5,632 bits in 1,293 s (runs/r11/scan_top.txt).

Hand-off views
--------------

``make handoff`` built the views of every level from run r11's final databases and read each back
(runs/r11/handoff_readback.txt). Each Liberty view carries ``default_max_transition : 320``.

Open after run r11
------------------

- The signoff command's verdict comes from two runs of the top's sign-off on one build, since the pending row of run
  r10's hold miss stood in commit 03512d6. A single ``make signoff`` at commit 0e0e44e, from an empty build folder, was
  not made; its inputs to every stage are those of run r11.
- The move rule's limit (design review, S24) awaits the customer; S28 is a listed miss (tests/pending,
  signoff/pending).
- The locked cells limits are twice each level's estimate, copied from the lock unchanged.
