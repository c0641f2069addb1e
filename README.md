# DAVANGERE-FOM

DAVANGERE-FOM is a FlexE-to-ODUC8 instance mapper. It takes eight pad-removed 100G FlexE instances from the FlexE
shim and delivers the 160 tributary slots of an ODUC8 to the ODUCn framer, through a double-buffered connection map
that sends any calendar slot to any tributary slot, with group deskew at a common multiframe and rate adaptation by
skipped rounds. It is built in ASAP7 at 1.0 GHz as a top level (fom_top) holding four hardened lane partitions
(fom_lane), one hardened switch partition (fom_switch) and the thermal-voltage sensor (fom_tvsensor), with 36 SRAMs.

<img src="runs/r9/top_routes_small.png" width="600" alt="routed top before fill, signal routes by destination, run r9">

The specification is in doc/: plan.rst (structure, latency, memories, deskew, clocks, floorplan, power, budgets),
interface.rst (ports, registers, stream format, schedule, map, and what happens where requests meet) and
design_review.rst (the review cases and the test or run that covers each). The RTL is in rtl/, the testbench in tb/,
the reference model in model/, own simulations in tests/, the flow in flow/ and Makefile, the sign-off configuration in
signoff/, and the run records in runs/.

## Status

The design is not signed off as the requirements ask: every level passes sign-off in run r9, but not in one `make
signoff` from an empty build folder, and the own flat timing at SS misses setup by 39.3 ps. In run r9 the signoff
command gives SIGNOFF PASS at the lane (28 checks), the switch (28) and the top (29, levels included), and every
other own check passes: flat timing at FF, sensor drop and sensor routing, targets, channel use, latency, the R4
run and scan shift at every level. Flat timing at SS misses setup at lane 2's shim input `shim4_block[32]` (-39.3 ps, where sign-off
on the partitions' views gives +12.5 ps): the lane's port buffer and a hold delay cell behind it take 230 ps behind
the top's repeaters. Run r7's flat hold miss at SS (-7.0 ps) is closed (+9.1 ps).

Run r9 (runs/r9_closure.rst) took run r8's build folder and ran the stages that its fixes change. The switch's ECO and
final stages ran at commit a06292e and its sign-off run ends SIGNOFF PASS: the ECO stage now reads the fast corner in
a session of its own and repairs slew at FF (0.317 ns at worst against 0.32 ns). The lane's global route to final
stages ran at commit e396067, whose global route stage repairs slew with a 30% margin, and its sign-off run ends
SIGNOFF PASS (slew at FF 0.3035 ns, clock slew 44.3 ps at TT, setup +3.2 ps). The top was built at commit a6071cc on
the switch's r9 views and the lane's r8 views, with lane 1's halo reaching 3.24 um on its east side, and routed with
no violation (run r8 stopped at 4 M6 shorts there); its ECO stage was stopped after one round to leave time for its
sign-off run. Run r9 is therefore not one `make signoff` from an empty build folder; the table's figures
come from it unless a row names another run.

