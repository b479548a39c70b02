Paikauhale-PAC floorplan and clocking
=====================================

Paikauhale-PAC is one flat hard macro in ASAP7. Data flows from west to east. Vertices and slot
words enter on the west edge, output vertices leave on the east edge, and the register ring and
the clocks come in on the north edge. The 21 register files stand in two rows along the north
and south core edges, and the logic fills the center band between them, where the 320-bit
attribute bus also crosses the block on M6.

Plan figures are printed by ``doc/scripts/plan_figures.py``. The script reads the kit's LEF,
Liberty, ``setRC.tcl`` and extraction rules from ``$FLOW_HOME`` when you run it, and it exits
with status 1 when a plan check fails (a row that does not fit, pins that overrun an edge, a
budget below zero). The outline is frozen, so run it from the repository root with the frozen
netlist's cell area, scan flops included::

    python3 doc/scripts/plan_figures.py --cell-area 10945.4
    python3 doc/scripts/plan_figures.py --cell-area 10945.4 --cell-power POWER

Figures that depend on the register files' timing rest on a typical-only view and are
estimates. A figure measured on the layout names its run. Run G11b is the current layout, that of
release 1.6: the design whose clipper takes polygon buffer entries by the buffer rule in age
order at one lane too (the specification, section Buffer rule and overlap), on release 1.1's
outline, pins and macro rows, with the spare cells of section Spare cells, and with its whole
sign-off passed (``runs/clip_draws.rst``). Its figures come from the flow's own reports, the
project's final checks and that sign-off. Run G10c was the layout of release 1.5, run G8 that of
releases 1.3 and 1.4, and run G7, the first with the clock gates of section Clock gates, that of
releases 1.1 and 1.2. Run F9 was the layout of release 1.0.

Outline
-------

The core is sized so that the synthesized cells (scan flops included) and the macros fill 53% of
it, at 1.6:1 with the long side west to east. Height is rounded up to whole rows (0.27 um) and
width up to whole sites (0.054 um). The margin between core and die is four rows high, and its
width keeps the die at 1.6:1 too.

The outline was fixed at RTL freeze and derived again for release 1.1, from the same RTL
synthesized with the clock gates of the section Clock gates: 65,228 cells of 10,945.4 um2 with
the scan flops counted, against 68,700 cells of 11,416.2 um2 at RTL freeze. The gates replace the
enable multiplexers of register banks, so the cell area fell and the same rule gives a smaller
die. The outline is kept in ``flow/outline.mk``, which the layout reads by default
(``OUTLINE_MK``), so a later synthesis cannot move it. ``make -f flow.mk build/pac/outline.mk``
writes the outline of the current netlist, for you to compare with the frozen one.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Cell area of the frozen netlist, scan flops included
     - 10,945.4 um2
   * - Macro area from the LEF sizes (9 x 8.36 x 33.6, 5 x 8.36 x 28.0, 7 x 6.08 x 16.8)
     - 4,413.5 um2
   * - Core area needed at 53%
     - 28,979 um2
   * - Core, width x height
     - 215.622 x 134.730 um (3993 sites x 499 rows)
   * - Core area
     - 29,050.7 um2
   * - Utilization at that core
     - 52.87%
   * - Core to die margin, x and y
     - 1.728 um and 1.080 um
   * - Die, width x height
     - 219.078 x 136.890 um (1.600:1)
   * - Die area
     - 29,989.6 um2

The utilization figures count different cells. The 52.87% of the table counts the synthesized
netlist's cells with every flop as its scan twin (10,945.4 um2), as the outline rule does. The
floorplan check (``make check-floorplan``, in CI) counts the cells of the floorplan database
without taps: the same netlist after the scan swap, plus the 1,354 tie cells that the floorplan
stage adds, one for each tied input, about 61 um2, so it reads 53.08% (11,006.4 um2) on the same
core. Both lie within the check's 1-point tolerance of 53%.

The plan estimated 7,000 um2 of cells before synthesis, which gave a core of 185.814 x 116.100
um (plan value). The frozen core is 16% wider and taller. The placeable area is 21,277 um2 once
the macros and their channels are taken out, so the cells sit at about 51% there before taps,
hold buffers, repair and the clock tree are added.

Macro rows
----------

All 21 macros are placed flush with the north or south core edge, pins facing west. Each group
sits beside the logic that reads and writes it. The LEF puts every pin on the west edge on M4 and
the clock and enable pins at the top of that edge, so the south row is placed R0 and the
north row MX, and both turn those pins toward the center band.

.. list-table:: Plan positions in core coordinates
   :header-rows: 1
   :widths: 18 22 10 14 14 10 12

   * - Group
     - Macros
     - Orient
     - Channel x (um)
     - First macro x (um)
     - Pitch (um)
     - Group end x (um)
   * - Vertex cache
     - 5 x ``fakeregfile_128x64``
     - R0
     - 15.00
     - 21.00
     - 14.36
     - 86.80
   * - Reorder queue
     - 4 x ``fakeregfile_128x64``
     - R0
     - 143.18
     - 149.18
     - 14.36
     - 200.62
   * - Clip queue
     - 5 x ``fakeregfile_64x64``
     - MX
     - 15.00
     - 21.00
     - 14.36
     - 86.80
   * - Polygon buffer
     - 7 x ``fakeregfile_32x46``
     - MX
     - 131.06
     - 137.06
     - 12.08
     - 215.62

The south row stands at y = 0, and the north row's top edge on the core's top edge (y = 106.73 um
for the clip queue, 117.93 um for the polygon buffer). The center band runs from y = 33.60 to
106.73 um, 73.1 um high.

Rows and sites do not line up with the M4 and M5 tracks, so a macro on the site grid leaves its
pins between tracks, where the router finds no access point. Each origin is therefore moved by
less than one track, away from the core edge, until its pin centers lie on M4 tracks and midway
between two M5 tracks. The macros then stand up to one M4 track (0.048 um) off their core edge,
and the pitch within a group varies by one M5 track. The floorplan check accepts exactly that
offset.

.. list-table:: Built origins in die coordinates, floorplan of release 1.1
   :header-rows: 1

   * - Group
     - First origin (um)
     - Last origin (um)
     - Offset from the core edge
   * - Vertex cache
     - 22.680, 1.104
     - 80.136, 1.104
     - 0.024 um above the south edge
   * - Reorder queue
     - 150.840, 1.104
     - 193.944, 1.104
     - 0.024 um above the south edge
   * - Clip queue
     - 22.680, 107.768
     - 80.136, 107.768
     - 0.042 um below the north edge
   * - Polygon buffer
     - 138.744, 118.968
     - 211.224, 118.968
     - 0.042 um below the north edge, 0.046 um inside the east edge

