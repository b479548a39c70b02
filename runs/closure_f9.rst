Layout F9: array reads in range and port registers at their edges
=================================================================

Run F9 is the layout of the RTL with every array read in range, placed on the frozen outline
with the port registers fenced beside their pins. The whole sign-off run with ``--record``
ended SIGNOFF PASS at commit ``3aff7b1`` (28 checks passed, 19 minutes), and wrote
``runs/signoff.csv``. A second whole run without ``--record``, on the same layout at commit
``e41f239``, ended SIGNOFF PASS too, with 29 checks passed in 20 minutes, the record check
among them (21 figures within 2% of ``runs/signoff.csv``).

Sign-off's notes say what its checks left out. Its DRC deck ran on 65 of the die's 322 windows,
and its LVS traced the GDS's metal and vias to the cells' pins without extracting devices, since
the kit has no LVS deck. Its proof of the final netlist against the RTL left 514 of 52,604
compare points to 20,000 random cycles; the project's own equivalence job proves the whole final
netlist against the RTL. Power comes from a run without cell delays, and the drop is static
with ideal supplies at the M9 pins.

Reads past the end of an array
------------------------------

Synthesis of the frozen RTL warned ten times (SV-276) that a read could pass the end of its
array, in arrays of 3, 8, 10 and 13 entries. The netlist may give any value there, and a proof
against the RTL lets any value pass.

.. code-block:: text

   Warning: [SV-276] rtl/pac_clip_distance.sv:71: this read of component can pass the end of [0:7]
   Warning: [SV-276] rtl/pac_clip_fifo.sv:46: this read of storage can pass the end of [0:2]
   Warning: [SV-276] rtl/pac_clip_lane.sv:72: this read of slot_short can pass the end of [0:2]
   Warning: [SV-276] rtl/pac_clipper.sv:631: this read of context_list can pass the end of [0:12]
   Warning: [SV-276] rtl/pac_regs.sv:208: this read of snapshot_count can pass the end of [9:0]
   (and five more in pac_clip_lane.sv)

