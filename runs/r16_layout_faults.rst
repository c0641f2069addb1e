Run r16: the sensor pins' M6 landing and the gaps at short edges
================================================================

The top's GDS of commit 326247d broke the kit's M6.W.2 (maximum vertical width of M6, 640 nm) at the sensor's two
supply pins, at (165.030, 152.952) and (166.470, 152.952) um. Sign-off's deck reads a sample of a large die's windows
(at the top 238 of 1,188 in run r12), and run r12's sample held neither place, since its top passed the deck. The
deck also drops gaps between a short edge and a long one on M2 and M3 (its S.1 skips markers that touch an edge of
36 nm or less, S.2 to S.4-5 those that touch a longer one) and on M8 and M9 (its S.2 skips markers that touch an edge
of 80 nm or more), so such gaps were not measured at any level.

Run r16 is ``make signoff SIGNOFF_FLAGS=--record THREADS=7 TOP_THREADS=14`` on commit 31a5f1d, in a build folder
that held the partitions' synthesis and floorplan stages of an earlier start with the same stage inputs (their keys
matched, and the run made every stage from the grid on). This record gives what it built and measured up to the
end of the session's runs.

Causes and fixes
----------------

M6.W.2 at the sensor. The top's grid joins each of the sensor's supply pins (M5, 0.984 x 1.2 um) to its M7 strap by
a stack of vias over the whole pin, and pdngen drew its M6 landing 1.146 um high, 15 rows of cuts. Commit 5385567
caps that connection at eight rows (``add_pdn_connect ... -max_rows 8``): the landing is 600 nm high, with 48 cuts a
pin. A probe of the grid alone (the sensor and the top's sensor grid on a small die, streamed by KLayout and run
through the flow's KLayout deck) gives two M6.W.2 markers, 1.44 um apart at the two pins, before the cap and none
after it. In run r16 a clip of the top's grid stage (build/top/3_pdn.odb) 6 um round the sensor, streamed with the
views and run through the flow's deck, holds no M6 marker; the probe is not a sign-off, and the sign-off of the top's
final GDS is below.

Gaps at short edges. ``flow/short_edge_gaps.py`` measures every gap on M2 and M3 (every level) and on M8 and M9 (the
top) over the whole GDS against the rule texts of the flow's deck, each edge at its full length, and fails on any gap
under its rule; ``make short-edge-gaps-LEVEL`` runs it and ``make signoff`` runs it for each level.
``tests/run_tests.sh gaps`` (in ``make ci``) draws a layout with a gap under each of five rules, which it fails under
each, and one with each gap at its rule, which it passes. On the platform's gcd design the stock grid leaves 8 gaps
of 21 nm under M3.S.2: the grid's stacks from the M2 rails to the M5 straps land on M3 across the strap, 28 nm (M2 to
M3) and 34 nm (M3 to M4) high, and the router keeps a wire on the next track 18 nm off such a short side, where the
kit asks 25 nm.

- Commit da8d523 draws every such landing 40 nm high on its net, so that its sides are long edges. On gcd the route
  then leaves no gap under a rule, and the deck's markers are the same as on the stock grid.
- The first start of run r16, on commit da8d523, then left wire ends 23 nm from a landing's 90 nm top or bottom edge
  (M3.S.2, 25 nm): one in the switch's final GDS and three in the lane's routed database, streamed outside the make
flow. The router's end-of-line
  rule on M3 asks 18 nm of a wire's end, as of its side. That start was stopped after the switch's final stage.
- Commit 31a5f1d adds an M3 routing obstruction 7 nm beyond each landing's top and bottom edges, which is not drawn.
  On gcd the route ends with no violation and the deck's markers are unchanged.

.. code-block:: text

   first start, commit da8d523, switch final GDS:
   M2: 156208 gaps under 31 nm measured, none under its rule
   M3.S.2: 1 gaps under the rule, the least 23.0 nm
     23.0 nm at (57.195, 51.860); (57.285, 51.883) um, edges 18 and 90 nm

   run r16, commit 31a5f1d (make short-edge-gaps-lane, make short-edge-gaps-switch):
   lane    M2: 213750 gaps under 31 nm measured, none under its rule
           M3: 218577 gaps under 31 nm measured, none under its rule
   switch  M2: 156459 gaps under 31 nm measured, none under its rule
           M3: 192477 gaps under 31 nm measured, none under its rule

runs/r16 holds these logs. The probes on the grid alone, on gcd and on the clip ran outside the make flow; their
scripts are not committed, and they are no part of sign-off.

The partitions
--------------

Both partitions built side by side from their grid stages at 01:50 to their views at 03:17: detailed routes ended
at 02:38 with no violation, the switch's ECO stage was clean in its third round at 03:03 and the lane's in its third
round at 03:12.

