Interface
=========

DAVANGERE-FOM takes eight pad-removed 100G FlexE instances from the FlexE shim and delivers the 160 tributary slots
(TS) of an ODUC8 to the ODUCn framer. Software programs a connection map that sends every calendar slot of every
instance to any TS, assigns instances to groups and arms the groups. This document defines what is seen at the ports
and registers of the top level (fom_top) and of the two hardened partitions (fom_lane and fom_switch).

Conventions
-----------

Every signal in the core domain is sampled on the rising edge of ``clk``. AHB-Lite signals are sampled on the rising
edge of ``hclk``. A pulse is high for exactly one cycle of its clock. Bit 0 is the least significant bit of every
field. A 66-bit block carries its sync header in bits 65:64 and its payload in bits 63:0, with payload byte 0 in bits
7:0.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``shimN_valid[1:0]`` (N = 0 to 7)
     - in
     - clk
     - Valid bit of each block position of instance N.
   * - ``shimN_block[131:0]``
     - in
     - clk
     - Two 66-bit blocks of instance N. Position 0 (bits 65:0) precedes position 1 (bits 131:66) in the stream.
   * - ``odu_mfs``
     - in
     - clk
     - Framer strobe, high for one cycle every 128 cycles.
   * - ``odu_valid[15:0]``
     - out
     - clk
     - Valid bit of each output position.
   * - ``odu_block[1055:0]``
     - out
     - clk
     - Output position P in bits 66P+65 to 66P.
   * - ``hclk``
     - in
     -
     - AHB-Lite clock (400 MHz, asynchronous to ``clk``).
   * - ``hresetn``
     - in
     - hclk
     - AHB-Lite reset, active low, asserted and released synchronously to ``hclk``.
   * - ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
       ``hwdata[31:0]``, ``hready``
     - in
     - hclk
     - AHB-Lite slave inputs.
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     - hclk
     - AHB-Lite slave outputs.
   * - ``irq``
     - out
     - hclk
     - Interrupt, active high, level.
   * - ``clk``, ``rst_n``
     - in
     -
     - Core clock (1.0 GHz) and active-low core reset.
   * - ``test_mode``
     - in
     -
     - Scan test mode. Low in functional operation.
   * - ``scan_en``
     - in
     - clk
     - Scan shift enable. Low in functional operation.
   * - ``scan_in[21:0]``, ``scan_out[21:0]``
     - in, out
     - clk, hclk
     - Scan chains (see Scan).

The FlexE stream
----------------

Each instance is a stream of 66-bit blocks. An overhead block is followed by 1023 repetitions of the 20 calendar
slots, so an overhead period is 20,461 blocks. Data block j after an overhead block (j = 0 to 20,459) belongs to
calendar slot j mod 20. Eight consecutive overhead blocks form an overhead frame, and 32 frames form a multiframe.
At the nominal rate of 1.5625 blocks per cycle an overhead period lasts about 13.095 us.

A cycle may carry zero, one or two blocks of an instance. Valid positions are taken in order, position 0 first, so
``valid`` = 2'b10 carries one block in position 1.

The lane reads these fields of the overhead blocks. All other bits are ignored.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Frame position
     - Bits
     - Field
   * - 0
     - 65:64
     - Sync header 2'b10 (control block).
   * - 0
     - 7:0
     - Block type 0x4B.
   * - 0
     - 8
     - C, the calendar in use (0 for A, 1 for B).
   * - 0
     - 9
     - OMF, 0 in frames 0 to 15 of the multiframe and 1 in frames 16 to 31.
   * - 0
     - 35:32
     - O code 0x5.
   * - 2
     - 15:0
     - Client carried in calendar A, slot n, where n is the frame's multiframe position (n = 0 to 19).
   * - 2
     - 31:16
     - Client carried in calendar B, slot n.
   * - 2
     - 63:48
     - CRC-16 of the frame's overhead.

A block of sync header 2'b10, block type 0x4B and O code 0x5 is a frame start. The CRC-16 uses the polynomial
x\ :sup:`16` + x\ :sup:`12` + x\ :sup:`5` + 1 with an initial value of zero. It covers the 176 bits formed by the
payload of frame positions 0 and 1 and bits 47:0 of frame position 2, taken in that order and from bit 0 upward. The
register shifts left, and bit 63 of the received field is compared with bit 15 of the register.

Lock
~~~~

