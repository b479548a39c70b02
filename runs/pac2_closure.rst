pac2 closure: clock tree, polygon buffer congestion and run P3
===============================================================

Run P2 met setup and hold on pac2's frozen RTL, but its clock tree missed the insertion limit
and lay far behind the chip's balance point, and global routing overflowed around the polygon
buffer. This record takes the tree apart level by level, gives the two tree designs that were
taken to an extracted layout, the floorplan change at the polygon buffer, and run P3, the layout
that closes pac2. The synthesized netlist is P2's (``758d4570...``) throughout. Clock figures are
from the project's clock report (``make pac2-clock-report CLOCK_STAGE=...``), arrivals midway
between the early and late derated edges, unless a table says late edges.

Delay budget of P2's tree
-------------------------

``flow/clock_budget.tcl`` walks every sink's clock path back to the ``clk`` pin at one corner and
splits its late arrival into the wire from the pin to the root, the root, each branch level, the
clock gates and the leaf, and ``flow/clock_budget.py`` sums the parts (``make pac2-clock-budget
CLOCK_STAGE=6_final``). The table compares P2's final layout with G8's (release 1.3, the final
database of a rebuild that is byte for byte the release's), at SS on the hand-off parasitics.

.. list-table:: Late arrival by part at SS, mean over the flops, ps
   :header-rows: 1

   * - Part
     - G8
     - P2
   * - Clock pin to root, wire
     - 15.5
     - 13.1
   * - Root cell and its wire
     - 34.2
     - 34.7
   * - Branch cells
     - 148.2
     - 205.5
   * - Branch wires
     - 25.6
     - 27.2
   * - Clock gates and their wires
     - 23.3
     - 18.6
   * - Leaf cell and wire to the register
     - 30.6
     - 35.8
   * - Total (macro clock pins, latest sink)
     - 277.3 (278.2, 302.8)
     - 334.9 (344.8, 370.8)
   * - Cells from the pin to a register
     - 6 to 8, mostly 7
     - 7 to 11, mostly 8 and 9

Nearly all of P2's 57.6 ps come from branch cells, about two levels more than G8 at 31 to 35 ps
a level. The wires, the root, the gates and the leaves cost about the same. The extra levels sit
at the top of the tree: from the root, P2 fans out to 1, 3, 6, 18, 32, 110 and 641 cells, where
G8 fans out to 1, 4, 26, 101, 276 and 425. The macros' pins add no latency of their own (their
views carry none), and their arrival is the leaf's. Three causes were found by building the tree
on P2's placement with one setting changed at a time and reading the tree step.

* The latency asked of the input-port registers. Any latency asked of any register, of the core
  or of the ring, made the tree builder build every branch of the core tree 17 to 27 ps later
  (266.2 to 291.8 ps without, 283.5 to 313.9 ps with the ask of either clock, on the same
  placement).
* The slew aim. The builder aims at the libraries' 33.1 ps at the registers, and on pac2's die
  that bounds the reach of each level. At 50 ps it built 9 levels in place of 11 and its mean on
  placement wires fell by 31 ps. At 42 ps it saved 3 ps more and at 38 ps it lost 13.
* The polygon buffer's two tiers. A macro's leaf cannot stand in the pin channel that both tiers
  share, so the leaves of bank 0 were legalized far from their pins, with 36 ps of wire to the
  latest macro, and the macros set the insertion (369.2 ps at a ``fakeregfile_32x46``).

Tree designs
------------

Two designs were taken through routing and judged on the extracted layout's clock report at SS,
TT and FF. The tree step only ranked candidates.

Design A builds the tree at a slew aim of 50 ps, asks no latency of any register, and moves the
leaf of each input-port register group one level up after the tree (``flow/pac2_cts_setup.tcl``
and ``flow/pac2_cts_repair.tcl``), on the new floorplan below. It missed the balance point by
5.6, 6.9 and 7.8 ps (layout A1). Raised leaves trade a cell for wire, so their lead shrank from
SS to FF, and 25 input-port registers at FF and most of the ring's input registers lay after
their means. Later runs of the same design with other limits for the raised leaves (A5, A6)
moved the mean by 2 ps at most.

