Run r15: release run of the repaired RTL, partitions signed off, top routing
===========================================================================

Run r15 is ``make signoff SIGNOFF_FLAGS=--record THREADS=7 TOP_THREADS=14`` from an empty build folder on commit
5c55947, started at 00:05 as the release run of the repaired RTL. Run r14's build folder (commit 2785448) lay outside
the checkout and was not there at the start of this session, so run r14 ended in the top's detailed route and could
not go on. No stage input changed between commits 2785448 and 5c55947 (they change documents, run records, the
collect script and signoff/pending only), so run r15 builds the same RTL with the same flow and constraints. The
top's synthesis was made ahead by ``make build/top/1_synth.v THREADS=7 TOP_THREADS=14`` in the same build folder
(13 s, the same key that the run's own step then found made). Its checkout did not move.

Where the session's runs stopped, both partitions had built and given SIGNOFF PASS, latency and R4 had passed, and the
top had passed its global route stage and was in its detailed route. The top's detailed route, ECO and final stages, its sign-off run, the checks on
its final database, flat timing, the top's scan flush and ``make handoff`` have not run. Run r15 is not a release:
the signed-off layout is still release 1.2 (run r12).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - lane
     - SIGNOFF PASS, 28 checks: setup +8.1 ps at SS, hold +5.0 ps at FF (+10.2 ps at TT, +10.6 ps at SS), slew
       0.3107 ns at SS (0.3077 ns at FF), clock slew 49.4 ps at TT, port skew 36.9 ps at SS, drop 0.372% VDD and
       0.339% VSS; coverage 98.6% of lines and 97.5% of branches; mutants 26 of 30 and 20 of 20 in control
   * - switch
     - SIGNOFF PASS, 28 checks, run r13's figures: setup +5.9 ps at SS, hold +3.3 ps at FF (+9.1 ps at TT, +15.2 ps
       at SS), slew 0.3088 ns at SS, clock slew 46.8 ps at TT, port skew 42.0 ps at SS, drop 0.442% VDD and 0.487%
       VSS; coverage 100% of lines and branches; mutants 27 of 30 and 18 of 20 in control
   * - latency, R4
     - pass: 11 cycles from a map read to ``odu_block`` (at most 16); no unknown control output after reset
   * - build of the top
     - through global route (setup +55.9 ps, hold +5.0 ps at SS), in its detailed route when the runs stopped, below

The lines are the sign-off runs' items (build/signoff/lane/report.json and switch/report.json); the step's summary
and the excerpts that tests/collect_run.py writes come only at the end of ``make signoff``, so runs/r15 holds only
the pictures below.

The partitions
--------------

The two partitions built side by side from 00:05 to 03:46: the switch's detailed route ended at 01:41 and its ECO
stage, clean in its third round, at 02:28; the lane's detailed route ended at 01:55 and its ECO stage, clean in its
fourth round, at 03:40. Their sign-off runs took from 03:46 to 04:40 (switch) and 04:45 (lane), beside the top.

The switch repeats run r13: its ECO stage read setup -14.2 ps, +2.7 ps and +6.6 ps and hold +1.0 ps, +4.1 ps and +5.1
ps in its three rounds, and its sign-off items equal run r13's to the last digit.

The lane does not repeat run r13, whose lane run r14 had repeated byte for byte. Its detailed placement gave run r13's
wire length after mirroring (HPWL 355,189.7 um), but its ECO stage read other figures from its first round on:

.. code-block:: text

   eco round 1, extracted: 2 slew and capacitance pins, 5 clock leaves over 55.0 ps, setup 8.7 ps, hold -1.5 ps
   eco round 1: 11 load buffers
   eco round 1: 9 clock buffer copies
   eco round 1, route 1: DRT-1231 at g_instance\[1\].g_bank\[2\].u_queue.g_head\[0\].entry\[64\]_reg/SE, routing again
   eco round 2, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 11.4 ps, hold 0.2 ps
   eco round 3, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 11.4 ps, hold 4.6 ps
   eco round 3, hold pass 1: 2 endpoints under 5 ps, 2 delay cells
   eco round 4, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 11.4 ps, hold 5.1 ps
   eco round 4, repair: clean

Run r13's lane read 12 slew and capacitance pins, 2 clock leaves, setup -21.7 ps and hold -0.7 ps in its first round
(run r13's record, The partitions). Run r15's lane therefore parts from run r13's between its detailed placement and
its routed database, where run x9's had parted from it at the detailed placement. The databases of runs r13 and r14
are gone with their build folders, so the stage where they part was not found. Its sign-off figures differ accordingly
(setup +8.1 ps against +15.4 ps, hold at FF +5.0 ps against +5.5 ps, port skew 36.9 ps against 33.7 ps); its mutant
check caught 26 of 30, as run r13's did.

The top
-------

The top started at 03:46 on the partitions' final views (so on this lane's views, not run r13's), and ended its clock
tree stage at 04:42 with setup +20.6 ps, hold +5.5 ps at SS and +4.9 ps at FF on placement estimates (run r13: +10.5
ps, +4.0 ps and +3.2 ps). Its global route stage ran from 04:42 to 05:07: 40 congestion iterations (run r13's, 41)
left no overflow, and the first estimate after it read setup -18.3 ps and hold -5.2 ps at SS with 25 slew and
capacitance misses. The held repeaters were released for each repair_design (commit 2785448), and the stage passed:

.. code-block:: text

   groute design round 1: 25 slew and capacitance misses
   [INFO RSZ-0038] Inserted 142 buffers in 84 nets.
   groute: 4294 held cells released for repair_design
   groute design round 2: 10 slew and capacitance misses
   [INFO RSZ-0038] Inserted 8 buffers in 5 nets.
   groute design round 3: 0 slew and capacitance misses
   [INFO RSZ-0032] Inserted 24 hold buffers.
   [INFO ANT-0002] Found 0 net violations.

It ended with setup +55.9 ps at SS, hold +5.0 ps at SS and +5.6 ps at FF on global-route estimates (17,613 cells,
SLVT 27.8%, utilization 65.0%; run x10: +28.0 ps, +5.0 ps and +5.9 ps). Where its buffers stand against the
detours, as in run x10, was not looked at. The top's detailed route started at 05:07 and was running when this
session's runs stopped.

Pictures
--------

``make -f pictures.mk pictures-lane pictures-switch PICTURE_RUN=r15`` drew the partitions from their ECO stages'
databases, before fill: runs/r15/lane_cells.png and runs/r15/switch_cells.png (cells by kind). runs/r15/lane_place.png,
lane_final.png, switch_place.png and switch_final.png are the flow's own pictures of the placed and final databases.
The switch's placement and final pictures equal run r13's byte for byte, as does the lane's placement picture; the
lane's final picture differs from run r13's. The cells pictures name their run in the title and were not compared.
