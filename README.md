# DAVANGERE-FOM

DAVANGERE-FOM is a FlexE-to-ODUC8 instance mapper. It takes eight pad-removed 100G FlexE instances from the FlexE
shim and delivers the 160 tributary slots of an ODUC8 to the ODUCn framer, through a double-buffered connection map
that sends any calendar slot to any tributary slot, with group deskew at a common multiframe and rate adaptation by
skipped rounds. It is built in ASAP7 at 1.0 GHz as a top level (fom_top) holding four hardened lane partitions
(fom_lane), one hardened switch partition (fom_switch) and the thermal-voltage sensor (fom_tvsensor), with 36 SRAMs.

<img src="runs/r5/top_routes_small.png" width="600" alt="routed top before fill, signal routes by destination, run r5c">

The specification is in doc/: plan.rst (structure, latency, memories, deskew, clocks, floorplan, power, budgets),
interface.rst (ports, registers, stream format, schedule, map, and what happens where requests meet) and
design_review.rst (the review cases and the test or run that covers each). The RTL is in rtl/, the testbench in tb/,
the reference model in model/, own simulations in tests/, the flow in flow/ and Makefile, the sign-off configuration in
signoff/, and the run records in runs/.

## Status

Run r6 (runs/r6_closure.rst) built the partitions from synthesis with the swap change and a reworked ECO stage
(commits ea16d33 to 6f08f33). The switch's ECO stage no longer leaves open nets: its routing, LVS, parasitics, setup
(+24.0 ps) and hold (+3.5 ps) pass in sign-off, and it misses slew at 10 pins (0.324 ns) and the record. The lane
passes setup and hold, and misses slew at 5 clock-gate scan-enable pins (0.325 ns), clock slew at its head registers
(104.1 ps) and the record. The gate-level runs of both partitions failed on two simulation checks that judged
power-up state before the reset had arrived; since commit a17718d they pass (the gatesim check run alone on r6). The
top's detailed route of run r6 stopped at 2 violations at lane 1's east edge, so the top's figures below are still
those of run r5 on the frozen RTL. The paragraphs and table below describe run r5 unless they name run r6.

