===========================
DMU Interface Specification
===========================

1. Overview
===========

The DMU is seen from outside through two 1,024-bit streams to the math engine, a 256-bit NoC port in
each direction, a register ring, the scan ports and an IEEE 1149.1 TAP. Inside, each of the eight
``dmu_slice`` partitions is seen by the top through registered ports. This document gives every port,
protocol, register and test instruction, and the outcome wherever two requests meet on one address or
resource. Data layouts, formats and timing rules are those of the "DMU Specification", which is cited by
section.

2. Top Ports
============

Every port of ``dmu`` is listed below. Budgets are the time that the outside takes, counted from the
mean clock arrival at the block's registers, as input and output delays (maximum, with 0.0 ns minimum).
Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 7 6 10 14 43

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``clk_core``
     - 1
     - in
     - 
     - 
     - Core clock, 1.0 GHz (10 ns in shift and tap)
   * - ``clk_ring``
     - 1
     - in
     - 
     - 
     - Ring clock, 200 MHz
   * - ``tck``
     - 1
     - in
     - 
     - 
     - Test clock, 25 MHz
   * - ``rst_core_n``
     - 1
     - in
     - async
     - 
     - Core domain reset, active low, synchronized inside
   * - ``rst_ring_n``
     - 1
     - in
     - async
     - 
     - Ring domain reset, active low, synchronized inside
   * - ``trst_n``
     - 1
     - in
     - async
     - 
     - TAP reset, active low, acts without TCK
   * - ``unp_valid``
     - 1
     - out
     - clk_core
     - 0.35 ns
     - Unpack beat valid
   * - ``unp_ready``
     - 1
     - in
     - clk_core
     - 0.35 ns
     - Math engine takes the unpack beat
   * - ``unp_data``
     - 1024
     - out
     - clk_core
     - 0.35 ns
     - Unpack beat, lane ``s`` in bits ``128*s+127:128*s``
   * - ``unp_last``
     - 1
     - out
     - clk_core
     - 0.35 ns
     - Beat 15 of a tile
   * - ``pck_valid``
     - 1
     - in
     - clk_core
     - 0.35 ns
     - Pack beat valid
   * - ``pck_ready``
     - 1
     - out
     - clk_core
     - 0.35 ns
     - DMU takes the pack beat
   * - ``pck_data``
     - 1024
     - in
     - clk_core
     - 0.35 ns
     - Pack beat, lane ``s`` in bits ``128*s+127:128*s``
   * - ``pck_last``
     - 1
     - in
     - clk_core
     - 0.35 ns
     - Beat 15 of a tile
   * - ``noc_in_active``
     - 1
     - in
     - clk_core
     - 0.45 ns
     - Router side of the link is up
   * - ``noc_in_valid``
     - 1
     - in
     - clk_core
     - 0.45 ns
     - Fill flit valid
   * - ``noc_in_data``
     - 256
     - in
     - clk_core
     - 0.45 ns
     - Fill flit
   * - ``noc_in_hdr``
     - 16
     - in
     - clk_core
     - 0.45 ns
     - Fill flit header
   * - ``noc_in_credit``
     - 1
     - out
     - clk_core
     - 0.45 ns
     - One fill credit to the router
   * - ``noc_out_active``
     - 1
     - out
     - clk_core
     - 0.45 ns
     - DMU side of the link is up
   * - ``noc_out_valid``
     - 1
     - out
     - clk_core
     - 0.45 ns
     - Drain flit valid
   * - ``noc_out_data``
     - 256
     - out
     - clk_core
     - 0.45 ns
     - Drain flit
   * - ``noc_out_hdr``
     - 16
     - out
     - clk_core
     - 0.45 ns
     - Drain flit header
   * - ``noc_out_credit``
     - 1
     - in
     - clk_core
     - 0.45 ns
     - One drain credit from the router
   * - ``ring_in_valid``
     - 1
     - in
     - clk_ring
     - 2.5 ns
     - Ring slot holds a packet
   * - ``ring_in_data``
     - 64
     - in
     - clk_ring
     - 2.5 ns
     - Ring packet
   * - ``ring_out_valid``
     - 1
     - out
     - clk_ring
     - 2.5 ns
     - Ring slot holds a packet
   * - ``ring_out_data``
     - 64
     - out
     - clk_ring
     - 2.5 ns
     - Ring packet
   * - ``scan_en``
     - 1
     - in
     - clk_core
     - 4 ns, 40%
     - Scan shift enable
   * - ``scan_in``
     - 32
     - in
     - clk_core
     - 4 ns, 40%
     - Scan chain inputs
   * - ``scan_out``
     - 32
     - out
     - clk_core
     - 4 ns, 40%
     - Scan chain outputs
   * - ``tms``
     - 1
     - in
     - tck
     - 16 ns
     - TAP mode select
   * - ``tdi``
     - 1
     - in
     - tck
     - 16 ns
     - TAP data in
   * - ``tdo``
     - 1
     - out
     - tck
     - 16 ns
     - TAP data out, changes on the falling edge of TCK

