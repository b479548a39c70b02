Release 1.2
===========

Release 1.2 is commit ``9d510df``. It was checked out into a new folder with an empty ``build/``
and an empty ``HOME``, and ``make signoff`` ran there from synthesis to the whole sign-off run
under the release bars in 34 minutes. The run ended SIGNOFF PASS, with 28 checks passed and the
record check among them (21 figures within 2% of ``runs/signoff.csv``). Frozen, antenna,
rebuilt, levels and faults had nothing to judge, and the lock check had no locked limits to read
in that folder; ``signoff lock`` passes in the development checkout.

The RTL of release 1.2 differs from release 1.1's only in logic that the lane count switches on
at two lanes or more, and in the released configuration of one lane the clean build reproduced
layout G7 exactly: its synthesized netlist and its final DEF have the same SHA-256 as those of
run G7 (``3b80d6f6...`` and ``f3e325ed...``). The proof of the final netlist against the RTL,
by the project's equivalence check and by the sign-off command, is therefore the proof of the new
RTL against G7's final netlist, and every figure of G7 holds for the release.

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
   EQUIVALENCE PASS: build/test/netlists/6_final.v equals the RTL, in 24 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table:: Clip figures of the release against release 1.1, lane-cycles a vertex
   :header-rows: 1

   * - Figure
     - LANES 1
     - LANES 2, release 1.2 (1.1)
     - LANES 3, release 1.2 (1.1)
   * - Testbench, clip phase
     - 4.165
     - 5.287 (6.932)
     - 7.704 (10.285)
   * - Testbench, long-clip phase
     - 4.721
     - 5.131 (7.398)
     - 7.665 (10.954)
   * - Unit bench, workload, from the first fan vertex
     - 4.084
     - 5.111 (6.845)
     - 7.676 (10.273)
   * - Unit bench, workload, sustained
     - 4.108
     - 5.158
     - 7.752

The one-lane figures are release 1.1's, since the one-lane design is unchanged; the target of
5.0 is missed at two and three lanes (``runs/clip_lanes.rst``). In the release checkout, ``make -k check-views`` checked the hand-off views against the release
run (top model, timing again and GDS against LEF all passed), and ``make picture`` drew both
pictures again, identical to the committed ones. ``bash .ci/run`` passed its six steps in 588 s
in a new checkout of the same commit with an empty ``HOME`` and ``build/``.