The west stubs of both rows and the east stub of the south row are 15 um, which is wider than the
14 um below which a row beside a macro gets no tap cell, and wider than the 10 um port-register
zone. The polygon buffer group ends at the east core edge. The gaps between the groups are
56.38 um in the south row and 44.26 um in the north row. The north gap holds the north pins,
the ring port registers and the clock root, and the ring logic sits below it, in the north part
of the center band. The north row needs a core at least 185.36 um wide, so the frozen core
leaves it 30.3 um to spare.

Channels
~~~~~~~~

A 6 um channel lies in front of each macro's pin edge. Channels carry routing only and are
covered by hard placement blockages, because a 6 um row stub gets no tap cell and any cell placed
there would fail the tap rule. The macros obstruct M1 to M4 only, so M5 to M7 pass over them.

.. list-table::
   :header-rows: 1

   * - Macro
     - Signal pins
     - Vertical tracks in a 6 um channel (M3, M5, M7)
     - Use
     - Narrowest channel for its pins
   * - ``fakeregfile_128x64``
     - 210
     - 385
     - 0.54
     - 3.3 um
   * - ``fakeregfile_64x64``
     - 208
     - 385
     - 0.54
     - 3.2 um
   * - ``fakeregfile_32x46``
     - 152
     - 385
     - 0.39
     - 2.4 um

The channels take 3,360 um2 of the core.

Every register file pin shares the one M5 track in front of its pin row. Where a neighbor's via
has taken that track, the router falls back on the track behind the pins, and a via there reaches
the macro's M4 supply rails with its enclosure. The detailed route set-up therefore blocks the M5
track behind each macro's pins with a strip one track wide. Runs F7, F9, G7, G8, G10c and G11b
routed with no violation left by the router.

Pins
----

Vertical edges take pins on M4 and M6, horizontal edges on M5 and M7, with signal routing on M1
to M7. Pins stand in slots of 0.096 um that alternate between the edge's two layers, so each
layer's pins are 0.192 um apart, which is 4 tracks of M4 or M5 and 3 tracks of M6 or M7. The
attribute pins use M6 alone, one every 0.192 um (every third M6 track), so the bus leaves the pins
on its own routing layer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Edge length
     - Tracks on its two layers
     - Track use
     - Span of the pins
   * - West
     - 644
     - 136.89 um
     - M4 2851, M6 2138
     - 12.9%
     - 92.54 um
   * - East
     - 546
     - 136.89 um
     - M4 2851, M6 2138
     - 10.9%
     - 83.14 um
   * - North
     - 102
     - 219.08 um
     - M5 4564, M7 3423
     - 1.3%
     - 9.79 um
   * - South
     - 33
     - 219.08 um
     - M5 4564, M7 3423
     - 0.4%
     - 3.17 um

The pins stand in the order of the table below, north to south on the side edges and west to east
on the north and south edges. Bit 319 of each attribute bus is at the north end and bit 0 at the
south end, on both edges, so bit i enters and leaves at the same height. The attribute span is
centered on the center band. North and south pins stand in the gaps between the macro groups,
because their port registers must lie within 10 um of them and cannot sit on a macro. The spans
below are the plan's, and the pins stand exactly there.

The pin order file ``flow/pac_pin_order.tsv`` is the source of the pin placement. It holds one
line for each of the 1,325 signal pins, with its interface, edge, order along the edge,
direction, layer and the center of its shape in die coordinates in um, and the pin placement
script places every pin exactly at that position. The script stops with an error when a port has
no line, a line names no port or names one twice, a direction differs from the netlist, or the
placer would move a pin off its position or edge. To move a pin, change its line in the file and
not the script. ``flow/write_pin_order.tcl`` (``make -f flow.mk pin-order``) writes the file from
the outline and the macro row plan: the pins in the order above, one slot apart, the attribute
spans centered on the center band and the north and south pins centered in their gaps, each
moved onto its nearest track. Release 1.1's file comes from its outline. On release 1.0's
outline the script gives that release's file line for line. ``make -f flow.mk check-pins`` compares the pin list and the LEF
of the hand-off views with the file, and fails on any difference in pins, edges, order, layers
or positions beyond 0.5 nm, a missing view or a line it cannot read.

Each port group's registers stand in an exclusive placement fence, a strip along its pins' edge
that ends 10 um from the die edge (``flow/port_regions.tcl``, before global placement). The
fences hold the vertex, slot and setup port registers, the two pass-through stages and the ring
node, and keep all other cells out of the strips. Without them, in run F7, the timing-driven
placer pulled the pass-through stages up to 199 um into the block. The floorplan check measures
each group's farthest register from its edge.

.. list-table:: Port register fences in die coordinates, registers of run G11b
   :header-rows: 1

   * - Fence
     - Registers
     - x
     - y
   * - Vertex port
     - 580
     - 1.73 to 10.00 um
     - 1.08 to 40.58 um
   * - Pass-through stage 1
     - 320
     - 1.73 to 10.00 um
     - 40.58 to 102.02 um
   * - Slot port
     - 27
     - 1.73 to 10.00 um
     - 102.02 to 115.19 um
   * - Setup port
     - 451
     - 209.08 to 217.35 um
     - 1.08 to 40.58 um
   * - Pass-through stage 2
     - 320
     - 209.08 to 217.35 um
     - 40.58 to 101.86 um
   * - Ring node
     - 49
     - 95.98 to 125.55 um
     - 126.89 to 135.81 um

.. list-table:: Pin spans in die coordinates
   :header-rows: 1

   * - Edge
     - First pin to last
     - From
     - To
   * - West
     - ``slot_valid``, ``slot_ready``, ``slot_data[31:0]``
     - y 105.23 um
     - y 101.97 um
   * - West
     - ``attr_in_data[319]`` to ``[0]``
     - y 101.97 um
     - y 40.53 um
   * - West
     - ``vtx_valid``, ``vtx_ready``, ``vtx_data[287:0]``
     - y 40.53 um
     - y 12.69 um
   * - East
     - ``attr_out_data[319]`` to ``[0]``
     - y 101.97 um
     - y 40.53 um
   * - East
     - ``setup_valid``, ``setup_ready``, ``setup_data[223:0]``
     - y 40.53 um
     - y 18.83 um
   * - North
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data[47:0]``, ``ring_out_valid``, ``ring_out_data[47:0]``
     - x 105.76 um
     - x 115.55 um
   * - South
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - x 115.13 um
     - x 118.30 um

