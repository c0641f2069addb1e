Integration
===========

DAVANGERE-FOM is delivered to chip integration as one hard macro, fom_top, of 439.56 x 268.92 um in ASAP7. It holds
four placed copies of the lane partition (fom_lane), one switch partition (fom_switch) and the analog team's
thermal-voltage sensor (fom_tvsensor), each a hard macro of its own. The top runs at 1.0 GHz on ``clk`` and at 400 MHz
on ``hclk``. Its ports and registers are specified in the Interface document and its structure in the design plan.

Figures below name the run that produced them. Many come from run r7, which rebuilt every level from synthesis in an
empty build folder and in which only the switch signs off (see the README and the run records). Run r9, in which
every level passes sign-off, gives the read-back, the worst slacks and the open items; it was not one clean build
(run r9's record). Figures that neither measured stay those of run r3, the first run that took every level to a
routed, filled database and a GDS.

Hand-off views
--------------

``make handoff`` writes the views of every level into ``$(BUILD)/handoff`` from the final databases of the sign-off
run (``HANDOFF_FROM`` names another build folder). Each view is then read back by the tool that uses it, and a view
that cannot be read fails the target. The views are not committed.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File (level L)
     - Written from
   * - Layout
     - ``L/fom_L.gds``
     - The final stage's GDS. The top's GDS holds the partitions' own layouts. The kit has no layout of its
       fakeregfile SRAMs, and the sensor is a black box, so these cells are empty.
   * - Abstract
     - ``L/fom_L.lef``
     - The partitions' abstracts of the flow, with which the top is built. They obstruct the whole outline on M1 to M6.
       The top's abstract is written by write_abstract_lef and obstructs every layer that it uses (M1 to M9).
   * - Timing model
     - ``L/fom_L_SS.lib``, ``_TT``, ``_FF``
     - write_timing_model on the routed database with its extracted parasitics, one corner a session, from the
       functional constraints without driving cells. The top's model is written on the partitions' own models.
       write_timing_model writes only the latest clock-to-output arc, so the top's constraints derate the
       partitions' views to 0.90 on early paths and 1.05 on late paths. In run r7 the switch's view gave
       ``req_instance[5]`` 307.3 ps at SS, where the earliest path took 292.5 ps before derating.
       Each view carries the kit's slew limit, 320 ps, as its ``default_max_transition``, which
       write_timing_model leaves out; the integrating level holds its nets into the partitions' pins to it.
   * - Netlist
     - ``L/fom_L.v``, ``L/fom_L.pg.v``
     - The final stage's netlist, and one with supply pins. Both contain the fill and tap cells.
   * - Parasitics
     - ``L/fom_L.spef``
     - The final stage's extraction with the kit's rules. These rules hold one corner, so the one SPEF serves SS, TT
       and FF.
   * - Constraints
     - ``L/fom_L_func.sdc``, ``L/fom_L_shift.sdc``
     - Each mode's SDC as the tool resolves it on the routed database, in ps and fF. Port delays name the register
       clock pin nearest the mean clock arrival as their reference pin.
   * - Budgets
     - ``budgets.rst``
     - The section Budgets of the design plan. The partitions' budgets themselves are their SDCs.
   * - Sensor
     - ``sensor/``
     - See Sensor below.

The read-back uses OpenROAD for the abstract and the three timing models (every abstract pin must be a pin of each
model), OpenSTA for the netlist with its SPEF and each mode's SDC at SS (every driver with a load must be annotated,
and a constraint that matches nothing fails), OpenSTA again to link the netlist with supply pins, KLayout for the
GDS (one top cell of the design's name, no empty cell but the SRAMs and the sensor, and the top holding both
partitions) and Icarus for the sensor's model. Each reader was seen to fail the target once, on a truncated LEF,
Liberty and GDS, on an SDC naming a missing port and on a SPEF of renamed nets.

