Runs x4 and x5: lane 2's shim inputs in flat timing
===================================================

Run r9's flat timing at SS missed setup on 39 of lane 2's 268 shim inputs, by up to 39.3 ps at ``shim4_block[32]``,
where the top's own timing on the partitions' views gave +12.9 ps. Runs x4 and x5 looked for the cause and sized the
fix on run r9's databases. Neither built a layout; both ran at commit 0a1fe8a.

The worst path (runs/x5/r9_worst_path.txt)
------------------------------------------

The top's five BUFx12f repeaters drive stages of 72 um along C_S and 78.5 um up V2. Their nets run one stage on M4,
three on M2 and the last on M3, and the slew at the repeaters' inputs is 65 to 96 ps; at the lane's pin it is 112.8
ps. Inside the lane the port buffer (BUFx4) then takes 59.8 ps, against 36.2 ps in the lane's own session, where the
input is driven with about 19 ps of slew. The HB4xp67 hold delay cell behind it takes 130.0 ps there and 131.5 ps in
flat timing. Of the 2,150 nets that run r9's shim repeaters drive, 757 run mainly on M2 and 392 on M3 (nets over 30
um, counted by the layer with the most wire, on run r9's final top); the top's global route runs with
``-resistance_aware`` and 5% of its nets as critical, and these nets are not among those it moves up.

Run x4: the channels' lower layers
----------------------------------

Run x4 repeated the first part of the top's global route stage on run r9's tree database
(runs/x4/global_route_trial.tcl), once as the stage runs it and once with the capacity of M2 in C_S and C_H and of
M3 in V1 and V2 cut to 15% (runs/x4/channel_regions.tcl), so that the bundles would have to take M4 to M7.

.. list-table::
   :header-rows: 1

   * - Figure
     - as the stage runs
     - lower layers cut
   * - overflow at the end of the global route
     - 0
     - 978 (M6 700, M4 109, M7 66, M5 47, M2 43, M3 13)
   * - worst slack at lane 2's input pins, views, global route parasitics
     - +4.8 ps
     - not reached (the route stopped, GRT-0116)

C_S is 10.8 um wide, and the bundle of lane 2 holds about 270 wires; the channel's M4 and M6 tracks do not carry it
beside the other nets. The global route's report gives M3 15,168,975 resources with the regions set against
1,884,812 without them, which this run does not explain. The cut is not used.

Run x5: lane 2's clock later
----------------------------

Run x5 repeated run r9's flat timing (runs/x5/flat_whatif.tcl) with the delay of lane 2's clock alignment buffer
raised through a derate on that one instance (runs/x5/whatif.txt):

.. list-table::
   :header-rows: 1

   * - lane 2's clock later by
     - worst setup at SS
     - setup on paths from lane 2 at SS
     - worst hold at FF
   * - 0 (run r9)
     - -39.3 ps
     - +224.3 ps
     - +4.8 ps
   * - 40 ps at SS, 27 ps at FF
     - -3.5 ps
     - +182.3 ps
     - +4.8 ps
   * - 60 ps at SS, 40 ps at FF
     - +14.4 ps
     - +161.3 ps
     - -8.6 ps (lane 2's scan input ``sync_bits[14]_reg/SI``) and -1.4 ps (its request input ``request_valid[0]``)

Hold at SS stays +9.1 ps in each case. The two hold misses at FF lie on paths from the top's registers into lane 2,
which the top's hold repair sees on the views.

The fix
-------

Commit c604bc4 aligns lane 2's registers 80 ps after the top's, instead of 20 ps (design plan, Budgets). On run
r9's partition views the top's tree stage then placed lane 2's registers +80.6 ps after the top's at SS (run r9:
+8.4 ps), and the top's global route stage ended with setup +44.3 ps and hold +4.7 ps at SS and +5.2 ps at FF (run
r9: -0.8, +5.1 and +5.1 ps).

Run x6: the top with the fix on run r9's partitions
---------------------------------------------------

Run x6 built the top from synthesis to the final stage with the flow of commit c604bc4 on run r9's partition views,
at four threads, beside run r10 (runs/x6/summary.txt). Its tree stage placed lane 2's registers +80.6 ps after the
top's at SS and +76.0 ps at FF; the detailed route ended with 0 violations and the ECO stage found nothing to repair
in its third round (setup +23.9 ps, hold +5.0 ps). Flat timing on its final netlist, with the final stage's own
extraction for the top (one extraction, read at both corners) and sign-off's netlists and parasitics of run r9's lane
and switch, met at both corners: setup +10.9 ps and hold +6.1 ps at SS, hold +4.8 ps at FF. The worst setup path is
still a shim input of lane 2 (``shim5_block[64]``), whose registers sat +116.8 ps after the top's mean at SS and
+106.8 ps at FF. This is not a sign-off figure: no sign-off run or sign-off extraction ran on run x6's top.
