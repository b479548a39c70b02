Paikauhale-PAC specification
============================

Paikauhale-PAC is the primitive assembly and clip unit of a desktop GPU, one instance for each of
the eight geometry clusters. It is a flat hard macro in ASAP7 with a core clock of 850 MHz
(1.176 ns). Vertices and slot words from shader export enter on the west edge, strips and clipped
fans leave for setup on the east edge, and a 320-bit attribute bus of shader export crosses the
block in two register stages. Ports, formats and registers are in the interface document. This
document describes how the unit works inside.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Module
     - Function
   * - Port registers
     - ``pac_vtx_port``, ``pac_slot_port``, ``pac_setup_port``
     - Two-entry skid buffers. Every port signal is driven by or captured in a flop.
   * - Intake
     - ``pac_intake``
     - Plane distances, outcode and non-finite flags, vertex cache write
   * - Vertex cache
     - ``pac_vertex_cache``
     - 128 entries of 320 bits in five ``fakeregfile_128x64`` macros
   * - Assembler
     - ``pac_assembler``
     - Slot words to triangles, slot scoreboard, cache read
   * - Classifier
     - ``pac_classifier``
     - Reject, accept or clip, reorder queue and clip queue writes
   * - Clip queue
     - ``pac_clip_queue``
     - 64 entries of 320 bits in five ``fakeregfile_64x64`` macros
   * - Clipper
     - ``pac_clipper``, ``pac_clip_lane``
     - Sutherland-Hodgman over up to ten planes, polygon buffer of seven ``fakeregfile_32x46``
   * - Reorder queue
     - ``pac_reorder``
     - 128 entries of 256 bits in four ``fakeregfile_128x64`` macros
   * - Output
     - ``pac_output``
     - Drains the reorder queue and the clipper's fans in order
   * - Attribute pass-through
     - ``pac_attr_pipe``
     - Stage 1 at the west edge, stage 2 at the east edge
   * - Registers
     - ``pac_ring_node``, ``pac_regs``
     - Ring node, shadow registers, commit and snapshot crossings, event counters
   * - Wrappers
     - ``pac_sram_128x64``, ``pac_sram_64x64``, ``pac_sram_32x46``, ``pac_clock_gate``,
       ``pac_sync``
     - Macros, clock gates and synchronizers

``LANES`` in ``pac_pkg`` sets the number of clip lanes (1 to 3). It is 1, and a build defines
``PAC_LANES`` to take another count (``designs/pac_lanes2.json`` and ``designs/pac_lanes3.json``).

Size
~~~~

The plan estimated 50,000 cells at two lanes. At one lane the design synthesizes to 66,213 cells,
with scan flops counted as plain flops and clock gates on 70% of the registers, so ``LANES`` is 1,
the count nearest the estimate, and the planned size of this specification is about 66,000
synthesized cells, and about 84,000 once the layout has added its clock tree, hold buffers, repair
and 1,760 spare cells (83,660 in run G11b). A lane takes about 19,000 cells against the 12,000
planned, the clipper's pass engine, buffer rule, buffer lists and fan path about 22,000 against
3,000, and the intake about 8,000 against 6,000, mostly in its two multipliers and six adders of
the wider-exponent arithmetic. The design was neither padded nor cut to reach a count. The per-unit
counts are in the run records.

.. list-table:: Synthesized cells by lane count (release 1.6, scan flops counted as plain flops)
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Clipper
     - Outline by the freeze rule
   * - 1
     - 66,213
     - 40,645
     - 219.942 x 137.430 um (the released outline is 219.078 x 136.890 um)
   * - 2
     - 97,389
     - 71,325
     - 253.206 x 158.220 um
   * - 3
     - 116,997
     - 89,464
     - 271.782 x 169.830 um

The third lane adds about 19,600 cells. The second lane adds about 31,200, since it also brings
16 contexts and the overlap of the section Buffer rule and overlap. Three lanes exceed the
100,000-cell ceiling of the limits, and neither two nor three lanes fits the released outline.
The one-lane netlist fills 53.55% of the released outline's core in the floorplan check, within
the outline rule's 53 +- 1%, and the outline stays as frozen (``doc/floorplan.rst``).

Arithmetic
----------

Inputs and stored results are binary32. Inside the intake and the clipper, values are held in
an internal format with the binary32 significand and a wider exponent, so no intermediate result
overflows or underflows for any input. Rounding to binary32 happens once, at write-back.

Internal format
~~~~~~~~~~~~~~~

An internal value is either zero or ``(-1)^s * M * 2^(E - 23)`` with an integer significand M,
``2^23 <= M < 2^24``, and an integer exponent E. Zero has no sign. Every exponent that the unit
can produce lies within -600 to +600, so an 11-bit two's-complement exponent suffices.