Attribute pass-through
----------------------

Stage 1 of the pass-through lies within 10 um of the west pins and stage 2 within 10 um of the
east pins, each stage in an exclusive placement fence along its edge (see Port registers). The
plan runs each bit straight on M6 at its pin's height, mostly over the center band, driven by
one ``BUFx12f_ASAP7_75t_L``. The flow does not force that: its repair buffers each bit and the
router chooses the layers. In run G7, 249 of the 320 bits pass three RVT ``INVx2``
between the stages and the rest two or three inverters and buffers, one inversion for the scan
flop's output.
The estimate below is the plan's, and it has not been compared with the routed bus, which
sign-off times with the rest of the block.

The delay is estimated by the RC-tree method of "Architecture of Programmable Logic Devices",
section Passive switches, in which each series resistance contributes its value times all the
capacitance that lies beyond it. The wire is cut into 50 segments, and a via stack from M1 to M6
stands at each end. M6 resistance and capacitance come from the platform's ``setRC.tcl``. The
extraction rules give 11.88 ohm/um for M6, within 0.2%. Every figure here is a plan value for
the frozen core.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - M6 resistance and capacitance
     - 11.86 ohm/um, 0.1761 fF/um
   * - Via stack M1 to M6 (V1 to V5)
     - 75.2 ohm
   * - Wire length, stages 5 um in from their edges
     - 205.6 um
   * - Wire length used for the budget (the core width)
     - 215.6 um
   * - Wire resistance and capacitance
     - 2,558 ohm, 38.0 fF
   * - Wire alone, rcL^2/2
     - 48.6 ps

.. list-table:: Driver and repeaters at SS
   :header-rows: 1

   * - Driver
     - Repeaters
     - Buffer delay
     - Wire, RC tree
     - Total
   * - ``BUFx12f``
     - 0
     - 26.8 ps
     - 52.9 ps
     - 79.7 ps
   * - ``BUFx12f``
     - 1
     - 53.6 ps
     - 31.1 ps
     - 84.7 ps
   * - ``BUFx12f``
     - 2
     - 80.4 ps
     - 24.1 ps
     - 104.5 ps
   * - ``BUFx4f``
     - 0
     - 28.7 ps
     - 52.9 ps
     - 81.6 ps

The same article, section Active switches, gives the rule for spacing repeaters on a long wire.
A signal travels fastest when the delays of the wire segments add up to about the delays of the
repeaters between them. One ``BUFx12f`` stage takes 26.8 ps at SS, and an M6 wire reaches that
delay at 160 um, so the 216 um line is 1.35 spacings long and rounds to one segment. The bus
therefore needs no repeater, and the table agrees. The stage takes about 80 ps.

In the plan the bus takes one M6 track in three over its 61.4 um band, and the M6 power straps
take another 14%.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch for each net
     - Sheet resistance
   * - M1, M2
     - Rails along the rows
     - 0.018 um
     - 0.54 um
     - 0.563, 0.535 ohm/sq
   * - M5
     - Vertical straps, also over each macro's M4 rails
     - 0.12 um
     - 2.7 um, 1.728 um over macros
     - 0.456 ohm/sq
   * - M6
     - Horizontal straps
     - 0.288 um
     - 5.4 um
     - 0.380 ohm/sq
   * - M7
     - Vertical straps between M6 and M8
     - 0.288 um
     - 5.4 um
     - 0.400 ohm/sq
   * - M8
     - Horizontal straps, power only
     - 1.6 um
     - 5.4 um
     - 0.338 ohm/sq
   * - M9
     - Vertical straps, power only, the block pins ``VDD`` and ``VSS``
     - 1.6 um
     - 10.8 um
     - 0.356 ohm/sq

Sheet resistances are the extraction rules' values times the layer's minimum width. M6 and M8
both run horizontally in ASAP7, so M7 carries straps that join them. They take 14% of M7's
tracks, as the M6 straps do of M6's.

The plan put the M5 straps 5.4 um apart, like M6. The block was built with them 2.7 um apart,
because the 18 nm rails between two M5 straps carry most of the drop under the densest logic (the
intake multipliers and the clip lane). A drop estimate on the routed layout of run F3, at the
typical corner with an activity of 0.1 and fed at the M9 pins, fell from 21.2 mV with M5 at
5.4 um to 13.0 mV with M5 at 2.7 um. The M5 straps now take 8 of 56 tracks a pitch, 14% of
M5's tracks.

The static drop limit is 2% of the supply on each rail, and it covers the chip and the block
together, since their drops add. The plan gives the block 0.5% (3.5 mV at the typical corner's
0.70 V) and leaves 1.5% (10.5 mV) to the chip. The chip's share is the larger because its path
from the bumps to the block's M9 pins is long and its M9 straps are thin, while the block's own
grid spans less than 225 um with dense straps. Sign-off feeds the block at its M9 pins, so its
figure is the block's share alone.

The measured drop is 4.06 mV, 0.58% of the supply (run G11b, sign-off checks power and ir, at
68.6 mW of workload power, of which the macros take 42.3 mW). That is above the block's share of
0.5% by 0.08 points, so the chip must hold its own drop from the bumps to the block's pins within
1.40% (9.8 mV), against the 1.5% that the plan left it, as for release 1.0 (4.16 mV, 0.59%). The
2% limit is met when it does.

Each macro counts exactly 2 mW, which the power and drop runs get from copies of the three
macro views with their internal power set to zero. The plan estimate treats each strap as a line
loaded evenly along its length and fed at both ends by the layer above, whose worst drop is
IR/8, and adds the levels. It counts a single cut in each rail's via stack and leaves out the via
arrays where wide straps cross. It assumes the planned grid, with M5 at 5.4 um and 1.08 um over
the macros, and it is optimistic. The measured drop passes the block's share at about 30 mW of
cell power, where the estimate expects that only at 168 mW.