.. list-table::
   :header-rows: 1
   :widths: 12 50 14 12 12

   * - Level
     - Read-back (OpenSTA at SS, func and shift)
     - Setup (ps)
     - Hold (ps)
     - Run
   * - lane
     - 205,336 instances, every loaded driver annotated
     - +3.2 / +6,622.6
     - +14.1 / +10.0
     - r9
   * - switch
     - 170,253 instances, every loaded driver annotated
     - +14.4 / +6,613.8
     - +12.3 / +12.8
     - r9
   * - top
     - 1,305,727 instances, on the partitions' models
     - +12.5 / +579.7
     - +5.8 / +7.7
     - r9

The read-back above is run r9's (``make handoff`` at commit 446d152), in which the worst setup slack of each
level agrees with its sign-off run. Hold at the fast corner is not part of the read-back. Sign-off of run r9 gives
these worst slacks in the functional mode, the top's on the partitions' views.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - Level
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
     - Run
   * - lane
     - +3.2
     - +14.1
     - +4.8
     - r9
   * - switch
     - +14.4
     - +12.3
     - +4.3
     - r9
   * - top
     - +12.5
     - +5.8
     - +4.0
     - r9

Outline and pins
----------------

Every macro is placed without rotation. The partitions and the sensor stand at fixed places in the top.

.. list-table::
   :header-rows: 1
   :widths: 16 20 26 14 12 12

   * - Macro
     - Size (um)
     - Origin in the top (um)
     - Routing
     - Supply pins
     - Run
   * - fom_top
     - 439.56 x 268.92
     -
     - M2 to M7
     - M9
     - r7
   * - fom_lane
     - 132.84 x 115.56
     - u_lane0 (17.280, 12.960), u_lane1 (6.480, 140.400), u_lane2 (304.560, 12.960), u_lane3 (160.992, 12.960)
     - M2 to M6
     - M6
     - r7
   * - fom_switch
     - 98.28 x 98.28
     - u_switch (191.952, 140.352)
     - M2 to M6
     - M6
     - r7
   * - fom_tvsensor
     - 24.00 x 18.00
     - u_sensor (163.824, 152.352)
     - none
     - M5
     - r7

M8 and M9 carry only the top's power grid. The top's pins lie on M4 and M6 on its west and east edges and on M5 and
M7 on its north and south edges. Spans are fractions of the edge from its south or west end.

.. list-table::
   :header-rows: 1
   :widths: 10 52 16 12 10

   * - Edge
     - Ports (span)
     - Layers
     - Pins
     - Run
   * - west
     - ``shim4_*``, ``shim5_*`` (0.00 to 0.12), ``shim0_*``, ``shim1_*`` (0.18 to 0.40), ``shim6_*``, ``shim7_*``
       (0.42 to 0.52), ``shim2_*``, ``shim3_*`` (0.62 to 0.90)
     - M4, M6
     - 1,072
     - r7
   * - east
     - ``odu_mfs``, ``odu_valid``, ``odu_block`` (0.55 to 0.95)
     - M4, M6
     - 1,073
     - r7
   * - north
     - AHB-Lite slave and ``irq`` (0.50 to 0.95)
     - M5, M7
     - 116
     - r7
   * - south
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5, M7
     - 48
     - r7

The shim ports of each lane face that lane's input pins or the channel that leads to them, which is why the instance
order along the west edge is not numeric. The partitions' own pins are listed in their abstracts and placed as the
design plan's Floorplan section describes.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 44

   * - Clock
     - Source
     - Period
     - Loads
   * - ``clk``
     - port ``clk``, south edge
     - 1.0 ns
     - top core logic, every lane, the switch's read side
   * - ``hclk``
     - port ``hclk``, north edge
     - 2.5 ns
     - AHB-Lite slave, the switch's map write port. Asynchronous to ``clk``.
   * - ``sclk``
     - ``clk`` divided by 8 in the top, defined on the output of the sensor clock multiplexer
     - 8.0 ns
     - the sensor's ``clk`` pin only. In test mode the multiplexer passes ``clk``.

The top's tree drives each partition's clock pin ahead of the top's own registers by the partition's insertion delay,
so that the registers of every level have about the same mean arrival. The chip's tree must therefore deliver
``clk`` to the top's ``clk`` port alone, and the figures below count from that port.