Decoding binary32
  A biased exponent of zero gives zero, so subnormal inputs are flushed and -0 becomes zero.
  Otherwise ``E = e - 127`` and ``M = 2^23 + f``. An exponent field of 255 is decoded in the same
  way (E = 128). It occurs only in vertices that the classifier rejects, or in a guard-band factor
  that the host should not write.

Addition and multiplication
  The exact result is rounded to a 24-bit significand, to nearest with ties to even. An exact
  zero result is zero. A product with a zero operand is zero. There is no fused operation:
  ``a * b + c`` is a rounded product followed by a rounded sum. Subtraction ``a - b`` is the
  addition of a and the negation of b.

Encoding to binary32
  Zero, and any value with E below -126, gives +0.0 (0x00000000). A value with E above 127 gives
  an infinity of its sign. Otherwise the result is ``s, E + 127, M - 2^23``.

Reciprocal
  The reciprocal of a non-zero value ``(s, E, M)`` is a table look-up and one Newton step,
  computed in integers as follows, where ``//`` and ``>>`` truncate.

  1. ``i = (M >> 15) & 255``, the eight fraction bits below the hidden one.
  2. ``T = (2^20 // (513 + 2i) + 1) // 2``, the reciprocal of the middle of interval i rounded
     to 10 bits, 513 to 1022.
  3. ``P = M * T`` and ``Q = (2^34 - P) >> 9``.
  4. ``R = (T * Q) >> 10``, which approximates ``2^47 / M`` from below.
  5. The result has sign s. If ``R >= 2^23``, it is ``(s, -E - 1, R)``. Otherwise it is
     ``(s, -E - 2, 2R)``.

  The relative error is below 2^-17, and the result is never above the exact reciprocal.

Plane distances
~~~~~~~~~~~~~~~

The intake and the clipper compute the distance of a vertex to plane p with exactly these
operations, so both always agree on which side a vertex lies.

.. list-table::
   :header-rows: 1

   * - Plane
     - Distance
   * - 0 near
     - ``z + w``, or ``z`` when the zero-to-one depth bit is set
   * - 1 far
     - ``w - z``
   * - 2 left
     - ``gbx * w + x``
   * - 3 right
     - ``gbx * w - x``
   * - 4 bottom
     - ``gby * w + y``
   * - 5 top
     - ``gby * w - y``
   * - 6 to 9 user
     - ``d0`` to ``d3``, decoded

A vertex is inside plane p when its distance is zero or positive. Outcode bit p is set when plane
p is enabled and the vertex is not inside it.

A vertex is non-finite in position when the exponent field of x, y, z or w is 255. It is
non-finite in user distance k when that of dk is 255. The intake stores these five flags with
the vertex.

Classification
--------------

The classifier takes each triangle with its three cache entries and the plane enables of the
current configuration, and decides in this order:

1. Reject as non-finite, when any vertex is non-finite in position, or non-finite in the user
   distance of an enabled user plane. A disabled plane never affects the result, whatever its
   distance holds.
2. Clip against every enabled plane, when any vertex is stale.
3. Reject, when the AND of the three outcodes is non-zero.
4. Accept, when their OR is zero.
5. Otherwise clip against the planes set in the OR.

The vertices of a clipped triangle go to the clip queue in API winding order, with the clip
mask and the stale flag.

The clip queue holds whole triangles only. Its count rises by one for each of a triangle's three
writes and falls by three at each release, and the classifier starts a triangle only while the
count is 61 or less, so the count is a multiple of three at every start. The queue is therefore
full at 63 entries (21 triangles), its 64th entry is never written, and bit 6 of
``clip_read_count`` is always zero.

Clipping
--------

The clipper processes clipped triangles and sends their fans to the output in the order in
which it received them.

Polygon
  The first polygon holds the three source vertices in API winding order, with b1 and b2 of
  (0, 0), (1, 0) and (0, 1), the edge flag set and the cut flag clear.

Pass
  The clipper runs one pass for each plane set in the clip mask, in plane order. A pass over a
  polygon v(0) to v(n-1) computes each vertex's distance d(i) and walks the edges v(i) to
  v(i+1), the last one back to v(0). For each edge, it emits v(i) when v(i) is inside, and then
  a cut vertex when exactly one of v(i) and v(i+1) is inside. A pass emits at most n + 1
  vertices. Any further vertex that it would emit is dropped, which can only happen when rounding
  makes the polygon slightly non-convex.

Cut vertex
  Of the edge's two endpoints, P is the one whose distance has the smaller magnitude, or the
  inside one when the magnitudes are equal, and Q is the other one. The choice depends on the
  endpoints only, so two triangles that share an edge cut it at identical vertices. With internal
  arithmetic, ``t = d(P) * recip(d(P) - d(Q))``, and each of the ten components c (x, y, z, w, d0
  to d3, b1, b2) is ``P.c + t * (Q.c - P.c)``, encoded to binary32. t lies in 0 to 0.5, and the
  denominator is never zero, because one distance is negative and the other is not. A cut vertex
  has its cut flag set. Its edge flag is that of the edge's start v(i) when v(i) is outside, and
  clear when v(i) is inside, because the edge that leaves it then lies on the clip plane.

Kept vertices
  A vertex that a pass keeps is passed on unchanged, with its original bits, flags and weights.

Result
  When a pass leaves fewer than three vertices, the triangle's fan is empty and the remaining
  passes are skipped. Otherwise the last pass's polygon is the fan. A clip mask of zero, which a
  stale triangle gets when no plane is enabled, gives the source triangle as a three-vertex fan.

A polygon has at most 13 vertices.

Clipper structure
~~~~~~~~~~~~~~~~~

The clipper keeps clipped triangles in flight, each in a context, 8 of them at one lane and 16
with two lanes or more, since more lanes need more triangles to keep them busy. It runs their
passes through one pass engine that takes one polygon vertex a cycle. Cut vertices are computed
by the interpolation lanes, and kept vertices never enter a lane. Fans leave strictly in the
order in which the triangles left the clip queue.

Polygon buffer
  The 32 entries of the polygon buffer are allocated from a free list. An entry holds one
  polygon vertex: the ten components x, y, z, w, d0 to d3, b1 and b2 in bits 319:0, the cut flag
  in bit 320 and the edge flag in bit 321. A context holds its polygon as an ordered list of
  entry numbers, with a second list for the polygon that the running pass builds.

Pass engine
  A pass reads the vertices of its polygon in consecutive cycles, from the clip queue for the
  first pass and from the polygon buffer for later ones. The plane distance takes four cycles, a
  multiply and then an add, with exactly the operations of the intake. The walker then takes one
  edge a cycle. The closing edge back to the first vertex is taken in the cycle after the last
  vertex, which is also the cycle in which the next pass's first vertex arrives, so passes follow
  each other without a gap. A kept vertex of a later pass moves its entry number from the input
  list to the output list and costs no buffer write. A kept vertex of the first pass is written
  to a newly allocated entry, with the corner weights and the edge flag set. A dropped vertex
  frees its entry. A cut vertex gets a new entry at once, so the output list is in polygon order
  before the lanes have finished, and the job goes straight to a lane with a free job slot. At
  one lane the whole engine stops while the lane has no free slot, and with two lanes or more
  only for an edge with a cut that finds no lane slot (section Overlap).

Scheduling
  A context is ready for its next pass when no pass of it is running and all its cut vertices
  have been written, or with two lanes or more all but one (section Overlap). The oldest ready
  context starts next, and the buffer rule below decides whether its pass is taken. The first
  passes run in the order of the clip queue. A triangle enters a context whenever one is free,
  and the rule alone limits what it may then hold. At one lane the fan of the oldest context is
  read out once its last pass has ended and its cut vertices are written.

Worst need
  A triangle's worst need is the most buffer entries that it can hold at any time, including
  the moment within a pass when a cut entry has been allocated and a dropped entry is not yet
  free. On entry it is given by the number of planes in the clip mask (table below), and the
  buffer rule narrows it as the passes run.

.. list-table:: Worst need on entry, by the number of planes in the clip mask
   :header-rows: 1

   * - Planes
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Entries
     - 3
     - 4
     - 6
     - 8
     - 9
     - 10
     - 12
     - 13
     - 14
     - 16
     - 17

Lanes
  A lane holds up to three cut jobs in slots, each slot behind its own clock gate, and starts
  the oldest one when the previous job's last component pair has entered the interpolator. It
  forms ``d(P) - d(Q)`` in two cycles, the reciprocal in three and t in two, and holds t in a
  register. It then interpolates two components a cycle, each a subtract, a multiply and an add
  of two cycles. The component pair is read from the slot into a register one cycle ahead of
  the subtract, so no select logic sits in front of the arithmetic.

  A job normally takes five cycles of the interpolator. When no user plane is left in the clip
  mask after the running pass, the lane skips d0 to d3 and the job takes three cycles (pairs x
  and y, z and w, b1 and b2). No later pass and no output vertex reads those four words, so the
  buffer entry keeps whatever they held. A lane writes its cut vertex to the buffer 17 cycles
  after the job starts, or 15 for a short job.

  Lane results have priority on the buffer write port. At one lane a kept vertex of a first pass
  that meets a lane result stops the pass engine for that cycle, which costs nothing while the
  lane is busy, and with two lanes or more it waits in a holding register (section Overlap).
  With two or three lanes, a lane whose result waits for the port stops. Each lane, each job slot and the pass engine run on
  their own clock gate, open only while they hold work.

Buffer rule and overlap
~~~~~~~~~~~~~~~~~~~~~~~

The clipper takes polygon buffer entries by a rule in age order at every lane count, which lets
a younger triangle use the entries that an older one has not yet taken, so far as every older
triangle's worst need still fits. With two lanes or more the passes, the fan readout and the
lanes also overlap (section Overlap, below). Reserving each triangle's worst need on entry would
also be free of deadlock, but it keeps fewer triangles in flight, and on the slowest draw of clip
mix 0 it left the one lane idle in about 40% of the cycles (``runs/clip_draws.rst``). The overlap
is left out at one lane because its registers would take the netlist past the outline rule.

Buffer rule
  Each context k has a hold H(k), the most entries that it can hold until its next update, and
  a worst need W(k), the most that it can hold from then on. In age order, from the oldest
  context to the youngest, the rule keeps for every context k::

      W(k) + (H(j) summed over every context j younger than k) <= 32

  A triangle enters with H = 0 and W from the worst need table above. A pass is taken when its
  first vertex reaches the walker, and only if its growth fits the room of every older context
  k, which is 32 less W(k) and the holds of the contexts younger than k. The growth of a first
  pass is 4 (H becomes 4). A later pass over n vertices can hold at most P(n) entries at once
  (table below), so its growth is P(n) - n and H becomes P(n). At the end of a pass H becomes
  the new length n', and W becomes n' after the last pass, or P(n' + p - 1) with p planes
  still to run, the longest pass that can follow. Each fan vertex read out lowers H and W by
  one.

.. list-table:: Most entries that a later pass over n vertices holds at once, P(n)
   :header-rows: 1

   * - n
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - P(n)
     - 5
     - 6
     - 8
     - 9
     - 10
     - 12
     - 13
     - 14
     - 16
     - 17

Admission
  The rule holds at every step. A new context has H = 0 and W at most 17, and adds nothing to
  any older context's sum. Taking a pass is checked against every older context, and it leaves
  the taking context's own sum and those of the younger contexts as they were. Every other
  change lowers an H or a W, since the worst future of a polygon only narrows as its passes run.
  The oldest context has no older one, so its passes are always taken, and the rule for it says
  that W(0) - H(0), the most it can still add, is at most the entries that no context holds or
  may hold. So every entry that the oldest context allocates is free, it completes, its fan
  frees its entries, and the next context becomes the oldest. Every triangle therefore
  completes. The rule lets a younger triangle use entries that an older one has not yet taken,
  but only so far as every older triangle's worst need still fits. Fixed shares of the buffer,
  such as halves, do not have this property, because a younger triangle can fill the share that
  the oldest one needs.

  Reserving only each context's current length and the running pass deadlocks. The oldest
  context holds 4 entries between passes, seven near-only triangles enter (4 + 7 x 4 = 32) and
  end with fans of 4, 4, 4, 4, 4, 4 and 3, one entry stays free, the oldest's next pass can need
  6, and no younger fan can leave before the oldest's. Under the rule above the seventh
  triangle's first pass waits instead, since the oldest's W of 6 and the younger holds would
  exceed 32. The clipper unit bench runs this sequence from an idle clipper at every lane count.

Passes taken at the walker
  A pass starts when the room as it stands would take it, and a first pass also leaves room
  for the first passes already started, since those are taken first. It is taken or dropped
  when its first vertex reaches the walker, seven cycles after the read, because entries are
  allocated only from then on and the room has often grown by then. A dropped pass changes
  nothing: the walker ignores its vertices and the context is ready again. First passes are
  taken in queue order, and the clip queue's entries are released when a first pass is taken.
  The room is registered in two stages and lags two cycles, while first vertices reach the
  walker at least three cycles apart, so a pass is checked against every pass taken before it,
  and every other change only adds room. A pass is dropped only after another has been taken,
  so the clipper keeps making progress.

Overlap
  With two lanes or more, cut entries are marked until their lane result is written. A context
  may start its next pass with one cut still in a lane, and a read of a marked entry waits. The
  oldest context's fan readout begins when its last pass ends, waits at a marked entry, and
  takes that vertex from the buffer's write port in the cycle in which it is written, which also
  saves the read port a read. Each fan's first read follows the last read of the one before, and
  cut jobs go to the lanes in turn. The engine stops only for an edge with a cut that finds no lane slot, and a
  kept first-pass vertex that meets a lane result at the write port waits one cycle in a
  holding register, its entry marked, while the engine runs on.

.. list-table:: Clip queue read side
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``clip_read_count[6:0]``
     - queue to clipper
     - Entries written and not yet released
   * - ``clip_read_head[5:0]``
     - queue to clipper
     - Address of the oldest entry
   * - ``clip_read_enable``, ``clip_read_address[5:0]``
     - clipper to queue
     - Read of one entry. The data is valid in the next cycle and held until the next read.
   * - ``clip_read_data[319:0]``
     - queue to clipper
     - Entry as written by the classifier
   * - ``clip_read_release``
     - clipper to queue
     - One-cycle pulse that frees the three oldest entries. At one lane it comes with a first
       pass's third read, and with two lanes or more when a first pass is taken at the walker.

.. list-table:: Latencies
   :header-rows: 1

   * - Path
     - Cycles
   * - ``pac_fp_add``, ``pac_fp_mul``
     - 2
   * - ``pac_fp_recip``
     - 3
   * - Plane distance
     - 4
   * - Pass read to walker
     - 7
   * - Lane, job start to cut vertex written
     - 17, or 15 without d0 to d3

Internal interfaces
-------------------

Each unit is one module. The signals between the units are listed here, so that each unit can
be built and tested on its own. ``core_reset`` is the synchronized, active-high core reset,
and ``ring_reset`` the ring one. Valid/ready pairs follow the rules of the interface document.

Vertex cache entry (320 bits)
  Bits 255:0 position and user distances as in the vertex, 280:256 handle, 290:281 outcode,
  291 non-finite position, 295:292 non-finite user distances 0 to 3, 319:296 zero.

Clip queue entry (320 bits)
  Bits 255:0 position and user distances, 280:256 handle, 290:281 clip mask, 291 stale, 319:292
  zero. A triangle is three consecutive entries in API winding order.

Reorder queue entry (256 bits)
  Bits 223:0 an output vertex, bit 224 set for a clip token (then bits 223:0 are zero), 255:225
  zero.

.. list-table:: Unit boundaries
   :header-rows: 1
   :widths: 30 20 50

   * - Signals
     - From, to
     - Rules
   * - ``config_plane_enable[9:0]``, ``config_depth_zero_one``, ``config_guard_x[31:0]``,
       ``config_guard_y[31:0]``
     - ``pac_regs`` to intake, classifier, clipper
     - Core copy of the configuration. It changes only in the cycle after ``config_apply``.
   * - ``config_apply``
     - ``pac_regs`` to intake, assembler, clipper
     - One-cycle pulse. The new values are visible from the next cycle. The assembler marks every
       valid slot and its retained vertices, incomplete list triangles included, stale in that
       cycle.
   * - ``port_open``
     - ``pac_regs`` to ``pac_vtx_port``, ``pac_slot_port``
     - Low during core reset and while a commit holds the links. A port with ``port_open`` low
       keeps ``vtx_ready`` or ``slot_ready`` low in the next cycle.
   * - ``*_idle``
     - each unit to ``pac_regs``
     - High when the unit holds no work. The assembler's retained vertices (the last two of a
       strip or fan, a fan's first vertex, and the first one or two vertices of an incomplete
       list triangle) do not count as work.
   * - ``event_*``
     - units to ``pac_regs``
     - One-cycle pulses that increment the event counters: ``event_slot_word``,
       ``event_vertex``, ``event_triangle``, ``event_accept``, ``event_reject``,
       ``event_nonfinite``, ``event_clip``, ``event_output``, ``event_malformed``. The port
       units raise ``event_slot_word``, ``event_malformed``, ``event_vertex`` and
       ``event_output`` for the transfers on their links, one cycle after each.
   * - ``reorder_write_valid``, ``reorder_write_ready``, ``reorder_write_data[255:0]``
     - classifier to reorder queue
     - One entry a transfer
   * - ``clip_write_valid``, ``clip_write_ready``, ``clip_write_data[319:0]``
     - classifier to clip queue
     - ``clip_write_ready`` is high when three entries are free. The classifier writes the three
       entries of a triangle in three consecutive cycles with ``clip_write_valid`` high, starting
       in a cycle where ``clip_write_ready`` is high, and the queue takes all three.
   * - ``clip_read_*``
     - clip queue to clipper
     - Defined by the clipper
   * - ``fan_valid``, ``fan_ready``, ``fan_data[223:0]``, ``fan_last``, ``fan_empty``
     - clipper to output
     - One beat a fan vertex, as a complete output vertex. ``fan_last`` marks the last vertex of a
       fan. An empty fan is one beat with ``fan_empty`` and ``fan_last`` high and no vertex.
   * - ``reorder_read_*``
     - reorder queue to output
     - Defined by the reorder queue

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Target
     - How it is met
   * - Strips and fans, all accepted
     - 1 triangle a cycle
     - One slot word, one cache read, one reorder write and one output vertex a cycle
   * - Lists
     - 1 triangle in 3 cycles
     - Three slot words and three cache reads a triangle
   * - Clipping
     - 5 lane-cycles an interpolated vertex, met on ``pac`` at one lane and on ``pac2`` on the
       clip figure's, long-clip and frustum-plane mixes only (below)
     - Each lane interpolates two components a cycle, so a lane spends at most five cycles on a
       cut vertex, and three when no user plane is left. Kept vertices bypass the lanes, and
       several triangles are in flight at once.
   * - Latency
     - 8 cycles
     - Last slot word to first output vertex, with the last vertex one cycle ahead of the word

The clip target holds on ``pac`` at one lane and on ``pac2`` on the workload run's clip and
long-clip phases, one draw each of the clip figure's mix (half of the triangles cross the near
plane alone and half the near plane and one guard-band or user plane) and of the long-clip mix
(the near plane and user plane 0), and on every draw of mix 0 below. It is missed on mixes with
user planes through the view volume, at three lanes on every mix, and by ``pac`` built with two
lanes, whose polygon buffer has one bank, on the workload run's clip and long-clip phases (5.287
and 5.131, ``make lanes``). The clip mix runs measure three mixes with all ten planes enabled and
guard bands of 1.0: mix 0 with the frustum and guard-band planes alone, mix 1 with four fixed user
planes through the view volume, and mix 2 with user distances drawn for each vertex. Each mix was
drawn 6,000 times, each draw with its own planes and positions, and run on each design (``make
clip-draws``, which writes ``runs/clip_draws.txt``). For those mixes the table gives the lowest
and highest of the first 2,000 draws (generator seeds 1 to 2,000), how many of them miss 5.0, and
a bound that they set: their highest times 1.05, rounded up to the next tenth. The 4,000 further
draws of each mix (seeds 2,001 to 6,000) test the bound: none exceeds it, and their highest lies
less than 0.5% above the first 2,000's and at least 4.8% below the bound. A bound is thus a figure
that the design met on every draw run, with a margin of 5% for the draws not run. A mix counts as
met only if every draw met 5.0. The misses were measured but not analysed further.

