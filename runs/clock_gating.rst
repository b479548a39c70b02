Clock gating and the new outline (runs G1 to G7)
================================================

Release 1.1 infers clock gates for register banks in synthesis, derives the outline again from
the gated netlist and times ``scan_en`` in mode ``shift``. The RTL is release 1.0's. All layouts
ran at 8 threads on the outline of 219.078 x 136.890 um. The slack figures marked flow are the
routed-database repair stage's own, on its own extraction; sign-off's are on its extraction.

Runs
----

G1 was the first gated layout: 120 inferred gates, port banks and the register files' launch
registers ungated, chains stitched by location. It closed timing (flow setup +37.6 ps, hold
+7.4 ps at FF) but used 15,279 hold buffers, 9.61% of the cell area, of which 9,807 sat on
scan-in paths::

    check_cells: pass: 15279 hold buffers take 1240.6 um2, 9.61% of 12915.1 um2 of cells, limit 10%
    hold_classes: scan-in paths  9807  788.3

Stitching by location let a chain run between flops of different clock gates and leaves on
every few steps, and each such scan path meets the skew between two branches. G2 stitched each
strip clock net by clock net (``flow/scan_stitch.tcl``). Hold buffers fell to 6,459 (4.16%),
1,403 of them on scan paths. The new placement moved the tree, and the mean ``clk`` arrival at
the flops came out 8.3 ps before release 1.0's at SS, against the 5 ps that the chip's balance
allows::

    clock_report: FAIL: slow clk: mean flop arrival 252.9 ps is -8.3 ps from the chip's balanced arrival of 261.2 ps, limit 5 ps

G3 added a delay buffer at the tree's root, chosen by size. It passed the clock report (+4.2,
+3.6 and +3.6 ps) and the whole sign-off except crossings: with ``scan_en`` no longer held in mode
``shift``, each reset also reaches its synchronizer through the scan flop's data input there::

    FAIL  crossings    6 of 7 items passed
        fail unlisted/shift: 2 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to u_ring_reset_sync.stage1 (ring_clk), rst_n (asynchronous) to u_core_reset_sync.stage1 (clk)

The reset crossing got an entry for mode ``shift``. A new rule of the clock report then found
that 75 shadow registers, which capture the ring input, lay behind three inferred gates, so they
joined the ungated list. That changed the synthesis (117 gates), and G4 placed it again. With the
same BUFx6f at the root the mean came out +5.7 ps at SS, and 37 input-port registers were clocked
1.1 ps after the mean at FF. G5 asked the tree for the input-port registers 22 ps ahead in place
of 20 ps, and the tree builder answered with a deeper tree, +21.5 ps at SS, so that request went
back to 20 ps. G6 chose no root delay and came out -5.9 ps at SS. One delay buffer moves the mean
by about 12 ps, more than the 10 ps window.

G7 trims the tree at its root in finer steps: it tries each size of the root buffer alone and
behind one delay buffer of each size and keeps the pair nearest 287 ps of late arrival on
placement wires (the G6 tree read 26.9 ps above its final mean, and the G4 delay counted 1.3
times in the final figure). It also moves each input-port register that the tree clocks less
than 9 ps ahead of the mean at SS to the nearest ungated leaf at least 11 ps ahead::

    cts_repair.tcl: core tree mean flop arrival 282.2 ps with a BUFx12f_ASAP7_75t_L root, 288.5 ps with a BUFx8_ASAP7_75t_L root and root delay none, aim 287.0 ps
    cts_repair.tcl: 17 input-port registers moved to earlier leaves, 0 without one within 20 um; the latest lies -8.0 ps from the mean
    clock_report: pass: slow clk: mean flop arrival 261.7 ps is +0.5 ps from the chip's balanced arrival of 261.2 ps, limit 5 ps
    clock_report: pass: typical clk: mean flop arrival 193.0 ps is -0.9 ps from the chip's balanced arrival of 193.9 ps, limit 5 ps
    clock_report: pass: fast clk: mean flop arrival 154.4 ps is -1.7 ps from the chip's balanced arrival of 156.1 ps, limit 5 ps