.. list-table:: Plan estimate
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Static drop or limit
   * - Worst macro, ``fakeregfile_32x46`` (2 mW over 102 um2, 19.6 W/mm2)
     - 1.43 mV, 0.21%
   * - Cell power in the logic area that uses up the block's 3.5 mV
     - 168 mW
   * - Macros, 21 x 2 mW
     - 42 mW

Spare cells
-----------

Release 1.3 lays down spare cells for metal-only fixes. They are placed after global
placement and before the scan stitch (``flow/spare_cells.tcl``), so that the spare flops join
the clock tree and the chains like any register. A cluster holds the cells below, all LVT.
Gate inputs and flop D pins are tied to the cluster's TIELO, gate outputs are open, and gates and
tie cells are kept from repair by dont_touch. The flops stay free of it, because the tree
builder must be able to give them leaves. From the start of the clock tree step every spare cell
is held in place (``flow/cts_setup.tcl``), because the legalizer after the tree's trim otherwise
moves them: on layout G10a it moved one spare flop 3.2 um and left its cluster 5.67 um tall
against the 4 um that the check allows.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in a fix
   * - ``NAND2x1``, ``NOR2x1``
     - 4 each
     - Two-input logic
   * - ``INVx1``
     - 4
     - Inversions
   * - ``AOI22x1``, ``OAI22x1``
     - 2 each
     - Multiplexers and complex gates
   * - ``XOR2x2``
     - 2
     - Parity and compare
   * - ``BUFx4``
     - 2
     - Tapping an existing net without loading it
   * - ``INVx4``
     - 2
     - Driving a longer wire
   * - ``SDFHx1`` on ``clk``
     - 4
     - Registers, already on the tree and the chains
   * - ``TIELOx1``
     - 1
     - Ties

Cluster centres lie on a staggered lattice, 32 um apart along a row of clusters and 16 um between
rows of clusters. A lattice point that falls on a macro, a pin channel or a port fence moves to the
nearest free place within 8 um or is dropped, and clusters are then added wherever a row point is
still over 18.5 um (Manhattan) from a cluster's centre. Layout G11b has 65 clusters, 46 on the
lattice and 19 added, most of them beside the port fences and the macro rows. Four more ``SDFHx1``
on ``ring_clk`` and their tie cell lie just south of the ring node's fence. No spare lies in a port
fence. In all, 1,760 spare cells take 239.4 um2, 1.89% of the cell area, and every standard cell
lies within 19.22 um of a full cluster's centre, measured as the Manhattan distance between centres
(``make check-spares``).

The spares do not change the outline. G11b's synthesized netlist (66,213 cells of 11,081.9 um2
with scan flops) fills 53.34% of the frozen core by the outline rule, and the floorplan check
counts the floorplan database, which holds no spare yet, at 53.55%. Both lie within the check's
1-point tolerance of 53%, and the layout keeps the frozen outline. On the final layout G11b the
standard cells and the macros fill 58.91% of the core with the spares (12,698.9 um2 of cells) and
58.08% without them (12,459.5 um2), taps and fill not counted.

The metal revision bits of the ID register come from tie cells that the floorplan stage keeps by
dont_touch, together with their nets. The spare hook fixes each unused tie cell one site beside
its used partner, in the same row, so that a stepping moves a bit's net from one to the other on
the lowest layers.

Clock plan
----------

The core tree starts at the ``clk`` pin in the north gap. Flops and clock buffers are LVT, since
the RVT ``BUFx12f`` is 1.29 times slower at SS (47.9 ps against 37.2 ps at 23 fF). Clock wires
are estimated on M5 (19.30 ohm/um, 0.1716 fF/um) with ``set_wire_rc -clock -layer M5``.
Insertion delay is at most 350 ps, and skew is at most 80 ps over all flops and the 42 macro
clock pins together.

.. list-table:: Insertion budget at SS (plan values)
   :header-rows: 1
   :widths: 60 40

   * - Stage
     - Delay
   * - Trunk from the pin to the farthest corner, 246 um on M5 with one ``BUFx12f`` repeater
     - 114.6 ps
   * - Clock gate ``ICGx1``, the wrapper's cell, driving one buffer
     - 46.3 ps
   * - Leaf ``BUFx12f`` driving 24 flops over 40 um
     - 35.0 ps
   * - Left for distribution levels
     - 154.1 ps
   * - One distribution level, ``BUFx12f`` driving eight buffers over 30 um
     - 37.3 ps

Four distribution levels fit, which is more than the tree needs. An ``ICGx1`` that drives four
buffers takes 80.8 ps, so each clock gate drives a single buffer. By the active-switch rule the
trunk's repeaters stand about 127 um apart on M5.

A macro clock pin loads 25.0 fF, 54 times a scan flop's 0.462 fF. Each macro's ``rclk`` and
``wclk`` hang together on one ``BUFx12f`` leaf of the register tree (48.0 ps at 51.7 fF, against
35.0 ps for a flop leaf), and no separate macro tree is built. Take the macro clock pins off the
clock net before the tree is built and join them to their leaves after it, so the tree builder
does not gather them on a tree of their own. The leaf of each macro is fed from the branch of the
nearest register leaf, at that leaf's level or the one above, whichever clocks the macro nearer
the flops' mean arrival.

The tree builder takes the LVT buffers from ``BUFx4`` to ``BUFx24`` and sink clusters of up to
35 registers and 100 um across (``flow/cts.mk``). On one placement its natural latency moved by up
to 23 ps with the cluster size and diameter alone, in no order that a trend could be read from,
and clusters 100 um across gave the tree nearest the balance point (``runs/layout_g10_p8.rst``).

The project's clock report measures every flop and macro clock pin on the extracted wires of the
final layout, at the arrival midway between the early and late derated edges.

.. list-table:: Core tree, run G11b, clock report on the final layout
   :header-rows: 1

   * - Corner
     - Mean flop arrival
     - Insertion
     - Skew
     - Macro shapes' means from the flop mean
   * - SS
     - 261.5 ps
     - 302.6 ps
     - 45.4 ps
     - +6.5 to +18.6 ps
   * - TT
     - 196.4 ps
     - 230.6 ps
     - 34.7 ps
     - +4.6 to +17.0 ps
   * - FF
     - 159.9 ps
     - 190.7 ps
     - 31.1 ps
     - +3.5 to +16.0 ps

