Runs
====

Each row is a run that decided something. Setup slack is at the slow corner (SS, 0.63 V,
100 C) and hold slack at the fast corner, both with 5% OCV, in mode func unless marked.
Overflow counts global-route edges over the derated capacity (all had free tracks). Cell area
is the standard cells' (macros add 4,413 um2). The records beside this file give the paths,
the diagnosis and the fix.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 10 12 10 10 12 12

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
     - Record
   * - S1
     - placement, LANES = 2
     - -46.7 ps
     - -1.15 ns
     - +16.9 ps
     - not run
     - not run
     - 13,759 um2 (synthesis)
     - ``synthesis.rst``
   * - S2
     - clock tree, LANES = 1
     - +20.4 ps
     - 0
     - +10.0 ps
     - not run
     - not run
     - 10,237 um2 (synthesis)
     - ``synthesis.rst``, ``clock_tree.rst``
   * - cts1 to cts3c
     - clock tree
     - +20.5 to +26.6 ps
     - 0
     - +10.0 ps
     - not run
     - not run
     - not measured
     - ``clock_tree.rst``
   * - F1
     - global route
     - not timed
     - not timed
     - not timed
     - stopped in pin access
     - not run
     - not measured
     - ``routing.rst``
   * - F2
     - detailed route, not closed
     - +18.5 ps (global route)
     - 0
     - met
     - 25
     - 2,960
     - 17,292 um2
     - ``routing.rst``
   * - F3
     - GDS
     - +22.6 ps
     - 0
     - +6.1 ps
     - 28
     - 0 after the repair stage
     - 17,281 um2
     - ``routing.rst``
   * - F4
     - GDS
     - +17.7 ps
     - 0
     - +8.6 ps
     - 20
     - 0
     - 12,895 um2
     - ``routing.rst``, ``signoff_layout.rst``
   * - F5
     - GDS and views
     - +33.2 ps (sign-off)
     - 0
     - +9.3 ps (sign-off)
     - 20
     - 0
     - 13,059 um2
     - ``signoff_layout.rst``
   * - F6
     - whole sign-off
     - +46.1 ps (sign-off)
     - 0
     - +9.2 ps (sign-off)
     - 16
     - 0
     - 13,056 um2
     - ``signoff_full.rst``

   * - F7
     - whole sign-off
     - +24.6 ps (sign-off)
     - 0
     - +11.2 ps (sign-off)
     - 24
     - 0
     - 13,056 um2
     - ``scan_output_gate.rst``, ``signoff_full.rst``
   * - F8
     - GDS and views, RTL with every read in range
     - +26.6 ps (flow)
     - 0
     - +4.8 ps (flow)
     - not counted
     - 0
     - not counted
     - ``closure_f9.rst``
   * - F9
     - whole sign-off, port registers fenced
     - +29.3 ps (sign-off)
     - 0
     - +10.7 ps (sign-off)
     - 400
     - 0
     - 13,062 um2
     - ``closure_f9.rst``
   * - R1.0
     - release: make signoff from a clean checkout, the same layout as F9
     - +29.3 ps (sign-off)
     - 0
     - +10.7 ps (sign-off)
     - 400
     - 0
     - 13,062 um2
     - ``release_1_0.rst``
   * - G1
     - GDS, gated netlist, chains by location
     - +37.6 ps (flow)
     - 0
     - +7.4 ps (flow)
     - not counted
     - 0
     - 12,915 um2
     - ``clock_gating.rst``
   * - G2
     - GDS, chains by clock net
     - +23.5 ps (flow)
     - 0
     - +8.2 ps (flow)
     - not counted
     - 0
     - not counted
     - ``clock_gating.rst``
   * - G3
     - whole sign-off, one root delay
     - +31.0 ps (sign-off)
     - 0
     - +10.3 ps (sign-off)
     - not counted
     - 0
     - 12,232 um2
     - ``clock_gating.rst``
   * - G4
     - GDS, shadow registers ungated
     - +21.9 ps (flow)
     - 0
     - +7.2 ps (flow)
     - not counted
     - 0
     - 12,181 um2
     - ``clock_gating.rst``
   * - G5
     - GDS, inputs asked 22 ps early
     - not timed
     - not timed
     - not timed
     - not counted
     - not counted
     - not counted
     - ``clock_gating.rst``
   * - G6
     - GDS, no root delay
     - +17.0 ps (flow)
     - 0
     - +8.5 ps (flow)
     - not counted
     - 0
     - 12,197 um2
     - ``clock_gating.rst``
   * - G7
     - whole sign-off, root trimmed, late inputs moved
     - +28.5 ps (sign-off)
     - 0
     - +9.6 ps (sign-off)
     - 365
     - 0
     - 12,177 um2
     - ``clock_gating.rst``
   * - R1.1
     - release: make signoff from a clean checkout, the same layout as G7
     - +28.5 ps (sign-off)
     - 0
     - +9.6 ps (sign-off)
     - 365
     - 0
     - 12,177 um2
     - ``release_1_1.rst``
   * - R1.2
     - release: make signoff from a clean checkout, the same layout as G7
     - +28.5 ps (sign-off)
     - 0
     - +9.6 ps (sign-off)
     - 365
     - 0
     - 12,177 um2
     - ``release_1_2.rst``
   * - S8a, S8b
     - GDS, spare clusters, release 1.2's tree settings
     - +24.0 / +22.4 ps (flow)
     - 0
     - +8.6 / +8.4 ps (flow)
     - not counted
     - not run
     - 12,448 / 12,570 um2
     - ``layout_g8.rst`` (tree 44.5 ps late at SS in S8b)
   * - cts8a to cts8g
     - clock tree from S8b's placement
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - ``layout_g8.rst``
   * - G8
     - whole sign-off with --record, spares, ID register, tree with sink clusters of 35
     - +25.5 ps (sign-off)
     - 0
     - +10.7 ps (sign-off)
     - 455
     - 0
     - 12,515 um2
     - ``layout_g8.rst``
   * - ECO A
     - whole sign-off with --record, metal-only change on G8's final DEF
     - +25.6 ps (sign-off)
     - 0
     - +10.7 ps (sign-off)
     - not run (13 nets routed in a scratch session)
     - 0
     - 12,515 um2
     - ``eco_a.rst``
   * - R1.3
     - release: make signoff and make signoff-eco-a from a clean checkout, the same layouts as G8 and ECO A
     - +25.5 ps (sign-off)
     - 0
     - +10.7 ps (sign-off)
     - 455
     - 0
     - 12,515 um2
     - ``release_1_3.rst``
   * - T2
     - placement, LANES = 2, its own outline
     - -61.8 ps
     - -0.90 ns
     - +11.9 ps (SS)
     - not run
     - not run
     - 14,539 um2 (synthesis)
     - ``clip_lanes.rst``
   * - T3
     - placement, LANES = 3, its own outline
     - -63.2 ps
     - -0.76 ns
     - +11.9 ps (SS)
     - not run
     - not run
     - 17,567 um2 (synthesis)
     - ``clip_lanes.rst``
   * - P2t
     - pac2 placement, with and without the vertex entry region
     - -61.1 ps (no region, kept), -52.0 ps (region)
     - -0.65 ns, -1.16 ns
     - +11.9 ps (SS)
     - not run
     - not run
     - 18,226 um2
     - ``pac2_first_pass.rst``
   * - P1
     - pac2 first full pass and whole sign-off, failed on the spare tie nets' names
     - +30.6 ps (flow)
     - 0
     - +10.1 ps (flow)
     - 582
     - 0
     - 19,734 um2
     - ``pac2_first_pass.rst``
   * - P2
     - pac2 whole sign-off, record open
     - +43.6 ps (sign-off)
     - 0
     - +10.1 ps (sign-off)
     - 582
     - 0
     - 19,734 um2
     - ``pac2_first_pass.rst``, ``pac2_memory.rst``
   * - A1
     - pac2 tree design A, final layout; clock report misses the mean
     - +21.1 ps (routed)
     - 0
     - +6.6 ps (routed)
     - 213
     - 0
     - not measured
     - ``pac2_closure.rst``
   * - A5 to A9
     - pac2 tree variants, final layouts; figures of A9, the others in the record
     - +18.4 ps (routed)
     - 0
     - +8.3 ps (routed)
     - 262
     - 0
     - not measured
     - ``pac2_closure.rst``
   * - B1, B3, C1
     - pac2 tree design B with port spines, final layouts; figures of C1
     - +16.1 ps (routed)
     - 0
     - +7.4 ps (routed)
     - 187
     - 0
     - not measured
     - ``pac2_closure.rst``
   * - P3
     - pac2 whole sign-off with its record written, then SIGNOFF PASS
     - +37.4 ps (sign-off)
     - 0
     - +9.0 ps (sign-off)
     - 169
     - 0
     - 19,284 um2
     - ``pac2_closure.rst``
   * - R1.4
     - release: make signoff, make signoff-eco-a and make signoff-pac2 from a clean checkout, the same layouts as G8, ECO A and P3 (pac2's figures)
     - +37.4 ps (sign-off)
     - 0
     - +9.0 ps (sign-off)
     - 169
     - 0
     - 19,284 um2
     - ``release_1_4.rst``
   * - P4
     - pac2 trial: twice the M5 straps over the polygon buffer's files, to final layout; not adopted
     - +20.7 ps (layout tool)
     - not run
     - +11.5 ps (layout tool)
     - 199
     - not run
     - 19,248 um2
     - ``pac2_closure.rst``
   * - D1
     - pac2: own grid (M6 and M7 at 2.7 um over the 32x46 files), to global route
     - met (layout tool)
     - 0
     - met (layout tool)
     - 305 units
     - not run
     - not measured
     - ``pac2_grid_trunk.rst``
   * - D2
     - pac2: D1 with a placement aim of 0.85, to global route
     - met (layout tool)
     - 0
     - met (layout tool)
     - 215 units
     - not run
     - not measured
     - ``pac2_grid_trunk.rst``
   * - D3
     - pac2: D1 with a placement aim of 0.75, to final layout; drop 0.38% (sign-off's ir check)
     - +14.1 ps (layout tool)
     - 0
     - met (layout tool)
     - 51 units
     - 0 (router)
     - 19,298 um2
     - ``pac2_grid_trunk.rst``
   * - K1, K2, K3
     - pac2 trunk designs on D3's placement, to final layout; clock report misses (mean +16.5,
       +11.0 and +1.3 to +5.1 ps)
     - +24.5, +18.4, +25.4 ps (layout tool)
     - 0
     - met (layout tool)
     - 52, 51, 59 units
     - 0 (router)
     - 19,428 to 19,471 um2
     - ``pac2_grid_trunk.rst``
   * - K3c
     - pac2: K3 with the spines after the trim and its aim from K3, to final layout; clock report
       passes
     - +21.1 ps (layout tool)
     - 0
     - met (layout tool)
     - not recorded
     - 0 (router)
     - not recorded
     - ``pac2_grid_trunk.rst``
   * - P5
     - pac2: K3c with the trim's room at 20 ps and a hold margin at the inputs; whole sign-off
       SIGNOFF PASS, recorded
     - +25.5 ps
     - 0
     - +9.5 ps
     - 47 units
     - 0
     - 19,475 um2
     - ``pac2_grid_trunk.rst``
   * - G9
     - pac with the event counters at the port units, to final layout; clock report misses (mean
       +16.2, +14.8 and +13.5 ps)
     - +20.9 ps (layout tool)
     - 0
     - met (layout tool)
     - 554 units
     - 0 (router)
     - not recorded
     - ``layout_g10_p8.rst``
   * - C1 to C4
     - pac tree step alone on G9's placement, four sink clusterings
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ``layout_g10_p8.rst``
   * - G10a, G10b
     - pac with C4's clusters, to final layout; a spare cluster moved (G10a), and with spares held
       from placement the clock report misses (G10b, mean +5.5 to +6.5 ps)
     - met (layout tool)
     - 0
     - met (layout tool)
     - not recorded
     - 0 (router)
     - not recorded
     - ``layout_g10_p8.rst``
   * - P6, P7
     - pac2 with the event counters, trim rooms of 20 and 24 ps, to final layout; the clock report
       misses at FF (+5.9 ps) on P6 and passes at +5.0 ps on P7
     - +29.9, +23.2 ps (layout tool)
     - 0
     - met (layout tool)
     - not recorded
     - 0 (router)
     - not recorded
     - ``layout_g10_p8.rst``
   * - G10c
     - pac with spare cells held from the tree step; whole sign-off SIGNOFF PASS, recorded
     - +38.5 ps
     - 0
     - +9.7 ps
     - 554 units
     - 0
     - 12,544 um2
     - ``layout_g10_p8.rst``
   * - P8
     - pac2 with the trim's room at 28 ps; whole sign-off recorded, 27 checks passed and the mutant
       draw failed (25 of 30), mended by the clipload run's heavy clip phase (26 of 30)
     - +39.5 ps
     - 0
     - +9.4 ps
     - 20 units
     - 0
     - 19,473 um2
     - ``layout_g10_p8.rst``
   * - R1.5
     - release: make signoff and make signoff-pac2 from a clean checkout, the same layouts as G10c
       and P8; both SIGNOFF PASS under the release bars
     - +38.5 / +39.5 ps
     - 0
     - +9.7 / +9.4 ps
     - 554 / 20 units
     - 0
     - 12,544 / 19,473 um2
     - ``release_1_5.rst``

   * - G11x
     - pac with the buffer rule and the whole overlap at one lane, to final layout; the floorplan
       check fails at 55.03% of the core, for 53 +- 1%, so the overlap stays at two lanes or more
     - +22.8 ps (layout tool)
     - 0
     - +8.6 ps (layout tool)
     - not recorded
     - 0 (router)
     - not recorded
     - ``clip_draws.rst``
   * - G11a
     - pac with the buffer rule alone at one lane, to final layout; floorplan check 53.55%, the
       clock report misses at TT and FF (mean +6.1 and +6.7 ps)
     - +22.9 ps (layout tool)
     - 0
     - +8.0 ps (layout tool)
     - not recorded
     - 0 (router)
     - not recorded
     - ``clip_draws.rst``
   * - G11b
     - G11a with the root trim aimed at 283 ps; every final check passes, whole sign-off SIGNOFF
       PASS, recorded
     - +41.1 ps
     - 0
     - +10.5 ps
     - 425 units
     - 0
     - 12,699 um2
     - ``clip_draws.rst``
   * - R1.6
     - release: make signoff and make signoff-pac2 from a clean checkout, the same layouts as G11b
       and P8; both SIGNOFF PASS under the release bars
     - +41.1 / +39.5 ps
     - 0
     - +10.5 / +9.4 ps
     - 425 / 20 units
     - 0
     - 12,699 / 19,473 um2
     - ``release_1_6.rst``

Trials of other lane counts stop at placement and are not closed; their cell area is the
synthesized one.

The clip draw study runs in the simulator and has no row here (``clip_draws.rst``,
``clip_draws.txt``). Its last run, with the study of commit ``3341039`` and the RTL of release
1.6, set each clip mix's bound from 2,000 draws, the highest times 1.05 rounded up to the next
tenth, and none of 4,000 further draws of each mix exceeded it.

The cell areas of F2 and F3 are counted with the hold buffers and tap cells, and the later ones
as sign-off counts them, without taps and fill.
