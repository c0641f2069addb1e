Run r6: the swap change built, and the ECO stage reworked
========================================================

Run r6 built the lane and the switch from synthesis on the RTL with the swap change (main at commit 7c43164), and
the top from synthesis on their final views. The stages ran one by one at a fixed thread count (lane 8, then 5 and
6; switch 6, then 4; top 8), not through make. The ECO stage changed during the run, so the partitions' ECO stages
ran with commits baba009 to 6f08f33 (r6b); the switch's first ECO stage (r6a, commit ea16d33) and the lane's first
(commit 150b0f2) are described below. Synthesis gave 33,238 lane cells and 24,257 switch cells.

Open nets after the ECO stage
-----------------------------

Run r5's switch and top each kept two nets without wires after the ECO stage, while its detailed route counted no
violation. Both switch nets had the same pins before and after the stage and no wire in its database. The resizer's
trials take up the wires of the nets that they touch and leave them so when a trial is undone, and the stage only
routed nets whose pins had changed. A round that changed no pin then wrote the database as routed. The stage now
routes every net without wires, checks that none is left after each detailed route, and runs each round's repair and
each detailed route in an OpenROAD session of its own (the DRT-1231 retry starts from the round's placed database).
On run r5's routed switch the reworked stage took up 2 or 3 such nets in each round and ended with none. Run r6's
switch (r6a) then passed the routing, LVS and parasitics checks, and so did r6b.

Buffers placed by the ECO stage
-------------------------------

The lane's first ECO stage of run r6 repaired 17 slew pins with repair_design. One BUFx16f that it placed 50 um from
its loads got a detailed route of 68 fF and 13 kohm, and the next extraction read:

.. code-block:: text

   load_slew7423/A  ->  place4169/A   slew 766.9 ps, wire delay 254.9 ps
   eco round 2, extracted: 35 slew and capacitance pins, setup -103.9 ps, hold 3.2 ps

The stage now sizes up the driver of each net over its limit (the next size of at least twice the drive), repairs
setup by sizing only, and places a delay cell ahead of each register that the hold repair leaves short (RSZ-0064, the
lane's input registers behind in0_valid and in1_block). Its incremental global route allows overflow, which the
lane's route of r6 reported after the sizing (GRT-0116) and its detailed route cleared.

============================  ==================================  ==================================
ECO stage, flow extraction     lane, first stage                   lane, r6b
============================  ==================================  ==================================
before (round 1)               17 slew pins, setup -9.9, hold -7.9  17 slew pins, setup -9.9, hold -7.9
after the last round           35 slew pins, setup -103.9 (rnd 2)   5 slew pins, setup +6.1, hold +3.5
============================  ==================================  ==================================

Gate-level runs from a random start
-----------------------------------

Sign-off's gate-level runs failed at both partitions: the switch's netlist at seeds 2 and 3 on the lane queue's
head_filled_before_read, the lane's netlist from all ones on the switch's map_write_outside_swap. Both checks were
gated by held resets, which are registers without reset of their own and read 1 at the first clock edges, before the
low reset input had reached them, so the checks judged power-up state. They now start once their reset has been low
(commit a17718d); the gatesim check run alone on r6's databases then passed at both partitions.

Lane clock slew
---------------

The lane's clock slew at TT is 104.1 ps at 43 head-register pins. The tree builder gives each head's 64 registers
behind their clock gate eight leaves spread over 45 to 70 um, and the global route detours some of them. A split of
the leaves that the global route gives over 50 ps at SS, tried on r6's tree, took the global-route estimate at TT
from 113.4 to 80.3 ps but moved hold at FF from -6.9 to -18.4 ps, so it was not taken into the flow.

Results
-------

=========  ====================================================================================================
level      sign-off (runs/r6)
=========  ====================================================================================================
switch     r6b: every check passes but slew (10 pins at 0.324 ns at SS, loads of one net whose driver is the largest
           buffer) and the record; setup +24.0 ps, hold +3.5 ps; gatesim passes after commit a17718d (run alone)
lane       every check passes but slew (5 clock-gate scan-enable pins at 0.325 ns), clock slew (104.1 ps) and the
           record; setup and hold pass; gatesim passes after commit a17718d (run alone)
top        the flow's detailed route stopped at 2 violations on M6 at lane 1's east edge (x 139.32 um, read-station
           inputs data_in[72] and data_in[66]), so the top has no routed database and no sign-off run in r6
=========  ====================================================================================================

Not run on r6: the top's ECO, final and sign-off, flat timing, sensor drop, targets, channel use, the latency and R4
runs and scan shift. The RTL of commit a17718d differs from r6's in the simulation-only checks, so its netlists are
those of r6.