.. list-table:: Lane-cycles an interpolated vertex
   :header-rows: 1

   * - Mix
     - ``pac``, one lane
     - ``pac2``, two lanes
     - Three lanes
   * - Clip figure's mix, workload run
     - 3.841
     - 4.025
     - 7.704 (missed)
   * - Long-clip mix, workload run
     - 4.461
     - 4.626
     - 7.665 (missed)
   * - Mix 0, frustum and guard-band planes, 2,000 draws
     - 4.255 to 4.582, bound 4.9
     - 4.085 to 4.332, bound 4.6
     - 9.462 to 10.640, bound 11.2 (missed on all 2,000)
   * - Mix 1, four fixed user planes, 2,000 draws
     - 4.333 to 6.095, bound 6.4 (missed on 1,307)
     - 4.133 to 5.766, bound 6.1 (missed on 291)
     - 9.791 to 14.171, bound 14.9 (missed on all 2,000)
   * - Mix 2, user distances drawn for each vertex, 2,000 draws
     - 5.438 to 5.776, bound 6.1 (missed on all 2,000)
     - 5.151 to 5.394, bound 5.7 (missed on all 2,000)
     - 11.485 to 12.804, bound 13.5 (missed on all 2,000)

The accepted path is short enough for the latency target. The intake writes a vertex to the cache
five cycles after its handshake and forwards it to a waiting assembler in that cycle. The
classifier decides in the next cycle, and an entry written into an empty reorder queue is
available to the output in the cycle after its write, through a bypass around the macros. With
the last vertex one cycle ahead of its word, the first output vertex is handshaken seven cycles
after the last word.

