Protocol models
===============

Two Murphi models check the slot protocol between shader export and the unit, the order in
which triangles, clip tokens and fans leave, and the configuration commit. They were written
and run before the RTL of the intake, the assembler and the output. The pipeline model
(``model/pac_pipeline.m``) follows the intake and the assembler cycle by cycle, with every
table that they share. The message model (``model/pac_messages.m``) lets every unit take its
messages at any time, and treats a message that a unit's state does not expect as an error.
Both run at the smallest size at which requests collide: two cache slots, two reorder entries
and one clip lane.

Running the models
------------------

You need the model checker Rumur from the Debian package ``rumur``. The make target installs it
when it is missing, and then generates each model's verifier in C, compiles it with
``gcc -O2 -mcx16`` and runs it in ``build/model/``:

.. code-block:: sh

   make -C model model              # every run, four threads
   make -C model model THREADS=2
   make model                       # the same, from the repository root

``model/run_models.py`` prints each run as it starts and finishes, then a table of results,
and exits with an error when any run does not end as expected. A run that takes more than five
minutes is stopped and fails. The runs are not part of CI.

Each run either must find no error, or must find one named error. The second kind repeats a
counterexample under a rule that was tried and rejected, so that you see every check fail on a
bad input. Its trace is written as events to ``build/model/NAME.events`` by
``model/trace_to_case.py``.

.. list-table:: Runs on four threads, with the time of the verifier alone
   :header-rows: 1
   :widths: 34 40 14 12

   * - Run
     - Expected result
     - States
     - Seconds
   * - ``pipeline``
     - no error
     - 10,447,032
     - 103.6
   * - ``pipeline_short_intake``
     - no error
     - 3,971,672
     - 42.2
   * - ``pipeline_indexed_list``
     - no error
     - 1,696
     - 0.0
   * - ``pipeline_indexed_list_commit``
     - no error
     - 494
     - 0.0
   * - ``messages``
     - no error
     - 16,515,590
     - 33.2
   * - ``pipeline_no_in_flight_hold``
     - intake overwrites a slot whose vertex is not released
     - 395,842
     - 11.7
   * - ``pipeline_write_wins``
     - deadlock
     - 221,268
     - 6.2
   * - ``pipeline_release_at_take``
     - cache read and write of one slot in one cycle
     - 236,548
     - 6.8
   * - ``pipeline_retained_not_stale``
     - vertex of an old configuration without the stale mark
     - 204,066
     - 5.7
   * - ``pipeline_commit_waits_retained``
     - deadlock
     - 14,404
     - 0.3
   * - ``pipeline_commit_waits_no_valid``
     - deadlock
     - 302
     - 0.0
   * - ``messages_no_in_flight_hold``
     - vertex enters the intake for a slot that another vertex is filling
     - 168
     - 0.0
   * - ``messages_stale_accepted``
     - triangle accepted by an outcode from an old configuration
     - 24,917
     - 0.1
   * - ``messages_clipper_out_of_order``
     - fan message for another triangle than the token at the head
     - 36,171
     - 0.1
   * - ``messages_withdrawn_applied``
     - core reads the holding register without a synchronized request
     - 1,089
     - 0.0
   * - ``messages_holding_reset``
     - core applies a configuration that was never committed
     - 574
     - 0.0

The whole target took 4 minutes 11 seconds, compilation included. Runs that must fail use one
thread and no symmetry reduction, so that their traces are the shortest ones and name the
slots as they are.

Pipeline model
--------------

One rule firing is one clock cycle of the whole pipeline. Its parameters are what shader export,
setup and the ring do in that cycle: send a vertex for a slot or not, send a slot word of a
given kind or not, let the classifier pass a triangle on or not, and request a commit or not.
Shader export keeps to the rules of the interface document, section Slot protocol. It may send
a word for a slot only from the cycle after that slot's vertex handshake, and a new vertex for a
slot from the cycle of the word that releases the slot's previous vertex. Apart from that it
sends any sequence of vertices and words, with any restarts and topologies.

