Run r12: release 1.2
====================

Run r12 is one ``make signoff SIGNOFF_FLAGS=--record THREADS=7`` from an empty build folder on commit 81da344,
followed by ``make handoff``. It started at 22:32 and ended its sign-off steps at 04:19 the next day (``make handoff``
at 04:29); its checkout did not move. Only the pictures, drawn at the lowest priority from the finished ECO databases,
shared the machine. Release 1.2 is commit 81da344. The commit that adds this record changes only runs/, the README and
doc/integration.rst, none of which a build stage reads.

Every step of ``make signoff`` passes: the signoff command gives SIGNOFF PASS at the lane (28 checks), the switch (28)
and the top (29), and every own check passes. This is the one run from an empty build folder that the closure asked
for; run r11 on commit 03512d6 needed a second sign-off run of the top after a stale pending row was removed
(run r11's record).

Summary of ``make signoff`` (runs/r12/summary.txt, one line a step; runs/r12/*_signoff.txt has each level's checks):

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
     - SIGNOFF PASS, 29 checks: setup +71.3 ps at SS (``shim4_block[86]`` into lane 2), hold +5.1 ps at SS (both
       modes), +12.1 ps at TT, +5.7 ps at FF; slew 0.299 ns at SS, clock slew 23.7 ps at TT, port skew 5.6 ps; drop
       1.558% VDD and 1.723% VSS; routing, DRC and LVS pass; coverage 98.8% of lines and 98.2% of branches; mutants
       90.0% over all modules and 75.0% in control
   * - flat timing at SS
     - passes: setup +6.8 ps, hold +6.6 ps; the sensor interface passes (runs/r12/flat_timing.txt)
   * - flat timing at FF
     - passes: hold +4.8 ps; the sensor interface passes
   * - latency, R4
     - pass: 11 cycles from a map read to ``odu_block`` (at most 16); no unknown control output after reset
   * - scan shift
     - lane and switch pass (1,024 bits each); top: passes, 22 chains, 5,632 bits (runs/r12/scan_top.txt)
   * - sensor drop, sensor routing
     - pass: 0.819% VDD and 0.608% VSS at the sensor's pins (at most 1.0%); 0 shapes over the sensor outside its
       pins' windows
   * - targets, channel use
     - pass: utilization 59.4% (lane) and 53.2% (switch), SLVT 5.5%, 4.2% and 26.9%; 4 channels, at most 60.7% of a
       layer's tracks (u_lane2/u_lane3, M3), overflow 0

The figures above equal run r11's. So do the 15, 15 and 17 figures that ``--record`` wrote to runs/signoff.csv (the
file did not change), the flat timing's 37 summary lines and the hand-off's read-back lines. Commit 81da344 changes no
stage input against 03512d6, and the flow repeats at a fixed thread count. Each level's other sign-off items were not
compared with run r11's one by one.

The builds
----------

The two partitions built side by side from 22:32 to 00:24. The lane's ECO stage ended clean in its fourth round. The
switch's fourth round read the extraction again, put one delay cell ahead of an endpoint under 5 ps and routed it
with 0 violations. Both gave the lines of run r11:

.. code-block:: text

   lane   eco round 4, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 5.4 ps, hold 5.1 ps
   lane   eco round 4, repair: clean
   switch eco round 4, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 12.0 ps, hold 4.5 ps
   switch eco round 4: the hold repair changed no net's pins, the extraction is read again
   switch eco round 4, hold pass 1: 1 endpoints under 5 ps, 1 delay cells
   switch eco round 4: 0 routing violations

The top built from 00:24 to 03:30. Its detailed route left one short on M6 at lane 1's edge (``net9190``) after 64
iterations, as in run r11, and the route retry's session took up that net's wires and routed it clean (0
violations). The ECO stage ended clean in its third round:

.. code-block:: text

   eco round 1, extracted: 4 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 37.2 ps, hold -9.6 ps
   eco round 2, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 37.2 ps, hold 4.1 ps
   eco round 3, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 37.2 ps, hold 5.0 ps
   eco round 3, repair: clean

The top's sign-off run took from 03:31 to 03:59; its mutants and its DRC (on 238 of the die's 1,188 windows) ended
last. Flat timing at SS and FF took two minutes, and the top's scan flush 1,164 s (run r11: 1,293 s).

Pictures
--------

``make pictures PICTURE_RUN=r12`` drew each level from its ECO stage's database, before fill: runs/r12/lane_cells.png,
switch_cells.png, top_cells.png (cells by kind), top_routes.png (signal routes by destination, with the small copy
in the README) and top_upper.png (M6 and M7 and the grid).

Hand-off views
--------------

``make handoff`` built the views of every level from run r12's final databases and read each back
(runs/r12/handoff_readback.txt).

Open after run r12
------------------

- The move rule's limit (design review, S24) awaits the customer. S28 is a listed miss of the project's own R10
  bench (tests/pending, and a row of the project's own in signoff/pending).
- The locked cells limits are twice each level's estimate, copied from the lock unchanged.