The whole sign-off of G7 with ``--record`` ended SIGNOFF PASS (28 checks), and the project's
checks pass: floorplan, cells, gating, clock report, pins, the scan shift simulation through all
16 chains, the four-state reset simulation, the proof of the final netlist and the view checks.
The latest input-port register at FF lies only 0.2 ps ahead of the mean.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS
     - Hold FF
     - Hold buffers
     - Mean ``clk`` at SS from 261.2 ps
     - Outcome
   * - G1
     - gates, stitched by location
     - +37.6 ps (flow)
     - +7.4 ps (flow)
     - 9.61%
     - +3.7 ps
     - hold area near the limit
   * - G2
     - stitched by clock net
     - +23.5 ps (flow)
     - +8.2 ps (flow)
     - 4.16%
     - -8.3 ps
     - mean too early
   * - G3
     - one root delay (BUFx6f)
     - +31.0 ps
     - +10.3 ps
     - 4.07%
     - +4.2 ps
     - sign-off crossings failed; shadow registers gated
   * - G4
     - shadow registers ungated
     - +21.9 ps (flow)
     - +7.2 ps (flow)
     - 3.76%
     - +5.7 ps
     - mean too late; inputs late at FF
   * - G5
     - inputs asked 22 ps early
     - not timed
     - not timed
     - not counted
     - +21.5 ps
     - deeper tree
   * - G6
     - no root delay
     - +17.0 ps (flow)
     - +8.5 ps (flow)
     - 3.85%
     - -5.9 ps
     - mean too early; inputs late at FF
   * - G7
     - root trimmed, late inputs moved
     - +28.5 ps
     - +9.6 ps
     - 3.83%
     - +0.5 ps
     - SIGNOFF PASS

Release 1.0 against release 1.1
-------------------------------

Figures of run F9 (release 1.0) and run G7, from sign-off's record and checks unless marked.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Synthesized cells (the cell count per unit)
     - 69,520
     - 65,228
   * - Synthesized standard cell area
     - 10,256.4 um2
     - 9,749.1 um2
   * - Placed cells without taps and fill (project cell check)
     - 89,368
     - 79,530
   * - Cell area
     - 13,062.2 um2
     - 12,176.5 um2
   * - Die
     - 222.534 x 139.050 um (30,943.4 um2)
     - 219.078 x 136.890 um (29,989.6 um2)
   * - Clock gates (RTL, inferred) and flops behind one
     - 12, 0; 8,321
     - 12, 117; 11,569
   * - Power at the workload, total
     - 70.6 mW
     - 67.4 mW
   * - Register files
     - 42.3 mW
     - 42.2 mW
   * - Sequential
     - 14.2 mW
     - 11.2 mW
   * - Clock network
     - 6.0 mW
     - 6.5 mW
   * - Combinational
     - 8.0 mW
     - 7.5 mW
   * - Leakage
     - 0.1 mW
     - 0.09 mW
   * - Logic (all but the register files)
     - 28.3 mW
     - 25.2 mW
   * - Hold buffers
     - 12,043, 975.5 um2 (7.47%)
     - 5,847, 466.8 um2 (3.83%)
   * - at the register files' inputs
     - 1,262
     - 730
   * - at the input ports
     - 962
     - 1,250
   * - on scan-in paths
     - 7,050
     - 1,434
   * - others
     - 2,769
     - 2,433
   * - Wire length
     - 682,551 um
     - 662,257 um
   * - Setup and hold slack
     - +29.3 ps, +10.7 ps
     - +28.5 ps, +9.6 ps
   * - Static drop
     - 0.59% (4.16 mV)
     - 0.58% (4.05 mV)
   * - Skew and insertion at SS (clock report)
     - 45.2 ps, 302.8 ps
     - 37.1 ps, 297.7 ps

