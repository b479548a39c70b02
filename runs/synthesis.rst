Synthesis and the lane count
============================

The first synthesis of the full RTL, at the slow corner with the kit's LVT, RVT and SLVT
cells and the three register files, counted the cells of each unit to choose ``LANES``.

.. list-table:: Cells by unit (scan flops not yet swapped in)
   :header-rows: 1

   * - Unit
     - LANES = 2
     - LANES = 1
     - Plan
   * - Clipper, whole
     - 70,992
     - 41,040
     - 27,000 at two lanes, 15,000 at one
   * - One clip lane
     - 20,500
     - 19,158
     - 12,000
   * - Intake
     - 8,896
     - 9,355
     - 6,000
   * - Port registers
     - 3,490
     - 3,490
     - 3,000
   * - Ring node and registers
     - 4,135
     - 4,082
     - 3,000
   * - Assembler
     - 3,017
     - 3,096
     - 4,000
   * - Reorder queue and output
     - 1,973
     - 1,940
     - 3,500
   * - Classifier and clip queue
     - 1,962
     - 1,849
     - 3,000
   * - Attribute pass-through
     - 960
     - 960
     - 1,000
   * - Total
     - 98,504
     - 69,080
     - 50,000

One lane comes nearest the planned 50,000 cells, so ``LANES`` is 1, and the specification's
planned size is corrected to about 69,000 cells. No lane count comes within 20% of the plan.
The lane and the clipper's own logic are larger than planned because each lane carries two
interpolators of three wide-exponent operations each, a reciprocal, and three job slots, and the
pass engine keeps polygon lists and a fan path for eight triangles in flight. At two lanes
the placed worst slack was -46.7 ps (TNS -1.15 ns), within the -59 ps aim; at one lane it was
+21.8 ps.

About a quarter of the cells are inverters. The kit's flops have only an inverting output, and
keeping every register's polarity for the equivalence proof adds an inverter on each.

A trial with inferred clock gates cut the two-lane count from 104,700 to 81,000, with about
2,600 gates. It is not used: the inferred gates came with their test enable tied low, and that
many gates put the skew target at risk.

The figures come from ``make synth`` (the per-unit report ``build/pac/reports/unit_cells.txt``)
at the commits that added the RTL and set ``LANES`` to 1. After the lane's last change the
netlist counts 68,700 cells (clipper 40,591, lane 18,975, intake 9,241), with 16,410 registers
and 8.0% SLVT cells; that is the netlist at RTL freeze.