The budget of A1 showed its excess in the leaves: at 50 ps the builder drove most sink clusters
with ``BUFx8`` at 41 ps, against 31 ps for G8's ``BUFx12f`` leaves. Design B keeps design A's
tree and adds three changes. Every sink cluster is driven by ``BUFx12f``, every level above the
registers gets the tree's non-default rule (double width and spacing), and the input-port
registers of each port fence are clocked from a spine of their own: a ``BUFx24`` at the root
drives a wide net to a ``BUFx24`` beside the fence, which drives the fence's leaves, with delay
buffers beside the fence until the registers lie about 24 ps ahead of the mean. The spine's lead
is made of cells, so it scales with the corner as the tree's delay does, and only the spine's
own wire does not. Layouts A8 and A9 tried the first two changes without the spines (A9, with
the slew aim of 50 ps, came out at +0.3, +1.0 and +1.9 ps), and B1, B3 and C1 tuned the spines.

.. list-table:: Counted designs, tree step (placement wires) against the extracted layout
   :header-rows: 1

   * - Figure
     - Design A, tree step
     - Design A, layout A1
     - Design B, tree step
     - Design B, layout P3
   * - Mean at SS / TT / FF, ps
     - 268.5 / 202.8 / 166.2
     - 266.8 / 200.8 / 163.9
     - 285.0 at SS, late edges, after the trim (the clock report was not run at the tree step)
     - 258.1 / 194.0 / 158.2
   * - From the balance point 261.2 / 193.9 / 156.1 ps
     - +7.3 / +8.9 / +10.1
     - +5.6 / +6.9 / +7.8
     - not run
     - -3.1 / +0.1 / +2.1
   * - Insertion at SS, latest sink
     - 328.7 ps
     - 322.8 ps
     - builder's estimate 261.3 to 282.9 ps before the spines and the trim
     - 317.1 ps
   * - Skew at SS
     - 58.9 ps
     - 56.7 ps
     - builder's estimate 21.5 ps
     - 61.4 ps
   * - Result
     - ranks only
     - miss: mean; input-port registers after the mean at FF and on the ring
     - ranks only
     - hit: every check of the clock report passes at SS, TT and FF

.. list-table:: Other layouts of the two designs, extracted clock report, mean from the balance point at SS / TT / FF
   :header-rows: 1

   * - Layout
     - Change
     - Mean, ps
     - What failed
   * - A5
     - A1, ring input leaves raised too
     - +6.5 / +7.7 / +8.5
     - mean, 91 input-port registers after the mean at FF
   * - A6
     - A5 with the wide rule on every level
     - +4.6 / +6.2 / +7.2
     - mean at TT and FF, port registers
   * - A8
     - wide rule, ``BUFx12f`` leaves, slew aim 42 ps
     - -0.4 / +2.1 / +3.8
     - input-port registers after the mean
   * - A9
     - wide rule, ``BUFx12f`` leaves, slew aim 50 ps
     - +0.3 / +1.0 / +1.9
     - input-port registers after the mean
   * - B1
     - A9 with spines of plain wire
     - -1.9 / +0.5 / +2.1
     - 8 port registers 30.4 ps ahead at SS
   * - B3
     - spines with the wide rule
     - -2.2 / +0.1 / +1.6
     - 783 port registers over 30 ps ahead at SS
   * - C1
     - B3 on the final floorplan and pins
     - -3.0 / +0.3 / +2.4
     - 292 port registers over 30 ps ahead at SS