The floating-point adder and multiplier (``pac_fp_add``, ``pac_fp_mul``) have two pipeline stages
each. Decoding and encoding binary32 are combinational.

The workload run of the testbench measures each of these as the figures
``strip_triangles_per_cycle``, ``list_triangles_per_cycle``, ``clip_lane_cycles_per_vertex`` and
``accept_latency_cycles``, defined as in the plan of record and repeated in the testbench.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode func
     - Mode shift
     - Domain
   * - ``clk``
     - 1.176 ns
     - 10 ns
     - Everything except the ring side
   * - ``ring_clk``
     - 5.0 ns, asynchronous
     - 10 ns, one tester clock with ``clk``
     - Ring node, shadow registers, commit and snapshot state on the ring side

Resets
~~~~~~

``rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each passes a two-stage synchronizer
(``pac_sync``) in its own domain, and the result resets that domain's registers synchronously.
No ASAP7 scan flop has an asynchronous reset. Every clock gate is forced on while its domain is
in reset, so registers behind a closed gate are reset too.

The commit and snapshot holding registers are not reset and are not behind a forced-on clock
gate. The synchronizer flops of the two handshakes are not reset either, so that after a reset
each side sees the other's true state within two of its own cycles.

The minimum reset length is 40 ns for either reset. That covers, in ``ring_clk`` cycles, two for
the reset synchronizer, one to apply the reset, two for the handshake synchronizer to show the
other side's state, and margin to eight. In ``clk`` cycles 40 ns is 34, which covers the core's
synchronizer and its longest pipeline.

