# DAVANGERE-FOM

DAVANGERE-FOM is a FlexE-to-ODUC8 instance mapper. It takes eight pad-removed 100G FlexE instances from the FlexE
shim and delivers the 160 tributary slots of an ODUC8 to the ODUCn framer, through a double-buffered connection map
that sends any calendar slot to any tributary slot, with group deskew at a common multiframe and rate adaptation by
skipped rounds. It is built in ASAP7 at 1.0 GHz as a top level (fom_top) holding four hardened lane partitions
(fom_lane), one hardened switch partition (fom_switch) and the thermal-voltage sensor (fom_tvsensor), with 36 SRAMs.

<img src="runs/r12/top_routes_small.png" width="600" alt="routed top before fill, signal routes by destination, run r12">

Release 1.2 is commit 81da344. Its run, r12, is one `make signoff` from an empty build folder
on that commit, followed by `make handoff`, and it gives SIGNOFF PASS at every level with every own check passing.
Since then commit 1bec528 has repaired three faults of the RTL, in the hclk half of the bridge after a short
`hresetn` pulse, in the page announcement after a strobe error and in multiframe lock after a wrong OMF, and the
documents have been corrected, and commits 5385567 to 31a5f1d mend two faults of the layout that sign-off's sampled
deck did not show (run r16's record). The repaired RTL has not been laid out and signed off yet, so the table and the
status below are of release 1.2. The table gives the specification's targets against run r12; a row that names another run
has not been measured again since.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Throughput, every TS mapped: 16 blocks per active cycle | 16.0 | bench test=workload (sign-off) | met |
| Map read to framer port: at most 16 cycles | 11 cycles over 3,000 output cycles | tests/run_tests.sh latency (r12) | met |
| Cells: about 113,000 (estimate) | 167,661 at synthesis (lane 33,371 x 4, switch 24,315, top 9,858); 164,158 on the frozen RTL of run r3, the corrected plan (design plan, Budgets) | r10, r3 | 48% over the estimate |
| SRAMs: 36 | 36 (8 per lane, 4 in the switch) | r3 | met |
| Setup at SS, 1.0 GHz, OCV 5%: lane | passes in sign-off (+3.2 ps) | r12 | met |
| Setup at SS: switch | passes in sign-off (+12.4 ps) | r12 | met |
| Setup at SS: top | passes in sign-off on the partitions' views (+71.3 ps) and in flat timing (+6.8 ps) | r12 | met |
| Hold at SS, TT and FF | lane +4.8 ps, switch +4.9 ps (at FF), top +5.1 ps at SS, +12.1 ps at TT, +5.7 ps at FF in sign-off; flat timing +6.6 ps at SS and +4.8 ps at FF | r12 | met |
| Routing: no violation | every level passes in sign-off; the top's detailed route left one short after 64 iterations, which its retry routed clean | r12 | met |
| DRC and LVS (sign-off) | LVS passes at every level, and the deck passes on sign-off's sample of windows at every level (the top's 238 of 1,188); release 1.2's top GDS breaks M6.W.2 at the sensor's two supply pins, outside that sample, and gaps at short edges on M2, M3, M8 and M9 were not measured on release 1.2's GDS | r12; run r16's record | not met |
| Slew at most 0.32 ns | lane 0.3083 ns (SS), switch 0.3167 ns (FF), top 0.299 ns (SS, with the partitions' pins), worst in sign-off | r12 | met |
| Clock slew at most 60 ps at TT, port skew at most 50 ps | lane 44.3 ps and 27.1 ps, switch 40.3 ps and 38.4 ps, top 23.7 ps and 5.6 ps | r12 | met |
| Utilization: lane 54%, switch 46% | 59.4% and 53.2% at the final stage (make targets) | r12 | met |
| Channels between partitions: at most 12 um | 10.73 to 11.88 um | r12 | met |
| Channel use (R8) | 4 channels, at most 60.7% of a layer's tracks (u_lane2/u_lane3, M3), overflow 0 | r12 | met |
| Die about 1.6:1 | 439.56 x 268.92 um, 1.63:1 | r3 | met |
| SLVT at most 32% of cells | 5.5% lane, 4.2% switch, 26.9% top (make targets) | r12 | met |
| Static IR drop: partitions 0.5% each | lane 0.446%, switch 0.350% at worst in sign-off | r12 | met |
| Static IR drop: 2.5% per rail (top 2.0%) | top 1.558% VDD, 1.723% VSS in sign-off | r12 | met |
| Static IR drop at the sensor's pins: 1.0% | 0.819% VDD, 0.608% VSS, own script (make sensor-ir) on the final top | r12 | met |
| Flat timing with the sensor interface, SS and FF | met at SS (setup +6.8 ps, hold +6.6 ps) and FF (hold +4.8 ps), sensor interface included (make flat-timing) | r12 | met |
| Port budgets (shim 450 ps, framer 500 ps, AHB-Lite 1.1 ns) | in the SDC; met in the top's sign-off and in flat timing | r12 | met |
| Coverage: 90% of lines and branches | lane 98.6% / 97.5%, switch 100% / 100%, top 98.8% / 98.2% (sign-off's coverage check) | r12 | met |
| Mutants: 26 of 30 over all modules, 14 of 20 in control | lane 27 of 30 and 20 of 20, switch 27 and 18, top 27 and 15 (sign-off's mutant check) | r12 | met in sign-off |
| Scan shift through every chain | lane and switch (1,024 bits each) and the top (22 chains, 5,632 bits) pass on sign-off's netlists | r12 | met |

## Status

Release 1.2 is signed off. Run r12, one `make signoff SIGNOFF_FLAGS=--record THREADS=7` from an empty build folder on
commit 81da344, gives SIGNOFF PASS at the lane (28 checks), the switch (28) and the top (29), in both modes, and every
own check passes: flat timing at SS and FF, the sensor's drop and routing, targets, channel use, latency, the R4 run
and scan shift at every level (run r12's record). Its figures equal run r11's; `--record` left runs/signoff.csv
as it was. `make handoff` built every view from run r12's final databases and read each back.

The RTL at this commit is not signed off. It carries the repairs of commit 1bec528, each with its own bench run that
fails on the RTL of release 1.2 (tests/run_tests.sh r10):

| Fault of release 1.2 | Bench run (tests/run_tests.sh r10) |
|---|---|
| An `hresetn` pulse of one or two `hclk` edges lost the next map write, and after one edge a core access hung the bus (design review, case S28) | test=bus_reset_short and test=bus_reset_pass, depths 12, 25 and 32 |
| A strobe error that cut a read round while a passed page waited let the next read round announce the page, and the preloads met the reads | test=strobe_cut_swap, depths 12, 25 and 32 |
| A single frame start with a wrong OMF gave multiframe lock at a wrong position | test=omf_error at depths 12, 25 and 32, and with +omf_relock (the relock at the next true boundary) at depth 25 |

Run x8, a trial layout of the repaired RTL, gave SIGNOFF PASS at the switch, but its
lane's ECO stage did not converge: a port clock group on an 86 um leaf, and a scan-enable net whose far pin got a
buffer of its own at that pin in each round while timing repair waited for the next round. Commit 251a62c mends both
in the flow: a port clock group far from its buffer gets a relay, and the ECO stage splits all loads of such a net
and repairs timing in every round. Run x9, from an empty build folder on that commit,
gives SIGNOFF PASS at the lane (28 checks: setup +14.0 ps, hold +4.0 ps at FF, clock slew 50.4 ps) and at the switch
(28 checks, its figures equal to run x8's: setup +5.9 ps, hold +3.3 ps at FF), and both meet their targets. Its top
reached global route with no overflow (setup +62.6 ps, hold +5.1 ps, on global-route estimates) and was still
building when the run was stopped, so run x9 is a trial.

Run r13, the release run of the repaired RTL, is `make signoff` from an empty build folder on commit 2aa8b93. Its lane
(28 checks: setup +15.4 ps, hold +5.5 ps at FF) and switch (28 checks, run x9's figures) give SIGNOFF PASS. The top's
global route stage then stopped: the router detoured a net between two of the top's held shim repeaters, 74 um apart,
to 829 ps of slew, and repair_design cannot buffer ahead of a held cell (RSZ-3006). Commit 2785448 releases the held
repeaters for each repair_design of that stage; on run r13's tree database (run x10) the stage then passed with setup
+28.0 ps and hold +5.0 ps. Run r14, `make signoff` from an empty build folder on commit 2785448, repeated run r13's
partitions byte for byte and run x10's global route, and was in the top's detailed route when its second session's
runs stopped; its build folder was gone at the next session, so it ended there. Run x11, the top's detailed route by
hand on run x10's database at four threads, ended with no violation after 13 iterations and needed no retry; its ECO
stage's first round read setup -5.3 ps and hold -17.9 ps on the extraction and had not ended when the runs stopped.

Run r15, `make signoff SIGNOFF_FLAGS=--record THREADS=7 TOP_THREADS=14` from an empty build folder on commit 5c55947
(the stage inputs of commit 2785448), is the release run now. Its lane (28 checks: setup +8.1 ps, hold +5.0 ps at FF)
and switch (28 checks, run r13's figures: setup +5.9 ps, hold +3.3 ps at FF) give SIGNOFF PASS, and latency and R4
pass. Its top's global route stage passed with no overflow after 40 congestion iterations (setup +55.9 ps, hold +5.0
ps at SS and +5.6 ps at FF on global-route estimates), and its detailed route was running when this session's runs
stopped (run r15's record). Its top's detailed route, ECO and final stages, the top's sign-off run, the checks on the
final databases, flat timing, the top's scan flush and `make handoff` have not run. Its build folder lies outside the
checkout; a make in it goes on from its last finished stage while no stage input changes.

Two faults of the layout stood in the GDS that sign-off's deck did not mark: at the top, M6.W.2 (at most 640 nm of M6
across) at the sensor's two supply pins, outside the windows that the release runs' samples drew; and at every
level, gaps between a short edge and a long one on M2 and M3, which the deck's filters drop. Commit 5385567 caps the
vias from the sensor's pins to their M7 straps at eight rows (a 600 nm landing). Commits da8d523 and 31a5f1d draw
the M3 landings of every grid's via stacks 40 nm high, with a routing obstruction 7 nm beyond their top and bottom
edges, and add the own check `make short-edge-gaps-LEVEL` (flow/short_edge_gaps.py), which measures the gaps on M2 and
M3, and on M8 and M9 at the top, over the whole GDS. Run r16, `make signoff SIGNOFF_FLAGS=--record THREADS=7
TOP_THREADS=14` on commit 31a5f1d, gives SIGNOFF PASS at the lane (28 checks: setup +16.9 ps, hold +5.0 ps at FF) and
the switch (28 checks: setup +4.4 ps, hold +3.0 ps at FF, VSS drop 0.489%), with no gap under its rule at either;
its first start, on commit da8d523, left one gap of 23 nm in the switch and three in the lane's routed database
(run r16's record).

Run r17, `make signoff SIGNOFF_FLAGS=--record THREADS=7 TOP_THREADS=14` from an empty build folder on commit 6d7275f
(the stage inputs of commit 31a5f1d), is the release run now; run r16's build folder was not on the machine at the
start of the session. Its switch repeats run r16's ECO stage line for line, and its lane parted from run r16's by
its ECO stage's first round and was clean in its fourth. Both give SIGNOFF PASS: the lane with 28 checks (setup +12.6 ps, hold +4.5 ps at FF, drop 0.372%) and
the switch with 28 (run r16's figures: setup +4.4 ps, hold +3.0 ps at FF, VSS drop 0.489%). Latency and R4 pass.
Its top ended its clock tree stage with setup +13.7 ps and hold +3.9 ps at FF on placement estimates, and its global
route was running when this session's runs were stopped (run r17's record).

Open items:

- Layout and sign-off of the repaired RTL and the mended grid: one `make signoff` from an empty build folder that
  runs to its end, with SIGNOFF PASS at every level and every own check passing, and `make handoff`. Run r17 (commit
  6d7275f) signed off both partitions, and its top reached its global route before the session's runs stopped. Run r16's top reached its ECO stage's first round (setup -27.4 ps,
  hold -18.7 ps on the extraction) before its session's runs stopped. So the top's final GDS of the mended grid has
  not been through `signoff run signoff/top.toml` (nor `--only drc --seed 5`) or `make short-edge-gaps-top`, and the
  top's sign-off run, flat timing, the sensor's drop and routing, targets, channel use, the top's scan shift and
  `make handoff` have not run on the repaired RTL. Probes on run r16's top, outside the make flow, found no M6
  marker at the sensor (a clip of its grid stage through the flow's deck, and sign-off's deck at `--seed 5` on its
  routed database, whose windows held the sensor's pins) and no gap under its rule (the gap check on its routed
  database streamed with the partitions' GDS); they are no sign-off.
- Run time: in run r17 the partitions took 4 h 26 min from an empty build folder to their views at seven threads,
  and each stage about two and a half times as long as in run r16 on the same stage inputs (run r15: 3 h 41 min). At
  that pace a whole `make signoff` is longer than a session, so it finishes only where its build folder outlasts the
  session.
- Sign-off's deck reads a sample of each large level's windows: 36 of the lane's 168 and of the switch's 100 (runs
  r16 and r17), 238 of the top's 1,188 (run r12) a run. The other windows are not read by any deck run of the project;
  gaps at short edges alone are measured over the whole die by the own check.
- The top's state stands in signoff/pending as top:slack, since no sign-off run has measured the repaired RTL's top;
  the row leaves once one does, since a row under which nothing fails stops that run.
- The ECO stage reads a round's hold figure on the extraction before its hold repair, and its hold pass after it, on
  placement estimates for the nets that the repair changed or whose wires its trials took up. In run r17's lane a
  repair that kept no change read 5.058 ps on such estimates, its pass found no endpoint, and the next round read
  3.7 ps again: one round lost, and the stage was clean in its fourth. For run r16's top (hold -18.7 ps, no endpoint
  in the pass) which case held is not known (run r17's record).
- The top's global route needs 38 to 41 congestion iterations and detours nets out of the channels: in run x10 a shim
  stage 74 um long runs through buffers 430 um apart by Manhattan distance. Run x11 routed that database with no
  violation; how the ECO stage and flat timing treat such a detour has not been seen.
- Runs from an empty build folder on the same stage inputs and thread counts do not always repeat: run x9's lane
  and run r13's parted at the detailed placement of the same database, which mirrored cells differently, and run
  r15's lane parted from run r13's between its detailed placement (equal wire length) and its routed database (ECO
  round 1: setup +8.7 ps against -21.7 ps), where run r14 had repeated run r13 byte for byte; run r17's lane parted
  from run r16's by its ECO stage's first round. The switch repeated in each, up to the figures of its ECO stage. What makes the lane differ was not found.
- The switch's hold at FF is +3.0 ps alone (run r16; +3.3 ps before the landing obstructions), and its VSS drop
  0.489% against the limit of 0.5%; flat timing has read hold inside a block 4 to 6 ps worse in earlier runs.
- Four mutants of the lane survived the bench in run r17's sign-off (26 of 30 caught, the target's 26; run r16's
  draw: 27): `rst_held_n` stuck at 1 in the logic of `arm_held` (rtl/fom_lane.sv), the write enable of one SRAM
  inverted (rtl/fom_sram_1r1w.sv), a stuck value in the lock's overhead position (rtl/fom_lane_lock.sv) and a stuck
  slot match in the write's bank hit (rtl/fom_lane_write.sv). No better test has been written for them yet (run r17's
  record).
- The locked cells limits are twice each level's estimate, copied from the lock unchanged.
- The move rule's limit (S24) awaits the customer's agreement.

Closed in run r12: one `make signoff` from an empty build folder at the release commit that gives SIGNOFF PASS at
every level in a single run (run r11 needed a second sign-off run of the top after a stale pending row was removed).

Closed in run r11 (commit 03512d6, run r11's record, each class with its report lines before, cause, fix and
figures after):

- Flat timing at SS, run r10's setup -100.9 ps from `scan_in[18]` into the switch: the timing views carried no slew
  limit, so neither the top's repairs nor its slew check saw 15 port buffers inside the partitions at up to 706.8 ps.
  Every view now carries the kit's 320 ps as its `default_max_transition` (now +6.8 ps).
- The top's hold at SS, run r10's -1.8 ps at a request station's scan input: the ECO stage's hold repair took back a
  trial and left its nets on placement estimates, which read the endpoint met. Where the repair leaves every net's
  pins as they were, the round now reads the extraction again before its delay cells (now +5.1 ps).
- The top's scan flush, run r10's 130 wrong bits on chain 20: the kit's models have no delay, so a register behind
  more clock cells than the one ahead of it took the new bit in the same time step. The flush gives each register 10
  ps from clock to output; it fails on a netlist with one shift enable tied low.

Closed in run r10: one `make signoff` from an empty build folder through every step, and run r9's flat setup miss at
lane 2's shim inputs (-39.3 ps), by aligning lane 2's registers 80 ps after the top's (design plan, Budgets; runs x4
to x6 in the record of runs x4 and x5).

Closed before: the specification, the reference model, the full RTL of every level, the page swap without a skipped
round and its review cases, the self-checking testbench with coverage in CI, the own R4, R10, latency and scan shift
simulations, the SDC by mode with the sensor interface's multicycle paths, the flow of every level from RTL to a
routed, filled database, GDS and views, with an ECO stage on the routed database, the port registers' own clock
buffers, the top's own clock trunk and its alignment to the partitions, the top's power grid with its bump pattern,
the floorplan check, the R8 channel report (`make channel-use`), the sensor's M5 windows (`make sensor-routing`), the
pictures of each routed level (`make pictures`) and the hand-off views (`make handoff`).

The specification is in doc/: plan.rst (structure, latency, memories, deskew, clocks, floorplan, power, budgets),
interface.rst (ports, registers, stream format, schedule, map, and what happens where requests meet),
integration.rst (the integration notes of the hand-off) and design_review.rst (the review cases and the test or run
that covers each). The RTL is in rtl/, the testbench in tb/, the reference model in model/, own simulations in
tests/, the flow in flow/ and Makefile, the sign-off configuration in signoff/, and the run records in runs/.

After run r5 the RTL changed, as the closure allowed for the skew tolerance under swaps and queue depth 12: a page
swap no longer skips a round. The switch announces a page change one 13-cycle round ahead, the lanes preload the heads
that the running page leaves unread, and the page check refuses a page that reads a slot more than two output cycles
earlier than the running page (Interface and design plan). Two reviews of the change added the cases S17 to S32
to the design review, each with its fix and bench run; the own R10 workload passes at depths 12, 25 and 32. Runs r6
and r7 are built with it (run r7: lane 33,371 and switch 24,315 cells at synthesis, against 32,622 and 23,868 on the
frozen RTL).

The queue depth stays at 25. Across the depths that give 36 SRAMs (13 to 25) the total moves by about 12,000 cells
(depth 13 gave 29,513 cells per lane), so no depth comes near 113,000. The excess is in logic that does not scale with
the depth, and a smaller depth would cut the skew tolerance from 250 ns to 96 ns, which is function.

Earlier runs: run r11 (release 1.1) closed flat timing at SS, the top's hold and the top's scan
flush, and signed off the top in a second sign-off run on its build; run r9 signed off every
level on reused build folders; run r8 is `make signoff` from an empty build folder, whose top
stopped at 4 M6 shorts at lane 1's east edge; runs r5 to r7 are the
closure rounds on the frozen RTL and on the swap change.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with Yosys (with read_slang),
OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts, found
through `$FLOW_HOME`. Only SIGNOFF PASS from `signoff` is signed off.

## Test

    make ci

This is what `.ci/run` calls. It runs `signoff` on the lock, the design descriptions, the bench and its coverage of
every level (mutants at the top), the lane through placement with the floorplan check, `signoff --early` on every
level, the own simulations in tests/, and the short edge gap check on a drawn layout that must fail and one that must
pass (`tests/run_tests.sh gaps`). `make top-place` builds every level through placement; the top reads the
partitions' views, which come from their final databases (`make lane-final switch-final lane-abstract
switch-abstract`). `make signoff` builds every level to GDS, runs `signoff run` on each and then the own checks:
`make flat-timing`, `make sensor-ir`, `make sensor-routing` (no signal wire over the sensor on M1 to M5), `make targets`,
`make channel-use` (R8), `make short-edge-gaps` (gaps at short edges on M2 and M3, and M8 and M9 at the top, over each
level's whole GDS), the latency and R4 runs and
`bash tests/run_tests.sh scan LEVEL NETLIST` (`scan top TOP LANE SWITCH` at the top). Its steps run in four groups,
each side by side: the two partitions' builds, then the top's build beside the partitions' sign-off runs and the RTL
runs, then the top's sign-off run beside the checks on the final databases, and last flat timing and the top's scan
flush, which read the top's sign-off netlist. It writes build/signoff/summary.txt (`SIGNOFF_FLAGS=--record` records
the figures in runs/signoff.csv), and `python3 tests/collect_run.py NAME` copies its pictures and excerpts into
runs/NAME.
The flow's stages are synthesis, floorplan, grid, global placement with scan stitching, resizing, detailed
placement, clock tree, global route, detailed route, the ECO stage on the routed database and the final stage (fill,
GDS, extraction); run r12 is `make signoff` from an empty build folder. `make handoff` writes the hand-off views of
every level from the final databases into build/handoff and reads each back with the tool that uses it (the
integration notes describe them), and `make pictures` draws each routed level before fill.

The steps of `make ci` run side by side (six jobs, OpenROAD on four threads), and the top's mutants are the longest of
them. A whole `.ci/run` on a fresh clone of commit cdba669 with an empty HOME passed in 9 min 58 s while one of the
top's sign-off checks shared the machine (12 min 15 s at commit e9cfd0d beside the top's whole sign-off run). A whole `.ci/run` from a clean checkout took 18 min 14 s at commit b30154a, against an aim of 20 minutes, on a
15-core machine whose load average other jobs held between 10 and 35. At commit 26fd148 a fresh clone with an empty HOME passed in 23 min 35 s with three jobs
(CI_JOBS=3) at the lowest priority beside the top's detailed route of run r8. At commit a0b2e4b a fresh clone with an empty HOME passed in
19 min 12 s (CI_JOBS=3, lowest priority, on an otherwise idle machine). At commit 4d4a16b a fresh clone with an empty HOME passed in 24 min 19 s
(CI_JOBS=3, lowest priority) beside run r10's top ECO stage and run x6. At commit 03512d6 a fresh clone with an empty HOME passed in 28 min 35 s (CI_JOBS=3, lowest priority)
beside run r11's partition sign-off runs and the top's build; a first attempt was stopped by its own memory guard
while run r11's partitions routed. The top's sign-off run with its mutants ended
after 16.5 minutes. The lane's flow waited 10 minutes for a job slot in that run, and commit e3fd752 runs it as one
recipe from the start.
At commit c53bef1 a fresh clone with an empty HOME passed in 37 min 50 s (CI_JOBS=3, lowest priority) beside run
x8's partition builds, and the top's mutant run took 22.7 minutes of it. At commit 3e302b0 a fresh clone with an empty HOME passed
in 35 min 1 s (CI_JOBS=3, lowest priority) beside run r16's top detailed route at 14 threads.

## Hand-off

`make handoff` writes into build/handoff, from the final databases of the sign-off run, for the lane, the switch and
the top: the GDS (the top's merged with the partitions'), the LEF abstract, Liberty at SS, TT and FF, the netlist
with and without supply pins, SPEF at each corner and the SDC of each mode (func, shift), with the partitions'
budget table; and the sensor's LEF, Liberty at SS, TT and FF and its behavioural model. It reads each view back with
the tool that uses it (OpenROAD, OpenSTA, KLayout, Icarus Verilog) and fails on one that cannot be read. Release 1.2's
views were built and read back in run r12 (runs/r12/handoff_readback.txt); the integration notes are the reference for
integrating them. Views are built, not committed.