Each read was made safe unit by unit. The distance pipeline takes one case arm a user plane
with constant indexes, and the counter read compares each counter's address. The clip FIFO,
the lane's job slots and the clipper's polygon lists clamp the index to the last entry, which
costs no more logic than the free value did. Where the index cannot pass the end by
construction (both FIFO pointers, the lane's write, start, parameter and read slots, the
clipper's issue and fan positions), an assertion at the read checks it from the first reset on,
in every bench run. A copy of the lane whose slot counter skips the wrap fails the clip run at
once (``pac_clip_lane: write slot 3 past the end``).

The synthesis step now fails on any SV-276 warning and removes the netlist. With the FIFO's
clamp taken out of a copy of the RTL:

.. code-block:: text

   build/sv276bad/synth.log:Warning: [SV-276] build/sv276bad/rtl/pac_clip_fifo.sv:50: this read of storage can pass the end of [0:2] ...
   flow.mk: synthesis found reads that can pass the end of an array
   make: *** [flow.mk:65: build/sv276bad/synth.v] Error 1

The equivalence job went back to the checker's default ``golden_x: free``, under which the
netlist must agree whatever value an x of the reference holds. The final netlist of layout F8 (the
same RTL before the port fences) passed in 17 s, and that of F9 in the release run in 18 s.

.. list-table:: Synthesis before and after
   :header-rows: 1

   * - Figure
     - Frozen RTL (F7)
     - F9
   * - Cells
     - 69,080
     - 69,520
   * - Cell area with scan flops
     - 11,416 um2 at freeze
     - 11,453 um2
   * - Utilization of the frozen core
     - 52.8%
     - 52.9%
   * - SV-276 warnings
     - 10
     - 0

Most of the 440 cells come from the fan queue, whose clamped head select synthesis now maps
with more, smaller cells (area 311 um2 against 324). The other units moved within a few cells.

Port registers
--------------

The floorplan picture of F7 showed the pass-through stage 1 and stage 2 registers spread from
2 to 104 um into the block, and setup port registers up to 122 um from the east edge, although
the plan puts every port register within 10 um of its pins and the two stages at opposite
edges. Nothing held them there: the placer is timing-driven, and a pass-through register has no
reason of its own to stay at its pin. The plan's hold margin at the ports and its budget of the
bus wire rest on those places.

``flow/port_regions.tcl`` now fences the registers of each port group into an exclusive strip
that ends 10 um from its pins' die edge: the vertex, slot and setup ports, both pass-through
stages, and the ring node under the north pins. The floorplan check measures each group's
farthest register. F7 fails it (vertex port 58.5 um, stage 1 103.6 um, stage 2 199.0 um) and F9
passes it (9.99 um for every group).

Stages redone by content
------------------------

Every stage now depends on content stamps of its inputs. Over the finished F9 build, with every
file of the checkout touched, ``make -n`` printed ``make: Nothing to be done for 'all'``. With one
comment line added to ``flow/tapcell.tcl``, it named ``do-floorplan`` and every stage after it
(placement, tree, routing, repair, fill, report, GDS and the views), and no synthesis. With the
file restored it had nothing to do again.

Figures
-------

.. list-table:: Sign-off and project checks, F7 against F9
   :header-rows: 1

   * - Figure
     - F7
     - F9
   * - Setup slack, func, SS
     - +24.6 ps
     - +29.3 ps
   * - Hold slack, func and shift, FF
     - +11.2 ps
     - +10.7 ps
   * - Clock skew (sign-off)
     - 42.8 ps
     - 49.9 ps
   * - Skew over flops and macro clock pins, SS (clock report)
     - 44.7 ps
     - 45.2 ps
   * - Insertion delay, SS (clock report)
     - 289.2 ps
     - 302.8 ps
   * - Port skew (sign-off)
     - 22.6 ps
     - 24.7 ps
   * - Power at the workload (macros)
     - 72.6 mW (42.3)
     - 70.6 mW (42.3)
   * - Static drop
     - 4.17 mV, 0.60%
     - 4.16 mV, 0.59%
   * - Placed cells, cell area
     - 87,696, 13,056 um2
     - 89,368, 13,062 um2
   * - Wire length
     - 643,216 um
     - 682,551 um
   * - Hold buffers, SLVT cells
     - 6.98%, 4.01%
     - 7.47%, 6.62%
   * - Global-route edges over the derated capacity
     - 24
     - 400 (all with free tracks)
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Lines and branches covered
     - 99.8%, 96.8%
     - 99.8%, 96.3%

Hold at FF fell by 0.5 ps, and its worst paths are now scan-in paths between neighboring port
registers in the fences (+10.7 ps). The clock tree reaches the fenced registers at the die's
edges with longer branches, so the insertion delay grew by 13.6 ps and sign-off's skew by 7.1 ps,
both well inside the limits. The bus wire now crosses the block, which adds 39,000 um of wire and
the repeaters on it, and the fences crowd the strips at the edges, where global routing counts
400 edges over the derated capacity, all with free tracks. Branch coverage fell by 0.5 points,
because the clamps add branches that no run takes by design.

Worst paths
-----------

The ten worst setup endpoints in mode ``func`` at SS, from sign-off's own table
(``build/signoff/pac/timing/func/SS/sta.tsv``), and the same endpoints timed again on the final
layout by ``make -f flow.mk worst-paths``, which reads the hand-off SPEF and lists the wire delays
apart. That SPEF comes from the same extraction as sign-off's, and the layout tool's timer gives 0.2 to
5.9 ps less slack than sign-off, path by path.

.. code-block:: text

   Sign-off  Again  Depth  Cell  Wire  Launch  Capture  Unit           Start -> end
     29.3     28.4    28   99%    1%   277.4    236.7   clipper lane   u_sum.sum_q[22] -> u_sum.result[34] (component 0)
     32.1     31.9    26   99%    1%   280.2    250.5   intake         stage_b_vertex[94] -> u_add_far.sum_q[25]
     34.6     33.5    26   99%    1%   278.7    237.5   clipper lane   near_delay[3][60] -> u_sum.sum_q[19] (component 1)
     36.4     32.6    29   99%    1%   279.1    239.7   clipper        u_distance.use_product_delay[1] -> u_distance.u_sum.sum_q[15]
     37.6     36.6    27   99%    1%   280.2    252.0   intake         stage_b_vertex[94] -> u_add_far.sum_q[18]
     38.4     37.2    26   99%    1%   278.7    237.3   clipper lane   near_delay[3][60] -> u_sum.sum_q[26] (component 1)
     38.6     32.7    34   99%    1%   278.7    237.1   clipper lane   near_delay[3][55] -> u_sum.sum_q[15] (component 1)
     38.8     37.4    24   99%    1%   279.1    238.8   clipper        u_distance.use_product_delay[1] -> u_distance.u_sum.sum_q[8]
     38.8     36.3    29  100%    0%   277.7    248.1   intake         stage_b_vertex[24] -> u_add_right.sum_q[23]
     38.9     33.6    29   99%    1%   279.1    239.6   clipper        u_distance.use_product_delay[1] -> u_distance.u_sum.sum_q[20]

Slack and clock arrivals are in ps, depth counts the gates between the registers, and the cell
and wire columns are shares of the data path's delay. Each path stays inside one unit. Sign-off's
path report of the worst one shows the cause:

.. code-block:: text

   clkbuf_2_0__f_u_clipper_gen_lane_0__u_lane__03060_/Y    0.2330   (launch, late derate)
   clkbuf_leaf_4_u_clipper_gen_lane_0__u_lane__03060_/Y    0.2743
   ...u_sum.sum_q[22]$_DFF_P_/CLK                          0.2772
   ...u_sum.result[34]$_DFF_P_/D                           1.3577   data arrival time
   clkbuf_2_2__f_u_clipper_gen_lane_0__u_lane__03060_/Y    1.3763   (capture, early derate)
   clkbuf_leaf_15_u_clipper_gen_lane_0__u_lane__03060_/Y   1.4109
   ...u_sum.result[34]$_DFF_P_/CLK                         1.4126
                                              -0.0350      clock uncertainty
                                               0.0255      clock reconvergence pessimism
                                              -0.0161      library setup time
                                               0.0293      slack (MET)

The worst few are limited by two things together. Each is a floating-point add whose alignment,
sum and normalization take 24 to 34 gates, almost all cell delay. And launch and capture hang on
different branches below the first buffer of the lane's gated clock (or the distance pipeline's),
so in the derated report the launch arrives 28 to 41 ps after the capture. On the worst path the
reconvergence credit returns 25.5 ps of that 40.6 ps, the OCV on the shared part of the tree. The
other 15 ps are about 7 ps of real skew between the two leaf buffers and 8 ps of OCV on the
unshared levels. The next step for more setup margin is in the tree: leaves of the lane's gated
clock balanced to each other, fewer unshared levels below each gate, or useful skew toward the
adders' result registers, where the next stage has room. Splitting the lane's normalization into
another stage would lengthen every pass of the clip loop, which the specification keeps short.

