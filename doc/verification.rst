Paikauhale-PAC verification
===========================

The top-level testbench ``pac_tb`` treats the unit as a black box. It drives the vertex link,
the slot stream, the setup link, the register ring and the attribute bus from generated
stimulus, and compares everything that leaves the unit with the reference model. It was
written from the interface document and the specification, without the RTL's internals, and
it reads no signal below the top's ports.

Stimulus and expected results
-----------------------------

``tests/gen_cases.py`` builds each run's traffic as one ordered list of vertices, slot words
and commits, feeds the same list to the reference model, and writes the result to
``tests/cases/RUN/`` as ``$readmemh`` files. Every generated file begins with a comment line
that names the generator. Regenerate the cases after any change to the generator or the model:

.. code-block:: sh

   python3 tests/gen_cases.py            # every run
   python3 tests/gen_cases.py clip reset # some runs

Each vertex carries the number of slot words that must be handshaken before it, and each slot
word the number of vertices. The testbench keeps to these counts, so the unit sees the slot
protocol exactly as shader export must drive it. A word is handshaken at least one cycle after
the vertex that it names. A vertex that rewrites a slot is handshaken no earlier than the cycle
of the word that releases the slot, which is the tightest timing that the protocol allows.
Within these rules the links run with random gaps, and ``setup_ready`` toggles at random or
falls for long stretches that fill the reorder and clip queues.

