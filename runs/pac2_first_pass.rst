pac2 first pass: placed trial and run P1
========================================

The RTL of pac2 now decodes w in the vertex port, ahead of the intake's guard-band multipliers
(commit ``26af8da``). Its netlist was synthesized at eight threads into ``build/pac2``: 103,258
cells of 17,035.4 um2 with scan flops, sha256 ``758d4570a019...``. The outline rule gives the
same core as pac2's first netlist, 258.822 x 161.730 um at 52.95%, so ``flow/pac2_outline.mk``
keeps its sizes with the new hash and counts, and the pin order written for the new netlist is
the committed one line for line. The placed trial decided the vertex entry region, and run P1
took the chosen floorplan through the whole flow to GDS and the hand-off views in
``build/pac2``.

Placed trial
------------

The same floorplan was placed twice side by side at six threads, with the vertex entry region
(``build/pac2_region``) and without it (``build/pac2_noregion``). Timing is the project's placed
report at SS with ideal clocks on placement wires (``make pac2-timing TIMING_STAGE=3_place``).
The paths from the vertex port into the multipliers, which set the earlier trial's -64.8 ps,
no longer fail without the region and fail by 17.8 ps with it::

   region:     -17.8 ps  u_vtx_port.head_w[16]$_DFFE_PP_/QN -> u_intake.u_mul_guard_y.product_high_q[35]$_DFFE_PP_/D
   no region:  +29.5 ps  u_vtx_port.head_w[16]$_DFFE_PP_/QN -> u_intake.u_mul_guard_y.product_high_q[35]$_DFFE_PP_/D

.. list-table:: Failing setup endpoints by unit, worst slack, placed at SS
   :header-rows: 1

   * - Unit
     - Region
     - No region
   * - ``u_regs`` (event counters)
     - 11, -52.0 ps
     - none (+84.7 ps)
   * - ``u_clipper.gen_lane[0]``, ``[1]``
     - 33, -45.4 ps
     - 13, -17.7 ps
   * - ``u_intake``
     - 5, -21.2 ps
     - 3, -5.3 ps
   * - ``u_clipper.gen_age_order``
     - 1, -17.0 ps
     - 5, -61.1 ps
   * - ``u_clipper`` control
     - none
     - 28, -28.4 ps
   * - All
     - 50, WNS -52.0 ps, TNS -1,163.1 ps
     - 49, WNS -61.1 ps, TNS -649.5 ps

The worst paths of both placements are logic-bound. The worst without the region runs from
``u_clipper.context_outstanding[13][1]`` through 36 cells to
``u_clipper.gen_age_order.first_in_flight[6]`` (1,172.7 ps of arrival, no net over 16 fF), and
the worst with it is the carry of a 32-bit event counter in RVT cells. Both are cones that
sizing and threshold swaps shorten, and no path needs a change of the RTL.

Without the region the placement is kept. The region's own paths, the vertex port into the
multipliers, are 47 ps slower with it, the lanes 28 ps slower and the total negative slack
nearly twice as large. Its better worst slack comes from one cone of the age order, which lies
at -17.0 ps in the region's placement and at -61.1 ps without it, and which moves with placement
rather than with the region. The two placements were also taken through the tree step:

