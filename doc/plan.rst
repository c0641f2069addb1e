DAVANGERE-FOM design plan
=========================

DAVANGERE-FOM maps eight pad-removed 100G FlexE instances onto the 160 tributary slots of an ODUC8. It is built in
ASAP7 at 1.0 GHz as a top level (fom_top) that holds four copies of a hardened lane partition (fom_lane), one hardened
switch partition (fom_switch), the thermal-voltage sensor (fom_tvsensor) and 9,802 cells of its own logic. The
ports, registers and behaviour are specified in the Interface document. This plan gives the structure that implements
them, with the derivation of the main sizes and margins.

Data flow
---------

Each 200G PHY of the FlexE shim delivers two instances, and each lane partition takes one PHY. An instance arrives as
up to two 66-bit blocks per cycle, so a lane takes four blocks per cycle. The lane locks to the overhead, captures the
calendars and writes every data block into the queue of its calendar slot. For each output cycle the switch reads the
connection map, asks each lane for at most four blocks, and the crossbar places the returned blocks on the 16 output
positions. One register station in the top sits on each request bus and on each read bus.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Level
     - Unit
     - Function
   * - lane
     - input registers
     - Two instances, 2 x 66 bits and two valids each, registered at the west edge.
   * - lane
     - overhead lock
     - Frame-start search, frame and multiframe lock, loss of lock, overhead position.
   * - lane
     - calendar capture
     - Calendars A and B and the C bit from frame position 2, CRC-16 check.
   * - lane
     - write control
     - Slot counter, per-instance write round counter, bank select, restart at overhead while armed.
   * - lane
     - queues
     - ``QUEUE_DEPTH`` rounds per slot for 40 slots. Payload in SRAM banks, sync bit in flops.
   * - lane
     - head registers
     - One prefetched block per slot, reloaded from the banks after each read, in skipped rounds and before a page
       change.
   * - lane
     - read port
     - Four requests per cycle, 40:4 select from the heads, underrun marking.
   * - switch
     - map
     - Two pages in four 32x46 SRAMs, write port on ``hclk``, page check against both pages, swap announced one
       round ahead.
   * - switch
     - sequencer
     - Schedule from the strobe, map read, per-lane request lists, per-group justification.
   * - switch
     - crossbar
     - 16 x 16 of 66-bit blocks, select delayed to match the lane round trip.
   * - top
     - AHB-Lite slave and registers
     - ``hclk`` domain, bridge to the core domain, interrupt.
   * - top
     - deskew release
     - Group membership, common start of all members, stop on loss of lock or overflow.
   * - top
     - sensor sequencer
     - Clock divider, conversion control and result register, all on ``clk``.
   * - top
     - stations
     - One register stage on each request bus and each read bus.
   * - top
     - reset synchronizers
     - One per domain.

Latency
-------

The latency from the map read to the framer port is fixed at eleven cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Cycle
     - Stage
     - Level
   * - 0
     - map read address registered
     - switch
   * - 1
     - map SRAM read
     - switch
   * - 2
     - map word registered
     - switch
   * - 3
     - per-lane request ranks
     - switch
   * - 4
     - request output register
     - switch
   * - 5
     - request station
     - top
   * - 6
     - request input register
     - lane
   * - 7
     - 40:4 head select registered
     - lane
   * - 8
     - read bus output register
     - lane
   * - 9
     - read station
     - top
   * - 10
     - read bus input register
     - switch
   * - 11
     - crossbar into the output register at the port
     - switch

The specification's bound is 16 cycles. The map SRAM's access of 218 ps leaves too little of its cycle to rank the
entries, so the map word is registered before the ranking, and the crossbar is a single 16:1 select from the read
bus input registers into the port register. The five spare cycles are kept, because the framer inserts its overhead
on a fixed schedule from its strobe and any added station must come out of them. The announcement of a page change
travels with the round mode and adds no stage.

Memories and banking
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 20 12 20 30

   * - Memory
     - Macro
     - Count
     - Clocks
     - Contents
   * - slot queues
     - fakeregfile_128x64
     - 8 per lane
     - write and read on ``clk``
     - 64-bit payload. Each instance owns half of the banks.
   * - connection map
     - fakeregfile_32x46
     - 4
     - write on ``hclk``, read on ``clk``
     - Four TS entries per word, one word of each SRAM per output cycle.

Every SRAM is instantiated through fom_sram_1r1w, and simulation uses models of the project's own because the kit's
models have other ports. A lane holds 4 x ceil(40 x ``QUEUE_DEPTH`` / 512) banks, so B = 2 x ceil(40 x
``QUEUE_DEPTH`` / 512) banks belong to each instance.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``QUEUE_DEPTH``
     - Banks per lane
     - Slots per bank
     - Words used per bank
   * - 12
     - 4
     - 10
     - 120
   * - 25
     - 8
     - 5
     - 125
   * - 32
     - 12
     - 4
     - 128

Slot S of an instance lies in bank S mod B at row S div B, and round R of the slot at address (S div B) x
``QUEUE_DEPTH`` + (R mod ``QUEUE_DEPTH``). The two blocks of an instance in one cycle belong to consecutive slots and
so to different banks, which means writes never meet on a bank. Reads are served from the head registers. Each bank
reloads at most one head per cycle, and the idle cycles of each round give the reloads their slack. The bank takes
the oldest request first, and the lower row first among requests of one cycle. At depth 12 ten slots share a bank,
so a bank read by all ten slots in the first three output cycles of a round has its last head reloaded eleven cycles
after that head's own read, one cycle before the same slot is read again in a 12-cycle round. A fixed priority by row
would not do: a slot of row 9 read in cycle 0 would wait behind nine later reads and be reloaded in cycle 13, after
its next read in cycle 12 of a 12-cycle round (rounds 0 and 5 of the period). An assertion in the queue checks that
no slot is read while its own reload is still waiting, picked or landing, in every simulation that evaluates
assertions.

