# DAVANGERE-FOM

DAVANGERE-FOM is a FlexE-to-ODUC8 instance mapper. It takes eight pad-removed 100G FlexE instances from the FlexE
shim and delivers the 160 tributary slots of an ODUC8 to the ODUCn framer, through a double-buffered connection map
that sends any calendar slot to any tributary slot, with group deskew at a common multiframe and rate adaptation by
skipped rounds. It is built in ASAP7 at 1.0 GHz as a top level (fom_top) holding four hardened lane partitions
(fom_lane), one hardened switch partition (fom_switch) and the thermal-voltage sensor (fom_tvsensor), with 36 SRAMs.

<img src="runs/r7/top_routes_small.png" width="600" alt="routed top before fill, signal routes by destination, run r7">

The specification is in doc/: plan.rst (structure, latency, memories, deskew, clocks, floorplan, power, budgets),
interface.rst (ports, registers, stream format, schedule, map, and what happens where requests meet) and
design_review.rst (the review cases and the test or run that covers each). The RTL is in rtl/, the testbench in tb/,
the reference model in model/, own simulations in tests/, the flow in flow/ and Makefile, the sign-off configuration in
signoff/, and the run records in runs/.

## Status

The switch is signed off: `signoff run signoff/switch.toml` ends SIGNOFF PASS on run r7. The lane and the top are
not signed off. Run r7 (runs/r7_closure.rst) rebuilt every level from synthesis in an empty build folder through make
on the RTL with the swap change; its figures come from the flow of commits b7290c9 to 79a9b3c (each stage's commit is
in the record) and the pending list and record of commit 07c443e. The ECO stage now gives the loads over their slew
limit on a held or largest driver a buffer of their own, which cleared the switch's slew, and the route stage routes
the nets of any violations that its detailed route leaves again in a session of its own. The lane ends SIGNOFF OPEN:
every check passes but its clock slew, 74.1 ps at TT at 8 head-register pins against 60 ps (104.1 ps at 43 pins in
run r6), which stays pending after four attempts. The top's whole run ended SIGNOFF FAIL only on six pending rows
under which nothing failed any more (routing, LVS, parasitics, slack, electrical, record), which the pending list
now leaves out, and on levels, which stays open while the lane is open; every other check passed, with setup +26.0 ps and
hold +0.6 ps. A whole run with that pending list was not made, so the top's SIGNOFF OPEN is expected, not seen. The
own flat timing misses at SS (below).

Earlier runs: run r6 (runs/r6_closure.rst) built the partitions with the swap change and a reworked ECO stage, and
its top's detailed route stopped at 2 violations at lane 1's east edge; run r5 (runs/r5_closure.rst) is the second
closure round on the frozen RTL of commit 50b9c65. Table rows that name them have not been measured again on run r7.

