Release 1.3
===========

Release 1.3 is commit ``dd0e75d``, layout G8 with metal revision 0. It was checked
out into a new folder with an empty ``build/`` and an empty ``HOME``, and two targets ran there
one after the other: ``make signoff`` from synthesis to G8's whole sign-off under the release
bars, then ``make signoff-eco-a``, which builds ECO A from G8's final DEF and signs it off under
the same bars. Later commits change documents and run records alone.

``make signoff`` took 28 minutes and ended SIGNOFF PASS, with 28 checks passed and the record
check among them (21 figures within 2% of ``runs/signoff.csv``). Frozen, antenna, rebuilt,
levels and faults had nothing to judge, and the lock check had no locked limits to read in that
folder; ``signoff lock`` passes in the development checkout. The clean build reproduced layout
G8 exactly: its synthesized netlist and its final DEF have the same SHA-256 as those of run G8
(``881fd408...`` and ``3c98fe22...``).

.. code-block:: text

   check_cells: pass: 7333 hold buffers take 595.0 um2, 4.75% of 12515.1 um2 of cells, limit 10%
   check_cells: pass: 6421 of 81844 cells are SLVT, 7.85%, limit 25%
   check_gating: PASS
   check_spares: pass: 1760 spare cells take 239.4 um2, 1.91% of 12515.1 um2 in 81844 cells (12275.7 um2 in 80084 cells without them), bounds 1.5% to 3.0%
   check_spares: all checks passed
   check_floorplan: all checks passed
   clock_report: pass: slow clk: mean flop arrival 256.4 ps is -4.8 ps from the chip's balanced arrival of 261.2 ps, limit 5 ps
   clock_report: pass: slow clk: insertion 302.8 ps at u_clipper.context_outstanding[3][2]$_DFF_P_/CLK, limit 350 ps
   clock_report: pass: slow clk: skew 44.3 ps over 16183 flops and macro clock pins, ... limit 80 ps
   clock_report: all checks passed
   check_pins.py: 1325 pins agree
   SCAN SHIFT PASS: 16 passed, 0 failed
   RESET X PASS: 5 passed, 0 failed
   EQUIVALENCE PASS: build/test/netlists/6_final.v equals the RTL, in 21 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make signoff-eco-a`` then took 18 minutes. It built ECO A from G8's final DEF, ran the
project's checks, the spare check with the six spares taken and metal revision 1, the scan shift
and reset simulations on ECO A's layout, and the revision case on both layouts, and ended
SIGNOFF PASS with 29 checks passed, frozen, goals and record among them. Its patched DEF equals
run ECO A's (SHA-256 ``90eea1e1...``).

.. code-block:: text

   eco_vias.py: pass: 829580 signal and 2774236 supply via cuts of build/eco_a/6_final.def are all in build/eco_a/6_final.gds
   check_spares: all checks passed
   eco.mk: revision case failed on build/eco_a/test_base/netlists/6_final.v on its metal revision, as it must
   eco.mk: revision case passed on build/eco_a/test/netlists/6_eco.v, as it must
   PASS  frozen       14 of 14 items passed, 226 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pac_eco_a: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

.. list-table:: Figures of the release against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.3 (G8)
     - Release 1.2 (G7)
   * - Setup slack, func, SS
     - +25.5 ps
     - +28.5 ps
   * - Hold slack, FF
     - +10.7 ps
     - +9.6 ps
   * - Mean ``clk`` arrival, SS / TT / FF
     - 256.4 / 192.1 / 156.4 ps
     - 261.7 / 193.0 / 154.4 ps
   * - Static drop
     - 0.58%
     - 0.58%
   * - Power at the workload
     - 68.0 mW
     - 67.4 mW
   * - Synthesized and placed cells
     - 64,797 and 81,844 (1,760 spares)
     - 65,228 and 79,530
   * - Die
     - 219.078 x 136.890 um
     - 219.078 x 136.890 um

In the release checkout, ``make -k check-views`` checked the hand-off views against the release
run and ``make picture`` drew the pictures again. All three view checks passed (top model, timing
again, GDS), and both pictures came out identical to the committed ones. ``bash .ci/run`` passed
its 6 steps in 12 minutes in a new checkout of commit ``f3a14aa``, with an empty ``HOME`` and
``build/``; the commits from there to the release change the ECO's make include, documents and
run records, none of which CI runs. ``make model`` was not run again, since no protocol or model
file has changed since release 1.0.