.. list-table:: Tree step on each placement (``4_cts``)
   :header-rows: 1

   * - Figure
     - Region
     - No region
   * - Setup after repair, SS, placement wires
     - +22.0 ps
     - +19.9 ps (+25.8 ps in the project's timing report)
   * - Hold buffers from the tree step's repair
     - 5,203
     - 7,300
   * - Tree levels and buffers
     - 10, 1,398
     - 11, 1,174
   * - Mean flop arrival after the root trim, placement wires (aim 287 ps)
     - 381.0 ps
     - 340.5 ps
   * - Clock report on placement wires, SS mean and insertion
     - 354.9 ps, 413.0 ps
     - 316.9 ps, 390.7 ps

The region's tree is 38 ps later at SS, against a mean that is already late. The placed target of
-58.8 ps (5% of the period) is missed by 2.3 ps without the region, on that one cone, and met
with it. ``flow/pac2_port_regions.tcl`` now holds the port fences alone, and the floorplan check
no longer looks for the region. Run P1's placement is the trial's placement without the region,
DEF for DEF.

Run P1
------

Run P1 is the first full pass in ``build/pac2``, at eight threads, with pac's tree plan, firm
spare clusters with a tie cell for each input that a low level leaves free, and 16 chains. Every
stage's database is kept. Setup is at SS and hold at the worse of SS and FF, in mode func unless
marked. Cell area counts standard cells with spares (macros add 5,128.5 um2).

.. list-table:: Stages of run P1
   :header-rows: 1
   :widths: 20 12 10 18 12 12 16

   * - Stage
     - Setup
     - TNS
     - Hold
     - Overflow
     - Router
     - Cell area
   * - Placement, ideal clocks
     - -61.1 ps
     - -649.5 ps
     - +11.9 ps (SS)
     - not run
     - not run
     - 18,225.7 um2
   * - Clock tree and repair, placement wires
     - +25.8 ps
     - 0
     - +10.0 ps (repair)
     - not run
     - not run
     - 19,314.1 um2
   * - Global route and repair
     - +25.2 ps
     - 0
     - +10.0 ps (repair)
     - 582 edges
     - not run
     - 19,520.0 um2
   * - Detailed route, extracted
     - +30.6 ps
     - 0
     - +8.9 ps (FF)
     - n/a
     - 0
     - 19,520.0 um2
   * - Hold repair in mode shift
     - shift +1,100.8 ps
     - 0
     - shift +10.4 ps (FF), from -68.1 ps (SS)
     - n/a
     - 0
     - 19,733.5 um2
   * - Final, hand-off SPEF
     - +39.9 ps (+30.6 ps on the flow's SPEF)
     - 0
     - +10.1 ps (FF)
     - n/a
     - 0
     - 19,733.5 um2

The router left 24 violations after its first iteration and none at the end, and the repair on
the routed database found no net to route again and no timing to repair. The shift repair added
2,773 hold buffers on the scan paths, and its route went from 116 violations to none. Hold
buffers take 1,019.1 um2 (5.16%): 3,157 at macro inputs, 1,132 at port inputs, 3,072 on scan-in
paths and 5,008 others. SLVT cells are 4.58%.

The final timing was read by the layout tool in a short session of its own for each mode and
corner, outside the flow's targets, with that corner's views alone and the hand-off SPEF::

   final_timing: func SS setup 39.9 ps TNS 0.0, hold 32.1 ps TNS 0.0
   final_timing: func TT setup 319.8 ps TNS 0.0, hold 18.1 ps TNS 0.0
   final_timing: func FF setup 367.0 ps TNS 0.0, hold 10.1 ps TNS 0.0
   final_timing: shift SS setup 1101.2 ps TNS 0.0, hold 32.1 ps TNS 0.0
   final_timing: shift FF setup 1138.9 ps TNS 0.0, hold 10.1 ps TNS 0.0

The worst setup path at SS runs inside the clipper's age order
(``gen_age_order.margin[6][3]`` to ``gen_age_order.allowance[10][4]``), and the worst hold at FF
is a scan-in path inside the assembler.

Clock tree
~~~~~~~~~~

The tree builder gave 11 levels and 1,174 buffers. Its mean on placement wires was 346.5 ps
with a ``BUFx24`` root and 340.5 ps with the trim's ``BUFx12f`` root and no delay, far above the
aim of 287 ps, which the trim can only approach by adding delay::

   cts_repair.tcl: core tree mean flop arrival 346.5 ps with a BUFx24_ASAP7_75t_L root, 340.5 ps with a BUFx12f_ASAP7_75t_L root and root delay none, aim 287.0 ps
   cts_repair.tcl: 0 input-port registers moved to earlier leaves, 0 without one within 20 um; the latest lies -19.7 ps from the mean

.. list-table:: Clock report of run P1's final layout, core tree
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Limit
   * - Mean flop arrival
     - 311.7 ps
     - 233.8 ps
     - 189.3 ps
     - within 5 ps of 261.2, 193.9, 156.1 ps
   * - From the balance point
     - +50.5 ps
     - +39.9 ps
     - +33.2 ps
     - 5 ps
   * - Insertion, latest late edge
     - 370.8 ps (a flop)
     - 279.6 ps (a macro)
     - 233.5 ps (a macro)
     - 350 ps
   * - Latest macro clock pin (``fakeregfile_32x46``)
     - 369.2 ps
     - 279.6 ps
     - 233.5 ps
     - 350 ps
   * - Skew over flops and macro clock pins
     - 60.2 ps
     - 46.4 ps
     - 45.1 ps
     - 80 ps
   * - Farthest port register from the mean
     - -25.8 ps
     - +20.9 ps
     - +21.2 ps
     - 30 ps
   * - Latest input-port register
     - -17.3 ps
     - -12.1 ps
     - -9.7 ps
     - before the mean

The ring tree's mean is 5.8 ps after the core tree's at SS, with 345.8 ps of insertion. The
macro groups' means lie 6.2 to 13.3 ps after the flop mean at SS, and pass-through stage 2 lies
18.3 ps after it, inside the 30 ps window.

One tree trial was spent on the balance point (``build/pac2_cts_cluster64``, run P1's placement
with sink clusters of 64). It built 10 levels and moved the trimmed mean on placement wires
from 340.5 to 332.6 ps, but the insertion stayed at 390.6 ps on placement wires and the 320
registers of pass-through stage 2 left the port window (+50.9 ps at SS), with 8,971 hold
buffers. The plan was not changed. The balance point, the insertion and the port window are
open for the closure of pac2.

Congestion
~~~~~~~~~~

Global routing ended with 593 tracks of overflow on 582 gcell edges, and the congestion report
after repair lists 472 edges. No edge was short of tracks at the end of global routing, and
detailed routing left no violation. Each edge was classed by where it lies:

.. list-table:: Congested edges after repair, by region
   :header-rows: 1

   * - Region
     - Edges
     - Cause
   * - Over the polygon buffer, both tiers, nearly all over its first column
     - 149
     - Pin nets of the six columns to its east cross it on M6, the only horizontal layer over a
       macro (415 of 507 nets there reach a macro pin)
   * - Logic under the polygon buffer, y 105 to 129 um
     - 78
     - Clipper logic at the mouths of bank 1's channels (1,422 nets, 252 with a macro pin); the
       tightest spot, 110% at (204.1, 124.3) um, lies there
   * - Polygon buffer channels and tier edges
     - 148
     - Both tiers' pins share one 6 um channel a column
   * - East and west pin strips
     - 68
     - Port nets from the pins into the fences, and the fences' clock leaves
   * - Clip queue and reorder queue
     - 28
     - Their channels and the routes over them
   * - Elsewhere
     - 1
     -

The second pass on pac2's earlier netlist, with the region (``build/pac2_pass2``), had 263 edges
after repair. 78 of them lay in the strip between the vertex port's fence and the region's west
edge, and only 23 over the polygon buffer. Without the region the clipper spreads further west,
and more of the buffer's pin nets come from there across its first column.

Checks and pictures
-------------------

``make pac2-check-final`` ran on the final layout. Cells (hold buffers 5.16%, SLVT 4.58%), gating
(68.8% of 24,465 flops behind a gate, no gates in series), spares (97 clusters, 2.50%, reach
18.31 um, 4,660 tied inputs, metal revision pairs), the floorplan and chains (53.15%, 28 macros
in their groups, pins in order, port registers within 9.99 um, M2 to M7, 16 chains of 1,529 to
1,530 flops) and the pins of the views (1,325 agree) pass. The clock report fails four checks:
the mean at SS, TT and FF and the insertion at SS. The pin check was run on its own, because
check-final stops at the clock report. ``make pac2-sim`` passed on the final netlist::

   SCAN SHIFT PASS: 16 passed, 0 failed
   RESET X PASS: 5 passed, 0 failed

``make pac2-picture`` drew ``doc/images/pac2_floorplan.png`` and ``doc/images/pac2_routed.png``
from run P1's final DEF.

.. image:: ../doc/images/pac2_floorplan.png
   :alt: Floorplan of run P1, with the register files, the cells by unit, the spare clusters and the pin groups
   :width: 720

Not run or open
---------------

* Sign-off was not run on run P1. The drop over the 28 macros, DRC, LVS and sign-off's own
  timing are therefore not known, and the final timing above is the layout tool's, on the
  hand-off SPEF.
* The equivalence of run P1's netlist with the RTL was not run.
* The mean clock arrival misses the balance point at every corner and the insertion at SS
  exceeds 350 ps, at flops and at the polygon buffer.
* Hold at FF has 10.1 ps in both modes, the repair margin and no more.
* Global routing overflows on 582 edges, most of them over and under the polygon buffer. The
  router cleared them on this layout, but the buffer's pin nets crossing its first column on M6
  are the first place to look if a later layout does not route.
* The placed worst slack without the region misses -58.8 ps by 2.3 ps.
* The region was taken only to the tree step, not through routing.
* The macro power views (``make pac2-power-views``) were up to date from the kit's views and were
  not written again.

Run P2 and the first whole sign-off
-----------------------------------

The first whole sign-off of run P1 (``signoff run -j 10``, 41 minutes) failed on seven checks
that read the final netlist (gatesim, equiv, rtl, structure, crossings, power, ir), each with
the same error::

   ERROR: Cannot add cell `\spare_0_tie_1' because a signal with the same name was already created

Each tie cell of its own had been given a net of its own name, and extraction left those 3,108
nets without parasitics. The nets are now ``spare_N_low_M`` (``flow/spare_cells.tcl``). Run P2
repeats P1 from global placement with that change alone, at eight threads, in a folder of its
own, and is now ``build/pac2``. Placement, tree and routing came out as in P1: the same setup,
hold, clock report, overflow and checks. The project's cell, gating, spare, floorplan and pin
checks pass on P2, the clock report fails as on P1, and the scan shift (16 chains) and
four-state reset simulations (5 checks) pass.

The whole sign-off of run P2 (``signoff run -j 10 -D build=build/pac2_p2 signoff/pac2.toml``,
42 minutes, commit ``0cbd31e``) passed 28 checks and failed one::

   SIGNOFF FAIL pac2 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   error run: runs/signoff.csv has no row for pac2: run once with --record, and commit it

``record`` stands in ``signoff/pending``, since the first recorded run of pac2 belongs to its
closure. Its main figures:

.. list-table:: Sign-off of run P2
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +43.6 / +318.4 / +364.6 ps
   * - Hold slack, func and shift, SS / TT / FF
     - +32.0 / +18.1 / +10.1 ps
   * - Setup slack, shift, SS
     - +1,101.3 ps
   * - Clock skew, latency (sign-off's own figures)
     - 58.8 ps, 316.5 ps
   * - Port skew
     - 34.4 ps
   * - Static drop
     - 0.61% (4.3 mV)
   * - Power at the workload
     - 101.7 mW, of which 56.6 mW in the register files
   * - DRC, router violations, LVS
     - 0, 0, pass
   * - Coverage, lines and branches
     - 99.84%, 98.62%
   * - Mutants, all and control logic
     - 86.7%, 95.0%
   * - Cells synthesized and placed
     - 103,258 and 132,501 with 5,731 spares
   * - Die, core, utilization
     - 42,985 um2, 41,859 um2, 59.6% of the core by final cells and macros

The worst port slacks in sign-off's tables (``make pac2-port-window``) leave the vertex link
235.4 ps of input setup at its worst corner, against 31.0 ps on pac's G8, since ``vtx_valid``
now drives one gate into the arrival flag.

Open after this pass
--------------------

* The core clock's mean arrival is 311.7 / 233.8 / 189.3 ps at SS / TT / FF, 50.5, 39.9 and
  33.2 ps after the chip's balance point, against an aim of 5 ps. The insertion at SS is 370.8
  ps against 350 ps. The tree on pac's plan is 11 levels deep on the larger die, and the root
  trim can only add delay, so the tree itself has to become shallower.
* The placed worst slack is -61.1 ps against about -58.8 ps (5% of the period), on one cone of
  the buffer rule's first-in-flight count.
* ``record`` of the whole sign-off, as above.

pac unchanged
-------------

pac was synthesized again and laid out from a new build folder at the commit before P2's
sign-off: its netlist is ``881fd408...`` and its final database is byte for byte release 1.3's
(``1187182c...``). The DEF that the flow's write step gives from it equals the one that the
same step gives from release 1.3's database (``acb3b0f7...`` both), and the release's own final
DEF (``3c98fe22...``) is the final stage's DEF of that database. A full rebuild earlier in the
same work, before the spare net names and the decode of w, gave the final DEF ``3c98fe22...`` and
ECO A's patched DEF ``90eea1e1...`` byte for byte. ECO A's scripts and patches are those of
release 1.3, and both patches apply with no offset or fuzz.
