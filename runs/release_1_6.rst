Release 1.6
===========

Release 1.6 carries ``pac`` on layout G11b, whose clipper takes polygon buffer entries by the rule
in age order at one lane too (``clip_draws.rst``), and ``pac2`` on layout P8, whose synthesized
netlist and layout the new RTL leaves as they were. Its release run R1.6 was made at commit
``a3aec0b``.

The release folder was a new clone of the repository at that commit with an empty ``build/`` and
an empty ``HOME``. The two release targets ran one after the other, never side by side, each
building its macro from synthesis to its views and then judging it, under
``flow/memory_peak.py``, which samples the resident memory of the target and all its processes:

.. list-table:: Release run R1.6, 03:09 to 04:34 UTC
   :header-rows: 1

   * - Target
     - What it builds and judges
     - Time
     - Peak memory
     - Verdict
   * - ``make signoff``
     - pac from synthesis to G11b's views, its final checks, the scan shift and reset
       simulations, equivalence of the final netlist, and the whole sign-off under ``--release``
     - 31 min (1,856 s)
     - 31.3 GiB
     - SIGNOFF PASS pac, 28 passed
   * - ``make signoff-pac2``
     - pac2 from synthesis to P8's views, its final checks, simulations and equivalence, and its
       whole sign-off under ``--release`` at 10 jobs
     - 54 min (3,226 s)
     - 28.4 GiB
     - SIGNOFF PASS pac2, 28 passed

In each run the lock check had no locked limits to read in that folder; ``signoff lock`` passes
in the development checkout. Frozen, antenna, rebuilt, levels and faults had nothing to judge.

Rebuilt byte for byte
---------------------

The clean build reproduced both layouts of the development checkout. SHA-256 of the release
run's files against the runs that made them:

.. list-table::
   :header-rows: 1

   * - File
     - Release run
     - Against
   * - pac, synthesized netlist
     - ``6053646d...``
     - run G11b: equal
   * - pac, final DEF
     - ``b73f9a32...``
     - run G11b: equal
   * - pac, final database
     - ``93add43e...``
     - run G11b: equal
   * - pac, final GDS
     - ``dacf6c07...``
     - run G11b: equal cell for cell and shape for shape (KLayout's layout comparison), though
       the files differ in the dates that the GDS writer puts in their headers
   * - pac2, synthesized netlist
     - ``67363899...``
     - run P8: equal
   * - pac2, final DEF
     - ``2e690ec2...``
     - run P8: equal
   * - pac2, final database
     - ``2a5b7eeb...``
     - run P8: equal
   * - pac2, final GDS
     - ``9498fcd5...``
     - run P8: equal by the same comparison, with other header dates

Excerpts
--------

pac (``make signoff``):

.. code-block:: text

   check_cells: pass: 7711 hold buffers take 632.3 um2, 4.98% of 12698.9 um2 of cells, limit 10%
   check_cells: pass: 4742 of 83660 cells are SLVT, 5.67%, limit 25%
   check_spares: pass: 1760 spare cells take 239.4 um2, 1.89% of 12698.9 um2 in 83660 cells (12459.5 um2 in 81900 cells without them), bounds 1.5% to 3.0%
   check_floorplan: pass: cells with scan flops (11142.7 um2) and macros (4413.5 um2) fill 53.55% of the core, for 53.0%
   clock_report: pass: slow clk: mean flop arrival 261.5 ps is +0.3 ps from the chip's balanced arrival of 261.2 ps, limit 5 ps
   clock_report: pass: typical clk: mean flop arrival 196.4 ps is +2.5 ps from the chip's balanced arrival of 193.9 ps, limit 5 ps
   clock_report: pass: fast clk: mean flop arrival 159.9 ps is +3.8 ps from the chip's balanced arrival of 156.1 ps, limit 5 ps
   clock_report: all checks passed
   check_pins.py: 1325 pins agree
   SCAN SHIFT PASS: 16 passed, 0 failed
   RESET X PASS: 5 passed, 0 failed
   EQUIVALENCE PASS: build/test/netlists/6_final.v equals the RTL, in 20 s
   PASS  mutants      2 of 2 items passed, 252 s
   PASS  slack        36 of 36 items passed, 281 s
   PASS  drc          3 of 3 items passed, 628 s
   PASS  ir           2 of 2 items passed, 766 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   memory_peak.py: make signoff: peak 31.29 GiB at 954 s of 1856 s, 3638 samples, exit 0

pac2 (``make signoff-pac2``):

.. code-block:: text

   check_cells: pass: 9701 hold buffers take 782.9 um2, 4.02% of 19472.7 um2 of cells, limit 10%
   check_cells: pass: 7745 of 130615 cells are SLVT, 5.93%, limit 25%
   check_gating: PASS
   check_spares: pass: 5613 spare cells take 482.3 um2, 2.48% of 19472.7 um2 in 130615 cells (18990.4 um2 in 125002 cells without them), bounds 1.5% to 3.0%
   check_floorplan: pass: chains of 1526 to 1526 flops are balanced within one
   clock_report: pass: slow clk: mean flop arrival 260.1 ps is -1.1 ps from the chip's balanced arrival of 261.2 ps, limit 5 ps
   clock_report: pass: slow clk: insertion 318.2 ps at u_clipper.previous_data[249]$_DFFE_PP_/CLK, limit 350 ps
   clock_report: all checks passed
   check_pins.py: 1325 pins agree
   SCAN SHIFT PASS: 16 passed, 0 failed
   RESET X PASS: 5 passed, 0 failed
   EQUIVALENCE PASS: build/pac2/test/netlists/6_final.v equals the RTL, in 31 s
   PASS  slack        36 of 36 items passed, 671 s
   PASS  ir           2 of 2 items passed, 1240 s
   PASS  drc          3 of 3 items passed, 1260 s
   PASS  mutants      2 of 2 items passed, 1350 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pac2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   memory_peak.py: make signoff-pac2: peak 28.40 GiB at 1341 s of 3225 s, 6348 samples, exit 0

pac2's figures equal run P8's: setup +39.5 ps at SS, hold +9.4 ps at FF, 102.0 mW at the
workload, clip at two lanes 4.0251 and 4.6261 lane-cycles a vertex, latency 8 cycles, and its
mutant draw caught 26 of 30 with the same survivors.

Not run in the release folder
-----------------------------

The view checks (``make check-views``, ``make pac2-check-views``) ran in the development
checkout against its own sign-off runs: all three pass on pac's G11b (``doc/integration.rst``),
and on pac2's P8, unchanged, check_top still fails on one figure, 6.2 ps between the model's and
the netlist view's slot stream input hold at FF against a tolerance of 5 ps (not run again: the release
run's views of P8 equal those of release 1.5 byte for byte, the SPEF but for its date line). The pictures and the clip draw study
(``make clip-draws``) ran in the development checkout. ``make model`` was not run, since no
protocol or model file has changed since release 1.0.

``bash .ci/run`` passed its 10 steps in 658 s (11.0 minutes) in a new checkout of commit
``8080512`` with an empty ``HOME`` and ``build/``, its two lanes side by side. The commits between
``a3aec0b`` and ``8080512`` change documents, run records and the tools guide only.