Each instance hunts for a frame start. When one is found, the lane checks that the block 163,688 blocks later (eight
overhead periods) is also a frame start. If it is, the instance is in frame lock at frame position 0. Otherwise the
hunt starts again with the next block. In frame lock every 20,461st block is an overhead block, and its frame position
counts from 0 to 7. Two consecutive frame-position-0 blocks that are not frame starts end frame lock.

In frame lock, a change of the OMF bit between two consecutive frame starts sets multiframe lock, with the
multiframe position 0 after a change to 0 and 16 after a change to 1. The position then counts every frame. A frame
start whose OMF disagrees with the count ends multiframe lock, and its OMF is not compared with the next frame
start's, so lock returns only at a change between two later frame starts. The end of frame lock also ends multiframe
lock. An instance is
locked while it holds both locks. The earliest lock therefore comes one overhead frame after the first frame start,
about 105 us at the nominal rate.

Calendar capture
~~~~~~~~~~~~~~~~

At frame position 2 of a locked instance the lane checks the CRC-16. If it matches, the lane stores C and, for
multiframe positions 0 to 19, the clients of calendars A and B for that slot. A mismatch is counted and stores
nothing. The calendars are status for software and do not steer the data path.

Framer schedule
---------------

The framer takes blocks on a fixed schedule of 128 cycles that starts at its strobe. The period holds ten rounds.
Round R (R = 0 to 9) starts in schedule cycle floor(128R / 10), so the rounds are 12, 13, 13, 13, 13, 12, 13, 13, 13
and 13 cycles long. The first ten cycles of each round are active output cycles and the rest are idle. Output cycle
C of a round (C = 0 to 9) carries TS C + 10P on output position P (P = 0 to 15). Every TS is therefore served once
per round, one block every 12.8 ns on average, and any run of consecutive TS is spread evenly over the round.

The cycle in which ``odu_mfs`` is high at the port carries schedule cycle 0. The block for a schedule cycle is
prepared eleven cycles ahead, so the design predicts each strobe from the previous one. After a reset, the first
strobe sets the phase and the outputs stay invalid until the next period begins. No round is decided before the first
strobe, so a group that starts before it stops with overflow once its queues fill. A strobe in any other cycle than
the predicted one counts as a strobe error and sets the phase anew. The outputs are then invalid from the second cycle
after that strobe until the next period begins. The rounds decided in that time are read as usual, and their blocks
are lost. The switch decides each round, its mode and its page, 12 cycles before the round's output cycle 0 reaches
the port, and a strobe takes effect in the cycle after it reaches the port. The first round that the switch decides
after a strobe error is therefore round 2 of the new period, and every running group skips it so that the heads
reload. A missing strobe is not an error, and the schedule runs on its prediction. ``odu_valid`` is low in every idle
cycle.

Connection map
--------------

The map holds two pages of 160 entries, one per TS. One page is active and the other is written by software.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Function
   * - 8
     - valid
     - The TS is served. An invalid entry leaves the TS invalid at the port.
   * - 7:6
     - lane
     - Source lane partition (0 to 3).
   * - 5
     - instance
     - Instance within the lane. Top-level instance N is lane N div 2, instance N mod 2.
   * - 4:0
     - slot
     - Calendar slot (0 to 19).

Software writes an entry through the MAP window. The write lands in the inactive page. A swap request then starts
the page check, which applies three rules:

* No output cycle asks more than four blocks of one lane, because a lane delivers at most four blocks per cycle.
* No calendar slot appears in more than one valid entry, and no valid entry names a slot above 19.
* A calendar slot that the active page reads in output cycle C is read by the new page in output cycle C - 2 or
  later. Slots that the active page does not read are free, and so is every slot while no page is active.

The check reads one map word, the 16 entries of one output cycle, in a cycle in which the port needs none, and
scans it in 19 cycles. It reads the ten words of the new page and, while a page is active, 24 more for the third
rule. While any group reads, only the idle cycles at the end of a round are free, so the check then reads one word
every second round. Counted from the cycle in which ``swap_request`` is high at fom_switch, the result comes after:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Case
     - Words
     - Cycles (rounds)
   * - No page active
     - 10
     - 193 (15)
   * - A page active, no group reading
     - 34
     - 649 (51)
   * - A page active, groups reading
     - 34
     - 865 to 877 (68 or 69)

The SWAP write holds the bus through the check and about 25 ``clk`` cycles more at the ports, and a passing page
also waits for its boundary.

