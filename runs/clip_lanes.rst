Clip rate at two and three lanes
================================

Release 1.1 met the clip target at one lane only. At two and three lanes the testbench's clip
phase gave 6.932 and 10.285 lane-cycles an interpolated vertex and the long-clip phase 7.398 and
10.954, against at most 5.0, so the second and third lane added almost nothing. This record
bounds each phase by the clipper's resources, follows three designs at two and three lanes, and
gives the figures, sizes and placed timing of each lane count. The one-lane netlist is unchanged
throughout (SHA-256 ``3b80d6f6...``, the netlist of layout G7), so layout G7 stands for the
released configuration.

Bound
-----

``model/clip_schedule.py`` draws the testbench's clip and long-clip phases and the unit bench's
workload and long-clip mixes from the reference model, and counts for each triangle after the
first what each resource must do in the specification's structure. The table gives each count
as a share of the cycles that the phase may take at 5.0 lane-cycles a vertex. Entries count the
shortest residency, without any wait for order or for a resource. Contexts are 8 at one lane
and 16 at two and three.

.. code-block:: text

   phase           LANES  cycles a  engine  buffer  queue  buffer  lanes  entries  contexts  binds
                          triangle  reads   read    read   write
   clip            1      14.02     34.6    39.5    28.5   31.9    63.0   26.5     37.7      lanes
   clip            2       7.01     69.2    79.0    57.1   63.9    63.0   53.1     37.7      buffer read
   clip            3       4.67    103.9   118.5    85.6   95.8    63.0   79.6     56.5      buffer read
   long clip       1      16.93     39.4    42.8    23.6   29.9    83.6   30.0     39.7      lanes
   long clip       2       8.47     78.8    85.5    47.2   59.8    83.6   60.0     39.7      buffer read
   long clip       3       5.64    118.2   128.3    70.9   89.6    83.6   90.0     59.5      buffer read
   unit workload   1      14.71     33.0    39.5    27.2   31.8    60.0   27.3     36.7      lanes
   unit workload   2       7.36     66.0    79.0    54.4   63.6    60.0   54.7     36.7      buffer read
   unit workload   3       4.90     98.9   118.5    81.6   95.5    60.0   82.0     55.1      buffer read
   unit long clip  1      18.17     36.8    38.7    22.0   29.3    82.0   29.6     38.1      lanes
   unit long clip  2       9.09     73.7    77.4    44.0   58.6    82.0   59.2     38.1      lanes
   unit long clip  3       6.06    110.5   116.2    66.0   88.0    82.0   88.8     57.2      buffer read

With one vertex read a cycle three lanes cannot reach 5.0: the buffer's read port, which serves
the later passes and the fan readout, needs 116 to 128% of the cycles, and the pass engine 99 to
118%. With a second pass stream, one for each memory, and the fan readout taken off the buffer's
read port, the buffer's write port still needs 88 to 96% and its entries 80 to 90% at the
shortest residency. The two-lane design below holds its entries about 1.3 times that residency
(unit workload: 22.1 entries in use over 3,057 cycles for 400 triangles, 169 entry-cycles a
triangle against 129), so three lanes would need more than the 32 entries. Three lanes stand as
a listed miss. At two lanes every port fits, and entries against residency decide the rate, as
the probes show: with release 1.1's reservations the buffer held admission back in 2,564 of
4,018 cycles of the unit workload.

Keeping the kept vertices of first passes in the clip queue was not taken, since it raises the
queue's reads from 4.00 to 6.52 a triangle, 93% of the clip phase's cycles at two lanes.

Designs
-------

