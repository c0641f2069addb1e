Run r8: make signoff from an empty build folder
===============================================

Run r8 is ``make signoff`` from an empty build folder at eight threads, with the lane and the switch built side by
side and then the top built beside the partitions' sign-off runs. make was started three times on the same build
folder. The first start (commit acbdb82) was stopped in the partitions' detailed routes, when the machine ran out of
memory beside another job and a stray kill reached the recipe shells. The second (commit 161ff5f) was stopped while
its detailed routes ran, so that the ECO stage could take a fourth round, and the routes were left to finish. The third
start (commit 65e76b1) kept the routed databases and ran every later stage. The flow's stage scripts up to the
detailed route are the same at all three commits, so every content key matches the third start's files. The figures
below are run r8's; the lane's and the switch's sign-off runs used the pending list of commit 65e76b1.

Clock slew at the lane's head registers (clocks)
------------------------------------------------

Before (run r7, sign-off at TT): 74.1 ps against 60 ps at 8 pins of one leaf,
``clknet_3_0__leaf_g_instance[1].g_bank[1].u_queue.g_head[4].u_gate.gated_clk``.

Cause. The leaf's buffer (BUFx16f) drove nine head registers on both sides of the SRAM column of bank 1. Four lay
east of the column beside the buffer and five west of it. The route ran from the buffer south under the column's end
on M2, back north on M3 and M5 and east again on M4, 87 um to a register 17 um from the buffer. The pins on the far
side saw 61.6 to 74.1 ps at TT and the near ones 15.7 to 35.9 ps. The SRAMs obstruct M1 to M4, and the tree builder
clusters the registers below a clock gate without regard to them.

Fix (commit acbdb82). The ECO stage measures every clock leaf on the routed extraction and splits a leaf whose worst
pin is over 55 ps at SS among copies of its buffer. Each copy is fed from the buffer's own input, so the depth of
the tree stays, and takes the loads on one side of each SRAM inside the leaf's bounding box. On run r7's routed
lane the step found 6 leaves over 55 ps and placed 8 copies, which changed 20 nets.

After (run r8). The lane's first ECO round found 5 leaves over 55 ps at SS and placed 7 copies. The worst leaf,
under ``g_instance[0].g_bank[1].u_queue.g_head[0]``, read 140.1 ps, worse than anything in run r7, and the next
round found none.

.. code-block:: text

   eco round 1, extracted: 5 slew and capacitance pins, 5 clock leaves over 55.0 ps, setup -3.7 ps, hold -8.2 ps
   eco round 1: 7 clock buffer copies, timing repair left to the next round
   eco round 2, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup -9.4 ps, hold -15.5 ps

Sign-off reads the lane's worst clock slew at 49.8 ps at TT (74.1 ps in run r7), and its clocks check fails only on
the pending row lane:clocks, under which nothing fails any more. The row is removed.

Lane 2's shim input in flat timing at SS (setup)
------------------------------------------------

Before (run r7, make flat-timing-SS): -34.3 ps at ``u_lane2/g_instance[0].u_lock.input_block[32]_reg``.

Cause. The lane's hold repair put a HB4xp67 between the shim input ``in0_block[32]`` and its port buffer. Its delay
follows its input slew, which in the lane alone comes from the SDC's BUFx4 and in the top from the last of five
BUFx12f repeaters over a long wire. It took 122 ps in the lane and 188 ps in flat timing, and the lane's view counted
the first.

Fix (commit acbdb82). A partition's hold repair holds the nets of its input ports (319 in the lane, 1,204 in the
switch), so that its delay cells stand behind the port buffers, whose input takes the top's slew.

After: not measured. The top of run r8 had not reached its ECO stage when this record was written (The top, below).

Hold from the switch to a request station in flat timing at SS (hold)
---------------------------------------------------------------------

Before (run r7): -7.0 ps from ``u_switch/req_instance[5]_reg`` to
``g_station[1].u_request_station.data_out[1]_reg``, where the top's own timing read +6.3 ps.

Cause. write_timing_model writes one arc from the clock to each output, the latest. The switch's view gave 307.3 ps
at SS for ``req_instance[5]``, and the earliest path took 292.5 ps before derating, so the top's hold on the
partitions' outputs counted about 5% too much delay.

Fix (commit acbdb82). The top's constraints derate the partitions' views to 0.90 on early paths and keep 1.05 on
late paths.