The chip balances its eight instances to the mean ``clk`` arrival of release 1.0 (261.2, 193.9 and
156.1 ps at SS, TT and FF), so the mean must stay within 5 ps of it at each corner, which the clock
report checks. The tree builder's own mean moved by up to 30 ps between placements of the same
netlist, so the clock tree stage trims it. It tries every size of the tree's root buffer, alone and
behind one delay buffer of each size, and keeps the pair whose late arrival at SS on placement
wires lies nearest 283 ps. Placement wires read that figure 20.9 ps above the final report's SS
mean on layout G11a, of the same netlist as G11b, and up to 28.9 ps above it on earlier layouts,
and the final FF mean lay 1.8 to 3.2 ps further from its balance point than the SS mean on G11a and
G10c. The aim of 283 ps therefore puts the final SS mean about a picosecond after its point, so
that the FF mean stays inside the limit. A delay at the root counts about 1.3 times in the final
figure at SS and about 0.6 times as much at FF. Run G11b kept a ``BUFx16f`` root behind a
``BUFx6f`` delay (282.9 ps on placement wires, 21.4 ps above the final SS mean), and its means lie
0.3, 2.5 and 3.8 ps after the balance point at SS, TT and FF.

Hold at the macro inputs sets how close a macro's clock must stay to the flops that drive it.
Each macro input needs 50 ps of hold at every corner, and the hold buffer is ``BUFx2`` (18.2 ps at
FF with derate). The write masks are tied high and need none, which leaves 1,516 timed macro
inputs.

.. list-table:: Hold buffers at the macro inputs, FF (plan values)
   :header-rows: 1

   * - Skew between macro clock and driving flops
     - Buffers an input
     - Area
     - Share of the cell area
   * - 0 to 10 ps
     - 2
     - 221 um2
     - 2.0%
   * - 30 ps
     - 4
     - 442 um2
     - 4.0%
   * - 80 ps
     - 6
     - 663 um2
     - 6.1%

Keep that local skew within 30 ps, or the macro inputs alone take a large part of the 10% that
hold buffers may use. In run G11b all hold buffers together, at the macros, the ports and the
shift paths, take 632.3 um2 (7,711 buffers), 4.98% of the 12,698.9 um2 of cells.

Clock gates
~~~~~~~~~~~

The RTL instantiates 12 clock gates through its wrapper: the clip lane and its job slots, the
pass engine, the intake stages, the classifier's held vertices, the assembler's forwarded vertex
and the ring domain's snapshot. They clock 8,321 flops. Synthesis adds a gate of the kit
(``ICGx1_ASAP7_75t_L``) in place of the enable multiplexer of every other bank of registers that
share an enable, and the scan swap joins each added gate's test enable to ``scan_en``. A gate's
enable is the whole load condition of its registers, the synchronous reset included, so every
gate is open while its domain is in reset, and the equivalence proof covers that. The rules
below decide which banks get a gate. ``flow/ungated_registers.txt`` lists the registers that
stay without one.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - Reason
   * - A gate holds 11 to 32 registers.
     - The tree builder may leave a gate of ten registers or fewer without a buffer tree, which
       sign-off's clock checks fail, so each gate holds more than ten and gets its tree. Without
       an upper bound synthesis split the banks into 426 gates of 8 to 11 registers, and its own
       estimate of the worst slack fell from -125 ps to -303 ps. With at most 32 it made 157
       gates at -115 ps.
   * - No register behind a gate of the RTL gets a second gate.
     - Two gates in series add about 46 ps of insertion at SS and move the mean arrival, to which
       the chip balances its instances.
   * - The vertex, slot, setup and ring port registers, the ring's shadow registers and both
       pass-through stages get no gate.
     - They capture input ports. The links' inputs arrive 530 to 640 ps into the cycle. A gate checks its
       enable against its own earlier clock, with a larger setup than a flop's, and the vertex
       port's input setup margin was 92.6 ps at release 1.0.
   * - The launch registers of the register files' 1,516 timed inputs get no gate.
     - They stay on the clock leaves that also carry the register files' clocks, so hold at the
       macro inputs needs few buffers.

Hold buffers were budgeted on the smaller cell area before the gate size was fixed. The gates
take about 510 um2 of multiplexers out (the synthesized cells fall from 10,256 to 9,749 um2), and
release 1.0's 975.5 um2 of hold buffers would be 7.8% of what is left, which leaves little for
the skew that the gated branches add under the 10% limit. The first gated
layout (run G1), with the scan chains stitched by location alone, used 9.61%, and 9,807 of its
15,279 hold buffers sat on scan paths that jumped between branches of the tree. Each strip of a
chain is now stitched clock net by clock net, so that a scan path stays inside one branch. Run G7
of release 1.1 used 3.83%, and run G11b uses 4.98%.

.. list-table:: Release 1.0 (run F9) against release 1.1 (run G7)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Clock gates (RTL and inferred)
     - 12
     - 129 (12 and 117)
   * - Flops behind a gate
     - 8,321 (50.7%)
     - 11,569 (70.5%)
   * - Synthesized cells
     - 69,520
     - 65,228
   * - Placed cells, without taps and fill
     - 89,368
     - 79,530
   * - Cell area, without taps and fill
     - 13,062 um2
     - 12,177 um2
   * - Hold buffers
     - 975.5 um2 (7.47%)
     - 466.8 um2 (3.83%)
   * - Hold buffers at the macro inputs, the input ports, the scan paths and elsewhere
     - 1,262, 962, 7,050 and 2,769
     - 730, 1,250, 1,434 and 2,433
   * - Skew and insertion of ``clk`` at SS
     - 45.2 ps, 302.8 ps
     - 37.1 ps, 297.7 ps

``make -f flow.mk check-gating`` reports the share of flops behind a gate for each unit on the
final layout, and fails on two gates in series, on a listed register behind an inferred gate and
on a gate that drives ten flops or fewer without a buffer. It fails on a list that also names the
reorder queue.

