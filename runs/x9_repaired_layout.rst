Run x9: the partitions of the repaired RTL, with the mended clock tree and ECO stages
=====================================================================================

Run x9 began as ``make signoff SIGNOFF_FLAGS=--record THREADS=7`` from an empty build folder at 01:10 on commit
251a62c, which mends the two causes of run x8's non-converging lane ECO stage (run x8's record). Its
checkout then moved twice, each time to a commit that changes no input of a stage that had started:

- at 01:12 to dfdefaf, which changes only the plan and signoff/pending (run x8's rows lane:slack and lane:electrical
  leave it, since a row under which nothing fails stops a sign-off run);
- at 04:50 to 5d276d9, which adds TOP_THREADS to the Makefile. The partitions took 3 h 29 min, so that the top at
  seven threads would have ended after this session. The top's build step was stopped in its clock tree stage, its
  build folder emptied, and the top started again by ``make top-final THREADS=7 TOP_THREADS=14``.

The sign-off make was stopped at 05:41, after its second step (the lane's and the switch's sign-off runs, latency and
R4, which passed: 11 cycles from a map read to ``odu_block``, and no unknown control output after reset). The
partitions' targets and scan shift were then run by hand through their own make steps (``make signoff-targets-lane
signoff-targets-switch signoff-scan-lane signoff-scan-switch``), and each passed. The top, the flat
timing, the top's scan shift and the hand-off views did not run to their end, so this is a trial and not a release:
the signed-off layout is still release 1.2 (run r12). A CI dry run of commit dfdefaf (a fresh clone, an empty HOME,
``CI_JOBS=3``, lowest priority) passed ``.ci/run`` in 40 min beside the first 50 minutes of the build.

Partitions
----------

Both partitions give SIGNOFF PASS with 28 checks (runs/x9/lane_signoff.txt, runs/x9/switch_signoff.txt):

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Lane, run x9
     - Lane, run r12
     - Switch, run x9
   * - cells at synthesis
     - 33,276
     - 33,371
     - 24,317
   * - setup at SS
     - +14.0 ps
     - +3.2 ps
     - +5.9 ps
   * - hold
     - +4.0 ps at FF, +8.0 ps at TT, +18.3 ps at SS
     - +4.8 ps at FF
     - +3.3 ps at FF, +9.1 ps at TT, +15.2 ps at SS
   * - slew (at most 0.32 ns)
     - 0.2883 ns at FF (``rd_block[145]_reg/SE``)
     - 0.3083 ns at SS
     - 0.3088 ns at SS
   * - clock slew at TT (at most 60 ps), port skew (at most 50 ps)
     - 50.4 ps, 27.2 ps
     - 44.3 ps, 27.1 ps
     - 46.8 ps, 42.0 ps
   * - drop (at most 0.5%)
     - 0.373% VDD, 0.339% VSS
     - 0.446% VDD, 0.349% VSS
     - 0.442% VDD, 0.487% VSS
   * - mutants caught
     - 27 of 30, 20 of 20 in control
     - 27 of 30, 20 of 20
     - 27 of 30, 18 of 20 in control
   * - scan shift (make scan-lane, scan-switch)
     - passes, 1,024 bits
     - passes, 1,024 bits
     - passes, 1,024 bits
   * - utilization, SLVT share (make targets)
     - 59.4%, 5.5%
     - 59.4%, 5.5%
     - 53.6%, 4.1%

The switch's databases equal run x8's byte for byte up to global route, and its figures equal run x8's: no port
clock group of the switch lies more than 37 um from its buffer, and its ECO stage splits nothing, so neither change
reaches it. Its hold at FF (+3.3 ps) is below the 4 to 6 ps that flat timing read worse inside a block than the block
alone in earlier runs; the top's flat timing has not run on it.

The lane's clock tree stage relays the group that run x8 left on an 86 um leaf:

.. code-block:: text

   port clocks: port_clock_15 at its 2 registers, 85.8 um from port_clock_16, which relays it
   port clocks: port registers -5.2 to +13.6 ps from their clock's mean at SS

Global route read setup +7.7 ps and hold +5.2 ps at FF (run x8: +3.5 ps and +0.3 ps). The detailed route took
from 01:35 to 03:06. The ECO stage ended clean in its third round:

.. code-block:: text

   eco round 1, extracted: 0 slew and capacitance pins, 5 clock leaves over 55.0 ps, setup 10.7 ps, hold -0.4 ps
   eco round 1: 9 clock buffer copies
   eco round 2, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 10.6 ps, hold 4.1 ps
   eco round 2, hold pass 1: 1 endpoints under 5 ps, 1 delay cells
   eco round 3, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 10.6 ps, hold 5.1 ps
   eco round 3, repair: clean

No net of this lane went over its slew limit, so the new split of a whole net did not run here. It ran on run x8's
routed lane, in a repair session of round 1 without a detailed route: net6227 was split among 11 buffers of at most
10 loads each, and the estimate after the repair read setup +14.9 ps, hold +5.1 ps and no slew or capacitance miss.

Round 1's first detailed route stopped on DRT-1231 at ``g_instance[1].g_bank[2].u_queue.g_head[0].entry[64]_reg/SE``,
and the second, with that cell's nets taken up, routed clean. Round 2's detailed route spent 12 minutes on one
violation that its first pass left.

Pictures: runs/x9/lane_cells.png and runs/x9/switch_cells.png (cells by kind, from the ECO stage's databases).

Time
----

The partitions built side by side from 01:10 to 04:39, the lane last (detailed route 1 h 31 min, ECO stage 1 h 28
min); their sign-off runs took from 04:39 to 05:41 beside the top's build. Run r12's top took 3 h 06 min at seven
threads after its partitions, and its sign-off steps 50 minutes, so a release run at seven threads throughout would
take about 7 h 25 min. TOP_THREADS lets the top use the cores that the partitions free.

The top
-------

The top, restarted at 04:50 at 14 threads on the partitions' final views, ended its clock tree stage at 05:53 with
setup +13.9 ps and hold +4.6 ps at SS and +5.2 ps at FF on placement estimates (17,515 cells, SLVT 27.9%,
utilization 65.0%). Its global route ended at 06:22 with no overflow, setup +62.6 ps at SS and hold +5.1 ps at SS and
+5.2 ps at FF (17,730 cells); its detailed route was running when the run was stopped.

What was not checked
--------------------

The top on the repaired RTL past its global route, flat timing, the sensor's drop
and routing, channel use, the top's scan shift, the hand-off views, and one ``make signoff`` that runs from an empty
build folder to its end.
