Run r7: every level rebuilt from an empty build folder, slew closed at both partitions
===================================================================================

Run r7 built every level from synthesis in an empty build folder, through make at eight threads a run, the lane and
the switch side by side (make -j2) and then the top. The RTL is that of main since commit a17718d (the swap change).
The stages up to global route ran with the flow of commit b7290c9. The flow then changed while the run went on, and
each level's later stages ran with the commit named here:

=========  ==========================  ==========================  =====================================
level      detailed route              ECO stage                   final stage, views, top stages
=========  ==========================  ==========================  =====================================
lane       2dedba4                     445fe64                     445fe64
switch     2dedba4                     e7efa28                     e7efa28
top        79a9b3c                     79a9b3c                     79a9b3c (top from floorplan on)
=========  ==========================  ==========================  =====================================

The route scripts changed after 2dedba4 only on the path that follows a violation, which the partitions' detailed
routes did not take (0 violations each); make was told to keep their routed databases (make -o), so the content keys
of those stages do not match the run's files, and a later make rebuilds them. Synthesis gave 33,371 lane cells and
24,315 switch cells.

Slew at held or largest drivers (electrical)
--------------------------------------------

Before (run r6, sign-off): the switch over 0.32 ns at 10 pins at SS (0.324 ns, 22 pins at FF up to 0.352 ns), every
one a load of the net of place2873, which the ECO stage had already sized up to BUFx24, the largest buffer; the lane
over at 5 clock-gate scan-enable pins (0.325 ns). The ECO stage sized drivers up and had no answer where the driver
was held or at its largest size.

Cause and fix (commits 2dedba4, 445fe64, e7efa28): the load pins over their limit on a net whose driver is held or at
its largest size now get a BUFx6f of their own, placed at the centre of those loads so that its net stays short
(the buffer that repair_design placed 50 um from its loads in run r6 is the case this avoids). A round that splits a
net repairs no timing, since the split net's extraction names pins that it no longer has (EST-0104 in the first
attempt), and the parasitics are read again after sizing and before the split (EST-0104 in the second).

After (run r7, flow extraction of the ECO stage, then sign-off):

.. code-block:: text

   switch  eco round 1, extracted: 36 slew and capacitance pins, setup -15.0 ps, hold -4.9 ps
           eco: 36 pins over their limit, 3 drivers sized up, 12 load pins on drivers that are held or at their largest size
           eco: eco_split_1_08446 drives 12 loads of net net6625 from (95.09, 23.54) um
           eco round 2, extracted: 0 slew and capacitance pins, setup -15.0 ps, hold -4.9 ps
           eco round 3, extracted: 0 slew and capacitance pins, setup 3.2 ps, hold 5.3 ps
   lane    eco round 1, extracted: 2 slew and capacitance pins, setup -8.2 ps, hold -3.3 ps
           eco round 2, extracted: 0 slew and capacitance pins, setup -9.5 ps, hold 3.9 ps
           eco round 3, extracted: 0 slew and capacitance pins, setup 5.5 ps, hold 4.3 ps

Sign-off's electrical check passes at both partitions. The split acted on the switch only: the lane's placement of
run r7 started its ECO stage with 2 pins over, and sizing one driver up cleared them. The lane's scan-enable pins of
run r6 were not met again, so the split has not been seen on them.

Pins without access point in the ECO route
------------------------------------------

The lane's first ECO route stopped on DRT-1231 at u_read.select\[147\]_reg/SE, and its retry stopped because the
pin's name, read back as a Tcl list, lost the backslashes that the database keeps, so the database did not hold it.
The names are now split on blanks (commit 445fe64); the retry then took up the wires of the 5 nets on that cell and
routed with 0 violations.

Route violations left by the detailed route (routing)
-----------------------------------------------------

Before (run r6): the top's detailed route stopped after 64 iterations at a short and a spacing on M6 at lane 1's east
edge, and the top had no routed database.

Fix (commits 2dedba4, 445fe64, 79a9b3c): when violations remain, the route stage writes the failed database and runs
the nets that the violation report names again, in a session of its own (route_retry.tcl: their wires taken up, an
incremental global route for new guides, a detailed route beside the routed rest), and again with the wires on the
cell of any pin without access point taken up, four times at most. It writes the routed database only with no
violation left. The retry was tried on the lane's routed database of run r7 with three nets taken up: the first
attempt stopped on DRT-1231 at u_read.select\[147\]_reg/SE, the second routed with 0 violations.

