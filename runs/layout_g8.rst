Layout G8: spare cells and the ID register
==========================================

Layout G8 is release 1.2's design with the ID register and its metal revision tie cells, and 65
spare cell clusters laid down after global placement, on the outline, pin order and macro
placement of release 1.1. It was built by ``make`` at commit ``a65ebc0`` (eight threads) and signed
off whole with ``--record``::

   SIGNOFF PASS pac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks pass on it: ``make check-final`` (cells, gating, spares, floorplan and
chains, clock report, pins), the scan shift simulation through all 16 chains, the four-state reset
simulation and the proof of the final netlist against the RTL (28 s).

Spare trials
------------

The first two trials of the spares used release 1.2's clock tree settings. Both met setup and
hold on the flow's own timing, but the tree came out later than the root trim can correct. The
trim in ``cts_repair.tcl`` can only add delay toward its aim of 287 ps on placement wires::

   cts_repair.tcl: core tree mean flop arrival 335.1 ps with a BUFx12f_ASAP7_75t_L root, 335.1 ps with a BUFx12f_ASAP7_75t_L root and root delay none, aim 287.0 ps
   clock_report: FAIL: slow clk: mean flop arrival 305.7 ps is +44.5 ps from the chip's balanced arrival of 261.2 ps, limit 5 ps
   clock_report: FAIL: slow clk: insertion 357.0 ps ..., limit 350 ps

The same RTL without spares gave 300.0 ps on placement wires and 270.6 ps at SS on the final
layout, so the new netlist alone already moved the nine-level tree past the aim. The 264 spare
flops sit 8.4 ps after the mean on average, which moves the mean by only about 0.1 ps: the cause
is the tree's depth, not where the spares are.

Five trials of the tree step from the same placement (``4_cts`` only, four threads) gave the
natural arrival on placement wires and the trimmed one:

.. list-table::
   :header-rows: 1

   * - Tree settings
     - Levels
     - Natural
     - Trimmed
     - Latest input-port register
   * - Release 1.2 (BUFx4, x8, x12f)
     - 9
     - 335.1 ps
     - 335.1 ps
     - -12.3 ps
   * - BUFx16f and BUFx24 added
     - 9
     - 300.3 ps
     - 293.1 ps
     - -9.0 ps
   * - and sink clusters of 30
     - 9
     - 301.5 ps
     - 287.4 ps (with a root delay)
     - -9.1 ps
   * - and sink clusters of 35
     - 8
     - 292.9 ps
     - 286.3 ps
     - -11.8 ps
   * - and sink clusters of 40
     - 7
     - 288.6 ps
     - 287.4 ps
     - +8.1 ps, 23 registers without an earlier leaf

A looser ``-max_skew`` of 60 ps changed nothing. With clusters of 40 the tree can no longer clock
the input-port registers ahead of the mean, and with 30 it needs a delay buffer at its root and
read 9.3 ps late at FF at the tree step. ``flow/cts.mk`` now takes the two large buffers and
clusters of 35, and the tree step's clock report read 264.8, 198.7 and 162.0 ps at SS, TT and FF,
about 5 ps above the final figures as on the earlier trials.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - G8
     - G7 (releases 1.1 and 1.2)
   * - Setup slack, func, SS (sign-off)
     - +25.5 ps
     - +28.5 ps
   * - Hold slack, SS / FF (sign-off)
     - +32.0 / +10.7 ps
     - +27.8 / +9.6 ps
   * - Setup slack, shift, SS
     - +1,097.4 ps
     - +1,102.5 ps
   * - Mean ``clk`` arrival, SS / TT / FF (limit 5 ps from 261.2 / 193.9 / 156.1)
     - 256.4 / 192.1 / 156.4 ps
     - 261.7 / 193.0 / 154.4 ps
   * - Insertion and skew over flops, spare flops and macro clock pins, SS
     - 302.8 ps and 44.3 ps
     - 297.7 ps and 37.1 ps
   * - Latest input-port register from the mean, FF
     - -0.0 ps
     - -0.2 ps
   * - Port registers from the mean (sign-off)
     - 23.7 ps
     - 20.9 ps
   * - Static drop
     - 0.58% (4.05 mV)
     - 0.58% (4.05 mV)
   * - Synthesized cells
     - 64,797
     - 65,228
   * - Placed cells, spares included
     - 81,844 (80,084 without the 1,760 spares)
     - 79,530
   * - Cell area
     - 12,515.1 um2 (12,275.7 um2 without spares)
     - 12,176.5 um2
   * - Spare cells
     - 1,760 cells, 239.4 um2, 1.91% of the cell area
     - none
   * - Utilization of the core by cells and macros
     - 58.27% (57.45% without spares)
     - 57.1%
   * - Hold buffers
     - 7,333, 595.0 um2, 4.75%
     - 5,847, 466.8 um2, 3.83%
   * - SLVT cells
     - 7.85%
     - 4.52%
   * - Scan chains
     - 16 of 1,042 to 1,043 flops
     - 16 of 1,025 to 1,026 flops
   * - Global route overflow
     - 455 edges
     - 365 edges
   * - Power at the workload
     - 68.0 mW
     - 67.4 mW
   * - Register files
     - 42.2 mW
     - 42.2 mW
   * - Sequential
     - 11.5 mW
     - 11.2 mW
   * - Clock network
     - 6.5 mW
     - 6.5 mW
   * - Combinational
     - 7.8 mW
     - 7.5 mW
   * - Leakage
     - 0.12 mW
     - 0.09 mW