The scan ports keep 4 ns in the ``shift`` and ``tap`` modes and 40% of the period in ``func`` and
``bist``.

3. Slice Ports
==============

Every port of ``dmu_slice`` is driven by a register and captured by a register on the other side. Every
port except ``clk_core`` has an input or output delay of 0.5 ns (maximum) and 0.0 ns (minimum) from the
mean clock arrival at the slice's registers, half the cycle, as derived in the "DMU Specification",
section 15. ``slice_id`` is tied to the slice number in the top and registered at the slice's input.

.. list-table::
   :header-rows: 1
   :widths: 22 7 6 65

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk_core``
     - 1
     - in
     - Core clock
   * - ``rst_n``
     - 1
     - in
     - Synchronous reset, active low, from the top's reset copy
   * - ``slice_id``
     - 3
     - in
     - Slice number, constant
   * - ``scan_en``, ``scan_mode``
     - 1, 1
     - in
     - Scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - 4, 4
     - in, out
     - The slice's four scan chains; ``scan_out`` is 0 until scan insertion
   * - ``bist_start``
     - 1
     - in
     - BIST runs while high; a rise starts it from the beginning
   * - ``bist_done``
     - 1
     - out
     - All four macros tested
   * - ``bist_fail``
     - 4
     - out
     - Fail per macro: 0 bank0, 1 bank1, 2 stage0, 3 stage1
   * - ``job_valid``, ``job_kind``, ``job_desc``
     - 1, 2, 32
     - in
     - Job broadcast: kind 0 unpack, 1 pack, 2 drain, and its descriptor
   * - ``job_done``
     - 3
     - out
     - One-cycle pulse per kind (0 unpack, 1 pack, 2 drain) in the cycle in which the job's last commit or
       release leaves on ``trk_commit_*`` or ``trk_release_*``
   * - ``cfg_valid``, ``cfg_buf``, ``cfg_base``, ``cfg_size``
     - 1, 5, 9, 10
     - in
     - Buffer configuration broadcast; clears the slice's pointer copies and heads of the buffer
   * - ``trk_commit_valid``, ``_buf``, ``_rows``
     - 1, 5, 5
     - out
     - Rows committed to a buffer (pack or fill), rule 2 cycle 0
   * - ``trk_release_valid``, ``_buf``, ``_rows``
     - 1, 5, 5
     - out
     - Rows released from a buffer (unpack or drain)
   * - ``trk_wr_valid``, ``_buf``, ``_ptr``
     - 1, 5, 10
     - in
     - New write pointer of this slice for a buffer
   * - ``trk_rd_valid``, ``_buf``, ``_ptr``
     - 1, 5, 10
     - in
     - New read pointer of this slice for a buffer
   * - ``unp_lane_valid``, ``_data``, ``_last``
     - 1, 128, 1
     - out
     - Unpack lane push, one beat a cycle while credits last
   * - ``unp_lane_credit``
     - 1
     - in
     - One unpack lane credit returned
   * - ``pck_lane_valid``, ``_data``, ``_last``
     - 1, 128, 1
     - in
     - Pack lane push
   * - ``pck_lane_credit``
     - 1
     - out
     - One pack lane credit returned
   * - ``xbar_tx_valid``, ``_dest``, ``_data``
     - 1, 3, 64
     - out
     - Crossbar push to slice ``dest``
   * - ``xbar_tx_credit``
     - 1
     - in
     - One crossbar credit returned
   * - ``xbar_rx_valid``, ``_data``
     - 1, 64
     - in
     - Crossbar item for this slice
   * - ``xbar_rx_credit``
     - 1
     - out
     - One crossbar receive entry freed
   * - ``fill_valid``, ``_buf``, ``_last``, ``_data``
     - 1, 5, 1, 128
     - in
     - Fill row for a buffer; ``last`` marks the slice's last row of the tile
   * - ``fill_credit``
     - 1
     - out
     - One fill credit returned
   * - ``drain_valid``, ``_data``, ``_last``
     - 1, 128, 1
     - out
     - Drain row; ``last`` marks the slice's last row of the tile
   * - ``drain_credit``
     - 1
     - in
     - One drain credit returned
   * - ``slice_error``
     - 4
     - out
     - Sticky error flags of the slice, cleared by reset

