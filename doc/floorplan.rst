Paikauhale-PAC floorplan and clocking
=====================================

Paikauhale-PAC is one flat hard macro in ASAP7. Data flows from west to east. Vertices and slot
words enter on the west edge, output vertices leave on the east edge, and the register ring and
the clocks come in on the north edge. The 21 register files stand in two rows along the north
and south core edges, and the logic fills the center band between them, where the 320-bit
attribute bus also crosses the block on M6.

Every figure in this document is printed by ``doc/scripts/plan_figures.py``. The script reads
the kit's LEF, Liberty, ``setRC.tcl`` and extraction rules from ``$FLOW_HOME`` when you run it,
and it exits with status 1 when a plan check fails (a row that does not fit, pins that overrun an
edge, a budget below zero). Run it from the repository root::

    python3 doc/scripts/plan_figures.py
    python3 doc/scripts/plan_figures.py --cell-area AREA --cell-power POWER

Figures that depend on the register files' timing rest on a typical-only view and are
estimates. Figures that need a layout (final cell area, insertion delay, skew, drop) are plan
values here. The measured values are in the README's target table.

Outline
-------

The core is sized so that the synthesized cells (scan flops included) and the macros fill 53% of
it, at 1.6:1 with the long side west to east. Height is rounded up to whole rows (0.27 um) and
width up to whole sites (0.054 um). The margin between core and die is four rows high, and its
width keeps the die at 1.6:1 too.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Cell area, estimate before synthesis
     - 7,000 um2
   * - Macro area from the LEF sizes (9 x 8.36 x 33.6, 5 x 8.36 x 28.0, 7 x 6.08 x 16.8)
     - 4,413.5 um2
   * - Core area needed at 53%
     - 21,535 um2
   * - Core, width x height
     - 185.814 x 116.100 um (3441 sites x 430 rows)
   * - Utilization at that core
     - 52.91%
   * - Core to die margin, x and y
     - 1.728 um and 1.080 um
   * - Die, width x height
     - 189.270 x 118.260 um (1.600:1)

The outline is fixed at RTL freeze from the frozen netlist. Run the script with
``--cell-area`` set to that netlist's cell area, scan flops included, and the outline that it
prints joins the specification's limits. The placeable area is 13,800 um2 once the macros and
their channels are taken out, so the cells sit at about 51% there before taps, hold buffers,
repair and the clock tree are added.

The north row only just fits. It needs a core at least 185.36 um wide, which at 53% and 1.6:1
means at least 6,968 um2 of cells. If the frozen netlist comes out smaller, narrow the channels
of the polygon buffer, which need only 2.4 um for their pins (see `Channels`_), in the script's
plan inputs and run it again before the outline is frozen.

Macro rows
----------

All 21 macros are placed flush with the north or south core edge, pins facing west. Each group
sits beside the logic that reads and writes it. The LEF puts every pin on the west edge on M4 and
the clock and enable pins at the top of that edge, so the south row is placed R0 and the
north row MX, and both turn those pins toward the center band.

.. list-table::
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
     - 113.37
     - 119.37
     - 14.36
     - 170.81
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
     - 101.25
     - 107.25
     - 12.08
     - 185.81

Coordinates are in the core, with the south row at y = 0 and the north row's top edge on the
core's top edge (y = 88.10 um for the clip queue, 99.30 um for the polygon buffer). Snap each
origin to the placement grid when you place the macros. The center band runs from y = 33.60 to
88.10 um, 54.5 um high.

The west stubs of both rows and the east stub of the south row are 15 um, which is wider than the
14 um below which a row beside a macro gets no tap cell, and wider than the 10 um port-register
zone. The south row's gap between its groups is 26.6 um. The north row has no room for a 15 um
east stub as well as a gap of at least 14 um, so the polygon buffer group ends flush with the
east core edge and the gap between the two north groups is 14.45 um. That gap holds the north
pins, the ring port registers and the clock root. The ring logic sits below it, in the north
part of the center band, and not in a north-east corner.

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
     - 118.26 um
     - M4 2463, M6 1847
     - 14.9%
     - 92.54 um
   * - East
     - 546
     - 118.26 um
     - M4 2463, M6 1847
     - 12.7%
     - 83.14 um
   * - North
     - 102
     - 189.27 um
     - M5 3943, M7 2957
     - 1.5%
     - 9.79 um
   * - South
     - 33
     - 189.27 um
     - M5 3943, M7 2957
     - 0.5%
     - 3.17 um