A page change skips no round. The switch announces it in the round before the boundary (round mode 2'b11), and in
that round each bank loads the heads of the slots that the running page leaves unread with the block of the next
round. The lane knows those slots from its reads in the instance's last read round, so the switch announces only
when every group that reads in the announcing round has read a round of the running page before. A preload takes
only a cycle in which no other read of the bank waits, so it never delays the reload of a read head. Every slot of a
bank is read once in the announcing round, for a read head or a preload, so a bank of ten slots at depth 12 picks
its last preload in cycle 10, and that head holds its block from cycle 13. The announcing round must therefore be 13
cycles long, and rounds 0 and 5 of the period never announce. A passed page waits for the next boundary that allows
the announcement, at most two boundaries when no group reads its first round of the running page in the meantime,
and at most 12 with eight such groups, because rounds 0 and 5 are never adjacent.

The switch decides the mode per group and sends it as two bits per instance on every lane's request bus at every
round start, with or without requests, so a lane whose first request of a round comes late, or never, still knows
the mode from cycle 0. Each lane counts the read round of each instance from these modes, not from its requests.
An instance that the running page does not read therefore keeps its read round, its overflow check and its
last read round (with no slot read), and its lane loads all 20 of its heads in the announcing round. A group that is
not ready at the boundary of the announcing round gets mode 2'b10 there. Its lanes then load nothing ahead, and the
skipped round reloads every head of its members that does not already hold or wait for the block of the read round,
which is the round that the new page reads first. That is at most as many reloads per bank as the preloads of a
reading group, so they end by the same cycle 13, and the new page may read any slot of such a group in its first
round. Mode 2'b10 has this one meaning in the lane whatever the reason of the skip, because the lane cannot tell the
reasons apart.

While no page is active, the groups still read their rounds and the lanes count them, although no map word is read.
Such a round counts as a round of a page that reads no slot, so the flag that a group has read a round of the running
page is set by every read round, with or without an active page, and is cleared while the group does not run. The
first SWAP after a core reset is therefore announced once every reading group has read one round, and the lanes then
load all 20 heads of each instance. The check takes the page that is not active, which is page 0 while no page is
active (page_valid and not active_page), and the top writes the map into page 0 by the same rule.

A strobe error after the announcing round has been decided leaves the announcement standing. The registered strobe
restarts the schedule count at 13, so the next round start is that of round 2 of the new period, twelve cycles
later, and every running group skips that round for the strobe error. The switch decides a round 12 cycles before
its output cycle 0 reaches the port, so a strobe that reaches the port in cycle 1 of the announcing round or later
finds the round after it decided and started on the new page. That round is cut instead, and the page is active one
round earlier. Its reads have reached the lanes by then, so the switch cannot withdraw it, and the interface gives
the outcome for each cycle of the strobe (Interface, Connection map). Because the skipped round follows a read round,
it reloads only the heads that the cut round neither read nor loaded: none when the announcing round was complete,
and at most one load per slot otherwise, which a bank of ten slots picks by cycle 10 of the 13-cycle round 2. A
reload that the cut round left waiting is taken in round 2 as well, with the block of the new read round. The new
page is first read in round 3 with every head loaded, and the swap adds no round to the strobe error's own.

The heads that the running page reads reload after its last read as in any round, at most eleven cycles after it at
depth 12. The new page can read such a slot from cycle 13 of the announcing round plus its output cycle, so the page
check requires that a slot read in output cycle C by the running page is read in output cycle C - 2 or later by the
new page. The check first passes over the new page for the other two rules. It then marks in its seen map the slots
of words 3 to 9 of the running page, checks new word C against the marks and clears the slots of running word C + 3
before it checks new word C + 1, so one bit per slot holds the state. The check reads 34 words instead of 10, three
and a half times as many idle-cycle reads as before. A slot that must move further forward moves in steps
of two output cycles, or through a page that leaves it unmapped for a few rounds, and a refused page shows the rule
in PAGE_STATUS bit 7 (Interface, Connection map). The rule is kept at C - 2 at every depth, although at depths 25 and
32 a bank of five or four slots reloads its heads sooner and a larger move would be safe, so that software's
procedure does not depend on the depth that the chip was built with.

A swap request is ignored from the start of a check until the page has become active or has been refused. The
passed page's wait flag is set one cycle after the pass, so the pass itself also counts as waiting. Otherwise a
request in that cycle would find the check idle, start a second check of the old page and swap it back in. At the
top no request can arrive in that time. The registers answer a SWAP write only nine cycles after swap_done or
swap_refused, the bridge carries one access at a time, and an AHB-Lite master issues no transfer while one is held,
so the SWAP write holds the bus through the check and the wait for the announcement. An assertion in the registers
fails if a SWAP write arrives while another is held.

Mapped alone to the kit's RVT cells by Yosys, the page check grows from 1,271 to 1,591 cells and the queue control of
one bank at depth 25 from 1,188 to 1,258, while the justification unit, the sequencer and the schedule together grow
by 37 cells and the request unit shrinks by 23. The switch gains about 330 cells and a lane about 560.

The map word of SRAM M at address 16 x page + C holds the entries of output positions 4M to 4M+3 in output cycle C.
Entry J lies in bits 9J+8 to 9J, and bits 45:36 are unused.

Deskew and rate adaptation
--------------------------

An armed member restarts its queues at each overhead block, so all members of a group write round 0 from a common
overhead block. The top accepts a start when all members' overhead blocks fall within the skew tolerance of the
first and carry the same frame and multiframe position. The position check refuses members that are a whole
overhead period apart, which the arrival times alone cannot tell from a small skew.

A group reads its round R only when every member has completed rounds R and R+1. The second round is needed because
the lane reloads a head with the block of the next round right after it is read. This rule sets the read delay after
the latest member's start, and it also adapts the rate, because a group that catches up with its latest member is
skipped for one round.

The tolerance is ``QUEUE_DEPTH`` x 12.8 ns less the time by which the reads trail the latest member. At the earliest
member, which leads by the skew, the queue holds the skew plus that delay, and it overflows once that reaches
``QUEUE_DEPTH`` rounds. The terms of the delay, in cycles of 1 ns, are:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Term
     - Best
     - Worst
   * - two rounds of the latest member written
     - 25.6
     - 25.6
   * - write pipeline to the SRAM
     - 4
     - 4
   * - write progress to the switch (lane, top and switch registers)
     - 3
     - 3
   * - wait for the next round boundary
     - 0
     - 13
   * - map read to head read (latency cycles 0 to 7)
     - 7
     - 7
   * - position of the slot within the round
     - 0
     - 9
   * - sum
     - 39.6
     - 61.6

The sum stays inside the 70 ns that the specification allows, with 8.4 ns to spare at the worst phase. The head
reload that frees a queue entry follows the read of the round before, so it adds nothing to the fill. The table
adds no term for a swap, because a swap skips no round (see Memories and banking), so the tolerance holds under
every sequence of swaps.

The deskew release of each group has two register stages, because the lanes' status reaches the eight groups from
one shared register, and its wire leaves too little of the cycle for the position check and the window logic in
series. The first stage registers the member pulses, the lock and overflow flags, the control write and the outcome
of the position check. The second stage holds the window and the group state and decides as a single stage would,
one cycle later. Every input that the second stage reads passes the first stage, the control write included, so a
write still meets an event in the same cycle. A window that the second stage opens stores its position only at the
end of that cycle, so the first stage compares the member positions with the next value of the window registers, not
with their outputs.

The added cycle delays the group's run, its stop and its status by one cycle, and it adds nothing to the terms above.
They count from the latest member's overhead block, at which the lane restarts that member's queues by itself, and
the read rule uses the members' write rounds, which bypass the deskew release. The run only has to reach the switch
before the first round boundary at which two rounds are written. It is in the switch's input register four cycles
after the latest member's overhead pulse leaves its lane (the status register, the two stages and that input
register), while the second round reaches the switch's readiness register about 32 cycles after the same pulse. The
sum stays 39.6 to 61.6 ns, with 8.4 ns to spare at the worst phase. The tolerance is counted between member pulses
that are delayed alike, so a skew of 250 cycles is still accepted and one of 251 refused. The path from the map read
to the port does not pass the deskew release, so the latency stays at eleven cycles.

