Layouts G10c and P8: event counters at the link transfers
==========================================================

Counters 0, 1, 7 and 8 now count transfers on the slot, vertex and setup links, raised by the
port units (commit ``aea394f``). The change adds a few registers to the port units and takes
three event registers out of the assembler and the intake, so both macros were synthesized and
laid out again from their own RTL, with every other input as it was. pac's new layout no longer
needs ECO A, whose frozen start was layout G8.

Both first passes closed timing in the layout tool (worst setup slack +20.9 ps on pac and +29.9
ps on pac2, no hold miss) and failed the project's clock report. Every layout here was built by
``make final`` or ``make pac2-final`` at eight threads; the tree trials ran the tree step alone at
three threads from G9's placement.

pac: the tree's natural latency
-------------------------------

G9, the first pass with release 1.4's tree settings, came out 13.5 to 16.2 ps late at every
corner. The tree builder made nine levels, and the root trim in ``cts_repair.tcl``, which can
only add delay or resize the root, got no nearer its aim than 306.3 ps::

   cts_repair.tcl: core tree mean flop arrival 313.2 ps with a BUFx24_ASAP7_75t_L root, 306.3 ps with a BUFx12f_ASAP7_75t_L root and root delay none, aim 287.0 ps
   clock_report: FAIL: slow clk: mean flop arrival 277.4 ps is +16.2 ps from the chip's balanced arrival of 261.2 ps, limit 5 ps
   clock_report: FAIL: fast clk: mean flop arrival 169.6 ps is +13.5 ps from the chip's balanced arrival of 156.1 ps, limit 5 ps

Layout G8 had the same failure with the spare flops and the smaller buffers
(``layout_g8.rst``). Four trials of the tree step from G9's placement changed the sink clusters
alone:

.. list-table::
   :header-rows: 1

   * - Trial
     - Clusters
     - Levels
     - Natural
     - Trimmed
     - Latest input-port register
   * - G9
     - 35 registers, default diameter
     - 9
     - 313.2 ps
     - 306.3 ps
     - -13.7 ps
   * - C1
     - 35 registers, 80 um across
     - 8
     - 314.7 ps
     - 308.5 ps
     - -8.4 ps (28 moved)
   * - C2
     - 40 registers
     - 8
     - 298.8 ps
     - 286.9 ps (with a root delay)
     - -11.6 ps
   * - C3
     - 38 registers
     - 11
     - 311.8 ps
     - 304.9 ps
     - -16.9 ps
   * - C4
     - 35 registers, 100 um across
     - 8
     - 292.1 ps
     - 287.2 ps (root resized)
     - -10.7 ps

The builder's result does not follow the cluster size in order, so no size was chosen for its
trend. The tree step's clock report read C2 at +7.6, +8.0 and +8.2 ps from the balance point and
C4 at +4.2, +4.8 and +4.8 ps, with C4's skew at SS 40.4 against 48.9 ps, so ``flow/cts.mk`` took
C4's clusters up to 100 um across.

G10a, built with them, reproduced C4's tree and failed the spare check: the legalizer after the
trim's buffers moved ``spare_29_flop_0`` 3.2 um down, so cluster 29 stood 5.67 um tall against
4 um::

   check_spares: FAIL: every cluster is compact: widest 5.51 um (cluster 64), tallest 5.67 um (cluster 29), limit 8 by 4 um

G10b held the spare cells from their creation after global placement, as pac2 does. That changed
the detailed placement around them, and the tree came out at 276.3 ps, so the trim added a root
delay buffer to reach 287.5 ps. The final layout then read +5.5, +6.2 and +6.5 ps, and up to 47
input-port registers of the slot port lay after the mean. The trim's figure on placement wires
lay 20.8 ps above the final mean at SS, against 28.9 ps on G9 and 25.7 ps on G10c, so a root delay
is judged poorly there.

G10c holds the spare cells from the start of the tree step (``cts_setup.tcl``), so placement is
G10a's and the legalizer cannot move them. The tree came out at 295.2 ps with nine levels, and the
trim reached 288.3 ps by resizing the root alone. Its final clock report passes, and a second
build from the same commit gave the same final DEF (SHA-256 ``ed46bfa0...``).

pac2: the trim's room
---------------------

P6, the first pass with release 1.5's trunk, read +1.4, +4.3 and +5.9 ps from the balance point
at SS, TT and FF. The latest trunk region lay at 300.2 ps, and the trim, which may leave regions
late by its room at most, stopped at a trunk target of 280.2 ps with the flops' mean 3.6 ps above
its aim of 278 ps::

   pac2_cts_repair.tcl: core tree mean flop arrival 295.2 ps untrimmed, 281.6 ps on a trunk target of 280.2 ps, aim 278.0 ps
   clock_report: FAIL: fast clk: mean flop arrival 162.0 ps is +5.9 ps from the chip's balanced arrival of 156.1 ps, limit 5 ps

The final skew at SS was 60.0 ps against the limit of 80 ps. A room of 24 ps (P7) stopped the trim
at 279.8 ps and passed with FF at +5.0 ps. A room of 28 ps (P8) lets the trim reach 278.9 ps in
three rounds, and P8 reads -1.1, +2.2 and +4.1 ps with a skew of 64.2 ps at SS.

Results
-------