The pins stand in the order of the table below, north to south on the side edges and west to east
on the north and south edges. Bit 319 of each attribute bus is at the north end and bit 0 at the
south end, on both edges, so bit i enters and leaves at the same height. The attribute span is
centered on the center band. North and south pins stand in the gaps between the macro groups,
because their port registers must lie within 10 um of them and cannot sit on a macro.

.. list-table:: Pin spans in die coordinates
   :header-rows: 1

   * - Edge
     - First pin to last
     - From
     - To
   * - West
     - ``slot_valid``, ``slot_ready``, ``slot_data[31:0]``
     - y 95.91 um
     - y 92.65 um
   * - West
     - ``attr_in_data[319]`` to ``[0]``
     - y 92.65 um
     - y 31.21 um
   * - West
     - ``vtx_valid``, ``vtx_ready``, ``vtx_data[287:0]``
     - y 31.21 um
     - y 3.37 um
   * - East
     - ``attr_out_data[319]`` to ``[0]``
     - y 92.65 um
     - y 31.21 um
   * - East
     - ``setup_valid``, ``setup_ready``, ``setup_data[223:0]``
     - y 31.21 um
     - y 9.51 um
   * - North
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data[47:0]``, ``ring_out_valid``, ``ring_out_data[47:0]``
     - x 90.86 um
     - x 100.65 um
   * - South
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - x 100.23 um
     - x 103.40 um

Attribute pass-through
----------------------

Stage 1 of the pass-through lies within 10 um of the west pins and stage 2 within 10 um of the
east pins. Each bit runs straight on M6 at its pin's height, mostly over the center band and for
the outer few bits over the edge of a macro row. Stage 1 drives the wire through one
``BUFx12f_ASAP7_75t_L``, and the wire ends at the D pin of the stage 2 flop.

The delay is estimated by the RC-tree method of "Architecture of Programmable Logic Devices",
section Passive switches, in which each series resistance contributes its value times all the
capacitance that lies beyond it. The wire is cut into 50 segments, and a via stack from M1 to M6
stands at each end. M6 resistance and capacitance come from the platform's ``setRC.tcl``. The
extraction rules give 11.88 ohm/um for M6, within 0.2%.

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
     - 175.8 um
   * - Wire length used for the budget (the core width)
     - 185.8 um
   * - Wire resistance and capacitance
     - 2,204 ohm, 32.7 fF
   * - Wire alone, rcL^2/2
     - 36.1 ps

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
     - 39.8 ps
     - 66.6 ps
   * - ``BUFx12f``
     - 1
     - 53.6 ps
     - 24.0 ps
     - 77.6 ps
   * - ``BUFx12f``
     - 2
     - 80.4 ps
     - 19.0 ps
     - 99.4 ps
   * - ``BUFx4f``
     - 0
     - 28.7 ps
     - 39.8 ps
     - 68.5 ps

The same article, section Active switches, gives the rule for spacing repeaters on a long wire.
A signal travels fastest when the delays of the wire segments add up to about the delays of the
repeaters between them. One ``BUFx12f`` stage takes 26.8 ps at SS, and an M6 wire reaches that
delay at 160 um, so the 186 um line is 1.16 spacings long and rounds to one segment. The bus
therefore needs no repeater, and the table agrees. The stage takes about 67 ps.

The bus takes one M6 track in three over its 61.4 um band. The M6 power straps take another 14%.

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
     - 5.4 um, 1.08 um over macros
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
tracks, as the M6 straps do of M6's, and the M5 straps take 7% of M5's.