.. list-table::
   :header-rows: 1
   :widths: 54 16 16 14

   * - Clock arrival
     - SS (ps)
     - FF (ps)
     - Run
   * - ``clk`` at the top's registers, mean (min to max)
     - 525.2 (494.9 to 676.1)
     - 316.9 (299.4 to 389.5)
     - r7
   * - ``clk`` at the clock pins of u_lane0, u_lane1, u_lane2, u_lane3, u_switch
     - 230.7, 253.4, 297.9, 243.7, 330.8
     - 159.6, 178.4, 215.7, 173.1, 223.9
     - r7
   * - their registers' mean against the top's registers' mean
     - -17.2, +5.4, +49.7, -4.2, -3.1
     - +10.5, +29.3, +66.5, +24.1, +28.8
     - r7
   * - spread of ``clk`` over the registers of every level
     - 203.6
     - 114.2
     - r7
   * - lane, its clock pin to its registers (timing view, min to max, with the view's mean)
     - 242.9 to 328.2 (279.6)
     - 159.0 to 214.5 (181.5)
     - r7
   * - switch, ``clk`` pin to its registers (timing view)
     - 164.9 to 243.2 (192.2)
     - 106.5 to 178.8 (131.2)
     - r7
   * - switch, ``hclk`` pin to its registers (timing view)
     - 50.1 to 57.0 (53.9)
     - 31.2 to 36.6 (34.3)
     - r7
   * - port registers, worst offset from their level's mean on ``clk`` (func), lane, switch, top
     - 28.0, 43.5, 6.9
     - 19.2, 42.7, 7.0
     - r7
   * - ``hclk`` at the top's registers, mean
     - 134.7
     - 76.3
     - r7
   * - ``sclk`` at the sensor's ``clk`` pin, early to late
     - 584.5 to 676.1
     - 339.4 to 389.5
     - r7

The arrivals at the top come from the flat timing of run r7 on sign-off's netlists and extraction of every level. The
flat timing counts the sensor's clock pin among the top's registers, and it is their latest. The partition rows are
the rising-edge clock tree paths of the partitions' timing views of run r7, with which the top was built, and the mean
clock arrival that each view carries beside its Liberty. The port register and ``hclk`` rows come from sign-off's
clock check of each level, which limits the port registers' offset to 50 ps, and the ``sclk`` row from the top's flat
timing. The top's own timing model of run r3 gives clock tree paths whose minimum exceeds its maximum (535.4 and 418.0
ps at SS), so the top's latency is taken from the table above and not from its model.

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the AHB-Lite domain, both active low. ``rst_n`` is asynchronous. It
passes a two-flop synchronizer in the top, and the functional SDC bounds its delay to the first synchronizer stage to
1 ns with no hold check. ``hresetn`` must be asserted and released synchronously to ``hclk``. It is timed as an
AHB-Lite input within the 1.1 ns budget, with hold. Every flop has a synchronous reset, so the clock of a domain must
run while its reset is held.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Event
     - Cycles after the reset pin rises
   * - top's own logic leaves reset
     - 2 cycles of the domain's clock
   * - partitions leave reset
     - 3 cycles, because each partition registers its reset once at its boundary
   * - AHB-Lite slave
     - serves a transfer in the first ``hclk`` cycle after ``hresetn`` rises, since it takes ``hresetn`` directly
   * - core_ready (STATUS bit 0)
     - 16 ``clk`` cycles after the core half of the bridge has left reset

No order between the two resets is required. The Interface document, section Resets, gives what a reset of either
domain alone does, and the bench tests each reset alone in mid-traffic. Software must wait for core_ready before it
accesses the core domain, because such accesses, map writes and swaps get an ERROR response until then. In test mode
each synchronizer passes its reset input through, so scan controls the resets.

Power
-----