The spare flops are clocked in every cycle and their tied inputs never switch, so they add to the
clock and sequential power alone. The deeper hold repair (1,486 more hold buffers) follows the
larger tree, whose leaves spread 44 ps at SS against 37 ps on G7. The synthesized netlist has 431
cells fewer than G7's although the ID register adds a read term. The cause was not looked into;
the proofs of the final netlist against the RTL and against the synthesized netlist passed.

The spare check's table on G8 (``make check-spares``)::

   check_spares: pass: 65 full clusters and the ring clock's group, each with its whole mix []
   check_spares: pass: 1760 spare cells take 239.4 um2, 1.91% of 12515.1 um2 in 81844 cells (12275.7 um2 in 80084 cells without them), bounds 1.5% to 3.0%
   check_spares: pass: every cluster is compact: widest 5.78 um (cluster 50), tallest 2.70 um (cluster 7), limit 8 by 4 um
   check_spares: pass: every standard cell lies within 19.30 um (Manhattan, center to center) of a full cluster, limit 20 um; mean 9.60 um
   check_spares: pass: 3124 spare inputs tied, every spare output open, 264 spare flops each on the tree of its clock, on scan_en and in its place on a chain (0 misses) []
   check_spares: pass: metal revision bit 0: u_low drives _05295_ to u_ring_node._0360_, the pair 0.162 um apart in one row, limit 1 um and one row []

.. list-table:: Spares by kind
   :header-rows: 1

   * - Kind
     - Cells
     - Area
   * - NAND2x1, NOR2x1
     - 260 each
     - 22.7 um2 each
   * - INVx1
     - 260
     - 11.4 um2
   * - AOI22x1, OAI22x1
     - 130 each
     - 19.0 um2 each
   * - XOR2x2
     - 130
     - 20.9 um2
   * - BUFx4
     - 130
     - 13.3 um2
   * - INVx4
     - 130
     - 11.4 um2
   * - SDFHx1 on ``clk``
     - 260
     - 94.8 um2
   * - SDFHx1 on ``ring_clk``
     - 4
     - 1.5 um2
   * - TIELOx1
     - 66
     - 2.9 um2

On copies of a trial layout's DEF the check failed on a spare output connected to a net, a
flop's scan input cut, a cluster removed (31.8 um then), a revision tie cell moved 5 um from its
partner, a truncated DEF and a missing chain file.

Margins and what was not checked
--------------------------------

Three figures are near their limits. The mean ``clk`` arrival at SS lies 4.8 ps before the chip's
balance point against a 5 ps limit, the latest input-port register at FF lies on the mean itself,
and the farthest cell is 19.3 um from a full cluster against 20 um. Each cluster's tie cell drives
48 inputs; repair warns about it and leaves it, and sign-off's electrical check passed. The
check reads dont_touch from no file; a query of the final database found it on every spare gate,
tie cell and tie net and on none of the spare flops.