Commit and snapshot crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both use a four-phase request and acknowledge, each synchronized by two flops.

Commit, ring to core
  The ring side loads the holding register only while its request and its synchronized
  acknowledge are both low, raises the request, drops it once the synchronized acknowledge is
  high, and counts the commit complete when the synchronized acknowledge falls. The core, on a
  synchronized request with its acknowledge low, holds both links, waits for its units to be
  idle, loads its configuration from the holding register, pulses ``config_apply`` and raises the
  acknowledge. It drops the acknowledge when the synchronized request falls. The holding
  register is stable from before the request rises until after the core has seen it fall, so
  the core never samples it while it changes. The core counts its units idle only after seven
  idle cycles in a row, so a transfer accepted as the links close is still seen. When the
  synchronized request falls before the core has applied the commit (a ring reset during the
  drain), the core reopens the links and applies nothing, because the ring side may then load
  the holding register again.

Snapshot, core to ring
  The ring side raises the request. The core, on a synchronized request with its acknowledge
  low, copies its counters into its holding register and raises the acknowledge in the next
  cycle. The ring side copies the holding register in the first cycle in which it sees the
  synchronized acknowledge, and drops the request. The core loads its holding register only in
  that request state, so the copy is stable while the ring side reads it.

Scan
~~~~

