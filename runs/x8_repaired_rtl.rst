Run x8: a trial layout of the repaired RTL
==========================================

Run x8 is ``make signoff THREADS=7`` from an empty build folder on commit 1bec528, the RTL that repairs three
faults of release 1.2 (the reset of the bridge after a short ``hresetn`` pulse, the page announcement after a strobe
error, and multiframe lock after a wrong OMF). Before the top's build began, the shift SDC of commit c53bef1 was put in
its checkout, since the repair had removed a pin that the SDC named. Its bench files are those of commit 1bec528,
without the bench runs added after it, which the sign-off bench does not run. It is a trial: its checkout moved,
and it was stopped before the top was built.

The partitions built in parallel, with a CI dry run and bench runs sharing the machine. The lane's ECO stage was
killed by the out-of-memory handler in its first round (15.6 GB). ``make signoff`` then restarted from the lane's
routed database. The switch's sign-off run was started by hand on its final database, with its own output folder.

Switch
------

SIGNOFF PASS, 29 checks (runs/x8/switch_signoff.txt, picture runs/x8/switch_final.png):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run x8
     - Run r12
   * - cells at synthesis
     - 24,317
     - 24,315
   * - setup at SS
     - +5.9 ps (``rd_block[966]`` into the crossbar)
     - +12.4 ps
   * - hold
     - +3.3 ps at FF, +9.1 ps at TT, +15.2 ps at SS
     - +4.9 ps at FF
   * - slew
     - 0.3088 ns at SS
     - 0.3167 ns at FF
   * - clock slew at TT, port skew
     - 46.8 ps, 42.0 ps
     - 40.3 ps, 38.4 ps
   * - drop
     - 0.442% VDD, 0.487% VSS
     - 0.323% VDD, 0.350% VSS
   * - mutants caught
     - 27 of 30 and 18 of 20 in control; by the design's own bench alone 76.7% and 70.0%
     - 27 of 30 and 18 of 20

The ECO stage ended clean in its third round, where its own extraction read setup +6.6 ps and hold +5.1 ps. The
sign-off run reads hold +3.3 ps at FF, at ``u_crossbar.select_q[1][116]_reg/D``. Flat timing read hold inside a
block 4 to 6 ps worse than the block alone in earlier runs, so this margin may not hold at the top.

The mutants are drawn from the changed RTL. By the design's own bench alone (test=workload and test=deskew, without
swap_skew) survivors 18 and 22 sit on ``page_read_q`` in fom_switch_justify, where a round that reads sets the record,
and survivors 92 and 95 in the page check. The control figure of 70.0% is at signoff's bar.

Lane and top
------------

The lane's ECO stage does not converge. Each round mends electrical misses first and leaves timing repair to the
next round, and in each round one scan-enable net was over its limit again:

.. code-block:: text

   eco round 1, extracted: 1 slew and capacitance pins, 2 clock leaves over 55.0 ps, setup -12.9 ps, hold -3.8 ps
   eco round 2, extracted: 2 slew and capacitance pins, 1 clock leaves over 55.0 ps, setup -12.9 ps, hold -4.0 ps
   eco round 3, extracted: 41 slew and capacitance pins, 1 clock leaves over 55.0 ps, setup -12.9 ps, hold -4.0 ps
   eco: eco_split_3_17425 drives 32 loads of net net6227 from (96.10, 109.22) um

Net net6227 carries the scan enable to 80 loads (SE pins of fom_lane_read's registers, among others) from
``load_slew6232``, a BUFx24 that cannot be sized up, and the split of round 3 left 33 of its pins over their limit.
One clock leaf stayed over 55 ps after round 1 had copied two clock buffers. Setup and hold did not move in three
rounds. The lane's sign-off, the top and the own checks did not run. Its placement picture is runs/x8/lane_place.png,
and its misses stand in signoff/pending as lane:slack and lane:electrical.

What was not checked
--------------------

The lane, the top, flat timing, the scan flush and the hand-off views were not built on the repaired RTL. The
signed-off layout is still release 1.2 (run r12).