Credits at reset are ``UNP_CREDITS`` (4), ``PCK_CREDITS`` (8), ``XBAR_CREDITS`` (10), ``FILL_CREDITS`` (4)
and ``DRAIN_CREDITS`` (2). The receiving FIFO of each channel has that many entries: unpack in the top,
pack in the slice, crossbar in the destination slice, fill in the slice and drain in the top.

4. Stream Protocol
==================

4.1 Handshake
-------------

Both streams use valid and ready. A beat is transferred at a rising edge of ``clk_core`` at which valid
and ready are both high. On the unpack stream ``unp_valid``, ``unp_data`` and ``unp_last`` come from
registers, and once ``unp_valid`` is high it stays high with the same data until the beat is taken. On the
pack stream ``pck_ready`` comes from a register and may fall without a transfer, and ``pck_valid`` may
fall without a transfer too. Only an edge at which ``pck_valid`` and ``pck_ready`` are both high takes a
beat, and ``pck_data`` and ``pck_last`` are ignored at every other edge. The math engine may hold
``pck_valid`` low for any number of cycles between beats.

4.2 Beats and lanes
-------------------

A tile is 16 beats, and ``unp_last`` and ``pck_last`` mark beat 15. Lane ``s`` of both streams belongs to
slice ``s``, and element ``e`` of a lane is bits ``16*e+15:16*e``. The map from beat, lane and element to
tile row and column is given in the "DMU Specification", section 3.2. For transpose jobs the unpack stream
carries the face-transposed tile (every face transposed in place) or the transposed 32x32 tile in the same
map.

The unpack stream sends a beat only when all eight lanes have one, so its lanes are always aligned. The
pack stream takes a beat only when all eight slices hold a pack credit. A ``pck_last`` that disagrees with
the beat count (1 on a beat other than 15, or 0 on beat 15) sets ``ERROR.PACK_LAST`` and the count
restarts after a beat with ``pck_last`` high. The slices frame each tile by their own count of 16 beats,
so the same beat sets ``LANE_LAST`` in every slice when the slice's pack job takes it, and ``ERROR``
then reads 0x00FF0208 if no other flag is set. ``LANE_LAST`` stays set until a core reset (section 7.4).

4.3 Throughput and latency
--------------------------

With ``unp_ready`` and ``pck_valid`` held high the streams move one tile in 16 cycles each, one tile in 32
cycles on the unpack stream during a full transpose, and one tile in 20 cycles while NoC fill runs at full
rate. The latencies from a slice's lane to ``unp_data`` and the bounds that the bench checks are given
in the "DMU Specification", section 5.5.

4.4 Slice channels
------------------

Inside the block, every data channel across the slice boundary is a credit-based push. The sender may
send one item a cycle while it holds a credit and decrements its count on each item. The receiver returns
one credit pulse for each entry it frees. The top pops its unpack lane FIFOs from their counts of the
cycle before and returns each lane's credit in the cycle of the pop, so a beat that reaches an empty lane
FIFO is popped in its second cycle there. A slice captures each returned
credit in a register and may spend it in the next cycle. The top captures each returned pack and fill
credit in a register before its counters. The loops that result are given in the "DMU Specification",
section 5.3. A slice changes its crossbar destination only with all its crossbar credits back. The
crossbar captures each returned credit together with the source that last sent to that destination, and
passes it to that source through a second register. Two sources that send to one destination in the same
cycle break that rule: the lower-numbered source is passed and ``ERROR.XBAR_CONFLICT`` is set.

5. NoC Protocol
===============