.. list-table:: Flops behind a gate, run G11b
   :header-rows: 1

   * - Unit
     - Flops
     - RTL gate
     - Inferred gate
     - Share
   * - ``u_vtx_port``, ``u_slot_port``, ``u_setup_port``, ``u_ring_node``, ``u_attr_pipe``
     - 1,747
     - 0
     - 0
     - 0%
   * - ``u_intake``
     - 1,661
     - 1,152
     - 492
     - 99.0%
   * - ``u_assembler``
     - 1,171
     - 296
     - 0
     - 25.3%
   * - ``u_classifier``
     - 584
     - 576
     - 0
     - 98.6%
   * - ``u_clip_queue``
     - 19
     - 0
     - 0
     - 0%
   * - ``u_clipper`` (pass engine and its own registers)
     - 4,651
     - 1,704
     - 1,144
     - 61.2%
   * - ``u_clipper.gen_lane[0]``
     - 3,951
     - 3,924
     - 0
     - 99.3%
   * - ``u_clipper.u_distance``
     - 349
     - 349
     - 0
     - 100%
   * - ``u_clipper.u_fan_queue``
     - 684
     - 0
     - 672
     - 98.2%
   * - ``u_reorder``
     - 476
     - 0
     - 449
     - 94.3%
   * - ``u_regs``
     - 1,205
     - 320
     - 491
     - 67.3%
   * - Reset synchronizers
     - 4
     - 0
     - 0
     - 0%
   * - Spare flops
     - 264
     - 0
     - 0
     - 0%
   * - Total
     - 16,766
     - 8,321
     - 3,248
     - 69.0%

The assembler keeps most of its registers without a gate because its retained vertices and
pending slot are launch registers of the vertex cache's and clip queue's inputs.

Port registers
~~~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers. Port registers lie within 30 ps
of that mean, the tighter of sign-off's two port-skew figures for ASAP7. Input-port registers are
clocked early, between 30 ps before the mean and the mean. "Architecture of Programmable Logic
Devices", sections Fixed interconnect (clocks and other global signals) and Provisions for
synchronous design, gives the reason. The clock's delay inside a block makes it sample an outside
signal later than the clock edge at its pin, which turns into a negative setup and a long hold at
the boundary. With a minimum input delay of zero, an input register clocked 30 ps late needs two
``BUFx2`` on each of the 643 clocked inputs (94 um2), and an early one needs none. The clock tree
set-up asks the tree for every register that captures an input port 20 ps ahead of the mean,
and the tree builds that as skew, landing within about 10 ps of it. After the tree is built, each
input-port register that it clocks less than 9 ps ahead of the mean at SS moves to the nearest
ungated leaf at least 11 ps ahead, because an offset of 6 ps at SS shrank to none at FF on one
layout. Run G7 moved 17, and run G11b none.

The plan put output-port registers between the mean and 30 ps after it, so that they keep hold
at the neighbor. Stage 2 of the attribute bus is the only group of registers that drives an output
port and captures no input. The registers of ``setup_valid``, ``setup_data``, ``vtx_ready``,
``slot_ready`` and the ring outputs also capture an input path (``setup_ready``, a link's valid
or the ring input), so the tree clocks them early with the inputs.

.. list-table:: Port register groups from the mean arrival at SS, run G11b, clock report
   :header-rows: 1

   * - Registers
     - Count
     - Earliest
     - Mean
     - Latest
   * - Vertex port, ``clk``
     - 580
     - -18.3 ps
     - -15.0 ps
     - -12.0 ps
   * - Slot port, ``clk``
     - 27
     - -18.1 ps
     - -17.5 ps
     - -16.0 ps
   * - Setup port, ``clk``
     - 451
     - -24.6 ps
     - -21.3 ps
     - -18.5 ps
   * - Pass-through stage 1, ``clk``
     - 320
     - -19.8 ps
     - -17.1 ps
     - -13.2 ps
   * - Pass-through stage 2 (output only), ``clk``
     - 320
     - +3.1 ps
     - +5.8 ps
     - +8.9 ps
   * - Ring node, ``ring_clk``
     - 49
     - -15.6 ps
     - -14.8 ps
     - -14.3 ps

Every port register lies within 30 ps of its mean. The early output registers give up hold
margin at the neighbor, which the block's own clock-to-output path covers: sign-off's hold
check at every output, with a minimum output delay of zero, passes in run G11b at every corner.

Ring tree
~~~~~~~~~

``ring_clk`` enters in the north gap beside ``clk`` and gets its own tree over the ring node, the
shadow registers and the ring side of the crossings. Its insertion delay matches the core tree's
within 80 ps. Delay buffers at its root bring its mean arrival to the core tree's. In mode
``shift`` both clocks are one tester clock and are timed together, so a matched ring tree keeps
hold on the paths between the two domains within what the core tree already needs. Lockup latches
cover the scan chains where they change clock. In run G11b four delay buffers at the root left
the ring tree's mean 2.8 ps after the core tree's at SS, with 290.0 ps of insertion and 21.9 ps
of skew.

Timing budget
-------------

The budget is worked at SS (0.63 V, 100 C) with 5% derate on cells and nets, 10% on the
register files, whose view is typical only, 35 ps setup uncertainty and 80 ps skew. The unshared
clock path is taken as the whole 350 ps insertion, which costs 35 ps between late and early.
Liberty values are read at 50 ps clock and data slew and a 3 fF flop load.

.. list-table:: Sequential cells, LVT
   :header-rows: 1

   * - Cell
     - CLK to QN at SS
     - Setup at SS
     - CLK to QN at FF
     - Hold at FF
   * - ``SDFHx1_ASAP7_75t_L``
     - 79.7 ps
     - 25.4 ps
     - 42.1 ps
     - 5.8 ps
   * - ``SDFHx2_ASAP7_75t_L``
     - 80.2 ps
     - 23.8 ps
     - 42.2 ps
     - 5.6 ps
   * - ``SDFHx3_ASAP7_75t_L``
     - 88.1 ps
     - 25.8 ps
     - 46.0 ps
     - 6.3 ps
   * - ``SDFHx4_ASAP7_75t_L``
     - 62.5 ps
     - 25.9 ps
     - 34.8 ps
     - -0.4 ps
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 78.1 ps
     - 11.6 ps
     - 41.2 ps
     - 13.1 ps
   * - ``fakeregfile_*`` (estimate)
     - 218 ps to ``rdata_out``
     - 50 ps
     - 218 ps
     - 50 ps