The top's result is under Results. The cause of run r6's two violations was not found: run r6's failed database was
lost with the machine, and lane 1's pins lie on the top's M4 tracks (its origin at y 140.4 um is a multiple of the
0.048 um pitch, as is the south row's at 12.96 um).

Results
-------

=========  ====================================================================================================
level      sign-off (runs/r7)
=========  ====================================================================================================
switch     SIGNOFF PASS (second whole run, commit 07c443e's pending list and record): every check passes; setup +5.4
           ps, hold +2.1 ps. The first whole run failed electrical and record only because their pending rows were
           still listed (nothing failed under them); it recorded the figures with --record
lane       SIGNOFF OPEN (second whole run): every check passes but clocks, whose clock slew is 74.1 ps at TT at 8
           head-register pins of g_instance[1].g_bank[1].u_queue.g_head[4] against 60 ps (pending); setup +7.1 ps,
           hold +4.5 ps; recorded with --record in the first whole run
top        see below
=========  ====================================================================================================

Own checks on run r7's partitions: scan shift passes at the lane (7,505 scan flops on 4 chains, 1,024 bits) and the
switch (1,024 bits) on sign-off's netlists; make targets passes at both (SLVT 5.6% and 4.2%, utilization 59.4% and
53.3%); the latency run (11 cycles) and the R4 run pass on the RTL; make channel-use passes on the top's global route
(4 channels, at most 64.7% on M6 between lane 3 and the switch, overflow 0).

The top
-------

The top's detailed route of run r7 ended with 0 violations at its own last iteration, so the retry was not needed
there. Its global route had setup +20.4 ps and hold +5.1 ps at FF in the flow's estimate, with no overflow.
The top's ECO stage ran three rounds:

.. code-block:: text

   eco round 1, extracted: 6 slew and capacitance pins, setup 29.4 ps, hold -9.0 ps   (6 drivers sized up)
   eco round 2, extracted: 0 slew and capacitance pins, setup 29.4 ps, hold -1.8 ps
   eco round 3, extracted: 0 slew and capacitance pins, setup 29.4 ps, hold -1.8 ps
   final stage, flow extraction: setup +28.8 ps at SS, hold -1.8 ps at FF (TNS -2.5 ps)

In rounds 2 and 3 the hold repair found no endpoint under 5 ps in its path search while the scenes' worst hold read
-1.8 ps, so the stage changed nothing for it; the cause was not looked into in this run.

Sign-off of the top (runs/r7/top_signoff.txt, run with --record on the pending list of commit 07c443e): SIGNOFF
FAIL, with every check passed but these: routing, LVS, parasitics, slack, electrical and record failed only because
their pending rows were still listed and nothing failed under them, and levels is open because the lane's own run
ends SIGNOFF OPEN. Setup +26.0 ps, hold +0.6 ps; DRC, the drop, clocks, gatesim and mutants pass. The six rows are
now out of the pending list; a whole run with that list was not made, so the top's SIGNOFF OPEN is expected and not
seen. Scan shift passes on sign-off's netlists of every level at the top (36,284 scan flops on 22 chains, 5,632
bits).

Flat timing (make flat-timing, own check, on sign-off's netlists and extraction of every level):

.. code-block:: text

   flat SS worst setup slack: -34.3 ps (limit 0) FAIL
   flat SS worst hold slack: -7.0 ps (limit 0) FAIL
   flat SS setup to the sensor: +3510.6 ps, hold to the sensor: +3805.2 ps, setup from: +530.1 ps, hold from: +1931.5 ps
   flat SS u_lane2: clk at its clock input 297.9 ps, its registers' mean +49.7 ps from the top's registers' mean
   flat SS clk arrival spread over the registers of every level: 203.6 ps
   flat FF worst hold slack: +0.6 ps (limit 0) pass
   flat FF clk arrival spread over the registers of every level: 114.2 ps

The setup miss is lane 2's shim input shim4_block[32]: five BUFx12f repeaters (235 ps) and, inside the lane, a
HB4xp67 hold delay cell of 188 ps ahead of the input register u_lane2/g_instance[0].u_lock.input_block[32]_reg,
which the tree clocks 41.7 ps before the input's reference. The hold miss at SS is u_switch/req_instance[5]_reg to
g_station[1].u_request_station.data_out[1]_reg: the station's register is clocked 116.9 ps after the switch's, and
the data takes 115.9 ps. Sign-off's
slack check at the top, which times the partitions by their views, passes both. The first flat run of r7 reported
the asynchronous group's +405.9 ps as the worst setup slack and passed: the check took the first path group's slack
rather than the least. Commit 98ac266 takes the least over the groups, and the runs above are its.

Own checks on the top: make targets passes (SLVT 27.7%, channels 10.73 to 11.88 um), make sensor-ir passes (0.824%
VDD and 0.604% VSS at the sensor's pins, limit 1.0%), make channel-use passes (above).