5.1 Link
--------

``noc_out_active`` is the DMU's side of the link. It comes from a register, is low in reset and rises at
edge 3 of the release of ``rst_core_n`` ("DMU Specification", section 9.1). ``noc_in_active`` is the
router's side. The link is up in a cycle in which both are high, and a flit or a credit counts only at an
edge at which the link is up.

When the link comes up, the DMU returns a fill credit on ``noc_in_credit`` for each free entry of its fill
input queue of ``NOC_FILL_DEPTH`` (8) entries, one a cycle, starting in the cycle after the first cycle of
the link, and one more for each entry as it frees. The queue is empty after a core reset, so the first
link-up returns all 8. The router starts with no fill credits. The DMU starts with no drain credits, and
the router grants its own buffer depth (at most 63) on ``noc_out_credit``, one a cycle. When the link
goes down, both sides drop every credit they hold. The DMU keeps the flits in its fill input queue and
its flit count, and the queue goes on passing flits to the slices while the link is down.

A drop may last a single cycle, that is one edge at which the link is down, and has the same effect as a
longer one. After a drop no drain flit leaves until the router has granted a credit after the link came
up.

5.2 Fill
--------

The router sends a flit by raising ``noc_in_valid`` while it holds a fill credit. The header fields are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits of ``noc_in_hdr``
     - Field
     - Meaning
   * - 4:0
     - buffer
     - Buffer number, below ``NUM_BUFFERS``
   * - 6:5
     - format
     - 0 BF16, 1 E4M3, 2 E5M2, 3 BFP8; sets R
   * - 7
     - last
     - Last flit of the tile
   * - 15:8
     - tag
     - Source tag, ignored

Flit ``k`` of a tile carries tile row ``k/4`` of slices ``k%4`` (bits 127:0) and ``k%4+4`` (bits 255:128),
as in the "DMU Specification", section 3.5. A tile is ``4R`` flits, every flit of a tile carries the same
format, and tiles are not interleaved. A tile whose format changes between its flits is not supported. The
data is the stored row, so the layout plays no part. The DMU counts flits. A last bit that disagrees with
the count sets ``ERROR.FILL_LAST``, and the count restarts at flit 0 after a flit whose last bit is high
or whose count ends the tile, whichever comes first.

A flit whose buffer field is ``NUM_BUFFERS`` or more is still counted, and its two rows are dropped by
their slices, wherever they fall in the tile. Each of the two slices returns the row's fill credit as
for a written row and sets its ``FILL_ROW`` flag. The slice counts the dropped row in its tile and
leaves its place unwritten, so that place keeps what the buffer held there before, and the rows after it
land in their own places. The tile's outcome in each slice is as follows.

* When at least one of the slice's rows of the tile names a known buffer, the tile is committed to that
  buffer with all its R rows after the slice's last row of the tile, whether or not that row was
  dropped. The pointers of every slice therefore stay in step, and only the dropped places hold stale
  data.
* When every row of the tile in that slice was dropped, nothing is committed and the pointers do not
  move.

A dropped place is claimed like a written row, so the rows behind it can wait up to two cycles longer
for each dropped place.

5.3 Drain
---------

A drain job names the buffer, the format, the tile count and a tag. The DMU sends flit ``k`` of a tile
from slices ``k%4`` and ``k%4+4`` in the fill order, with ``noc_out_hdr`` = {tag[7:0], last, format,
buffer} in the fields of the fill header. A flit is sent only while the link is up and the DMU holds a
drain credit, and ``noc_out_valid`` is high for exactly the one cycle of each flit. The DMU decides each
flit on the link state of two cycles before and withdraws a decided flit at any edge at which the link is
down. A flit can therefore be presented in the first cycle of a drop, but never at an edge after a drop
before the router has granted a credit since the link came up. A slice's last-row marking that disagrees
with the DMU's count sets ``ERROR.DRAIN_LAST``. The flits leave in groups of four, one row of every
slice, and a group starts only when all eight slices hold their rows. Flit ``p`` of a group (pair ``p``)
leaves on ``noc_out_data`` ``p + 3`` edges after the edge at which the group's load is registered, link
and credits allowing. The load is registered at the earliest at the edge at which the last of the eight
rows is written into its drain FIFO in the top. A drain sends at most 8 flits in 9 cycles, because each
slice's 2 drain credits cover 2 rows in 9 cycles ("DMU Specification", section 5.3).

