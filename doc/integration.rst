Paikauhale-PAC integration notes
================================

Paikauhale-PAC is delivered as one hard macro for each of the eight geometry clusters. The die is
219.078 x 136.890 um (29,990 um2), derived again for release 1.1, with vertex, slot and attribute inputs on
the west edge, setup and attribute outputs on the east edge, clocks, resets and the register ring
on the north edge and the scan ports on the south edge. Signals use M1 to M7, and the power pins
are on M9. The floorplan and clocking document derives the outline and the plan figures, and the
interface document states what is seen at each port. Figures measured on the layout name their
run. Run G11b is pac's current layout, shipped in release 1.6: the design whose clipper takes
polygon buffer entries by the buffer rule in age order at one lane too (the specification,
section Buffer rule and overlap), synthesized and placed again on release 1.1's outline, pin
order and macro placement, with release 1.3's spare cell clusters (``runs/clip_draws.rst``). Its
whole sign-off (``signoff run signoff/pac.toml --record``) passed with 28 checks, and pac's
figures below come from it unless another run is named. Release 1.5 shipped layout G10c,
releases 1.3 and 1.4 layout G8, releases 1.1 and 1.2 layout G7, and release 1.0 layout F9
(commit ``904aeb4``), whose die was 222.534 x 139.050 um. Release 1.1 changed the die, the pin
positions and the views, and kept the pin order, the port budgets and the mean clock arrival.
Every layout since keeps the die, the pins, the port budgets and the balance point, so a chip
built for release 1.1 or later takes G11b's views, provided that it meets the clock window in
section Clocks, which is narrower on G11b than on G10c.

Hand-off views
--------------

``make`` builds every view from the repository into ``build/pac/views/`` (see the README), and
``make signoff`` checks them. Routed databases, GDS, netlists and parasitics are build products
and are not kept in the repository. The pin order and the clock report are kept.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - View
     - File
     - Corner and mode
   * - GDS
     - ``pac.gds``
     - The routed block. The kit's register files have no layout, so the GDS holds them as
       empty cells at their places.
   * - LEF
     - ``pac.lef``
     - Outline, signal pins on M4 to M7, ``VDD`` and ``VSS`` pins on M9, obstructions on M1 to
       M8 over the whole outline. No corner or mode.
   * - Liberty
     - ``pac_SS.lib``, ``pac_TT.lib``, ``pac_FF.lib``
     - One file a corner, SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each
       written in a session with only that corner loaded, in mode ``func``, without a driving
       cell on the clock ports
   * - Netlist
     - ``pac.v``
     - The routed, scan-stitched Verilog netlist, without tap and filler cells
   * - SPEF
     - ``pac.spef``
     - Parasitics of the routed block. The kit has one set of extraction rules, so the one
       extraction serves every corner. Read it once for each corner.
   * - SDC
     - ``pac_func_SS.sdc`` to ``pac_shift_FF.sdc``
     - The constraints of mode ``func`` and mode ``shift`` at SS, TT and FF, resolved on the
       routed block with that corner's views and parasitics, so that the port delays count from
       the register that sign-off takes at that corner
   * - Pin order
     - ``flow/pac_pin_order.tsv`` (source), ``pac.pins`` (built)
     - Every signal pin with its interface, edge, order, layer and position
   * - Clock report
     - ``doc/clock_report.txt``
     - Latency of each macro shape and flop group at SS, TT and FF, mode ``func``

Section Checks of the views says how each view was checked and what the views cannot show.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 62 10 18

   * - Edge
     - Pins, in order
     - Count
     - Layers
   * - West
     - ``slot_valid``, ``slot_ready``, ``slot_data[31:0]``, ``attr_in_data[319:0]``,
       ``vtx_valid``, ``vtx_ready``, ``vtx_data[287:0]``, north to south
     - 644
     - M4 and M6, attribute bus M6
   * - East
     - ``attr_out_data[319:0]``, ``setup_valid``, ``setup_ready``, ``setup_data[223:0]``,
       north to south
     - 546
     - M4 and M6, attribute bus M6
   * - North
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data[47:0]``, ``ring_out_valid``, ``ring_out_data[47:0]``, west to east
     - 102
     - M5 and M7
   * - South
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``, west to east
     - 33
     - M5 and M7

Buses run from their highest bit to bit 0 in the listed direction. Bit i of ``attr_in_data`` and
bit i of ``attr_out_data`` stand at the same height, so the attribute bus of shader export lines
up with the block on both sides. The floorplan and clocking document, section Pins, gives the
span of each group.

Pin order file
~~~~~~~~~~~~~~

