===================
DMU Protocol Models
===================

1. Design
=========

The credit and pointer tracker owns the state of every circular buffer, and each slice works from its
own copy of that state, so the buffer protocol is model-checked. Two Murphi models cover it. The message
model ``model/buffer_protocol.m`` treats every commit, release, pointer update, configuration and NoC
flit as a message with no timing, so that every order of arrival is explored. The pipeline model
``model/tracker_pipeline.m`` steps the tracker and the slice's pointer copies one clock at a time, with
the registers of the "DMU Specification", section 6, rules 1 and 2.

Both models run at the smallest size at which requests collide: two slices, tiles of two rows, buffers
of three rows (so tiles wrap around the end of a buffer), and short pointers in place of 10-bit ones
(modulo 8 in the pipeline model, modulo 6 in the message model). Each bank row carries a version number, the tile number modulo 2, in place of its data.
``make model`` builds and runs both, and fails on any violated property, deadlock or unexpected message.

2. Properties
=============

Every property below is checked in every reachable state. A message that its receiver does not expect
in its present state stops the check with an error, as a violated property does.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Check
   * - Ownership
     - A row is written only while free, and read only after the tracker applied its commit. A commit
       covers only written rows and a release only read rows.
   * - Data
     - Every row read holds the version of the tile that the consumer expects next.
   * - Order
     - Rows of a tile reach the writer in order, unpack lanes leave in step, and drain flits leave in
       tile and row order.
   * - Pointers
     - A pointer update only moves a slice's copy forward, never past the slice's own pointer. The copy
       is never ahead of the tracker. The tracker never sets its overflow or underflow flag.
   * - Credits
     - While the NoC link is up, router credits, credits owed and the fill queue add up to its depth.
       No flit arrives at a full queue and no credit exceeds the depth.
   * - Fixed timing
     - A commit reaches the slice's copy at most 6 cycles after it leaves the slice (pipeline model).
   * - Progress
     - In the pipeline model, from every state the buffers can drain with every row read (a liveness
       property). In the message model, no reachable state is a deadlock. Its liveness proof ran past
       five minutes and is left out.

3. Message model
================

3.1 Contents
------------

Each slice has, for each of two buffers, one producer and one consumer. Buffer 0 is written by the
packer and read by the unpacker, buffer 1 is written by the NoC fill writer and read by the drain engine.
A slice sends its commits on one register shared by both buffers and its releases on another, as
``trk_commit_*`` and ``trk_release_*`` do. The tracker sends each slice its new ``wr`` and ``rd`` as
absolute pointers, and a ``BUF_CFG`` write resets the buffer and sends the configuration to every
slice. The math engine's pack stream gives each lane a beat at once, and the unpack stream takes a beat
only when both lanes hold one. The NoC side has the router, the DMU's fill queue of depth 2, the credit
return, link down and link up, and the drain with its own credits. At a link drop both sides drop every
credit, and the DMU keeps its fill queue, which goes on passing flits to the slices while the link is
down, and the slices keep their flit counts. At link-up the DMU owes a credit for each free queue entry,
and then one for each entry as it frees. The router drops the link only between tiles and resends
nothing.

3.2 Rules decided in the model
------------------------------

The model needed the rules below. The specification states rules 1 and 2 (sections 3.6 and 7.2) and
rules 3 and 4 (section 7.3), and the interface specification states rule 5 (sections 5.1 and 5.4). In
the built design rules 3 and 4 hold through the ring's crossing latency rather than through ``job_done``
and a wait for the slices, so software reads ``JOB_STATUS`` before it writes ``BUF_CFG``.

.. list-table::
   :header-rows: 1
   :widths: 5 95

   * - No.
     - Rule
   * - 1
     - Each producer and consumer keeps its own pointer and its own bank row offset. The pointer runs ahead
       of the slice's copy by the rows committed or released and not yet broadcast back. The packer's
       free-space check counts from its own pointer, and the consumer waits until the ``wr`` copy shows
       the whole tile.
   * - 2
     - The bank row is the agent's own row offset, advanced modulo the buffer size, not the pointer
       modulo the size. A 10-bit pointer wraps at 1024, which a size that is not a power of two does not
       divide, so two successive pointers would map to the same row.
   * - 3
     - ``job_done`` of a pack, unpack or drain job pulses only after the slice's copy shows the job's last
       commit or release. Software writes ``BUF_CFG[b]`` only after every job on buffer ``b`` has
       signalled ``job_done`` in every slice and no fill tile is outstanding.
   * - 4
     - The ring answers a ``BUF_CFG`` write only after every slice holds the new configuration, and jobs
       and fills of that buffer start only after that answer. Job and configuration broadcasts keep
       their order.
   * - 5
     - A link drop keeps the DMU's fill queue and the slices' flit counts, since every flit in them
       counted at an edge at which the link was up. At link-up the DMU returns a credit for each free
       queue entry, not ``NOC_FILL_DEPTH``, and then one for each entry as it frees. The router drops the
       link only between tiles and resends nothing.

3.3 What it leaves out
----------------------

