pac2 grid, congestion and clock trunk: runs D1 to D3 and K1 to K3
==================================================================

Release 1.4 signed off ``pac2`` on layout P3 with a static drop of 0.70%, 169 overflowed
global-route edges in the clipper's core and a core tree that met ``pac``'s balance point with
2 ps of trim room. This record measures P3 first, then gives ``pac2``'s own grid (run D1), the
placement setting that clears the clipper's core (runs D2 and D3), and the clock trunk designs
built on D3's placement (runs K1 to K3). The synthesized netlist is P3's (``758d4570...``)
throughout, and every run used 8 threads.

P3 measured
-----------

Sign-off's power check of release run R1.4 puts P3 at 101.7 mW on the workload at TT
(``test=workload,seed=1``), of which the clock network takes 8.75 mW. That is the reference for
the trunk's clock power.

The grid resistance between the M9 straps and each register file was split by level with
``flow/grid_resistance.tcl`` (``make pac2-grid-resistance``). It solves the drop of ``VDD`` on the
final layout with the cell powers of sign-off's power table, the register files at the
specification's 2 mW each, sources along every M9 strap, and each metal's sheet resistance from
the platform's wire settings (M8 and M9 take M7's, which the platform leaves out). It then solves
again with one level at a thousandth of its resistance, and the fall in a file's drop is that
level's share. On P3 the whole-grid solution gives 5.00 mV at the worst file, where sign-off's ir
check gives 4.92 mV. The shares do not add up to the whole, because a level made nearly ideal also
carries current sideways. The script was seen to fail on a table with other columns, on a table
that names an instance missing from the layout, and on a table of two instances (the layout has
416,344).

.. list-table:: Fall in drop with one level at a thousandth of its resistance, P3, mV
   :header-rows: 1

   * - Level
     - Bank 1, worst file (4.99 mV)
     - Bank 0, worst file (4.18 mV)
     - Vertex cache file (1.04 mV)
     - Standard cells (1.93 mV)
   * - M9
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - V8 (M8 to M9)
     - 0.03
     - 0.03
     - 0.01
     - 0.01
   * - M8
     - 0.08
     - 0.06
     - 0.06
     - 0.04
   * - V7 (M7 to M8)
     - 0.08
     - 0.10
     - 0.03
     - 0.02
   * - M7
     - 1.02
     - 1.14
     - 0.32
     - 0.21
   * - V6 (M6 to M7)
     - 0.14
     - 0.17
     - 0.04
     - 0.03
   * - M6
     - 1.18
     - 1.29
     - 0.10
     - 0.07
   * - V5 (M5 to M6)
     - 0.24
     - 0.20
     - 0.06
     - 0.03
   * - M5
     - 2.92
     - 1.88
     - 0.33
     - 0.10
   * - V4 (M4 to M5)
     - 0.39
     - 0.40
     - 0.08
     - 0.11
   * - M4
     - 0.15
     - 0.12
     - 0.03
     - 0.01

The resistance lies in M5, M6 and M7 over the ``fakeregfile_32x46`` files, not in the vias or
above M7. Each file's 2 mW enters its M4 rails through M5 straps that run up to 2.7 um to the
nearest M6 strap, and the M6 straps run up to 2.7 um to the nearest M7 strap, since the core's
M6 and M7 stand at a 5.4 um pitch. A file a third the size of a vertex cache file draws the same
current through a third as many such paths. This also explains trial P4, whose doubled M5 straps
and vias took 0.6 mV off: the M6 and M7 runs stayed as they were.

Grid of its own: run D1
-----------------------

``flow/pac2_pdn.tcl``, named by ``pac2``'s settings, keeps ``pac``'s core grid (so the M9 supply
pins stay 1.6 um every 10.8 um) and its macro grid for the larger files, and gives the 28 polygon
buffer files a macro grid with M6 and M7 straps at half the core's pitch (2.7 um), joined to M5,
to each other and to M8. Four ways of strengthening the three layers were built on P3's
placement with the grid model above before the choice (same cell powers, grid rebuilt in place):