``flow/pac_pin_order.tsv`` is the block's pin order and the one source of the pin placement. It
holds one line for each of the 1,325 signal pins, with the fields separated by tabs. Lines that
begin with ``#`` are comments. Each edge is listed from its start, which is the north end of the
west and east edges and the west end of the north and south edges, in the order west, east,
north, south. The flow writes the placed pins to ``build/pac/views/pac.pins`` in the same
fields without the interface, and ``make -f flow.mk check-pins`` compares that list and the
LEF's pin shapes with the pin order file (same pins, edges, order, directions and layers, and
positions within 0.5 nm).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Field
     - Contents
   * - ``interface``
     - ``vertex_link``, ``slot_stream``, ``attribute_bus_in``, ``attribute_bus_out``,
       ``setup_link``, ``ring``, ``clock_reset`` or ``scan``
   * - ``edge``
     - ``west``, ``east``, ``north`` or ``south``
   * - ``order``
     - Position on the edge, counted from 1 at the edge's start
   * - ``pin``
     - Port name, with the bit in brackets for a bus (``attr_in_data[319]``)
   * - ``direction``
     - ``input`` or ``output``
   * - ``layer``
     - Pin layer, M4 or M6 on the west and east edges, M5 or M7 on the north and south edges
   * - ``x_um``, ``y_um``
     - Center of the pin shape in die coordinates, in um with three decimals

A pin's center lies 0.035 to 0.042 um inside the die edge, half the depth of its shape. The
clock pin, for example, has the fields ``north``, ``1``, ``clk``, ``input``, ``M5``, ``105.804``
and ``136.848``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Insertion delay inside the block
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - at most 350 ps
   * - ``ring_clk``
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - 10 ns, one tester clock with ``clk``
     - matched to the core tree's within 80 ps

Every port delay counts from the mean clock arrival at the block's registers, which is the clock
pin's arrival plus the block's insertion delay. The attribute bus, the vertex link, the slot
stream and the setup link assume that this mean arrival and the mean arrival at the neighbor's
registers coincide. Balance the chip's clock so that they do. A difference between the two comes
off the setup budget on one side of a link and off the hold margin on the other. The Liberty views
include the insertion delay in their arcs from ``clk``.

.. list-table:: Insertion delay of run G11b, from the ``clk`` and ``ring_clk`` pins
   :header-rows: 1

   * - Corner
     - ``clk`` mean at the flops
     - ``clk`` latest late arrival
     - Skew over flops and macro clock pins
     - ``ring_clk`` mean at the flops
   * - SS
     - 261.5 ps
     - 302.6 ps
     - 45.4 ps
     - 264.3 ps
   * - TT
     - 196.4 ps
     - 230.6 ps
     - 34.7 ps
     - 196.2 ps
   * - FF
     - 159.9 ps
     - 190.7 ps
     - 31.1 ps
     - 156.9 ps

Balance the chip's clock to release 1.0's mean ``clk`` arrival at the block's flops: 261.2 ps at
SS, 193.9 ps at TT and 156.1 ps at FF after the ``clk`` pin. Every layout since holds its mean
within 5 ps of those figures, and the clock report checks it (+0.3, +2.5 and +3.8 ps in run
G11b), so a chip balanced for release 1.0 needs no change of its tree. Note that G11b's mean at
FF lies only 1.2 ps inside that limit.

The table comes from the Paikauhale-PAC clock report, sections "corner slow", "corner typical"
and "corner fast", which also give every macro shape (``rclk`` and ``wclk`` apart) and every flop
group, against the insertion limit of 350 ps and the skew limit of 80 ps. The report reads the
flow's own extraction, and sign-off's clocks check of the same layout agrees with its mean
arrivals within 1.3 ps (260.3, 195.7 and 159.6 ps for ``clk`` at SS, TT and FF in run G11b).

The window below is what sign-off's port slacks of run G11b leave for a difference between the
block's mean arrival and its neighbor's, after the specification's uncertainty of 35 ps (setup)
and 8 ps (hold). A block clock later than the neighbor's eats the input hold and output setup
slack, and an earlier one the input setup and output hold slack. ``make -f flow.mk port-window``
prints it from sign-off's tables.

.. list-table:: Clock window at the block's registers, run G11b, worst of SS, TT and FF
   :header-rows: 1

   * - Interface
     - Input setup
     - Input hold
     - Output setup
     - Output hold
     - Block clock may be later by
     - Block clock may be earlier by
   * - Vertex link
     - 81.6 ps
     - 15.6 ps
     - 366.7 ps
     - 50.4 ps
     - 15.6 ps
     - 50.4 ps
   * - Slot stream
     - 217.1 ps
     - 17.7 ps
     - 506.4 ps
     - 38.5 ps
     - 17.7 ps
     - 38.5 ps
   * - Setup link
     - 120.9 ps
     - 35.5 ps
     - 510.0 ps
     - 39.4 ps
     - 35.5 ps
     - 39.4 ps
   * - Attribute bus
     - 339.8 ps
     - 12.3 ps
     - 415.0 ps
     - 47.1 ps
     - 12.3 ps
     - 47.1 ps
   * - Ring (``ring_clk``)
     - 1,102.2 ps
     - 18.3 ps
     - 2,800.0 ps
     - 35.8 ps
     - 18.3 ps
     - 35.8 ps

