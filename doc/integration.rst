Paikauhale-PAC integration notes
================================

Paikauhale-PAC is delivered as one hard macro for each of the eight geometry clusters. The die is
189.270 x 118.260 um, with vertex, slot and attribute inputs on the west edge, setup and
attribute outputs on the east edge, clocks, resets and the register ring on the north edge and
the scan ports on the south edge. Signals use M1 to M7, and the power pins are on M9. The
floorplan and clocking document derives these figures with ``doc/scripts/plan_figures.py``, and
the interface document states what is seen at each port.

Hand-off views
--------------

The Makefile builds every view from the repository (see the README). Routed databases, GDS,
netlists and parasitics are build products and are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - The routed block. The kit's register files have no layout, so the GDS holds them as empty
       cells at their places.
   * - LEF
     - Outline, signal pins on M4 to M7, ``VDD`` and ``VSS`` pins on M9, obstructions on M1 to
       M8 over the whole outline
   * - Liberty
     - One file for each corner, SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each
       written in a session with only that corner loaded, and without a driving cell on the
       clock port
   * - Netlist
     - The routed, scan-stitched Verilog netlist
   * - SPEF
     - Parasitics of the routed block. ASAP7 has one set of extraction rules, so one SPEF serves
       every corner.
   * - SDC
     - The constraints of mode ``func`` and mode ``shift``
   * - Pin order
     - Every pin by edge, in order, with its layer. The LEF's pin shapes follow it.

The register files' timing comes from a typical-only view, derated by 10% at every corner, so
every path into or out of a macro is an estimate until a characterized view exists.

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
include the insertion delay in their arcs from ``clk``. The measured insertion delay is in the
README's target table.

The block's input-port registers are clocked up to 30 ps before its mean arrival and its
output-port registers up to 30 ps after it, so a neighbor that sends data at the earliest (a
minimum delay of zero) meets hold without help from the chip.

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
     - One cycle for the M6 wire across the block, without a repeater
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
clock. Hold each reset low for at least 40 ns (8 ``ring_clk`` cycles), alone or together, as the
interface document states in its section Resets, which also says what each reset does at the
ports. The specification, section Resets, derives that length. While a domain is in reset its
ports accept nothing. The attribute pass-through keeps running through either reset.

Register ring
-------------

The block is one node of the register ring. ``ring_in_valid`` and ``ring_in_data`` come from the
previous node and ``ring_out_valid`` and ``ring_out_data`` go to the next, registered, one
``ring_clk`` cycle later. A node takes a packet whose hop count is zero and forwards any other
with the count decremented, so the host addresses this block by its position on the ring. The
interface document, section Register ring, gives the packet format and the registers.

Scan
----

Full scan uses 16 chains balanced within one flop, with mux-D scan flops. In mode ``shift``,
``scan_en`` is held at 1 and ``clk`` and ``ring_clk`` must be driven by one 10 ns tester clock in
phase. In mode ``func``, ``scan_en`` is held at 0. A chain that changes clock passes a lockup
latch. The kit's scan flops have only an inverted output, so a chain may invert its data. Each
chain's length and inversion are known once the chains are stitched, and they go to the chip team
with the netlist.

Power
-----

``VDD`` and ``VSS`` are M9 straps 1.6 um wide, one of each every 10.8 um, across the full height of
the block. Connect to them from the chip's M9 straps on the same tracks or from above. Nothing of
the chip's may run on M1 to M8 over the block.

The static drop limit of 2% a rail covers the chip and the block together. The block takes 0.5%
(3.5 mV at 0.70 V) from its M9 pins to its cells and leaves 1.5% (10.5 mV) to the chip, from the
bumps to the block's pins. The floorplan and clocking document, section Power grid, gives the
reason and the estimate. Each register file counts 2 mW. The block's measured power and drop are
in the README's target table.

Not yet verified
----------------

These figures rest on estimates and have not been measured on a layout.

* The cell area of 7,000 um2, and with it the outline, which is fixed at RTL freeze.
* The insertion delay, the skew over flops and macro clock pins, and the port-register offsets
  from the mean arrival.
* The delay of the attribute bus on M6, estimated by an RC-tree method.
* The static drop, estimated by hand without the via arrays between wide straps, and the block's
  power.
* Hold buffers at the register-file inputs against the limit of 10% of cell area.
* Pin access on the planned tracks and routing through the 6 um channels.
* Every register-file path, whose timing comes from a typical-only view.