The macro has one supply, VDD, at 0.63 V (SS), 0.70 V (TT) and 0.77 V (FF), and ground VSS. The top carries its grid
on M8 and M9, as 1.8 um straps at a 6 um pitch for each net with 1.2 um between the nets. Its supply pins are its M9
straps. The partitions' grids end in M6 supply pins, which the top joins by 0.544 um M7 straps at a 10 um pitch. The
sensor has an M7 strap over each of its supply pins, met through eight rows of cuts, and its own pair of M8 straps.

The grid is designed for flip-chip bumps of 16 um on a 40 um grid that starts 16 um from the top's west edge and
20 um from its south edge. VDD and VSS alternate in a checkerboard, the bump at column i and row j being VDD when i + j
is even. The pattern has 11 columns and 7 rows (39 VDD, 38 VSS), and it places a VSS bump 20 um below and a VDD bump
20 um above the sensor's centre. Each bump feeds every M9 strap of its net that lies wholly under its pad. The feed
points are listed in the top's sign-off power configuration, which ``make bump-sources`` writes from the grid.

The static drop limit of 2.5% per rail is shared between the levels, because a partition's drop adds to the top's
drop at its pins. Each partition may drop 0.5% from its M6 pins, and the top 2.0% from its bumps to any cell or
partition pin. The sensor's supply pins may see at most 1.0% from the bumps.

.. list-table::
   :header-rows: 1
   :widths: 32 16 18 22 12

   * - Load
     - Power (mW)
     - Current a rail (mA)
     - Source
     - Run
   * - lane, each of four
     - 91.7
     - 131
     - drop analysis estimate
     - r7
   * - switch
     - 57.0
     - 81
     - drop analysis estimate
     - r7
   * - top's cells and the sensor
     - 27.8
     - 40
     - drop analysis estimate
     - r7
   * - whole macro
     - 451.6
     - 645.2
     - drop analysis estimate
     - r7
   * - sensor
     - 1.2
     - 1.7
     - requirement
     -
   * - lane, bench workload
     - 55.3
     - 79
     - sign-off power
     - r7
   * - switch, bench workload
     - 28.5
     - 41
     - sign-off power
     - r7
   * - whole macro, bench workload
     - 266.1
     - 380
     - sign-off power
     - r7

The currents are the power divided by 0.70 V. The estimate counts 3 mW per 128x64 SRAM and 1 mW per 32x46 SRAM, as
the requirements set, plus report_power of the logic at TT with every input toggling 0.4 times a ``clk`` cycle.
Sign-off's figure for the whole macro counts each partition with the power of its own sign-off run and the sensor
with the 1.2 mW of its Liberty. Sign-off takes the SRAMs' and the sensor's power from their views, so its power and
drop figures are estimates too.

.. list-table::
   :header-rows: 1
   :widths: 34 14 30 10 12

   * - Static drop
     - Limit
     - Result
     - State
     - Run
   * - lane, worst rail
     - 0.5%
     - VDD 0.446% (3.12 mV), sign-off
     - met
     - r7
   * - switch, worst rail
     - 0.5%
     - VSS 0.350% (2.45 mV), sign-off
     - met
     - r7
   * - top, worst rail
     - 2.0%
     - VSS 1.72% (12.1 mV) at u_lane1, sign-off
     - met
     - r7
   * - top and lane added, each rail
     - 2.5%
     - VDD 2.00%, VSS 2.10%, sign-off
     - met
     - r7
   * - top, own drop analysis (estimate)
     - 2.0%
     - VDD 1.30%, VSS 1.36%
     - met
     - r7
   * - sensor's supply pins (estimate)
     - 1.0%
     - VDD 0.824%, VSS 0.604%
     - met
     - r7

The added row is the top's worst drop on each rail (VDD 1.56%, VSS 1.72%) plus the lane's own (VDD 0.446%, VSS
0.376%). The lane drops more than the switch on both rails, so the sum bounds the drop at any cell of the macro.

The own analysis (``make sensor-ir``) leaves the partitions' pins out and spreads each partition's power over the
vias on its M6 pins. Its figures over the top lie below sign-off's, whose worst point on each rail is at u_lane1,
where sign-off draws the partition's whole current from the middle of each supply pin (design plan, section Power
grid).

Port budgets
------------