The aim was logic power at least 20% below 28.3 mW, and release 1.1 reaches 11% (25.2 mW). The
flops' own power fell by 3.0 mW (21%) and the combinational power by 0.5 mW, while the clock
network rose by 0.5 mW, since the 117 new gates' clock pins switch every cycle and the tree above
them stays as before. ``flow/gate_activity.py`` reads sign-off's workload activity and gives the
share of clock edges that reach each unit's flops::

    Unit                           Flops   Gated  Clocked share
    u_assembler                     1173     296          75.0%
    u_attr_pipe                      640       0         100.0%
    u_classifier                     584     576           7.6%
    u_clipper                       4518    2848          62.6%
    u_clipper.gen_lane[0]           3951    3924          42.6%
    u_clipper.u_distance             349     349          64.5%
    u_clipper.u_fan_queue            684     672           7.2%
    u_intake                        1662    1644          27.8%
    u_regs                          1205     811          32.7%
    u_reorder                        476     449          11.6%
    u_setup_port                     450       0         100.0%
    u_slot_port                       67       0         100.0%
    u_vtx_port                       579       0         100.0%
    Total                          16410   11569          51.4%

With the RTL's gates alone, the same activity gives 69.4%. The groups that keep toggling are the
ones that the rules leave ungated: the port registers and both pass-through stages (1,785 flops
at 100%, because their enables arrive late from the ports), the assembler's launch registers of
the vertex cache and clip queue inputs (75%), and the pass engine, which the workload keeps busy
(62.6%). The clip lane, behind the RTL's own gates, is clocked in 42.6% of the cycles. The
workload is the testbench's sustained throughput run, so most datapath banks are enabled in most
cycles, and a workload with idle phases would gain more.

Ten worst setup endpoints (sign-off, func, SS)::

    28.5  u_clipper.gen_lane[0].u_lane.u_denominator.result[15] -> u_reciprocal.product_q[27]
    34.4  u_clipper.gen_lane[0].u_lane.pair_far[26] -> gen_component[0].u_difference.sum_q[26]
    36.8  u_clipper.u_distance.use_product_delay[1] -> u_clipper.u_distance.u_sum.sum_q[26]
    36.9  u_clipper.gen_lane[0].u_lane.u_reciprocal.result[16] -> u_parameter.product_high_q[31]
    37.7  u_clipper.gen_lane[0].u_lane.pair_near[59] -> gen_component[1].u_difference.sum_q[20]
    39.0  u_clipper.gen_lane[0].u_lane.gen_component[0].u_difference.result[14] -> u_scale.product_high_q[35]
    40.4  u_clipper.gen_lane[0].u_lane.pair_near[59] -> gen_component[1].u_difference.sum_q[25]
    40.5  u_clipper.gen_lane[0].u_lane.near_delay[3][24] -> gen_component[0].u_sum.sum_q[26]
    41.5  u_clipper.gen_lane[0].u_lane.start_slot_shift[4][1] -> u_parameter.product_low_q[34]
    41.6  u_clipper.gen_lane[0].u_lane.start_slot_shift[4][1] -> u_parameter.product_low_q[35]

All ten lie in the clip loop, with 20 to 30 gates and 88 to 100% of their delay in cells, as in
release 1.0. 40 of 35,318 endpoints lie within 50 ps (26 in the lane, 9 in the intake, 5 in the
pass engine).

Worst checks at the clock gates' enables, and of ``scan_en`` (sign-off)::

    setup func SS  +210.4 ps  u_clipper.gen_lane[0].u_lane.gen_slot[2].u_slot_gate.u_cell/ENA (RTL gate)
    setup func SS  +217.1 ps  u_clipper.u_fan_queue.clockgate$_7/ENA (inferred)
    hold  func FF   +56.7 ps  u_clipper.clockgate$_40/ENA from u_clipper.peek_waiting
    setup shift SS  +4.99 ns  scan_en to u_vtx_port.tail_data[129]/SE (16,539 test enables timed)
    hold  shift FF  +55.1 ps  scan_en to u_classifier.held_third[214]/SE
    hold  shift FF +109.3 ps  scan_en to u_clipper.clockgate$_42/SE

Not done: the register polarity trials stopped at synthesis (``runs/register_polarity.rst``).
The narrower clock window (9.6 ps before and 40.0 ps after the block's mean, against 10.9 and
41.0 ps at release 1.0) is published in the integration notes as a change the chip must take.
