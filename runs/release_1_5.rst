Release 1.5
===========

Release 1.5 carries both macros laid out again with the event counters at the link transfers:
``pac`` on layout G10c and ``pac2`` on layout P8 (``layout_g10_p8.rst``). Its release run R1.5
was made at commit ``ae72ef0``.

The release folder was a new clone of the repository with an empty ``build/`` and an empty
``HOME``. Its layouts and hand-off views were built first, ``make handoff`` and ``make
pac2-handoff`` side by side, at commit ``3620b35``. The folder was then brought to commit
``ae72ef0``, whose changes after ``3620b35`` are the testbench's heavy clip phase, documents and
run records, none of them an input of a layout stage, so no stage ran again. The two release
targets then ran one after the other, never side by side, each under ``flow/memory_peak.py``,
which samples the resident memory of the target and all its processes:

.. list-table:: Release run R1.5, 23:37 to 01:04 UTC
   :header-rows: 1

   * - Target
     - What it builds and judges
     - Time
     - Peak memory
     - Verdict
   * - ``make handoff``
     - pac from synthesis to G10c's views (at ``3620b35``)
     - 12 min (691 s)
     - 2.3 GiB
     - exit 0
   * - ``make pac2-handoff``
     - pac2 from synthesis to P8's views (at ``3620b35``)
     - 23 min (1,355 s)
     - 3.0 GiB
     - exit 0
   * - ``make signoff``
     - pac's final checks, the scan shift and reset simulations, equivalence of the final
       netlist, and the whole sign-off under ``--release``
     - 22 min (1,336 s)
     - 29.5 GiB
     - SIGNOFF PASS pac, 28 passed
   * - ``make signoff-pac2``
     - pac2's final checks, simulations and equivalence, and its whole sign-off under
       ``--release`` at 10 jobs
     - 48 min (2,851 s)
     - 27.7 GiB
     - SIGNOFF PASS pac2, 28 passed

In each run the lock check had no locked limits to read in that folder; ``signoff lock`` passes
in the development checkout. Frozen, antenna, rebuilt, levels and faults had nothing to judge.
ECO A is no longer built: its frozen start was layout G8, and it runs at commit ``4d7372c``.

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
     - ``5970b6af...``
     - run G10c: equal
   * - pac, final DEF
     - ``ed46bfa0...``
     - run G10c: equal
   * - pac, final database
     - ``cec67900...``
     - run G10c: equal
   * - pac, final GDS
     - ``162757d8...``
     - run G10c: equal cell for cell and shape for shape (KLayout's layout comparison), though
       the files differ in the dates that the GDS writer puts in its headers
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
     - ``5edefc6e...``
     - run P8: equal by the same comparison, with other header dates

Excerpts
--------

pac (``make signoff``):

.. code-block:: text

   check_cells: pass: 8284 hold buffers take 671.2 um2, 5.35% of 12544.4 um2 of cells, limit 10%
   check_cells: pass: 5382 of 82801 cells are SLVT, 6.50%, limit 25%
   check_spares: pass: 1760 spare cells take 239.4 um2, 1.91% of 12544.4 um2 in 82801 cells (12305.0 um2 in 81041 cells without them), bounds 1.5% to 3.0%
   clock_report: pass: slow clk: mean flop arrival 262.6 ps is +1.4 ps from the chip's balanced arrival of 261.2 ps, limit 5 ps
   clock_report: all checks passed
   check_pins.py: 1325 pins agree
   SCAN SHIFT PASS: 16 passed, 0 failed
   RESET X PASS: 5 passed, 0 failed
   EQUIVALENCE PASS: build/test/netlists/6_final.v equals the RTL, in 23 s
   PASS  slack        36 of 36 items passed, 290 s
   PASS  drc          3 of 3 items passed, 720 s
   PASS  ir           2 of 2 items passed, 801 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   memory_peak.py: make signoff: peak 29.50 GiB at 351 s of 1336 s, 2602 samples, exit 0

pac2 (``make signoff-pac2``):

.. code-block:: text

   check_cells: pass: 9701 hold buffers take 782.9 um2, 4.02% of 19472.7 um2 of cells, limit 10%
   check_cells: pass: 7745 of 130615 cells are SLVT, 5.93%, limit 25%
   check_gating: PASS
   check_spares: pass: 5613 spare cells take 482.3 um2, 2.48% of 19472.7 um2 in 130615 cells (18990.4 um2 in 125002 cells without them), bounds 1.5% to 3.0%
   check_floorplan: pass: chains of 1526 to 1526 flops are balanced within one
   clock_report: pass: slow clk: mean flop arrival 260.1 ps is -1.1 ps from the chip's balanced arrival of 261.2 ps, limit 5 ps
   clock_report: pass: slow clk: insertion 318.2 ps at u_clipper.previous_data[249]$_DFFE_PP_/CLK, limit 350 ps
   clock_report: pass: slow clk: skew 64.2 ps over 23939 flops and macro clock pins, ... limit 80 ps
   clock_report: all checks passed
   check_pins.py: 1325 pins agree
   SCAN SHIFT PASS: 16 passed, 0 failed
   RESET X PASS: 5 passed, 0 failed
   EQUIVALENCE PASS: build/pac2/test/netlists/6_final.v equals the RTL, in 45 s
   PASS  slack        36 of 36 items passed, 951 s
   PASS  ir           2 of 2 items passed, 1378 s
   PASS  drc          3 of 3 items passed, 1428 s
   PASS  mutants      2 of 2 items passed, 1468 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pac2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   memory_peak.py: make signoff-pac2: peak 27.70 GiB at 542 s of 2850 s, 5586 samples, exit 0

pac2's mutant draw caught 26 of 30 with the clipload run's heavy clip phase. Its other figures
equal run P8's: setup +39.5 ps at SS, hold +9.4 ps at FF, 102.0 mW at the workload, static drop
0.38% (2.69 mV), clip at two lanes 4.0251 and 4.6261 lane-cycles a vertex, latency 8 cycles.

Not run in the release folder
-----------------------------

The view checks (``make check-views``, ``make pac2-check-views``) ran in the development
checkout against its own sign-off runs of the same layouts (``doc/integration.rst``): all three
pass on pac, and on pac2 check_top fails on one figure, 6.2 ps between the model's and the
netlist view's slot stream input hold at FF against a tolerance of 5 ps. The pictures were
drawn in the development checkout. ``make model`` was not run, since no protocol or model file
has changed since release 1.0.

``bash .ci/run`` passed its 10 steps in 684 s (11.4 minutes) in a new checkout of commit
``d8393e7`` with an empty ``HOME`` and ``build/``, its two lanes side by side. The commits between
``ae72ef0`` and ``d8393e7`` change documents and run records only. The same script at commit
``3620b35``, before the clipload run's heavy clip phase, failed one step, pac2's mutant draw at
25 of 30.