.. list-table:: Worst register file drop on P3's placement, grid model, mV
   :header-rows: 1

   * - Grid over the 32x46 files
     - Worst drop
   * - As P3
     - 5.00
   * - M5 straps 0.216 um wide in place of 0.12 um
     - 3.55
   * - M6 at 2.7 um
     - 3.37
   * - M5 0.216 um and M6 at 2.7 um
     - 2.82
   * - M6 and M7 at 2.7 um (adopted)
     - 2.52
   * - M5 0.216 um, M6 and M7 at 2.7 um
     - 1.95 (clip queue file; the cells 1.93)

The adopted grid leaves M5 over the files as it was and needs no wider strap. Run D1 is the flow
from synthesis with the new grid and nothing else changed. Its global route overflowed more than
P3's (305 against 174 units of congestion summed over the edges), and the untrimmed tree came out
at 296.1 ps on placement wires against P3's 288.0 ps: the grid moved the placement, as P4's did.

Congestion: runs D2 and D3
--------------------------

On P3 and D1 the overflow sits in the clipper's core, x 150 to 200 um and y 90 to 120 um, almost
all on horizontal layers (P3: M2 53, M4 76, M6 43). The cells there are no denser than elsewhere
(55 to 60% of each 10 um bin, as in the rest of the core). Of the horizontal wire that global
routing put in that box on D1, 21 mm belongs to nets shorter than 10 um, 28 mm to nets of 10 to
40 um and 30 mm to longer ones, and 6.1 mm (8%) to clock nets. The placer's own route estimate at
placement put the top 1% of that area at 0.944 of the capacity, under its default aim of 1.0, so it
swelled no cells there; the clock tree and the repairs after it then took the last tracks.

``pac2``'s settings now pass the placer an aim of 0.75 (``-routability_target_rc_metric``), so
that cells swell where the placement's routes already pass 75% of the capacity. Two aims were
built from D1's floorplan:

.. list-table:: Global-route overflow by layer, units summed over the edges
   :header-rows: 1

   * - Run
     - Placement aim
     - M2
     - M3
     - M4
     - M6
     - Total
     - Wire length
     - Untrimmed tree
   * - P3
     - 1.0
     - 53
     - 1
     - 76
     - 43
     - 174 (1 more on M5)
     - 1,362,947 um
     - 288.0 ps
   * - D1
     - 1.0
     - 83
     - 4
     - 156
     - 62
     - 305
     - 1,390,645 um
     - 296.1 ps
   * - D2
     - 0.85
     - 50
     - 1
     - 119
     - 45
     - 215
     - 1,397,795 um
     - 289.6 ps
   * - D3
     - 0.75 (adopted)
     - 9
     - 0
     - 14
     - 28
     - 51
     - 1,375,035 um
     - 302.8 ps

D3's remaining 51 units lie in two places. At x 70 to 90 um and y 137 to 160 um, 1 unit each on
G-cells of capacity 6: the east end of the clip queue's row, where the macros block M1 to M4 and
only M6 is left for horizontal wires over them. At x 190 to 200 um and y 90 to 100 um, 10 units
in the clipper's core. The router clears both (D3 routed with no violation). D3 met setup and hold
in the flow (worst setup slack +14.1 ps), with hold buffers at 3.53% of the cell area and SLVT at
7.35% of the cells.

Drop of D3
----------

``signoff run --only ir`` on D3's final layout (a temporary configuration pointing at D3's build,
with its own ``--out``; 16 minutes, 2.9 GB peak):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 946 s
   drop/VDD 0.38257 % (at most 2), 2.68 mV at u_clipper.gen_second_bank.u_polygon_buffer.gen_bank[0].u_bank.u_macro
   drop/VSS 0.29671 % (at most 2), 2.08 mV at u_clipper.u_polygon_buffer.gen_bank[6].u_bank.u_macro

