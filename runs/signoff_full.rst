Whole sign-off runs
===================

F6: the first whole run
-----------------------

``signoff run signoff/pac.toml`` on layout F6 (flow at the commit that took the layout to a GDS,
RTL at the commit that selects the lane's pairs by constant slices) took about 21 minutes and
ended SIGNOFF FAIL on one item. Every other check passed, bench, coverage, mutants, gate-level
simulation, equivalence, crossings, timing in both modes at three corners, power, drop, DRC and
LVS included.

::

    error run: runs/signoff.csv has no row for pac: run once with --record, and commit it

.. list-table:: Figures of F6
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +46.1 / +200.9 / +259.7 ps
   * - Hold slack, func and shift, SS / TT / FF
     - +28.8 / +18.5 / +9.2 ps
   * - Setup slack, shift, SS
     - +1,104 ps
   * - Clock skew, latency, port skew, clock slew (sign-off's)
     - 47.5 ps, 285 ps, 21.3 ps, 33.2 ps
   * - Power, of which the macros (2 mW each plus wiring)
     - 70.0 mW, 42.3 mW
   * - Static drop
     - 4.17 mV (0.60%)
   * - Cells placed, cell area, utilisation
     - 88,777, 13,056 um2, 58.5%
   * - Die, core
     - 222.534 x 139.05 um, 219.078 x 136.89 um
   * - Lines and branches covered
     - 99.8%, 96.8%
   * - Mutants caught, all and control
     - 96.7%, 95.0%
   * - Router violations, DRC violations
     - 0, 0 (80,055 markers of stock rules, not judged)

The project's own checks on F6 passed but for one. The scan shift simulation passed on all 16
chains, the equivalence proof of the final netlist against the RTL passed, and the clock,
hold-buffer, threshold and chain checks passed. The four-state reset simulation failed:

::

    RESET X FAIL, 4 of 5 checks pass; scan_out is x

Fifteen of the sixteen chains end on data registers that no reset clears, so ``scan_out`` is
unknown in mode func after reset. The scan stitching now gates each ``scan_out`` with
``scan_en``, so that the outputs are low in mode func and carry the chains in mode shift.

F7: the frozen layout
---------------------

The first whole run of layout F7 (flow at the commit that gates the scan outputs) failed one
item, because the two exceptions on ``scan_out`` no longer matched a path once mode func held
the gated outputs constant.

::

    fail paths: 2 of 14 exceptions match no path in any mode: set_max_delay at constraints/pac_func.sdc:94, set_false_path at constraints/pac_func.sdc:95

Those exceptions now apply only in the layout flow, which leaves ``scan_en`` free, and the layout
itself did not change. The second whole run, ``signoff run signoff/pac.toml --record``, took
about 24 minutes and wrote ``runs/signoff.csv``:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 43 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  grid         7 of 7 items passed, 73 s
    PASS  bench        14 of 14 items passed, 74 s
    PASS  coverage     3 of 3 items passed, 134 s
    PASS  macros       15 of 15 items passed, 157 s
    PASS  crossings    5 of 5 items passed, 164 s
    PASS  mutants      2 of 2 items passed, 276 s
    PASS  parasitics   3 of 3 items passed, 287 s
    PASS  electrical   13 of 13 items passed, 289 s
    PASS  slack        36 of 36 items passed, 298 s
    PASS  corners      11 of 11 items passed, 300 s
    PASS  equiv        6 of 6 items passed, 305 s
    PASS  lvs          7 of 7 items passed, 348 s
    PASS  power        4 of 4 items passed, 598 s
    PASS  gatesim      20 of 20 items passed, 603 s
    PASS  routing      6 of 6 items passed, 681 s
    PASS  drc          3 of 3 items passed, 701 s
    PASS  ir           2 of 2 items passed, 732 s
    PASS  rtl          7 of 7 items passed, 740 s
    PASS  exceptions   3 of 3 items passed, 1124 s
    PASS  clocks       16 of 16 items passed, 1124 s
    PASS  constrained  19 of 19 items passed, 1124 s
    PASS  sdc          23 of 23 items passed, 1126 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures of F7
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +24.6 / +189.6 / +257.3 ps
   * - Hold slack, func and shift, SS / TT / FF
     - +31.3 / +18.4 / +11.2 ps
   * - Setup slack, shift, SS
     - +1,103 ps
   * - Clock skew, latency, port skew, clock slew (sign-off's)
     - 42.8 ps, 252.1 ps, 22.6 ps, 33.5 ps
   * - Power, of which the macros
     - 72.6 mW, 42.3 mW
   * - Static drop
     - 4.17 mV (0.60%)
   * - Cells placed, cell area, utilisation
     - 87,696, 13,056 um2, 58.5%
   * - Lines and branches covered, mutants caught (all, control)
     - 99.8%, 96.8%, 96.7%, 95.0%
   * - Router violations, DRC violations
     - 0, 0 (79,962 markers of stock rules, not judged)

The record check had nothing to compare in this run, because the run wrote the record. The
project's own checks of F7 (scan shift, four-state reset, final equivalence, clock report, hold
buffers, thresholds, floorplan and chains) all pass, as ``scan_output_gate.rst`` gives.

A third whole run on F7, ``signoff run signoff/pac.toml`` without ``--record`` at the commit
that names the run covering each review finding, compared the figures with the record and
ended ``SIGNOFF PASS pac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.