Every port of the top and of the partitions is registered at the boundary. Port delays count from the mean clock
arrival at the registers of the level, so that the clock latency of the level does not take from the budget. The
top's budgets are the requirements'. A partition port takes 0.6 ns of the 1.0 ns cycle, and the top's station or
register the remaining 0.4 ns, except where the top adds wire to the requirements' budget.

.. list-table::
   :header-rows: 1
   :widths: 26 24 12 12 26

   * - Ports
     - Clock
     - func (ns)
     - shift (ns)
     - Derivation
   * - top: ``shim*``
     - ``clk``
     - 0.45
     - 3.0
     - requirement
   * - top: ``odu_mfs``, ``odu_valid``, ``odu_block``
     - ``clk``
     - 0.50
     - 3.0
     - requirement
   * - top: AHB-Lite, ``hresetn`` included, and ``irq``
     - ``hclk``
     - 1.10
     - 3.0
     - requirement
   * - top: scan ports
     - ``clk`` (chains 19, 21 ``hclk``)
     - 0.30 (0.75)
     - 3.0
     - 30% of the period
   * - top: ``rst_n``
     - asynchronous
     - 1.0 to the first stage
     - 3.0
     - see Resets
   * - lane: ``in0_*``, ``in1_*``
     - ``clk``
     - 0.70
     - 3.0
     - 0.45 at the top's port plus up to 0.25 of buffered wire over 340 um (lane 2's route)
   * - lane: every other port
     - ``clk``
     - 0.60
     - 3.0
     - the top's station takes 0.4
   * - switch: ``odu_mfs``, ``odu_valid``, ``odu_block``
     - ``clk``
     - 0.65
     - 3.0
     - 0.5 at the top's port plus the wire to the east edge
   * - switch: ``map_*``, ``hresetn``, ``scan_in[3]``, ``scan_out[3]``
     - ``hclk``
     - 1.50
     - 3.0
     - 60% of the 2.5 ns period, from the top's AHB-Lite slave
   * - switch: every other port
     - ``clk``
     - 0.60
     - 3.0
     - the top's station or register takes 0.4

Shift mode runs every clock at 10 ns and gives every port 30% of that period. Minimum delays are zero throughout.
Drivers are BUFx4 and loads 10 fF at every level. The derivation of the partition budgets is in the design plan,
section Budgets, which the hand-off carries.

Sign-off times each partition against its own budgets, and the top on the partitions' views. Flat timing reads the
netlists and extraction of every level together.

.. list-table::
   :header-rows: 1
   :widths: 14 16 44 12 14

   * - Level
     - Ports
     - Worst path at SS, func
     - Slack (ps)
     - Run
   * - lane
     - inputs
     - ``in0_block[96]`` to its input register
     - +7.1
     - r7
   * - lane
     - outputs
     - a calendar register to ``scan_out[1]``
     - +101.3
     - r7
   * - switch
     - inputs
     - ``rd_block[838]`` to its crossbar register
     - +5.4
     - r7
   * - switch
     - outputs
     - ``odu_block[154]``
     - +34.4
     - r7
   * - top
     - inputs
     - ``shim4_block[102]`` to u_lane2's pin ``in0_block[102]``
     - +26.0
     - r7
   * - top
     - outputs
     - u_switch's pin ``odu_block[154]`` to ``odu_block[154]``
     - +65.0
     - r7
   * - flat timing
     - top inputs
     - ``shim4_block[32]`` to its input register in u_lane2
     - -34.3
     - r7

Every port path meets its budget in sign-off. Flat timing misses lane 2's shim input ``shim4_block[32]`` by 34.3 ps
(see Open items). Its path runs through five BUFx12f repeaters (235 ps) and then a HB4xp67 hold delay cell of 188 ps
inside the lane, and the lane's tree clocks the input register 41.7 ps before the input's reference.

Scan
----

In scan test ``test_mode`` is high, ``scan_en`` selects shift, and every clock is driven at 10 ns. ``test_mode``
hands ``clk`` to the sensor clock and makes each reset synchronizer pass its reset input through. ``scan_en`` drives
the shift select of every scan flop and the test enable of every clock gate. No chain mixes clocks.