0.38% against P3's 0.70% and the aim of 0.60%, so a chip that holds both macros keeps 1.62% of
its 2% for its own grid. The grid model gives 2.52 mV on D3 with sign-off's power table of D3.

pac and ECO A after the grid and after the trunk
------------------------------------------------

``pac``'s layout and ECO A's patched DEF were rebuilt in folders of their own (4 threads), once
from the working tree that carries the grid change and once from commit ``6b794b1``, which adds
the trunk, and compared with release 1.4's. Both rebuilds gave the same four files:

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.4
     - Rebuilt
   * - ``pac`` synthesized netlist
     - ``881fd408...``
     - ``881fd4088af8e61b...``
   * - ``pac`` final DEF
     - ``3c98fe22...``
     - ``3c98fe2261318fa9...``
   * - ``pac`` final database
     - ``1187182c...``
     - ``1187182c79751d80...``
   * - ECO A patched DEF
     - ``90eea1e1...``
     - ``90eea1e12ae6d5f4...``

Clock trunk: runs K1 to K3
--------------------------

On D3's placement the builder's own tree came out at 302.8 ps before its trim (aim 286 ps), and
D3's final clock report put the mean 11.0 ps late at every corner, with 414 port registers more
than 30 ps from it. The trunk replaces the top of that tree with cells at places that the project
computes. ``flow/pac2_cts_setup.tcl`` splits the ``clk`` port's loads (registers, and clock gates
weighted by the registers behind them) three times in two along the longer side at the weighted
median, into eight regions of equal register count, and puts a tap buffer at each region's
weighted centroid before the builder runs. The builder then builds below each tap, and
``flow/pac2_clock_trunk.tcl`` takes out what it put above them and draws the trunk: a root at the
``clk`` pin and a branch for each tap (a driver beside the root and a repeater at least every
110 um, first south, then across). Each region's mean arrival is measured, and each branch gets
delay buffers ahead of its driver, and a driver size, until its region lands on the common target.
The register files hang on their region's leaves as before, and the four port fences' spines leave
the trunk at the input of the tap nearest each fence.