After: not measured. The top of run r8 had not reached its ECO stage when this record was written (The top, below).

The top ECO stage's hold search (hold)
--------------------------------------

Before (run r7): the top's ECO rounds 2 and 3 read -1.8 ps at FF (scan shift paths into
``g_station[1].u_request_station.valid_out[2]_reg/SI``) and inserted nothing, since the endpoint search found no
path under 5 ps.

Cause. find_timing_paths searched the first scene (SS) only.

Fix (commit 161ff5f). The search reads each scene's report of paths under 5 ps.

After: not measured. The top of run r8 had not reached its ECO stage when this record was written (The top, below).

Slew at the fast corner (electrical)
------------------------------------

Before: run r7 passed electrical at every level. In run r8 the lane and the switch fail it at FF.

.. code-block:: text

   lane    fail slew/func/FF: 14 pins over; worst g_instance[0].g_bank[2].u_queue.ahead[2]_reg/SE 0.3283 ns (at most 0.32)
   switch  fail slew/func/FF: 9 pins over; worst _33117_/C1 0.3251 ns (at most 0.32)

Cause. The ECO stage judges slew in one session with the slow and the fast corner, whose fast scene read 298.2 ps at
the lane's worst pin. The fast corner alone reads 328.3 ps there, as sign-off does, so the ECO stage saw no miss and
sized nothing. Run r7 passed with margins of a few picoseconds on the same nets.

Fix (commit 67347dd, after run r8). Each ECO round first reads slew and capacitance at the fast corner in a session
of its own, and the drivers of the pins that it lists join the round's sizing. On run r8's routed lane that session
lists the same 14 pins as sign-off. It has not been run through a build.

Results
-------

=========  ====================================================================================================
level      sign-off (runs/r8)
=========  ====================================================================================================
lane       SIGNOFF FAIL: electrical (above) and clocks, whose only failure is the pending row lane:clocks, under
           which nothing fails any more; 26 checks pass. Setup +5.1 ps, hold +4.2 ps at FF, clock slew 49.8 ps
           at TT, port skew 33.0 ps, drop 0.447%. Synthesis gives 33,371 cells, the final stage 37,069
switch     SIGNOFF FAIL: electrical alone; 27 checks pass. Setup +14.4 ps, hold +4.3 ps at FF, clock slew 38.4 ps,
           port skew 34.4 ps, drop 0.345%. Synthesis gives 24,315 cells, the final stage 27,741
=========  ====================================================================================================

Both detailed routes ended with 0 violations. The lane's ECO stage ran four rounds and the switch's three. The latency
run (11 cycles) and the R4 run pass on the RTL.

The top
-------

The top was synthesized, placed and given its clock tree and global route on the partitions' r8 views. Its
detailed route ended at 4 violations after 64 iterations, each a short on M6 between a top net and the obstruction
of ``u_lane1`` at the lane's east edge (x 139.32 um, y 148.4 to 172.8 um), the place of run r6's two violations.

.. code-block:: text

   violation type: Short
           srcs: net:g_station\[0\].u_read_station.data_in\[51\] inst:u_lane1
           bbox = (139.1890, 148.3520) - (139.3200, 148.3840) on Layer M6
   route_drc_violations 4
   route retry: the wires of 4 nets taken up (4 named by the violations, the rest on the cells of 0 pins)

The retry routed the four nets again and still read 4 violations at its 59th iteration when this record was
written. Each wire runs 0.07 to 0.26 um into the lane's outline, so the cause lies in how the top's M6 wires end at
that edge, not in congestion. It was not found in this run. The top's ECO and final stages, its sign-off run and the
own checks on it (flat timing, drop at the sensor, targets, channel use, the top's scan flush) did not run.

What failed or went unchecked
-----------------------------

- the top, from the end of its detailed route on (above), so the three fixes for run r7's flat-timing misses and the
  top's hold at FF are not measured;
- slew at FF at the lane and the switch, whose fix (commit 67347dd) came after the run;
- the lane's clocks check, which failed on its pending row alone (the row is now removed);
- the final stage's own timing report, which read hold -16.2 ps at FF at the lane's shim inputs where sign-off read
  +4.2 ps, because it chose the port budgets' reference register before its scenes and extraction (commit e1e2917,
  after the run, reads the constraints again and gives +3.4 ps on run r8's lane);
- the hand-off views, which were not written from run r8.
