pac2 sign-off memory
====================

A whole sign-off of pac peaked at 30.2 GB on a clean checkout of release 1.3, and pac2 has about
1.5 times its cells on a machine of 47 GiB with no swap. Each sign-off group was therefore run
alone on copies of a pac2 layout in ``build/mem_trial``, one group after the other, each with
its own ``--out`` and on all 15 cores (sign-off's default, as in a whole run). The peaks come
from ``flow/memory_peak.py``, which sums the resident memory of the command's process tree every
0.5 s. A second sampler read the same tree once a second for the size of each process, its
proportional set size and the machine's available memory. Every group started with at least 43
GiB available.

The layout is the full pass that ``build/pac2`` held before run P1, from the netlist of 103,057
cells (sha256 ``18f7a947...``) on the frozen outline (262.278 x 163.89 um). It has 119,306
placed cells of 18,222 um2 and, once routed, 131,178 cells of 19,483 um2 and 1.08 m of wire,
about 1% less than run P1. The placed trial is its ``3_place`` DEF, with a GDS streamed from
that DEF by KLayout with the kit's cell layouts, as the flow's GDS step does (the register files
have none). The routed copy is its ``6_final`` DEF and GDS. Each trial configuration equals
``signoff/pac2.toml`` but for the build folder and the DEF and GDS it names.

Both layouts carry the spare tie nets that share their names with their tie cells, which run P2
later renamed. The final netlist that sign-off writes then stops every check that reads it::

   ERROR: Cannot add cell `\spare_0_tie_1' because a signal with the same name was already created

So gatesim, equiv, rtl, structure, crossings, power and ir were measured on a copy of each DEF
with those 3,108 nets renamed. As configured, those checks stopped within seconds, and the
groups peaked at 6.63 GiB (function), 2.18 GiB (logic) and 5.62 GiB (layout). On the routed
copy the same clash left 2,477 tie nets without parasitics, and parasitics passed on the
renamed copy. Timing, power and drop cannot run on the
placed trial, since extraction finds no routed net, so they were measured on the routed copy.

Measured peaks
--------------

.. list-table:: Peak memory of each group run alone, 15 cores
   :header-rows: 1
   :widths: 10 16 9 40 9

   * - Group
     - Measured on
     - Peak
     - Largest processes
     - Run time
   * - function
     - placed, nets renamed
     - 7.39 GiB
     - sign-off process 2.2 GiB, two simulator builds of 1.1 and 1.3 GiB, mutant proofs of
       0.3 GiB on the other cores
     - 515 s
   * - function
     - routed, nets renamed
     - 7.47 GiB
     - sign-off process 2.3 GiB, simulator builds of 1.1 to 1.3 GiB
     - 568 s
   * - logic
     - placed, nets renamed
     - 7.93 GiB
     - two crossing sessions of 2.8 GiB, sign-off process up to 4.5 GiB during the rtl
       check's random cycles
     - 828 s
   * - logic
     - routed, nets renamed
     - 5.84 GiB
     - sign-off process 3.5 GiB, two crossing sessions of 1.7 GiB
     - 611 s
   * - layout
     - placed, nets renamed
     - 5.74 GiB
     - sign-off process 3.9 GiB (power and ir cannot run)
     - 355 s
   * - layout
     - routed, nets renamed
     - 16.80 GiB
     - routing check, one strip at a time of 6.1 to 8.9 GiB at four threads, sign-off process
       7.1 GiB
     - 942 s
   * - decks
     - placed
     - 9.95 GiB
     - sign-off process 4.0 GiB, 15 DRC windows of 0.4 GiB
     - 196 s
   * - decks
     - routed
     - 13.34 GiB
     - sign-off process 6.7 GiB, 15 DRC windows of 0.43 GiB
     - 510 s
   * - timing
     - placed
     - 0.58 GiB
     - cannot run, no parasitics
     - 8 s
   * - timing
     - routed
     - 18.71 GiB
     - five timing sessions of 3.7 to 3.8 GiB side by side, then two audit sessions of 3.0
       GiB for 30 minutes
     - 2,541 s
   * - project
     - placed
     - 0.10 GiB
     - none (goals and record have no figures alone)
     - 1 s

The parasitics check alone on the routed copy repeated the timing peak (18.74 GiB against
18.71), since it starts the same five sessions. Sign-off starts a session on the database only
while its own estimate of the memory taken fits in 80% of the machine, and with pac2's database
of 217 MB it admitted five of the six timing sessions; the sixth started when the first ended.
The DRC windows share pages, so the decks peaks count about 2 GiB twice (10.9 GiB
proportional on the routed copy).

.. code-block:: text

   memory_peak.py: signoff run build/mem_trial/routed/pac2.toml --only timing ...: peak 18.71 GiB at 392 s of 2541 s, 4955 samples, exit 1
   memory_peak.py: signoff run build/mem_trial/routed_renamed/pac2.toml --only layout ...: peak 16.80 GiB at 294 s of 941 s, 1830 samples, exit 0
   memory_peak.py: signoff run build/mem_trial/routed/pac2.toml --only decks ...: peak 13.34 GiB at 232 s of 509 s, 981 samples, exit 0

Projection of the whole run
---------------------------

A whole run starts every check at once. Tool runs then share the cores, and the sessions on the
database are held back by the estimate above. The simulator, its compiler, the DRC windows and
the proofs have no estimate and are bounded by the cores alone. The sum of the largest peak of each group
(64 GiB) is therefore no forecast, and the projection adds what the routed
groups show running together, phase by phase, as pac's whole run scheduled them. These figures
are projected, at 15 cores on a routed layout, and no run measured them.

.. list-table:: Projected whole run of pac2, 15 cores, routed layout
   :header-rows: 1
   :widths: 16 62 12

   * - Phase
     - Side by side (measured sizes)
     - Projected
   * - First 7 minutes
     - sign-off process with the layout read (7.1 GiB), five timing sessions (18.8), simulator
       builds, compiles and mutant proofs (5.3), netlist reads (1.3)
     - 32.5 GiB
   * - Middle
     - sign-off process with every product (10.5), one routing strip (8.9), two audit sessions
       (6.0), the power or drop session (2.6), DRC windows on the free cores (3.4), gate-level
       runs and proofs (1.0)
     - 32.4 GiB
   * - Bound
     - database sessions at their largest measured share of the estimate (23.9), sign-off
       process (10.5), every free core on a tool of the largest measured size (6.5)
     - 40.9 GiB

The projected peak is about 33 GiB (35 GB), against 47.2 GiB installed, and the bound leaves
about 6 GiB. The sign-off process's 10.5 GiB is 7.1 GiB measured with the routed layout read,
plus the 2 GiB that the rtl check's random cycles added in the logic run, plus about 1 GiB of
netlists; scaling pac's 7.7 GB by the database size (1.58 times) gives 11.3 GiB instead. At
``-j 10`` fewer tools without an estimate run together, so that run should lie a few GiB lower.

.. list-table:: Whole sign-offs of pac2, ``signoff run -j 10 signoff/pac2.toml``, measured
   :header-rows: 1

   * - Layout
     - Peak
     - At
     - Run time
     - Largest tool at the peak
   * - Run P1
     - 24.53 GiB
     - 425 s
     - 2,462 s
     - a timing session (shift, FF)
   * - Run P2
     - 27.99 GiB
     - 1,516 s
     - 2,543 s
     - the routing check (one strip at four threads)

Run P1's whole run lost its seven checks on the final netlist in seconds, so only run P2's
figure is a whole run. It lies about 5 GiB under the projection at 15 cores, which fits five
fewer cores for the tools without an estimate, and no check needs a 'tool:' row for memory.

What was not measured
---------------------

* A whole run on all 15 cores, and pac's placed trial against its routed layout.
* Gatesim, power, ir and timing on the placed trial, which cannot run there, and every check on
  the final netlist as configured, which stops on the name clash. Those figures come from the
  renamed copies.
* Run P1 and run P2 themselves. The layout measured has about 1% fewer cells, and its final
  netlist predates the RTL freeze's decode of w, so the rtl check failed on 170 registers of
  ``u_intake.u_mul_guard_x`` there. That result says nothing of P1 or P2.
* Peaks shorter than 0.5 s. The sums count shared pages once for every process that maps them,
  so they read high, by about 2 GiB on the decks runs and by at most 0.3 GiB elsewhere.
* DRC ran on 92 of the die's 459 windows, as in every run without ``--seed``.
