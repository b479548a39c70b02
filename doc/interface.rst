Paikauhale-PAC interface
========================

Paikauhale-PAC is the primitive assembly and clip unit of one geometry cluster. You feed it
transformed vertices and a stream of slot words from shader export, and it sends strips and
clipped fans to setup in API order. This document states what is seen at every port and every
register, fully enough to verify a model or a testbench against. The internal structure is in
the specification.

Bit 0 is the least significant bit of every field. Floating-point fields are IEEE 754 binary32.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk``
     - in
     -
     - Core clock, 850 MHz
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``ring_clk``
     - in
     -
     - Register ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - Ring reset, active low
   * - ``vtx_valid``, ``vtx_ready``, ``vtx_data[287:0]``
     - in, out, in
     - ``clk``
     - Vertex link from shader export
   * - ``slot_valid``, ``slot_ready``, ``slot_data[31:0]``
     - in, out, in
     - ``clk``
     - Slot stream from shader export
   * - ``setup_valid``, ``setup_ready``, ``setup_data[223:0]``
     - out, in, out
     - ``clk``
     - Output vertices to setup
   * - ``attr_in_data[319:0]``
     - in
     - ``clk``
     - Attribute bus from shader export, passed through
   * - ``attr_out_data[319:0]``
     - out
     - ``clk``
     - Attribute bus towards its consumer, two cycles after ``attr_in_data``
   * - ``ring_in_valid``, ``ring_in_data[47:0]``
     - in
     - ``ring_clk``
     - Ring packets from the previous node
   * - ``ring_out_valid``, ``ring_out_data[47:0]``
     - out
     - ``ring_clk``
     - Ring packets to the next node
   * - ``scan_en``
     - in
     - both
     - Scan shift enable, 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - both
     - Scan chain inputs and outputs

A transfer on a valid/ready link takes place on a rising ``clk`` edge where both valid and ready
are high. A sender holds valid and data stable until the transfer. ``vtx_ready`` and
``slot_ready`` may be low for any number of cycles, and ``setup_valid`` may be low for any number
of cycles while ``setup_ready`` is high.

Vertex
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Position x
   * - 63:32
     - Position y
   * - 95:64
     - Position z
   * - 127:96
     - Position w
   * - 159:128
     - User clip distance d0
   * - 191:160
     - d1
   * - 223:192
     - d2
   * - 255:224
     - d3
   * - 280:256
     - Attribute handle
   * - 287:281
     - Cache slot

Slot word
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - Cache slot of the vertex
   * - 7
     - Release. This word is the last reference to the slot's vertex.
   * - 8
     - Restart. This word's vertex begins a new list, strip or fan.
   * - 10:9
     - Topology, read only on restart words: 0 list, 1 strip, 2 fan, 3 reserved
   * - 31:11
     - Reserved, must be zero

A word with topology 3 on a restart, or with any reserved bit set, is malformed. It is processed
as a list word (topology 3) or as if the reserved bits were zero, and it increments the
malformed-word counter.

After a core reset the unit behaves as if the previous word had been a restart word for a list,
so a first word without its restart bit begins a list.

Output vertex
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:0
     - Position x, y, z, w (as in the vertex)
   * - 159:128
     - Barycentric weight b1
   * - 191:160
     - Barycentric weight b2
   * - 216:192
     - Attribute handle
   * - 219:217
     - Continuation code
   * - 220
     - Clipped
   * - 221
     - Cut
   * - 222
     - Edge
   * - 223
     - Stale

.. list-table:: Continuation codes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - Strip start
     - First vertex of a new strip. The third vertex from here completes its first triangle.
   * - 1
     - Strip start, flipped
     - As strip start, but the strip begins on an odd triangle, so setup reverses the winding of
       its first triangle and of every second one after it.
   * - 2
     - Strip continuation
     - Next vertex of the current strip. From the third vertex of a strip on, each one completes a
       triangle with the two before it.
   * - 3
     - Fan start
     - First vertex (the center) of a new fan
   * - 4
     - Fan continuation
     - Next vertex of the current fan. From the third vertex of a fan on, each one completes a
       triangle with the center and the vertex before it.

