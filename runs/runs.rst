Runs
====

One row for each level of each run. WNS, TNS and hold are at the SS corner with the SDC's derates and uncertainty.
Overflow is the global route's estimate at placement unless the stage says otherwise. Area is the synthesized cell
area including macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - p1
     - d9d50f6
     - lane
     - detailed placement
     - +81.1
     - 0
     - +20.6
     - 879
     - not run
     - 7,596
   * - p1
     - d9d50f6
     - switch
     - detailed placement
     - +5.7
     - 0
     - +21.1
     - 14
     - not run
     - 3,921
   * - p1
     - d9d50f6
     - top
     - detailed placement
     - -211.9
     - -7,182
     - +23.8
     - 205,877
     - not run
     - 1,791
   * - p2
     - 8414487
     - lane
     - detailed placement
     - +80.1
     - 0
     - +20.7
     - 399
     - not run
     - 7,639
   * - p2
     - 8414487
     - switch
     - detailed placement
     - +18.9
     - 0
     - +20.6
     - 83
     - not run
     - 3,925
   * - p2
     - 8414487
     - top
     - detailed placement
     - -19.4
     - -349
     - +40.6
     - 73,050
     - not run
     - 1,797
   * - s1
     - a2f035a
     - lane
     - synthesis, twice
     - 
     - 
     - 
     - 
     - not run
     - 7,639
   * - t1
     - a2f035a
     - flat
     - placement, estimate
     - +774.8
     - 0
     - -13.2 (FF)
     - 
     - not run
     - 
   * - m3
     - 83d84e6
     - top
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - p3
     - ebff92f
     - top
     - placement, global route not kept
     - -18.1 (-90.8 routed)
     - -287
     - +37.7
     - 0 (estimate 531)
     - not run
     - 
   * - p3
     - ebff92f
     - switch
     - detailed placement
     - +16.2
     - 0
     - +20.8
     - 
     - not run
     - 
   * - g1
     - da9e9bc
     - top
     - power grid, drop estimate
     - 
     - 
     - 
     - 
     - not run
     - 
   * - b1
     - d7680a4
     - lane
     - detailed route, stopped in its third pass
     - +9.2 (global route)
     - 0
     - -7.7 (FF)
     - 0 (adjustment 0.2/0.1); 22,609 routing violations
     - not run
     - 
   * - b1
     - d7680a4
     - switch
     - detailed route, stopped in its second pass
     - +2.7 (global route)
     - 0
     - +4.5 (FF)
     - 0; 50,442 routing violations after the first pass
     - not run
     - 
   * - b2
     - 428e83d
     - lane
     - global route, failed (GRT-0116)
     - -101.2 (after repair)
     - 
     - -151.2 (FF)
     - 0 by detours
     - not run
     - 
   * - r1
     - c9c8dc1
     - lane
     - final database, GDS, views, sign-off run
     - -67.9 (sign-off)
     - -6,746
     - -90.3 (FF, sign-off)
     - 0 at global route; 0 routing violations
     - passed (sign-off)
     - 
   * - r1
     - c9c8dc1
     - switch
     - final database, GDS, views, sign-off run
     - +27.5 (sign-off)
     - 0
     - +0.06 (sign-off)
     - 0 at global route; 0 routing violations
     - passed (sign-off)
     - 
   * - x1
     - b156d27
     - top
     - clock tree, stopped in hold repair (RSZ-3009)
     - -139.1 (tree, before repair)
     - -35,705
     - -192.2 (SS, before repair)
     - 3
     - not run
     - 
   * - r2
     - 6110e62
     - top
     - global route (detailed route started, not ended)
     - -100.0 (global route)
     - -22,900
     - +8.0
     - 0 at global route
     - not run
     - 73,253 with the partitions and the sensor
   * - r3
     - f9df332
     - lane
     - final database after the ECO stage, GDS, views, sign-off run
     - -0.1 (sign-off)
     - -0.1
     - -7.6 (FF, sign-off)
     - 0 at global route; 0 routing violations
     - passed (sign-off)
     - 7,605.9
   * - r3
     - f9df332
     - switch
     - final database after the ECO stage, GDS, views, sign-off run
     - -5.6 (sign-off, an output)
     - -5.6
     - +1.2 (sign-off)
     - 0 at global route; 0 routing violations
     - passed (sign-off)
     - 3,925.3
   * - r3
     - 28eed99
     - top
     - final database (no ECO stage), GDS, sign-off run in three parts
     - -57.0 (sign-off, an output); -5.9 at an input
     - -81.5
     - -30.6 (FF, sign-off)
     - 0 at global route; 0 routing violations
     - failed (sign-off): a VDD short, 77 rule misses
     - 1,960.7 (top cells); 73,253 with the partitions and the sensor
   * - r4
     - a8642aa
     - lane
     - final database after the ECO stage, GDS, views, sign-off run
     - -23.6 (sign-off, 4 output registers)
     - -55.8
     - +5.7 (FF, sign-off)
     - 0 at global route (40 extra iterations); 0 routing violations
     - passed (sign-off)
     - 7,605.9
   * - r4b
     - 9328f34
     - lane
     - final database from the detailed route (ECO stage stopped on DRT-1231), GDS, views, sign-off run
     - passes (sign-off)
     - 0
     - -1.6 (FF, sign-off)
     - 0 at global route; 0 routing violations
     - passed (sign-off)
     - 7,605.9
   * - r4
     - a8642aa
     - switch
     - final database after the ECO stage, GDS, views, sign-off run
     - passes (sign-off)
     - 0
     - -13.1 (FF, sign-off)
     - 0 at global route; 0 routing violations
     - passed (sign-off)
     - 3,925.3
   * - r4
     - 6fc628d
     - top
     - final database from the detailed route (no ECO stage), GDS, sign-off run
     - -50.6 (sign-off, shim inputs of lane 2)
     - -1,415
     - -4.7 (FF, sign-off)
     - 0 at global route; 0 routing violations
     - failed (sign-off): 54 M4.W.3 in the switch's SRAM rows; LVS passed
     - 1,960.7 (top cells); 73,253 with the partitions and the sensor
   * - g2
     - 07b6ff8
     - top
     - run r3's final database with its grid rebuilt; drop and decks only
     - not timed
     - not timed
     - not timed
     - not routed again
     - 54 M4.W.3 in the switch (no signal wires); VSS drop 1.73%, VDD 1.57% (sign-off's check)
     - 1,960.7 (top cells)
   * - x2
     - 3b124e5
     - top
     - global route on run r3's final views, flat timing
     - -43.3 (global route)
     - not recorded
     - +5.1 (global route); -6.7 at SS in flat timing
     - 0 at global route
     - not run
     - 1,960.7 (top cells)
   * - x3
     - cf3d744
     - top
     - global route on run r4's final views with the shim changes (repeaters, resistance-aware route, lane 2's clock)
     - +18.3 (global route)
     - 0
     - +5.2 (global route); +5.1 at FF
     - 0 at global route
     - not run
     - 1,960.7 (top cells)
   * - r5a
     - de0d76b
     - switch
     - final database after three ECO rounds (the ECO stage of commit f1b6a70 without its slow-load buffers), GDS, views, sign-off run
     - +24.2 (sign-off)
     - 0
     - -16.1 (FF, sign-off; the flow read +10.0 against a reference register 31.8 ps late)
     - 0 at global route; 0 routing violations
     - passed (sign-off)
     - 3,925.3
   * - r5c
     - 3ff5c74
     - lane
     - final database from the detailed route (ECO stage stopped on DRT-1231, then 277 shorts), GDS, views, sign-off run
     - +13.0 (sign-off)
     - 0
     - -2.1 (FF, sign-off, 2 endpoints)
     - 0 at global route; 0 routing violations
     - passed (sign-off)
     - 7,605.9
   * - r5c
     - 3ff5c74
     - switch
     - final database after an ECO stage that repaired nothing, GDS, views, sign-off run
     - +27.3 (sign-off)
     - 0
     - -0.7 (FF, sign-off, 1 endpoint)
     - 0 at global route; 0 routing violations
     - passed (sign-off)
     - 3,925.3
   * - r5e
     - 3313ab3
     - switch
     - r5c's routed database through an ECO stage on hold only, final database, GDS, views, sign-off run
     - +27.3 (sign-off)
     - 0
     - -2.8 (FF, sign-off, 3 endpoints)
     - 2 nets left open by the ECO stage's reroute (0 routing violations counted)
     - passed (sign-off); LVS missed the 2 open nets
     - 3,925.3
   * - r5c
     - ee03a4d
     - top
     - synthesis to global route on the partitions' r5a views, detailed route, three ECO rounds and the final stage on their r5c views, sign-off run with the switch of r5e
     - -106.1 (sign-off, shim inputs of lane 2 behind the ECO stage's delay cells)
     - -14,090
     - -23.6 (SS, sign-off, on an open net)
     - 0 at global route; 0 routing violations; 2 nets left open by the ECO stage's reroute
     - passed (sign-off, 238 of 1,188 windows); LVS missed the 2 open nets
     - 1,960.7 (top cells); 73,253 with the partitions and the sensor
   * - r5a
     - de0d76b
     - lane
     - tree with leaves of 8 within 20 um, global and detailed route, three ECO rounds (repair to 20 and 10 ps), stopped before the final stage
     - -137.9 (flow's extraction after the third round; -184.9 after the first, a repaired net at 0.856 ns of slew)
     - not recorded
     - -4.8 (flow's extraction, reference register chosen before the parasitics)
     - 0 at global route; 0 routing violations in each round
     - not run
     - 7,605.9
   * - r5b
     - f1b6a70
     - lane, switch
     - ECO stage with a buffer at each slow load, stopped in its second round
     - lane -226.0, switch +24.1 (flow's extraction after round 1)
     - not recorded
     - lane -6.0, switch +9.6 (flow's extraction)
     - 0 routing violations in round 1; switch slew pins 29 to 58
     - not run
     - 7,605.9 / 3,925.3
   * - r6
     - 6f08f33
     - lane
     - synthesis to detailed route (commit 7c43164, the swap change), ECO stage in three rounds, final database, GDS, views, sign-off run
     - passes (sign-off)
     - 0
     - passes (sign-off)
     - 0 at global route; 0 routing violations
     - passed (sign-off)
     - not recorded
   * - r6b
     - 6f08f33
     - switch
     - synthesis to detailed route (commit 7c43164), ECO stage in three rounds, final database, GDS, views, sign-off run
     - +24.0 (sign-off)
     - 0
     - +3.5 (sign-off)
     - 0 at global route; 0 routing violations
     - passed (sign-off)
     - not recorded
   * - r6
     - 6f08f33
     - top
     - synthesis to global route on the partitions' r6 views; the detailed route stopped at 2 violations
     - +5.1 (global route, flow)
     - 0
     - +4.2 (FF, global route, flow)
     - 0 at global route; 2 routing violations on M6 at lane 1's east edge
     - not run
     - not recorded
   * - r7
     - 445fe64
     - lane
     - synthesis to global route (commit b7290c9) and detailed route (2dedba4) from an empty build folder through make, ECO stage in three rounds, final database, GDS, views, sign-off run with --record
     - +7.1 (sign-off)
     - 0
     - +4.5 (FF, sign-off); +20.3 at SS
     - 0 at global route; 0 routing violations
     - passed (sign-off)
     - not recorded
   * - r7
     - e7efa28
     - switch
     - synthesis to global route (commit b7290c9) and detailed route (2dedba4) from an empty build folder through make, ECO stage in three rounds with one split net, final database, GDS, views, sign-off run with --record
     - +5.4 (sign-off)
     - 0
     - +2.1 (FF, sign-off); +19.5 at SS
     - 0 at global route; 0 routing violations
     - passed (sign-off)
     - not recorded
   * - r7
     - 79a9b3c
     - top
     - synthesis (commit 2dedba4's tree, synthesis scripts as at b7290c9), floorplan to final stage at 79a9b3c on the partitions' r7 views, ECO stage in three rounds, sign-off run with --record
     - +26.0 (sign-off); -34.3 in flat timing
     - 0
     - +0.6 (FF, sign-off); +6.3 at SS; -7.0 at SS in flat timing
     - 0 at global route; 0 routing violations
     - passed (sign-off)
     - not recorded
   * - r8
     - 65e76b1
     - lane
     - make signoff from an empty build folder, synthesis to final stage, views and sign-off run with --record; the ECO stage in four rounds, with 7 clock buffer copies in the first
     - +5.1 (sign-off)
     - 0
     - +4.2 (FF, sign-off); +20.0 at SS
     - 0 at global route; 0 routing violations
     - passed (sign-off)
     - not recorded
   * - r8
     - 65e76b1
     - switch
     - make signoff from an empty build folder, synthesis to final stage, views and sign-off run with --record; the ECO stage in three rounds
     - +14.4 (sign-off)
     - 0
     - +4.3 (FF, sign-off); +12.3 at SS
     - 0 at global route; 0 routing violations
     - passed (sign-off)
     - not recorded
   * - r8
     - 65e76b1
     - top
     - synthesis to detailed route on the partitions' r8 views; the detailed route and its retry stopped at 4 M6 shorts against lane 1's obstruction at its east edge; the run was stopped there
     - not measured
     - not measured
     - not measured
     - 4 routing violations
     - not run
     - not recorded
   * - r9
     - a06292e
     - switch
     - ECO stage in four rounds (59 slew pins at FF in the first, one split net in the third), final stage and views at commit a06292e on run r8's routed database; sign-off run with --record (pending list of commit 26129c0): SIGNOFF PASS
     - +14.4 (sign-off)
     - 0
     - +4.3 (FF, sign-off)
     - 0 at global route; 0 routing violations
     - passed (sign-off)
     - not recorded
   * - r9
     - e396067
     - lane
     - global route (slew margin 30%) to final stage and views on run r8's clock tree, at seven threads; ECO stage in four rounds with 11 clock buffer copies in the first; sign-off run with --record (pending list of commit 446d152): SIGNOFF PASS
     - +3.2 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0 at global route; 0 routing violations
     - passed (sign-off)
     - not recorded
   * - r9
     - a6071cc
     - top
     - synthesis to ECO stage at commit a6071cc on the switch's r9 and the lane's r8 views, with lane 1's east halo of 3.24 um; ECO stage stopped after one round (second round's measurement: setup +12.9 ps, hold +0.8 ps); final stage on its routed database; sign-off run with --record on the lane's and the switch's r9 views (pending list of commit 446d152): SIGNOFF PASS; flat timing at SS misses setup
     - +12.5 (sign-off); -39.3 in flat timing
     - 0
     - +4.0 (FF, sign-off); +5.8 at SS; +9.1 at SS and +4.8 at FF in flat timing
     - 0 at global route; 0 routing violations after 38 iterations
     - passed (sign-off)
     - not recorded
   * - x4
     - 0a1fe8a
     - top
     - first part of the global route stage on run r9's tree database, with M2 in C_S and C_H and M3 in V1 and V2 cut to 15% (the record of runs x4 and x5); stopped with overflow (GRT-0116)
     - not reached
     - not reached
     - not reached
     - 978 at global route (0 without the cut)
     - not run
     - not recorded
   * - x5
     - 0a1fe8a
     - flat
     - flat timing of run r9 with lane 2's clock alignment buffer 40 and 60 ps slower at SS, 27 and 40 ps at FF (the record of runs x4 and x5)
     - -3.5 and +14.4 in flat timing
     - not recorded
     - +9.1 at SS; +4.8 and -8.6 at FF in flat timing
     - not run
     - not run
     - not recorded
   * - x6
     - c604bc4
     - top
     - synthesis to final stage on run r9's partition views with lane 2 aligned 80 ps after the top's, four threads (the record of runs x4 and x5); flat timing on the final stage's own extraction, no sign-off run
     - +23.9 (ECO stage); +10.9 in flat timing
     - 0
     - +5.0 (ECO stage); +6.1 at SS and +4.8 at FF in flat timing
     - 0 at global route; 0 routing violations
     - not run
     - not recorded
   * - r10
     - c604bc4
     - lane
     - release 1.0: make signoff from an empty build folder at seven threads (run r10's record); sign-off run with --record: SIGNOFF PASS
     - +3.2 (sign-off)
     - 0
     - +4.8 (FF, sign-off)
     - 0 at global route; 0 routing violations
     - passed (sign-off)
     - not recorded
   * - r10
     - c604bc4
     - switch
     - release 1.0: make signoff from an empty build folder at seven threads; sign-off run with --record: SIGNOFF PASS
     - +12.4 (sign-off)
     - 0
     - +4.9 (FF, sign-off)
     - 0 at global route; 0 routing violations
     - passed (sign-off)
     - not recorded
   * - r10
     - c604bc4
     - top
     - release 1.0: make signoff from an empty build folder, lane 2 aligned 80 ps after the top's; ECO stage in four rounds; sign-off run with --record: SIGNOFF FAIL on hold at SS (1 endpoint); flat timing at SS misses setup on scan_in[18] into the switch
     - +38.1 (sign-off); -100.9 in flat timing (+8.2 at lane 2's shim inputs)
     - 0
     - -1.8 at SS (sign-off and flat timing); +3.6 at FF
     - 0 at global route; 0 routing violations after 38 iterations
     - passed (sign-off)
     - not recorded
   * - x7
     - 03512d6
     - top
     - the top with the views' slew limit on run r10's partitions (run r11's top stages on other partition views); stopped in its detailed route to leave memory to run r11
     - +49.0 at global route
     - 0
     - +5.0 at SS, +5.4 at FF (global route)
     - 0 at global route
     - not run
     - not recorded
   * - r11
     - 03512d6
     - lane
     - release 1.1: make signoff from an empty build folder at seven threads (run r11's record); ECO stage clean in its fourth round; sign-off run with --record: SIGNOFF PASS
     - +3.2 (sign-off)
     - 0
     - +4.8 (FF, sign-off)
     - 0 at global route; 0 routing violations
     - passed (sign-off)
     - not recorded
   * - r11
     - 03512d6
     - switch
     - release 1.1: make signoff from an empty build folder at seven threads; sign-off run with --record: SIGNOFF PASS
     - +12.4 (sign-off)
     - 0
     - +4.9 (FF, sign-off)
     - 0 at global route; 0 routing violations
     - passed (sign-off)
     - not recorded
   * - r11
     - 03512d6, top's sign-off again at 0e0e44e
     - top
     - release 1.1: make signoff from an empty build folder; views with the kit's slew limit; ECO stage clean in its third round; sign-off in make signoff: SIGNOFF FAIL on the stale pending row top:slack alone; again at 0e0e44e with --record: SIGNOFF PASS (29 checks); flat timing, scan flush and every own check pass
     - +71.3 (sign-off); +6.8 in flat timing
     - 0
     - +5.1 at SS, +5.7 at FF (sign-off); flat +6.6 at SS, +4.8 at FF
     - 0 at global route; 0 routing violations after 64 iterations and one retry
     - passed (sign-off)
     - not recorded
   * - r12
     - 81da344
     - lane
     - release 1.2: make signoff from an empty build folder at seven threads (run r12's record); ECO stage clean in its fourth round; sign-off run with --record: SIGNOFF PASS; every figure equals run r11's
     - +3.2 (sign-off)
     - 0
     - +4.8 (FF, sign-off)
     - 0 at global route; 0 routing violations
     - passed (sign-off)
     - not recorded
   * - r12
     - 81da344
     - switch
     - release 1.2: make signoff from an empty build folder at seven threads; sign-off run with --record: SIGNOFF PASS
     - +12.4 (sign-off)
     - 0
     - +4.9 (FF, sign-off)
     - 0 at global route; 0 routing violations
     - passed (sign-off)
     - not recorded
   * - r12
     - 81da344
     - top
     - release 1.2: make signoff from an empty build folder; ECO stage clean in its third round; sign-off run with --record: SIGNOFF PASS (29 checks); flat timing, scan flush and every own check pass
     - +71.3 (sign-off); +6.8 in flat timing
     - 0
     - +5.1 at SS, +5.7 at FF (sign-off); flat +6.6 at SS, +4.8 at FF
     - 0 at global route; 0 routing violations after 64 iterations and one retry
     - passed (sign-off)
     - not recorded
   * - x8
     - 1bec528
     - switch
     - trial of the repaired RTL: make signoff from an empty build folder; ECO stage clean in its third round; sign-off run by hand: SIGNOFF PASS (29 checks) (run x8's record)
     - +5.9 (sign-off)
     - 0
     - +3.3 at FF (sign-off)
     - 0 routing violations (sign-off)
     - passed (sign-off)
     - not recorded
   * - x8
     - 1bec528
     - lane
     - trial of the repaired RTL: ECO stage, not converging (round 3: setup -12.9 ps, hold -4.0 ps, 41 slew and capacitance pins on a scan-enable net) (run x8's record)
     - not measured
     - not measured
     - not measured
     - not measured
     - not run
     - not recorded
   * - x9
     - 251a62c
     - lane
     - trial of the repaired RTL with the port clock relay and the ECO's whole-net split: make signoff from an empty build folder, stopped after the partitions' sign-off; ECO stage clean in its third round; SIGNOFF PASS (28 checks) (run x9's record)
     - +14.0 (sign-off)
     - 0
     - +4.0 at FF (sign-off)
     - 0 at global route; 0 routing violations
     - passed (sign-off)
     - not recorded
   * - x9
     - 251a62c
     - switch
     - as run x8 up to global route, byte for byte; ECO stage clean in its third round; SIGNOFF PASS (28 checks) (run x9's record)
     - +5.9 (sign-off)
     - 0
     - +3.3 at FF (sign-off)
     - 0 routing violations (sign-off)
     - passed (sign-off)
     - not recorded
   * - x9
     - 5d276d9
     - top
     - trial: make top-final at 14 threads on run x9's partitions, stopped in detailed route (run x9's record)
     - +62.6 (global route)
     - 0
     - +5.1 (global route)
     - 0 at global route
     - not run
     - not recorded
   * - r13
     - 2aa8b93
     - lane
     - release run of the repaired RTL: make signoff from an empty build folder at seven threads (run r13's record); detailed placement mirrored cells unlike run x9; ECO stage clean in its fourth round; SIGNOFF PASS (28 checks)
     - +15.4 (sign-off)
     - 0
     - +5.5 at FF (sign-off)
     - 0 routing violations (sign-off)
     - passed (sign-off)
     - not recorded
   * - r13
     - 2aa8b93
     - switch
     - as run x9, byte for byte up to detailed route; ECO stage clean in its third round; SIGNOFF PASS (28 checks) (run r13's record)
     - +5.9 (sign-off)
     - 0
     - +3.3 at FF (sign-off)
     - 0 routing violations (sign-off)
     - passed (sign-off)
     - not recorded
   * - r13
     - 2aa8b93
     - top
     - global route at 14 threads: 0 overflow after 41 congestion iterations, then repair_design stopped on RSZ-3006 at a held shim repeater (run r13's record)
     - -170.6 (global route, before repair)
     - -248.8
     - -6.9 (global route, before repair)
     - 0 at global route
     - not run
     - not recorded
   * - x10
     - 2785448
     - top
     - trial: the global route stage alone at 14 threads on run r13's tree database, with the held repeaters released for repair_design; 170 buffers in 95 nets, then no slew miss (run r13's record)
     - +28.0 (global route)
     - 0
     - +5.0 (global route)
     - 0 at global route
     - not run
     - not recorded
   * - r14
     - 2785448
     - lane
     - release run: make signoff from an empty build folder at seven threads, over two sessions; equal to run r13 byte for byte through the final stage and its views; ECO stage clean in its fourth round; SIGNOFF PASS (28 checks, run r13's figures)
     - +15.4 (sign-off)
     - 0
     - +5.5 at FF (sign-off)
     - 0 routing violations (sign-off)
     - passed (sign-off)
     - not recorded
   * - r14
     - 2785448
     - switch
     - release run, as the lane: equal to run r13 byte for byte through the final stage and its views; ECO stage clean in its third round; SIGNOFF PASS (28 checks, run r13's figures)
     - +5.9 (sign-off)
     - 0
     - +3.3 at FF (sign-off)
     - 0 routing violations (sign-off)
     - passed (sign-off)
     - not recorded
   * - r14
     - 2785448
     - top
     - release run at 14 threads: equal to run r13 through the clock tree stage and to run x10 through global route, byte for byte; in detailed route when the session's runs stopped, and its build folder was gone at the next session, so the run ended there
     - +28.0 (global route)
     - 0
     - +5.0 (global route; +5.9 at FF)
     - 0 at global route
     - not run
     - not recorded
   * - x11
     - 2785448
     - top
     - trial: detailed route and ECO stage by hand at four threads, lowest priority, on run x10's global route database; 0 violations after 13 iterations, no retry; ECO round 1 on the extraction: setup -5.3 ps, hold -17.9 ps, 7 slew and capacitance pins; stopped in that round (run x11's record)
     - -5.3 (extraction after detailed route)
     - not recorded
     - -17.9 (extraction after detailed route)
     - 0 routing violations (detailed route)
     - not run
     - not recorded
   * - r15
     - 5c55947
     - lane
     - release run: make signoff from an empty build folder at seven threads; detailed placement as run r13's, then parts from it before the routed database; ECO stage clean in its fourth round; SIGNOFF PASS (28 checks; run r15's record)
     - +8.1 (sign-off)
     - 0
     - +5.0 at FF (sign-off)
     - 0 routing violations (sign-off)
     - passed (sign-off)
     - not recorded
   * - r15
     - 5c55947
     - switch
     - release run, as the lane; ECO stage clean in its third round; SIGNOFF PASS (28 checks, run r13's figures)
     - +5.9 (sign-off)
     - 0
     - +3.3 at FF (sign-off)
     - 0 routing violations (sign-off)
     - passed (sign-off)
     - not recorded
   * - r15
     - 5c55947
     - top
     - release run at 14 threads on run r15's partition views: global route, 0 overflow after 40 congestion iterations, 150 buffers in 89 nets, 24 hold buffers; in detailed route when the session's runs stopped (run r15's record)
     - +55.9 (global route)
     - 0
     - +5.0 (global route; +5.6 at FF)
     - 0 at global route
     - not run
     - not recorded
   * - r16
     - 31a5f1d
     - lane
     - make signoff at seven threads from the grid stage (synthesis and floorplan of an earlier start with the same inputs); grid M3 landings 40 nm high with routing obstructions; ECO stage clean in its third round; SIGNOFF PASS (28 checks); no gap at short edges under its rule (run r16's record)
     - +16.9 (sign-off)
     - 0
     - +5.0 at FF (sign-off)
     - 0 routing violations (sign-off)
     - passed (sign-off, 36 of 168 windows)
     - not recorded
   * - r16
     - 31a5f1d
     - switch
     - as the lane; ECO stage clean in its third round; SIGNOFF PASS (28 checks); no gap at short edges under its rule
     - +4.4 (sign-off)
     - 0
     - +3.0 at FF (sign-off)
     - 0 routing violations (sign-off)
     - passed (sign-off, 36 of 100 windows)
     - not recorded
   * - r16
     - 31a5f1d
     - top
     - at 14 threads on run r16's partition views, the sensor's pins met through eight rows of cuts: global route with 0 overflow after 38 congestion iterations, three rounds of repair_design; detailed route: 1 violation after 64 iterations (M4 spacing at lane 1), and the retry's second attempt, after a DRT-1231, routed clean; ECO round 1 on the extraction: setup -27.4 ps, hold -18.7 ps; in that round when the session's runs stopped (run r16's record)
     - +7.3 (global route)
     - 0
     - +5.4 (global route; +5.4 at FF)
     - 0 at global route
     - not run
     - not recorded
   * - r17
     - 6d7275f
     - lane
     - make signoff at seven threads from an empty build folder (the stage inputs of commit 31a5f1d); ECO stage clean in its fourth round; SIGNOFF PASS (28 checks); mutants 26 of 30 (run r17's record)
     - +12.6 (sign-off)
     - 0
     - +4.5 at FF (sign-off)
     - 0 routing violations (sign-off)
     - passed (sign-off, 36 of 168 windows)
     - not recorded
   * - r17
     - 6d7275f
     - switch
     - as the lane; ECO stage clean in its third round, its lines equal to run r16's; SIGNOFF PASS (28 checks)
     - +4.4 (sign-off)
     - 0
     - +3.0 at FF (sign-off)
     - 0 routing violations (sign-off)
     - passed (sign-off, 36 of 100 windows)
     - not recorded
   * - r17
     - 6d7275f
     - top
     - at 14 threads on run r17's partition views: clock tree stage ended; global route running when the session's runs stopped (run r17's record)
     - +13.7 (clock tree)
     - 0
     - +5.3 (clock tree; +3.9 at FF)
     - not reached
     - not run
     - not recorded