.. list-table::
   :header-rows: 1
   :widths: 24 22 16 24 14

   * - Chains
     - Level
     - Clock
     - Flops
     - Run
   * - 4L to 4L+3 (L = 0 to 3)
     - lane L
     - ``clk``
     - 1,877, 1,877, 1,877, 1,874
     - r7
   * - 16 to 18
     - switch
     - ``clk``
     - 1,312, 1,312, 1,310
     - r7
   * - 19
     - switch
     - ``hclk``
     - 20
     - r7
   * - 20
     - top
     - ``clk``
     - 2,206
     - r7
   * - 21
     - top
     - ``hclk``
     - 104
     - r7

Chain K runs from ``scan_in[K]`` to ``scan_out[K]``. The longest chain, 20, takes 2,206 shift cycles (22 us at
10 ns). The own scan shift simulation passed through every chain of sign-off's netlists in run r11, with 5,632 bits
checked at the top through the partitions' netlists and 1,024 bits on each partition's own netlist. It simulates the
kit's models with 10 ps from clock to output at each register and no other delay (run r11's record).

Sensor
------

The sensor is placed by the thermal plan beside the west edge of the switch, in region T1, centred at 40% of the top's
width and 60% of its height (175.824, 161.352 um), in orientation R0. Its pins lie on its south edge on M5.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Implementation
   * - no cells within 4 um
     - a 4 um halo and a placement blockage over the sensor and its halo, which also cut the rows
   * - no signal routing over it on M1 to M5
     - the sensor's abstract obstructs M1 to M4 wholly and M5 everywhere but a window round each pin, open to the
       south edge: 0.060 um to each side of a signal pin's centre and 0.1 um above its end (0.4 um from the edge),
       0.060 um beyond a supply pin's sides and 0.1 um above its end (1.3 um), so that only the pin's own track
       fits. The top adds routing obstructions on M1 to M5 above 1.4 um.
   * - supply
     - an M7 strap over each supply pin and a pair of M8 straps, VDD over the pin row and VSS 1 um above it
   * - interface timing
     - the inputs change on the falling edge of ``sclk`` (setup multicycle 4, hold 7 ``clk`` cycles), and code and
       done are sampled three ``clk`` cycles after the rising edge (setup multicycle 3, hold 2)

In run r7 the sensor's own 17 signal nets run on M5 from its south edge to their pins, by a query of the top's final
DEF. Six other nets of the top, five of them in read station 0, also run M5 wire 0.11 to 1.26 um into the open band
along the south edge and go up to M6 there. The requirements allow no signal routing over the sensor on M1 to M5, so
these wires stand under Open items. The chip's routing above the macro must keep the sensor clear on M1 to M5 too,
which the top's abstract ensures, since it obstructs every layer.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Sensor interface in flat timing
     - Limit
     - SS, worst slack (ps)
     - FF, worst slack (ps)
     - Run
   * - setup from the sensor
     - 0
     - +530.1
     - +644.1
     - r7
   * - hold from the sensor
     - 0
     - +1,931.5
     - +1,866.8
     - r7
   * - setup to the sensor
     - 0
     - +3,510.6
     - +3,583.1
     - r7
   * - hold to the sensor
     - 0
     - +3,805.2
     - +3,857.4
     - r7

The interface is met at both corners in run r7.

