Design review
=============

The plan was reviewed against the requirements before design work began, by reviewers who had no part in it. Each
finding below was shown with a concrete failing case, and the plan was changed for it. A second review of the plan,
made by reading alone, added the cases S1 to S4, a review of the swap rule added S5 to S16, a review of the swap
without a skipped round added S17 to S25, and a review of the fixes added S26 to S32. The last column names the test
or run that shows the case, and the status of each is kept in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A 200G client on 40 consecutive TS asks one lane for 16 blocks in each of two output cycles, so only 48 of 160
       TS are served. No reorder window fits the 16-cycle latency.
     - High
     - Interleaved TS order (output cycle C carries TS C, C+10 and so on) and a page rule of at most four TS of one
       lane per output cycle, checked before the swap. A failing page is refused and the running page stays.
     - Bench run test=workload: contiguous 200G map at full rate, unbalanced page refused with traffic unchanged.
   * - R2
     - The input brings one block per slot every 12.8014 ns and the schedule reads one every 12.8 ns, so the latest
       member drains and single slots underrun.
     - High
     - The schedule offers at least the fastest input rate, and a group whose members have not all completed the
       rounds ahead is skipped for a round as a whole.
     - Bench run test=workload: input 200 ppm slower than the schedule for 2,000 rounds, skipped rounds counted, no
       underrun.
   * - R3
     - A core reset alone resets the page select, so the next map write lands in the live page. An AHB read of the
       core domain during its reset never completes.
     - High
     - No page is active after a core reset. The hclk side sees core_ready and answers core-domain accesses, map
       writes and swaps with an ERROR response while the core is in reset.
     - Bench runs test=deskew (rst_n alone in mid-traffic) and test=workload (hresetn alone during an access and in mid-
       traffic).
   * - R4
     - Synchronously reset flops on the divided sensor clock see no edge during reset, and gated flops keep stale
       values.
     - High
     - No flop on ``sclk``. The sequencer runs on ``clk`` with phase enables, and reset forces every clock gate's
       enable.
     - Four-state Icarus simulation of the top with all input valids low (tests/run_tests.sh r4).
   * - R5
     - An arm placed between two members' overhead blocks starts them on different frames.
     - Medium
     - A group starts only when all members' overhead blocks fall within the tolerance of the first, and otherwise
       retries at the next overhead.
     - Bench run test=deskew.
   * - R6
     - A calendar slot that the map does not read fills its queue and stops the group.
     - Medium
     - Slot queues are rings addressed by the instance's round counters, so every slot advances each round.
     - Bench run test=workload: 18 of a member's 20 slots mapped for 300 rounds.
   * - R7
     - With the idle cycles bunched, the earliest member at the tolerance needs one queue place more than it has.
     - Medium
     - Idle cycles spread over the rounds, and the read delay derived from the round wait, the position spread and the
       write-to-head time (plan, Deskew and rate adaptation).
     - Bench run test=deskew: skew at the tolerance passes, 13 ns more is refused.
   * - R8
     - With the read buses on the lanes' east edges, channel V2 needs 564 wires of 578 tracks.
     - Medium
     - Read and request pins at the east end of the lane's north edge, lane 0 offset east by one channel, one bundle
       per channel.
     - Global route of the top with no overflow, and the channel report (make channel-use).
   * - R9
     - The switch does not fit 90 x 90 um at 46% utilization.
     - Medium
     - Budget of about 100 x 100 um, with one unregistered crossbar stage where timing allows.
     - First synthesis area of the switch against its floorplan.
   * - R10
     - At depth 12 a bank holds ten slots and has no slack to reload them between back-to-back rounds.
     - Low
     - Two-edge reload path, with the idle cycles as slack.
     - Own simulation at ``QUEUE_DEPTH`` 12, 25 and 32 (tests/run_tests.sh r10).
   * - S1
     - A map write during a swap can change a word that the page check has already read, or land in the live page
       right after the swap.
     - High
     - The SWAP write holds the bus until the swap has taken effect or is refused, so no map write can meet it, and
       the check starts after the last write has reached the SRAMs.
     - Bench run test=workload: a map write issued during a swap waits and lands in the new inactive page.
   * - S2
     - A swap can read a head in output cycle 0 that the old page read in cycle 9, before its bank has reloaded it.
     - High
     - The page check refuses a page that reads a slot more than two output cycles earlier than the running page, and
       the lanes preload the heads of unread slots in the round before the change, so no round is skipped (plan,
       Memories and banking).
     - Bench run test=workload: a swap from cycle 9 to cycle 0 is refused with PAGE_STATUS bit 7, one from cycle 9 to
       cycle 7 gives no underrun or repeated block. Switch bench run test=switch: a move of three cycles is refused
       and one of two is taken. Lane bench run test=lane: the heads preloaded in a round with mode 2'b11.
   * - S3
     - Arrival times alone accept a member that lags by one overhead period plus 100 ns, which is 1,023 blocks per
       slot behind.
     - High
     - The start also requires the same frame and multiframe position of every member.
     - Bench run test=deskew: a lag of one overhead period plus 100 ns is refused.
   * - S4
     - A calendar slot named by two TS has no defined result and passes the page check.
     - Medium
     - The page check refuses a slot in more than one valid entry.
     - Bench run test=workload: a page with a duplicated slot is refused.
   * - S5
     - A passed page waiting at a natural skip of a group near the tolerance adds the swap's skipped round to the worst
       boundary wait, 3 cycles over the queue.
     - High
     - A swap skips no round, so it adds nothing to the read delay.
     - Bench runs test=swap_skew with one swap and with two back to back, members at the tolerance. Bench runs
       test=workload and test=deskew at depths 12, 25 and 32 (tests/run_tests.sh r10).
   * - S6
     - Groups near the tolerance with fixed phases never have room, so every swap is refused while traffic runs.
     - High
     - A swap no longer depends on the skew. It waits at most 12 boundaries for its announcement.
     - Bench runs test=workload and test=swap_skew: every valid page is taken. Switch bench run test=switch: one
       announcing round and no skipped round for each swap.
   * - S7
     - The room proof has 0.4 cycles of margin and assumes nominal round spacing.
     - Medium
     - The room rule is gone.
     - None needed.
   * - S8
     - Swaps fill the queues to the room limit, so a strobe error then overflows a group with no skew.
     - Medium
     - Swaps add no rounds, so the strobe error's round is the only one added.
     - Bench run test=workload: strobe errors in mid-traffic.
   * - S9
     - ``hresetn`` alone while a SWAP waits lets a map write land in a page under check.
     - High
     - A map write after ``hresetn`` waits until the core half of the bridge is idle, which is after the swap has ended
       (Interface, Where requests meet).
     - Bench run test=workload: ``hresetn`` while a swap runs, then a map write in the first cycle after it.
   * - S10
     - ``rst_n`` alone during a held SWAP leaves the outcome undefined.
     - Medium
     - The SWAP write ends with an ERROR response, and the core side takes no access until that request has dropped
       (Interface, Resets).
     - Bench run test=deskew: ``rst_n`` alone while a SWAP write waits.
   * - S11
     - A PAGE_STATUS read right after SWAP can race the synchronized page state.
     - Medium
     - PAGE_STATUS is read in the core domain, and the SWAP write completes eight ``clk`` cycles after the swap ends,
       after STATUS has the new state (Interface, Where requests meet).
     - Bench run test=workload: STATUS and PAGE_STATUS read right after every SWAP.
   * - S12
     - A SWAP without framer strobes waits forever.
     - Medium
     - Before the first strobe the page becomes active at once, and after it the schedule runs on its prediction, so a
       swap ends within 13 boundaries.
     - Open: no bench run holds the strobe off during a SWAP.
   * - S13
     - The ten-boundary wait buys almost nothing.
     - Low
     - The wait and its refusal are gone.
     - None needed.
   * - S14
     - The read-delay table counts 3 cycles of write progress where the readiness stage is 5 cycles behind the lanes.
     - Low
     - Open. With 5 cycles the worst delay is 63.6 ns and 6.4 ns remain, which still covers the tolerance.
     - Recount of the plan's table.
   * - S15
     - The room comparator is off by one against its definition.
     - Low
     - The room rule is gone.
     - None needed.
   * - S16
     - About 250 cells added to the switch after the RTL freeze need a new floorplan run.
     - Low
     - Open. The swap change adds about 330 cells to the switch and 560 to each lane against the frozen RTL.
     - Synthesis and global placement of both partitions.
   * - S17
     - A group takes its natural skip in the announcing round, and the lane cannot tell whether to preload the round
       after the skip or the one before it. At depth 12 with page B adding slots read in cycles 0 to 2, either guess
       leaves those slots a round ahead or behind for good, and a skew of 80 ns then overflows.
     - High
     - The round mode reaches every lane as two bits per instance, its group's read or skip, at every round start,
       and each lane keeps a read round per instance. A group skipping the announcing round gets mode 2'b10 there,
       loads nothing ahead, and its skipped round reloads every head with the round that page B reads first
       (Interface, Connection map). The RTL already works so as read, and the plan now says it.
     - Bench run test=swap_cases at depths 12, 25 and 32 (tests/run_tests.sh r10). Groups 1 and 2 run 200 ppm slow
       with members three cycles inside the tolerance, group 2 repeating group 1 8,960 cycles later, so swaps are
       timed until an announcing round falls on a natural skip of group 2. The new page reads six slots of each of
       its members in output cycles 0 to 2 that the old page left unread, and the port checks the round number of
       every block, underruns and overflow.
   * - S18
     - An instance that the running page does not read has no last read round in its lane, so a page that adds it
       preloads stale blocks, and the lane may flag an overflow about 12 rounds after the start.
     - High
     - The lane counts each instance's read round from the round modes, not from its requests, judges its overflow
       against it, and loads all 20 heads of an instance that the running page does not read in the announcing
       round. The RTL already works so as read, and the interface and plan now say it.
     - Bench run test=swap_cases at depths 12, 25 and 32: group 0 of instances 0 and 2 runs three queue depths of
       rounds on a page without instance 2, then a page adds its 20 slots, with no stale or missing block and no
       overflow.
   * - S19
     - If the round mode reaches a lane only with its first request, a lane whose first request of page A comes in
       cycle 9 learns of the change too late to preload before page B reads the slots.
     - Medium
     - ``req_round_start`` and ``req_round_mode`` reach every lane in output cycle 0 of every round, with or without
       requests (Interface, fom_lane). The RTL already does so.
     - Switch bench run test=switch, which fails when a round start on lane 0's request bus is missing from another
       bus, also while one instance alone reads, and reads lane 3 only in output cycle 9 before a swap to a page
       that reads its other slots from cycle 0 (mode 2'b11 on lane 3's bus at the round start). Lane bench runs
       test=lane and test=orders (tests/run_tests.sh lane, depths 12, 25 and 32): after a round read only in cycle
       9, the round with mode 2'b11 preloads the other 18 heads in time for reads from cycle 0.
   * - S20
     - An hclk reset during a swap breaks the write hold: the first map write after it lands in the page under check,
       or a new SWAP is completed by the old request's acknowledge with the old result.
     - High
     - Map writes and core-domain accesses after ``hresetn`` wait for the core half's idle level, whose synchronizer
       resets to busy, and a new access also for the old acknowledge to fall (plan, Resets). The bridge already does
       so as read, and the interface now gives the outcome of a SWAP in the first cycle after the reset.
     - Bench run test=swap_cases: ``hresetn`` for 20 ns during the page check, then a map write and a SWAP write in
       the first cycle after it. The map write waits for the forgotten swap and lands in the page that it left
       inactive, the SWAP checks that page and swaps it back in, and the port follows both pages.
   * - S21
     - A core reset during a swap leaves the request high when the reset ends, so the core replays the SWAP and may
       swap back to the old map while reporting that the page passed.
     - High
     - The waiting SWAP ends with ERROR, the core half takes a request only after it has seen it low, and no page
       runs after the reset until a later SWAP passes (plan, Resets). The bridge and the switch already do so. The
       interface also corrects core_ready's delay to 16 ``clk`` cycles, which is what the bridge counts. The first
       page after the reset skipped the map read of its first output cycle 0, because the sequencer read the map
       only while page_valid was high and that flag rises one cycle after the round start at which the page applies.
       The two slots per instance read in cycle 0 were then not read in that round, kept its block past the next
       round start and underran in the next round too. The switch now reads the map at that round start as well
       (commit e59d2c2).
     - Bench run test=deskew (``rst_n`` alone while a SWAP write waits) and test=reset_check at depths 12, 25 and 32:
       ``rst_n`` during the page check ends the SWAP with ERROR, PAGE_STATUS and STATUS then read no page, and with
       the streams locked again and two groups running every TS stays invalid until page 0 is swapped in. Before
       commit e59d2c2 that first page left two TS of each instance in output cycle 0 invalid in each of its first
       two rounds (UNDERRUNS 2), as did a first page without a reset while groups ran. After it, test=reset_check
       passes (tests/run_tests.sh r10), and sign-off's design, bench and coverage checks pass at the lane, the switch
       and the top.
   * - S22
     - The plan does not say in which order a bank reloads its heads; lowest slot first at depth 12 fills slot 18 in
       cycle 13, after its read in cycle 12 that follows rounds 0 and 5.
     - Medium
     - The plan states the order that the RTL uses, oldest request first and the lower row among requests of one
       cycle. The assertion head_filled_before_read in the lane's queue fails when a slot is read while its own
       reload waits, is picked or lands.
     - Own runs (tests/run_tests.sh) evaluate the assertion: R10 at depths 12, 25 and 32 pass with it, and it fails
       on a queue whose slot is read in two consecutive cycles. Lane bench runs test=lane and test=orders read slot
       18 (row 9 of bank 0 at depth 12) in output cycle 0 of two 12-cycle rounds ahead of the rest of its bank;
       tests/run_tests.sh lane runs test=orders at depths 12, 25 and 32, and a queue with a fixed priority by row
       fails it at depth 12. Sign-off's bench runs do not evaluate assertions.
   * - S23
     - A strobe error inside an announcing round is undefined; if page B starts at a strobe in cycle 6, its heads are
       stale for 7 cycles.
     - Medium
     - The announcement stands, and every running group skips round 2 of the new period, the first round that the
       switch decides after the strobe, so every head reloads before page B is read in round 3. The switch decides a
       round 12 cycles before it reaches the port, so a strobe from cycle 1 of the announcing round at the port on
       finds the next round started on page B (mode 2'b01) and cuts that round instead. The design is kept so,
       because that round's reads have reached the lanes when the strobe arrives and no head is read stale, and the
       interface now gives the outcome for each cycle of the strobe (Interface, Framer schedule and Connection map).
     - Switch bench run test=strobe_swap (tests/run_tests.sh switch). A swap requested in a fixed schedule cycle
       gives the announcing round, and strobes at the port in its cycles -20, -13, -12, -6, 0, 1, 6, 11 and 12 are
       checked against the interface's table: the rounds on the request buses with their modes, swap_done, one
       skipped round per group and the new page at the port. The design agrees with the table in every case, so the
       run passes and has left tests/pending. After a strobe in cycle -13 or earlier the skipped round 2 is the
       announcing round, and the page becomes active at round 3. A strobe one cycle later than the bench expects
       fails every case.
   * - S24
     - The rule against the running page refuses a client moved five cycles earlier in one step, and it is tighter than
       needed above depth 12 (cycle C-6 is safe in a 13-cycle announcing round). The refusal and the steps for
       software are not in the plan.
     - Medium
     - The rule stays C - 2 at every depth, so that software's steps do not depend on the depth the chip was built
       with. The plan and the interface give the refusal (PAGE_STATUS bit 7) and the steps, three swaps for a move of
       five cycles. Open: the customer's agreement on the limit.
     - Bench run test=workload (cycle 9 to 0 refused with bit 7). Switch bench run test=switch (three cycles refused,
       two taken).
   * - S25
     - About 560 cells more in each lane put it at an estimated 54% against its target, with floorplan figures from the
       frozen RTL.
     - Low
     - Synthesized again at commit 22e7978 (make lane-synth, make switch-synth): the lane has 33,238 cells and
       7,686 um\ :sup:`2`, against 32,622 and 7,606 um\ :sup:`2` in run r3 (+616 cells, +1.1% of area), and the
       switch 24,387 cells and 3,975 um\ :sup:`2`, against 23,868 and 3,925 um\ :sup:`2` (+519 cells, +1.3%). Open:
       the floorplan and global placement of both partitions with this RTL.
     - Synthesis of both partitions. Global placement not yet run.
   * - S26
     - Mode 2'b10 had two meanings, and after a strobe error in the announcing round every head was to reload. At
       depth 12, with page A reading rows 0 to 7 of a bank in cycles 8 and 9 and page B reading rows 8 and 9 in cycle
       0, the ten reloads of the skipped round wait behind four left from the announcing round, and row 9 is picked
       when page B reads it, so head_filled_before_read fails. A 12-cycle skipped round fails even without them.
     - Medium
     - One meaning: a skipped round reloads only the heads that neither hold nor wait for the block of the read
       round, which after a complete announcing round is none. The strobe restarts the schedule count at 13, so the
       skipped round after it is round 2, 13 cycles long, and a cut round leaves at most one load per slot
       (Interface, Connection map and fom_lane). The lane and the schedule already work so as read. A strobe in
       cycle 1 or later of the announcing round at the port cuts the round after it, which the switch has already
       started on the new page, and not the announcing round (S23). The interface states it so, because that round
       cannot be withdrawn once its reads have reached the lanes.
     - Lane bench run test=orders at depths 12, 25 and 32 (tests/run_tests.sh lane, with head_filled_before_read
       evaluated) with the pages of the failing case: a complete announcing round followed by a 12-cycle skipped
       round, and an announcing round cut after output cycle 8 followed 25 cycles later by the skipped round 2. In
       both page B reads rows 8 and 9 in cycle 0 with no underrun. A lane whose skipped round reloads every head
       fails it at depth 12 (slot 18 invalid, and the assertion). Switch bench run test=strobe_swap gives the rounds
       around a strobe in every part of the table (S23).
   * - S27
     - A SWAP that arrives while a passed page waits for its announcement is ignored, with no response or status
       given, so software can take a lost swap for a done one.
     - Medium
     - The SWAP write holds the bus through the check and the wait, because the registers answer it nine cycles
       after swap_done or swap_refused, so a second SWAP cannot reach the switch then (Interface, Where requests
       meet). The RTL already works so. The assertion swap_write_alone in the registers fails if a SWAP write meets a
       held one.
     - Bench run test=swap_skew +swaps=2 (sign-off's top bench): two SWAP writes back to back both end OKAY after
       wait states, the port follows both pages in order, and the second write completes only after the port
       follows the first page. Registers that answer a SWAP write at once fail it. The assertion swap_write_alone
       fails in a simulation of the registers alone, outside the repository, with a second SWAP write while the
       first is held.
   * - S28
     - ``hresetn`` between the pass of a check and the activation of its page: were the core half of the bridge idle
       from the pass, the next map write would land in the page about to be read, or in the new page outside its
       check.
     - Medium
     - The core half's idle level is low from the SWAP's request until at least ten ``clk`` cycles after swap_done or
       swap_refused, so after ``hresetn`` a map write waits for the activation and lands in the page left inactive
       (plan, Resets). The hclk half of the bridge enters reset with the ``hresetn`` pin, so a pulse of one or two
       ``hclk`` cycles resets it before the slave takes the next transfer. The assertion map_write_outside_swap in
       the switch fails if a map write arrives while a check runs or a passed page waits.
     - Bench run test=bus_reset_pass (tests/run_tests.sh r10): ``hresetn`` for two ``hclk`` cycles from the first
       ``hclk`` edge after the check passes, while the page waits for its boundary, then a map write and a SWAP
       write in the first cycle after it. The map write waits and lands in the page left inactive. Bench run
       test=bus_reset_short: pulses of one, two and three ``hclk`` edges, each followed in the first cycle by a map
       write and a SWAP write, and an IRQ_ENABLE write after one and two edges.
   * - S29
     - A core reset just after the bridge raises an access's acknowledge cleared the acknowledge and core_ready
       together, so the response was OKAY or ERROR by clock phase. In a simulation of the bridge alone, a one-cycle
       reset one or two ``clk`` cycles after the acknowledge gave ERROR at 5 of 9 ``hclk`` phases and OKAY at 4.
     - Medium
     - The core half keeps a raised acknowledge and core_ready for ten ``clk`` cycles (four ``hclk`` periods) and
       takes the reset at their end. An access ends OKAY if its acknowledge rose before the reset and ERROR
       otherwise, and no page is active after the reset either way (Interface, Where requests meet and Resets). RTL
       changed, with the assertion acknowledge_outlives_reset.
     - Bench run test=reset_swap (tests/run_tests.sh r10): 40 SWAP writes, each with a one-cycle ``rst_n`` pulse
       6 to 13 cycles after swap_done. Each response is checked against the acknowledge and the reset at the bridge
       (OKAY if the acknowledge rose first), the acknowledge against its ten cycles after swap_done, and PAGE_STATUS
       and STATUS against no active page. At depth 12 a pulse 6 cycles after swap_done gives ERROR and 7 to 13
       give OKAY, with the acknowledge at every one of the five ``hclk`` phases. On a bridge that holds for three
       cycles the assertion acknowledge_outlives_reset fails, but with assertions off the responses still follow the
       rule at these pulses, so the run alone does not show that fault.
   * - S30
     - With no page active, after ``rst_n`` or at power-up, it was not stated whether a group's rounds count as reads
       of the running page, so the first SWAP might never be announced, nor which page it checks and where map writes
       land.
     - Medium
     - A read round with no page active counts as a round of a page that reads no slot, so a group that has read one
       round allows the announcement and its lanes preload all 20 heads. Map writes land in page 0, and the SWAP
       checks and activates page 0 (Interface, Connection map). The switch did not read the first page's output
       cycle 0 in the round at which it applied, so two heads per instance went stale (S21). From commit e59d2c2 it
       does, and the lanes' preload of all 20 heads then serves every read of the first page.
     - Bench run test=reset_check at depths 12, 25 and 32: page 0 swapped in after ``rst_n`` while two groups run,
       with no invalid TS and no underrun after commit e59d2c2 (tests/run_tests.sh r10). Bench run test=reset_swap:
       ``rst_n`` while page 1 runs, PAGE_STATUS and STATUS with no page, then a page that differs from both earlier
       pages is written and swapped in while two groups run, and STATUS and the port follow it as page 0. The run
       fails when that page is not written after the reset.
   * - S31
     - A group's stop and restart: if the switch's record that the group had read a round of the running page
       outlived the stop while the lane cleared its own, the group's first read round could announce, and a slot that
       the running page reads in cycle 5 would be preloaded and lose a block.
     - Medium
     - A stop clears arm, and with it the lane's read round, last-read record and head state, and the switch clears
       the group's record while it does not run. The first read round after a restart never announces, and the
       skipped rounds before it reload the heads that do not yet hold round 0 (Interface, Groups, deskew and rate
       adaptation). The RTL already works so as read.
     - Switch bench run test=requests: group 7 stops after a swap request and starts again a round earlier or later
       in each of five trials around the announcing round. Every round with mode 2'b11 is checked against the groups
       that have read a round of the active page since they started, and the announcement waits a round in three
       trials. A switch whose record outlives the stop fails it. Lane bench run test=orders restarts both instances
       and reads from round 0 with every head checked (S26). Not yet written: the top-level case with sequence
       numbers in the payload, a member's loss of lock and restart while a passed page waits.
   * - S32
     - The plan's budgets and floorplan figures were the frozen RTL's, and it named the deskew release as the last
       RTL change, although the swap adds about 560 cells to each lane.
     - Low
     - The plan names the swap as a later RTL change with its reason, gives the synthesized counts at commits 22e7978
       and 1c20bb2 (lane 33,238 cells, switch 24,313), and says that the floorplan has not been rerun. On the frozen
       cores the synthesis areas would take about 53.8% of a lane and 45.0% of the switch, estimates without
       placement.
     - make lane-synth and make switch-synth at commit 1c20bb2. Floorplan and global placement not yet run.
