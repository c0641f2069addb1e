Run x11: the top's detailed route on run x10's global route
===========================================================

Run x11 is the top's detailed route stage, and then its ECO stage, run by hand on run x10's global route database
(run r13's partitions and tree database, commit 2785448's flow) in run x10's build folder, at four threads and the
lowest priority beside release run r14. It shows how the detailed route treats the detours that the top's global
route leaves (run r13's record, The top's global route). It is a trial: no sign-off run read it.

Detailed route
--------------

The stage ran from about 15:22 to 18:19 (2 h 56 min, 11 h 2 min of processor time at four threads beside two
partitions' detailed routes at seven threads each; peak 17.3 GB). The router's violations by iteration:

.. code-block:: text

   5096, 924, 760, 53, 26, 26, 16, 16, 16, 8, 2, 2, 0

It ended with none after its thirteenth iteration, so the route retry had nothing to do, and the antenna check
found no net or pin violation (route_drc_violations 0). Run r12's top, on release 1.2's RTL, had needed 64
iterations and the retry for one short.

ECO stage
---------

The ECO stage started at 18:41 on that database. Its first round read the extraction:

.. code-block:: text

   eco round 1, extracted: 7 slew and capacitance pins, 0 clock leaves over 55.0 ps, setup -5.3 ps, hold -17.9 ps
   eco round 1, hold pass 1: 0 endpoints under 5 ps, 0 delay cells
   eco round 1: 49 nets changed, 51 nets without wires
   eco round 1, repair: placed

Run r12's top read setup +37.2 ps and hold -9.6 ps in its first round and was clean in its third. Run x11's first
round was still routing its 51 changed nets at the lowest priority when the session's runs stopped, so whether the
stage converges on this layout, and with what figures, was not seen.

Run r14's top has the same partitions' views and the same tree database as run r13 (byte for byte), so its global
route stage repeats run x10's at the same thread count, and run x11 previews its detailed route at another thread
count.

Pictures
--------

``make pictures-top PICTURE_RUN=x11``, with the top's database set to run x11's detailed route, drew
runs/x11/top_routes.png (signal routes by destination) and runs/x11/top_cells.png (cells by kind). Run r14's
partitions equal run r13's, whose pictures are runs/r13/lane_cells.png and runs/r13/switch_cells.png.