A lane judges the overflow of each instance against that instance's own read round, which advances with the round
modes whether or not the map reads the instance.

A group's stop clears arm, and with it each lane's read state of the members: the read round, the record of the
slots read in the last read round (the lane's used and ahead flags) and every head's state. The switch clears the
group's flag that it has read a round of the running page while the group does not run. When the group starts again,
the heads follow the queues as they are written, every skipped round before the first read loads the heads that do
not yet hold round 0, and the first read round cannot announce a page change, so the lanes know which slots the page
leaves unread before any preload.

The skipped round after a strobe error delays the reads of every group that would have read in it by 12.8 ns, more
than the 8.4 ns to spare, and the round stays in the queues until the input has fallen behind the schedule by one
round, about 117 us at the nominal rates. It is not limited, because a strobe error is a fault of the framer and the
round is needed to reload the heads.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 12 24 14 50

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - port ``clk``
     - 1.0 ns
     - lanes, switch read side, top core logic, sensor sequencer
   * - ``hclk``
     - port ``hclk``
     - 2.5 ns
     - AHB-Lite slave, map write port
   * - ``sclk``
     - ``clk`` divided by 8 in the top
     - 8.0 ns
     - the sensor's clock pin only

No flop is clocked by ``sclk``. The sensor sequencer runs on ``clk`` with enables in phase with ``sclk``. Its
outputs to the sensor change on the falling edge of ``sclk``, which gives them half a period of setup and hold, and
the sensor's code and done are captured three ``clk`` cycles after the rising edge. That capture is a multicycle path,
proved by an assertion in the RTL.

The AHB bridge crosses in both directions with a four-phase request and acknowledge through two-flop synchronizers,
with the address and data held stable until the handshake completes. The core-in-reset status, the page state and the
interrupt level cross as synchronized levels. The map SRAMs are written on ``hclk`` and read on ``clk``. A page is
never read while it is written, because the page check of a swap starts only after the last map write has reached
the SRAMs and map writes are held until the swap ends.

Clock trees
-----------

Each level builds its own trees with the kit's clock buffers on M4 to M6 (M7 at the top). In a partition the SRAMs
leave the tree while it is built and then take a buffer of their own from the net above the nearest register leaf, so
that they are clocked like the registers beside them. A partition's view is written without driving cells on its inputs, since the
timing model would count such a cell into every arc, where the top's own driver stands. It carries, beside its
Liberty, the mean clock arrival at its registers from its clock pin (lane 289.7 ps, switch 206.6 ps on ``clk`` and 52.7 ps on ``hclk``, at SS
on the routed partitions of run r1).

A partition's port registers, which an input port reaches or which reach an output port through repeaters only, are
clocked at the mean arrival of its registers, against which the port budgets count. The tree builder reaches the
core's edges late (the lane's port registers sat up to 27 ps after the mean at SS in run r3, and missed hold at FF), so
each group of them that lies more than 6 ps off the mean takes a buffer of its own from a higher net of the tree, and
groups that then come early are delayed. In run r4 the lane's port registers came to -6.2 to +11.7 ps from the mean
at the tree stage and its hold passed at every corner. In the switch the read-bus registers of the crossbar found no
net early enough and stayed 50.7 ps late, because their buffers, placed at the registers, stretched the higher net
that fed them. A buffer fed from above its leaf's own net therefore stands beside the buffer below it, where that
net already reaches (-9.0 to +26.4 ps at the tree stage on run r4's placement). A group that lies more than 50 um
from that buffer takes its own buffer at its centre, fed by a BUFx16f relay beside the buffer below: in run x8 two of
the lane's read-bus registers stood 86 um from it, and their leaf read 215 ps of clock slew at SS on the routed
extraction. The switch's groups lie at most 37 um from theirs. Tree leaves hold at most 12
registers within 30 um. The lane's head registers behind their clock gates lie far apart, and their leaves still
see up to 75 ps of clock slew at TT (run r4b). Smaller leaves did not help, because the builder does not hold the
diameter below a clock gate (8 within 20 um gave 102.9 ps in run r5). In run r7 the last 74.1 ps sat on one leaf of
nine head registers whose loads lay on both sides of an SRAM column, and its route ran 87 um round the column's south
end to a register 17 um from the leaf's buffer. The ECO stage therefore measures every clock leaf on the routed
extraction and splits a leaf over 55 ps at SS (sign-off's limit is 60 ps at TT, and these wires read 74.1 ps at TT
against 77.6 ps at SS) among copies of its buffer. Each copy is fed from the buffer's own input, so that
the tree's depth stays, and takes the loads on one side of each SRAM within the leaf's bounding box. A leaf that no
SRAM divides is halved across its longer side. On run r7's routed lane the step found 6 leaves and placed 8 copies.

At the top, ``clk`` has a trunk of its own, laid out along the channels. Its port stands at the south end of channel
V1, and the trunk rises through V1 to C_H, where it divides: east along C_H past the clock pins on the north edges of
lanes 0, 3 and 2, and north through T1 past lane 1's pin into the strip north of the switch, to the switch's pin. The
partitions' pins need the earliest clock, because a lane's registers are clocked 273 ps after its pin at SS and the
switch's 192 ps (run r3's views), so their trunk carries no other load and is built of SLVT BUFx12f at an 80 um
pitch. Each pin has a BUFx16f driver beside it, which keeps the pin's 23 fF off the trunk. A second trunk of LVT
BUFx12f at a 60 um pitch follows the same channels from C_H and carries the top's eight clock gates and the taps of
its registers. The registers are grouped in clusters of 60 um radius, each with a tap buffer at its centre, and the
tree builder builds trees below the taps and the clock gates only. ``hclk`` drives the switch's pin and one tap for
its 104 registers straight from its port, which lies above the switch's pin.