The budget uses the worst scan flop, 88 ps clock to output and 26 ps setup. Derates scale delays
and not the setup and hold checks.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Path
     - Arithmetic (ps)
     - Result
   * - Flop to flop
     - (1176 - 35 - 80 - 35 - 88 x 1.05 - 26) / 1.05
     - 864 ps of logic
   * - Macro read
     - (1176 - 35 - 80 - 35 - 218 x 1.10 - 26) / 1.05
     - 724 ps of logic and wire to the read-data flops
   * - Macro write and read address
     - (1176 - 35 - 80 - 35 - 88 x 1.05 - 50) / 1.05
     - 841 ps of logic
   * - ``attr_in_data`` to stage 1
     - 1176 - 590 - 35 - 30 - 26
     - 495 ps for the input path
   * - Stage 1 to stage 2
     - 1176 - 35 - 80 - 35 - 88 x 1.05 - 26 - 80 x 1.05
     - 824 ps of slack
   * - Stage 2 to ``attr_out_data``
     - 1176 - 590 - 35 - 30 - 88 x 1.05
     - 429 ps for the output path

In the input row the 30 ps is the early clock of the input register, and in the output row it is
the late clock of the output register. The crossing takes exactly two cycles, and each of its
three paths has several hundred picoseconds to spare, so the bus needs neither a repeater nor a
third stage.

Sign-off times the routed block in both modes at SS, TT and FF, on its own extraction of the final
layout. Its checks slack, electrical, clocks and constrained pass on runs G7, G8, G10c and G11b.
Mode ``shift`` times ``scan_en`` to every scan flop and clock gate test enable, with the shift port
budget, and the clock gates' enables get setup and hold checks against their clock in both modes.
In run G7 the worst gate enable has 210.4 ps of setup slack at SS
(``u_clipper.gen_lane[0].u_lane.gen_slot[2].u_slot_gate``, an RTL gate) and 56.7 ps of hold slack
at FF (``u_clipper.clockgate$_40``, an inferred gate).

.. list-table:: Worst slack, run G11b, sign-off checks slack and electrical
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +41.1 ps
     - +209.6 ps
     - +279.9 ps
     - +33.0 ps
     - +18.7 ps
     - +10.5 ps
   * - ``shift``
     - +1,099.4 ps
     - +1,125.4 ps
     - +1,138.4 ps
     - +33.0 ps
     - +18.7 ps
     - +10.5 ps

Derivative pac2
---------------

``pac2`` is laid out by the same scripts as ``pac``, with its own outline, pin order, macro row
plan and port fences (``flow/pac2_*``). Build it with ``make pac2-TARGET``, for example
``make pac2-gds``, into ``build/pac2``. Its figures below come from run P8
(``runs/layout_g10_p8.rst``), built at eight threads, except where a run is named. P8 is the
design with event counters 0, 1, 7 and 8 at the link transfers, laid out with the grid, the
placement aim and the clock trunk of run P5 (``runs/pac2_grid_trunk.rst``) and a trim room of
28 ps. Run P3 was the layout of release 1.4 (``runs/pac2_closure.rst``).

Outline
~~~~~~~

The outline rule of section Outline is applied to pac2's synthesized netlist: 103,258 cells of
17,035.4 um2 with every flop counted as its scan twin, and 28 macros of 5,128.5 um2. That gives a
core of 258.822 x 161.730 um (4,793 sites by 599 rows) at 52.95%, and a die of 262.278 x 163.890
um. pac2's first netlist, before the decode of w moved into the vertex port, gave the same core,
so the pin order written for it (``flow/pac2_pin_order.tsv``) stands, and ``make pac2-pin-order``
writes the same file. The outline is kept in ``flow/pac2_outline.mk`` with the netlist's hash.
The floorplan check counted 17,120.7 um2 of cells after the scan swap and read 53.15% on that
netlist. On run P8's netlist (102,859 cells) it counts 17,078.3 um2 and reads 53.05%.

Macro rows
~~~~~~~~~~

The clip queue, the vertex cache and the reorder queue are placed as in pac. The polygon buffer
has two banks of seven ``fakeregfile_32x46``, and 14 of them with their channels take 169.1 um,
which leaves no room in the north row for the clip queue and the north pins. Bank 0 hangs from
the north core edge at the east end. Bank 1 stands in the south row between the vertex cache and
the reorder queue, with its last macro against the reorder queue's first channel, and the gap
between it and the vertex cache (15.0 um) takes the scan pins. Every macro faces west behind a
6 um pin channel of its own.

Runs P1 and P2 stood bank 1 directly below bank 0, macro under macro, with one channel a column
for both tiers. The channels and their mouths were then short of tracks, and the pin nets of the
columns east of the first crossed the buffer on M6, the only horizontal layer over a macro: 375
of P2's 582 overflowing global-route edges lay there. With one tier a row, 6 lay there.

.. list-table:: Macro groups of pac2
   :header-rows: 1

   * - Group
     - Macros
     - Row and position
   * - Vertex cache
     - 5 x ``fakeregfile_128x64``
     - South, 15 um from the west core edge
   * - Polygon buffer, bank 1
     - 7 x ``fakeregfile_32x46``
     - South, ending at the reorder queue's first channel
   * - Reorder queue
     - 4 x ``fakeregfile_128x64``
     - South, ending 15 um from the east core edge
   * - Clip queue
     - 5 x ``fakeregfile_64x64``
     - North, 15 um from the west core edge
   * - Polygon buffer, bank 0
     - 7 x ``fakeregfile_32x46``
     - North, ending at the east core edge

Pins
~~~~

The pin order is pac's with two differences, both written by ``make pac2-pin-order`` into
``flow/pac2_pin_order.tsv``. The scan pins stand in the south row's gap west of bank 1, and the
setup link's 226 pins take slots of 0.192 um, twice pac's, from 54.0 down to 10.6 um on the east
edge. At pac's pitch each 0.57 um row of global-route cells beside those pins carried six pins,
their port nets and the nets into the port registers, and 72 edges there overflowed.

Port fences
~~~~~~~~~~~

The port fences are pac's. pac2's vertex port registers the link in its arrival register, so
its fence holds that register and ``vtx_ready`` alone (290 registers). The head and tail entries,
the decode of w and the intake's guard-band multipliers are placed by the placer.

An earlier layout of pac2 held the vertex port's entries and the multipliers in a vertex entry
region beside the fence, because the decode of w lay on the path into the multipliers. With the
decode in the vertex port the multipliers start from a register, and the region was tried again
against no region in two placements of the same floorplan. The region made the very paths it
was meant for slower and the clock tree later, so pac2 has no region. Its worst slack was 9.1 ps
better, but that worst path without the region is one cone of the clipper's age order, which the
region's placement put at -17.0 ps, and both placements met setup after the tree's repair.

