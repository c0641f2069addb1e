Run r9: slew at FF, the top's M6 shorts and the sensor's M5 band
================================================================

Run r9 is not one ``make signoff``. It took run r8's build folder, whose stages up to the detailed route ran the
same stage scripts, and ran the stages that the fixes below change, level by level, at eight threads (the lane's
second build at seven):

- the switch: the ECO stage, the final stage and the views at commit a06292e on run r8's routed database, then its
  sign-off run with ``--record`` (pending list of commit 26129c0);
- the lane: a first ECO stage at commit a06292e, stopped in its third round (below), then the global route, the
  detailed route, the ECO stage, the final stage and the views at commit e396067 on run r8's clock tree, in a build
  folder of its own, then its sign-off run;
- the top: synthesis to the ECO stage at commit a6071cc (the detailed placement of commit 72b899f stopped, below), on
  the switch's r9 views and the lane's r8 views. The lane's r9 views came when the top's ECO stage was in its first
  round's route, and from then on the lane's folder held run r9's lane (same abstract, byte for byte; clock means
  281.9 ps at SS against 285.2 ps). The ECO stage's second round found no slew, capacitance or clock leaf miss, setup
  +12.9 ps and hold +0.8 ps on the first round's route; its own route then ran slowly (42 violations after eight
  minutes of an iteration), and to leave time for the top's sign-off run the stage was stopped there and
  the final stage ran on the first round's routed database. The top's sign-off run reads the lane's and the
  switch's r9 views and layouts.

Slew at FF (electrical)
-----------------------

Before (run r8, sign-off at FF): the lane 0.3283 ns at 14 scan-enable pins, the switch 0.3251 ns at 9 pins, against
0.32 ns.

Cause. The ECO stage read slew in one session with both corners, where the fast corner's figures came out lower than
in a session of its own (298.2 ps against 328.3 ps at the lane's worst pin), so it saw no miss.

Fix (commit 67347dd). The ECO stage reads slew and capacitance at FF in a session of its own after each extraction.

After (run r9). The switch's first ECO round found 59 pins, sized 3 drivers, and split one net whose driver was at
its largest size; the fourth round found none, and the switch's sign-off run passes electrical and every other check
(SIGNOFF PASS, runs/r9/switch_signoff.txt):

.. code-block:: text

   eco round 1, extracted: 59 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 12.0 ps, hold -10.0 ps
   eco round 3, extracted: 9 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 14.2 ps, hold 5.0 ps
   eco: eco_split_3_08216 drives 9 loads of net net2788 from (81.05, 36.85) um
   eco round 4, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 14.3 ps, hold 5.0 ps

The lane's first ECO stage at commit a06292e found the 14 scan-enable pins on net6029, whose driver (wire6034, a
BUFx24) is the largest buffer, and split them behind one BUFx6f. The reroute took net6029 from 144 um to 256 um and a
clock net above two new leaf copies from 99 um to 196 um, and the next round read 596 ps at FF at six clock gates'
scan-enable pins, 489 ps at a leaf buffer's input and hold -135.9 ps at FF; later rounds split again and left no
round for the hold repair. The stage was stopped in its third round.

Cause. The global route stage's slew repair works with a 20% margin at SS, and the scan-enable net read 311 ps at SS
and 328 ps at FF after the detailed route (run r8's final lane, OpenSTA in one session a corner, shift constraints).
The ECO's split then depended on a reroute of a 43-load net.

Fix. Commit e396067 repairs with a 30% margin in the partitions' global route stage (commit a6071cc keeps 20% at the
top, whose held repeaters stopped the repair at 30%, RSZ-3006). Commit 2edd62b gives each group of split loads within
a 20 um square a buffer of its own and leaves clock pins to the clock leaf split.

After (run r9, the lane's second build). The first ECO round found no slew or capacitance pin (19 in the first
build) and split 9 clock leaves into 11 copies; the second repaired hold (-46.0 ps after the copies) and the third and
fourth read setup +5.4 ps and hold +4.3 ps. The lane's sign-off run passes every check (SIGNOFF PASS,
runs/r9/lane_signoff.txt): slew at FF 0.3035 ns at worst, clock slew 44.3 ps at TT, port skew 27.1 ps, setup +3.2
ps, hold +4.8 ps, drop 0.446%.

.. code-block:: text

   eco round 1, extracted: 0 slew and capacitance pins, 9 clock leaves over 55.0 ps, setup 2.3 ps, hold -10.7 ps
   eco round 1: 11 clock buffer copies, timing repair left to the next round
   eco round 2, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 2.3 ps, hold -46.0 ps
   eco round 3, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 5.4 ps, hold 4.3 ps
   eco round 4, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 5.4 ps, hold 4.3 ps

The lane's setup margin is thinner than in run r8 (+3.2 ps against +5.1 ps).

The top's M6 shorts at lane 1's east edge (routing)
----------------------------------------------------

Before (run r8): the detailed route and its retry ended at 4 shorts on M6 between top nets and u_lane1's obstruction,
0.07 to 0.26 um inside the lane's east edge (x 139.32 um, y 148.4 to 172.8 um). Run r6 stopped at 2 violations at
the same edge.

