Run r17: release run of the repaired RTL and the mended grid
============================================================

Run r17 is ``make signoff SIGNOFF_FLAGS=--record THREADS=7 TOP_THREADS=14`` from an empty build folder on commit
6d7275f, whose stage inputs equal those of commit 31a5f1d (the RTL of commit 1bec528 and the grid of commits 5385567,
da8d523 and 31a5f1d; the commits after 31a5f1d change documents, run records and signoff/pending only). It started
at 07:00. Run r16's build folder was not on the machine at the start of this session, so run r16 ended in its top's
ECO stage, and this run makes every stage again. This record gives what it built and measured up to the end of the
session's runs.

The partitions
--------------

Both partitions built side by side from 07:00 to their views at 11:26: the switch's detailed route ended at 09:00
with no violation and its ECO stage was clean in its third round at 10:04; the lane's detailed route ended at 09:16
with no violation and its ECO stage was clean in its fourth round at 11:18. Each stage took about two and a half
times as long as in run r16 (the switch's grid stage to its routed database: 1 h 58 min, against 48 min), on the same
stage inputs and thread counts, with this run the only load on the machine.

.. code-block:: text

   lane   eco round 1, extracted: 0 slew and capacitance pins, 4 clock leaves over 55.0 ps, setup 8.9 ps, hold -0.4 ps
   lane   eco round 2, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 9.6 ps, hold 3.7 ps
   lane   eco round 3, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 9.6 ps, hold 3.7 ps
   lane   eco round 4, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 9.6 ps, hold 5.1 ps
   lane   eco round 4, repair: clean
   switch eco round 1, extracted: 15 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup -16.3 ps, hold 0.4 ps
   switch eco round 2, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 5.3 ps, hold 4.0 ps
   switch eco round 3, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 5.3 ps, hold 5.0 ps
   switch eco round 3, repair: clean

The switch's lines equal run r16's. The lane's differ from its first round on (run r16: 6 slew and capacitance pins,
6 clock leaves, setup 14.3 ps, hold -1.1 ps, and clean in the third round), so the lane again did not repeat an
earlier run on the same stage inputs; where it first parted was not looked at.

Their sign-off runs took from 11:26 to 12:37 (switch) and 12:44 (lane), beside the top's build:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - lane
     - SIGNOFF PASS, 28 checks: setup +12.6 ps at SS, hold +4.5 ps at FF (+10.1 ps at TT, +19.5 ps at SS), slew
       0.2971 ns at SS (0.2802 ns at FF), clock slew 50.6 ps, port skew 27.1 ps, drop 0.372% VDD and 0.339% VSS;
       coverage 98.6% of lines and 97.5% of branches; mutants 26 of 30 and 20 of 20 in control; the deck ran on 36 of
       the die's 168 windows
   * - switch
     - SIGNOFF PASS, 28 checks: setup +4.4 ps at SS, hold +3.0 ps at FF (+8.8 ps at TT, +14.9 ps at SS), slew
       0.3123 ns at FF (0.3038 ns at SS), clock slew 47.6 ps, port skew 41.5 ps, drop 0.440% VDD and 0.489% VSS
       (limit 0.5%); coverage 100% of lines and branches; mutants 27 of 30 and 18 of 20 in control; the deck ran on
       36 of the die's 100 windows
   * - latency, R4
     - pass: 11 cycles from a map read to ``odu_block`` (at most 16); no unknown control output after reset