So the neighbors' registers must see their mean ``clk`` arrival no more than 12.3 ps before and
no more than 38.5 ps after the block's mean (261.5 ps after the ``clk`` pin at SS, 159.9 ps at
FF), and the ring's neighbors within 18.3 ps before and 35.8 ps after the block's ``ring_clk``
mean. The window is narrow on the early side because an input register of the block meets hold
against a neighbor that sends at its earliest (a minimum delay of zero). The early side is the
attribute bus's input hold at FF, and the late side the slot stream's output hold at FF. A
neighbor clocked exactly at the balance point at FF lies 3.8 ps before the block's mean there,
which leaves 8.5 ps of the early side.

G11b's window is narrower than G10c's, which was 16.5 ps before and 39.5 ps after the mean on
``clk`` and 19.9 and 33.5 ps on the ring. On ``clk`` it has lost 4.2 ps on the early side and
1.0 ps on the late side, and on the ring 1.6 ps on the early side. A chip that placed its
neighbors within G10c's window must check them against the figures above.

The block's input-port registers are clocked before its mean arrival (on ``clk`` 12.0 ps or more
before at SS and 6.3 ps or more at FF, on ``ring_clk`` 13.9 and 5.2 ps, in run G11b), so a
neighbor that sends data at the earliest meets hold without help from the chip. The stage 2
registers of the attribute bus are clocked after the mean (3.1 to 8.9 ps at SS). The registers
that drive ``setup_valid``, ``setup_data``, ``vtx_ready``, ``slot_ready`` and the ring outputs
also capture an input, so they are clocked with the input registers.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface (mode ``func``)
     - Input delay max
     - Output delay max
     - Minimum delay
   * - Vertex link ``vtx_*``
     - 640 ps
     - 640 ps
     - 0
   * - Slot stream ``slot_*``
     - 530 ps
     - 530 ps
     - 0
   * - Setup link ``setup_*``
     - 470 ps
     - 470 ps
     - 0
   * - Attribute bus ``attr_*``
     - 590 ps
     - 590 ps
     - 0
   * - Ring ``ring_in_*``, ``ring_out_*``
     - 2.0 ns, from ``ring_clk``
     - 2.0 ns, from ``ring_clk``
     - 0
   * - Every port in mode ``shift``
     - 4.0 ns
     - 4.0 ns
     - 0

A link's delay applies to every port of that link, ready included. Inputs are driven by
``BUFx2_ASAP7_75t_L`` and outputs drive 5 fF.

Attribute bus
~~~~~~~~~~~~~

The bus crosses the block in exactly two ``clk`` cycles, through stage 1 at the west edge and
stage 2 at the east edge, with no reset and no enable. Each side of the block has one cycle
split between the neighbor and the block.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Segment
     - Outside the block
     - Inside the block
   * - ``attr_in_data``
     - Shader export's register, its output path and the chip wire to the pin take at most 590 ps
       and at least 0 from the mean arrival.
     - The rest of the cycle, for an input buffer and stage 1
   * - Stage 1 to stage 2
     - None
     - One cycle for the wire across the block, with the repeaters that the flow's repair gives
   * - ``attr_out_data``
     - The chip wire from the pin, the consumer's input path and its setup take at most 590 ps
       from the mean arrival.
     - The rest of the cycle, for stage 2 and an output buffer

The floorplan and clocking document, section Timing budget, shows the arithmetic and the room
left in each segment.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and asynchronous. Each enters a
two-stage synchronizer in its own domain, and the block bounds the path from either pin to the
synchronizers to one ``clk`` period, so the chip need not time their release against either
clock. Hold each reset low for at least 40 ns (8 ``ring_clk`` cycles), alone or together, with
both clocks running, as the interface document states in its section Resets, which also says
what each reset does at the ports. The two resets need no order: either may be asserted or
released first, or both together, and a reset of one domain alone returns that domain's half
of each handshake to idle while the other recovers. At power-up, assert both for the 40 ns. The specification, section Resets, derives that length. While a domain is in reset its
ports accept nothing. The attribute pass-through keeps running through either reset.

Register ring
-------------

The block is one node of the register ring. ``ring_in_valid`` and ``ring_in_data`` come from the
previous node and ``ring_out_valid`` and ``ring_out_data`` go to the next, registered, one
``ring_clk`` cycle later. Every packet leaves one cycle after it arrives, in the order of arrival, and a
write or read addressed to this node (hop count zero) leaves as a response in its own place. So
the host sees the responses in the order of its requests, each one ``ring_clk`` cycle a node
later. A node takes a packet whose hop count is zero and forwards any other
with the count decremented, so the host addresses this block by its position on the ring. The
interface document, section Register ring, gives the packet format and the registers.

Scan
----

Full scan uses 16 chains balanced within one flop, with mux-D scan flops. In mode ``shift``,
``scan_en`` is held at 1 and ``clk`` and ``ring_clk`` are driven from one 10 ns tester clock. In
mode ``func``, ``scan_en`` is held at 0. A chain that changes clock passes a lockup latch, which
adds no shift cycle.