Each design adds to the one before, at two lanes or more only. The figures are lane-cycles a
vertex from the clipper unit bench (400 triangles, counted from the first fan vertex) and the
testbench's two phases.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Design
     - unit workload, 2 lanes
     - unit workload, 3 lanes
     - unit long clip, 2 lanes
     - clip, 2 lanes
     - long clip, 2 lanes
     - clip, 3 lanes
   * - Release 1.1
     - 6.845
     - 10.273
     - not run
     - 6.932
     - 7.398
     - 10.285
   * - A: buffer rule in age order taken at pass start, 16 contexts, fans without a gap, cuts to
       the lanes in turn, holds lowered by each fan read
     - 5.712
     - 8.637
     - not run
     - 5.717
     - 5.878
     - not run
   * - B: A, with cut entries marked until written, a next pass started with one cut in a
       lane, and the fan readout begun before its last cuts are written
     - 5.378
     - 7.998
     - 5.458
     - 5.470
     - 5.769
     - 8.048
   * - C: B, with passes taken or dropped at the walker, first passes started with room for
       those in flight, and waited-for cuts taken from the write port
     - 5.208
     - 7.681
     - 4.917
     - 5.366
     - 5.300
     - 7.763
   * - C, with the engine stopped only for a cut that finds no lane slot and a kept vertex held
       one cycle at a busy write port (released)
     - 5.111
     - 7.676
     - 4.794
     - 5.287
     - 5.131
     - 7.704

Design A replaced the disjoint reservations, which a probe showed to hold admission back in 64%
of cycles. It moved the limit to the rule's own reservations: entries in use averaged 21.5 of 32
while the rule counted 28.3, because a pass reserved its entries when it started and allocated
them seven or more cycles later. Gapless fans saved two cycles between fans (the readout had
been active 2,478 of 3,731 cycles), and cuts in turn kept one lane from taking three jobs while
the other stood idle.

Design B attacked the wait for the oldest context. Probes split the cycles in which the oldest
context was not yet done: 962 waiting for its lanes and 417 in a pass. Marking cut entries let
the next pass and the fan readout begin before the last cut was written. Allowing a start with
two cuts outstanding, or any, gave 5.779: the read then waited a whole lane latency and held the
engine.

Design C moved the reservation to the walker, where entries are first allocated, so a pass
takes its room only when it uses it; a pass that no longer fits is dropped there before it
changes anything (42 dropped passes in the unit workload). Counting first passes in flight at
the start, since those are taken first, took dropped passes from 101 to 42. The fan readout then
waited 690 cycles for cuts of the oldest context and 522 for the read port; taking the
waited-for cut from the write port in the cycle of its write saves a read and a cycle each time.
On the testbench's long-clip phase the engine then stopped in 295 of 1,789 cycles, 196 of them
because a kept first-pass vertex met a lane result at the write port and the rest because both
lanes' slots were taken. Holding that vertex for a cycle, and stopping the engine only for an
edge whose cut finds no slot, took the long-clip phase from 5.309 to 5.125 in the clipper alone.

Tried and not kept, each measured on the unit workload at two lanes against the design it was
added to: fan reads ahead of later-pass reads on the buffer's read port (5.70 against 5.21,
since a stalled pass holds the engine from the first passes behind it); later passes held back
while the fan reads (5.81); a kept first-pass vertex ahead of a lane result at the write port,
the lane waiting (5.33); a holding register for that vertex so the engine runs on (5.206 against
5.208, long clip 4.966 against 4.917); the fan readout begun while the oldest context's last
pass still runs (5.216); the start check counting every pass in flight (5.462); the start check
crediting the entries that the fan is about to free, which hung the bench, since passes that
could not fit restarted without end and kept the read port from the fan readout, the only
thing that frees entries; a hold on restarts after a drop (5.264); and keeping the kept vertices of one-pass
triangles in the clip queue, read from there by the fan readout. That took the clip phase to
4.989 in the clipper alone and 5.118 in the testbench, but it holds each triangle's queue entries
until its fan has left, since the queue releases its oldest entries in order, so the unit holds
fewer triangles than a full clip queue and the contexts, and the ``clipfill`` run failed at two
and three lanes (the slot stream stopped after 72 words where a full clip queue needs 87). The design's own start
check admits a pass only when the room as it stands fits it, so a dropped pass restarts only
after the room has grown.

