Design review
=============

The plan was reviewed against the requirements before design work began, and again later from
the plan and the requirements alone. Each row below is a case that broke the plan as it stood,
the fix that the specification now carries, and the test or run that shows the fix. Rows 1 to 13
come from the first review and rows 14 to 19 from the second. Rows 20 to 24 come from the review
of release 1.1, which adds clock gates by synthesis and derives the outline again, rows 25 to
29 from the review of release 1.2, which makes the clip rate grow with the lane count, and rows 30
to 34 from the review of release 1.3, which adds spare cells, an ID register with a metal revision
and a rehearsed metal-only ECO. Rows 35 to 39 come from the review of the plan for the two-lane
derivative ``pac2``, rows 40 to 44 from the review of the plan that closed ``pac2`` for release
1.4, rows 45 to 49 from the review of the plan that gives ``pac2`` a clock trunk and a power
grid of its own, and rows 50 to 52 from the review of release 1.6, which takes the buffer rule in
age order to one lane.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The strip figure could not reach 1.0, because each strip or fan start sends three
       vertices. A 100-triangle strip and a 100-triangle fan give 200 triangles in 201 cycles.
     - high
     - The figure counts only continuation triangles, over each strip's or fan's own span.
     - Workload run (``+test=workload``): ``strip_triangles_per_cycle``, and its restart-heavy
       phase, ``restart_triangles_per_cycle``
   * - 2
     - An edge shared by two strip triangles was cut from opposite ends, so the two cut vertices
       differed by 15 ulps and one lay outside the plane.
     - high
     - Every cut interpolates from a fixed endpoint of the edge, chosen from the endpoints alone
       (row 14 refines the choice).
     - Clip run (``+test=clip``), shared strip edges, and the model's shared-edge test
   * - 3
     - A commit that waited for an idle core with no valid slot never landed under back-to-back
       draws, and holding both links until no slot was valid deadlocked on the list A B C C D A.
     - high
     - A pending commit holds both links, drains the units inside, applies, marks valid slots
       stale and reopens. A stale vertex sends its triangle to the clipper.
     - Commit run (``+test=commit``), the indexed list A B C C D A, and both protocol models
   * - 4
     - The clip figure counted kept vertices, so a clipper at half rate passed on one-plane
       triangles.
     - medium
     - The figure divides by interpolated vertices over a fixed mix, and kept vertices bypass
       the lanes.
     - Workload run, ``clip_lane_cycles_per_vertex``
   * - 5
     - The latency target had no margin with the last vertex one cycle ahead of its slot word.
     - medium
     - The intake forwards a vertex being written to a waiting assembler, and the reorder queue
       has a bypass when empty.
     - Workload run, ``accept_latency_cycles``
   * - 6
     - Large finite inputs overflowed intermediate results (gbx of 4 and x of 3e38), and an
       infinite user distance gave Inf/Inf.
     - medium
     - Non-finite inputs reject the triangle. The intake and the lanes carry an 11-bit exponent
       and round to binary32 once.
     - Extremes run (``+test=extremes``) and the model's tests
   * - 7
     - A commit was not atomic. A shadow write after the commit could be taken, or torn in the
       crossing window.
     - medium
     - The commit copies the shadow into a holding register that alone crosses. A second commit
       sets a pending bit and waits.
     - Commit run, a shadow write in each of 16 ring cycles after a commit write
   * - 8
     - Registers behind a closed clock gate kept a random start value through reset.
     - medium
     - Every clock gate is forced on while its domain is in reset.
     - Reset run (``+test=reset``), and sign-off's gate-level runs from random starts
   * - 9
     - An RVT clock tree could not meet 350 ps of insertion delay.
     - high
     - Flops and clock buffers are LVT, and clock wires are estimated on M5.
     - Clock report (``flow/clock_report.py``), run F9: 302.8 ps at SS
   * - 10
     - The timing budget left out OCV and skew.
     - medium
     - Budgets restated with 5% derate and 80 ps skew, and the RTL is pipelined to them.
     - Placed timing at SS, runs S1 and S2 (``runs/synthesis.rst``)
   * - 11
     - Macro power was counted twice, from Liberty and from the 2 mW figure.
     - medium
     - Power and drop runs use copies of the macro views with internal power set to zero.
     - Sign-off power and drop, run F9: 42.3 mW of macro power for 21 macros
   * - 12
     - Row stubs under 14 um between macros get no taps.
     - low
     - Channels carry routing only, under hard placement blockages.
     - Early sign-off in CI (tap rule) and the floorplan check
   * - 13
     - The limits allow 100,000 cells and bind neither insertion delay nor skew.
     - medium
     - None in the limits. The design is sized by ``LANES``, and a project script reports
       insertion and skew over flops and macro clock pins.
     - Clock report, and the cell counts in ``runs/synthesis.rst``
   * - 14
     - With zero-to-one depth, an edge from (z, w) = (1048576, 1048576) inside to
       (-1.0234375, -1.015625) outside, cut from the inside endpoint with an approximate
       reciprocal, gave a cut vertex with w of -0.0156.
     - high
     - The cut interpolates from the endpoint whose distance has the smaller magnitude, the
       inside one on a tie, so t is at most 0.5 and the error of t hardly moves the result.
     - The model's near-plane test and the clip run's near-plane case
   * - 15
     - Two fixed halves of the polygon buffer cannot keep the lanes busy, and with three
       triangles in flight they deadlock once a younger triangle finishes first.
     - high
     - The clipper allocates buffer entries from a free list, admits a triangle only when its
       worst case fits, and keeps the oldest triangle's space, as the specification's section
       Clipping describes.
     - Workload run (``clip_lane_cycles_per_vertex`` 4.165 at one lane) and the clip run,
       with young triangles finishing first
   * - 16
     - Setup could not tell an accepted fan from a clipped fan.
     - medium
     - Output flag bit 220 marks clipped vertices, whose weights refer to the first three handles
       of their fan.
     - Clip run, accepted fans beside clipped fans
   * - 17
     - A NaN in the user distance of a disabled plane rejected a visible triangle.
     - medium
     - Only non-finite positions and distances of enabled planes reject. The cache entry keeps a
       flag for each distance, and the classifier applies the current enables.
     - Extremes run, non-finite distances of disabled planes
   * - 18
     - After a commit, the assembler's retained strip vertices kept outcodes computed under the
       old guard band, or, if counted as work, hung the commit.
     - high
     - Retained vertices are left out of the drain condition and marked stale when the new
       values are applied.
     - Commit run, a commit after each word of a strip, a fan and a list
   * - 19
     - A ring reset during a commit could clear the holding register while the core was
       sampling it, and a core reset during a snapshot had the same fault.
     - medium
     - The holding registers and the handshake synchronizers are not reset, and a holding
       register loads only in the idle state of its handshake.
     - Reset run, each reset in each cycle after a commit write and a snapshot write
   * - 20
     - Inferred gates in series with the RTL's own gates. The pass engine's and the lane's banks
       have enables behind their gates, and a second gate stage adds about 46 ps to release
       1.0's 302.8 ps of insertion at SS, or moves the mean arrival by some 15 ps at FF, which the
       chip's balanced window (10.9 ps late at most) and the vertex link's hold do not allow.
     - high
     - No register behind a gate of the RTL gets a second gate, and a gate holds 11 to 32
       registers. The clock tree stage trims the tree's root so that the mean ``clk`` arrival
       stays within 5 ps of release 1.0's at every corner, and the static drop stays at most
       release 1.0's 0.59%.
     - Gating check (no gates in series) and clock report on run G7: mean +0.5, -0.9 and -1.7 ps
       at SS, TT and FF, insertion 297.7 ps; sign-off ir 0.58%
   * - 21
     - Gated input-port banks. The vertex port's 288-bit banks are enabled by ``vtx_valid``, 640 ps
       into the cycle, and a gate's enable is checked at its earlier clock with a larger setup
       than a flop's, which takes release 1.0's 92.6 ps input margin below zero.
     - high
     - The port banks, the ring's shadow registers and both pass-through stages get no gate. The
       clock report fails where a register that captures an input port lies behind an inferred
       gate (it found the shadow registers on run G3).
     - Clock report and gating check on run G7; sign-off slack, worst gate enable +210.4 ps
       setup at SS and +56.7 ps hold at FF; vertex link input setup 96.2 ps in the port window
   * - 22
     - Hold area on a smaller cell area. The gates take the enable multiplexers out, so release
       1.0's 975.5 um2 of hold buffers is already about 8% of what is left, and gated flops that
       drive the 1,516 register file inputs can leave the macros' leaves and double their hold
       buffers.
     - medium
     - The launch registers of the register files' inputs get no gate. The scan chains are
       stitched clock net by clock net, so that a scan path stays inside one branch.
     - Project cell check on run G7: 3.83% of cell area, 730 buffers at the register file inputs
       (1,262 at release 1.0); hold buffers by class in ``runs/clock_gating.rst``
   * - 23
     - The outline was to be sized before the register polarity was settled, and the pin order
       was to be written from a placement that the old pin file would place off the smaller die.
     - medium
     - Polarity first (the proofs keep every register's polarity, and no setting of synthesis
       reads a complement), then the outline from the gated netlist, then a pin order written by
       a script from the new edge spans.
     - ``runs/register_polarity.rst``; floorplan check at 53.08%; the pin order script gives
       release 1.0's file from release 1.0's outline; pin order check on run G7
   * - 24
     - ``scan_en`` in a capture mode of its own would be held to the functional period by the
       locked limits, and a shift-period ``set_max_delay`` exceeds the locked bound.
     - medium
     - ``scan_en`` is timed in mode ``shift`` without case analysis, with the locked shift port
       budget (4.0 ns maximum, 0 minimum), through a buffer tree.
     - Sign-off slack in mode shift on run G7: 16,539 test enables timed, setup +4.99 ns at SS,
       hold +55.1 ps at FF; gating check: 1,061 buffers, at most 45 loads a net
   * - 25
     - One vertex read a cycle cannot reach 5.0 at three lanes. The clip phase allows 4.67 cycles
       a triangle at LANES 3 and the pass engine needs 4.85 reads, so the figure is at least
       5.18; the long-clip phase allows 5.64 against 6.67 reads, at least 5.91. The fan readout
       also shares the buffer's read port with the later passes.
     - high
     - Each phase is bounded by every port first. Three lanes would need a second pass stream and
       the fan readout off the later passes' port, and even then the buffer's write port (88 to
       96%) and its entries (80 to 90% at the shortest residency, where two lanes need about 1.3
       times that residency) leave no room, so three lanes stand as a listed miss.
     - Schedule bound (``model/clip_schedule.py``, table in ``runs/clip_lanes.rst``);
       testbench and unit bench at LANES 3 in CI (``make lanes``)
   * - 26
     - Keeping first-pass kept vertices in the clip queue moves their later reads and fan reads
       onto the queue's read port, which already carries first passes and the peek: 4.00 to 6.52
       reads a triangle, 93% of the cycles at two lanes and over the budget at three.
     - high
     - Not taken. Kept vertices of a first pass are written to the buffer as before, and the
       queue's port carries only first passes and the peek (4.00 reads a triangle, 57% of the
       clip phase's cycles at two lanes).
     - Schedule bound, queue read port at each lane count
   * - 27
     - Reserving a context's current length plus its running pass deadlocks: the oldest holds 4
       between passes, seven near-only triangles enter (4 + 7 x 4 = 32) and end with fans of 4,
       4, 4, 4, 4, 4 and 3, one entry stays free, the oldest's next pass can need 6, and no
       younger fan can leave before its own.
     - high
     - The rule of the specification's section Buffer rule and overlap, checked in age order when a
       pass is taken: every older context's worst need and the younger contexts' holds fit in
       32. An assertion checks that invariant in every cycle.
     - Clipper unit bench, case ``buffer_stall`` at LANES 1 to 3, which stops with the
       deadlocking rule in place of the design's (no fan in 40,000 cycles) and with no rule
       allocates an entry with none free
   * - 28
     - The locked figures count from the first fan vertex, so passes done before it fall outside
       the span: with 12 triangles finished first, the clip phase reports 4.90 at three lanes
       while the sustained rate is 5.18. The unit bench's mix never carried d0 to d3 and its check
       passed whatever the figure.
     - medium
     - The unit bench reports a sustained rate over the triangles after the first that the
       contexts hold, from the cycle in which the first of them leaves the clip queue to the last
       fan vertex, has a long-clip mix with 400 triangles, and fails above 5.0.
     - Clipper unit bench, cases ``workload`` and ``long_clip`` at LANES 1 to 3 in CI
   * - 29
     - Logic sized by ``LANES`` would ship unverified: at one lane coverage and mutants never
       reach it, and only the figure runs covered two and three lanes (no full queue, 13-vertex
       polygon, stall or mid-traffic reset there).
     - medium
     - Every run of the testbench, a clip load run with 13-vertex fans and setup stalls among
       them, and the unit bench run at LANES 2 and 3 in CI, and coverage and mutants run at
       LANES 3 as well as at one.
     - ``make lanes`` and ``make lanes-mutants`` in CI; figures in ``runs/clip_lanes.rst``
   * - 30
     - An incremental route on the routed database moves neighbouring nets and the clock trunks,
       whatever FIXED or dont_touch say, and FIXED wires stall the router. One moved net on M6,
       where the attribute bus runs, breaks the held layers, and trunks moved on M4 and M5 pass
       the clock tree check (cells, places and sinks) yet shift the mean ``clk`` arrival and FF
       hold, which metal alone cannot mend.
     - high
     - The ECO routes in a scratch session from G8's final DEF with every unchanged net, clock
       nets included, held as special wiring (84,533 nets), routes the changed nets on M2 to M5
       alone and splices their wiring into the patched DEF. ECO A's own goals: 13 nets rerouted,
       the changed nets with wiring, and no cell added or moved.
     - ECO A's sign-off with its [frozen] table (V5 to V9 and M6 to M9 unchanged) and goals; the
       clock report on ECO A at SS, TT and FF (256.4, 192.1 and 156.4 ps, as on G8)
       (``runs/eco_a.rst``)
   * - 31
     - The open timer that sign-off uses cannot read the layout tool's database, and a DEF
       streamed from another folder loses its signal vias with warnings only, so LVS of the patch
       fails on opens.
     - high
     - The frozen start is G8's final DEF, the patch's GDS is streamed in its own folder by the
       flow's GDS step, and a project check compares the via cuts of the DEF and the GDS by layer.
     - ECO A's sign-off (frozen, LVS, DRC); the via check (829,580 signal cuts in both), which
       failed with every signal cut missing on a DEF streamed from another folder
   * - 32
     - Spare gates too weak for a core-clock fix: two clusters about 40 um apart put about 6.9 fF
       on an xp33 output at SS, about 110 ps a hop, and four gates and two hops take 250 to 300 ps
       against G7's +28.5 ps worst slack. No buffer can be added once the base layers are held.
     - high
     - Spare gates are x1 or larger, each cluster has tap buffers (BUFx4) and a larger inverter,
       and the ECO planner refuses any changed path with less than 300 ps of setup slack at SS on
       the base, tapped nets included.
     - ECO A's setup and hold at SS and FF in sign-off; its paths in ``runs/eco_a.rst`` (worst
       changed path 353.4 ps at SS, 17.7 ps of hold at FF)
   * - 33
     - A rehearsal that adds an invented function would ship a function that nobody asked for,
       against the release's fixed function and the rule that an ECO follows a change asked for.
     - high
     - ECO A keeps the function but for the metal revision, which goes from 0 to 1, and rebuilds
       one existing ``clk`` register and its next-state logic on a spare flop and five spare
       gates in two clusters. It is recorded, not shipped.
     - The revision case fails on G8's netlist and passes on ECO A's; sign-off's equivalence
       and RTL proofs of ECO A against the patched RTL
   * - 34
     - Spare flops made after the stitch stay off the chains, and tied scan inputs stop the
       stitch (it refuses a flop whose scan input is connected) and the gating check (every scan
       flop's enable on ``scan_en``).
     - medium
     - Spares are created in the post-global-placement hook before the stitch and stamped with
       that stage. Only D is tied, SI is stitched and SE joins ``scan_en``, and clusters keep out
       of the port fences.
     - Floorplan check (16,674 flops on 16 chains of 1,042 to 1,043), spare check (264 spare
       flops on their tree and chain), gating check, scan shift simulation on G8 and on ECO A
   * - 35
     - One buffer read port binds once entries stop binding. At two lanes with 64 entries the
       single read port, which serves the later passes and the fan readout, needs 77.4 to 85.5%
       of the cycles that 5.0 lane-cycles a vertex allow, so the clip figure lands near or above
       5.0. Five 64x64 macros would still give one read a cycle.
     - high
     - Two banks of 32 entries, each on seven ``fakeregfile_32x46`` with its own read and write
       port. The passes of a polygon alternate banks, and the fan readout reads a bank only when
       the pass stream is not reading it. The bound came before the RTL.
     - Schedule model (``runs/clip_lanes.rst``, section Two-bank buffer at two lanes): each
       bank's read port at most 43.0% and write port at most 32.2%, no port above the lanes'
       share. pac2's testbench: clip 4.0251 and long clip 4.6261 lane-cycles a vertex, each
       failing the run above 5.0. Unit bench at two banks: workload 3.828 (sustained 3.855),
       long clip 4.521 (4.592)
   * - 36
     - A whole sign-off of a layout 1.5 times larger may not fit the machine's 47 GiB, and a
       check killed for memory fails with no design fix.
     - high
     - Each sign-off group was measured on pac2's placed trial, each with its own output folder,
       and the whole run projected before the first whole run. The first whole run is sampled
       over its whole process tree.
     - The memory table in ``runs/pac2_memory.rst`` (groups 0.1 to 18.7 GiB); pac2's whole
       sign-offs at ``-j 10``, 24.5 and 28.0 GiB (``runs/pac2_first_pass.rst``)
   * - 37
     - pac2's settings could break ECO A. ECO A's RTL patch is one hunk of ``pac_pkg.sv`` with
       the block code in its context, and the ECO flow refuses a patch applied with offset or
       fuzz.
     - high
     - ``pac_pkg.sv`` is not touched. pac2's lane count comes from its design file and its block
       code, banks and decode of w from parameters that its own top sets, with pac's values as
       defaults. The testbench takes pac2's block code on a line ahead of ECO A's testbench hunk.
     - pac rebuilt from synthesis: netlist 881fd408..., final DEF 3c98fe22... and ECO A's
       patched DEF 90eea1e1..., each byte for byte as in release 1.3, and again at the end of the
       work the netlist and final database (``runs/pac2_first_pass.rst``, section pac
       unchanged); both ECO A patches applied by the ECO flow's own command with no offset or
       fuzz
   * - 38
     - The outline estimate left out scan flops, and the paths from the vertex port into the
       intake's guard-band multipliers grow with the die. One more stage on the accept path
       would use the last cycle of the 8-cycle latency.
     - medium
     - The outline comes from the freeze rule with scan flops counted (262.278 x 163.890 um).
       The only stage added on the accept path is the vertex port's arrival register, which also
       decodes w, so the multipliers start from a register. A region for the multipliers beside
       the port was tried and dropped, because it made those paths slower.
     - pac2's placed trial at SS: the vertex port into the multipliers from -64.8 to +29.5 ps,
       worst path -61.1 ps (``runs/pac2_first_pass.rst``); accept latency 8 cycles in pac2's
       testbench
   * - 39
     - A die-area goal for pac2 in the project's own configuration would sit where the team can
       edit it, while the requirements put the outline into the locked limits at RTL freeze.
     - medium
     - pac2's configuration has no die-area goal. The outline is stated at pac2's RTL freeze in
       the specification and joins the locked limits before closure.
     - ``signoff lock``; the specification's section RTL freeze of pac2
   * - 40
     - pac2's tree would be built from settings that pac also reads: the tree's settings, the
       root trim with its aim, the route settings and the wire values are shared, and a tree or
       tie change made there changes pac's final DEF and ECO A's patched DEF, found only at the
       release run.
     - high
     - pac2's tree options, trim, spines and tie settings stand in its own settings and scripts
       (``flow/pac2_config.mk``, ``flow/pac2_cts_setup.tcl``, ``flow/pac2_cts_repair.tcl`` and
       pac2's entry in the tools' make include); pac's are unchanged. pac and ECO A are rebuilt
       and compared byte for byte once the tree change lands, and again in the release run.
     - pac rebuilt from synthesis after the tree change (commit ``24f57a8``): netlist
       ``881fd408...``, final DEF ``3c98fe22...`` and final database ``1187182c...``, and ECO A's
       patched DEF ``90eea1e1...``, each byte for byte release 1.3's (``runs/pac2_closure.rst``,
       section pac and ECO A); again in the release run
   * - 41
     - Tree designs judged on the wrong figures. Before extraction the arrivals are read on
       placement estimates, which on P1 read 390.7 ps of insertion against 370.8 ps final, and a
       trim aimed at SS alone lands TT and FF later.
     - medium
     - The tree step only ranks candidates. A design counts on an extracted layout's clock report
       at SS, TT and FF, and pac2's trim aim comes from its own extracted layouts.
     - ``runs/pac2_closure.rst``, tables of the counted designs (design A: miss on layout A1;
       design B: hit on layout P3, mean -3.1, +0.1 and +2.1 ps from the balance point)
   * - 42
     - pac2's static drop against the chip's share: with the chip's own 9.8 mV, pac2's 0.61% on
       run P2 (4.3 mV) makes 14.1 mV against the 14.0 mV of 2% at 0.70 V, and a new tree and more
       hold buffers add power.
     - medium
     - pac2's section of the integration notes gives its own drop on the final layout and the
       chip's share that it leaves, against the aim of at most 0.60%.
     - Sign-off's ir check of run P3: 0.70% (4.9 mV), over the 0.60% aim, so the integration
       notes give the chip 1.30% (9.1 mV) where pac leaves it 1.40% (``runs/pac2_closure.rst``)
   * - 43
     - The balance-point fallback would stop the release: the project's final check judges the
       mean against pac's point, so a pac2 that publishes its own point never passes it.
     - medium
     - Not needed: design B meets pac's point at every corner, so pac2's clock report judges its
       mean against pac's point as pac's does. The 350 ps insertion is judged in every case.
     - ``make pac2-check-final`` on run P3 (clock report, all checks pass); ``make -n
       signoff-pac2``
   * - 44
     - Session time and memory of three whole sign-offs in series, none side by side at 28 to
       30 GB each on 47 GiB, and CI at 23 minutes against its 20 minute aim.
     - medium
     - No separate release-bar run: the release run gives it, with pac2's sign-off at the 10
       jobs whose memory was measured (``PAC2_RELEASE_JOBS``). CI runs its function and layout
       steps in two lanes side by side.
     - CI step timings in a fresh clone with an empty ``HOME`` (``README.rst``, section Using
       the repository); the release run's record, when it is made
   * - 45
     - Equal delay from the root to each tap does not give equal arrival at the registers: the
       units behind the taps hold very different register counts (on P3 8,854 in the clipper
       outside its lanes, 3,973 in each lane, 476 in the reorder queue), so their trees differ by
       about two levels, and a builder left to balance across taps pads every short tree and
       erases the input-port lead. The register files are off the clock net while the builder
       runs, so a bank's own tap would drive nothing.
     - high
     - Taps drawn by bisection into regions of equal register count, the clipper split and small
       units merged; the builder builds below each tap, and each trunk branch's delay is set from
       its region's measured mean arrival. The clock gates of 700 registers or more take branches
       of their own. The register files hang on their region's leaves, and the port fences'
       spines are attached after the builder.
     - Region means at the tree step and the final clock reports of trunk runs K1 to K3 and K3c
       (``runs/pac2_grid_trunk.rst``)
   * - 46
     - The setup link's fence would go after the mean at FF: it hangs on about 260 um of wide
       net from the ``clk`` pin, and wire does not scale with the corner, so a trunk of cells puts
       it after the mean at FF; more clock lead pushes its earliest register past the 30 ps port
       limit at SS, and a window widened by clock lead breaks the same limit.
     - high
     - The setup fence's spine leaves the trunk at the tap nearest its corner, with its lead made
       of cells, aimed at 15 to 20 ps at SS and checked at FF. The window's early side is widened
       by data-path delay at the input ports (a hold margin at the inputs in pac2's repair), not by
       clock lead.
     - The final clock report's input-port and port-register checks at SS, TT and FF of each
       trunk run; pac2's window beside pac's in the integration notes
   * - 47
     - The grid change would leak into pac and into the chip's grid plan: pac2 took pac's grid
       script, so a change there moves pac's final DEF and ECO A's patched DEF, and a denser M9
       would change pac2's supply pins, which the integration notes give as pac's.
     - medium
     - ``flow/pac2_pdn.tcl``, named in pac2's settings, keeps pac's core grid and M9 straps and
       strengthens M6 and M7 over the polygon buffer's files. pac and ECO A are rebuilt and
       compared after the grid and after the tree.
     - Hashes of pac and ECO A after the grid (``runs/pac2_grid_trunk.rst``, section pac and ECO
       A after the grid); pac2's LEF supply pins against pac's
   * - 48
     - The trunk would be qualified before the placement that it must survive exists: the grid
       and the congestion fix both move the placement of the clipper's core, which with its lanes
       holds 70% of the sinks.
     - medium
     - The grid (judged by sign-off's ir check) and the placement aim (judged at global route)
       land first, run D3; the trunk is built on D3's placement and the same design again on
       P3's.
     - D3's drop and overflow; K3's design on both placements at the tree step, untrimmed means
       1.6 ps apart (``runs/pac2_grid_trunk.rst``)
   * - 49
     - The plan does not fit one session: whole sign-offs of 45 to 67 minutes, layouts of 12 to 22
       minutes and three attempts for each of several aims; the trim room was stated on placement
       wires, and P3's clock-network power was never recorded.
     - high
     - Three attempts count per item. The release run has a session of its own after the
       recorded sign-off has landed, and pending rows are cleared before the recorded run. Trim
       room is stated on the extracted layout; P3's clock power is taken from its sign-off power
       check.
     - P3's clock power of 8.75 mW in ``runs/pac2_grid_trunk.rst``; the release record's times
       and peaks
   * - 50
     - Reserving each triangle's worst need of the polygon buffer on entry keeps too few
       triangles in flight at one lane: a draw of 800 triangles under the frustum and guard-band
       planes alone (clip mix 0, generator seed 125) takes 5.08 lane-cycles an interpolated
       vertex, and 17 of 200 such draws exceed 5.0, while the lane's own work there is three
       cycles a vertex.
     - high
     - The buffer rule in age order holds at every lane count, with 8 contexts at one lane. The
       clip queue releases a triangle's entries when its first pass is taken, as the rule needs.
     - The ``clipmix0`` run on the seed 125 draw, which fails above 5.0 on the worst-need scheme
       and passes on the rule; ``make clip-draws`` over 200 draws (``runs/clip_draws.txt``)
   * - 51
     - The rule with the overlap of two lanes (early passes, fan readout before the last cut,
       the holding register and the fan's forwarding path, about 550 registers) does not fit
       the frozen outline at one lane: its synthesized cells with scan flops take 11,514.8 um2,
       55.0% of the core against the outline rule's 53 +- 1%, and an outline derived again, 222.966
       x 139.320 um (31,063.6 um2), exceeds the locked die ceiling of 30,943.7 um2.
     - high
     - The overlap stays at two lanes or more. One lane takes the rule alone: 11,081.9 um2 of
       cells with scan flops, 53.55% of the core in the floorplan check, and 4.535 lane-cycles a
       vertex on the slowest mix 0 draw, against 4.405 with early passes added and 3.887 with
       the whole overlap.
     - Floorplan check in CI and in the final checks; ``runs/clip_draws.rst``
   * - 52
     - A first pass that the rule drops at the walker is read from the clip queue again. Were the
       queue to release the triangle's entries when the third read is issued, as with reserved
       entries, the classifier could overwrite entries that the retried pass still reads.
     - high
     - The queue releases a triangle's entries only when its first pass is taken at the walker,
       at every lane count.
     - Clipper unit bench at LANES 1 to 3 (random cases with stalls, ``buffer_stall``), and the
       testbench's ``clip``, ``clipfill`` and ``clipload`` runs at one lane against the model