.. code-block:: text

   Endpoints within 50 ps of zero slack (func, SS), from sign-off's table
   51 of 34605 endpoints within 50 ps of zero slack
       27  u_clipper.lane
       13  u_intake
       11  u_clipper

The five worst hold paths at FF are scan-in paths between neighboring registers of the vertex and
setup ports, whose capture clock arrives 21 to 26 ps after their launch, and the input paths
``vtx_data[193]`` and ``attr_in_data[119]`` at a minimum input delay of zero:

.. code-block:: text

   Hold, func, FF (sign-off)                                            Slack
   u_vtx_port.head_data[205] -> u_vtx_port.head_data[191]/SI            10.7
   u_setup_port.setup_data[86] -> u_setup_port.setup_data[82]/SI        10.7
   vtx_data[193] -> u_vtx_port.head_data[193]/D                         10.9
   u_vtx_port.tail_data[81] -> u_vtx_port.tail_data[274]/SI             11.1
   attr_in_data[119] -> u_attr_pipe.stage1_data[119]/D                  11.2

   Hold, func, SS (sign-off)                                            Slack
   u_regs.event_count[180] -> u_regs.event_count[179]/SI                31.3
   u_clipper.u_fan_queue.storage[0][55] -> u_reorder.head_data[113]/SI  31.4
   u_clipper.u_fan_queue.storage[0][57] -> u_reorder.next_data[59]/SI   31.4
   u_clipper.context_handle[7][66] -> u_clipper.context_handle[1][52]/SI 32.4
   u_clipper.pending_base[2] -> u_clipper.context_base[0][4]/SI         32.5

In mode ``shift`` the worst setup path is ``ring_rst_n`` to the ring reset synchronizer (+1,094.4
ps at SS), and the worst hold path is the scan-in path between the same two vertex port
registers as in mode ``func`` (+10.7 ps at FF, +31.3 ps at SS).