Full scan uses 16 chains balanced within one flop, with mux-D scan flops and a lockup latch where
a chain changes clock. Clock gates take their test enable from ``scan_en``. In mode shift,
``scan_en`` is held high and both clocks are one 10 ns tester clock.

Identification
~~~~~~~~~~~~~~

The ID register at ring address 0x005 reads the block code 0x50AC, the major revision 1 and a
4-bit metal revision (the interface document, section Registers). The block code and the major
revision are constants of ``pac_pkg``. Each metal revision bit is the output of a
``pac_metal_bit``, which holds a TIEHI and a TIELO cell and connects one of them, as
``METAL_REVISION`` selects, to the read multiplexer. Synthesis and the layout keep both cells and
their nets, and the layout places the unused cell beside the used one. The read logic therefore
never sees a constant, and a metal stepping sets a bit by moving its net from one tie cell to the
other with wires and vias on the lowest layers. The register has no flop, so no reset or write
changes it.

Derivative pac2
---------------

``pac2`` is a second hard macro built from the same RTL, with two interpolation lanes and a
polygon buffer of two banks, for parts that need the clip rate of two lanes. It has ``pac``'s
function, ports, port names, widths and pin edges, clocks, modes, corners and port budgets, and
its own top module, LEF macro, GDS top cell and Liberty cell, all named ``pac2``, and its own pin
order. Its settings reach the RTL only through its top (``rtl/pac2.sv``) and its design file
(``designs/pac2.json``, which defines ``PAC_LANES=2``), so the build of ``pac`` does not change.
``pac2`` has its own locked limits (``signoff/pac2.limits.toml``) and sign-off configuration
(``signoff/pac2.toml``).