Not signed off. Run r5 (runs/r5_closure.rst) is the second closure round, on the frozen RTL of commit 50b9c65. The
lane and the switch were rebuilt from their tree stage and the top from synthesis, with the port budgets' reference
register chosen after the parasitics are read (it was chosen 31.8 ps late, which hid the switch's input hold misses),
a slew margin of 20% in the global route's repair, an ECO stage in rounds on its own extraction, views without
driving cells, and the top's shim route on M6 and M7 with BUFx12f repeaters and lane 2 clocked 20 ps after the top's
registers. `signoff run` ends SIGNOFF OPEN at the lane (run r5c: clock slew 102.9 ps at 11 pins, slew at 8 pins, hold
-2.1 ps at 2 endpoints) and SIGNOFF FAIL at the switch, whose ECO stage left two nets open (run r5e); the top's ECO
stage left two nets open too and put one net on M8, and its sign-off run was stopped by the machine's memory in the
routing check, after every other check but levels, goals and record, which ran alone afterwards (run r5c). Before its ECO stage the switch passed every check but hold at one input (-0.7 ps) and the record
(run r5c). The top passes structure, both netlist comparisons, crossings, clocks, gate-level runs, power, the drop
(VDD 1.57%, VSS 1.74%), DRC and macros, and misses setup at lane 2's shim inputs (-106.1 ps) behind delay cells that
its ECO stage placed on timing that had lost the repeater nets' parasitics (mended in commit 6d324c8, not yet run).
The figures below come from the runs named beside them; runs/runs.rst lists the runs with their commits (run r5c's
partitions from commit 3ff5c74, the switch's ECO stage of run r5e from commit 3313ab3, the top's ECO stage from commit
ee03a4d).

After run r5 the RTL changed, as the closure allowed for the skew tolerance under swaps and queue depth 12: a page
swap no longer skips a round. The switch announces a page change one 13-cycle round ahead, the lanes preload the heads
that the running page leaves unread, and the page check refuses a page that reads a slot more than two output cycles
earlier than the running page (doc/interface.rst, doc/plan.rst). Two reviews of the change added the cases S17 to S32
to doc/design_review.rst, each with its fix and bench run; the own R10 workload passes at depths 12, 25 and 32. The
partitions and the top have not been built with it (lane 33,238 and switch 24,313 cells at synthesis, against 32,622
and 23,868), so every layout figure below comes from the frozen RTL.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Throughput, every TS mapped: 16 blocks per active cycle | 16.0 | bench test=workload | met |
| Map read to framer port: at most 16 cycles | 11 cycles over 3,000 output cycles | tests/run_tests.sh latency | met |
| Cells: about 113,000 (estimate) | 164,158 at synthesis (lane 32,622 x 4, switch 23,868, top 9,802), the corrected plan (doc/plan.rst, Budgets); 167,067 with the swap change at synthesis (lane 33,238 and switch 24,313 at commit 1c20bb2, top as in r3; not built) | r3 | 45% over the estimate |
| SRAMs: 36 | 36 (8 per lane, 4 in the switch) | r3 | met |
| Setup at SS, 1.0 GHz, OCV 5%: lane | passes in sign-off (+13.0 ps) | r5c | met |
| Setup at SS: switch | passes in sign-off (+27.3 ps) | r5c, r5e | met |
| Setup at SS: top | -106.1 ps at 269 shim inputs of lane 2, behind the ECO stage's hold delay cells; +70.6 ps before it in the flow's extraction (-50.6 ps in r4); the framer outputs pass | r5c | missed |
| Hold at SS, TT and FF | lane and switch pass in sign-off (switch +3.5 ps) in r6; top -23.6 ps at SS at a station's scan input on an open net in r5c | r6, r5c | top missed |
| Routing: no violation | lane and switch pass in sign-off with the reworked ECO stage (r6, commit 6f08f33); the top's detailed route of r6 stopped at 2 violations at lane 1's east edge (r5c: 2 nets left open by the old ECO stage) | r6, r5c | top missed |
| DRC and LVS (sign-off) | DRC passes at every level (the top's 238 of 1,188 windows; the switch's M4.W.3 of r4 gone); LVS passes at the lane and the switch of r5c, and misses the 2 open nets at the switch of r5e and the top | r5c, r5e | missed |
| Slew at most 0.32 ns | lane 0.325 ns (5 pins at SS), switch 0.324 ns (10 pins) in r6; top 0.323 ns (1 pin) in r5c | r6, r5c | missed |
| Clock slew at most 60 ps at TT, port skew at most 50 ps | lane 104.1 ps at 43 head-register pins in r6 (75.1 ps in r4b); switch passes in r6, top in r5c | r6, r5c | lane missed |
| Utilization: lane 54%, switch 46% | 53.5% and 45.4% of the frozen RTL at the floorplan; 59.0% and 52.4% at the final stage | r5c | met |
| Channels between partitions: at most 12 um | 10.73 to 11.88 um | r5c | met |
| Channel use (R8) | 4 channels, at most 69.6% of a layer's tracks (u_lane3/u_switch, M6), overflow 0 | r5c | met |
| Die about 1.6:1 | 439.56 x 268.92 um, 1.63:1 | r3 | met |
| SLVT at most 32% of cells | 5.4% lane, 4.3% switch, 26.6% top (make targets) | r5c | met |
| Static IR drop: partitions 0.5% each | lane and switch pass in sign-off | r5c | met |
| Static IR drop: 2.5% per rail (top 2.0%) | VDD 1.57%, VSS 1.74% in sign-off | r5c | met |
| Static IR drop at the sensor's pins: 1.0% | 0.765% VDD, 0.608% VSS, own script (make sensor-ir) on the final top | r3 | met on r3 |
| Flat timing with the sensor interface, SS and FF | stops on the four drivers of the open nets, which have no parasitics; r3: sensor interface met, hold -21.9 ps at SS | r5c, r3 | not run on r5 |
| Port budgets (shim 450 ps, framer 500 ps, AHB-Lite 1.1 ns) | in the SDC; the framer outputs pass at the top; lane 2's shim inputs miss (see setup) | r5c | missed |
| Coverage: 90% of lines and branches | lane 97.9% / 96.1%, switch 100% / 100%, top 98.8% / 98.1% on the swap change (sign-off's coverage check at commits 1c20bb2 and 80184c2) | swap change | met |
| Mutants: 26 of 30 over all modules, 14 of 20 in control | the mutant check passes at every level in sign-off, on the frozen RTL (r5c) and on the swap change | r5c; swap change at commit 80184c2 | met in sign-off |
| Scan shift through every chain | pass on the final netlists of every level in r3; not run on r5 | r3 | met on r3 |

The queue depth stays at 25. Across the depths that give 36 SRAMs (13 to 25) the total moves by about 12,000 cells
(depth 13 gave 29,513 cells per lane), so no depth comes near 113,000. The excess is in logic that does not scale with
the depth, and a smaller depth would cut the skew tolerance from 250 ns to 96 ns, which is function.

Closed: the specification, the reference model, the full RTL of every level, the page swap without a skipped round
and its review cases, the self-checking testbench with coverage in CI, the own R4, R10, latency and scan shift
simulations, the SDC by mode with the sensor interface's multicycle paths, the flow of every level from RTL to a
routed, filled database, GDS and views, with an ECO stage on the routed database, the port registers' own clock
buffers, the top's own clock trunk and its alignment to the partitions, the top's power grid with its bump pattern,
the floorplan check, the R8 channel report (`make channel-use`), the pictures of each routed level (`make
pictures`), the hand-off views (`make handoff`, doc/integration.rst) and `make signoff`. Since run r4: the switch's
port-register skew and slew, the top's divider clock, structure, comparisons, gate-level runs, drop and DRC pass.

Open, each in signoff/pending with its figure: the top's detailed route at lane 1's east edge (r6) and its ECO,
final stage and sign-off with the swap change; the lane's clock slew at its head registers and the slew pins of
both partitions (r6); the top's
shim setup behind the ECO stage's delay cells (the renamed nets of commit 6d324c8 are not yet run), one slew pin, and
its flat timing, sensor drop and scan shift on run r5; the record rows of every level. The move rule's limit (S24)
awaits the customer's agreement, and the hresetn pulse of two hclk cycles while a passed page waits lets a map write
through early (S28, a listed miss in tests/pending).

`make signoff` has not been run whole: runs r3 to r5 ran their stages one by one (their records say why and with
which scripts).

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
`bash tests/run_tests.sh scan LEVEL NETLIST` (`scan top TOP LANE SWITCH` at the top); it writes
build/signoff/summary.txt, and `python3 tests/collect_run.py NAME` copies its pictures and excerpts into runs/NAME.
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
