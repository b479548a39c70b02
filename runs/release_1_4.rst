Release 1.4
===========

Release 1.4 carries both macros: ``pac`` on layout G8 with metal revision 0, as in release 1.3,
and ``pac2``, the two-lane derivative, on layout P3 (``pac2_closure.rst``). Its release run R1.4
was made at commit ``342119b``. That commit was cloned into a new folder with an empty
``build/`` and an empty ``HOME``, and three targets ran there one after the other, never side by
side, each under ``flow/memory_peak.py``, which samples the resident memory of the target and
all its processes:

.. list-table:: Release run R1.4, 03:18 to 05:30 UTC
   :header-rows: 1

   * - Target
     - What it builds and judges
     - Time
     - Peak memory
     - Verdict
   * - ``make signoff``
     - pac from synthesis to G8's views, the project's final checks, the scan shift and reset
       simulations, equivalence of the final netlist, and the whole sign-off under ``--release``
     - 38 min (2,283 s)
     - 29.7 GiB
     - SIGNOFF PASS pac, 28 passed
   * - ``make signoff-eco-a``
     - ECO A from G8's final DEF, its checks and simulations, and its own whole sign-off under
       ``--release``
     - 27 min (1,621 s)
     - 24.3 GiB
     - SIGNOFF PASS pac_eco_a, 29 passed
   * - ``make signoff-pac2``
     - pac2 from synthesis to P3's views, its final checks, simulations and equivalence, and its
       whole sign-off under ``--release`` at 10 jobs
     - 67 min (4,033 s)
     - 29.3 GiB
     - SIGNOFF PASS pac2, 28 passed

In each run the lock check had no locked limits to read in that folder; ``signoff lock`` passes
in the development checkout. Frozen, antenna, rebuilt, levels and faults had nothing to judge in
the two layouts' runs; ECO A's run judged frozen.

Rebuilt byte for byte
---------------------

The clean build reproduced every layout that the release ships or rehearses. SHA-256 of the
release run's files against the runs that made them:

.. list-table::
   :header-rows: 1

   * - File
     - Release run
     - Against
   * - pac, synthesized netlist
     - ``881fd408...``
     - run G8: equal
   * - pac, final DEF
     - ``3c98fe22...``
     - run G8: equal
   * - pac, final database
     - ``1187182c...``
     - run G8: equal
   * - ECO A, patched DEF
     - ``90eea1e1...``
     - run ECO A: equal
   * - pac2, synthesized netlist
     - ``758d4570...``
     - run P3: equal
   * - pac2, final DEF
     - ``15c6efde...``
     - run P3: equal
   * - pac2, final database
     - ``7a7ec751...``
     - run P3: equal
   * - pac2, final GDS
     - ``d40b1d7a...``
     - run P3: equal record for record but for the dates that the GDS writer puts in its
       library and structure headers

Excerpts
--------

pac (``make signoff``):

.. code-block:: text

   check_cells: pass: 7333 hold buffers take 595.0 um2, 4.75% of 12515.1 um2 of cells, limit 10%
   check_cells: pass: 6421 of 81844 cells are SLVT, 7.85%, limit 25%
   check_spares: pass: 1760 spare cells take 239.4 um2, 1.91% of 12515.1 um2 in 81844 cells (12275.7 um2 in 80084 cells without them), bounds 1.5% to 3.0%
   EQUIVALENCE PASS: build/test/netlists/6_final.v equals the RTL, in 27 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   memory_peak.py: make signoff: peak 29.68 GiB at 1111 s of 2283 s, 4427 samples, exit 0

ECO A (``make signoff-eco-a``):

.. code-block:: text

   eco_vias.py: pass: 829580 signal and 2774236 supply via cuts of build/eco_a/6_final.def are all in build/eco_a/6_final.gds
   eco.mk: revision case failed on build/eco_a/test_base/netlists/6_final.v on its metal revision, as it must
   eco.mk: revision case passed on build/eco_a/test/netlists/6_eco.v, as it must
   PASS  frozen       14 of 14 items passed, 377 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pac_eco_a: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   memory_peak.py: make signoff-eco-a: peak 24.33 GiB at 461 s of 1621 s, 3135 samples, exit 0

pac2 (``make signoff-pac2``):