Codes 5 to 7 are never sent.

Accepted list and strip triangles leave as strips, and accepted fan triangles as fans, with the
codes above. An accepted list triangle leaves as a
three-vertex strip. A clipped triangle leaves as a fan of three or more vertices with the clipped
flag set on every vertex.

The clipped flag tells setup how to find attributes. When it is clear, the vertex's own handle
names its attributes, and b1 and b2 are informational. When it is set, the attributes are
``(1 - b1 - b2) * A0 + b1 * A1 + b2 * A2``, where A0, A1 and A2 are the attributes named by the
handles of fan vertices 0, 1 and 2 of the same fan. Fan vertex k carries the handle of source
vertex min(k, 2).

The cut flag is set on a vertex that the clipper created on a clip plane. The edge flag is set
when the edge from this vertex to the next vertex of its fan (the last back to the first) lies on
an edge of the source triangle, so setup can draw wireframes without clip edges. It is always
set on accepted vertices. The stale flag is set on every vertex of a clipped fan whose source
triangle used a vertex cached before the last configuration commit.

Corner weights of accepted vertices are (0, 0), (1, 0) and (0, 1) for the first, second and
third vertex of a strip or fan start, and (0, 1) for every continuation vertex.

Primitive assembly
------------------

Slot words name vertices by cache slot. Triangles are formed from consecutive words since the
last restart word. Let s0, s1, ... be the vertices of the current primitive.

.. list-table::
   :header-rows: 1

   * - Topology
     - Triangle i
     - API winding
   * - List
     - s(3i), s(3i+1), s(3i+2)
     - as listed
   * - Strip
     - s(i), s(i+1), s(i+2)
     - as listed for even i, s(i+1), s(i), s(i+2) for odd i
   * - Fan
     - s0, s(i+1), s(i+2)
     - as listed

A restart word discards an incomplete list triangle and ends the current strip or fan. Release
bits take effect on every word, whether or not its triangle completes.

Each triangle is classified as in the specification, section Classification, and then:

* An accepted triangle whose predecessor in the same strip or fan was also accepted sends its
  newest vertex as a continuation.
* Any other accepted triangle sends its three vertices in stream order (s(i), s(i+1), s(i+2) for
  a strip, s0, s(i+1), s(i+2) for a fan) with a start code first. A strip triangle with odd i uses
  the flipped start code.
* A rejected triangle sends nothing.
* A clipped triangle sends its fan, which may be empty.

Every triangle, in every case, leaves in API order with respect to all others.

Slot protocol
-------------

Shader export owns the 128 slots. It must complete the handshake of a vertex at least one cycle
before the handshake of any slot word that references it, and it may send a new vertex for a slot
only once it has sent the slot word that releases the slot's previous vertex. The new vertex's
handshake may fall in the same cycle as that word's handshake, but not earlier. The unit then
guarantees that every slot word reads the vertex that shader export last sent for that slot before
the word.

.. list-table:: Requests that meet on one slot
   :header-rows: 1

   * - Case
     - Outcome
   * - A slot word names a slot whose vertex has not been written to the cache yet
     - The word waits. It takes the vertex from the cache write in the cycle of the write, without
       a second cache access.
   * - A vertex arrives for a slot that is still valid
     - The vertex waits at the intake entry, and ``vtx_ready`` falls once the port buffer fills.
   * - The releasing read of slot s and the intake's check of a new vertex for slot s fall in one
       cycle
     - The release clears the slot at the end of that cycle. The new vertex sees the slot valid,
       waits one cycle and is then accepted.
   * - A vertex arrives for a slot whose previous vertex is still in the intake pipeline
     - The vertex waits at the intake entry until the previous vertex has been written.
   * - A slot word with the release bit takes its vertex from the cache write in the cycle of
       the write
     - The release wins over the write. The slot is invalid after that cycle.