5.4 A link drop in mid-traffic
------------------------------

A fill flit that the router presents at an edge at which the link is down is not transferred, and the
router keeps it. Flits already in the DMU's fill queue when the link drops stay there and go on to the
slices. A drain flit whose valid cycle ends at an edge at which the link is down is lost. The DMU also
withdraws at that edge the flits that it had decided but not yet presented, at most two, so a drop loses
at most three consecutive drain flits. The drain goes on with the next flit of the tile once the link is
up and the router has granted a credit.

A link drop between fill tiles therefore loses nothing that both sides counted. A drop in the middle of a
fill tile also keeps the flits counted so far, and the DMU takes the next flits that the router sends as
the rest of that tile. The DMU does not support a resend of a tile after a drop in its middle, because
the resent flits would complete the interrupted tile and the buffer's data would not be valid until the
core is reset. The router must drop its link only between tiles.

6. Ring Protocol
================

6.1 Packets
-----------

The ring is slotted and has no back-pressure. Each ring cycle a slot passes through every node, and the
node's output is registered, so a packet takes 2 ring cycles through the DMU's node. ``ring_*_valid``
marks a slot that holds a packet. The packet fields are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Meaning
   * - 63:57
     - hop
     - Nodes still to pass; 0 means this node
   * - 56:55
     - kind
     - 0 read, 1 write, 2 response
   * - 54:52
     - status
     - Response status, 0 in requests
   * - 51:44
     - tag
     - Requester's tag, copied into the response
   * - 43:32
     - address
     - Byte address of the register
   * - 31:0
     - data
     - Write data, or read data in a response

6.2 Hop rule and responses
--------------------------

A request with hop 0 is for this node and is consumed. A request with hop greater than 0 leaves with its
hop decremented. Responses, and packets of kind 3, pass unchanged. A response has hop 0, kind 2, the
request's tag and address, a status and data. The data of an ``OK`` or ``FULL`` response is the read value
for a read and the written value for a write. A response with status ``CORE_RESET``, ``BUSY`` or
``BAD_ADDR`` carries the request's data field unchanged.

A request for a ring-domain register (ID, STATUS, SCRATCH), a bad address, a busy node or a core in reset
is answered in the request's own slot, so a request that arrives in ring cycle ``k`` is answered on
``ring_out`` in cycle ``k+2``. A request for a core-domain register starts an access through the request
and acknowledge handshake into the core domain, leaves its slot empty, and is answered in the first empty
slot after the access completes. The node holds one core access at a time. It is busy from the access's
start until its response has left and the handshake's acknowledge has fallen in the ring domain. A
core-register request whose slot comes up to two slots after the response's can therefore be answered
``BUSY`` at ring clocks up to 300 MHz, the specified 200 MHz included, and up to three slots after it at
any ring clock up to about 600 MHz, the limit given in the "DMU Integration Notes", section 6. After a
ring reset the node is also busy until an acknowledge left over from an access cut short has fallen.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Status
     - Meaning
   * - 0
     - OK
     - Access done
   * - 1
     - CORE_RESET
     - The core is in reset, and the access was not made
   * - 2
     - BUSY
     - A core access is pending, and the new core-register request was not made
   * - 3
     - BAD_ADDR
     - No register at this address, and nothing was changed
   * - 4
     - FULL
     - The job queue of that kind is full, and the job was dropped

While the ring is in reset ``ring_out_valid`` is 0 and arriving packets are lost.

7. Registers
============

7.1 Register map
----------------

Registers are 32 bits at byte addresses. An address that is not listed, or not a multiple of 4, answers
``BAD_ADDR``. A write to a read-only register and a read of a write-only register answer ``OK`` and change
nothing, and such a read returns 0. Ring-domain registers work while the core is in reset.