Sign-off times mode ``shift`` with both clocks as one tester clock. The scan paths between the
two clocks pass a lockup latch, and their smallest setup or hold slack in run G7 was 4.83 ns
(``scan_lockup_13_1`` to ``u_regs.hold_count[32]``, setup at SS), so ``clk`` and ``ring_clk``
may arrive at the block's pins up to 4.8 ns apart in either direction while you shift. The
capture paths between the two clocks meet hold at the same tester edge with as little as 29 ps in
run G7 (``u_regs.event_count[32]`` to ``u_regs.hold_count[32]``, FF), so in a capture cycle the two
clocks must arrive together within the chip's own skew.

``scan_en`` is held at 0 in mode ``func``. In mode ``shift`` it is timed like every other port,
with an input delay of at most 4.0 ns and at least 0 from the mean clock arrival, to each of the
16,766 scan flops of run G11b (16,502 registers and 264 spares) and 129 clock gate test enables
through its buffer tree. In run G7 its setup slack was at least 4.99 ns at SS and its hold slack
at least 55 ps at FF (``u_classifier.held_third[214]``). These paths were not measured apart on
run G11b, where sign-off's mode ``shift`` passed with setup slack of 1,099.4 ps and hold slack of
10.5 ps over all paths. So ``scan_en`` may change from the mean clock arrival up to
4.0 ns after it, in any tester cycle, with both clocks running.

Each ``scan_out`` is the AND of its chain's last flop and ``scan_en``. Most chains end on data
registers that no reset clears, so the gate keeps every ``scan_out`` at 0 in mode ``func``, also
straight after reset, and passes the chain in mode ``shift``. Do not use ``scan_out`` for
anything while ``scan_en`` is low.

The kit's scan flops have only an inverted output, so each flop inverts, and a chain of an odd
length returns its pattern inverted. The chain lengths follow from the flop count, so they stay
the same when the block is placed again, while the lockup latches follow the placement.

.. list-table:: Chains in run G11b, spare flops included
   :header-rows: 1

   * - Chains
     - Flops
     - Data at ``scan_out``
     - Lockup latches
   * - 0, 1
     - 1,047 each
     - Inverted
     - None
   * - 2 to 7
     - 1,048 each
     - Not inverted
     - None
   * - 8 to 13
     - 1,048 each
     - Not inverted
     - Two each
   * - 14, 15
     - 1,048 each
     - Not inverted
     - None

A pattern takes 1,048 shift cycles to fill every chain. The 264 spare flops are on the chains
like any other, so a metal-only change that uses one changes no chain. The order of the flops in each chain is
written with the layout (``build/pac/scan_chains.txt``).

Metal-only changes
------------------

Layout G11b can take a late logic fix in metal and vias alone. Its base layers hold 65 clusters of
spare cells (1,760 spare cells with the four spare ``ring_clk`` flops, 1.89% of the cell area; the
floorplan and clocking document, section Spare cells, gives the mix and the pattern), and every
standard cell lies within 20 um of a full cluster (19.22 um at most in run G11b). Spare gate
inputs are tied to their cluster's TIELO and their outputs are open. The spare flops are leaves of
the clock tree, with their scan enable on ``scan_en`` and their scan input on a chain, so a fix
that uses one changes neither the tree nor the chains.

A fix is made as an ECO on the frozen layout's database, and its RTL and test changes are patches
in ``eco/`` that the ECO flow (``flow/eco.mk``) applies to a copy. The ECO's definition names the registers and the
next-state logic to rebuild, and ``flow/eco_plan.tcl`` maps that logic onto the free spares
nearest its loads, with a spare buffer where an existing net must be tapped. A spare gate cannot
be buffered once the base layers are held, so the plan refuses a path with less than 300 ps of
setup slack at SS on the base. The changed nets are then routed in a scratch session in which
every other net, the clock nets included, is held as it is, and their wiring is spliced into the
patched DEF. Old logic stays in place, disconnected from its loads.

A metal stepping made so changes wires on M2 to M5 and the vias V1 to V4 (ECO A's changed nets
have wiring on those layers alone). Layers M6 to M9 with the vias V5 to V9, every cell and its
place, the pins, the clock tree and the chains stay as they are, and the ECO's own sign-off
configuration holds each of them against the base's final DEF. A stepping therefore needs new
masks for M2 to M5 and V1 to V4, and for M1 only where a fix draws there.

Software tells a stepping from the base by reading the ID register at ring address 0x005 (the
interface document, section Registers). Bits 31:16 read the block code 0x50AC and bits 15:8 the
major revision, 1. Bits 3:0 read the metal revision, 0 on G11b. Each bit is a net that a TIELO
drives, with a TIEHI placed beside it, and a stepping sets the bit by moving the net to the TIEHI
with a short M2 wire and its V1 vias (0.32 um of M2 for bit 0 in ECO A). Note that G11b reads the
same major revision as G10c and G8, so the register does not tell G11b's clipper, which takes
buffer entries by the rule in age order, from G10c's, nor its counters 0, 1, 7 and 8, which count
link transfers, from G8's.