Verification at each lane count
-------------------------------

``make lanes`` (in CI) runs the testbench's twelve runs at LANES 2 and 3 through the sign-off
command and the clipper unit bench's six cases at LANES 1 to 3, and compares what fails with
``tests/lanes/misses.txt``. It was seen to fail on a misses list whose keys did not match the
failures, and on a listed miss that had begun to pass.

.. list-table:: Figures of the released RTL (commit 6a36bb1), lane-cycles a vertex
   :header-rows: 1

   * - Figure
     - LANES 1
     - LANES 2
     - LANES 3
   * - Testbench, clip phase
     - 4.165
     - 5.287
     - 7.704
   * - Testbench, long-clip phase
     - 4.721
     - 5.131
     - 7.665
   * - Unit bench, workload, from the first fan vertex
     - 4.084
     - 5.111
     - 7.676
   * - Unit bench, workload, sustained
     - 4.108
     - 5.158
     - 7.752
   * - Unit bench, long clip, from the first fan vertex
     - 4.600
     - 4.794
     - 7.198
   * - Unit bench, long clip, sustained
     - 4.663
     - 4.841
     - 7.315

Every other run and case passes at every lane count: the testbench's functional runs with the
full clip queue (``clipfill``), setup-port stalls, mid-traffic resets and the new ``clipload``
run with 13-vertex fans, and the unit bench's random mixes, the buffer stall sequence and the
13-vertex polygon.

The buffer stall case runs the issue's deadlock sequence from an idle clipper. With the rule
that counts current lengths and the running pass in place of the design's, no fan left in
40,000 cycles, and the invariant assertion fired at cycle 63; with no rule at all an entry was
allocated with none free.

Coverage and mutants at LANES 3 (``make lanes-mutants``, in CI) run on the eleven runs other
than the workload run, whose clip figure fails there: lines 99.83%, branches 98.54%, mutants 27
of 30 over all modules and 19 of 20 in control logic. Four survive the first draw: bit 6 of the
clip queue's count and the pass engine's enable behind its own gate, as at one lane; a constant of
the lanes' binary32 overflow result, which no interpolation reaches because a cut vertex is a
convex combination of finite values; and a term of the fan readout's port condition that, stuck,
only holds a fan read back a cycle, which changes when a vertex leaves and not what leaves. With
``--seed 2`` three survive: the same overflow in another lane, bit 3 of a context's outstanding
cuts (eight cuts of one pass in the lanes at once, which only rounding could make), and the reset
force of a lane slot's clock gate. Before the 60 near-cancelling triangles joined the ``clipload``
run, that draw also left a leading-zero bit of a lane's component difference, and before the
holding register a lane's ready held high (no lane then filled its three slots); both are now
caught.

Two-bank buffer at two lanes
----------------------------

The two-lane derivative, pac2, splits the polygon buffer into two banks of 32 entries, each with
its own read port and write port. ``model/clip_schedule.py`` bounds it after the one-bank rows,
over the same phases and triangles and against the same 5.0 lane-cycles a vertex, with 16
contexts.

Each triangle takes a start bank at admission, and admissions alternate, so the model gives
triangle k of a phase bank k mod 2. Pass j of a triangle writes every vertex that it writes to
bank (start + j) mod 2, which covers the kept vertices of the first pass and every cut. A later
pass does not rewrite its kept vertices, so each keeps the bank it was written to. The model
follows the bank of every vertex of the running polygon through the reference model's passes,
which list each kept input vertex before the cut on the edge that leaves it, and checks that order
against each pass's own output. A bank's read port carries the later-pass reads and the fan reads
of the vertices held in that bank, because the fan readout reads a bank only in a cycle when the
pass stream does not. Entry-cycles are split by bank over the same shortest residency as the
one-bank rows. Entries are counted by the bank rule alone, without the fallback to the other bank
when the preferred one is full.