.. list-table::
   :header-rows: 1
   :widths: 15 22 10 10 15 28

   * - Address
     - Register
     - Domain
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - ring
     - RO
     - 0x444D5501
     - Block identifier
   * - 0x004
     - STATUS
     - ring
     - RO
     - 0x00000001 in core reset
     - Section 7.2
   * - 0x008
     - SCRATCH
     - ring
     - RW
     - 0
     - Free for software
   * - 0x010
     - UNPACK_JOB
     - core
     - WO
     - 
     - Unpack job descriptor
   * - 0x014
     - PACK_JOB
     - core
     - WO
     - 
     - Pack job descriptor
   * - 0x018
     - DRAIN_JOB
     - core
     - WO
     - 
     - Drain job descriptor
   * - 0x01C
     - JOB_STATUS
     - core
     - RO
     - 0
     - Section 7.3
   * - 0x020
     - ERROR
     - core
     - RW1C
     - 0
     - Section 7.4
   * - 0x100 + 4b
     - BUF_CFG[b]
     - core
     - RW
     - 0
     - [8:0] base, [25:16] size (at most 512)
   * - 0x400 + 32b + 4s
     - BUF_PTR[b][s]
     - core
     - RO
     - 0
     - [9:0] wr, [25:16] rd of buffer ``b``, slice ``s``, section 7.5

``b`` runs from 0 to ``NUM_BUFFERS``-1 (``NUM_BUFFERS`` is 12), and addresses of higher buffers answer
``BAD_ADDR``. A BUF_CFG write resets ``wr`` and ``rd`` of the buffer in every slice to 0 and broadcasts
the new base and size to every slice, and the ring answers it after every slice holds them. When it may be
written, and what may start after its answer, is given in the "DMU Specification", section 7.3. A BUF_CFG
write with a size above 512 is not applied, sets ``ERROR.BAD_CFG`` and answers ``OK``. A base and size
whose sum exceeds 512 wrap modulo 512.

7.2 STATUS
----------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bit
     - Field
     - Meaning
   * - 0
     - CORE_RESET
     - The core domain is in reset, seen through a synchronizer
   * - 1
     - LINK_UP
     - The NoC link is up, seen through a synchronizer
   * - 31:2
     - 
     - 0

7.3 JOB_STATUS
--------------

A job counts as held by a slice from the cycle after the ring node issues its broadcast until two cycles
after the slice's ``job_done`` pulse for it. A kind is full when any slice holds 4 jobs of it.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - UNPACK
     - Most unpack jobs held by any slice, 0 to 4
   * - 6:4
     - PACK
     - Most pack jobs held by any slice, 0 to 4
   * - 10:8
     - DRAIN
     - Most drain jobs held by any slice, 0 to 4
   * - 23:16
     - BUSY
     - Bit ``s``: slice ``s`` holds a job of any kind
   * - other
     - 
     - 0

7.4 ERROR
---------

Each flag is set by its event and cleared by writing 1 to it. A flag whose event comes in the cycle of its
clearing write stays set.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Flag
     - Event
   * - 0
     - OVERFLOW
     - A commit exceeded the buffer's free rows, or named a buffer of ``NUM_BUFFERS`` or more; not applied
   * - 1
     - UNDERFLOW
     - A release exceeded the buffer's used rows, or named a buffer of ``NUM_BUFFERS`` or more; not applied
   * - 2
     - BAD_DESC
     - A job with buffer ``NUM_BUFFERS`` or more, or transpose 3, was written and dropped
   * - 3
     - PACK_LAST
     - ``pck_last`` disagreed with the beat count
   * - 4
     - FILL_LAST
     - A fill header's last bit disagreed with the flit count
   * - 5
     - DRAIN_LAST
     - A slice's last drain row disagreed with the drain flit count
   * - 6
     - XBAR_CONFLICT
     - Two slices sent to one crossbar destination in one cycle
   * - 7
     - BAD_CFG
     - A BUF_CFG write with a size above 512 was dropped
   * - 11:8
     - SLICE
     - OR over the slices of ``slice_error[3:0]``
   * - 23:16
     - SLICE_ANY
     - Bit ``s``: slice ``s`` reports any error

The four slice flags are sticky in each slice until its reset, and each is raised by the events below.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Flag
     - Event in the slice
   * - 0
     - JOB_DROP
     - A broadcast job was dropped, because it named a buffer of ``NUM_BUFFERS`` or more, kind 3, or
       transpose 3 on an unpack job, or because the slice's queue of that kind was full. No job written
       over the ring sets it, because the ring node drops a bad descriptor and refuses a job of a full
       kind before the broadcast (section 8)
   * - 1
     - LANE_LAST
     - ``pck_lane_last`` disagreed with the slice's beat count
   * - 2
     - FILL_ROW
     - A fill row named a buffer of ``NUM_BUFFERS`` or more and was dropped (section 5.2), or named
       another buffer than the rows before it in its tile, or a tile ran past 16 rows without
       ``fill_last``, in which case 16 rows were committed
   * - 3
     - CREDIT
     - The pack lane, fill or crossbar receive FIFO, or the unpack beat FIFO, took an item while full,
       which means a credit was broken

