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