A page that passes becomes active at a round boundary, and no round is skipped for it. The switch announces the
change in the round before that boundary (the announcing round) with round mode 2'b11 for every instance whose group
reads in it, and in that round the lanes load the head registers of the slots that such an instance did not read in
its last read round with the block of the following round. An instance that the active page does not read at all has
all 20 heads loaded. The third rule gives every head that the active page reads the time to reload before the new
page reads it. A round can announce only if it is 13 cycles long and every group that reads in it has already read a
whole round of the active page, because a lane learns from that round which slots the page leaves unread. A round
that a strobe error cuts does not count. While no strobe
has set the schedule's phase, a page that passes becomes active at once. A page that fails is refused. The running
page stays, and PAGE_STATUS gives the reason.

After a core reset no page is active and every TS is invalid. While no page is active, map writes land in page 0, and
the next SWAP checks page 0 against the first two rules and makes it active. Once a strobe has set the phase, that
swap is announced like any other. A round that a group reads while no page is active counts as a round of a page
that reads no slot, so a group that has read one round since it started allows the announcement, and its lanes load
all 20 heads of each of its instances in the announcing round.

A group that is not ready at the boundary of the announcing round skips that round as at any other boundary. Its
instances get mode 2'b10 there, not 2'b11, so their lanes load no head ahead. Like every skipped round (fom_lane), it
reloads each head of those instances that neither holds nor waits for the block of their read round, which is the
round that the new page reads first. These are no more loads per bank than the preloads of a reading group, so the
new page finds every head loaded whichever slots it reads. Whether such a group reads or skips again at the boundary
of the new page is decided by its write progress alone.