7.5 BUF_CFG and BUF_PTR
-----------------------

The buffer registers have the fields below. Bits not listed read 0 and are ignored on a write.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Register
     - Bits
     - Field
     - Meaning
   * - BUF_CFG[b]
     - 8:0
     - BASE
     - First row of the buffer in every slice
   * - BUF_CFG[b]
     - 25:16
     - SIZE
     - Rows in the buffer, 0 to 512
   * - BUF_PTR[b][s]
     - 9:0
     - WR
     - Write pointer of slice ``s``, rows committed modulo 1024
   * - BUF_PTR[b][s]
     - 25:16
     - RD
     - Read pointer of slice ``s``, rows released modulo 1024

A read of BUF_PTR gives the tracker's values as they stood before the cycle in which the read is served,
and the tracker's values lead the slice's own copies by the broadcast's two cycles. The read waits in the
section of that slice for a cycle in which the slice presents no release. It takes at least 5 core cycles
in the tracker for slices 4 to 7 and 6 for slices 0 to 3, whose answers pass the south section of their
column, and longer while the slice releases rows in every cycle.

8. Job Descriptors
==================

A job descriptor is 32 bits, in the same form for the three job registers.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - buffer
     - Buffer number, below ``NUM_BUFFERS``
   * - 6:5
     - format
     - 0 BF16, 1 E4M3, 2 E5M2, 3 BFP8
   * - 7
     - layout
     - 0 face, 1 row-major (unpack and pack)
   * - 9:8
     - transpose
     - Unpack: 0 none, 1 face, 2 full. 3 is a bad descriptor for every kind
   * - 15:10
     - 
     - 0
   * - 23:16
     - tiles
     - Tiles minus one, 1 to 256 tiles
   * - 31:24
     - tag
     - Drain only: copied to ``noc_out_hdr[15:8]``

Pack and drain ignore the transpose values 0 to 2, and unpack and pack ignore the tag. A bad descriptor answers
``OK``, is dropped and sets ``ERROR.BAD_DESC``. A job written while its kind is full answers ``FULL`` and is
dropped.

9. TAP
======

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads 0001, and
Test-Logic-Reset or ``trst_n`` loads IDCODE. Codes that are not listed select BYPASS.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - Instruction
     - Code
     - DR length
     - Data register
   * - IDCODE
     - 0001
     - 32
     - Captures 0x1D3A0001
   * - SCAN_MODE
     - 0010
     - 1
     - Captures ``scan_mode``; Update-DR loads it
   * - BIST_START
     - 0011
     - 1
     - Captures ``bist_en``; Update-DR with 1 sets ``bist_en`` and starts BIST, with 0 clears it
   * - BIST_STATUS
     - 0100
     - 64
     - Captures {fail[31:0], done[31:0]}
   * - BYPASS
     - 1111
     - 1
     - Captures 0

Data registers shift LSB first, so the first bit out of ``tdo`` from BIST_STATUS is done[0] and bit 32 is
fail[0]. Bit ``m`` stands for macro ``m = 4s + k`` of slice ``s``, with ``k`` = 0 for bank0, 1 for bank1, 2
for stage0 and 3 for stage1. The done bits of one slice's four macros rise together when the slice
finishes. Updating BIST_START with 1 while ``bist_en`` is already 1 does not restart BIST. ``tdo`` changes on
the falling edge of TCK and is 0 while ``trst_n`` is low. ``scan_mode`` and ``bist_en`` clear on ``trst_n``
and in Test-Logic-Reset.

10. Requests That Meet
======================

