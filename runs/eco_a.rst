ECO A: a rehearsed metal-only change on layout G8
=================================================

ECO A rehearses the metal-only flow on layout G8 (commit ``a65ebc0``, run G8). It keeps the
function but for the metal revision: the revision goes from 0 to 1, and the register
``u_clipper.gen_lane[0].u_lane.result_entry[0]`` is rebuilt, with its next-state logic, on a spare
flop and spare gates. It is recorded here and is not shipped. ``make signoff-eco-a`` builds it
from G8's final DEF in ``build/eco_a`` and signs it off with ``signoff/pac_eco_a.toml``.

The change
----------

The register holds bit 0 of lane 0's result entry. It loads ``pipe_tag[6][3]`` when the last
vertex of a read leaves the lane's pipeline (``pipe_valid[6]`` and ``pipe_last[6]``) and holds
otherwise. Its old copy sits behind the lane's clock gate, which is open whenever
``pipe_valid[6]`` is, so the spare flop on the free-running tree gives the same sequence. Each
flop has only QN, so the inputs are the complements of their registers and the new flop's own QN
is its state:

.. list-table::
   :header-rows: 1

   * - Net
     - Spare
     - Function
   * - ``eco_a_valid_tap``
     - ``spare_22_buf_1`` (BUFx4)
     - Taps ``pipe_valid[6]``'s QN net
   * - ``eco_a_tag_tap``
     - ``spare_29_buf_1`` (BUFx4)
     - Taps ``pipe_tag[6][3]``'s QN net
   * - ``eco_a_load``
     - ``spare_29_nor2_0``
     - NOR of the valid tap and ``pipe_last[6]``'s QN
   * - ``eco_a_hold``
     - ``spare_29_inv_0``
     - Its complement
   * - ``eco_a_next``
     - ``spare_29_aoi22_1``
     - AOI22 of (load, tag tap) and (hold, state)
   * - ``spare_29_flop_0_scan``
     - ``spare_29_flop_0``
     - The new register; its QN takes the old register's one functional load
       (``u_clipper.u_polygon_buffer._0019_``)

The register was chosen for its slack. At SS on G8, with the base's own parasitics, its input
cone had 765.6 ps of setup slack, its fan-out 793.4 ps, and the three tapped nets 373.0, 790.8 and
1,010.3 ps (``flow/eco_plan.tcl`` refuses any path under 300 ps). The old register and its logic
stay in place on their scan chain, and the spare flop stays on its own chain, so no chain
changes. Clusters 22 and 29 lie 10 to 20 um from the loads and about 60 um from the ring node.

The metal revision's bit 0 moves from ``u_low`` to ``u_high`` of its ``pac_metal_bit``: the read
net ``_05295_`` is driven by the TIEHI beside it, with 0.32 um of new M2, and the TIELO's output
is left on the bit's spare net, unloaded.

Routing
-------

``flow/eco_route.tcl`` reads G8's final DEF in a scratch session, holds the 84,533 other nets as
special wiring (1,660,716 shapes, clock nets included), and routes the changed nets on M2 to M5::

   eco_route.tcl: 14 changed nets, 5 of them new
   eco_route.tcl: 84533 nets held as special wiring, 1660716 shapes
   eco_route.tcl: 0 router violations left
   eco_route.tcl: 13 of the 14 changed nets have wiring before or after the ECO

A net that lost a pin is routed afresh, and one that only gained pins keeps its wiring and gets a
branch. In the patched DEF the changed nets' wiring, kept branches included, has 206 segments
on M2, 136 on M3, 114 on M4 and 26 on M5, and 112 V1, 87 V2, 52 V3 and 49 V4 vias, with no wire
on M1 or above M5. The cells whose connections change are the six spares taken, the revision bit's
two tie cells and the old register's one load, whose input moves to the new register's net; no
cell is added, moved or resized. The changed nets are the revision net, the two clusters' tie nets, the three tapped nets,
the old and the new register's QN nets and the five new nets. The TIELO's net has no wiring
before or after, so sign-off counts 13 nets rerouted. The patched DEF's 829,580 signal and
2,774,236 supply via cuts are all in its GDS (``flow/eco_vias.py``). Streamed from another
folder, the same DEF gave 831,179 warnings of an invalid via name and the check failed with every
signal cut on V1 to V6 missing.

Sign-off and checks
-------------------

``make signoff-eco-a`` with ``--record`` (the flow of commit ``dd0e75d``) ran the
project's checks and simulations, the revision case on both layouts and the whole sign-off::

   eco.mk: revision case failed on build/eco_a/test_base/netlists/6_final.v on its metal revision, as it must
   eco.mk: revision case passed on build/eco_a/test/netlists/6_eco.v, as it must
   SIGNOFF PASS pac_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

An earlier run of the same configuration failed only on ``record``, before ``runs/signoff.csv``
held its figures. The first run from an empty ``build/eco_a`` failed in the ECO's views: a
sub-make with the ECO folder as its build took that folder for the base and planned again from
the patched DEF. The sub-makes now name the base and the ECO folder. Its frozen figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO A
     - Goal
   * - ``nets_rerouted``
     - 13
     - 13, the changed nets with wiring
   * - ``cells_added``, ``cells_moved``
     - 0, 0
     - 0
   * - ``cells_removed``, ``cells_resized``
     - 0, 0
     - none set
   * - Held: base layers, pins, pin order, outline, clock tree, V5 to V9 and M6 to M9
     - unchanged
     - unchanged

.. list-table:: Slack of the changed nets at SS, setup, and at FF, hold
   :header-rows: 1

   * - Net
     - G8
     - ECO A
   * - ``pipe_valid[6]``'s QN net (tapped)
     - 373.0 ps
     - 353.4 ps
   * - ``pipe_tag[6][3]``'s QN net (tapped)
     - 1,010.3 ps
     - 938.1 ps
   * - ``pipe_last[6]``'s QN net
     - 790.8 ps
     - 779.5 ps
   * - New register's D cone
     - none
     - 860.4 ps
   * - New register's fan-out
     - none
     - 778.3 ps
   * - Worst hold on a changed net, FF
     - 19.5 ps
     - 17.7 ps

The block's worst setup and hold slacks stay where G8 has them (+25.6 and +10.7 ps), on paths
outside the ECO. The BUFx4 tap costs the valid net about 20 ps. On ECO A's layout the project's
checks pass: cells and thresholds, clock gating, floorplan and chains, pins, the spare check with
the six spares taken and revision 1, and the clock report at SS, TT and FF (mean ``clk`` arrival
256.4, 192.1 and 156.4 ps, as on G8; no clock pin moved by more than 0.14 ps). The scan shift
simulation passes through all 16 chains and the four-state reset simulation passes. The revision
case of ECO A's testbench fails on G8's netlist (``metal revision 0, expected 1``) and passes on
ECO A's (ID reads 0x50AC0101).

What was not run
----------------

The project's own equivalence job was not run on ECO A: on a scratch base it found no answer in
541 s, because it pairs the old register with the RTL's by name and has no pair for the copy on
the spare flop. Sign-off's ``equiv`` against the resynthesized patched RTL and its ``rtl`` proof
both pass. Sign-off's DRC deck checks a sample of 62 of the die's 308 windows, which may not
include the changed area; the router's own check of the whole die found no violation. The
changed wires near clock nets meet the layer's basic spacing, not a clock net's wider rule.