.. list-table:: What the pipeline model holds
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Model
   * - Port buffers
     - Two entries on each link. Ready is low when the buffer is full or a commit holds the
       links.
   * - Intake
     - The head of the vertex buffer waits at the intake entry while its slot is valid or a
       vertex for the same slot is between the entry and the cache write. Otherwise it enters a
       pipeline of four stages and is written to the cache in the last one, five cycles after its
       handshake.
   * - Slot flags and cache
     - Valid and stale flags and the cache entry of each slot. A read returns the entry as it
       was at the start of the cycle, and a read and a write of one slot in one cycle is an
       error.
   * - Assembler
     - One pending word. A word whose slot is valid reads the cache. A word whose slot is being
       written takes the vertex from the write. A release clears the valid flag at the end of the
       read's cycle, and wins over the write's set in the same cycle. Lists, strips and fans with
       restarts, with the retained vertices as copies.
   * - Classifier onwards
     - One triangle. It leaves when setup takes it, so later triangles stall the assembler.
   * - Commit
     - A request lowers both readies from the next cycle. In the first cycle in which the port
       buffers, the intake, the pending word and the classifier are empty, the configuration
       changes, every valid slot and every retained vertex is marked stale, and the readies rise
       again.

The ``pipeline_indexed_list`` runs restrict shader export to the indexed list A B C C D A of the
design review, with commits at any time or only after the second word for C while D is not yet
sent, and check that both triangles leave.

Message model
-------------

Each rule is one step of one unit, so the model covers every relative delay between the units
and every depth of the pipelines between them. The links and queues are channels of bounded
depth.

.. list-table:: What the message model holds
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Model
   * - Shader export
     - Vertices and slot words of one endless strip, with release bits, under the slot protocol
   * - Intake
     - Entry with the same hold as above, two vertices in flight, cache write. Each slot follows
       the states empty, filling and valid, and an event that its state does not expect is an
       error.
   * - Assembler
     - Reads a word whose slot is valid and builds strip triangles, numbered in API order
   * - Classifier
     - Accepts or clips each triangle, and must clip one with a stale vertex. An accepted
       triangle writes one entry into the reorder queue, a clipped one a token there and its
       number into the clip queue.
   * - Queues
     - Reorder queue of two entries, clip queue of two triangles
   * - Clipper
     - One lane, one triangle at a time in clip queue order, a fan of zero or one vertex
       followed by its end
   * - Output
     - Sends accepted entries, and at a token takes fan messages until the fan's end
   * - Commit
     - The four-phase handshake between the ring side and the core, each side seeing the other
       through a synchronizer that lags by any number of steps, with one ring reset at any time

Shader export and the host stop at any point in both models, after which setup takes every
triangle. From there the model must reach a state in which every unit is empty, no commit is in
progress and the ring side is idle. A state in which it cannot move on is reported as a
deadlock. Once stopped, each model is deterministic and every unit only drains, so this is the
check that no request can be left waiting.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Ownership
     - The cache is never written over a vertex that is not released. In the message model, a
       vertex never enters the intake for a slot that another vertex fills.
   * - Data
     - Every slot word reads, or takes from the cache write, the vertex that shader export last
       sent for that slot before the word. No read and write of one slot fall in one cycle.
   * - Configuration
     - No triangle uses a vertex classified under an earlier configuration unless the vertex is
       marked stale. An accepted triangle has no such vertex.
   * - Order
     - Triangles and fans leave in API order, and every fan message belongs to the token at the
       head of the reorder queue.
   * - Commit
     - The core reads the holding register only while it sees the request, and only after it
       was written. The ring side sees an acknowledge only for a commit that the core applied,
       and every handshake signal changes only in a state that expects it.
   * - Deadlock
     - See above, including the indexed list and commits between and inside draws