Buffers are then put ahead of each partition's driver, each clock gate and each tap, with the arrivals measured on
an incremental global route after each step, until every group has the same mean arrival. The partitions are
placed last, at the mean that the top's registers have reached, except lane 2, which is placed 80 ps after it for
its shim inputs (Budgets). A partition's arrival is its pin's plus the mean
inside from its view, and the mean is taken over SS and FF: a partition's insertion shrinks by a third from SS to FF
(lane 273 to 178 ps) and the top's buffers and wires a little less, so each partition comes as far after the top's
registers at FF as before them at SS. Placement estimates are not used for this, because they left lane 2's
registers 90 ps before the top's at global route.

The sensor clock's divider, its mux and the inverter and buffers between them stand in C_H below the sensor's clock
pin, and the other loads on that path are buffered there, so that ``sclk`` no longer crosses the switch. With the
divider's flop and inverter among the sequencer's logic north of the switch, ``sclk`` reached the sensor at 976 ps at
SS in run r3.

The figures below come from flat timing (``make flat-timing``) with the partitions' netlists and extraction of run r3
and the top rebuilt on run r3's final views up to its global route (run x2), whose parasitics are the router's estimate. Run
r3's top was extracted after its detailed route, on the partitions' clock-tree views. The figures for the top
include the sensor's clock pin. The partitions are reached early enough that the top's registers are clocked 90 ps
sooner than in run r3 at SS; what remains is the lanes' own insertion of 273 ps, which no tree at the top can share.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Flat timing, ``clk``
     - Run r3
     - Own trunk, run x2
   * - top's registers at SS: min, mean, max
     - 597, 673, 976 ps
     - 514, 583, 745 ps
   * - top's registers at FF: min, mean, max
     - 383, 436, 619 ps
     - 316, 359, 433 ps
   * - partitions' registers from the top's mean at SS
     - +6.7 to +88.2 ps
     - -30.4 to -14.9 ps
   * - partitions' registers from the top's mean at FF
     - -1.7 to +63.3 ps
     - +6.2 to +21.5 ps
   * - partitions' clock pins at SS
     - 393 to 503 ps
     - 272 to 366 ps
   * - spread over the registers of every level, SS / FF
     - 378.8 / 235.3 ps
     - 232.6 / 161.1 ps
   * - worst hold, SS / FF
     - -21.9 / -9.2 ps
     - -6.7 / +1.8 ps

In the flow's own timing at the top's global route, the partitions' registers are 19 to 34 ps before the top's at
SS and 3 to 18 ps after them at FF, hold is met at both corners after repair (+5.1 and +5.3 ps) and the route has no
overflow. The tree stage adds 17 trunk buffers, 5 drivers, 12 taps and 252 alignment buffers (BUFx2). Lane 2's shim
inputs miss setup by up to 43.3 ps at that global route: with the lanes no longer clocked late, their repeated wire
of about 300 ps exceeds the 0.25 ns that the lane's input budget leaves for it.