.. code-block:: text

   lane   eco round 1, extracted: 6 slew and capacitance pins, 6 clock leaves over 55.0 ps, setup 14.3 ps, hold -1.1 ps
   lane   eco round 2, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 13.9 ps, hold -9.1 ps
   lane   eco round 3, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 13.9 ps, hold 5.3 ps
   switch eco round 1, extracted: 15 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup -16.3 ps, hold 0.4 ps
   switch eco round 2, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 5.3 ps, hold 4.0 ps
   switch eco round 3, extracted: 0 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup 5.3 ps, hold 5.0 ps

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - lane
     - SIGNOFF PASS, 28 checks: setup +16.9 ps at SS, hold +5.0 ps at FF (+9.1 ps at TT, +17.7 ps at SS), slew
       0.3087 ns at SS (0.3074 ns at FF), clock slew 47.7 ps, port skew 29.4 ps, drop 0.371% VDD and 0.338% VSS;
       coverage 98.6% of lines and 97.5% of branches; mutants 27 of 30 and 20 of 20 in control; the deck ran on 36 of
       the die's 168 windows
   * - switch
     - SIGNOFF PASS, 28 checks: setup +4.4 ps at SS, hold +3.0 ps at FF (+8.8 ps at TT, +14.9 ps at SS), slew
       0.3123 ns at FF (0.3038 ns at SS), clock slew 47.6 ps, port skew 41.5 ps, drop 0.440% VDD and 0.489% VSS
       (limit 0.5%); coverage 100% of lines and branches; mutants 27 of 30 and 18 of 20 in control; the deck ran on
       36 of the die's 100 windows
   * - latency, R4
     - pass: 11 cycles from a map read to ``odu_block`` (at most 16); no unknown control output after reset

Against run r15 (commit 5c55947, no landing obstructions) the switch's setup fell from +5.9 ps to +4.4 ps, its hold
at FF from +3.3 ps to +3.0 ps and its VSS drop rose from 0.487% to 0.489%; the lane's setup rose from +8.1 ps to
+16.9 ps. The lines are the sign-off runs' items (build/signoff/lane/report.json and switch/report.json). The
partitions' ``--record`` figures were written to the run's own checkout only: runs/signoff.csv still holds release
1.2's (run r12's), since the top of run r16 has no figures to go beside them.

The top
-------

The top started at 03:17 on the partitions' views. Its clock tree stage ended at 03:53 with setup +14.0 ps at SS and
hold +7.3 ps at SS and +4.7 ps at FF on placement estimates, and its global route stage at 04:10 with setup +7.3 ps
at SS and hold +5.4 ps at SS and at FF on global-route estimates, with no overflow after 38 congestion iterations and three rounds of repair_design (38, 22 and 0
slew and capacitance misses, with the held repeaters released). Its detailed route started at 04:10 and ended its
64 iterations at about 05:06 with one violation, an M4 spacing between the wire of
``g_station[0].u_read_station.data_in[116]`` and lane 1's abstract at (139.320, 144.672) um. The flow's retry
(flow/route_retry.tcl) took up that net's wires; its first attempt stopped on DRT-1231 (no access point) at
``u_registers.swap_refused_reason[0]_reg/SE``, and its second attempt, with the nets on that cell's pins taken up
too, routed with no violation at 05:35. The ECO stage then began:

.. code-block:: text

   eco round 1, extracted: 9 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup -27.4 ps, hold -18.7 ps
   eco round 1, hold pass 1: 0 endpoints under 5 ps, 0 delay cells
   eco round 1: 39 nets changed, 40 nets without wires

Its first round read hold -18.7 ps on the extraction, as run x11's read -17.9 ps, and its hold pass found no endpoint
under 5 ps; it was in its first round's routing when the session's runs stopped. Why the two readings differ was
not looked at.

As a probe outside the make flow, the top's database of its detailed route (9_route_failed.odb, with the one
violation) was written to DEF and streamed by flow/stream_gds.py with the partitions' final GDS, as the final stage
streams; flow/short_edge_gaps.py on it, at M2, M3, M8 and M9 over the whole die, partitions included:

.. code-block:: text

   M2: 1087675 gaps under 31 nm measured, none under its rule
   M3: 1105090 gaps under 31 nm measured, none under its rule
   M8: 0 gaps under 43 nm measured, none under its rule
   M9: 0 gaps under 43 nm measured, none under its rule
   short edge gaps met

A second probe: ``signoff run`` of a copy of signoff/top.toml whose files name that routed database and its
stream (not committed), ``--only drc --seed 5 -j 8``, from 05:35 to 05:56. The deck ran on 238 of the die's 1,188
windows, passed its 3 items (no rule beyond the stock ones) and marked nothing on M6; its stock markers V5.M6.AUX.2,
V6.M7.AUX.2 and V7.M8.AUX.2 lie at the sensor's supply pins (x 163 to 168 um, y 151 to 155 um), so its windows held
them. This is no sign-off of the top: the final stage had not run.

Not run to their end in run r16: the top's ECO and final stages, the top's sign-off run (with its deck, and ``--only drc --seed
5``), ``make short-edge-gaps-top``, the other checks on the top's final database, flat timing, the top's scan flush
and ``make handoff``. So the M6.W.2 repair stands on the probes above, not on a sign-off of the top's final GDS.

CI
--

``.ci/run`` on a fresh clone of commit 3e302b0 with an empty HOME passed in 35 min 1 s (CI_JOBS=3, lowest
priority), beside the top's detailed route; its ``tests/run_tests.sh gaps`` passed.

Pictures
--------

runs/r16 holds the flow's own pictures of the lane and the switch, written by their detailed placement and final
stages (lane_place.png, lane_final.png, switch_place.png, switch_final.png). The top has none: its final stage did
not run.