The switch's items equal run r16's. The lane's setup is +12.6 ps against run r16's +16.9 ps and its hold at FF +4.5
ps against +5.0 ps; its mutant check caught 26 of 30 (run r16: 27 of 30), the target's 26 of 30 (86.7% against sign-off's 85%);
why one mutant fewer was caught was not looked at. The four that survived the bench are listed as open (the
mutant check's own table, build/signoff/lane/mutants/mutants.csv, numbers 7, 8, 21 and 28):

- rtl/fom_lane.sv:102, ``rst_held_n`` stuck at 1 as the condition of ``if (!rst_held_n)``, in the logic of
  ``arm_held``;
- rtl/fom_sram_1r1w.sv:17, ``write_enable`` inverted at pin ``wen_in`` of the SRAM of instance 0, bank 0;
- rtl/fom_lane_lock.sv:115, the value after ``if (index_zero[p])`` stuck at 1, in the logic of instance 1's
  ``u_lock.overhead``;
- rtl/fom_lane_write.sv:117, ``write[0]`` stuck at 1 in ``if (write_slot[p] == 5'(s))``, in the logic of instance
  1's ``u_write.g_bank[0].hit``.

No test was added for them in this session. The lines are the
sign-off runs' items (build/signoff/lane/report.json and switch/report.json). ``--record`` writes the figures to the
run's own checkout; runs/signoff.csv still holds release 1.2's (run r12's), since the top of run r17 has no figures
to go beside them. The gap check on the partitions' final GDS (``make short-edge-gaps-lane`` and ``-switch``) runs
in the make's third group, after the top's build, and had not run at the end of the session.

The ECO stage's hold figure and its hold pass
---------------------------------------------

Each round of the ECO stage (flow/eco.tcl, one round in flow/eco_repair.tcl) prints its hold figure from the
extraction before it repairs anything. The hold repair (repair_timing -hold) then runs, and after it the hold pass,
which reads each scene's endpoints under 5 ps and puts a delay cell ahead of each. The pass therefore reads the
netlist after the hold repair, on extracted wires for the nets that the repair left alone and on placement estimates
for the nets that it changed or that its trials took up. The two readings agree only where the repair changed
nothing. This run's logs show both cases:

.. code-block:: text

   switch eco round 1, extracted: ... setup -16.3 ps, hold 0.4 ps
   [INFO RSZ-0046] Found 32 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12 hold buffers.
   switch eco round 1, hold pass 1: 0 endpoints under 5 ps, 0 delay cells
   switch eco round 2, extracted: ... setup 5.3 ps, hold 4.0 ps

   lane   eco round 2, extracted: ... setup 9.6 ps, hold 3.7 ps
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% |   3.676 |   0.000 | g_instance[1].u_lock.input_block[85]_reg/SI
   final |       0 |       0 |            0 |    +0.0% |   5.058 |   0.000 | g_instance[1].u_calendar.g_slot[0].entry[31]_reg/SI
   lane   eco round 2, hold pass 1: 0 endpoints under 5 ps, 0 delay cells
   lane   eco round 2: 2 nets changed, 4 nets without wires
   lane   eco round 3, extracted: ... setup 9.6 ps, hold 3.7 ps
   lane   eco round 3: the hold repair changed no net's pins, the extraction is read again
   lane   eco round 3, hold pass 1: 2 endpoints under 5 ps, 2 delay cells
   lane   eco round 4, extracted: ... setup 9.6 ps, hold 5.1 ps

In the switch's first round the hold repair inserted 12 buffers, the pass found nothing left under 5 ps on the
estimates, and the next round's extraction read 4.0 ps: the repair held on the routed wires to within 1 ps, and the
second round's pass mended the rest. In the lane's second round the hold repair kept no change (no resize, no
buffer) but read 5.058 ps at its end, on nets that its trials had taken up and left on placement estimates; since the
round's pins were not all as before (two nets changed), the stage did not read the extraction again, the pass found no
endpoint, and the third round's extraction read 3.7 ps again. In the third round the repair changed no net's pins,
the stage read the extraction again, the pass put two delay cells, and the fourth round was clean. Which two nets
the second round changed was not looked at; the cost was one round.

Run r16's top read hold -18.7 ps in its first round and its pass found no endpoint under 5 ps, as run x11's (-17.9
ps). Those rounds also repaired setup and sized drivers ahead of the hold repair. Whether their hold repair mended
the endpoints, as in the switch's first round, or left them on estimates, as in the lane's second, is not known: the
lines of its table were in run r16's build folder, which is gone, and neither run reached a second round. The stage
was not changed for it: both partitions converged within four rounds in this run, and run r12's top within three.
Run r17's top will show it in the table of its first round's hold repair and in its second round's reading.

The top
-------

The top started at 11:26 on the partitions' views. Its clock tree stage ended at 12:46 with setup +13.7 ps at SS and
hold +5.3 ps at SS and +3.9 ps at FF on placement estimates (run r16: +14.0 ps, +7.3 ps and +4.7 ps), and its global
route stage was running when the session's runs were stopped. So the top's detailed route, ECO and final stages,
its sign-off run (with its deck, and ``--only drc --seed 5``), ``make short-edge-gaps`` at every level, the other
checks on the final databases, flat timing, the top's scan flush and ``make handoff`` did not run in run r17. Its
build folder lies outside the checkout; a make in it goes on from the top's clock tree database while no stage input
changes.

Pictures and excerpts
---------------------

runs/r17 holds the flow's own pictures of the lane and the switch, written by their detailed placement and final
stages (lane_place.png, lane_final.png, switch_place.png, switch_final.png), and the summary lines of both
partitions' sign-off runs (partition_signoff.txt). The top has none: its final stage did not run.