Resets
------

Flops use synchronous resets behind one reset synchronizer per domain, because no ASAP7 scan flop has an asynchronous
reset. Each partition registers its resets once at the boundary, like every other port, so the reset fans out inside
the partition from a local flop and the top's path to it is an ordinary register-to-register path. The clock of a domain must run while its reset is held. Reset forces the enable of every clock gate, so gated
flops see their reset. In test mode each synchronizer passes its reset input through, so scan controls the resets.

The AHB-Lite slave is the exception. The bus asserts and releases ``hresetn`` after rising edges of ``hclk``, and the
slave takes the pin itself so that it can answer a transfer in the first cycle after the reset. The constraints
therefore time ``hresetn`` as a bus input with the other AHB-Lite inputs. The hclk half of the bridge also enters
reset with the pin, and leaves it with the synchronizer two cycles after the pin, so even a pulse of one cycle resets
it whole before the slave hands it a transfer. The rest of the ``hclk`` domain, the switch's map port included, takes
the synchronized reset, and the bridge lets no map write through before that has ended.

A reset of one domain during a swap must not let the other domain act on a stale half of the bridge. The core half
owns an idle level, high only while it waits for a new request, and its synchronizer into ``hclk`` resets to busy.
The level falls when the core half takes a request and rises only after the request has fallen again. For a SWAP
that is ten ``clk`` cycles after swap_done or swap_refused at the earliest, so the level stays low from the request
through the check and the wait for the announcement until the page is active or refused. After ``hresetn`` the hclk
side starts no map write and no core-domain access until, from the third ``hclk`` cycle on, it sees the core half
idle, and a new access also waits for the acknowledge of the forgotten one to have fallen. A SWAP forgotten by
``hresetn``, before or after its pass, therefore runs to its end in the core domain, its acknowledge completes no later
access, and the next map write lands after the swap in the page that it left inactive. An assertion in the switch
fails if a map write arrives while a check runs or a passed page waits.

After ``rst_n`` the core half holds core_ready low until 16 ``clk`` cycles after it has left reset, long enough for
the hclk side to see it, end a waiting SWAP with an ERROR response and drop the request. The core half then takes a
request only after it has seen the request low, so the SWAP is not carried out after the reset. A reset that came
just after the core half raised its acknowledge would clear the acknowledge and core_ready together, and whether the
hclk side saw the acknowledge first would depend on the clock phase. The core half therefore keeps a raised
acknowledge and core_ready for ten ``clk`` cycles, four ``hclk`` periods, and takes a reset that arrives in that time
at their end. The acknowledge then passes its synchronizer at least one ``hclk`` edge before core_ready falls, so the
access ends OKAY, and an access whose acknowledge had not risen ends with ERROR. The rest of the core domain is reset
as usual in those cycles, and the core half accepts no request while a reset is pending. The switch comes out of
reset with no page active, so nothing is read at the port until a later SWAP passes its check.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``shift`` every clock runs at 10 ns and ``sclk`` takes the core clock through
a clock multiplexer. Chains are inserted in each partition and in the top, no chain mixes clocks, and the clock gates
(ICGx1) take ``scan_en`` on their test enable. In the partitions a chain takes the flops of one clock net (a clock
gate's output or the root's leaves) after another, so that few shift paths join two branches of the tree, whose skew
they would see with little common path; in the lane such hops took nearly all the hold buffers of the shift paths.

Floorplan
---------

The die is a rectangle of about 1.6:1. It is sized at RTL freeze from the partitions' areas. Partitions are placed
without rotation (R0, MX or MY only), and plain channels between them are at most 12 um wide. Horizontal wiring
between partitions uses the channels, because over a partition the top has only M7, which runs vertically.

::

    north: AHB-Lite, irq
    +-----------------------------------------------------------------------+
    | C_N: lane1 bus                                                        |
    | lane1 (NW)     | T1: sensor,   | switch            | T2: registers,    |
    |                | stations of   |                   | lane2 station,    |
    |                | lanes 0, 1    |                   | outputs to east   |
    |-----------------------------------------------------------------------| C_H: lane3 inputs
    |   lane0 (SW)     |V1| lane3             |V2| lane2                    |
    |-----------------------------------------------------------------------|
    | C_S: lane2 inputs                                                     |
    +-----------------------------------------------------------------------+
    west: FlexE shim                                          east: framer

Lanes 0 and 1 take their inputs straight from the west edge. Lane 0 sits one channel width east of lane 1, so its bus
rises past lane 1's east edge into T1, and lane 1's bus leaves through C_N. Lane 3 sits in the middle of the south row
and lane 2 at its east end. The inputs of lane 3 run east in C_H and turn south in V1, and those of lane 2 run east in
C_S and turn north in V2, so each channel carries one bundle of about 270 wires. The middle lane's bus then rises
across C_H with no bundle beside it. With lane 2 in the middle, lane 3's bundle turned south in V2 exactly where lane
2's bus and stations crossed C_H, and the channel overflowed. The sensor is centered at 40% of the width and 60% of
the height in T1, beside the west edge of the switch, with no cells within 4 um and no M1 to M5 routing over it.

Channels are 40 rows (10.8 um) wide, except C_H, which is 44 rows (11.88 um). West of lane 1's east edge C_H carries
lane 3's input bundle and also the jog of the lane 0 bus pins that lie under lane 1 (282 of its 394 north-edge pins).
At 40 rows nets from its west end were routed round lane 0 through C_S. The die is 439.56 x 268.92 um (1.63:1).