.. code-block:: text

   scan_stitch.tcl: 24457 scan flops in 16 chains of 1528 to 1529
   check_cells: pass: 8032 hold buffers take 655.2 um2, 3.40% of 19284.5 um2 of cells, limit 10%
   check_cells: pass: 12830 of 128833 cells are SLVT, 9.96%, limit 25%
   check_gating: PASS
   check_spares: pass: 5613 spare cells take 482.3 um2, 2.50% of 19284.5 um2 in 128833 cells (18802.2 um2 in 123220 cells without them), bounds 1.5% to 3.0%
   check_floorplan: pass: chains of 1528 to 1529 flops are balanced within one
   clock_report: pass: slow clk: mean flop arrival 258.1 ps is -3.1 ps from the chip's balanced arrival of 261.2 ps, limit 5 ps
   clock_report: pass: slow clk: insertion 317.1 ps at spare_14_flop_0/CLK, limit 350 ps
   clock_report: pass: slow clk: skew 61.4 ps over 23980 flops and macro clock pins, ... limit 80 ps
   clock_report: all checks passed
   check_pins.py: 1325 pins agree
   SCAN SHIFT PASS: 16 passed, 0 failed
   RESET X PASS: 5 passed, 0 failed
   EQUIVALENCE PASS: build/pac2/test/netlists/6_final.v equals the RTL, in 51 s
   PASS  slack        36 of 36 items passed, 772 s
   PASS  drc          3 of 3 items passed, 1473 s
   PASS  ir           2 of 2 items passed, 1613 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pac2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   memory_peak.py: make signoff-pac2: peak 29.28 GiB at 1743 s of 4033 s, 7868 samples, exit 0

pac2's sign-off figures equal run P3's: setup +37.4 ps at SS, hold +9.0 ps at FF, 101.7 mW at
the workload, static drop 0.70% (4.9 mV), 103,258 synthesized and 128,833 placed cells on
42,984.7 um2, clip at two lanes 4.0251 and 4.6261 lane-cycles a vertex, latency 8 cycles.

Views
-----

The hand-off views of the release run were checked against its own sign-off reports with the
view checks as commit ``8dc8f16`` changed them: the top model check now judges each link pin at
its worse edge (``doc/integration.rst``, section Checks of the views). For pac
(``make check-views`` with the views and sign-off reports of the release folder) all three
checks passed: the top model within 2.3 ps of sign-off at every link pin, the netlist timed
again within 5 ps, and the GDS's 1,327 pins on the LEF's. For pac2 the same checks ran with
pac2's views and reports (as ``make pac2-check-views`` names them), with the results below.

All three passed. The top model met every budget and came within 0.4 ps of sign-off at SS
for setup, 1.2 ps for hold, and 0.2 and 1.1 ps at FF; the netlist timed again agreed with
sign-off within 5 ps in both modes at SS and FF; and the GDS's 1,327 pins lay on the LEF's. The
six findings that the check gave on P3's views before that change came from the edge it chose
(``doc/integration.rst``) and are gone with it.

Later commits
-------------

The commits after ``342119b`` change the view checks (``tests/views``), add the drop analysis
script ``flow/drop_by_macro.py``, let the picture targets make their output folder (they had
stopped on a folder that did not exist, which the release folder's first picture run met), and
change documents and run records; none of them is an input of a layout or of a sign-off
configuration. Trial P4 (``pac2_closure.rst``) was built beside
the release run from a scratch grid script and is not part of the release.

In the release folder, ``make picture`` and ``make pac2-picture`` drew the four pictures again,
and each came out identical to the committed one in ``doc/images``.

``bash .ci/run`` passed its 10 steps in 752 s (12.5 minutes) in a new checkout of commit
``019c854`` with an empty ``HOME`` and ``build/``, its two lanes side by side, while pac2's view
checks and the pictures of the release folder ran beside it for their first minutes. pac2's flow through global placement with its early sign-off (364 s) and pac's (292 s) in
the layout lane, and the three-lane coverage and mutants (227 s), pac2's function step (211 s)
and pac's (155 s) in the function lane took most of it. The commits after ``019c854`` change the
picture targets, documents and run records, none of which CI runs. ``make model`` was not run
again, since no protocol or model file has changed since release 1.0.