Spines of plain wire (B1) lost most of their lead at FF. With the wide rule the estimate at the
tree step no longer sees the wire that the router lays, and the longest spines came out up to
11 ps further ahead than estimated (B3, C1). The aim of each spine at the tree step is therefore
taken from those layouts. The root trim's aim of 286 ps on placement wires comes from B3 and C1,
whose trimmed means lay 26.3 and 26.7 ps above the final figure, and puts SS about 2 ps early
because pac2's tree lands TT and FF 2 to 3 ps later against the balance point than SS.

Congestion at the polygon buffer
--------------------------------

P2's two tiers of the polygon buffer left 375 of its 582 overflowing edges over, under and
between the buffer's 14 macros. Bank 1 now stands in the south row between the vertex cache and
the reorder queue, one macro per pin channel, its last macro against the reorder queue's first
channel, and bank 0 hangs alone from the north edge at the east end (``flow/pac2_rows.tcl``).
The south pin gap moves west with it and holds the scan pins. On the same placement settings the
overflow before detailed routing fell from 582 to 246 edges, 6 of them at the polygon buffer.

The setup link's 226 pins then set the worst region, 72 edges beside the pins on the east edge:
each of its 0.57 um gcell rows carried six pins, their port nets and the nets into the port
registers. The setup link now takes slots of 0.192 um (``PIN_ORDER_SETUP_SLOT``), twice pac's,
and spans 10.6 to 54.0 um on the east edge. On layout C1 the east edge had no overflowing edge.

.. list-table:: Overflowing gcell edges after global routing and repair, by region
   :header-rows: 1

   * - Region
     - P2
     - FP1 (new macro rows)
     - P3
   * - Polygon buffer, its channels and their mouths
     - 415
     - 6
     - 6
   * - East pin strip
     - 34
     - 72
     - 0
   * - West pin strip
     - 8
     - 22
     - 17
   * - Clip queue and the logic below it
     - 32
     - 10
     - 13
   * - Clipper logic, x 150 to 200 um, y 90 to 120 um
     - 8
     - 81
     - 117
   * - Total edges at the end of global routing
     - 582
     - 246
     - 169

The clipper's core now holds most of the remaining edges, all horizontal, at x 150 to 200 um and
y 90 to 120 um, where the lanes' datapaths are densest. The router cleared every edge on every
layout of this record, and detailed routing of run P3 ended with no violation. The aim of no
overflow before detailed routing is not met.

Run P3
------

Run P3 is design B on the new floorplan and pins, at commit ``24f57a8``, built from the
floorplan at eight and ten threads into ``build/pac2``, with P2's netlist. The layout tool's own
figures on its way:

.. code-block:: text

   pac2_cts_repair.tcl: attribute_stage1_fence: 320 input-port registers on 12 leaves of a spine with 2 delay buffers, -19.8 ps from the mean
   pac2_cts_repair.tcl: setup_port_fence: 450 input-port registers on 14 leaves of a spine with 1 delay buffers, -19.7 ps from the mean
   pac2_cts_repair.tcl: slot_port_fence: 67 input-port registers on 4 leaves of a spine with 3 delay buffers, -19.5 ps from the mean
   pac2_cts_repair.tcl: vertex_port_fence: 289 input-port registers on 13 leaves of a spine with 1 delay buffers, -17.8 ps from the mean
   pac2_cts_repair.tcl: core tree mean flop arrival 288.0 ps with a BUFx24_ASAP7_75t_L root, 285.0 ps with a BUFx16f_ASAP7_75t_L root and root delay none, aim 286.0 ps
   route_eco.tcl: routed, slow: setup 25.1 ps (TNS 0.0), hold 26.6 ps (TNS 0.0)
   route_eco.tcl: routed, fast: setup 366.7 ps (TNS 0.0), hold 8.8 ps (TNS 0.0)
   shift_hold.tcl: repaired, fast: setup 1138.4 ps, hold 11.0 ps (TNS 0.0)

The placed design at SS with ideal clocks misses by 71.1 ps (68 endpoints), on the cone of the
clipper's age order that set P2's -61.1 ps. The tree step's repair closes it (+20.9 ps), and
the router's repair on the routed database found nothing to route again. The shift repair added
2,394 hold buffers.