Figures of the layout tool and the project's checks, before the whole sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - G8 (release 1.4)
     - G10c
     - P5
     - P8
   * - Worst setup slack, layout tool
     - not recorded
     - +29.4 ps
     - not recorded
     - +23.1 ps
   * - Mean ``clk`` arrival from the balance point, SS / TT / FF
     - -4.8 / -1.8 / +0.3 ps
     - +1.4 / +3.4 / +4.6 ps
     - -3.7 / +0.3 / +2.6 ps
     - -1.1 / +2.2 / +4.1 ps
   * - Insertion at SS; skew at SS
     - 302.8 ps; 44.3 ps
     - 303.4 ps; 43.9 ps
     - 309.7 ps; 52.2 ps
     - 318.2 ps; 64.2 ps
   * - Latest input-port register from the mean, SS / FF
     - not recorded / 0.0 ps
     - -11.9 / -2.7 ps
     - not recorded
     - -11.8 / -1.7 ps
   * - Hold buffers; SLVT cells
     - 4.75%; 7.85%
     - 5.35%; 6.50%
     - 4.27%; 6.34%
     - 4.02%; 5.93%
   * - Global-route overflow, units
     - 455
     - 554
     - 47
     - 20
   * - Final DEF (SHA-256)
     - ``3c98fe22``
     - ``ed46bfa0``
     - ``ceebadf3``
     - ``2e690ec2``

Both layouts keep FF within 1 ps of the 5 ps limit: pac at +4.6 ps and pac2 at +4.1 ps. pac's
trim stopped 1.3 ps above its aim, and pac2's 0.9 ps above.

Sign-off
--------

G10c passed its whole sign-off, ``signoff run signoff/pac.toml --record`` at commit ``d27e5ba``
with the layout of ``e0647e6`` (23 minutes)::

   SIGNOFF PASS pac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: pac, sign-off's figures
   :header-rows: 1

   * - Figure
     - G8
     - G10c
   * - Setup slack, func, SS / TT / FF; shift, SS
     - +25.5 ps; +1,097.4 ps
     - +38.5 / +214.3 / +285.0 ps; +1,098.9 ps
   * - Hold slack, SS / TT / FF
     - +32.0 / not recorded / +10.7 ps
     - +26.3 / +17.4 / +9.7 ps
   * - Clock skew; port skew
     - not recorded; 23.7 ps
     - 42.7 ps; 23.1 ps
   * - Static drop
     - 0.58% (4.05 mV)
     - 0.58% (4.05 mV)
   * - Power at the workload; clock network
     - 68.0 mW; not recorded
     - 67.2 mW; 5.73 mW
   * - Cells synthesized, placed; cell area
     - 64,797, 81,844; 12,515 um2
     - 64,634, 82,801; 12,544 um2
   * - Lines and branches covered; mutants caught, all and control
     - 99.8%, 97.4%; 96.7%, 95.0%
     - 99.8%, 97.4%; 96.7%, 95.0%

The scan shift simulation through all 16 chains, the four-state reset simulation and the proof of
the final netlist against the RTL (34 s) pass on G10c.

P8's whole sign-off, ``signoff run -j 10 signoff/pac2.toml --record`` at commit ``ce070c4`` (42
minutes), passed every check but one::

   FAIL  mutants      1 of 2 items passed, 1514 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL pac2 (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The new RTL moved the draw. Four survivors are those of P5's draw (rows 11, 14, 20 and 29,
argued in ``doc/verification.rst``), and row 28 is new: the write of the buffer rule's room for
the eighth-oldest context (``allowance[7]`` in ``pac_clipper.sv``) goes to the sixth's. The
draw's simulations start from all ones, so that context's room stays at 127 and it is admitted
without the rule. No run of the bench overran the buffer with it, and no clip rate moved, so it
survived. Applied by hand, it overran the buffer and sent wrong fans once a quarter of the
clipped triangles were 13-vertex polygons among triangles crossing one to four planes, with
``setup_ready`` low 30% of the time and in stretches of 50 to 449 cycles, which fill the buffer
as far as the rule allows. The RTL matched the reference model on the same traffic. The clipload
run gained that traffic as a phase of its own, and the draw then caught row 28 there (``signoff
run -j 6 signoff/pac2.toml --only mutants``: 26 of 30 caught, 86.7%).

.. list-table:: pac2, sign-off's figures
   :header-rows: 1

   * - Figure
     - P5
     - P8
   * - Setup slack, func, SS / TT / FF; shift, SS
     - +25.5 / +286.1 / +361.9 ps; +1,104.2 ps
     - +39.5 / +302.9 / +370.7 ps; +1,095.4 ps
   * - Hold slack, SS / TT / FF
     - +29.3 / +18.0 / +9.5 ps
     - +23.3 / +17.6 / +9.4 ps
   * - Static drop; power at the workload; clock network
     - 0.38%; 102.6 mW; 9.45 mW
     - 0.38% (2.69 mV); 102.0 mW; 9.22 mW
   * - Cells synthesized, placed
     - 103,258, 131,082
     - 102,859, 130,615
   * - Lines and branches covered; control mutants caught
     - 99.84%, 98.62%; 19 of 20
     - 99.84%, 98.64%; 19 of 20

The scan shift simulation through all 16 chains (1,526 flops each), the four-state reset
simulation and the proof of the final netlist against the RTL (75 s) pass on P8.