The project writes the sensor's views from the requirements' figures, and the analog team's views will replace them.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - Written from
     - Replaced by the analog team with
   * - ``fom_tvsensor.lef``
     - flow/sensor_views.tcl, with the outline of 24 x 18 um, 17 signal pins and VDD and VSS on M5 at the south
       edge, and the obstructions above
     - the drawn pins and obstructions. Pins must stay on M5 within the south band of 1.4 um, or the top's routing
       obstruction changes with them, and the abstract's M5 obstruction must leave each pin a window to the south
       edge.
   * - ``fom_tvsensor_SS.lib``, ``_TT``, ``_FF``
     - flow/sensor_views.tcl, with setup 300 ps and hold 100 ps on ``en``, ``start`` and ``sel`` to the rising
       ``clk``, ``code`` and ``done`` 2.0 ns after it, and 1.2 mW as leakage. The figures are equal at every corner.
       The input capacitance (0.6 fF) and output transition (40 ps) are the project's assumptions.
     - characterized tables at each corner, with pin capacitances and power
   * - ``fom_tvsensor.sv``
     - the testbench's behavioural model, which converts in a set number of ``sclk`` cycles, holds an invalid code
       until 2.0 ns after the edge and reports setup and hold violations of its inputs
     - the analog team's behavioural model
   * - layout and LVS netlist
     - no view. The cell is empty in the top's GDS and a black box in LVS.
     - the drawn layout and its netlist

The top's SDC derates the sensor's arcs by 10% each way, because its figures are typical only.

Open items
----------

These items stand after run r12, release 1.2 (run r12's record), with those that run r16 adds. The RTL has changed
since release 1.2, and the layout and sign-off of the current RTL are open.

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - Item
     - Figure
     - Run
   * - DRC sample
     - sign-off's deck reads a sample of a large level's 10 um windows a run: 36 of the lane's 168 and of the
       switch's 100, 238 of the top's 1,188. Release 1.2's top GDS broke M6.W.2 at the sensor's two supply pins,
       outside its run's sample; the grid now meets each pin through eight rows of cuts (600 nm of M6), and the
       top's final GDS of that grid has not been through sign-off
     - r12, r16
   * - gaps at short edges
     - the deck drops gaps between a short edge and a long one on M2, M3, M8 and M9. ``make short-edge-gaps``
       measures them over each level's whole GDS: none under its rule at the lane and the switch; the top not yet
       measured
     - r16
   * - move rule limit
     - the page check refuses a page that reads a slot more than two output cycles earlier than the running page
       (PAGE_STATUS bit 7) at every depth. The limit awaits the customer's agreement (design review, case S24).
     - bench, test=workload
   * - hand-off views
     - release 1.2's views, written by ``make handoff`` from run r12's final databases and each read back
       (runs/r12/handoff_readback.txt)
     - r12
   * - SRAM layout
     - the kit's fakeregfile SRAMs have no layout, so their cells are empty in every GDS
     -
   * - parasitic corners
     - the kit's extraction rules hold one corner, so the SPEF is the same at SS, TT and FF
     -
   * - capture mode
     - no SDC constrains scan capture. Shift and functional modes only.
     -

Run r9 closed slew at FF at both partitions (lane 0.3035 ns, switch 0.317 ns at worst), the top's M6 shorts at lane
1's east edge (0 routing violations after 38 iterations) and the M5 wires over the sensor (make sensor-routing: 0
shapes outside the pins' windows on the final top).

Run r12 is one ``make signoff`` from an empty build folder on commit 81da344 (release 1.2). Every level ends SIGNOFF
PASS and every own check passes in that one run, with the figures of run r11 (run r12's record).

Run r11 is one ``make signoff`` from an empty build folder, with the top's sign-off made again after a stale pending
row was removed. It closed flat timing at SS (setup +6.8 ps, hold +6.6 ps), the top's hold (+5.1 ps at SS, +5.7 ps
at FF) and the top's scan flush (run r11's record). In its flat timing lane 2's registers sit +95.8 ps after the
top's registers' mean at SS and +94.4 ps at FF, and lanes 0, 1 and 3 and the switch -21.3 to +1.5 ps at SS.

Run r10 is one ``make signoff`` from an empty build folder. It closed run r9's flat setup miss at lane 2's shim
inputs (-39.3 ps, now +8.2 ps at worst) by clocking lane 2's registers 80 ps after the top's, which the clock table
above does not show yet: in run r10's flat timing lane 2's registers sit +111.0 ps after the top's registers' mean at
SS (clock pin at 353.9 ps) and +100.1 ps at FF (247.7 ps), and lanes 0, 1 and 3 and the switch -9.4 to +7.8 ps at SS.