.. code-block:: text

   share of the cycles allowed (%)   clip   long clip   unit workload   unit long clip
   cycles a triangle                 7.01   8.47        7.36            9.09
   bank 0 read port                  39.0   42.6        39.6            38.7
   bank 1 read port                  40.0   43.0        39.5            38.7
   bank 0 write port                 31.7   30.1        32.2            29.3
   bank 1 write port                 32.2   29.7        31.5            29.4
   queue read port                   57.1   47.2        54.4            44.0
   engine reads                      69.2   78.8        66.0            73.7
   fan readout                       52.5   42.1        53.8            36.8
   lanes                             63.0   83.6        60.0            82.0
   bank 0 entries (32)               26.6   29.7        27.2            29.6
   bank 1 entries (32)               26.5   30.3        27.4            29.6
   all entries (64)                  26.5   30.0        27.3            29.6
   contexts (16)                     37.7   39.7        36.7            38.1
   binds                             engine lanes       engine          lanes

No port is above the lanes' own share in any phase. Each bank's read port needs at most 43.0% of
the cycles, against 77.4 to 85.5% for the one-bank buffer's single read port, and the two banks
differ by at most one point. The banks leave the pass engine's one read a cycle as it was, and in
the clip phase and the unit workload it needs 69.2 and 66.0%, above the lanes' 63.0 and 60.0%, so
the engine binds there. A second pass stream, as bounded for three lanes under Bound, would split
those reads into 42.8% from the clip queue and 26.5% from the banks in the clip phase (40.8 and
25.2% in the unit workload). Note that no triangle of these phases runs more than two passes, so a
later pass here always reads one bank, and deeper clipping is not bounded by this table.

Trials
------

``make lane-trial LANES=2`` and ``LANES=3`` synthesize the lane count, derive its outline by the
freeze rule, write a pin order for it, place, and time the placement at SS with scan flops,
clock gates, 5% OCV and the 35 ps uncertainty. Layout G7's netlist, placed the same way, is the
one-lane row. The trials are not closed.

.. list-table::
   :header-rows: 1

   * - LANES
     - Synthesized cells
     - Clipper
     - Cell area (synthesis)
     - Outline
     - Placed WNS
     - Placed TNS
     - Hold (SS)
   * - 1
     - 65,228
     - 39,486
     - 9,749.1 um2
     - 219.078 x 136.890 um
     - +14.6 ps
     - 0
     - +23.0 ps
   * - 2
     - 97,680
     - 70,677
     - 14,538.7 um2
     - 253.206 x 158.220 um
     - -61.8 ps
     - -0.90 ns
     - +11.9 ps
   * - 3
     - 118,415
     - 92,293
     - 17,566.7 um2
     - 272.646 x 170.370 um
     - -63.2 ps
     - -0.76 ns
     - +11.9 ps

The worst paths at both lane counts run into the guard-band multipliers of the intake (from the
vertex port, -61.8 ps at two lanes) and of the pass engine (from the configuration registers,
-63.2 ps at three), across the larger dies; the worst clipper paths are a lane's denominator
(-37.8 ps at two lanes) and the buffer rule's room (-16.4 ps). An earlier placement of the two-lane
netlist, before the holding register, had missed by only 4.9 ps, so these figures move by tens of
picoseconds with the placement. The first two-lane trial failed by 96.0 ps in the
buffer rule's room (sixteen minimum comparisons in a row), which the sums and minima over
doubling spans removed. Three lanes exceed the limits' 100,000 cells, and neither two nor three
lanes fits the released outline.

Clip mixes of many planes
-------------------------