Inside a lane the data flow runs west to east. The SRAMs stand in columns with their pins, which are all on their
west edge on M4, facing the write logic, and each column of two SRAMs leaves a 5.4 um gap between them for the write
buses to cross. A strip 3 um wide along each SRAM's pin face has no rows, so that the 212 pins fan out over M2 and M3
without cell pins beside them. The request and read pins sit in the east 14% of the north edge on M3 and M5. Inside
the switch the map SRAMs sit beside the sequencer and the crossbar occupies the middle. The switch takes lanes 0 and 1
on its west edge above the sensor's keep-out, lane 3 on 40% to 75% of its south edge, and lane 2 low on its east edge,
with the framer outputs above it. Lane 3's bus pins lie under the last 16 um of the switch, so its bus jogs west in
C_H by 8 to 42 um. With the switch's lane 3 pins right above the lane's, in the east 17% of the south edge, both
lanes' 634 pins and their registers met in the switch's south-east corner, and its global route overflowed 1,829
times within 30 um of that corner.

At the top, lane 1 sits 4.32 um in from the west edge so that its input buffers fit beside its pins, and the stations
of lanes 0 and 1 are fenced in T1 and those of lane 2 in T2. Lane 3's stations are not fenced, because only C_H lies
between its bus pins and the switch. Lane 1's halo is 3.24 um on its east side (1 um elsewhere), so that no cell
stands in the strip where lane 0's read bus rises beside lane 1 into T1: with the stations' cells against a 1 um
halo, the router brought nets down from M7 over lane 1 onto M6 inside the lane's obstruction (run r8, 4 shorts). The top's own logic (registers, bridge, deskew) sits in the strip north of the
switch, between the AHB-Lite pins and the switch's control pins. The top's scan chains are stitched through columns
5.4 um wide, so that a hop between T1 and T2 crosses the partitions vertically on M7 and never horizontally.

The RTL was frozen at commit 50b9c65, whose deskew release in two register stages was the last change before the
freeze. A later RTL change needs a reason from a report, a review case or a failing test, named in its commit. The
page swap without a skipped round is such a change (review cases S5, S6 and S17 to S32). It adds the check against
the running page, the preloads of every lane bank and the round modes on every request bus. The floorplan has not been
rerun for it, so the figures below are still those of the frozen RTL (cells and SRAMs, run r2), with the cores that
they take at the planned utilization and the outlines that follow. The synthesized areas with the swap are in
Budgets. On the frozen cores they would give about 53.8% in a lane and 45.0% in the switch, estimates from the
synthesis area without placement.

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 24 24

   * - Level
     - Cells and SRAMs
     - Utilization
     - Core
     - Outline
   * - lane (each of four)
     - 7,651.5 um2
     - 53.5%
     - 128.52 x 111.24 um
     - 132.84 x 115.56 um
   * - switch
     - 4,004.2 um2
     - 45.4%
     - 93.96 x 93.96 um
     - 98.28 x 98.28 um
   * - top
     - 73,253 um2 with the partitions and the sensor
     - 63.6%
     - 435.24 x 264.60 um
     - die 439.56 x 268.92 um (1.63:1)

Power grid
----------

Partitions route on M2 to M6 and put their supply pins on M6. Their M5 and M6 straps stand at a 5.4 um pitch, the
kit's; each rail meets each M5 strap of its net through a stack of vias, and at a 2.16 um pitch those stacks cut
every M4 track over a rail each 1.08 um. A stack lands on M3 across the strap's width, and every level draws that
landing 40 nm high: the kit asks 25 nm of M3 in front of an edge of 36 nm or less where the edge across is longer
(M3.S.2), and the router keeps a wire on the next track 18 nm off, the space between two long edges. Over the SRAMs, which have no cells under them, the M5 straps stay at
2.16 um. The top routes signals on M2 to M7 and carries its grid
on M8 and M9, joined to the partitions' M6 pins. The IR-drop limit of 2.5% per rail is shared as 2.0% for the top and
0.5% for each partition, because the drops of the two levels add. The sensor's supply pins must see at most 1.0%.
For the drop analysis each 128x64 SRAM draws 3 mW, each 32x46 SRAM 1 mW and the sensor 1.2 mW.

The top's M8 and M9 form a mesh of 1.8 um straps at a 6 um pitch for each net, with 1.2 um between VDD and VSS,
because the kit allows no M8 or M9 wire wider than 2 um and wants 1 um beside long wide wires. M8 runs over the
partitions too, since M9 alone feeds the straps between bumps only from the channels. Each partition is joined by
0.544 um M7 straps at a 10 um pitch across its M6 pins, which take about a tenth of the M7 tracks over it and none in
the channels. A VSS and VDD pair straddles the partition's middle, because sign-off's drop analysis draws a
partition's whole current from the middle of each supply pin. In run r3 the nearest straps lay 3.0 um (VDD) and 4.4
um (VSS) from there, and at 1.3 ohm a micron of M6 the pins account for about 10 mV of the 13.3 mV that sign-off
read at lane 2 on VDD. The
straps end at the partition's
outline and join only the M8 straps over it, because one that reached the M8 strap across the outline put its via
array on top of a channel strap's (V7.S.1-2-3, run r3).