The model leaves out the bank ports and all timing, which the pipeline model and the bench cover. Work on
one buffer starts only while the other buffer is quiet, because both buffers active together ran past
five minutes, so the two buffers meet only in turn on the shared commit and release registers. A job is
one tile and is given to a slice only when its previous job is done, so the job queue is not modelled.
The router queues one fill tile at a time and takes the next once it has sent every flit of the one
before, a ``BUF_CFG`` write keeps the size at 3 rows, and the drain credit depth is 1. A link drop in the
middle of a fill tile is not modelled, because the router drops the link only between tiles. A drain flit
leaves only while the link is up and the DMU holds a credit, so the drain flits that a drop loses or
withdraws are left to the bench. Pointers count modulo 6, which a size of 3 divides, so this model cannot
show the row wrap of finding 1. A run with pointers modulo 8 and the bank row taken as the pointer modulo
the size found no error within 90 seconds, so finding 1 rests on the arithmetic alone and on its bench
test. The tracker's base addresses are not modelled, since buffers never share rows.

4. Pipeline model
=================

4.1 Contents
------------

The model has the registers of rule 2 for two slices on one buffer, with every table entry the rule
names. Each slice has a packer and an unpacker, a commit register (cycle 0) and a release register. The
tracker has an input register for each (cycle 1), the ``wr`` and ``rd`` tables (cycle 2) and a
broadcast register for each slice (cycle 3), and the slice's copy takes the broadcast in cycle 4. All
commits and releases of both slices that reach the tables in one cycle are checked and applied in that
cycle, with a release checked against ``wr`` after its slice's commit. Each cycle chooses the pack
stream's valid, the unpack stream's ready, and for each slice whether its bank port is free for the
packer and for the unpacker, which stands for fill and drain traffic. A beat may enter a lane that is
emptied in the same cycle, so a packer can write a row every cycle.

4.2 What it leaves out
----------------------

The model has one buffer, because the tracker decodes buffer numbers one-hot into entries that share no
logic. Configuration writes are left to the message model. The pack commit and the fill commit share the
slice's commit register with the pack commit first, so the packer's commit never waits and the fill
commit is not modelled. The built tracker holds the write pointer and the used and free counts of each
buffer in place of the ``rd`` table and sums a release's new read pointer in cycle 2 from the old one and
the released rows, and the model's properties are stated on ``wr`` and ``rd``, which those counts
determine (``rd`` is ``wr`` less the used count).

5. Results
==========

The figures below come from ``make model`` on two threads.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 14 22

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - buffer_protocol
     - 9,990,864
     - 61,855,344
     - 235 s
     - no error
   * - tracker_pipeline
     - 8,472
     - 542,208
     - 11 s
     - no error

Each rejected rule was run once in a copy of its model, and each failed as listed below. The rejected
link rules and ``job_done`` rule of the message model were run on one thread on the present model, which
makes the count of states before the failure repeatable. The configuration rule was run on the model
before its link rule changed, and not again.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Model
     - Rule changed
     - Failure
   * - buffer_protocol
     - ``job_done`` as soon as the last commit or release leaves
     - configuration reaches a slice with its commit in flight, in 3,951 states
   * - buffer_protocol
     - Fill queue emptied at a link drop
     - a row of the next tile reaches a fill writer in the middle of a tile, in 10,007 states
   * - buffer_protocol
     - ``NOC_FILL_DEPTH`` credits at link-up with the fill queue kept
     - router credits, credits owed and queued flits exceed the depth after link-up, in 1,498 states
   * - buffer_protocol
     - Fill or job before the slices hold a new configuration
     - a fill row written before the configuration arrives
   * - tracker_pipeline
     - Slice copy advanced as the commit leaves the slice
     - copy ahead of the tracker in 6 states
   * - tracker_pipeline
     - Packer's free-space check from the ``wr`` copy
     - a row written while unread, in 46 states

6. Findings
===========

The models found that the rules of the first plan left cases 1 to 3 below open. Cases 4 and 5 are the
link drop's rule 5, which fails in the model when either part of it is changed (section 5). Every finding
has a bench case ("DMU Verification Test Plan", section 2.1).

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - No.
     - Case
     - Outcome
   * - 1
     - A buffer of 3 rows runs past pointer 1023
     - The pointer modulo the size repeats a row, so the row offset is counted on its own (rule 2)
   * - 2
     - ``BUF_CFG`` written just after the last ``job_done`` while a release is still in flight
     - The release reaches a reset buffer and sets the underflow flag, so ``job_done`` waits for the copy
       (rule 3)
   * - 3
     - A fill flit reaches a slice before that slice takes a new configuration
     - The slice writes a row of the old configuration, so fills and jobs wait for the ring's answer
       (rule 4)
   * - 4
     - The link drops after the router's last flit of a tile while the DMU's fill queue still holds
       flits of it
     - Emptying the queue loses flits that both sides counted, and the next tile's rows complete the
       interrupted tile, so the queue and the flit counts are kept (rule 5)
   * - 5
     - The link comes up while the kept queue still holds flits
     - ``NOC_FILL_DEPTH`` credits would let the router send into a full queue, so the DMU credits only
       its free entries (rule 5)