A vertex sent for a slot that is still referenced by a later slot word breaks the protocol. The
unit does not detect it, and the later word may read either vertex.

Setup link and reorder queue
----------------------------

Accepted vertices and one token for each clipped triangle enter a 128-entry reorder queue in
triangle order. The output drains it in order and, at a token, sends that triangle's fan from the
clipper. When the queue is full, the classifier stops, which stops the assembler and in turn the
slot stream. When ``setup_ready`` is low, the output holds its vertex. Order does not depend on
stalls on any link.

Attribute pass-through
----------------------

The value on ``attr_out_data`` in the cycle after rising edge n+2 is the value that
``attr_in_data`` held in the cycle after rising edge n, so the crossing takes exactly two cycles. The pass-through has no reset and no enable, and it keeps running while either reset is
asserted.

Register ring
-------------

The ring carries 48-bit packets, one node a ``ring_clk`` cycle. ``ring_out_valid`` and
``ring_out_data`` are registered, and follow ``ring_in_valid`` and ``ring_in_data`` by one cycle.

.. list-table:: Ring packet
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Data
   * - 41:32
     - Register address
   * - 45:42
     - Hop count
   * - 47:46
     - Command: 0 no operation, 1 write, 2 read, 3 response

.. list-table:: Packet handling
   :header-rows: 1

   * - Packet in
     - Packet out
   * - No operation, or response
     - Unchanged
   * - Write or read, hop count not zero
     - Unchanged but for the hop count, decremented by one
   * - Write, hop count zero
     - Response with the same address and data, hop count zero. The register is written.
   * - Read, hop count zero
     - Response with the same address, hop count zero, and the register's value as data

A cycle with ``ring_in_valid`` low produces a cycle with ``ring_out_valid`` low, and its data
bits are don't care.

Registers
---------

Writes to read-only or unmapped addresses are ignored. Reads of unmapped addresses return zero.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - CONTROL
     - RW
     - 0x0000003F
     - Bits 9:0 plane enables in clip order (bit 0 near, 1 far, 2 left, 3 right, 4 bottom, 5 top,
       6 to 9 user planes 0 to 3). Bit 10 zero-to-one depth. Other bits read zero.
   * - 0x001
     - GUARD_X
     - RW
     - 0x40800000
     - Guard-band factor gbx (4.0)
   * - 0x002
     - GUARD_Y
     - RW
     - 0x40800000
     - Guard-band factor gby (4.0)
   * - 0x003
     - COMMIT
     - RW
     - 0
     - Write: commit CONTROL, GUARD_X and GUARD_Y to the core. Read: bit 0 commit in progress,
       bit 1 second commit pending.
   * - 0x004
     - SNAPSHOT
     - RW
     - 0
     - Write: copy the event counters into the snapshot. Read: bit 0 snapshot in progress, bit 1
       snapshot valid.
   * - 0x005
     - ID
     - RO
     - 0x50AC0100
     - Bits 31:16 block code 0x50AC, bits 15:8 major revision 1, bits 3:0 metal revision (0 in
       release 1.3). Other bits read zero.
   * - 0x010 to 0x019
     - COUNT0 to COUNT9
     - RO
     - 0
     - Snapshot of the event counters, in the order of the table below

ID is a constant that no reset or write changes. Software reads it to tell the block and its
stepping apart: the block code and major revision change only with new base layers, and the metal
revision changes with a stepping that alters metal and vias alone (the integration notes, section
Metal-only changes, say how).

The two-lane derivative ``pac2`` has the same registers at the same addresses, and its ID
register reads its own block code, so software tells the two macros apart:

.. list-table:: ID register (0x005) of each macro
   :header-rows: 1

   * - Macro
     - Reset value
     - Block code (31:16)
     - Major revision (15:8)
     - Metal revision (3:0)
   * - ``pac``
     - 0x50AC0100
     - 0x50AC
     - 1
     - 0
   * - ``pac2``
     - 0x50A20100
     - 0x50A2
     - 1
     - 0

