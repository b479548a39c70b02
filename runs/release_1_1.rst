Release 1.1
===========

Release 1.1 is commit ``242fa4c``. It was checked out into a new folder with an empty ``build/``
and an empty ``HOME``, and ``make signoff`` ran there from synthesis to the whole sign-off run
under the release bars in 35 minutes. The run ended SIGNOFF PASS, with 29 checks passed and the
record check among them (21 figures within 2% of ``runs/signoff.csv``). Frozen, antenna,
rebuilt, levels and faults had nothing to judge.

The clean build reproduced layout G7 exactly: its final DEF and its synthesized netlist have the
same SHA-256 as those of run G7 (``f3e325ed...`` and ``3b80d6f6...``), so every figure of G7
holds for the release. An earlier clean run at commit ``8115693``, whose build inputs are the
same, also passed under the release bars, in 40 minutes.

.. code-block:: text

   check_cells: pass: 5847 hold buffers take 466.8 um2, 3.83% of 12176.5 um2 of cells, limit 10%
   check_cells: pass: 3592 of 79530 cells are SLVT, 4.52%, limit 25%
   check_gating: PASS
   check_floorplan: all checks passed
   clock_report: pass: slow clk: mean flop arrival 261.7 ps is +0.5 ps from the chip's balanced arrival of 261.2 ps, limit 5 ps
   clock_report: pass: slow clk: insertion 297.7 ps at u_clipper.previous_data[76]$_DFFE_PP_/CLK, limit 350 ps
   clock_report: pass: slow clk: skew 37.1 ps over 15923 flops and macro clock pins, ... limit 80 ps
   clock_report: all checks passed
   check_pins.py: 1325 pins agree
   SCAN SHIFT PASS: 16 passed, 0 failed
   RESET X PASS: 5 passed, 0 failed
   EQUIVALENCE PASS: build/test/netlists/6_final.v equals the RTL, in 22 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0
   * - Setup slack, func, SS
     - +28.5 ps
     - +29.3 ps
   * - Hold slack, FF
     - +9.6 ps
     - +10.7 ps
   * - Port skew (sign-off)
     - 20.9 ps
     - 24.7 ps
   * - Static drop
     - 0.58%
     - 0.59%
   * - Power at the workload
     - 67.4 mW
     - 70.6 mW
   * - Synthesized and placed cells
     - 65,228 and 79,530
     - 69,520 and 89,368
   * - Die
     - 219.078 x 136.890 um
     - 222.534 x 139.050 um

In the same checkout, ``make -k check-views`` checked the hand-off views against the release
run, ``make picture`` drew the pictures again and ``make bench`` ran the testbench through the
sign-off command. All three view checks passed (top model, timing again, GDS), the pictures came
out identical to the committed ones, and the bench passed (lock, design and bench). ``bash .ci/run`` passed its 4 steps in 7 minutes in a
new checkout of the same commit with an empty ``HOME`` and ``build/``, and ``make test`` passed in
the development checkout. ``make model`` was not run again, since no protocol or model file has
changed since release 1.0.

DRC was also sampled beyond the whole runs on layout G7: sign-off's deck covers 62 of the die's
308 windows in a run, and ``signoff run --only drc --seed N`` with seeds 2, 3 and 4 passed on
three more draws of windows, 11 minutes each.
