Run r10: release 1.0
====================

Run r10 is one ``make signoff SIGNOFF_FLAGS=--record THREADS=7`` from an empty build folder, followed by ``make
handoff``. It started at 08:42 on commit 0a1fe8a. At 10:12, while the two partitions' ECO stages ran, the checkout
moved to commit 078314a and then to c604bc4, the same tree with an experiment renamed in doc/plan.rst, so that the top
would be built with lane 2 aligned 80 ps after the top's registers (the record of runs x4 and x5). The two commits change
flow/top/settings.tcl and doc/plan.rst only. Each step of ``make signoff`` is a make of its own that hashes its
stages' inputs when it starts; the partitions' inputs are the same bytes at 0a1fe8a and c604bc4, and the top's stages
all started after the move, so every stage of run r10 ran once, on the inputs of commit c604bc4. Release 1.0 is commit
c604bc4.

The build ran at seven threads, the two partitions side by side. Runs x6 (four threads, at lower priority) and a CI
run on a fresh clone of commit 4d4a16b (three jobs, lowest priority; passed in 24 min 19 s) shared the machine. The
hand-off (``make handoff``) started while the last sign-off step, the top's scan flush, still simulated; it reads the
final databases and the views, which that step does not write.

Release 1.0 is not signed off. The lane and the switch end SIGNOFF PASS. The top ends SIGNOFF FAIL on one hold
endpoint at SS (-1.8 ps), flat timing at SS misses setup by 100.9 ps on a scan input into the switch in the functional
mode, and the top's scan flush fails on one chain. Every other check of ``make signoff`` passes, and lane 2's shim
inputs, run r9's flat setup miss, now meet setup in flat timing (+8.2 ps at worst, run r9 -39.3 ps).

