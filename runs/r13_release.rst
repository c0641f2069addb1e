Run r13: release run of the repaired RTL, stopped at the top's global route
==========================================================================

Run r13 is ``make signoff SIGNOFF_FLAGS=--record THREADS=7 TOP_THREADS=14`` from an empty build folder on commit
2aa8b93, started at 07:52 as the release run of the repaired RTL (the RTL of commit 1bec528 and the flow of commit
251a62c). Its checkout did not move. The partitions built and signed off, but the top's global route stage stopped on
an error of the resizer, so the top, its checks on the final databases, flat timing and the top's scan flush did not
run, and ``make handoff`` was not started. Run r13 is not a release: the signed-off layout is still release 1.2
(run r12).

Summary of ``make signoff`` (runs/r13/summary.txt, one line a step; runs/r13/lane_signoff.txt and switch_signoff.txt
have the partitions' checks):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - lane
     - SIGNOFF PASS, 28 checks: setup +15.4 ps at SS, hold +5.5 ps at FF (+10.7 ps at TT, +21.6 ps at SS), slew
       0.3071 ns at FF (0.3029 ns at SS), clock slew 48.8 ps at TT, port skew 33.7 ps at SS, drop 0.372% VDD and
       0.338% VSS; coverage 98.6% of lines and 97.5% of branches; mutants 26 of 30 and 20 of 20 in control
   * - switch
     - SIGNOFF PASS, 28 checks: setup +5.9 ps at SS, hold +3.3 ps at FF (+9.1 ps at TT, +15.2 ps at SS), slew
       0.3088 ns at SS, clock slew 46.8 ps at TT, port skew 42.0 ps at SS, drop 0.442% VDD and 0.487% VSS; coverage
       100% of lines and branches; mutants 27 of 30 and 18 of 20 in control
   * - latency, R4
     - pass: 11 cycles from a map read to ``odu_block`` (at most 16); no unknown control output after reset
   * - scan shift of the lane and the switch
     - pass, 1,024 bits each
   * - targets of the lane and the switch
     - pass: utilization 59.4% (lane) and 53.6% (switch), SLVT 5.6% and 4.1%
   * - build of the top
     - fails in its global route stage (RSZ-3006), below
   * - top, flat timing, the top's scan flush, sensor drop and routing, the top's targets, channel use
     - fail, since the top's databases do not exist

The partitions
--------------

The two partitions built side by side from 07:52 to 11:20, the lane last (detailed route from 08:14 to 09:45, ECO
stage from 09:45 to 11:14). The switch repeats run x9 byte for byte up to its detailed route, its ECO stage gave
run x9's lines, and its sign-off figures equal run x9's.

The lane does not repeat run x9. Its synthesis, global placement and resizing gave run x9's databases byte for byte,
but the detailed placement of the same database mirrored its cells differently (HPWL 355,189.7 um after mirroring,
against run x9's 355,190.2 um), and from there on the lane differs: global route read setup +3.3 ps and hold -5.7 ps
at FF (run x9: +7.7 ps and +5.2 ps), and the ECO stage took four rounds, where run x9's took three:

.. code-block:: text

   eco round 1, extracted: 12 slew and capacitance pins, 2 clock leaves over 55.0 ps, setup -21.7 ps, hold -0.7 ps
   eco round 1: 5 clock buffer copies
   eco round 1: 0 routing violations
   eco round 2, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 13.0 ps, hold -3.0 ps
   eco round 2: 0 routing violations
   eco round 3, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 13.0 ps, hold 5.0 ps
   eco round 3, hold pass 1: 1 endpoints under 5 ps, 1 delay cells
   eco round 3: 0 routing violations
   eco round 4, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 13.0 ps, hold 5.1 ps
   eco round 4, repair: clean

Its sign-off figures differ from run x9's accordingly (setup +15.4 ps against +14.0 ps, hold at FF +5.5 ps against
+4.0 ps, slew 0.3071 ns against 0.2883 ns, port skew 33.7 ps against 27.2 ps). Its mutant check caught 26 of 30
mutants, where run x9's caught 27; 26 of 30 is 86.7%, above the limit of 85%. The two runs' mutant lists were not
compared.

The partitions' sign-off runs took from 11:22 to 12:35 beside the top's build.

The top's global route
----------------------

The top started at 11:22 on the partitions' final views and ended its clock tree stage at 12:24 with setup +10.5 ps,
hold +4.0 ps at SS and +3.2 ps at FF on placement estimates (17,700 cells, SLVT 27.6%, utilization 65.0%; run x9:
+13.9 ps, +4.6 ps and +5.2 ps). Its global route needed 41 congestion iterations to remove the overflow (run x9's,
38) and ended with none, but the first estimate after it read setup -170.6 ps at SS and 41 slew and capacitance
misses. The worst path runs from ``shim6_block[91]`` through the shim repeaters into lane 3:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        1   82.0   19.2   26.9 1025.4 v shim_repeater7592/Y (BUFx12f_ASAP7_75t_SL)
                  828.7  276.6 1302.1 v shim_repeater7593/A (BUFx12f_ASAP7_75t_SL)
                            -170.6   slack (VIOLATED)

The two repeaters stand 74 um apart in the channel C_H, and the router left their net with 82 fF and 277 ps of wire
delay. The stage's first repair_design then stopped:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'shim_repeater7593/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net shim_repeater7588

The top's planned repeaters (the shim inputs of lanes 2 and 3 and the framer outputs) are held from placement on, so
that repair_timing does not remove them, and a held cell takes no buffer ahead of it. Run x9's global route left no
net between two held repeaters over its limits, so the same stage passed there. The top's synthesis, floorplan and
grid equal run x9's byte for byte; its global placement, which reads the partitions' timing views, differs, as the
lane's views do (the LEF is the same, the Liberty of each corner is not).

Commit 2785448 lifts the hold of every held cell for each repair_design of the global route stage and sets it again
after it (repair_design removes no buffer, and repair_timing still finds the repeaters held); the plan's Budgets
section states the rule. Run x10 is that stage alone on commit 2785448, run by hand at 14 threads on run r13's tree
database in a build folder of its own. Its global route repeated run r13's (41 congestion iterations, no overflow,
setup -170.6 ps at SS before repair), and the stage then passed:

.. code-block:: text

   groute design round 1: 41 slew and capacitance misses
   [INFO RSZ-0038] Inserted 170 buffers in 95 nets.
   groute: 4294 held cells released for repair_design
   groute design round 2: 3 slew and capacitance misses
   groute design round 3: 0 slew and capacitance misses
   [INFO RSZ-0032] Inserted 42 hold buffers.
   [INFO ANT-0002] Found 0 net violations.

It ended with setup +28.0 ps at SS, hold +5.0 ps at SS and +5.9 ps at FF (17,914 cells, SLVT 27.4%). The 4,294 held
cells are the top's 2,150 shim and 2,144 framer repeaters; the partitions hold none, so for them the stage runs
repair_design as before. The net of run r13's worst path now runs through two buffers that repair_design put on the
router's detour, at (24.6, 136.1) um and at (81.1, 257.3) um, the second near the die's north edge, so that the two
repeaters 74 um apart are now joined through points 430 um apart by Manhattan distance. The path meets setup by 28.0
ps at global route; how the detailed route and the ECO stage treat such a detour is open. Run x10 stopped after global
route; its detailed route was not run.

Run r14, ``make signoff SIGNOFF_FLAGS=--record THREADS=7 TOP_THREADS=14`` from an empty build folder on commit
2785448, started at 13:29 as the next release run. Its partitions' databases equal run r13's byte for byte through
global route (the stage released 0 held cells at each), where the session's runs stopped. Its build folder lies
outside the checkout, and a later make in it goes on from its last finished stage.

Run x9's lane and run r13's parted at the detailed placement of the same database, and run r14 repeats run r13's
there. What made run x9's differ was not found.

Pictures
--------

``make pictures-lane pictures-switch PICTURE_RUN=r13`` drew the partitions from their ECO stages' databases, before
fill: runs/r13/lane_cells.png and runs/r13/switch_cells.png (cells by kind).