ECO A was a rehearsal on layout G8. It sets the metal revision to 1 and rebuilds one register of
clip lane 0 on spare cells with the same function, and it was never shipped (``runs/eco_a.rst``).
Its frozen start is G8's final DEF, which the current RTL no longer builds, so the Makefile no
longer includes its flow. Its scripts, patches and sign-off configuration stay in the tree and
run at commit ``4d7372c``. No ECO has been made on G11b.

Power
-----

``VDD`` and ``VSS`` are M9 straps 1.6 um wide, one of each every 10.8 um, across the full height of
the block. Connect to them from the chip's M9 straps on the same tracks or from above. Nothing of
the chip's may run on M1 to M8 over the block.

The static drop limit of 2% a rail covers the chip and the block together. The plan gave the block
0.5% (3.5 mV at 0.70 V) from its M9 pins to its cells and left 1.5% (10.5 mV) to the chip, from
the bumps to the block's pins. The block measured 4.06 mV, 0.58% (run G11b, at 68.6 mW of workload
power, 42.3 mW of it in the register files). That is 0.08 points over its share and within release
1.0's 0.59%. Keep the chip's own drop within 1.40% (9.8 mV), as for release 1.0, so that the two
together stay within 2%. The floorplan and clocking document, section Power grid, gives the reason
and the estimate. Each register file counts 2 mW.

Checks of the views
-------------------

``make check-views`` uses the hand-off views as you will at the chip and compares the results
with sign-off's for the same layout. It reads the views in ``build/pac/views/`` and the tables
of the last whole sign-off run in ``build/signoff/pac/``, so run it after ``make signoff``
(``VIEW_DIR`` and ``VIEW_SIGNOFF_DIR`` name other folders). Times must agree within 5 ps and pin
shapes within 0.005 um. Use ``make -k check-views`` to see all three checks when one fails. The
figures below are those of layout G11b's views (``build/pac/views/``) against its whole sign-off,
with the checks as they judge each link pin at its worse edge, and all three checks pass.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - What it checks
   * - ``check-views-top``
     - The LEF and the SS and FF Liberty in a small top with a neighbor register and a
       ``BUFx2_ASAP7_75t_L`` driver on every link pin, timed with the specification's
       uncertainty and the chip's 5% derate on cell delays. The setup margins at SS must meet
       every budget, and the hold margins at SS and FF must agree with the netlist view and with
       sign-off, for each interface and for each link pin.
   * - ``check-views-reload``
     - The netlist, the SPEF and each corner's SDC timed again at SS and FF in both modes, one
       corner a session, against sign-off's worst setup, hold, output setup and output hold slack
   * - ``check-views-gds``
     - The top cell, outline, pin shapes and labels of the GDS against the LEF

To see a check fail, give it a faulty copy of a view through ``VIEW_LIBERTY_SS``,
``VIEW_FUNC_SDC``, ``VIEW_LEF`` or ``VIEW_GDS``. ``tests/views/faulty_view.py`` writes a copy
with one setup arc shifted, one output's clock-to-output delay shifted on one edge, a clock period
changed, a pin moved or a label moved.

The top model check takes each link pin's worse edge. An output's margin comes from its block
pin arrival, and the worst slack at the neighbor register can fall on the other edge, because the
register's setup and hold times differ by edge; comparing that edge with sign-off, whose output
figure is the worse edge, once made the model look up to 7.5 ps better than sign-off at pac2's
east-edge outputs.

A setup margin is the part of the period that the interface's budget and the block leave over,
and a hold margin is the hold slack with a minimum external delay of zero. The model is the
Liberty and LEF in the top, and the netlist view is the netlist with its SPEF.

.. list-table:: Port margins of layout G11b, in ps: setup at SS as model / netlist view, hold as model / netlist view / sign-off
   :header-rows: 1

   * - Interface
     - Budget
     - Setup, input
     - Setup, output
     - Hold SS, input
     - Hold SS, output
     - Hold FF, input
     - Hold FF, output
   * - Vertex link
     - 640
     - 81.3 / 81.6
     - 365.4 / 366.7
     - 44.5 / 47.2 / 47.2
     - 107.7 / 107.1 / 107.1
     - 13.6 / 15.6 / 15.6
     - 50.8 / 50.4 / 50.4
   * - Slot stream
     - 530
     - 203.9 / 204.4
     - 505.1 / 506.4
     - 45.7 / 46.2 / 46.2
     - 82.4 / 81.8 / 81.8
     - 17.5 / 17.7 / 17.7
     - 39.0 / 38.5 / 38.5
   * - Setup link
     - 470
     - 119.8 / 120.9
     - 508.4 / 510.0
     - 88.3 / 88.8 / 88.8
     - 78.1 / 77.5 / 77.5
     - 35.3 / 35.5 / 35.5
     - 39.9 / 39.3 / 39.4
   * - Attribute bus
     - 590
     - 339.4 / 339.8
     - 413.8 / 415.0
     - 42.6 / 42.9 / 42.9
     - 91.3 / 90.8 / 90.8
     - 12.0 / 12.3 / 12.3
     - 47.7 / 47.0 / 47.1
   * - Ring
     - 2,000
     - 1,907.7 / 1,908.2
     - 2,798.7 / 2,800.0
     - 48.0 / 48.3 / 48.3
     - 73.2 / 72.5 / 72.5
     - 18.1 / 18.3 / 18.3
     - 36.2 / 35.8 / 35.8