Earlier runs: run r8 (runs/r8_closure.rst) is `make signoff` from an empty build folder, whose top stopped at 4 M6
shorts at lane 1's east edge; run r6 (runs/r6_closure.rst) built the partitions with the swap change and a reworked ECO stage, and
its top's detailed route stopped at 2 violations at lane 1's east edge; run r5 (runs/r5_closure.rst) is the second
closure round on the frozen RTL of commit 50b9c65, and run r7 (runs/r7_closure.rst) rebuilt every level on the swap change and signed off the switch. Table rows that name them have not been measured again since.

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
| Map read to framer port: at most 16 cycles | 11 cycles over 3,000 output cycles | tests/run_tests.sh latency (r9) | met |
| Cells: about 113,000 (estimate) | 164,158 at synthesis on the frozen RTL (lane 32,622 x 4, switch 23,868, top 9,802), the corrected plan (doc/plan.rst, Budgets); 167,651 with the swap change (lane 33,371 x 4, switch 24,315, top 9,852) | r3, r7 | 48% over the estimate |
| SRAMs: 36 | 36 (8 per lane, 4 in the switch) | r3 | met |
| Setup at SS, 1.0 GHz, OCV 5%: lane | passes in sign-off (+3.2 ps) | r9 | met |
| Setup at SS: switch | passes in sign-off (+14.4 ps) | r9 | met |
| Setup at SS: top | passes in sign-off on the partitions' views (+12.5 ps); flat timing misses -39.3 ps at lane 2's shim input shim4_block[32] | r9 | met in sign-off, missed flat |
| Hold at SS, TT and FF | pass in sign-off: lane +4.8 ps, switch +4.3 ps, top +4.0 ps (all at FF); flat timing +9.1 ps at SS and +4.8 ps at FF | r9 | met |
| Routing: no violation | every level passes in sign-off; the top's detailed route ends at 0 violations (run r8: 4 M6 shorts) | r9 | met |
| DRC and LVS (sign-off) | pass at every level | r9 | met |
| Slew at most 0.32 ns | lane 0.3035 ns, switch 0.317 ns (both at FF), top 0.3185 ns at SS, worst in sign-off (r8: 0.3283 and 0.3251 ns at FF) | r9 | met |
| Clock slew at most 60 ps at TT, port skew at most 50 ps | lane 44.3 ps and 27.1 ps, switch 38.4 ps and 34.5 ps, top 36.8 ps | r9 | met |
| Utilization: lane 54%, switch 46% | 59.4% and 52.9% at the final stage (make targets) | r9 | met |
| Channels between partitions: at most 12 um | 10.73 to 11.88 um | r7 | met |
| Channel use (R8) | 4 channels, at most 63.6% of a layer's tracks (u_lane3/u_switch, M6), overflow 0 | r9 | met |
| Die about 1.6:1 | 439.56 x 268.92 um, 1.63:1 | r3 | met |
| SLVT at most 32% of cells | 5.5% lane, 4.2% switch, 27.3% top (make targets) | r9 | met |
| Static IR drop: partitions 0.5% each | lane 0.446%, switch 0.345% in sign-off | r9 | met |
| Static IR drop: 2.5% per rail (top 2.0%) | top 1.558% VDD, 1.723% VSS in sign-off | r9 | met |
| Static IR drop at the sensor's pins: 1.0% | 0.821% VDD, 0.606% VSS, own script (make sensor-ir) on the final top | r9 | met |
| Flat timing with the sensor interface, SS and FF | sensor interface met at SS and FF; the whole design meets FF and hold at SS, and misses setup at SS by 39.3 ps (make flat-timing) | r9 | missed |
| Port budgets (shim 450 ps, framer 500 ps, AHB-Lite 1.1 ns) | in the SDC; met in the top's sign-off; flat timing misses lane 2's shim input by 39.3 ps | r9 | missed flat |
| Coverage: 90% of lines and branches | lane 97.9% / 96.1%, switch 100% / 100%, top 98.8% / 98.1% on the swap change (sign-off's coverage check at commits 1c20bb2 and 80184c2) | swap change | met |
| Mutants: 26 of 30 over all modules, 14 of 20 in control | the mutant check passes at every level in sign-off, on the frozen RTL (r5c) and on the swap change | r5c; swap change at commit 80184c2 | met in sign-off |
| Scan shift through every chain | passes on sign-off's netlists of every level (top: 36,284 scan flops on 22 chains, 5,632 bits) | r9 | met |

The queue depth stays at 25. Across the depths that give 36 SRAMs (13 to 25) the total moves by about 12,000 cells
(depth 13 gave 29,513 cells per lane), so no depth comes near 113,000. The excess is in logic that does not scale with
the depth, and a smaller depth would cut the skew tolerance from 250 ns to 96 ns, which is function.

Closed: the specification, the reference model, the full RTL of every level, the page swap without a skipped round
and its review cases, the self-checking testbench with coverage in CI, the own R4, R10, latency and scan shift
simulations, the SDC by mode with the sensor interface's multicycle paths, the flow of every level from RTL to a
routed, filled database, GDS and views, with an ECO stage on the routed database, the port registers' own clock
buffers, the top's own clock trunk and its alignment to the partitions, the top's power grid with its bump pattern,
the floorplan check, the R8 channel report (`make channel-use`), the pictures of each routed level (`make
pictures`), the hand-off views (`make handoff`, doc/integration.rst; built and read back from run r9) and `make
signoff`, which ran whole from an empty build folder in run r8 up to the top's build. In run r9: SIGNOFF PASS at the
lane, the switch and the top, slew at FF at both partitions, the top's route at lane 1's east edge, the sensor's M5
band (`make sensor-routing`), and run r7's flat hold miss.

Open: one `make signoff` from an empty build folder at the final commit, which run r9 is not (it reused run r8's build
folder, built the top on the lane's r8 views and stopped the top's ECO stage after one round; runs/r9_closure.rst);
flat timing at SS, which misses setup at lane 2's shim input by 39.3 ps (tests/pending, flat-timing:SS; the lane's
view gives the path 52 ps less than flat timing); release 1.0 and its hand-off views on the closing run.
The move rule's limit (S24) awaits the customer's agreement, and the hresetn pulse of two hclk cycles while a passed
page waits lets a map write through early (S28, a listed miss in tests/pending).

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
`make flat-timing`, `make sensor-ir`, `make sensor-routing` (no signal wire over the sensor on M1 to M5), `make targets`,
`make channel-use` (R8), the latency and R4 runs and
`bash tests/run_tests.sh scan LEVEL NETLIST` (`scan top TOP LANE SWITCH` at the top). Its steps run in four groups,
each side by side: the two partitions' builds, then the top's build beside the partitions' sign-off runs and the RTL
runs, then the top's sign-off run beside the checks on the final databases, and last flat timing and the top's scan
flush, which read the top's sign-off netlist. It writes build/signoff/summary.txt (`SIGNOFF_FLAGS=--record` records
the figures in runs/signoff.csv), and `python3 tests/collect_run.py NAME` copies its pictures and excerpts into
runs/NAME.
The flow's stages are synthesis, floorplan, grid, global placement with scan stitching, resizing, detailed
placement, clock tree, global route, detailed route, the ECO stage on the routed database and the final stage (fill,
GDS, extraction); run r8 (runs/r8_closure.rst) is `make signoff` from an empty build folder. `make handoff` writes the hand-off views of every level from the
final databases into build/handoff and reads each back with the tool that uses it (doc/integration.rst describes
them), and `make pictures` draws each routed level before fill.

The steps of `make ci` run side by side (six jobs, OpenROAD on four threads), and the top's mutants are the longest of
them. A whole `.ci/run` on a fresh clone of commit cdba669 with an empty HOME passed in 9 min 58 s while one of the
top's sign-off checks shared the machine (12 min 15 s at commit e9cfd0d beside the top's whole sign-off run). A whole `.ci/run` from a clean checkout took 18 min 14 s at commit b30154a, against an aim of 20 minutes, on a
15-core machine whose load average other jobs held between 10 and 35. At commit 26fd148 a fresh clone with an empty HOME passed in 23 min 35 s with three jobs
(CI_JOBS=3) at the lowest priority beside the top's detailed route of run r8. At commit a0b2e4b a fresh clone with an empty HOME passed in
19 min 12 s (CI_JOBS=3, lowest priority, on an otherwise idle machine). The top's sign-off run with its mutants ended
after 16.5 minutes. The lane's flow waited 10 minutes for a job slot in that run, and commit e3fd752 runs it as one
recipe from the start.