The cell rails reach M8 over M5 straps at a 5.4 um pitch, through vias of two rows, so that their M6 and M7 landings
in the channels stay short. The rows stop 1 um from each partition, rounded inward to the row grid, and the M5 straps
about 0.97 um from it, just past the last rail, so that every rail meets a via stack at every strap. A strap that
ended 0.1 um off a lane's north edge sat on the wires leaving the lane's M5 pins, and 86 shorts and spacing
violations stayed after eight passes of the detailed router (run r3). With the straps cut at the rows' own 1 um, the
last rail under the switch got no via stack and was fed over 54 um of M1 and M2, which dropped 6.1% on VSS at a clock
buffer in C_H (run r3). The grid stage fails when a grid shape below M6 lies over a partition, or when a point of a
rail lies more than 5.4 um from a via stack. In run r3 two VDD straps on M5 crossed lanes 0 and 1 near their east
edges, where the lanes' views of that time left the outline open, and joined VDD to wires inside both lanes.

The sensor has an M7 strap over each supply pin and its own pair of M8 straps, VDD over the pin row and VSS 1 um above
it, so that neither pin is more than 2 um of M7 away from M8. A pin meets its M7 strap through eight rows of cuts,
whose M6 landing is 600 nm high, because the kit allows M6 no more than 640 nm across (M6.W.2) and the pin is 1.2 um
high. Its grid has a 2 um halo, because the core's M8 straps
stop 1 um beyond the halo: at 1.2 um their east ends lay 0.04 um over an M9 strap, where the vias had a single column
of cuts (V8.AUX.1, run r3).

The top's grid is fed from flip-chip bumps, not from every strap. The bumps are 16 um pads on a 40 um grid that starts
16 um from the west edge and 20 um from the south edge, with VDD and VSS alternating in a checkerboard, so that the
bump at grid column i and row j is VDD when i + j is even. Each bump joins every M9 strap of its rail that lies wholly
under its pad, two or three of them, and is fed at points 2 um apart over the pad's height. The pattern has 11 columns
and 7 rows, 39 VDD and 38 VSS bumps, and it places a VSS bump 20 um below and a VDD bump 20 um above the sensor's
centre. The sign-off configuration lists the feed points, and the project's own drop analysis of the sensor reads them
from there.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Load in the drop analysis
     - Power
   * - lane partition (each of four)
     - eight SRAMs at 3 mW, plus the logic's estimate
   * - switch partition
     - four SRAMs at 1 mW, plus the logic's estimate
   * - sensor
     - 1.2 mW, from its Liberty model
   * - top's cells
     - report_power of the top at the typical corner

A partition draws its power through the vias on its M6 pins, each via with an equal share. Its pins are left out of
the analysis, since their drop is the partition's own share, and analyze_power_grid would otherwise put the whole
instance power on one node tied to the middle of each pin. The logic's share is an estimate from report_power of the
placed partition at the typical corner, with every input toggling 0.4 times a clk cycle (random payload at about 80%
valid blocks) and the activity propagated through the logic, until the workload's activity replaces it. The platform
gives M8 and M9 no resistance, so the analysis sets both to sign-off's 0.4 ohm a square.

Budgets
-------

The requirements estimate about 113,000 cells (lane 20,000, switch 24,000, top 9,000). The plan takes as its size the
synthesized counts of the frozen RTL at a queue depth of 25 in run r3, which are 164,158 cells and 36 SRAMs in all.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 12 10 10 8 12 10

   * - Level
     - Estimate
     - Planned cells (run r3)
     - Without buffers and ties
     - Flops
     - Clock gates
     - SRAMs
     - Cell area (um2)
     - Utilization
   * - lane (each of four)
     - 20,000
     - 32,622
     - 30,020
     - 7,427
     - 88
     - 8
     - 7,605.9
     - 54%
   * - switch
     - 24,000
     - 23,868
     - 20,511
     - 3,940
     - 1
     - 4
     - 3,925.3
     - 46%
   * - top
     - 9,000
     - 9,802
     - 9,074
     - 2,304
     - 8
     - 0
     - 1,960.7
     -
   * - whole design
     - about 113,000
     - 164,158
     - 149,665
     - 35,952
     - 361
     - 36
     -
     -

Cell area includes the SRAMs and, at the top, the sensor. The top's summary in the synthesis reports gives 9,808
cells, because it counts the four lane instances, the switch and the sensor among them. Synthesis flattens every
level, so its reports give no count by unit. The register names in the netlists show where the flops are. In a lane
the queues hold 4,661 of them, the calendar capture 1,710, the overhead lock 334 and the read port 209. In the switch
the crossbar holds 1,693, the framer port 1,072 and the request lists 373. At the top the read stations hold 1,072,
the deskew release 697 and the request stations 132.

The page swap without a skipped round came after the freeze (Floorplan). The lane and the switch were synthesized
again with it (make lane-synth and make switch-synth), and the top was not. With the top of run r3 the whole design
has about 167,067 cells at commit 1c20bb2. That commit changes no lane RTL, and in the switch it adds only an
assertion and the level that it reads, so the switch keeps its 3,954 flops and its 74 fewer cells come from the
mapping.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Synthesis
     - Lane cells, cell area
     - Switch cells, cell area
   * - run r3, frozen RTL
     - 32,622, 7,605.9 um2
     - 23,868, 3,925.3 um2
   * - commit 22e7978, swap with review cases S17 to S25
     - 33,238, 7,686 um2
     - 24,387, 3,975 um2
   * - commit 1c20bb2, review cases S26 to S32
     - 33,238, 7,685.9 um2
     - 24,313, 3,970.1 um2

The sign-off limits give each level twice its estimate (lane 40,000, switch 48,000, top 18,000 cells). These are
ceilings and not planned sizes, and every level stays below them in run r3. The first size estimates were about
110 x 95 um for a lane, about 100 x 100 um for the switch and a die of about 385 x 225 um. The outlines in use follow
from the frozen RTL (Floorplan).