A strobe error after the announcing round has been decided does not withdraw the announcement. Every running group
skips round 2 of the new period for the strobe error, and the new page is read from round 3 of the new period on
with every head loaded. The round after the announcing round is decided in cycle 1 of the announcing round at the
port, so from that cycle on a strobe can no longer change it. The strobe's cycle at the port, counted from cycle 0
of the announcing round, gives the outcome:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Strobe at the port
     - Outcome
   * - Cycle -13 or earlier
     - The strobe comes before the announcement, and the page is announced in a later round.
   * - Cycles -12 to 0
     - The announcing round is cut, and the round after it is never started. The page becomes active at round 2 of
       the new period, which is skipped.
   * - Cycles 1 to 12
     - The page becomes active at the boundary after the announcing round, as announced. The groups that are ready
       read that round on the new page (mode 2'b01) until the strobe cuts it, and round 2 of the new period is
       skipped.

The outputs of a cut round are dropped like every output after a strobe error (Framer schedule), and its blocks that
were not delivered are lost. The skipped round loads only the heads that neither hold nor wait for the block of the
read round. These are none after a complete announcing round, and otherwise the slots whose read, reload or preload
the strobe cut off, at most one load per slot. The swap costs no round beyond the strobe error's own.

A passed page becomes active within 13 round boundaries, and within three when no group reads its first round of the
active page in that time. The schedule runs on its prediction when the strobe stops, so the boundaries keep coming.
Swaps therefore never delay the reads of a group, and the skew tolerance holds under every sequence of swaps. The
SWAP write holds the bus through the check and this wait, so no second SWAP reaches the switch while a passed page
waits.

Under these rules every calendar slot can go to any TS. A map with one instance on TS 0 to 19 and the other on TS 20
to 39, for example, asks each lane for exactly four blocks in every output cycle. The third rule is the same at every
``QUEUE_DEPTH``, so that software does not depend on the depth that the chip was built with. A page that breaks it is
refused with PAGE_STATUS bit 7, and software then moves the slot in steps. A slot that has to move more than two
output cycles forward gets there from output cycle 9 to output cycle 0 in five swaps (through 7, 5, 3 and 1), or in
two swaps through a page that leaves it unmapped, in which case its TS is invalid between the two swaps. A client
moved five cycles forward takes three swaps in steps of two cycles.

Groups, deskew and rate adaptation
----------------------------------

Each instance is assigned to one of eight groups by INSTANCE_CONFIG. Software arms a group once its members are
locked. An armed member restarts its slot queues at each overhead block. The group starts when the overhead blocks
of all members fall within the skew tolerance of the first of them and all of them have the same frame and
multiframe position. Otherwise the attempt is refused with GROUP_STATUS.skew_error, and the next overhead block of
any member starts a new attempt. Every member then writes from that common overhead block.

The skew tolerance is ``QUEUE_DEPTH`` x 12.8 ns less 70 ns, 250 cycles at the depth of 25. A member whose overhead
block arrives 250 cycles after the first one is accepted, and one at 251 cycles is refused.

A running group reads one round of each member per schedule round. At each round boundary a group is skipped unless
every member has completed its read round R and the round R+1 after it. Its TS are invalid for that round and
GROUP_STATUS counts the skipped round. Because the schedule offers at least the fastest input rate, such skipped
rounds absorb the rate difference. Every calendar slot of a running member advances once per round whether or not
the map reads it. The skipped round after a strobe error also counts in GROUP_STATUS. It delays the group's reads by
one round until the rate difference has absorbed it, so a strobe error can overflow a group whose members lie near
the tolerance.

Each lane keeps the read round of each of its instances. It advances at every round start that follows a read round
of the instance, whether or not the map read any slot of it, so an instance that the running page leaves unread
stays in step with its group. A member's loss of lock or a queue fill beyond ``QUEUE_DEPTH`` rounds of its own read
round stops the group. Its TS go out invalid, arm is cleared, GROUP_STATUS records the cause, and the group stays
stopped until software arms it again. A head register that has not been reloaded when it is read gives an invalid
block and counts an underrun. Requests that meet an instance which is not running, such as the rest of a round after
its group stops, give invalid blocks and count nothing.

A stop clears, with arm, the read state that each lane keeps for the group's members: the read round, the record of
the slots read in the last read round, and the state of every head. The switch clears its record that the group has
read a round of the active page while the group does not run. After the group is armed again and starts, its read
round counts from 0, its heads follow the queues as they are written, and each skipped round before its first read
reloads every head that does not yet hold the block of round 0. Its first read round after the start therefore never
announces a page change, and a page that passes meanwhile is announced in a later round.

Registers
---------

The register window is 4 KiB. Decoding uses ``haddr[11:0]``. Only word accesses (``hsize`` = 2) are accepted, and any
other size gets an ERROR response. Unmapped addresses read as zero and ignore writes, with no wait state. Bits that a
register does not name read as zero and ignore writes. IDLE and BUSY transfers get a zero-wait OKAY response.
``hburst`` and ``hprot`` are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 8 48

   * - Offset
     - Name
     - Access
     - Domain
     - Function
   * - 0x000
     - ID
     - RO
     - hclk
     - 0x464F_4D01.
   * - 0x004
     - STATUS
     - RO
     - hclk
     - Bit 0 core_ready (the core domain is out of reset). Bit 1 page_valid, bit 2 active_page, as last synchronized.
   * - 0x010
     - IRQ_STATUS
     - W1C
     - clk
     - Bit 0 swap_done, 1 swap_refused, 2 group_stopped, 3 skew_error, 4 sensor_done, 5 strobe_error.
   * - 0x014
     - IRQ_ENABLE
     - RW
     - clk
     - One enable per IRQ_STATUS bit. ``irq`` is high while any enabled status bit is set.
   * - 0x018
     - SWAP
     - WO
     - clk
     - Any write requests a page swap. The write completes once the swap has taken effect or the page is refused.
   * - 0x01C
     - PAGE_STATUS
     - RO
     - clk
     - Bit 0 page_valid, bit 1 active_page, bit 4 last swap refused, bit 5 lane overload, bit 6 duplicate or bad slot,
       bit 7 slot read more than two output cycles earlier than in the active page. Bits 5 to 7 are set for every
       rule that the refused page breaks.
   * - 0x020
     - SENSOR_CONTROL
     - RW
     - clk
     - Bit 0 enable, bit 1 start (write 1 to start a conversion; reads 0), bit 2 select (0 temperature, 1 voltage).
   * - 0x024
     - SENSOR_RESULT
     - RO
     - clk
     - Bits 11:0 code, bit 16 valid (a conversion has ended since the last start), bit 17 busy.
   * - 0x040 + 4N
     - INSTANCE_CONFIG[N]
     - RW
     - clk
     - Bits 2:0 group, bit 4 member. N = 0 to 7.
   * - 0x080 + 4G
     - GROUP_CONTROL[G]
     - RW
     - clk
     - Bit 0 arm. Writing 1 clears the group's sticky status bits. G = 0 to 7.
   * - 0x0C0 + 4G
     - GROUP_STATUS[G]
     - RO
     - clk
     - Bits 1:0 state (0 idle, 1 arming, 2 running, 3 stopped), bit 4 skew_error, bit 5 overflow, bit 6 lock_lost,
       bits 31:16 skipped rounds (wrapping).
   * - 0x400 + 4T
     - MAP[T]
     - WO
     - hclk
     - Bits 8:0 map entry of TS T in the inactive page. T = 0 to 159. Reads return zero.
   * - 0x800 + 0x200L + 0x100K + 4R
     - LANE_STATUS
     - RO
     - clk
     - Register R of instance K in lane L (see Lane status registers).

Registers in the core domain are reached through a request and acknowledge handshake, so an access to them has wait
states. An access of the hclk domain has none.

PAGE_STATUS bits 4 to 7 are cleared by a successful swap. A read of SWAP is a core-domain access that returns zero.
Writing 0 to GROUP_CONTROL.arm leaves a stopped group stopped and returns an arming or running group to idle.
Writing 1 to a group that is arming or running only clears its sticky bits. A software write wins over a hardware
stop in the same cycle, and a sticky bit that is set in the cycle of its clear stays set. The skipped-round counter
clears only on a core reset.

SENSOR_CONTROL.start counts when enable is set by the same write. A start while a conversion is busy is ignored.
Clearing enable aborts a conversion without sensor_done. The select bit is taken when the conversion starts.

Lane status registers
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - R
     - Name
     - Function
   * - 0
     - LOCK
     - Bit 0 frame lock, bit 1 multiframe lock, bit 2 C, bit 3 armed, bit 4 running, bits 12:8 multiframe position,
       bits 18:16 frame position.
   * - 1
     - CRC_ERRORS
     - Bits 15:0, saturating.
   * - 2
     - UNDERRUNS
     - Bits 15:0, saturating.
   * - 3
     - OVERFLOWS
     - Bits 15:0, saturating.
   * - 4
     - LOCK_LOSSES
     - Bits 15:0, saturating. Counts each end of the locked state (frame and multiframe lock together) once.
   * - 32 + S
     - CALENDAR[S]
     - Bits 15:0 client of calendar A and bits 31:16 client of calendar B in slot S (S = 0 to 19).

The counters clear only on a core reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Map write during a swap
     - Cannot happen. The SWAP write holds the bus with wait states until the swap has taken effect or the page is
       refused, and the page check starts after every earlier map write has reached the SRAMs.
   * - Map write right after a swap
     - Lands in the new inactive page. The hclk side learns the new active page before the SWAP write completes.
   * - Swap while a group reads its first round of the active page, or in a 12-cycle round
     - The announcement waits for the next round that allows it. The SWAP write holds the bus until the page is
       active.
   * - SWAP write while the framer sends no strobe
     - Before the first strobe the page becomes active at once. After it the schedule runs on its prediction, and
       the page becomes active within 13 round boundaries.
   * - A group that is not ready at the boundary of the announcing round
     - The group skips the announcing round with mode 2'b10, and that skipped round reloads every head of its members
       that neither holds nor waits for the block of the read round. The page becomes active at the next boundary as
       announced.
   * - A strobe error after the announcement
     - The announcement stands, and every running group skips round 2 of the new period. The cycle of the strobe
       decides whether the round after the announcing round is read on the new page (Connection map).
   * - SWAP write while a passed page waits for its announcement
     - Cannot happen at the top, because the first SWAP write holds the bus until its page is active. A request that
       reaches the switch's port in that time is ignored and gives no pulse (fom_switch).
   * - SWAP write while no page is active
     - Map writes have landed in page 0, and the SWAP checks page 0 against the first two rules. Before the first
       strobe a passing page becomes active at once, and after it at the boundary after an announcing round, which
       needs every reading group to have read one round since it started.
   * - A group that stops and starts again while a passed page waits
     - The group's first read round after its start cannot announce. The page is announced in a later 13-cycle round.
   * - STATUS or PAGE_STATUS read right after a SWAP write
     - Shows the outcome of the swap. PAGE_STATUS is read in the core domain after the swap has ended, and the SWAP
       write completes eight ``clk`` cycles after the swap ends, by which time STATUS holds the new page state.
   * - Map write in the first cycle after ``hresetn`` alone while a swap runs
     - The write waits until the core half of the bridge is idle, which is after the swap has taken effect or has
       been refused, and lands in the page that the swap leaves inactive. The core half is busy from the SWAP's
       request until at least ten ``clk`` cycles after its swap_done or swap_refused pulse, so this holds also
       between the pass of the check and the activation of the page.
   * - SWAP write, or any other core-domain access, in the first cycle after ``hresetn`` alone while a swap runs
     - The access waits until the core half of the bridge is idle and its acknowledge of the forgotten SWAP has
       fallen. It is then carried out as a new access with its own outcome. A new SWAP checks the page that is
       inactive at that time, which is the old page if the forgotten swap took effect.
   * - Swap request against a core reset
     - The SWAP write ends with an ERROR response, and the core side takes no access until the request of that write
       has fallen, so the swap is never carried out after the reset. No page is active after the reset: PAGE_STATUS
       and STATUS read page_valid 0, PAGE_STATUS bits 4 to 7 read 0, and every TS is invalid at the port until a
       later SWAP passes.
   * - Core reset in the last cycles of a core-domain access, a SWAP included
     - The core domain decides the response. The access ends OKAY if the core half of the bridge raised its
       acknowledge before the reset reached it, and ERROR otherwise. A raised acknowledge and core_ready stay high for
       ten ``clk`` cycles (four ``hclk`` periods) however soon the reset follows, so the hclk side sees the acknowledge
       first at every clock phase. No page is active after the reset in either case. A SWAP's acknowledge rises ten
       ``clk`` cycles after its swap_done pulse, so a reset in those cycles ends it with ERROR although its page was
       briefly active.
   * - Any access to the core domain, a map write or a swap while the core domain is in reset
     - ERROR response, without waiting on the core domain.
   * - Core-domain access in progress when ``hresetn`` asserts
     - The hclk side forgets the access. A write may still take effect in the core domain. The core side completes
       its half of the handshake before accepting another access.
   * - Two TS asking for one calendar slot
     - The page is refused (duplicate or bad slot).
   * - More than four TS of one lane in one output cycle
     - The page is refused (lane overload).
   * - A head register read before it has been reloaded
     - The block goes out invalid and UNDERRUNS counts it.
   * - A group not ready at a round boundary
     - The round is skipped for that group, its TS are invalid, and GROUP_STATUS counts the round.
   * - A queue fill beyond ``QUEUE_DEPTH`` rounds
     - The group stops with GROUP_STATUS.overflow and OVERFLOWS counts it.
   * - A member losing lock
     - The group stops with GROUP_STATUS.lock_lost.
   * - Members more than the tolerance apart, or on different overhead positions
     - The start attempt is refused with skew_error, and the group stays armed.
   * - An interrupt event in the cycle in which software clears its IRQ_STATUS bit
     - The bit stays set, as a sticky bit of GROUP_STATUS does.
   * - A write to an address in the MAP or LANE_STATUS window that names no TS or register (MAP[T] with T above 159,
       LANE_STATUS register R = 5 to 31 or 52 to 63)
     - Ignored like any unmapped address. The address reads as zero and never reaches another entry or register.
   * - A SENSOR_CONTROL start while a conversion is busy
     - The start is ignored. SENSOR_CONTROL takes the written enable and select, and the running conversion ends with
       the select that it started with.
   * - Clearing SENSOR_CONTROL.enable in the cycle in which the conversion ends
     - The order is free. The conversion either ends (SENSOR_RESULT holds the new code with valid set, and sensor_done
       is set) or is aborted (valid clear, the old code, no sensor_done). Valid and sensor_done always agree.
   * - INSTANCE_CONFIG written for a member of an arming or running group, or naming such a group
     - Not allowed. Software disarms the groups concerned first. The outcome of such a write is not specified.

Resets
------

Each domain has its own reset and synchronizer, and every flop has a synchronous reset, so the clock of a domain must
run while its reset is held. Reset forces the enable of every clock gate.

``rst_n`` alone resets the whole core domain: the lanes lose lock and empty their queues, no map page is active, the
groups and the core registers are cleared, and the sensor sequencer goes idle. ``odu_valid`` stays low until a page
has been swapped in and a group runs. Shim input is ignored during the reset. The hclk side sees core_ready low and
answers as the table above says. A SWAP write that waits when the reset arrives ends with an ERROR response, and the
core side takes no new access until the request of that write has dropped, so no swap from before the reset is
carried out after it. An access whose acknowledge the core half raised before the reset ends OKAY, because the core
half keeps that acknowledge and core_ready high for ten ``clk`` cycles after it rose before it takes the reset. The
map SRAM contents survive, but software writes page 0 again before its first swap.

``hresetn`` alone resets the AHB slave, the hclk half of the handshakes, the map write port and ``irq``. The core
domain keeps running, and traffic on the active page is unchanged. After the reset the hclk side reads the page state
and the interrupt level from the core domain again through its synchronizers.

Each reset passes a two-flop synchronizer, so a domain leaves reset two cycles of its own clock after its reset pin
rises. The AHB-Lite slave itself takes ``hresetn`` directly, because AHB-Lite releases it on an ``hclk`` edge, so a
transfer in the first cycle after ``hresetn`` rises is served. The hclk half of the bridge enters reset with
``hresetn`` and leaves it with the synchronizer, so a pulse of any width resets it whole. No port accepts a transfer
while the logic behind it is in reset.

The partitions register the synchronized resets once more, which gives these cycles at the top-level ports, counted
in rising edges of ``clk`` after the edge of ``rst_n``:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Rising edge of ``clk``
   * - ``odu_valid`` low after ``rst_n`` falls
     - 4th and later
   * - Shim blocks ignored after ``rst_n`` rises
     - 1st to 3rd
   * - First shim block taken after ``rst_n`` rises
     - 4th

core_ready rises 16 ``clk`` cycles after the core half of the bridge has left reset, which is up to ten cycles after
the rest of the core domain when the reset met a raised acknowledge, so even a one-cycle pulse on ``rst_n`` is seen
on the hclk side. Until then core-domain accesses, map writes and swaps get an ERROR response. After ``hresetn``
alone, a map write waits until the core half of the bridge is idle, because a swap that the hclk side has forgotten
may still be running.

Sensor
------

The thermal-voltage sensor (u_sensor) is clocked by ``sclk``, the core clock divided by eight. A conversion starts
when SENSOR_CONTROL.start is written while enable is set. The sequencer raises the sensor's start input for one
``sclk`` cycle and waits for done. It then stores the code in SENSOR_RESULT, sets valid and raises sensor_done. The
sensor's inputs change on the falling edge of ``sclk``, and its code and done are sampled three ``clk`` cycles after
the rising edge of ``sclk``.

Scan
----

In scan test, ``test_mode`` is high, ``scan_en`` selects shift, and every clock is driven at 10 ns. ``sclk`` then
takes the core clock, and each reset synchronizer passes its reset input straight through. The chains are
``scan_in[4L+3:4L]`` for lane L, ``scan_in[18:16]`` for the switch's core domain, ``scan_in[19]`` for its hclk domain,
``scan_in[20]`` for the top's core domain and ``scan_in[21]`` for the top's hclk domain, each ending at the
``scan_out`` bit of the same index. No chain mixes clocks.

Partition ports
---------------

The lane and switch partitions are hardened blocks, and every one of their ports is registered at the boundary. The
reset inputs are registered too, so a partition enters and leaves a reset one cycle of the reset's clock after its
reset input falls or rises. An input sampled at the first edge after the reset input falls still acts (a map write
lands), and one sampled at the first edge after it rises is ignored. From the second edge after the reset input falls
until the partition has left reset, every valid, pulse and status output on that reset's clock is low, ``reg_rdata``
included, so an answer that was under way when the reset came is not delivered. Data buses may hold any value.

fom_lane
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock and synchronized core reset.
   * - ``in0_valid[1:0]``, ``in0_block[131:0]``, ``in1_valid[1:0]``, ``in1_block[131:0]``
     - in
     - Instances 0 and 1 of the lane, as at the top-level shim ports.
   * - ``arm[1:0]``
     - in
     - Per instance. While arm is high and run low, each overhead block restarts the instance's queues at round 0.
       While arm is low the instance writes nothing, and its read round, the record of its last read round and the
       state of its heads are cleared.
   * - ``run[1:0]``
     - in
     - Per instance. Set once the group has started. Overhead blocks no longer restart the queues.
   * - ``locked[1:0]``
     - out
     - Frame and multiframe lock.
   * - ``oh_pulse[1:0]``, ``oh_position[15:0]``
     - out
     - A pulse for each overhead block of a locked instance, with its position (bits 7:0 for instance 0, bits 15:8
       for instance 1; multiframe position in the upper five bits, frame position in the lower three).
   * - ``overflow[1:0]``
     - out
     - Pulse when a write would fill the instance's queues beyond ``QUEUE_DEPTH`` rounds.
   * - ``write_round[15:0]``
     - out
     - Per instance (bits 7:0 and 15:8), the count of rounds whose 20 blocks have all been written, modulo 256.
       Cleared while the queues restart.
   * - ``req_valid[3:0]``, ``req_instance[3:0]``, ``req_slot[19:0]``
     - in
     - Up to four read requests per cycle. Request K names instance ``req_instance[K]`` and slot
       ``req_slot[5K+4:5K]``.
   * - ``req_round_start``
     - in
     - High in output cycle 0 of every round, on the bus of every lane, whether or not the lane has requests then.
   * - ``req_round_mode[3:0]``
     - in
     - Valid with req_round_start, two bits per instance, the decision of its group: 2'b00 not running, 2'b01 read
       round, 2'b10 skipped round, 2'b11 read round before a page change.
   * - ``rd_valid[3:0]``, ``rd_block[263:0]``
     - out
     - Answer to request K, two cycles after it was registered, in bits 66K+65 to 66K.
   * - ``reg_address[7:0]``, ``reg_rdata[31:0]``
     - in, out
     - Status registers: bit 6 of the address selects the instance and bits 5:0 the register. Data follows the
       address by two cycles.
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - Scan.

In a read round the lane answers each request from the slot's head register and then reloads that head with the
slot's block of the next round. A slot must be requested at most once per round, which the page rules ensure. At the
next round start the instance's read round advances, with or without requests in the round. In a skipped round the
read round stays, and every head of the instance that does not already hold or wait for the block of the read round
is reloaded with it. This is the one meaning of mode 2'b10, whatever the reason of the skip (write progress, a strobe
error or a group not ready in the announcing round). In a read round before a page change the lane also loads every
head that the instance did not read in its last read round with the block of the next round, all 20 when it read
none, in cycles in which no other read of the bank waits. Each bank reloads one head per cycle, the oldest request
first and the lower row first among requests of one cycle. A head that has not been reloaded answers with
``rd_valid`` low and counts an underrun. The sync header is kept as one bit, so a block is delivered with bit 65 equal
to the inverse of bit 64.