.. list-table:: Counted trunk designs: tree step (SS, placement wires, late edges, flops' mean)
   against the final clock report (SS, TT and FF, from the balance point)
   :header-rows: 1

   * - Design
     - Tree step, untrimmed
     - Tree step, trimmed
     - Final, SS / TT / FF
     - Skew at SS
     - Port registers over 30 ps at SS
   * - K1: eight taps, one BUFx24 root, balanced on the latest region
     - 294.6 ps
     - 298.6 ps (no trim below the latest)
     - +16.5 / +17.1 / +17.0 ps: miss
     - 60.6 ps
     - 13
   * - K2: K1, with the clock gates of 700 registers or more on branches of their own, BUFx12f
       roots, and a second root for the branches within 15 ps of the latest
     - 291.1 ps
     - 292.6 ps (no trim below the latest)
     - +11.0 / +10.9 / +10.9 ps: miss
     - 60.6 ps
     - 78
   * - K3: K2, with a trim that may set the target up to 15 ps below the latest region (the skew
       room), aim 282 ps from K1 and K2
     - 291.1 ps
     - 283.0 ps
     - +1.3 / +3.7 / +5.1 ps: miss (FF)
     - 68.4 ps
     - 440 (the setup link's fence 32 ps ahead)

The tree step reads the flops' late mean on placement wires; the final report reads the mean of
the early and late edges on the extracted layout. For these trunks the final mean at SS lay 20.4
to 20.9 ps below the tree step's, and FF lay 3.8 ps later against the point than SS.

K1 balanced every region on the latest, and the latest regions were the west and south-east
ones, 145 to 221 um from the pin, and the region of the clipper's engine gate, whose gated tree
is the deepest (168 ps below its tap on K1, against 123 ps for an ungated region). K2 fed the
large gates from the trunk without a tap and gave the far branches the stage of their driver
back, which took 5 ps off. Neither four nor sixteen regions (313.2 and 300.4 ps balanced at the
tree step) nor all far branches on one root (304.0 ps) did better. Every remaining stage
costs 20 to 40 ps at SS, so K3 spent part of the skew limit instead: the regions above the target
keep no delay buffer, and the mean moves down while the skew grows by up to 15 ps. K3's setup link
fence came out 32 ps ahead of the mean at SS, 440 port registers beyond the 30 ps window: its
spine was set before the trim, and the trim moved the mean and not the region that the spine
leaves from.

The same trunk design built on P3's placement (tree step, D3's settings otherwise unchanged)
balanced on 294.2 ps against 294.3 ps on D3, with untrimmed means of 289.5 and 291.1 ps: 1.6 ps
apart, within the 3 ps aimed for. The builder's own tree moved 14.8 ps between the same two
placements (288.0 and 302.8 ps).

K3's design was then completed: the spines are built after the trim, and the trim's aim comes from
K3's extracted layout. Built in ``build/pac2`` from the committed scripts (run K3c, aim 280 ps),
the final clock report passes every check: the mean -0.6, +2.6 and +4.4 ps from the balance point
at SS, TT and FF, skew 54.1, 40.1 and 36.4 ps, every port register within 30 ps (farthest
-24.5 ps), every input-port register ahead of the mean (latest -14.6, -7.5 and -3.5 ps, the setup
link's). The trim reached the target 15 ps below the latest region, the end of its room: it
cannot go lower on this trunk, so the aim of 8 ps of trim room on either side is missed.

Layout P5
---------

P5 is the layout that the committed scripts build (commit ``6b794b1``): D3's grid and placement,
K3's trunk with the spines built after the trim, the trim's aim moved to 278 ps to centre the
three corners and its room to 20 ps (K3c reached its aim's floor at 15 ps with a skew of 54.1 ps
at SS), and a hold margin at the input ports for the clock window. The repair sees the minimum
input delay of the core links 10 ps below zero and the ring's 18 ps below zero, so that input hold
is repaired to 20 and 28 ps in the flow's own view (its hold margin is 10 ps); sign-off's
constraints keep the minimum of zero.

.. list-table:: P5 against P3, project figures on the final layout
   :header-rows: 1

   * - Figure
     - P3
     - P5
   * - Mean ``clk`` arrival, SS / TT / FF (clock report), from the balance point
     - -3.1 / +0.1 / +2.1 ps
     - -3.7 / +0.3 / +2.6 ps
   * - Insertion at SS; skew at SS / TT / FF
     - 317.1 ps; 61.4 / 41.6 / 34.4 ps
     - 309.7 ps; 52.2 / 39.2 / 35.3 ps
   * - Farthest port register from the mean at SS
     - -27.4 ps
     - -24.2 ps
   * - Latest input-port register, SS / TT / FF
     - -18.4 / -7.4 / -0.6 ps
     - -13.0 / -6.8 / -3.2 ps
   * - Global-route overflow, units (M2 / M3 / M4 / M6)
     - 174 (53 / 1 / 76 / 43, and 1 on M5)
     - 47 (8 / 2 / 16 / 21)
   * - Hold buffers; of them at port inputs; SLVT cells
     - 3.40%; not counted; 9.96%
     - 4.27% (10,276); 1,463; 6.34%
   * - Cells placed
     - 128,833
     - 131,082
   * - Flow's own slack after the routed repair, SS setup / FF hold
     - +25.1 ps / not recorded
     - +17.1 / +8.2 ps

The trim reached 277.2 ps against its aim of 278 ps, with the target 18.3 ps below the latest
region. SS lies 0.7 ps outside the aim of 3 ps from the balance point: FF lands 6.3 ps later
against the point than SS on this trunk, wider than the 6 ps that the aim allows across the three
corners, so no trim meets it at all three. The setup link's fence took one delay buffer and came
out at -11.3 ps at the tree step for an aim of -18 ps, the nearest that the spine's delay buffer
sizes and driver sizes gave. Its latest register is 3.2 ps ahead of the mean at FF, short of the 5 ps
aimed for. The project's final checks pass (cells, gating, spares, floorplan and the 16 chains,
pins, clock report), and so do the scan shift simulation through all 16 chains (24,457 flops), the
four-state reset simulation and the proof of the final netlist against the RTL (49 s). pac2's M9
supply pins on P5 are P3's, 1.6 um wide, one of each every 10.8 um (the same 48 pin shapes).

P5's whole sign-off, ``signoff run -j 10 signoff/pac2.toml --record`` in the development checkout
(45.5 minutes, 28.0 GiB at its peak by ``flow/memory_peak.py``), wrote pac2's row to
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 831 s
   PASS  ir           2 of 2 items passed, 1442 s
   PASS  clocks       16 of 16 items passed, 2717 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS pac2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off's figures, P3 (release run R1.4) against P5
   :header-rows: 1

   * - Figure
     - P3
     - P5
   * - Setup slack, func, SS / TT / FF
     - +37.4 / +315.9 / +365.2 ps
     - +25.5 / +286.1 / +361.9 ps
   * - Hold slack, func, SS / TT / FF
     - +32.4 / +18.8 / +9.0 ps
     - +29.3 / +18.0 / +9.5 ps
   * - Static drop, VDD
     - 0.70% (4.92 mV)
     - 0.38% (2.68 mV)
   * - Power on the workload at TT; of it the clock network
     - 101.7 mW; 8.75 mW
     - 102.6 mW; 9.45 mW
   * - Mean ``clk`` arrival at SS / TT / FF (clocks check)
     - 256.7 / 193.2 / 157.9 ps
     - 256.5 / 193.9 / 158.8 ps
   * - Skew; port skew at SS
     - 61.3 ps; 27.8 ps
     - 51.1 ps; 27.5 ps

The clock network's power rose by 0.70 mW (8%) over P3's, against the aim of no rise: the trunk's
long branches and their repeaters, and the second root, add wire and cells that the builder's
tree did not have.

Sign-off's port slacks of P5 leave this clock window (``make pac2-port-window``, worst of SS, TT
and FF). The early side, the block clock later than its neighbor's, is the input hold, and the
late side the smaller of input setup and output hold:

.. list-table:: Clock window, P3 and P5 against pac's (G8)
   :header-rows: 1

   * - Clock
     - pac
     - pac2, P3
     - pac2, P5
   * - ``clk``, neighbor before / after the block's mean
     - 18.2 / 31.0 ps
     - 13.1 / 42.4 ps
     - 26.8 / 39.0 ps
   * - ``ring_clk``, neighbor before / after
     - 23.5 / 34.5 ps
     - 9.0 / 35.9 ps
     - 36.2 / 35.4 ps

P5's window covers pac's on every side, so pac's window serves both macros. The input hold on the
core links rose from 13.1 (attribute bus) to 26.8 ps (vertex link and slot stream), and on the
ring from 9.0 to 36.2 ps, by 1,463 hold buffers at the input ports (133 um2); input setup kept at
least 145.7 ps (slot stream) on the core links and 1,104 ps on the ring.

``make pac2-check-views`` on P5's views against that sign-off passes all three checks: the timing
model within 0.9 ps of sign-off at every link pin (``attr_out_data[314]``, hold at SS), the
netlist view within 5 ps, and the GDS's 1,327 pins on the LEF's.

A new checkout of commit ``a8f252b`` (P5's scripts, with a comment changed in pac2's settings)
with an empty ``HOME`` rebuilt P5 from synthesis to the final layout in 6 minutes at 8 threads,
byte for byte: synthesized netlist ``758d4570a019e949...``, final DEF ``ceebadf321b78e67...`` and
final database ``3cafd6636aad5f07...``. CI (``.ci/run``) passed its 10 steps in 750 s in a new
checkout of commit ``c1c8220`` with an empty ``HOME``.

Not done in this record: release 1.5's release run from a clean checkout, with its whole
sign-offs, hashes, times and peaks, which has a session of its own.