Every case in which two requests can meet on one address or resource is listed below with its outcome.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Pack write and fill write on one bank in one cycle
     - One waits a cycle, by the sharing rule of the "DMU Specification", section 5.2. The order is free
       as seen at the ports, and a fill row is written within 6 cycles of reaching the slice.
   * - Pack and fill writing one buffer in one slice
     - Not a supported use: a buffer has one writer at a time. If both write, each claims its rows from
       the slice's write head of the buffer. In a cycle in which both would claim, the pack claims and
       the fill waits. After either claims, the other checks its space again from the moved head before
       it claims, so no row is written twice and the pointers stay consistent. Commits count rows, not
       places, so a tile may be shown as written before its rows are, and the buffer's data is undefined
       until it is configured again.
   * - Unpack and drain reading one buffer in one slice
     - Not a supported use: a buffer has one reader at a time. If both read, each claims whole tiles from
       the slice's read head. In a cycle in which both would claim, the unpack claims and the drain waits,
       and after either claims the other checks its space again from the moved head, so every tile is read
       once, but a release may free a tile that the other reader is still reading.
   * - Commit and release of one buffer in one cycle
     - Both are checked and applied in that cycle. The commit is checked against the pointers before the
       cycle, the release against the write pointer after the commit. A failing one is dropped and flagged
       alone.
   * - BUF_PTR read and a commit of that buffer in that slice's section in one cycle
     - The read is served in a cycle in which the slice presents no release, and returns WR and RD
       from before that cycle's commit, so WR does not yet count its rows. A later read shows the
       commit.
   * - Commits of the pack engine and the fill writer in one cycle
     - Pack goes first on ``trk_commit``, and the fill commit follows a cycle later.
   * - BUF_CFG write while a buffer is in use
     - Not a supported use ("DMU Specification", section 7.3, rule 1). If it is written, base and size
       change and all pointers of the buffer go to 0 in every slice. A commit or release of
       that buffer that leaves its slice in cycle 1 of the write ("DMU Specification", section 6.4) is
       dropped without a flag, earlier ones are applied before the clear, and later ones are checked
       against the new state. Jobs on the buffer continue from the cleared heads, and its data is
       abandoned. A tile that a job claimed before the write commits or releases after it against the new
       state, so it may set ``OVERFLOW`` or ``UNDERFLOW``, and an unpack job may then wait for a tile that
       was committed before the write. The next claim on that side of the buffer starts after the rows
       that such a commit or release counts, so a later job on the buffer writes and reads the same rows.
   * - BUF_CFG write after a job on the buffer has finished
     - Written after a ``JOB_STATUS`` read that shows the job finished, the configuration reaches the
       tracker after the job's last commit or release and the slices after their copies show it, so no
       flag is set and the next jobs on the buffer start from the new base. Written on the evidence of the
       streams alone it can overtake a pack tile's commit ("DMU Specification", section 7.3).
   * - NoC fill to a buffer and a BUF_CFG write to it
     - A fill whose first flit enters after the ring's answer to the write lands at the new base in every
       slice. A fill that meets the write is not a supported use, and its rows may land at the old base.
   * - Ring access to a core register while the core is in reset
     - ``CORE_RESET`` at once, if no access is pending. Ring-domain registers answer normally.
   * - A second ring request while a core access is pending
     - A core-register request answers ``BUSY``, and a ring-register request is served.
   * - Credit return across a core reset, slice channels
     - Both sides of every slice channel reset on the same edge, so a credit in flight is dropped and both
       restart from the reset counts.
   * - Credit return across a reset of either NoC side
     - The link goes down, both sides drop all credits, and a credit pulse counts only while the link is
       up. Credits start again at link-up (section 5.1).
   * - A job written to a full queue
     - ``FULL``. The job is dropped and the queued ones are kept.
   * - BIST started while jobs run
     - BIST takes the macros at once. Queued jobs stay queued and no tile starts, jobs and fill make no
       bank or staging access, and their credits stop. The unpack stream still sends the beats that were
       read from the macros before BIST took them, each with its tile's data, at most 17 beats, or 22
       during a full transpose. The pack stream may still take the beats of a tile already started, until
       the slices' pack row stores are full ("DMU Specification", section 5.1), and their rows are written
       once BIST lets the banks go. Then the streams and the NoC wait. After ``bist_en`` falls
       the jobs go on, over macros that BIST has left at 0, with pointers unchanged.
   * - BIST_START update while the core is in reset
     - ``bist_en`` is set, and BIST starts when the core leaves reset.