fom_switch
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``, ``hclk``, ``hresetn``
     - in
     - Clocks and synchronized resets.
   * - ``map_write``, ``map_page``, ``map_ts[7:0]``, ``map_entry[8:0]``
     - in
     - hclk domain. Writes one map entry of one page. A write with ``map_ts`` above 159 is ignored. Writes must name
       the inactive page, page 0 while page_valid is low, and must not come between a swap request and the end of that
       swap, which the top ensures by holding map writes during a swap.
   * - ``swap_request``
     - in
     - Pulse on ``clk``. Starts the page check of the inactive page, page 0 while page_valid is low, and a page that
       passes then becomes the active page. Further requests are ignored until that swap
       ends: one sampled at a ``clk`` edge before the edge at which its swap_done or swap_refused rises has no effect,
       and one sampled at that edge or later starts a new check.
   * - ``swap_done``, ``swap_refused``, ``swap_reason[2:0]``
     - out
     - Pulse at the end of a swap, with the reason of a refusal (bit 0 lane overload, bit 1 duplicate or bad slot,
       bit 2 slot moved more than two output cycles earlier), set for every rule that the refused page breaks.
   * - ``page_valid``, ``active_page``
     - out
     - Page state. page_valid is low after a core reset.
   * - ``instance_group[23:0]``, ``instance_member[7:0]``
     - in
     - Group of each instance (three bits each) and its membership.
   * - ``group_run[7:0]``
     - in
     - A group has started. Its read round counts from 0.
   * - ``group_skip[7:0]``
     - out
     - Pulse for each skipped round of a running group.
   * - ``write_round[63:0]``
     - in
     - write_round of the eight instances, eight bits each in instance order.
   * - ``req_*``, ``rd_*``
     - out, in
     - The four request buses and read buses, lane L in the slice of index L.
   * - ``odu_mfs``, ``odu_valid[15:0]``, ``odu_block[1055:0]``
     - in, out
     - Framer port, as at the top level.
   * - ``strobe_error``
     - out
     - Pulse when ``odu_mfs`` arrives in another cycle than predicted.
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - Scan (bits 2:0 core domain, bit 3 hclk domain).
