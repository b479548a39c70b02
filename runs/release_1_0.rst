Release 1.0
===========

Release 1.0 is commit ``904aeb4``. It was checked out into a new folder with an empty
``build/``, and ``make signoff`` ran there from synthesis to the whole sign-off run under the
release bars in 27 minutes. The run ended SIGNOFF PASS, with 29 checks passed and the record
check among them (21 figures within 2% of ``runs/signoff.csv``). Frozen, antenna, rebuilt,
levels and faults had nothing to judge.

The clean build reproduced layout F9 exactly: its final DEF and its synthesized netlist have the
same SHA-256 as those that run F9 hashed (``4a6c69ce...`` and ``3c246ad1...``), so every figure
of F9 holds for the release.

.. code-block:: text

   check_cells: pass: 12043 hold buffers take 975.5 um2, 7.47% of 13062.2 um2 of cells, limit 10%
   check_cells: pass: 5917 of 89368 cells are SLVT, 6.62%, limit 25%
   check_floorplan: all checks passed
   clock_report: pass: slow clk: insertion 302.8 ps at u_clipper.previous_data[14]$_DFFE_PP_/CLK, limit 350 ps
   clock_report: pass: slow clk: skew 45.2 ps over 15923 flops and macro clock pins, ... limit 80 ps
   check_pins.py: 1325 pins agree
   SCAN SHIFT PASS: 16 passed, 0 failed
   RESET X PASS: 5 passed, 0 failed
   EQUIVALENCE PASS: build/test/netlists/6_final.v equals the RTL, in 18 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +29.3 ps
   * - Hold slack, FF
     - +10.7 ps
   * - Clock skew (sign-off), port skew
     - 49.9 ps, 24.7 ps
   * - Static drop
     - 0.59%
   * - Power at the workload
     - 70.6 mW
   * - Synthesized and placed cells
     - 69,520 and 89,368
   * - Lines and branches covered, mutants caught (all, control)
     - 99.8%, 96.3%, 96.7%, 95.0%

Each command of the README was then tried in the same checkout. ``make -k check-views`` passed
all three checks of the hand-off views against the release run (top model, timing again, GDS) in
2 minutes. ``make picture`` wrote pictures identical to the committed ones. ``make bench`` passed
(design, bench and lock), ``make model`` passed every protocol model in 4 minutes, and
``bash .ci/run`` with an empty ``HOME`` passed its 4 steps in 5 minutes. ``make test`` passed in
1 minute in the development checkout at the same commit.

Before the release run, two hand-off views were mended, and the checks of the views found both.
The SPEF had come from the layout tool's own extraction, with 18% more wire capacitance than
sign-off's and 8.7 ps less setup slack at SS; it now comes from the open extractor on the final
DEF and equals sign-off's. The SDC of each mode had been resolved once, at TT and without
parasitics, so the ring's port delays counted from a register 9 ps later than sign-off's; each
mode now has one SDC a corner, and in mode ``func`` each names sign-off's register.

DRC was also sampled beyond the whole runs: sign-off's deck covers 65 of the die's 322 windows
in a run, and ``signoff run --only drc --seed N`` with seeds 2, 3 and 4 passed on three more
draws of 65 windows each.