The configuration is a 1-bit epoch. Each held vertex records whether its outcode was computed
under an earlier configuration than the one in force, rather than the epoch itself, because a
bare 1-bit epoch wraps after two commits and would show a vertex from two configurations ago as
current.

What the models leave out
-------------------------

* Sizes. The unit has 128 slots, 128 reorder entries and a 64-entry clip queue. A vertex is
  named by one bit of generation a slot. A run of the pipeline model with two bits, at a
  two-stage intake, found no error in 8,936,028 states (98 s).
* The classifier's decision and the clipper's arithmetic. Fans have zero or one vertex, and a
  rejected triangle is left out, since it writes nothing. The unit's clipper runs up to eight
  triangles at once and sends their fans in order, while the model's clipper takes one
  triangle at a time.
* The message model's assembler builds one endless strip. Restarts, lists and fans are in the
  pipeline model, where a restart word carries no release bit. The release logic does not read
  the restart bit, and a word that releases without completing a triangle is still covered.
* The unit's idle signals and their seven-cycle filter. The pipeline model reads its own state
  to decide that the unit is empty.
* A core reset, the snapshot crossing, malformed words, and the timing of the reset lengths. The
  message model assumes, from the minimum reset length, that a ring reset ends only after the
  core has seen the request fall and has dropped its acknowledge.

Findings and decisions
----------------------

Each counterexample below is kept as a case under ``tests/cases/protocol/``, in a format that
each file describes in its first lines. The testbench replays every one of them in its protocol
run.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Case file
     - What the model showed
     - Decision
   * - ``slot_rewrite_in_flight``
     - With a hold on the valid flag alone, a vertex that rewrites a slot passes the intake entry
       while the slot's previous vertex is still between the entry and the cache write, and is
       written over it before a stalled word reads it. Both models found it.
     - The intake entry also holds a vertex whose slot matches any vertex between the entry and
       the cache write.
   * - ``release_with_cache_write``
     - A word right behind its vertex takes the vertex from the cache write. If its release bit
       loses to the write's set in that cycle, the slot stays valid with no reference left, and
       the next vertex for it waits for ever.
     - The release wins, so the slot ends the cycle invalid.
   * - ``release_before_read``
     - Clearing the valid flag when the assembler takes a releasing word, before a stalled read,
       lets the next vertex be written in the cycle of the read.
     - The release clears the flag at the end of the read's cycle.
   * - ``commit_inside_list``
     - A commit that waits for the assembler's retained vertices never completes, because the
       words that would use them come after the links reopen. A retained vertex that is not
       marked stale is used with its old outcode, and so is a stale triangle that the classifier
       accepts.
     - The commit does not wait for retained vertices, including those of an incomplete list
       triangle, marks them stale, and the classifier clips every triangle with a stale vertex.
   * - ``indexed_list_commit``
     - A commit that waits until no slot is valid hangs on the indexed list A B C C D A when it
       arrives after the second C.
     - The commit waits only for the units inside, as the design review decided.
   * - ``clip_fans_in_order``
     - A clipper that finishes a younger triangle first hands the output a fan for another
       token than the one at the head.
     - Fans leave in clip queue order.
   * - ``ring_reset_while_draining``
     - A core that finishes a commit whose request fell during the drain reads the holding
       register without a request and raises an acknowledge that the ring side does not expect.
     - The core drops such a commit and reopens the links, as the specification states.
   * - ``ring_reset_after_request``
     - A ring reset that clears the holding register lets the core apply the cleared values
       while it still sees the request high.
     - The holding register has no reset.

One rule was checked and found stronger than needed. A new vertex that meets the releasing
read of its slot in one cycle waits one more cycle. With the check in the same cycle instead,
the two-stage pipeline model found no error in 2,993,752 states (34 s), because the vertex
reaches the cache write only after the read has taken its data. The extra cycle is kept,
because it keeps the assembler's release decode out of the intake entry's timing path.

Every run lets shader export send a rewrite in the cycle of the releasing word, the earliest
that the interface document allows.