The model and the netlist view are at most 2.7 ps apart (the vertex link's input hold at SS, where
the model's worst pin is ``vtx_data[105]`` and the netlist view's ``vtx_valid``), and no link
pin's margin in the model lies more than 2.1 ps above sign-off's own figure for that port.

.. list-table:: Worst slack timed again on the views, layout G11b, in ps, as views / sign-off
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Output setup
     - Output hold
   * - ``func``
     - SS
     - 41.1 / 41.1
     - 33.0 / 33.0
     - 366.7 / 366.7
     - 72.5 / 72.5
   * - ``func``
     - FF
     - 279.9 / 279.9
     - 10.5 / 10.5
     - 433.9 / 433.9
     - 35.8 / 35.8
   * - ``shift``
     - SS
     - 1,099.4 / 1,099.4
     - 33.0 / 33.0
     - 1,294.1 / 1,294.1
     - 72.5 / 72.5
   * - ``shift``
     - FF
     - 1,138.4 / 1,138.4
     - 10.5 / 10.5
     - 1,622.0 / 1,622.0
     - 35.8 / 35.8

The views give sign-off's figures in both modes. In release 1.0 the shift SDC counted its port
delays from another register than sign-off's, because ``scan_en`` was held at 1 there and the
kit's clock gates stop the clock under their ``when`` condition. Release 1.1 times ``scan_en``
instead, and that difference is gone. The GDS has the one top cell ``pac`` and the LEF's
outline (219.078 x 136.890 um), and each of the 1,327 LEF pins (the signal pins, ``VDD`` and
``VSS``) has its label on one of its own shapes.

Note these points when you time with the views:

* Derate the block's delay arcs as you derate every cell of the chip
  (``set_timing_derate -early 0.95 -cell_delay``, ``set_timing_derate -late 1.05 -cell_delay``),
  and leave its check arcs alone. The clock-to-output arcs carry no derate of their own, while
  the setup and hold arcs already hold the block's own derated clock paths. Without the derate,
  every output margin of the model was 18 to 19 ps better than the netlist view's at SS.
* Propagate the clocks at the top. The Liberty carries the block's own clock tree path (on
  ``clk`` at SS, about 275 ps late and 220 ps early in run G11b), and with ideal clocks the timer
  moves the block's clock edge back by that much, which takes the insertion delay out of every
  arc.
* The Liberty views are of mode ``func`` only. Time mode ``shift`` with the netlist, the SPEF and
  the shift SDC of the corner.
* With the kit's sequential Liberty, OpenSTA finds no path to a register behind a clock gate
  whose test enable is held at 1, because of the gates' ``when`` condition. The shift SDC does
  not hold ``scan_en``, but if you hold it in your own constraints, time with copies without that
  condition on the clock gates, as sign-off and ``check-views-reload`` do.

The register files have a typical-only view, which the block's constraints derate by 10% at
every corner in place of 5%. The Liberty views inherit that derate in every arc whose path passes
a register file, and no view can show how the register files behave at SS or FF. Those arcs are
estimates until a characterized view of the register files exists. The views carry no noise or
electromigration information and no power beyond the cells' own Liberty power.

The two-lane derivative pac2
----------------------------

``pac2`` is a second macro with pac's function, ports, pin edges, clocks, modes, port budgets and
ring protocol, two clip lanes and a polygon buffer of two banks (the specification, section
Derivative pac2). Its figures come from layout P8 of commit ``e0647e6``
(``runs/layout_g10_p8.rst``): the design in which event counters 0, 1, 7 and 8 count the link
transfers at the port units, synthesized and placed again with P5's grid, placement aim and clock
trunk, and a trim room of 28 ps. Its whole sign-off (``signoff run -j 10 signoff/pac2.toml
--record``) passed 27 checks and failed one, mutants, with 25 of 30 caught where 26 are needed.
That check judges the testbench, not the layout. The testbench has since caught the new survivor,
and the release run's whole sign-off of P8 passed with 28 checks and 26 of 30 mutants caught
(``runs/release_1_5.rst``). The layout and every timing, power and drop figure below are P8's. Release 1.4 shipped layout P3 (``runs/pac2_closure.rst``), and P5
(``runs/pac2_grid_trunk.rst``) placed the same netlist again. P8 keeps their pins and outline. As
on pac, the ID register reads the same revision on P8 as on P5, so it does not tell P8's
counters 0, 1, 7 and 8 from P5's. Everything above holds for pac2 except what this section lists.