Summary of ``make signoff`` (runs/r10/summary.txt, one line a step; runs/r10/*_signoff.txt has each level's checks):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - lane
     - SIGNOFF PASS, 28 checks: setup +3.2 ps at SS, hold +4.8 ps at FF, slew 0.3035 ns at FF, clock slew 44.3 ps at
       TT, port skew 27.1 ps at SS, drop 0.446% VDD and 0.349% VSS
   * - switch
     - SIGNOFF PASS, 28 checks: setup +12.4 ps at SS, hold +4.9 ps at FF, slew 0.3167 ns at FF, clock slew 40.3 ps,
       port skew 38.4 ps, drop 0.323% VDD and 0.350% VSS
   * - top
     - SIGNOFF FAIL, 28 checks pass and slack fails: hold -1.8 ps at SS in both modes at
       ``g_station[3].u_request_station.data_out[26]_reg/SI`` (1 of 7,097 endpoints), +6.0 ps at TT, +3.6 ps at FF;
       setup +38.1 ps at SS; routing, DRC, LVS and levels pass; slew 0.3124 ns at SS, clock slew 42.5 ps, drop
       1.558% VDD and 1.723% VSS
   * - flat timing at SS
     - fails: setup -100.9 ps (``scan_in[18]`` to ``u_switch/u_crossbar.select_q[1][57]_reg/SI``), hold -1.8 ps (the
       top's endpoint above); the sensor interface passes
   * - flat timing at FF
     - passes: hold +3.6 ps; the sensor interface passes
   * - latency, R4
     - pass: 11 cycles from a map read to ``odu_block`` (at most 16); no unknown control output after reset
   * - scan shift
     - lane and switch pass (1,024 bits each); the top fails: chain 20, the top's own 2,206 registers on clk, gives
       130 wrong bits of 5,632 from cycle 2208 on, and the other 21 chains pass (runs/r10/scan_top.txt)
   * - sensor drop, sensor routing
     - pass: 0.826% VDD and 0.606% VSS at the sensor's pins (at most 1.0%); 0 shapes over the sensor outside its
       pins' windows
   * - targets, channel use
     - pass: utilization 59.4% (lane) and 53.2% (switch), SLVT 5.5%, 4.2% and 27.5%; 4 channels, at most 66.8% of a
       layer's tracks (u_lane3/u_switch, M6), overflow 0

The builds
----------

The lane's stages gave the same figures as run r9's lane, which ran the same flow from run r8's clock tree at seven
threads: its detailed route database has the same size to the byte, and its ECO rounds read the same setup and hold
(+5.4 ps and +4.3 ps in the fourth). The switch was built whole for the first time since run r8; its ECO stage's
fourth round found no slew pin, setup +12.0 ps and hold +4.5 ps. Synthesis gave 33,371 cells for the lane, 24,315 for
the switch and 9,858 for the top.

The top's tree stage placed lane 2's registers +86.1 ps after the top's at SS and +77.0 ps at FF. Its global route
ended with overflow 0, setup +34.0 ps and hold +5.1 ps (SS) and +4.9 ps (FF) on the views, and its detailed route with
0 violations after 38 iterations. The ECO stage ran all four rounds:

.. code-block:: text

   eco round 1, extracted: 1 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 37.3 ps, hold -15.4 ps
   eco round 2, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 38.1 ps, hold -1.8 ps
   eco round 3, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 38.1 ps, hold -1.8 ps
   eco round 4, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 38.1 ps, hold -1.8 ps

Lane 2's shim inputs in flat timing (class closed)
--------------------------------------------------

Before (run r9): setup -39.3 ps at SS at ``shim4_block[32]``, and 39 of lane 2's 268 shim inputs below 0.

Cause (runs x4 and x5): C_S cannot carry lane 2's bundle on M4 and M6, so its stages run
partly on M2 and M3 and reach the lane's pins with up to 112.8 ps of slew; the lane's view leaves out the port
buffer's slower delay under that slew and the variation on the top's share of the tree, about 50 ps together.

Fix (commit c604bc4): lane 2's registers are aligned 80 ps after the top's, from the 224.3 ps that its outputs had to
spare at SS (design plan, Budgets).

After (run r10, runs/r10/flat_timing.txt): lane 2's worst shim input meets setup by +8.2 ps at SS
(``u_lane2/g_instance[1].u_lock.input_block[4]_reg``). Run x6, the same top on run r9's partitions, gave +10.9 ps.

Open after run r10
------------------

The top's hold at SS (signoff/pending, top:slack). One scan input of a request station,
``g_station[3].u_request_station.data_out[26]_reg/SI``, fed straight from the QN of
``g_group[0].u_deskew.oh_position[59]_reg`` (111.4 ps with 9.3 ps of wire), misses hold by 1.8 ps at SS: the station's
register is clocked 120.1 ps after the deskew register (the ECO stage's report at SS). In rounds 3 and 4 the ECO
stage's hold repair (``repair_hold`` with a 5 ps margin) resized one cell and read the endpoint at +5.0 ps in its own
session, so its delay-cell pass found nothing to do; the next round's extraction read -1.795 ps again. Why the resize
does not carry into the next round was not found in this run.

Flat timing at SS (tests/pending, flat-timing:SS). The top's ``scan_in[18]`` reaches the switch's scan input
``scan_in[2]`` through one BUFx16f (``wire1536``); the top's net and the switch's net from its pin to its port buffer
``input5292`` carry 54.1 fF, the port buffer sees 699.5 ps of slew after 232.3 ps of wire, and the HB4xp67 hold cell
behind it takes 197.9 ps. The functional mode times this scan input like data, with 300 ps of input delay. Sign-off on
the views passes the path, since the switch's view counts the slew of its own session at that pin, and the top's
electrical check sees the slew at the switch's pin, not at its port buffer. In run r9 the worst flat path was lane 2's
shim input at -39.3 ps, so on run r9's switch this path was no worse than that; the two switches' placements were not
compared.

Hand-off views
--------------

``make handoff`` built the views of every level from run r10's final databases and read each back
(runs/r10/handoff_readback.txt).

The top's scan flush (tests/pending, scan:top). Chain 20, the top's own 2,206 registers on clk, puts out the wrong bit
130 times in 5,632 from cycle 2208 on (runs/r10/scan_top.txt); the other 21 chains pass, and run r9's flush passed.
The chain holds both ends of the hold miss above, whose capturing register is clocked 120.1 ps after the launching
one. The flush simulates the netlist with the kit's models and no delays; whether it loses the bit at that pair was
not checked in this run.