.. list-table:: Differences from pac
   :header-rows: 1

   * - Item
     - pac
     - pac2
   * - ``LANES``
     - 1
     - 2
   * - Contexts
     - 8
     - 16
   * - Polygon buffer
     - 32 entries, one read and one write port
     - 64 entries in two banks of 32, each with its own read and write port
   * - Register files
     - 21
     - 28
   * - Vertex port
     - two-entry skid buffer loaded from the link
     - arrival register, then the two-entry skid buffer
   * - Accept latency
     - 7 cycles
     - 8 cycles
   * - Block code
     - 0x50AC
     - 0x50A2

Memories
~~~~~~~~

.. list-table:: Register files of pac2
   :header-rows: 1

   * - Memory
     - Macros
     - Instances
     - Use
   * - Vertex cache
     - 5 x ``fakeregfile_128x64``
     - ``u_vertex_cache.gen_bank[0..4].u_bank``
     - 128 slots of 320 bits, as in pac
   * - Clip queue
     - 5 x ``fakeregfile_64x64``
     - ``u_clip_queue``
     - 63 usable entries of 320 bits, as in pac
   * - Polygon buffer, bank 0
     - 7 x ``fakeregfile_32x46``
     - ``u_clipper.u_polygon_buffer.gen_bank[0..6].u_bank``
     - Entries 0 to 31, 322 bits each
   * - Polygon buffer, bank 1
     - 7 x ``fakeregfile_32x46``
     - ``u_clipper.gen_second_bank.u_polygon_buffer.gen_bank[0..6].u_bank``
     - Entries 32 to 63, 322 bits each
   * - Reorder queue
     - 4 x ``fakeregfile_128x64``
     - ``u_reorder.u_bank0..3``
     - 128 entries of 225 bits, as in pac

An entry number of the polygon buffer has six bits. Bit 5 selects the bank and bits 4:0 are the
address in that bank, where the entry's 322 bits lie across the bank's seven macros at 46 bits
each, as in pac's single bank.

Bank rule
~~~~~~~~~

Each bank has its own read port and write port, so the buffer can take two reads and two writes
in a cycle.