CONTROL, GUARD_X and GUARD_Y are shadow registers in the ring domain. The core uses the values
of the last completed commit, or its reset values (those in the table) after a core reset.

.. list-table:: Event counters (32 bits, wrapping, cleared by a core reset)
   :header-rows: 1

   * - Counter
     - Counts
   * - 0
     - Slot words accepted
   * - 1
     - Vertices accepted
   * - 2
     - Triangles assembled
   * - 3
     - Triangles accepted
   * - 4
     - Triangles rejected by outcode
   * - 5
     - Triangles rejected for a non-finite value
   * - 6
     - Triangles clipped
   * - 7
     - Output vertices sent
   * - 8
     - Malformed slot words
   * - 9
     - Commits applied

Counters 0, 1, 7 and 8 count transfers on the links, so a snapshot includes the words and
vertices that are still held in the port registers.

Commit
~~~~~~

A write to COMMIT while no commit is in progress copies the shadow into a holding register and
starts the transfer to the core. A write to COMMIT while one is in progress sets the pending bit,
and that second commit starts, with the shadow as it is then, when the first completes. Further
writes while a commit is pending change nothing.

When the core sees the request, it lowers ``vtx_ready`` and ``slot_ready``, waits until every unit
inside is empty, applies the new values, marks every valid cache slot and the assembler's
retained vertices (of strips, fans and incomplete list triangles) stale, and opens both links again. Triangles that use a stale
vertex are clipped against every enabled plane under the new values. A slot's stale mark clears
when shader export writes the slot again. The core does not wait for any slot to be released, so
a commit inside a draw splits the draw between the two configurations and cannot hang.

You commit between draws, after the slot words of the draw have all been accepted. Counter 0
(slot words accepted) shows when that is.

Snapshot
~~~~~~~~

A write to SNAPSHOT while no snapshot is in progress starts one. The core copies its ten counters
in one cycle, and the ring side takes the copy once it sees the acknowledge. Bit 1 of SNAPSHOT is
set from the first completed snapshot until a ring reset. COUNT0 to COUNT9 hold the last
completed snapshot. A write while a snapshot is in progress is ignored. Bit 0 stays set until the
handshake is idle again, a few ``ring_clk`` cycles after COUNT0 to COUNT9 and bit 1 are updated.

Resets
------

Either reset may be asserted at any time, for at least 40 ns (8 ``ring_clk`` cycles). The
specification, section Resets, derives this length.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears every core unit, the cache's valid and stale flags, the reorder queue, the event
       counters and the core's configuration (to the reset values). ``vtx_ready``,
       ``slot_ready`` and ``setup_valid`` are low from the third rising ``clk`` edge after
       ``rst_n`` falls. ``setup_valid`` may rise from the third rising edge after ``rst_n``
       rises, and ``vtx_ready`` and ``slot_ready`` from the fourth. A commit or snapshot that was
       in progress completes after the reset ends.
   * - ``ring_rst_n`` alone
     - Clears the shadow registers, the COMMIT and SNAPSHOT state and the snapshot.
       ``ring_out_valid`` is low from the third rising ``ring_clk`` edge after ``ring_rst_n``
       falls, and ``ring_in_valid`` is ignored on every edge from that one to the second after
       ``ring_rst_n`` rises. A packet on the third edge after the rise is handled. The core
       keeps its configuration. A commit that the core had already applied stands, and one that
       it was still draining for is dropped, after which the core reopens both links. A snapshot
       that had not completed on the ring side is dropped.
   * - Both
     - Both of the above

Three outcomes depend on the exact cycle of a reset. A core reset in the cycle in which the core
applies a commit leaves either the committed or the reset configuration, never a mixture. A core
reset before the ring side has taken a snapshot gives either the counts from before the reset or
zeros, never a mixture. A core reset after the core has applied a commit that COMMIT still shows
in progress leaves either the committed or the reset configuration. Commit again after a core
reset.

The attribute pass-through keeps running through either reset.