Commits, counter checks and resets happen at fixed points of the list. The testbench stops both
links after the given numbers of vertices and words, performs the ring accesses, waits until
the COMMIT or SNAPSHOT status bits clear, and lets the links run on. The model applies the
commit at the same point, so the stale marks match. A core reset starts a new model, and the
testbench then jumps to that segment of the list. A run can also change its link gaps and
``setup_ready`` stalls at such a point.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - How
   * - Output vertices
     - Every handshake on the setup link is compared, in order, with the model's list, all 224
       bits. A mismatch prints the output's index and its fields, expected and actual. Missing
       or extra vertices are reported.
   * - Event counters
     - At each check point the testbench writes SNAPSHOT (twice, so the second write meets a
       snapshot in progress), polls it until bit 0 clears and bit 1 is set, reads COUNT0 to
       COUNT9 and compares them with the model. COUNT0, COUNT1, COUNT7 and COUNT8 must also equal
       the slot words, vertices, output vertices and malformed slot words that the links
       transferred since the last core reset, which the testbench counts at the ports on every
       rising edge with valid and ready high.
   * - Counters with ``setup_ready`` low
     - ``setup_ready`` is held low from a reset on while the links run at full rate, and a
       snapshot is taken after they stop. COUNT0, COUNT1 and COUNT8 must equal the transfers, and
       COUNT7 must be 0, although words and vertices wait in the port buffers. After one accepted
       triangle the other counters must also equal the model's. Once ``setup_ready`` rises and the
       unit drains, the next check expects every counter to have caught up.
   * - Snapshots under traffic
     - While traffic moves, a snapshot is taken every 600 cycles. Each of COUNT0, COUNT1, COUNT7
       and COUNT8 must lie between the transfers counted up to the ring edge that takes the
       SNAPSHOT write and those counted when SNAPSHOT reads done.
   * - Ring packets
     - Every ``ring_clk`` cycle is checked against the packet table: forwarding with the hop
       count decremented, responses to writes and reads at hop count zero, unchanged no-operation
       and response packets, and no packet after a cycle without ``ring_in_valid``. Read data is
       compared with a copy of the registers (CONTROL masked to its 11 bits, ID at its fixed
       value, unmapped addresses from 0x006 zero, COUNT registers unchanged by writes).
   * - Commit status
     - COMMIT reads in progress right after a commit write, in progress and pending after a
       second write, and zero once the commit has been applied.
   * - Commit drain
     - With ``setup_ready`` held low on the last one, two or three vertices of the traffic,
       a commit must wait for them. COMMIT reads in progress right after the commit write and
       in 20 reads after that, and ``vtx_ready`` and ``slot_ready`` are low in every cycle from
       16 cycles after the first read until the last. ``setup_ready`` then rises and the commit
       completes.
   * - Setup link rule
     - A vertex offered on the setup link and not taken is offered again in the next cycle, with
       the same 224 bits, outside the core reset window.
   * - Queue fill
     - ``setup_ready`` is held low over 90 clipped and accepted list triangles, and again over a
       strip of 238 accepted triangles. The slot stream must stop, 400 cycles without a
       transfer, before it has taken all the words. The outputs are then compared as usual.
   * - Clip lane rate
     - In the workload run's second clip phase, most cuts are full-length lane jobs. Its figure
       ``long_clip_lane_cycles_per_vertex`` must not exceed the specification's 5 lane-cycles an
       interpolated vertex. This is the one figure whose bound fails the run.
   * - Attribute bus
     - ``attr_in_data`` takes a new random value every cycle, and ``attr_out_data`` must equal the
       value sampled two rising edges earlier in every cycle, resets included.
   * - Ports in reset
     - ``vtx_ready``, ``slot_ready`` and ``setup_valid`` are low, and ``ring_out_valid`` is low, from
       the fourth rising edge after the reset falls to the second after it rises. Ring packets
       sent inside that window must produce nothing. Valid is kept high on both core links
       throughout.
   * - Unknown values
     - Outside the reset windows the control outputs must never be unknown (four-state
       simulation only).
   * - Shared edges
     - Where two adjacent strip triangles cut their shared edge, the two output positions
       are compared with each other, apart from the model.
   * - Hangs
     - A run fails when no link moves for 20,000 cycles while work is pending, when a ring
       access gets no answer, or when its watchdog expires.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it covers
   * - ``+test=workload +seed=1``
     - The sustained workload. Phases at full speed measure the four figures (see below), with
       a restart-heavy phase of two-triangle strips and fans measured apart as
       ``restart_triangles_per_cycle``, and the clip lane rate. Mixed traffic with commits,
       rejects, clipping and malformed words follows, so every unit is active for the power run.
   * - ``+test=topology +seed=2``
     - Lists, strips and fans with restarts at random places, incomplete list triangles,
       odd-triangle strip restarts, reserved topology and reserved bits, and a first word
       without a restart after reset.
   * - ``+test=stalls +seed=3`` and ``+test=stalls +seed=10``
     - Two counter checks with ``setup_ready`` low first. One accepted list triangle right after
       the first reset (vertices for slots 0, 1 and 2 a cycle apart, slot words 0x180, 0x081 and
       0x082), checked 200 cycles after its last word. Then, after a core reset, accepted lists,
       strips and fans with every other word malformed, until the full reorder queue stops the
       slot stream, checked 2,000 cycles later. Random traffic follows with half of all cycles
       idle on both input links, ``setup_ready`` low in two of three cycles and in long stretches,
       slots reused as soon as they are released, and snapshots under traffic.
   * - ``+test=clip +seed=4``
     - The near-plane precision edge (a vertex at 1048576 against one just behind the plane),
       equal, zero and tiny distances, shared strip edges, accepted fans beside clipped fans,
       vanishing polygons, two triangles whose rounding makes a pass drop a vertex, heavy and
       light clip triangles mixed at full speed so that younger ones finish first, both queue
       fills, and clipping against up to ten planes under four configurations.
   * - ``+test=extremes +seed=5``
     - Largest finite values, subnormals, both zeros, infinities and NaNs in every position
       component and in every user distance with its plane enabled and disabled, guard
       bands from 1e-30 to the largest finite value, and the guard-band products that
       overflow binary32 on one edge.
   * - ``+test=commit +seed=6 +revision``
     - The revision checks first: ID after the first reset, after a ring reset alone, during and
       after a core reset alone, after both, and after writes of all ones, zero, its complement
       and a random value, each field compared with the testbench package's expected block code,
       major revision and metal revision, and the other registers unchanged by those writes.
       Then register access rules, commits between draws, a commit after each word of a strip, a fan
       and a list, vertices cached across a commit, a commit with every plane disabled, the
       indexed list A B C C D A with a commit while A is cached, a shadow write in each of 16
       ring cycles after a commit write, three commit writes while the first commit waits, and
       commits drained behind vertices held at the setup link.
   * - ``+test=reset +seed=7``
     - From a random start state (the simulator's random initial values, which sign-off's gate
       runs also use; add ``+verilator+rand+reset+2`` to a Verilator build made with
       ``--x-initial unique``), both resets for 40 ns and a clip triangle as the first work.
       Each reset alone and both together in mid-traffic, in each of 44 ``clk`` cycles
       (core reset) or 12 ``ring_clk`` cycles (ring or both) after a commit write and after a
       snapshot write, and after scrambling traffic that breaks every rule. After each reset the
       vertex link and the ring are accessed in the first cycle in which they may accept.
   * - ``+test=protocol +seed=8``
     - Slots released and rewritten in one cycle, words right behind their vertices, shared
       vertices named many times before their release, and every protocol counterexample in
       ``tests/cases/protocol/*.txt``, replayed at full speed.
   * - ``+test=random +seed=9``
     - Long random traffic under random configurations, with commits and counter checks.
   * - ``+test=clipfill +seed=11``
     - Four fills of the clip queue with ``setup_ready`` low and every triangle clipped: 100
       near-plane list triangles, a 150-triangle strip whose vertices alternate in front of and
       behind the near plane, a 120-triangle fan around a vertex behind it, and, after a commit
       with every plane enabled, 100 triangles of two to four planes. The slot stream must stop
       before it has taken the words of the triangles that eight clipper contexts and a full
       clip queue hold, and after each stop one output vertex in 13, 9 or 5 cycles is let
       through for 1,000 to 1,500 cycles while the stream must keep going.
   * - ``+test=clipload +seed=12``
     - The workload's clip and long-clip phases at full speed without their figures, 20 fans
       of 13 vertices (a triangle that every plane cuts at a corner) among other clipped and
       accepted triangles, and 60 near-plane crossings whose other components differ by a few
       units in the last place, with ``setup_ready`` stalls throughout. It loads the clipper at
       two and three lanes as the workload does, where the workload run fails on its figure.
       A heavy clip phase follows: 400 list triangles under CONTROL 0x3FF and guard bands of
       2.0, every fourth the 13-vertex triangle and the others crossing one to four random
       planes, with gaps of 3% on both input links and ``setup_ready`` low in 30% of cycles,
       and a stall of 50 to 449 cycles starts in 4% of the cycles outside one. The stalls hold
       fans back, so the polygon buffer fills as far as the buffer rule allows.

The expected metal revision is one line of ``tb/pac_tb_pkg.sv``
(``EXPECTED_METAL_REVISION``), so a stepping's testbench changes that line alone. Every run reads
ID in its ring traffic and after each reset, so every run fails on a layout of another metal
revision. ``+test=revision`` runs the revision checks alone, and the metal-only change's own
targets use it to tell the stepping from the base.

The signoff command appends ``+period_ns=1.176``, which sets the ``clk`` period. ``ring_clk``
runs at 5.0 ns with a phase that depends on the seed. The seed also sets the random gaps,
stalls and ring traffic, but not the generated cases. All runs together take about 6 s in
Verilator.

Figures
-------

The workload run prints the four throughput and latency figures of the specification as
``FIGURE NAME VALUE`` lines, whatever their value. Each phase starts with the unit empty, and
within it both input links are always valid, as far as the slot protocol allows, and
``setup_ready`` is high. Apart from the clip lane rate, a figure that misses its bound does not
fail the run. A triangle completes when its last output vertex is handshaken on the setup link.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Figure
     - Phase
     - Value
   * - ``strip_triangles_per_cycle``
     - Two strips and two fans of 60 accepted triangles
     - Continuation triangles (all but the first of each strip or fan), over the cycles from
       each one's first triangle completing to its last, summed over the phase
   * - ``list_triangles_per_cycle``
     - A list of 100 accepted triangles
     - Triangles after the first, over the cycles from the first's completion to the last's
   * - ``clip_lane_cycles_per_vertex``
     - 200 list triangles, 100 crossing the near plane alone and 100 crossing it and one guard
       band or user plane, in random order
     - Cycles from the phase's first fan vertex to its last, times ``LANES``, over the vertices
       that the model interpolates for all triangles but the first
   * - ``accept_latency_cycles``
     - 12 isolated accepted triangles, each vertex handshaken one cycle before its slot word
     - The most cycles from the handshake of a triangle's last slot word to that of its first
       output vertex
   * - ``restart_triangles_per_cycle``
     - 40 strips and fans of two triangles each
     - Triangles after the first, over the cycles from the first's completion to the last's
   * - ``long_clip_lane_cycles_per_vertex``
     - 200 list triangles crossing the near plane and user plane 0, so that the near-plane cuts
       still carry d0 to d3
     - As ``clip_lane_cycles_per_vertex``. The run fails above 5.0 (see Checks).
   * - ``clip_mixN_lane_cycles_per_vertex``
     - Runs ``clipmix0`` to ``clipmix2`` only: 800 clipped list triangles with x, y and z within
       1.3 w, under guard bands of 1.0 and CONTROL 0x03F (mix 0) or 0x3FF. User distances are 1.0
       (mix 0), four fixed planes through the view volume (mix 1) or drawn for each vertex from
       -0.3 to 1.0 (mix 2)
     - Cycles from the phase's first slot word to its last output vertex, times ``LANES``, over
       every vertex that the model interpolates. The run fails above 5.0.

Running the testbench
---------------------

Build once, then run from the repository's root:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module pac_tb \
     -Mdir build/tb/obj -o pac_tb $(cat rtl/files.f) rtl/macro_models/*.sv \
     tb/pac_tb_pkg.sv tb/pac_tb_reset_window.sv tb/pac_tb_attr_check.sv tb/pac_tb.sv
   build/tb/obj/pac_tb +test=clip +seed=4 +period_ns=1.176

A kit cell that the RTL instantiates, such as the clock gate, needs its model on the command
line. The command for the simulator is kept with the other tool settings in ``tools/``.
``+cases=DIR`` reads the cases from another folder.

Each run prints its progress at every counter check, phase and reset, then a summary, and
ends with ``BENCH PASS`` or ``BENCH FAIL``. Errors are raised with ``$error``, except in
Verilator, which stops at the first ``$error``. There they are printed as ``ERROR`` lines, so
that the run still reaches its summary.

Where the interface leaves a choice
-----------------------------------

* The attribute bus is checked for exactly two register stages, a two-cycle crossing: the value
  sampled at rising edge n leaves after edge n + 1, which is the interface's statement.
* The reset window is sampled from the fourth rising edge after the reset falls. The interface
  has the ports low from the third edge on, and the fourth is the first edge at which a
  sampling bench sees that. The first accesses are offered from the third rising edge after the
  reset rises.
* A vertex that rewrites a slot may be handshaken in the same cycle as the word that releases
  the slot, as the protocol model allows.
* The interface gives no delay between a transfer and its count. A snapshot must include every
  transfer before the ring edge that takes the SNAPSHOT write and none after SNAPSHOT reads
  done. The copy itself is not visible at the ports, so a snapshot under traffic is checked
  against that range only.
* The figure phases of the clip and list figures also run with inputs always valid and
  ``setup_ready`` high.
* The clipping rate of 5 lane-cycles an interpolated vertex is held as a failing check on a
  phase where most cuts carry d0 to d3, because each such cut may take at most five lane
  cycles. On the mix of ``clip_lane_cycles_per_vertex`` it is only reported.

Other lane counts
-----------------

``make lanes`` runs the twelve runs above with ``LANES`` of 2 and 3 (``signoff/pac_lanes2.toml``
and ``signoff/pac_lanes3.toml``, whose design files define ``PAC_LANES``) and the clipper unit
bench at ``LANES`` 1 to 3, prints every clip figure, and compares what fails with
``tests/lanes/misses.txt``. A testbench run counts as a listed miss only when the clip figure's
error is its only error, and a unit case only when every fan matched the model, so any other
failure at any lane count fails the check, and so does a listed miss that passes. At two and
three lanes the workload run fails on its clip figure, which stands as a listed miss.
The same check runs ``clipmix0`` to ``clipmix2`` on pac at one lane, on pac2 and on pac at three
lanes (``signoff/clipmix.toml`` with ``-D design=pac_clipmix``, ``pac2_clipmix`` or
``pac_lanes3_clipmix``). These runs stay out of both macros' bench lists, because mixes 1 and 2 at
one lane, mix 2 on pac2 and every mix at three lanes miss the clip rate on their committed draws
and stand as listed misses. Mix 0 at one lane and mixes 0 and 1 on pac2 pass on their committed
draws and must keep passing. Of the three, only mix 0 counts as met, on pac at one lane and on
pac2, since mix 1 on pac2 exceeds 5.0 on 291 of 2,000 draws (the specification's section
Throughput and latency). Mix 0's committed draw, generator seed 125, is the slowest of seeds 1 to
200 at one lane, and a clipper that reserves each triangle's worst need of the polygon buffer on
entry takes 5.08 lane-cycles a vertex on it, so the run fails on that scheme. ``make clip-draws``
(outside CI, 60 minutes at 14 jobs) runs 6,000 draws of each mix on pac, pac2 and three lanes
through the simulator and writes ``runs/clip_draws.txt``. The first 2,000 set each mix's bound,
their highest times 1.05 rounded up to the next tenth, and the 4,000 further draws test it. The
study fails on any run whose log lacks the figure, shows an error other than the figure's own, or
gives a verdict that disagrees with its figure, on any mix with fewer draws counted than run, and
on any further draw above its mix's bound; with no margin and three draws to set each bound, it
failed on nine further draws above their bounds.
``make lanes-mutants`` runs coverage and mutants with ``LANES`` of 3 on the eleven runs other
than the workload run. Both run in CI.

The two-lane derivative
-----------------------

``make pac2-bench`` runs the same twelve runs on ``pac2`` through its own sign-off configuration
(``signoff/pac2.toml``), whose bench defines ``PAC_TB_PAC2``. The testbench then instantiates
``pac2`` and expects its block code 0x50A2, and the clip figure of the workload run fails the
run above 5.0, as the long-clip figure does at every lane count. ``make pac2-unit`` runs the
clipper unit bench's six cases at two lanes and two buffer banks, with no listed miss, and
``make pac2-coverage`` and ``make pac2-mutants`` run coverage and the mutant draw on ``pac2``. A
model test holds the testbench's expected ID fields to the reference model's value for each
macro.

The last mutant draw on ``pac2`` catches 26 of 30 mutants over all modules and 19 of 20 in control
logic, which meets both bars. Its row 28, which writes the buffer rule's room for the eighth-oldest
context into another context's place, is caught by the heavy clip phase of the ``clipload`` run,
where the polygon buffer overruns and the fans differ from the model. Five survive. By the
reasoning below none of them changes a port under traffic that keeps the interface's rules, so no
run that keeps those rules is expected to catch them. The reasoning is not a proof, and each
stands as a listed miss:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Row
     - Mutant
     - Why no run catches it
   * - 11
     - The vertex port's idle flag taken from its arrival register alone, ignoring the skid
       buffer
     - The flag matters only to a commit, which applies after seven idle cycles in a row. A vertex
       stays in the skid buffer only while the intake holds it, because its slot is still valid
       or its previous vertex is still in the intake pipeline. Under the slot protocol the word
       that releases the slot has been handshaken by then, so another unit is busy until shortly
       before the vertex moves on, well inside the seven idle cycles that a commit needs. A vertex
       that passes straight through shows the flag for one cycle between two busy ones. Only a
       vertex for a valid slot whose release is never sent, which breaks the protocol, would let
       the mutant apply a commit where the RTL waits, and the interface gives no outcome for that
       traffic.
   * - 14
     - Bit 6 of the clip queue's count stuck at zero
     - The count never reaches 64 (see Mutants below). A proof of that bound was tried on the
       classifier, the clip queue and the clipper with the lanes, the distance unit and the
       memories cut to free values, using the PDR engine of sby. It gave no answer within
       24 minutes, so it is not a proof, and its harness is not kept.
   * - 20
     - Bit 29 of the encoder's overflow value inverted in lane 1, component 1 (y, w, d1, d3 and
       b2)
     - A cut starts from the endpoint P of smaller distance magnitude, and the two distances have
       opposite signs, so the denominator is at least twice ``d(P)``. The reciprocal lies below
       the exact value for every significand (one exhaustive run over the 2^23 significands,
       outside the project's scripts, found each times ``pac_fp.recip_significand`` of it at most
       2^47 - 8), so t is at most 0.5, and each
       rounded step then keeps the result between the two endpoints' components. A finite
       component never overflows. Only d1 or d3 of a vertex that holds an infinity or a NaN
       there, with its plane disabled, can overflow, and that value is read only by a pass of its
       own plane, whose enable rejects the triangle as non-finite.
   * - 29
     - Bit 2 of a context's worst need inverted where admission writes it
     - The admission value stands until the context's first pass ends, and only the room of
       younger contexts reads it. Passes start with the oldest ready context, so a younger one
       starts only after this first pass has started, and by a count of the engine's pipeline,
       not simulated, at most four younger first passes (four entries each) start before it ends. The room beside the context is then at least
       64 less 21 less 16 entries, against the 20 at most that such a pass asks for, so no
       decision changes whichever way the bit turns.
   * - 95
     - The pass engine's enable stuck at one on its read-tag registers
     - Those registers are clocked by a gate that opens, outside reset and scan shift, only when
       the enable is already high. The mutant therefore differs only by loading them during a
       core reset. Each use of them is qualified by ``x_valid`` or by a later stage's valid
       flag, and ``x_valid`` stays low until their first load after the reset, made with the
       first read of the first pass. The values loaded in reset therefore pass down the engine
       with every valid flag low.

Rows 11 and 29 were applied to the RTL by hand, and all twelve runs (and the six unit cases for
row 29) came out cycle for cycle as without them. This is not a proof that either is equivalent.

Clipper unit bench
------------------

``tests/unit/clipper/run.sh`` builds the clipper and the clip queue alone with a lane count
(``LANES``, default the package's) and a number of buffer banks (``BANKS``, default 1) and runs six
cases of 400 triangles against the reference model, each writing the queue as the classifier does
and taking fans with random back-pressure where a stall is given.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - What it covers
   * - ``random_default``, ``random_user``
     - Random positions around the view volume with exact and extreme values, stale triangles,
       30% stalls on both sides, under the default configuration and with every plane enabled
   * - ``workload``
     - The testbench's clip mix: half near only, half near and one guard band plane
   * - ``long_clip``
     - Near and one user plane, so that every near cut keeps d0 to d3
   * - ``buffer_stall``
     - Groups of eight from an idle clipper: an oldest triangle that holds four entries
       between its second and third passes, then seven near-only triangles with fans of 4, 4,
       4, 4, 4, 4 and 3 (the deadlock case of the specification's section Admission)
   * - ``largest_polygon``
     - A triangle that every plane cuts at a corner, giving a fan of 13 vertices, between
       random triangles

The workload and long-clip cases report the clip rate from the first fan vertex, as the
testbench counts it, and a sustained rate: the cycles from the release of the clip queue
entries of the first triangle after the first 8 (one lane) or 16 (two and three lanes) to the
last fan vertex, times ``LANES``, over the interpolated vertices of those triangles. Work for
earlier triangles inside that span counts against the rate. Either rate above 5.0 fails the
case. Probes print where the engine, the fan readout, the lanes and the buffer rule wait.

Not covered
-----------

* Scan: ``scan_en`` stays low and ``scan_out`` is not checked. The scan shift simulation covers
  the chains.
* The 32-bit wrap of the event counters.
* The exact outcome of a reset during a transfer. The testbench accepts either outcome that
  the interface allows (the commit applied or dropped) and checks that the unit recovers, but
  it does not predict which one occurs.
* A commit under moving traffic, whose split point depends on timing.
* A pass with eight cuts in the lanes at once, which only rounding could make, and an overflow
  of a lane's result, which no interpolation of finite values reaches. Both stand as surviving
  mutants at three lanes.

Mutants
-------

The sign-off command's mutant draw catches 29 of 30 mutants over all modules and 19 of 20 in
control logic. Two survive, and neither changes anything at a port:

* Bit 6 of the clip queue's count stuck at zero. The count rises by one a write and falls by
  three a release, and the classifier starts a triangle only with at least three entries free,
  so the count is a multiple of three at every start and never passes 63. Bit 6 is always zero,
  as the specification's Clip queue section states. The ``clipfill`` run fills the queue as far
  as the unit allows, with the clipper's eight contexts full, and its stream stops at 96 words
  of list triangles against the 87 that a full queue needs. A probe outside the testbench, in a
  simulation of that run, read the count at 63 for 7,789 cycles and never above it.
* The enable of the pass engine's registers stuck at one. Those registers are clocked by a gate
  that opens only when that enable is already high, or in reset and in scan shift, and every
  value loaded then is cleared or reloaded before use.

The queue-fill phase of the clip run and the ``clipfill`` run were added for the first of
these, and both stay in.