Writes
  Each triangle takes a start bank when it is admitted, and admissions alternate between the two
  banks. Every pass writes the bank that its triangle's passes have reached: the first pass
  writes the start bank, and each later pass the other bank from the pass before. The first
  pass's kept vertices and every cut take entries in that bank, and an entry in the other bank
  when that bank is full. A kept vertex of a later pass keeps its entry, as in pac. Each bank's
  write port takes, in this order, the kept first-pass vertex that waits in the holding register
  if its entry is in that bank, one lane result for that bank (lane 0 first), or a kept
  first-pass vertex for that bank. Two lane results for different banks are written in the same
  cycle. A kept first-pass vertex waits in the holding register when its bank's port is taken.

Reads
  The pass stream reads each vertex from the bank that holds it. The fan readout reads a bank
  only in a cycle in which the pass stream neither reads that bank nor holds that bank's output
  for a stalled pass. A fan vertex that waits for a cut takes it from the write port of the
  cut's bank in the cycle of its write.

Buffer rule
  The rule of section Buffer rule and overlap holds with 64 in place of 32, over both banks
  together. A context may therefore hold entries in either bank, and the fallback to the other
  bank keeps every allocation that the rule allows possible, so the argument that every
  triangle completes stands unchanged.

The schedule model bounds the bank rule at two lanes on the testbench's clip and long-clip
phases and the unit bench's mixes. Each bank's read port needs at most 43.0% of the cycles that
5.0 lane-cycles a vertex allow, and each write port at most 32.2%, against 60.0 to 83.6% for the
lanes (the clip rate record, section Two-bank buffer at two lanes).

Vertex port
~~~~~~~~~~~

``vtx_valid`` arrives late in the cycle (the port budget leaves 536 ps of 1,176), and in pac it
also selects the load of the skid buffer's 288-bit registers. In pac2 the link first enters an
arrival register. ``vtx_valid`` drives one gate into the arrival flag, and the 288-bit arrival
register loads on registered state alone (loaded whenever it is empty or its vertex moves on).
The vertex then moves into the two-entry skid buffer, and on its way the port decodes w into
the internal format and keeps it beside the entry, so that the intake's guard-band multipliers
start from a register (``W_DECODED`` of ``pac_intake``). ``vtx_ready`` is a flop, asserted only
when the skid buffer holds at most one vertex after the clock edge, so that a vertex in the
arrival register can always move on in the next cycle. The port sustains one vertex a cycle and
adds one cycle to the vertex path, so the accept latency is 8 cycles.

Size
~~~~

Synthesis of pac2 counts 103,258 cells of 15,280 um2, of which 24,073 are registers, and the
clipper holds 76,120 of them: the second lane, the 16 contexts and the second bank's ports.
That is 3% above the 100,000 cells that pac2's limits plan, and the design was neither padded
nor cut to reach a count. With the event counters at the port units (release 1.5), synthesis
gives 102,859 cells and layout P8 places 130,615.

Identification
~~~~~~~~~~~~~~

pac2's ID register reads the block code 0x50A2, the major revision 1 and the metal revision, in
the layout of pac's register. The block code is a parameter of ``pac_regs`` that ``rtl/pac2.sv``
sets, and the metal revision bits are ``pac_metal_bit`` cells as in pac.

RTL freeze of pac2
~~~~~~~~~~~~~~~~~~

pac2's RTL is frozen at the commit that decodes w in its vertex port (``26af8da``). Its
synthesis gives 103,258 cells of 17,035.4 um2 with scan flops, and the 28 register files take
5,128.5 um2. The outline that 53% utilization at 1.6:1 gives for that netlist is fixed in
``flow/pac2_outline.mk``:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - Die
     - 262.278 um
     - 163.890 um
     - 42,985 um2
   * - Core
     - 258.822 um
     - 161.730 um
     - 41,859 um2

This outline joins pac2's locked limits before its closure. From here on, an RTL change of
pac2 needs a reason from a report, a review or a failing test.

RTL freeze
----------

The RTL is frozen at the commit that selects the clip lane's component pairs by constant slices
(``e68b65c``), with ``LANES`` = 1. Synthesis of the frozen RTL gives 68,700 cells, of which
16,410 are registers. The outline that 53% utilization at 1.6:1 gives for that netlist, with
its scan flops and the 21 macros, was fixed in ``flow/outline.mk``. Release 1.1 derived it again
by the same rule from the same RTL synthesized with clock gates (65,228 cells of 10,945.4 um2
with scan flops, 52.87% of the new core):

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - Die, release 1.1
     - 219.078 um
     - 136.890 um
     - 29,990 um2
   * - Core, release 1.1
     - 215.622 um
     - 134.730 um
     - 29,051 um2
   * - Die, release 1.0
     - 222.534 um
     - 139.050 um
     - 30,943 um2

The sign-off configuration holds the die area to the release's value as a goal. From here on, an RTL
change needs a reason from a report, a review or a failing test. Release 1.3 adds the ID register,
because the released block had no identification that a metal stepping could change. It adds no
flop and keeps the outline.

The design is flat, so the level's own timing is its flat timing. No partition is hardened.