The first synthesis at full size (run p1) gave these figures. Cell area includes the macros.

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 18 34

   * - Level
     - Cells
     - Cell area (um2)
     - Flops, clock gates
     - Core at the target utilization
   * - lane
     - 32,593
     - 7,596
     - 7,426, 88
     - 128.5 x 111.2 um, 55.3% placed
   * - switch
     - 23,776
     - 3,921
     - 3,935, 1
     - 94 x 94 um, 48.4% placed
   * - top
     - 8,662
     - 1,791
     - 2,085, 8
     - die 446 x 268 um (1.66:1), 439.56 x 267.84 um (1.64:1) from run p2

The lane is 63% over its estimate. The 40:4 select of the 65-bit heads, the 40 head registers, the calendars and the
sync bits carry most of it, and the count moves little with the queue depth (29,513 cells at depth 13). The lane's
core therefore grew at the same utilization, and the die grew with it, because three lanes in a row need about 420
um. The switch fits 94 x 94 um at 46%, inside the budget of about 100 x 100 um that the review set (R9).

Every lane and switch port is registered at the boundary, and the top's station takes the rest of the cycle. The
lane's input budget allows the longest shim route, lane 2's through C_S and V2 at about 340 um.

That route needs the upper layers. In run r4 the global router laid lane 2's shim stages along C_S on M2, at
46 ohm/um against 12 on M6, and each 75 um stage took 54 to 64 ps at SS, so the inputs missed setup by 50.6 ps.
The top's global route therefore places its most critical nets by their layers' resistance, the shim repeaters are
BUFx12f (24 ps into a stage's 15 fF at SS, a BUFx6f 28 ps), and lane 2's registers were clocked 20 ps after the top's,
which its outputs can spare (295 ps of setup slack at SS in run r4). On run r4's views the top's global route then
met setup by 18.3 ps at SS (run x3).

The shim and framer repeaters are held from placement to the routed database, since repair_timing judges them by a
straight wire from the port to the pin and would remove them. A held cell takes no buffer ahead of it, so the global
route stage releases them for each repair_design, which removes no buffer: in run r13 the router left one net
between two of them, 74 um apart, with 82 fF and 829 ps of slew at SS, and repair_design stopped on it (RSZ-3006).

That was not enough in flat timing. In run r9, 39 of lane 2's 268 shim inputs missed setup at SS, by up to 39.3 ps,
where the top's own timing on the views gave +12.9 ps. Two causes were read from the paths and the routed top:

* C_S cannot carry the bundle on the upper layers. Of the 2,150 nets that run r9's shim repeaters drive, 757 ran
  mainly on M2 and 392 on M3 (nets over 30 um, by the layer with the most wire). The worst input ran one 72 um stage
  on M4, three on M2 and its last 78.5 um up V2 on M3, and reached the lane's pin with 112.8 ps of slew. Run x4 took
  the same tree database and cut M2's capacity in C_S and C_H, and M3's in V1 and V2, to 15%. The global route then
  ended with 978 overflows, 700 of them on M6, so the channel's M4 and M6 tracks do not hold the bundle.
* The lane's view leaves out about 50 ps. At that slew the lane's port buffer takes 59.8 ps, against 36.2 ps in the
  lane's own session. The clock variation on the top's share of the tree, about 280 ps at SS, is counted in flat
  timing but in neither level's budget.

Lane 2's registers are therefore clocked 80 ps after the top's. Flat timing on run r9's netlists and parasitics, with
the delay of lane 2's clock alignment buffer raised, gave a worst setup slack of -3.5 ps with 40 ps more at SS and
+14.4 ps with 60 ps more. Lane 2's outputs then kept 161.3 ps. At FF, 40 ps more left two of lane 2's inputs short
of hold, by 8.6 ps (a scan input) and 1.4 ps (a request input), which are the top's hold repair's to take up.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Partition ports
     - Budget (ns)
     - Reason
   * - lane shim inputs
     - 0.70
     - 0.45 at the top's port plus up to 0.25 of buffered wire over 340 um
   * - switch framer port
     - 0.65
     - 0.5 at the top's port plus the wire to the east edge
   * - switch map write port (hclk)
     - 1.50
     - 60% of the 2.5 ns hclk period, from the top's AHB-Lite slave
   * - every other port
     - 0.60
     - the top's station or register takes the other 0.4 ns

A partition's timing view holds one arc from its clock to each output, and write_timing_model writes the latest. In
run r7 the switch's view gave ``req_instance[5]`` 307.3 ps at SS, where the earliest path took 292.5 ps before
derating, 5% less, and flat timing found hold -7.0 ps at a request station where the top's own timing read +6.3 ps.
The top's constraints therefore derate the views' arcs to 0.90 on early paths (0.95 for on-chip variation and 0.95
for the missing early arc) and keep 1.05 on late paths. A view's setup and hold arcs at an input count with the slew
of the partition's own session, while a delay cell's delay follows the slew at its input. In run r7 a HB4xp67
between lane 2's shim input and its port buffer took 122 ps in the lane and 188 ps behind the top's repeaters, and
flat timing missed setup by 34.3 ps there at SS. A partition's hold repair therefore leaves the nets of its input
ports alone, and its delay cells stand behind the port buffers, which shield them from the top's slew.

The port buffer's own delay still follows the slew of the top's wire, and write_timing_model gives a view's pins no
slew limit. In run r10 the top's slew check passed while flat timing at SS read 15 port buffers inside the
partitions over the kit's 320 ps, up to 706.8 ps at the switch's ``input5292`` behind 240 um of the top's wire from
``scan_in[18]`` with no repeater (setup -100.9 ps in the functional mode). Each view therefore carries the kit's
limit as its ``default_max_transition`` (320 ps), so that the top's repairs buffer those nets and sign-off's slew check
at the top reads them.