The clip and long-clip phases cross the near plane and at most one other plane, with only user
plane 0 enabled. The runs ``clipmix0`` to ``clipmix2`` measure the clip rate on triangles that
cross several planes. Each commits CONTROL 0x3FF (0x03F for mix 0) and guard bands of 1.0 through
the ring, then sends 800 clipped list triangles at full speed, each vertex one cycle ahead of its
slot word, with ``setup_ready`` high. Positions have w from 0.25 to 6 and x, y and z within 1.3 w.
Mix 0 has d0 to d3 at 1.0, mix 1 four user planes through the view volume (each dk a fixed
combination of x, y, z and w), and mix 2 user distances drawn for each vertex from -0.3 to 1.0.
The figure ``clip_mixN_lane_cycles_per_vertex`` counts the cycles from the first slot word to the
last output vertex, times ``LANES``, over every vertex that the reference model interpolates, and
the run fails above 5.0. The committed cases hold 2,998, 3,200 and 5,578 interpolated vertices
over 2.04, 2.38 and 4.07 planes a triangle.

The runs stay out of both macros' bench lists. ``make lanes`` runs them on pac at one lane, on pac2
and on pac at three lanes through ``signoff/clipmix.toml``, with the failing mixes listed in
``tests/lanes/misses.txt``. They share the unit benches' three workers and add 2 to 12 s to the check
(39 and 49 s in two runs, against 37 s without them).

The table gives the figures over four draws: the committed cases (generator seeds 113 to 115) and
three more drawn with seeds 213 to 215, 313 to 315 and 413 to 415 and run from a scratch folder with ``+cases``. The clip
phase of the workload run is given for comparison.

.. list-table:: Lane-cycles an interpolated vertex, lowest to highest of four draws (committed draw)
   :header-rows: 1

   * - Macro
     - Clip phase
     - Mix 0
     - Mix 1
     - Mix 2
   * - pac, LANES 1
     - 4.165
     - 4.896 to 4.954 (4.954)
     - 5.715 to 6.267 (5.993)
     - 6.761 to 6.889 (6.889)
   * - pac2
     - 4.025
     - 4.174 to 4.223 (4.220)
     - 4.706 to 5.068 (4.958)
     - 5.214 to 5.305 (5.289)
   * - pac, LANES 3
     - 7.704
     - 9.734 to 10.149 (9.901)
     - 11.245 to 12.613 (11.789)
     - 11.965 to 12.366 (12.129)

On the committed draw, mixes 1 and 2 miss at one lane, mix 2 on pac2 and every mix at three
lanes. Mix 1 on pac2 passes at 4.958, but two of the four draws exceed 5.0, so that result
depends on the draw.

At one lane, a probe bound into the testbench for this measurement alone (not kept, since the
testbench reads no internal signal) counted the lane's interpolator and the clipper's admission
over the same span on the committed draws. In mix 2 the lane starts exactly the 5,578 jobs that
the model counts, 1,296 of them short, and is busy in 65.8% of the cycles, which is 4.5
lane-cycles a vertex of its own work. The pass engine reads in 42% of the cycles and has no ready
context in 48%, and the next triangle waits for its buffer reservation in 93%, with all eight
contexts taken in none. Mix 1 gives 58.8% and 84%. A triangle of four planes or more reserves 9 to 17 of the 32
entries, so few are in flight, and a triangle's next pass waits until its cuts are written. The lane is not
what binds. Mix 0 has only short jobs (no user plane enabled) and keeps the lane busy in 60.6% of
the cycles.

The check was seen to fail three ways. A misses list without the row of mix 1 at one lane and with
a row for mix 0 at one lane failed with ``failure that is not a listed miss: LANES 1 clipmix
run/test=clipmix1,seed=14 clip figure`` and ``listed miss now passes, take it off the list: LANES
1 clipmix run/test=clipmix0,seed=13 clip figure``. A testbench limit of 4.5 in place of 5.0 failed
every figure run as an unlisted failure, since a run counts as a listed miss only on the message
for 5.0, and listed each figure miss as passing. One changed expected output of ``clipmix1`` made that run
fail with a mismatch besides its figure, which the check reported as ``LANES 1 clipmix
run/test=clipmix1,seed=14``, not a listed miss.

Four draws did not show the spread of these mixes. ``runs/clip_draws.rst`` measures them over 200
draws, on which mix 0 at one lane exceeded 5.0 on 17 draws with this clipper, and records the
change of release 1.6 that meets it.