.. list-table:: Placed trial at SS, ideal clocks, placement wires
   :header-rows: 1

   * - Figure
     - Vertex entry region
     - No region (run P1)
   * - Worst setup slack, total
     - -52.0 ps, -1.16 ns
     - -61.1 ps, -0.65 ns
   * - Vertex port into the guard-band multipliers
     - -17.8 ps
     - +29.5 ps
   * - Clip lanes
     - -45.4 ps
     - -17.7 ps
   * - Clipper age order
     - -17.0 ps
     - -61.1 ps
   * - Register ring's event counters
     - -52.0 ps
     - +84.7 ps
   * - Tree's mean flop arrival at SS after the root trim, placement wires
     - 381.0 ps
     - 340.5 ps

Supply grid
~~~~~~~~~~~

pac2's grid is ``flow/pac2_pdn.tcl``. Its core grid and its M9 supply pins are pac's (section
Power grid), and so is the macro grid of the vertex cache, clip queue and reorder queue files:
M5 straps over their M4 rails, joined to the core's M6 straps. The 28 polygon buffer files
(``fakeregfile_32x46``) draw the same 2 mW as the larger files from a third of the area, and on
layout P3 most of their drop lay in M5, M6 and M7 (``runs/pac2_grid_trunk.rst``). Their macro
grid therefore puts M6 and M7 straps at 2.7 um, half the core's pitch, so that each M5 strap runs
at most 1.35 um to an M6 strap and each M6 strap at most 1.35 um to an M7 strap, joined on to M8.
Sign-off's static drop fell from 0.70% on P3 to 0.38% on P5, and P8 measures 0.38% (2.69 mV).

The placer aims at 75% of the routing capacity where it swells cells
(``GLOBAL_PLACEMENT_ARGS`` in ``flow/pac2_config.mk``), so that the clock tree and the repairs
after placement still find tracks in the clipper's core.

Spare cells
~~~~~~~~~~~

The clusters and the lattice are pac's. Two settings differ, both in ``flow/pac2_config.mk``.
Each spare input that a low level leaves free to switch (NOR2, AOI22, OAI22 and XOR2 inputs and
the flops' data inputs) gets a tie cell of its own, and the other inputs share the cluster's
tie cell. Timing repair would otherwise ask for a tie cell for each such input, which it cannot
give under dont_touch. The clusters are placed firm, so the legalizer after the tree cannot
spread them. Run P8 has 95 clusters and the ring clock's group, 5,613 spare cells of 482.3 um2
(2.48% of the 19,472.7 um2 of cells), and every cell lies within 19.06 um of a full cluster
(``make pac2-check-spares``), against 18.68 um on P3.

Clock tree
~~~~~~~~~~

pac2's tree has settings and scripts of its own (``flow/pac2_config.mk``,
``flow/pac2_cts_setup.tcl``, ``flow/pac2_clock_trunk.tcl`` and ``flow/pac2_cts_repair.tcl``), and
pac's stay as they are. Its top is a trunk that the project places, so that the mean does not
move with the placement; the tree builder works below the trunk's taps.

* Before the tree, the ``clk`` port's loads are split three times in two, along the longer side
  at the median of their register count, into eight regions of equal register count (a clock gate
  weighs the registers behind it). Each region's loads move to a ``BUFx24`` tap at their weighted
  centroid. The clipper's nine clock gates of 700 registers or more stay apart, since a tap above
  their deep trees would add a stage where the tree is already deepest.
* The builder builds below each tap and each large gate with pac's LVT buffers from ``BUFx4`` to
  ``BUFx24``, sink clusters of 35 driven by ``BUFx12f``, a slew aim of 50 ps at the register
  clock pins at SS, the non-default rule of twice the width and spacing above the registers, and
  no latency asked of any register.
* The trunk replaces what the builder put above the taps: two ``BUFx12f`` roots beside the
  ``clk`` pin, and for each tap and each group of large gates within 15 um of each other a branch
  of its own, with a driver in a row under the first root and a repeater at least every 110 um,
  first south and then across. The branches of the regions within 15 ps of the latest hang
  without a driver on the second root, which saves them a stage.
* Each branch's delay is set from its region's measured mean: ``BUFx4`` delay buffers ahead of
  the driver and then each size of the last one and of the driver, toward a common target. The
  trim moves that target toward an aim of 278 ps on placement wires and may set it up to 28 ps
  below the latest region, which keeps those regions late within the skew limit.
* The input-port registers of each of the four input fences are clocked from a spine that leaves
  the trunk at the input of the tap nearest the fence: a ``BUFx24`` there drives a wide net to a
  ``BUFx24`` beside the fence, which drives the fence's leaves, with delay buffers beside the
  fence sized toward each fence's aim. The spines are built after the trim.

The 56 macro clock pins hang on leaves of their region's tree as in pac, and the ring's
input-port leaves are fed from one level higher in the ring tree, whose root is delayed to the
core tree's mean.

.. list-table:: Core tree, run P8, clock report on the final layout
   :header-rows: 1

   * - Corner
     - Mean flop arrival (chip's balance point)
     - Insertion (limit 350 ps)
     - Skew (limit 80 ps)
     - Latest input-port register
   * - SS
     - 260.1 ps (261.2 ps)
     - 318.2 ps
     - 64.2 ps
     - -11.8 ps
   * - TT
     - 196.1 ps (193.9 ps)
     - 234.4 ps
     - 42.2 ps
     - -5.7 ps
   * - FF
     - 160.2 ps (156.1 ps)
     - 197.4 ps
     - 38.4 ps
     - -1.7 ps

Every port register lies within 30 ps of the mean at every corner, and every input-port register
ahead of it. The farthest is a vertex port register 28.9 ps ahead at SS, 1.1 ps inside the limit,
and the latest input-port register at FF lies 1.7 ps ahead (stage 1 of the attribute bus). On P8
the latest trunk region lay at 300.2 ps, and a room of 28 ps let the trim reach 278.9 ps, at the
cost of skew: 64.2 ps at SS against P5's 52.2 ps. On run P5 the same trunk design, built on the
placement of run P3 instead, landed within 1.6 ps of its mean on P5's before the trim, where the
builder's own tree moved 14.8 ps between the two.

The input ports also get data-path delay for the clock window: pac2's repair sees their minimum
input delay 10 ps (core links) and 18 ps (ring) below zero, so that input hold covers pac's
window (integration notes, section pac2). The constraints of sign-off and of the views keep
their minimum of zero.