The project's checks of the final layout (``make pac2-check-final``) all pass:

.. code-block:: text

   check_cells: pass: 8032 hold buffers take 655.2 um2, 3.40% of 19284.5 um2 of cells, limit 10%
   check_cells: pass: 12830 of 128833 cells are SLVT, 9.96%, limit 25%
   check_gating: PASS (24,457 flops, 68.8% behind a gate)
   check_spares: pass: 5613 spare cells take 482.3 um2, 2.50% of 19284.5 um2 in 128833 cells, bounds 1.5% to 3.0%
   check_spares: pass: every standard cell lies within 18.68 um (Manhattan, center to center) of a full cluster, limit 20 um
   check_floorplan: pass: chains of 1528 to 1529 flops are balanced within one
   check_floorplan: all checks passed
   clock_report: all checks passed
   check_pins.py: 1325 pins agree

``make pac2-sim`` passed on the final netlist (``SCAN SHIFT PASS: 16 passed, 0 failed`` and
``RESET X PASS: 5 passed, 0 failed``), and ``make pac2-handoff`` wrote every view. The clock
report is kept as ``doc/pac2_clock_report.txt``.

The whole sign-off ``signoff run -j 10 signoff/pac2.toml --record`` took 55 minutes, with the
views and the project's checks running beside it for its first 15, and peaked at 26.6 GiB over
its process tree (``flow/memory_peak.py``). It passed 28 checks and wrote pac2's 19 figures to
``runs/signoff.csv``. Its record check failed on one item, because the pending row
``pac2:record`` still stood with nothing failing under it, and the row was then removed. The
same command run again alone on the same layout after the removal (commit ``d84efc4``, 45
minutes, peak 27.7 GiB) ended SIGNOFF PASS and wrote the same figures::

   SIGNOFF PASS pac2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first run's record check::

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row pac2:record: remove the row
   SIGNOFF FAIL pac2 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Sign-off of run P3 against run P2
   :header-rows: 1

   * - Figure
     - P2
     - P3
   * - Setup slack, func, SS / TT / FF
     - +43.6 / +318.4 / +364.6 ps
     - +37.4 / +315.9 / +365.2 ps
   * - Hold slack, func and shift, SS / TT / FF
     - +32.0 / +18.1 / +10.1 ps
     - +32.4 / +18.8 / +9.0 ps
   * - Setup slack, shift, SS
     - +1,101.3 ps
     - +1,100.0 ps
   * - Clock skew and latency (sign-off's figures)
     - 58.8 ps, 316.5 ps
     - 61.3 ps, 257.0 ps
   * - Mean ``clk`` arrival, SS / TT / FF (sign-off's clocks check)
     - not recorded
     - 256.7 / 193.2 / 157.9 ps
   * - Port skew
     - 34.4 ps
     - 33.5 ps
   * - Static drop
     - 0.61% (4.3 mV)
     - 0.70% (4.9 mV)
   * - Power at the workload
     - 101.7 mW
     - 101.7 mW, 56.9 mW of it in the register files
   * - DRC, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - Cells placed, utilization of the core
     - 132,501, 59.6%
     - 128,833, 58.6%

The drop rose from 0.61% to 0.70% at the same power, and the aim of at most 0.60% is missed.
The integration notes give pac2's own drop and the chip's share that it leaves.

``flow/drop_by_macro.py`` reads sign-off's drop analysis (``ir/VDD.voltage.csv`` and
``ir/VDD.current.csv``) with the final DEF, and gives each register file its worst drop, the
current that enters it through the vias from its M4 rails to the macro grid's M5 straps, and their
ratio. On P3 and P2 it shows where the drop lies:

.. list-table:: Static drop at the register files, VDD, from sign-off's drop analysis of runs P2 and P3
   :header-rows: 1

   * - Register files
     - Current each
     - P2: drop, grid resistance
     - P3: drop, grid resistance
   * - Polygon buffer bank 0 (7 x ``fakeregfile_32x46``, north row)
     - 2.9 mA
     - 3.57-4.21 mV, 1.24-1.46 ohm
     - 3.48-4.06 mV, 1.20-1.41 ohm
   * - Polygon buffer bank 1 (7 x ``fakeregfile_32x46``)
     - 2.9 mA
     - 3.61-4.27 mV, 1.26-1.49 ohm (second tier, north)
     - 4.53-4.92 mV, 1.55-1.68 ohm (south row)
   * - Clip queue (5 x ``fakeregfile_64x64``)
     - 2.9 mA
     - 2.0 mV, 0.68 ohm
     - 1.93-2.00 mV, 0.66-0.68 ohm
   * - Vertex cache and reorder queue (9 x ``fakeregfile_128x64``)
     - 2.9 mA
     - not tabled
     - 1.34-1.45 mV, 0.47-0.51 ohm

The standard cells' worst drop is 1.9 mV anywhere on P3, so the figure is set by the register
files. Every file draws about the same current, but the 16.8 um tall ``fakeregfile_32x46`` takes
it through 44 M4-M5 and 12 M5-M6 vias, where a ``fakeregfile_64x64`` has 90 and 25 and a
``fakeregfile_128x64`` 220 and 35 (counted on P3 at bank 1's third file, the clip queue's third and
the vertex cache's third), and it sees two to three times their grid resistance. Bank 1's files in the south row see 0.3 ohm more than
bank 0's in the north row, with the same via counts at the macro: the difference lies in the grid
above them, which in the south row also feeds the clipper's core, the densest logic; which layer
carries it was not isolated.

Trial P4 (after the release run of 1.4 had started, not adopted) took the first cause on: P3's
flow with one change, a macro grid of its own for ``fakeregfile_32x46`` with M5 straps at half
the pitch (0.864 um), which doubles the vias from the files' rails to M5 and on to M6. The grid
script was a scratch copy of ``flow/pdn.tcl`` outside the repository; the layout was built from
synthesis at 8 threads in ``build/pac2_P4`` and its drop judged by ``signoff run --only ir``:

.. list-table:: Trial P4 against P3
   :header-rows: 1

   * - Figure
     - P3
     - P4
   * - Static drop, VDD (sign-off's ir check)
     - 0.70% (4.92 mV)
     - 0.61% (4.28 mV)
   * - Grid resistance at bank 1's files, south row
     - 1.55-1.68 ohm
     - 1.33-1.46 ohm
   * - Grid resistance at bank 0's files, north row
     - 1.20-1.41 ohm
     - 1.02-1.13 ohm
   * - Mean ``clk`` arrival, SS / TT / FF (clock report of the final layout)
     - 258.1 / 194.0 / 158.2 ps
     - 268.8 / 202.7 / 166.0 ps, +7.6 / +8.8 / +9.9 ps from the balance point: fails
   * - Port registers from the mean at SS (clock report of the final layout)
     - within 30 ps
     - 86 of 1,447 over 30 ps (farthest -31.7 ps): fails
   * - Input-port registers (clock report of the final layout)
     - all ahead of the mean
     - all ahead of the mean (latest at FF -5.8 ps)
   * - Global-route overflow
     - 169 edges
     - 199 edges
   * - Cells placed; hold buffers (project check)
     - 128,833; 3.40%
     - 128,596; 3.28%

Twice the vias took 0.2 ohm off each small file, not half its resistance, so most of the rest
lies above M6, and the drop stays just over the 0.60% aim. The grid change also moved the
placement, and with it the clock tree: before its trim the core tree's mean on placement wires
came out at 298.9 ps, where P3's was 288.0 ps. The trim can only add latency (root sizes and a
root delay buffer), so against its aim of 286 ps it kept 295.6 ps, and the final mean lay 7.6 to
9.9 ps late. (The clock report first read for P4 was the tree step's, at 12.0 to 13.2 ps late on
its wire estimate; the figures above are the final layout's.) P3's untrimmed tree was only 2 ps over that aim, so any layout whose tree comes out
later misses the balance point until the tree itself is made faster; a new trim aim alone does
not mend it.

``make clock-budget`` at the tree step (SS, flops' mean, placement wires) places P4's extra
11.5 ps (296.0 against 284.5 ps) in the tree's top: the root wire +2.1 ps, the first branch
level's wire +5.9 ps and its cells +3.0 ps, and 1,226 sinks on paths of eight cells where P3 has
154; the gates and leaves are within 0.3 ps. The builder chose other places for its five
first-level buffers on P4's placement, so the top of the tree, which no setting of the project
holds, moves the mean by about 10 ps from one placement to the next. A trunk of the project's
own, placed and kept, with the builder below its taps, would hold it. A trial on P3's placement
with the tree's slew aim at 60 ps instead of 50 (trial T2, not recorded further) made the
untrimmed tree slower, 292.1 against 288.0 ps, so a looser slew aim does not give the room. A layout that adopts the denser grid needs that, and more grid above M6 over the
south row to reach 0.60%. P4 was not
signed off whole and is not released.


pac and ECO A
-------------

pac was built again from synthesis in ``build/pac_check14`` once the tree change had landed
(commit ``24f57a8``), and ECO A from it in ``build/eco_a_check14``. The synthesized netlist
(``881fd408...``), the final DEF (``3c98fe22...``), the final database (``1187182c...``) and
ECO A's patched DEF (``90eea1e1...``) are release 1.3's byte for byte. The ECO target then
stopped at its checks, which need the base's floorplan DEF, not built in that folder; the patched
DEF was already written.

Not run or open
---------------

* The release bars (``--release``) have not been applied to P3; the release run gives them.
* Global routing still overflows on 169 edges, most in the clipper's core.
* The static drop of 0.70% misses the 0.60% aim. It lies at the polygon buffer's small register
  files, worst at bank 1's in the south row (above); trial P4's denser macro grid reached 0.61%
  and was not adopted.
* The lead of the setup link's input registers at FF is 0.6 ps, the least of any port group.
* Each metal revision bit's low tie drives both inputs of one gate of the ring node, two loads
  where repair allows one. Repair leaves them, because the revision ties are kept under
  dont_touch for metal-only changes, and warns three times (RSZ-9918). The write-mask ties that
  warned on P2 no longer do.
* The tree step's clock report of P3 was not run; its trimmed mean on placement wires is the
  layout tool's figure.
* ``make pac2-check-views`` against the passing sign-off: the reload of the netlist, SPEF and
  SDC (every figure within 5 ps of sign-off) and the GDS against the LEF pass. The timing model
  fails six findings at SS, each a model margin better than sign-off's by more than the 5 ps
  tolerance on an east-edge output: the setup link's output setup by 6.6 ps (502.7 against
  496.1 ps), ``setup_valid``'s setup by 6.7 ps and the hold of ``setup_valid``,
  ``setup_data[148]``, ``attr_out_data[0]`` and ``attr_out_data[10]`` by 5.4 to 7.5 ps. Traced
  later to the check: at each output it kept the top's worst-slack path, whose edge the neighbor
  register's edge-dependent setup or hold time chose, while the pin's worst arrival came on the
  other edge (``setup_valid``: the model's falling output at 454.8 ps against the rising one at
  446.8 ps that the check took; sign-off's worst, falling, 453.4 ps). With each pin judged at
  its worse edge (commit ``8dc8f16``) the check passes on the same views, largest excess 1.2 ps.
* The view checks were made design-aware for pac2 (``VIEW_DESIGN``); pac's own view check ran
  again in the release run's folder and passed (``release_1_4.rst``).