.. list-table:: What differs from pac
   :header-rows: 1
   :widths: 30 70

   * - Item
     - pac2
   * - Die
     - 262.278 x 163.890 um, 28 register files, 102,859 synthesized and 130,615 placed cells
       (run P8)
   * - Block code in the ID register (ring address 0x005)
     - 0x50A2
   * - Views
     - ``build/pac2/views/``: ``pac2.gds``, ``pac2.lef``, ``pac2_SS.lib``, ``pac2_TT.lib``,
       ``pac2_FF.lib``, ``pac2.v``, ``pac2.spef``, ``pac2_func_SS.sdc`` to ``pac2_shift_FF.sdc``,
       ``pac2.pins``, made by ``make pac2-handoff`` as for pac, each corner's Liberty in a session
       of its own
   * - Pin order
     - ``flow/pac2_pin_order.tsv``: pac's pins and order, placed for pac2's die. The setup link's
       pins stand 0.192 um apart, from 54.0 down to 10.6 um on the east edge, and the scan pins in
       the south row's gap from 94.5 to 97.6 um
   * - Scan chains
     - 16 chains of 1,526 flops each in run P8 (24,032 registers and 384 spare flops), so a
       pattern takes 1,526 shift cycles. No chain returns its pattern inverted. Chain 8 has one
       lockup latch, chains 9 to 15 two each, and chains 0 to 7 none. The order is written with
       the layout (``build/pac2/scan_chains.txt``)
   * - Clock report
     - ``doc/pac2_clock_report.txt``
   * - Accept latency
     - 8 cycles, the limit (pac: 7)

pac2 meets pac's balance point, so one chip clock plan serves both macros. Its clock report of
run P8 judges the mean against 261.2, 193.9 and 156.1 ps, as pac's does, and passes at every
corner. Note that the mean at FF lies only 0.9 ps inside the 5 ps limit.

.. list-table:: Core clock of run P8, from the ``clk`` pin
   :header-rows: 1

   * - Corner
     - Mean at the flops (from the balance point)
     - Latest late arrival
     - Skew over flops and macro clock pins
   * - SS
     - 260.1 ps (-1.1 ps)
     - 318.2 ps
     - 64.2 ps
   * - TT
     - 196.1 ps (+2.2 ps)
     - 234.4 ps
     - 42.2 ps
   * - FF
     - 160.2 ps (+4.1 ps)
     - 197.4 ps
     - 38.4 ps

The top of pac2's core tree is a trunk that the project places, so that its balance point does
not move with the placement. Before the tree is built, the ``clk`` port's registers and smaller
clock gates are split into eight regions of equal register count, each with a tap buffer at its
registers' centroid, and the clipper's nine clock gates of 700 registers or more are kept apart.
The tree builder builds below each tap and gate. From two BUFx12f roots beside the ``clk`` pin,
each tap and each group of large gates is reached by a branch of its own: a driver, delay buffers
ahead of it, and a repeater at least every 110 um. Each branch's delay was set from its region's
measured mean; the trim then set a target up to 28 ps below the latest region, which the regions
above it keep as skew. The trunk is drawn in ``doc/images/pac2_trunk.png`` (wires red, port
fence spines blue, taps orange, large gates green).

On P8 the latest region lay at 300.2 ps, and the trim reached a flop mean of 278.9 ps on placement
wires in three rounds, against its aim of 278 ps, with a trunk target of 274.2 ps. The table
gives the tree step's branches (``build/pac2/logs/4_1_cts.log``) and their cells, which the repair
after the tree keeps as built.

.. list-table:: Trunk branches of run P8
   :header-rows: 1

   * - Branch
     - End (um)
     - Registers
     - Length, stages
     - Root, delay buffers, driver
   * - 0
     - tap at 36.8, 53.3
     - 1,751
     - 186 um, 2
     - second root, none, none (first repeater BUFx16f)
   * - 1
     - tap at 48.5, 82.5
     - 1,750
     - 147 um, 2
     - first root, none, BUFx12f
   * - 2
     - tap at 14.9, 108.4
     - 1,732
     - 157 um, 2
     - first root, none, BUFx12f
   * - 3
     - tap at 60.7, 109.5
     - 1,732
     - 113 um, 2
     - first root, none, BUFx24
   * - 4
     - tap at 108.3, 91.1
     - 1,742
     - 86 um, 1
     - first root, BUFx5, BUFx12f
   * - 5
     - tap at 117.8, 141.6
     - 1,741
     - 28 um, 1
     - first root, three BUFx4, BUFx24
   * - 6
     - tap at 229.1, 40.4
     - 1,741
     - 221 um, 3
     - second root, none, none (repeaters BUFx16f and BUFx24)
   * - 7
     - tap at 201.8, 120.0
     - 1,741
     - 112 um, 2
     - first root, none, BUFx12f
   * - 8
     - lane 1's gate, at 180.6, 73.3
     - 1,768
     - 135 um, 2
     - first root, none, BUFx12f
   * - 9
     - lane 0's gate, at 154.5, 83.6
     - 1,768
     - 97 um, 1
     - first root, BUFx2, BUFx16f
   * - 10
     - six slot gates of both lanes, at 194.6, 96.0
     - 4,357
     - 122 um, 2
     - first root, none, BUFx12f
   * - 11
     - engine gate, at 186.3, 110.3
     - 2,066
     - 97 um, 1
     - first root, BUFx6f, BUFx12f