The static drop limit is 2% of the supply on each rail, and it covers the chip and the block
together, since their drops add. The block takes 0.5% (3.5 mV at the typical corner's 0.70 V) and
leaves 1.5% (10.5 mV) to the chip. The chip's share is the larger because its path from the bumps
to the block's M9 pins is long and its M9 straps are thin, while the block's own grid spans less
than 190 um with dense straps. Sign-off feeds the block at its M9 pins, so its figure is the
block's share alone and must stay within 0.5%.

Each macro counts exactly 2 mW, which the power and drop runs get from copies of the three
macro views with their internal power set to zero. The estimate treats each strap as a line
loaded evenly along its length and fed at both ends by the layer above, whose worst drop is
IR/8, and adds the levels. It counts a single cut in each rail's via stack and leaves out the via
arrays where wide straps cross, which the sign-off run includes.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Static drop or limit
   * - Worst macro, ``fakeregfile_32x46`` (2 mW over 102 um2, 19.6 W/mm2)
     - 1.43 mV, 0.21%
   * - Cell power in the logic area that uses up the block's 3.5 mV
     - 109 mW
   * - Macros, 21 x 2 mW
     - 42 mW

The cell power is not known before the workload's power run. Run the script with
``--cell-power`` set to that run's figure to check the estimate. The measured drop is in the
README's target table.

Clock plan
----------

The core tree starts at the ``clk`` pin in the north gap. Flops and clock buffers are LVT, since
the RVT ``BUFx12f`` is 1.29 times slower at SS (47.9 ps against 37.2 ps at 23 fF). Clock wires
are estimated on M5 (19.30 ohm/um, 0.1716 fF/um) with ``set_wire_rc -clock -layer M5``.
Insertion delay is at most 350 ps, and skew is at most 80 ps over all flops and the 42 macro
clock pins together.

.. list-table:: Insertion budget at SS
   :header-rows: 1
   :widths: 60 40

   * - Stage
     - Delay
   * - Trunk from the pin to the farthest corner, 213 um on M5 with one ``BUFx12f`` repeater
     - 100.4 ps
   * - Clock gate ``ICGx1``, the wrapper's cell, driving one buffer
     - 46.3 ps
   * - Leaf ``BUFx12f`` driving 24 flops over 40 um
     - 35.0 ps
   * - Left for distribution levels
     - 168.3 ps
   * - One distribution level, ``BUFx12f`` driving eight buffers over 30 um
     - 37.3 ps

Four distribution levels fit, which is more than the tree needs. An ``ICGx1`` that drives four
buffers takes 80.8 ps, so each clock gate drives a single buffer. By the active-switch rule the
trunk's repeaters stand about 127 um apart on M5.

A macro clock pin loads 25.0 fF, 54 times a scan flop's 0.462 fF. Each macro's ``rclk`` and
``wclk`` hang together on one ``BUFx12f`` leaf of the register tree (48.0 ps at 51.7 fF, against
35.0 ps for a flop leaf), and no separate macro tree is built. Take the macro clock pins off the
clock net before the tree is built and join them to their leaves after it, so the tree builder
does not gather them on a tree of their own.

Hold at the macro inputs sets how close a macro's clock must stay to the flops that drive it.
Each macro input needs 50 ps of hold at every corner, and the hold buffer is ``BUFx2`` (18.2 ps at
FF with derate). The write masks are tied high and need none, which leaves 1,516 timed macro
inputs.

.. list-table:: Hold buffers at the macro inputs, FF
   :header-rows: 1

   * - Skew between macro clock and driving flops
     - Buffers an input
     - Area
     - Share of the cell area
   * - 0 to 10 ps
     - 2
     - 221 um2
     - 3.2%
   * - 30 ps
     - 4
     - 442 um2
     - 6.3%
   * - 80 ps
     - 6
     - 663 um2
     - 9.5%

Keep that local skew within 30 ps, or the macro inputs alone take most of the 10% that hold
buffers may use.

Port registers
~~~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers. Port registers lie within 30 ps
of that mean, the tighter of sign-off's two port-skew figures for ASAP7. Input-port registers are
clocked early, between 30 ps before the mean and the mean, and output-port registers between the
mean and 30 ps after it. "Architecture of Programmable Logic Devices", sections Fixed
interconnect (clocks and other global signals) and Provisions for synchronous design, gives the
reason. The clock's delay inside a block makes it sample an outside signal later than the clock
edge at its pin, which turns into a negative setup and a long hold at the boundary. With a
minimum input delay of zero, an input register clocked 30 ps late needs two ``BUFx2`` on each of
the 643 clocked inputs (94 um2), and an early one needs none. An output register at or after the
mean keeps hold at the neighbor, and its setup room is large.

Ring tree
~~~~~~~~~

``ring_clk`` enters in the north gap beside ``clk`` and gets its own tree over the ring node, the
shadow registers and the ring side of the crossings. Its insertion delay matches the core tree's
within 80 ps. In mode ``shift`` both clocks are one tester clock and are timed together, so a
matched ring tree keeps hold on the paths between the two domains within what the core tree
already needs. Lockup latches cover the scan chains where they change clock.

The measured insertion delay and skew for each macro shape and flop group are in the README's
target table.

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
     - 1176 - 35 - 80 - 35 - 88 x 1.05 - 26 - 67 x 1.05
     - 838 ps of slack
   * - Stage 2 to ``attr_out_data``
     - 1176 - 590 - 35 - 30 - 88 x 1.05
     - 429 ps for the output path

In the input row the 30 ps is the early clock of the input register, and in the output row it is
the late clock of the output register. The crossing takes exactly two cycles, and each of its
three paths has several hundred picoseconds to spare, so the bus needs neither a repeater nor a
third stage.