Cause. The nets (three of ``g_station[0].u_read_station.data_in``, from lane 0's read bus) ran north beside lane 1
on M7 over the lane, at tracks 0.04 to 0.25 um inside its edge, and came down by a V6 via to M6 and east to M5 just
outside it. The lane's abstract obstructs M1 to M6 over its whole outline, so that M6 landing lies in the obstruction.
A V6 via on M7's first track outside the edge (0.024 um out) still reaches 0.003 um into it. The stations' cells stood
against lane 1's 1 um halo, so the M3 and M5 tracks of that strip were taken by their pins and by the bus rising
beside them.

Fix (commits b630de7 and 3425f9c). Lane 1's halo reaches 3.24 um (60 sites) on its east side, so that no cell stands
in that strip. A first try moved the stations' fences 3.24 um east instead; with the fence edge in the middle of the
rows the detailed placer stopped (DPL-0017), and the flow of commit a06292e placed the same design, so the fences
begin at the lane's edge again. On run r9's placed top no cell stands in the strip.

After (run r9): the global route ends with overflow 0, and the detailed route with 0 violations after 38 iterations
(38 min 50 s at eight threads, peak 20.2 GB), so no retry ran; run r8 needed the whole 64 iterations and a retry.

.. code-block:: text

   violations by iteration: 5099 927 741 107 38 13 13 13 13 10 9 1 (25 iterations at 1) 0
   route_drc_violations 0

Signal wires over the sensor on M5 (sensor band)
------------------------------------------------

Before (run r7): six nets ran M5 wire 0.11 to 1.26 um into the sensor's south band, which its abstract left open 1.4
um deep on M5 along the whole edge, against no signal routing over the sensor on M1 to M5. Sign-off does not flag it.

Fix (commit b630de7). The sensor's abstract obstructs M5 everywhere but a window round each pin, open to the south
edge, in which only the pin's own track fits (0.060 um to each side of a signal pin's centre and 0.1 um above its
end). Pin access on run r8's placed top with the new abstract found an access point for every macro pin. Commit
72b899f adds ``make sensor-routing`` to ``make signoff``: every wire and via pad on M1 to M5 over the sensor must
belong to one of its pins' nets and lie in that pin's window. On run r7's final top it fails with 12 shapes of the six
nets.

After (run r9): ``make sensor-routing`` on the final top reads 0 shapes outside the windows and 19 shapes of the 19
pin nets (17 signal pins, VDD and VSS) inside them. The row sensor-band:M5 leaves the list of pending tests.

.. code-block:: text

   sensor routing: 0 shapes of 0 nets on M1 to M5 over u_sensor outside its pins' windows (19 shapes of 19 pin nets inside them)

The top's sign-off and flat timing
----------------------------------

The top's sign-off run ends SIGNOFF PASS with 29 checks (runs/r9/top_signoff.txt): setup +12.5 ps at SS on the
partitions' views (``shim4_block[32]`` to ``u_lane2/in0_block[32]``), hold +4.0 ps at FF, slew 0.3185 ns at worst,
clock slew 36.8 ps at TT, drop 1.558% VDD and 1.723% VSS against 2.0%. Its levels check passes on the lane's and the
switch's SIGNOFF PASS. The own checks on the final top pass: sensor drop 0.821% VDD and 0.606% VSS, sensor routing,
targets (SLVT 27.3%), channel use at most 63.6% (u_lane3/u_switch, M6).

Flat timing on sign-off's netlists and extractions (runs/r9/flat_timing.txt) measures the two misses of run r7 for
the first time since their fixes (commit acbdb82):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Run r7
     - Run r9
     - Sign-off on the views (r9)
   * - hold at SS, switch to a request station
     - -7.0 ps
     - +9.1 ps (worst hold at SS)
     - +5.8 ps
   * - setup at SS, ``shim4_block[32]`` to lane 2's input register
     - -34.3 ps
     - -39.3 ps
     - +12.5 ps
   * - hold at FF
     - +0.6 ps
     - +4.8 ps
     - +4.0 ps

The hold miss is closed by the views' early derate. The setup miss is not. The lane's hold delay cell now stands
behind the port buffer, as the fix intended, but the buffer itself takes 96.5 ps behind the top's last repeater and
the HB4xp67 behind it 133.3 ps. The lane's view, written from the lane's own constraints, gives the path 52 ps less.
The fix at this cause remains to be found. Two directions are open: the lane's input transition could model the
top's repeater slew, so that the lane's own repair sees the delay, or the input registers' hold could be met by
their clock rather than by a delay cell. The row flat-timing:SS in the list of pending tests carries the figure.

Hand-off views
--------------

``make handoff`` at commit 446d152 wrote every level's views from run r9's final databases (the lane's and the
switch's as signed off, the top's as signed off) and read each back (runs/r9/handoff_readback.txt): the read-back's
worst setup at SS is +3.2 ps at the lane, +14.4 ps at the switch and +12.5 ps at the top, the same as their sign-off
runs. Release 1.0's views come from the closing run.