The input-port registers are clocked from spines of their own, which leave the trunk at the tap
nearest each fence, 11.8 to 28.9 ps before the mean at SS and at least 1.7 ps before it at FF
(stage 1 of the attribute bus). Sign-off's port slacks of run P8 leave this window (``make
pac2-port-window``):

.. list-table:: Clock window at pac2's registers, run P8, worst of SS, TT and FF
   :header-rows: 1

   * - Interface
     - Input setup
     - Input hold
     - Output setup
     - Output hold
     - Block clock may be later by
     - Block clock may be earlier by
   * - Vertex link
     - 232.2 ps
     - 23.4 ps
     - 345.1 ps
     - 57.6 ps
     - 23.4 ps
     - 57.6 ps
   * - Slot stream
     - 148.9 ps
     - 31.1 ps
     - 487.6 ps
     - 45.5 ps
     - 31.1 ps
     - 45.5 ps
   * - Setup link
     - 138.8 ps
     - 54.4 ps
     - 518.5 ps
     - 40.4 ps
     - 54.4 ps
     - 40.4 ps
   * - Attribute bus
     - 284.5 ps
     - 23.4 ps
     - 383.4 ps
     - 40.5 ps
     - 23.4 ps
     - 40.5 ps
   * - Ring (``ring_clk``)
     - 1,095.4 ps
     - 32.8 ps
     - 2,805.7 ps
     - 44.8 ps
     - 32.8 ps
     - 44.8 ps

So pac2's neighbors must see their mean ``clk`` arrival no more than 23.4 ps before and no more
than 40.4 ps after pac2's mean, and the ring's neighbors within 32.8 ps before and 44.8 ps after
its ``ring_clk`` mean. Every side is at least as wide as pac's window of run G11b (12.3 and 38.5
ps, and 18.3 and 35.8 ps on the ring), so pac's window serves both macros again. A chip that
places the neighbors of both in one window keeps them no more than 12.3 ps before and 38.5 ps
after the mean, and the ring's neighbors within 18.3 ps before and 35.8 ps after. Against P5's
window (26.8 and 39.0 ps), P8's is 3.4 ps narrower on the early side, where the vertex link and
the attribute bus now set it, and 1.4 ps wider on the late side. The early side comes from
data-path delay at pac2's input ports, which its repair adds against a minimum input delay 10 ps
(core) and 18 ps (ring) below zero, not from clock lead.

Static drop: pac2 measures 2.69 mV, 0.38% (run P8, at 102.0 mW of workload power, 56.9 mW of it
in the register files and 9.22 mW in the clock network), within the aim of 0.60%. With pac2 the
chip's own drop may take up to 1.62% (11.3 mV), more than the 1.40% (9.8 mV) that pac leaves, so
a chip grid planned for pac serves pac2 too. pac2's grid puts M6 and M7 straps at half the core's
pitch over the polygon buffer's files, below M8, and its power pins are pac's: ``VDD`` and
``VSS`` M9 straps 1.6 um wide, one of each every 10.8 um.

``make pac2-check-views`` checks pac2's views as ``make check-views`` does pac's. On the views of
layout P8, against its whole sign-off, two of the three checks pass and one fails. The netlist
timed again agrees with sign-off within 0.1 ps in both modes at SS and FF, and the GDS's 1,327 pins
lie on the LEF's. The timing model in the small top meets every budget, and no link pin's margin in
the model lies more than 1.6 ps above sign-off's own figure for that port (1.3 ps at FF). That check
fails on one interface figure: at FF the model gives the slot stream's input hold as 24.9 ps
(``slot_data[9]``) and the netlist view as 31.1 ps (``slot_data[0]``), 6.2 ps apart against the
check's 5 ps. The model is the more pessimistic of the two there, so a chip timed with the Liberty
views sees less hold margin at that pin than the layout has, not more. The check stays failed until
the two agree. With the Liberty views the early side of pac2's window reads 22.6 ps (the vertex
link's input hold at FF), still wider than pac's 12.3 ps. On the views of layout P5 all three
checks passed, and on those of the release run R1.4 (layout P3) too, within 1.2 ps.

Not yet verified
----------------

The outline is frozen, and run G11b measured the clock tree, the port-register offsets, the hold
buffers (4.98% of cell area) and the routing (no violation left by the router). These figures
still rest on estimates.

* Every register-file path, whose timing comes from a typical-only view.
* The plan's delay of the attribute bus on M6, estimated by an RC-tree method. The flow buffers
  and routes the bus its own way (three inverters for most bits in run G7), and sign-off times the routed
  bus with the rest of the block, but the estimate has not been compared with it.
* The block's power, which sign-off takes from a simulated workload, not from the chip's own
  traffic.