After run r5 the RTL changed, as the closure allowed for the skew tolerance under swaps and queue depth 12: a page
swap no longer skips a round. The switch announces a page change one 13-cycle round ahead, the lanes preload the heads
that the running page leaves unread, and the page check refuses a page that reads a slot more than two output cycles
earlier than the running page (doc/interface.rst, doc/plan.rst). Two reviews of the change added the cases S17 to S32
to doc/design_review.rst, each with its fix and bench run; the own R10 workload passes at depths 12, 25 and 32. Runs r6
and r7 are built with it (run r7: lane 33,371 and switch 24,315 cells at synthesis, against 32,622 and 23,868 on the
frozen RTL).

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Throughput, every TS mapped: 16 blocks per active cycle | 16.0 | bench test=workload | met |
| Map read to framer port: at most 16 cycles | 11 cycles over 3,000 output cycles | tests/run_tests.sh latency (r7) | met |
| Cells: about 113,000 (estimate) | 164,158 at synthesis on the frozen RTL (lane 32,622 x 4, switch 23,868, top 9,802), the corrected plan (doc/plan.rst, Budgets); 167,651 with the swap change (lane 33,371 x 4, switch 24,315, top 9,852) | r3, r7 | 48% over the estimate |
| SRAMs: 36 | 36 (8 per lane, 4 in the switch) | r3 | met |
| Setup at SS, 1.0 GHz, OCV 5%: lane | passes in sign-off (+7.1 ps) | r7 | met |
| Setup at SS: switch | passes in sign-off (+5.4 ps) | r7 | met |
| Setup at SS: top | passes in sign-off on the partitions' views (+26.0 ps); flat timing misses -34.3 ps at lane 2's shim input shim4_block[32] | r7 | met in sign-off, missed flat |
| Hold at SS, TT and FF | lane (+4.5 ps), switch (+2.1 ps) and top (+0.6 ps) pass in sign-off; flat timing misses -7.0 ps at SS from the switch to a request station (+0.6 ps at FF) | r7 | met in sign-off, missed flat |
| Routing: no violation | lane and switch pass in sign-off; the top passes in sign-off; its detailed route ended with 0 violations (r6: 2 at lane 1's east edge) | r7 | met |
| DRC and LVS (sign-off) | pass at every level | r7 | met |
| Slew at most 0.32 ns | passes in sign-off at every level | r7 | met |
| Clock slew at most 60 ps at TT, port skew at most 50 ps | lane 74.1 ps at 8 head-register pins (104.1 ps in r6); switch and top pass | r7 | lane missed |
| Utilization: lane 54%, switch 46% | 59.4% and 53.3% at the final stage (make targets) | r7 | met |
| Channels between partitions: at most 12 um | 10.73 to 11.88 um | r7 | met |
| Channel use (R8) | 4 channels, at most 64.7% of a layer's tracks (u_lane3/u_switch, M6), overflow 0 | r7 | met |
| Die about 1.6:1 | 439.56 x 268.92 um, 1.63:1 | r3 | met |
| SLVT at most 32% of cells | 5.6% lane, 4.2% switch, 27.7% top (make targets) | r7 | met |
| Static IR drop: partitions 0.5% each | lane and switch pass in sign-off | r7 | met |
| Static IR drop: 2.5% per rail (top 2.0%) | passes in sign-off | r7 | met |
| Static IR drop at the sensor's pins: 1.0% | 0.824% VDD, 0.604% VSS, own script (make sensor-ir) on the final top | r7 | met |
| Flat timing with the sensor interface, SS and FF | sensor interface met at SS and FF; the whole design misses setup -34.3 ps and hold -7.0 ps at SS (make flat-timing) | r7 | missed |
| Port budgets (shim 450 ps, framer 500 ps, AHB-Lite 1.1 ns) | in the SDC; met in the top's sign-off; flat timing misses lane 2's shim input by 34.3 ps | r7 | missed flat |
| Coverage: 90% of lines and branches | lane 97.9% / 96.1%, switch 100% / 100%, top 98.8% / 98.1% on the swap change (sign-off's coverage check at commits 1c20bb2 and 80184c2) | swap change | met |
| Mutants: 26 of 30 over all modules, 14 of 20 in control | the mutant check passes at every level in sign-off, on the frozen RTL (r5c) and on the swap change | r5c; swap change at commit 80184c2 | met in sign-off |
| Scan shift through every chain | passes on sign-off's netlists of every level (top: 36,284 scan flops on 22 chains, 5,632 bits) | r7 | met |

The queue depth stays at 25. Across the depths that give 36 SRAMs (13 to 25) the total moves by about 12,000 cells
(depth 13 gave 29,513 cells per lane), so no depth comes near 113,000. The excess is in logic that does not scale with
the depth, and a smaller depth would cut the skew tolerance from 250 ns to 96 ns, which is function.

Closed: the specification, the reference model, the full RTL of every level, the page swap without a skipped round
and its review cases, the self-checking testbench with coverage in CI, the own R4, R10, latency and scan shift
simulations, the SDC by mode with the sensor interface's multicycle paths, the flow of every level from RTL to a
routed, filled database, GDS and views, with an ECO stage on the routed database, the port registers' own clock
buffers, the top's own clock trunk and its alignment to the partitions, the top's power grid with its bump pattern,
the floorplan check, the R8 channel report (`make channel-use`), the pictures of each routed level (`make
pictures`), the hand-off views (`make handoff`, doc/integration.rst) and `make signoff`. In run r7: the switch's
sign-off, slew at every level, the top's routing on the swap change, its slack, LVS and parasitics in sign-off, and
the record rows of the lane and the switch.

Open: the lane's clock slew at its head registers (signoff/pending, lane:clocks), so the top's levels check stays
open (top:levels); flat timing at SS (setup -34.3 ps at lane 2's shim input behind a 188 ps hold delay cell
inside the lane, hold -7.0 ps from the switch to a request station), an own check that sign-off does not make, listed in tests/pending;
the top ECO stage's hold search, which found no endpoint under 5 ps while the scenes read -1.8 ps at FF (run r7); one
whole `make signoff` from a clean checkout (run r7 ran through make from an empty build folder, but the flow changed
during the run and the checks ran one by one, as its record says); release 1.0 and its hand-off views on the closing
run. The move rule's limit (S24) awaits the customer's agreement, and the hresetn pulse of two hclk cycles while a
passed page waits lets a map write through early (S28, a listed miss in tests/pending).

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with Yosys (with read_slang),
OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts, found
through `$FLOW_HOME`. Only SIGNOFF PASS from `signoff` is signed off.

## Test

    make ci

This is what `.ci/run` calls. It runs `signoff` on the lock, the design descriptions, the bench and its coverage of
every level (mutants at the top), the lane through placement with the floorplan check, `signoff --early` on every
level, and the own simulations in tests/. `make top-place` builds every level through placement; the top reads the
partitions' views, which come from their final databases (`make lane-final switch-final lane-abstract
switch-abstract`). `make signoff` builds every level to GDS, runs `signoff run` on each and then the own checks:
`make flat-timing`, `make sensor-ir`, `make targets`, `make channel-use` (R8), the latency and R4 runs and
`bash tests/run_tests.sh scan LEVEL NETLIST` (`scan top TOP LANE SWITCH` at the top). Its steps run in four groups,
each side by side: the two partitions' builds, then the top's build beside the partitions' sign-off runs and the RTL
runs, then the top's sign-off run beside the checks on the final databases, and last flat timing and the top's scan
flush, which read the top's sign-off netlist. It writes build/signoff/summary.txt (`SIGNOFF_FLAGS=--record` records
the figures in runs/signoff.csv), and `python3 tests/collect_run.py NAME` copies its pictures and excerpts into
runs/NAME.
The flow's stages are synthesis, floorplan, grid, global placement with scan stitching, resizing, detailed
placement, clock tree, global route, detailed route, the ECO stage on the routed database and the final stage (fill,
GDS, extraction); `make signoff` has not been run whole (see Status). `make handoff` writes the hand-off views of every level from the
final databases into build/handoff and reads each back with the tool that uses it (doc/integration.rst describes
them), and `make pictures` draws each routed level before fill.

The steps of `make ci` run side by side (six jobs, OpenROAD on four threads), and the top's mutants are the longest of
them. A whole `.ci/run` on a fresh clone of commit cdba669 with an empty HOME passed in 9 min 58 s while one of the
top's sign-off checks shared the machine (12 min 15 s at commit e9cfd0d beside the top's whole sign-off run). A whole `.ci/run` from a clean checkout took 18 min 14 s at commit b30154a, against an aim of 20 minutes, on a
15-core machine whose load average other jobs held between 10 and 35. The top's sign-off run with its mutants ended
after 16.5 minutes. The lane's flow waited 10 minutes for a job slot in that run, and commit e3fd752 runs it as one
recipe from the start.
