=================
DMU Specification
=================

1. Design
=========

The DMU is the data-movement unit of a compute tile of an AI accelerator, built in ASAP7 for 1.0 GHz at
the slow corner. It moves 32x32 tiles of BF16 elements between the tile's circular-buffer SRAM and the
math engine, fills and drains the same buffers over the NoC, and carries its own production test. The
chip holds 120 such tiles.

Data moves in both directions at once. On the unpack side each slice reads its banks, decodes the stored
format to BF16 and sends 8 elements a cycle, and the eight slices together form the 1,024-bit unpack
stream. On the pack side the 1,024-bit pack stream is split into eight 128-bit lanes, and each slice
encodes its lane and writes it to its own banks. The NoC port fills and drains the same banks at 256 bits
a cycle. A credit and pointer tracker at the top keeps the state of every circular buffer.

The block is built as two levels. The partition ``dmu_slice`` is hardened once and placed eight times.
The top ``dmu`` holds the slices and the shared logic, which is placed in channels between them. Every
unit and every macro is at full size from the first synthesis.

The main targets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Value
     - Measured by
   * - Unpack and pack at once
     - one tile in 16 cycles
     - ``FIGURE tile_cycles``
   * - Unpack with cross-slice transpose
     - one tile in 32 cycles
     - ``FIGURE xpose_tile_cycles``
   * - Unpack and pack while NoC fill runs
     - one tile in 20 cycles
     - ``FIGURE fill_tile_cycles``
   * - Core clock
     - 1.0 GHz at SS, 0.63 V, 100 C
     - sign-off timing
   * - Size
     - 224,000 instances, 32 macros
     - synthesis, placement
   * - Static IR drop
     - 3% a rail at 1.25 times peak
     - sign-off drop, both levels added

2. Units
========

Instance names are fixed, because the floorplan scripts and the constraints find objects by them. SRAMs,
clock gates, clock muxes and synchronizers are instantiated only through their wrappers
(``dmu_sram_sp``, ``dmu_sram_2p``, ``dmu_clock_gate``, ``dmu_clock_mux``, ``dmu_sync``).

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Level
     - Instance
     - Function
   * - dmu_slice
     - u_bank0, u_bank1
     - 256x128 single-port bank wrapper with BIST collar on the inputs
   * - dmu_slice
     - u_bank_arb
     - Bank arbitration, bank select and the read data register
   * - dmu_slice
     - u_unpack
     - Address generation for both layouts, decode of BF16, E4M3, E5M2 and BFP8
   * - dmu_slice
     - u_stage0, u_stage1
     - 64x64 1R1W staging macro wrappers
   * - dmu_slice
     - u_xpose
     - Face transpose over the staging macros, crossbar send and receive
   * - dmu_slice
     - u_pack
     - Shared exponent, rounding, saturation, encode and write-back
   * - dmu_slice
     - u_slice_ctl
     - Job queues, pointer and configuration copies, lane credits, fill writer, drain engine
   * - dmu_slice
     - u_mbist
     - March C- engine for the slice's four macros
   * - dmu
     - u_slice_0 to u_slice_7
     - Slice partitions
   * - dmu
     - u_stream
     - Unpack lane FIFOs, skid and output registers, pack port registers and lane credits
   * - dmu
     - u_xbar
     - 8x8 crossbar, 64 bits a port, registered in and out
   * - dmu
     - u_tracker
     - Credit and pointer tracker for ``NUM_BUFFERS`` buffers: base and size, configuration broadcast,
       register read-back and error collection
   * - dmu
     - u_tracker.u_section_0 to u_section_7
     - Pointer section of slice ``s`` (``dmu_tracker_section``): write pointer, used count and free count
       of every buffer, the check and update, input and broadcast registers
   * - dmu
     - u_noc
     - NoC fill queue, flit split, fill row and column registers, drain flit assembly, link handshake
   * - dmu
     - u_noc.u_drain_0 to u_drain_7
     - Drain FIFO of slice ``s`` (``dmu_noc_drain``) and its stage of the row's drain chain
   * - dmu
     - u_ring
     - Register-ring node, ring registers, crossing into the core domain, core registers
   * - dmu
     - u_test
     - IEEE 1149.1 TAP, test-mode register, BIST sequencer, ring test clock mux
   * - dmu
     - u_rst_core, u_rst_ring
     - Reset synchronizers with the scan bypass

3. Data Layout
==============

3.1 Faces, quadrants and slices
-------------------------------

A tile is 32x32 elements. Face ``f`` (0 to 3) covers tile rows ``16*(f/2)`` to ``16*(f/2)+15`` and
columns ``16*(f%2)`` to ``16*(f%2)+15``. A face is split into four 8x8 quadrants: Q00 (face rows 0 to 7,
columns 0 to 7), Q01 (rows 0 to 7, columns 8 to 15), Q10 (rows 8 to 15, columns 0 to 7) and Q11 (rows 8
to 15, columns 8 to 15).

Slice ``s`` holds face ``s % 4``. Slices 0 to 3 hold the diagonal quadrants, with A = Q00 and B = Q11.
Slices 4 to 7 hold the off-diagonal quadrants, with A = Q01 and B = Q10. A slice's share of a tile is the
8x16 block [A | B], with A in block columns 0 to 7 and B in columns 8 to 15. A face transpose therefore
maps the data of each slice onto itself, and the slices ``f`` and ``f+4`` of a face stand in the same
floorplan column.

3.2 Stream order
----------------

Both streams use one order for every format. A tile is 16 beats. In beat ``k``, lane ``s`` (stream bits
``128*s+127:128*s``) carries 8 BF16 elements of slice ``s``: row ``k`` of quadrant A for ``k < 8`` and row
``k-8`` of quadrant B for ``k >= 8``. Element ``e`` of a lane (bits ``16*e+15:16*e``) is column ``e`` of
that quadrant row. ``unp_last`` and ``pck_last`` mark beat 15.

In tile coordinates, element ``e`` of lane ``s`` in beat ``k`` is

* tile row ``16*(f/2) + k`` with ``f = s % 4``,
* tile column ``16*(f%2) + e + 8*((k/8) XOR (s/4))``.

Beat ``k`` therefore carries tile row ``k`` on lanes 0, 1, 4 and 5 and tile row ``16+k`` on lanes 2, 3,
6 and 7.

3.3 Storage layouts
-------------------

A tile takes R consecutive rows of a buffer in each slice, counted from the tile's first row (tile row
``j`` is the row at pointer position ``start + j``). The job descriptor and the fill header name the
format, and the job descriptor the layout. Tile rows per format are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Format
     - Rows R
     - Content
   * - BF16
     - 16
     - one beat (128 bits) a row
   * - E4M3, E5M2
     - 8
     - two beats (64 bits each) a row
   * - BFP8
     - 9
     - 8 mantissa rows as for FP8, then one exponent row

The two layouts place the beats as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layout
     - BF16
     - 8-bit formats (bits 63:0, bits 127:64)
   * - Face (0)
     - tile row ``j`` holds beat ``j``
     - tile row ``j`` holds beats ``2j`` and ``2j+1``
   * - Row-major (1)
     - tile row ``2i`` holds beat ``i``, tile row ``2i+1`` holds beat ``i+8``
     - tile row ``i`` holds beats ``i`` and ``i+8``

In the row-major layout a tile row is one row of the slice's 8x16 block, or half of it for BF16.
Element ``i`` of an 8-bit half row is bits ``8i+7:8i`` of that half.

3.4 BFP8 groups and the exponent row
------------------------------------

A BFP8 group is the 16 elements of one mantissa row, so the group follows the layout: beats ``2j`` and
``2j+1`` in the face layout, beats ``i`` and ``i+8`` in the row-major layout. The packer therefore finds
every shared exponent inside its own slice, and for the row-major layout it holds beats 0 to 7 until
their partner beats arrive.

The exponent row holds the shared exponents of the tile's 8 groups, group ``j`` in bits ``8j+7:8j``, with
bits 127:64 zero. There is exactly one exponent row per tile in each slice, written after the 8 mantissa
rows, and the tile is committed only after it. The unpacker reads the exponent row first and the mantissa
rows after it. The tile's last beat takes the upper half of row 7 from that row's first read, and its
issue slot reads the exponent row of the next tile when that tile is BFP8 and starts at once. A BFP8 tile
that follows a BFP8 tile at once therefore takes 16 reads in 16 issue cycles, and any other BFP8 tile
reads its exponent row in an issue cycle of its own. Mantissa element ``i`` of a row is bits ``8i+7:8i``,
with the sign in bit 7 and a 7-bit magnitude.

3.5 NoC flits
-------------

A NoC flit is 256 bits and carries one tile row for each of two slices in the same floorplan column. Flit
``k`` of a tile (``k`` = 0 to ``4R-1``) carries tile row ``k/4`` of slice pair ``p = k % 4``: slice ``p``
takes bits 127:0 and slice ``p+4`` bits 255:128. The rotation gives every slice pair one row every four
cycles, so no pair sees a burst. A tile takes 64 flits in BF16, 32 in FP8 and 36 in BFP8. Drain flits
follow the same order and format. Tiles are not interleaved on the link.

3.6 Buffers and bank rows
-------------------------

Each slice has 512 rows (9-bit row address) in two banks. The bank is bit 0 of the row address and the
bank address is the row address shifted right by one, so consecutive rows alternate between the banks.
Buffer ``b`` has a base (9 bits) and a size (10 bits, at most 512), the same in every slice. Pointers count
rows modulo 1024.

Every agent that writes or reads a buffer (packer, fill writer, unpacker and drain engine) keeps the row
offset of its pointer beside the pointer, advances both together and wraps the offset to 0 at the size.
The row of a pointer is ``(base[b] + offset) mod 512``. This equals ``base[b] + (p mod size[b])`` only until
the pointer first wraps at 1024, and differs after that whenever the size does not divide 1024, so the
offset is never derived from the pointer. A size that is not a multiple of R is legal, and a tile then
wraps inside the buffer. A buffer must hold at least one tile, that is R rows (16, 8 or 9), or a job on
it waits for ever.

4. Number Formats
=================

Every format is converted to and from BF16. The reference model is the authority on every value, and
the rules below are the ones it implements. Round to nearest even (RNE) is used throughout.

.. list-table::
   :header-rows: 1
   :widths: 12 30 29 29

   * - Format
     - Fields
     - Decode to BF16
     - Encode from BF16
   * - BF16
     - 1, 8, 7, bias 127
     - Unchanged, NaN payload kept.
     - Unchanged, NaN payload kept.
   * - E4M3
     - 1, 4, 3, bias 7, no infinity, NaN S.1111.111, largest 448, subnormals
     - Exact. NaN gives ``0x7FC0`` with the sign.
     - RNE. Overflow and infinity give 448 with the sign, NaN gives S.1111.111, and BF16 subnormals give
       zero with the sign.
   * - E5M2
     - 1, 5, 2, bias 15, infinity S.11111.00, NaN S.11111.{01,10,11}, largest 57344
     - Exact. Infinity stays infinity, and NaN gives ``0x7FC0`` with the sign.
     - RNE. Overflow and infinity give 57344 with the sign, and NaN gives S.11111.11.
   * - BFP8
     - sign and 7-bit magnitude ``m``, shared 8-bit exponent ``E``
     - ``(-1)^s * m * 2^(E-133)``, exact, subnormal results included. ``m = 0`` gives zero with the sign.
       ``E = 255`` with ``m`` of 64 or more has no BF16 value and gives exponent field 255 with fraction
       ``2(m-64)`` and the sign, which is infinity for ``m = 64`` and NaN above. The packer never writes
       ``E = 255``, but NoC fill can.
     - See below.

The BFP8 encoder works on a group of 16 elements. Let ``e`` be an element's biased BF16 exponent, taken
as 254 when it is 255 and as 1 when it is 0, and ``M`` its 8-bit significand (the implicit bit included
for a normal number, the fraction alone when the exponent field is 0). The shared exponent ``E`` is the
largest ``e`` of the group. The magnitude is ``m = RNE(M * 2^(e-E-1))``, saturated to 127. Infinity and
NaN encode as 127 with the input's sign. A value that rounds up to 128 saturates to 127, which is the
edge case that the formats test covers with ties, saturation, NaN, infinity and subnormals.

5. Pipeline and Bank Access
===========================

5.1 Bank access budget
----------------------

At 128 bits a cycle a slice moves its share of a BF16 tile (16 rows) in 16 cycles, so full rate needs
every bank slot. Each bank does one access a cycle. A slice reads at most one row a cycle, because one
read data register sits behind the bank select, and writes at most two (one a bank). The budget per
slice is shown below for the three targets.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 22

   * - Case (BF16)
     - Cycles
     - Reads
     - Pack writes
     - Fill writes
     - Slots used of 2 x cycles
   * - Unpack and pack at once
     - 16
     - 16
     - 16
     - 0
     - 32 of 32
   * - Unpack and pack with NoC fill
     - 20
     - 16
     - 16
     - 5
     - 37 of 40
   * - Cross-slice transpose unpack with pack
     - 32
     - 16
     - 32
     - 0
     - 48 of 64

The fill arithmetic follows from the flit rotation. The NoC brings one flit a cycle, a BF16 tile takes 64
flits, so each slice receives 16 rows in 64 cycles, which is 5 rows in a 20-cycle window. In the transpose
case pack runs at its own full rate of one tile in 16 cycles, so it writes two tiles (32 rows) while one
transposed tile leaves.

The 32 of 32 case holds only while the read and the pack write go to different banks in every cycle. In
the face layout both streams alternate banks every row, so a single lost slot puts them in opposite
phase and they stay there. In the row-major BF16 layout each stream stays on one bank for 8 rows. Pack's
rows wait in its row store while the read holds their bank, so from the second tile on both streams take
exactly 16 cycles a tile, in whatever phase they start, with the read and the pack write on opposite
banks. The bench asserts this for row-major BF16 on one buffer and on two.

Beside a full transpose each bank has 32 slots in the 32 cycles of one transposed tile. Pack takes 16 of
them and the transpose's reads take 8, so 8 are spare on each bank. The spare slots serve only if neither
stream holds a bank while the other waits for it, and in the row-major layout both pack and a read stay
on one bank for 8 rows. Two rules keep both streams at their rates.

1. A full transpose paces its reads. Its 16 beat reads are needed only once in 32 cycles, so the
   unpacker issues them in pairs, at most two in any four cycles, and a read takes at most two of any
   four slots of its bank. A BFP8 exponent row is read outside this count, so a BFP8 tile's reads
   (section 3.4) also fit in 32 cycles. Unpaced, the 16 reads took 16 cycles, and a row-major read held one bank for
   8 cycles in a row.
2. Pack's rows leave in order for each bank, not in order overall. They wait in a store of
   ``QUEUE_DEPTH`` rows, and each bank's slot takes the oldest row of its own bank. A row refused on one
   bank therefore never holds back the rows of the other, and pack makes up a lost slot by writing on
   both banks in one cycle.

The store's depth is set by row-major BF16 unpack and pack at once. In the worst phase of the two
streams the read holds a bank for all 8 rows of a pack run, and a row is claimed from the cycle its beat is
taken until its write, 4 cycles when its bank is free, so 12 rows are claimed at most. A beat that claims
a row is taken only while at most ``QUEUE_DEPTH - 1`` rows are claimed, and a beat that only fills the beat
hold is taken whatever the count, so ``QUEUE_DEPTH`` is 12. With 10 rows pack measured 18.50 cycles
between tiles with row-major BF16 on two buffers and 16.50 with a row-major read beside face-layout pack
on one buffer, and with 11 rows 18 and 16.

The workload run measures unpack and pack at once in 130 cases: every pair of stored formats of the
reader and the writer (BF16, E4M3, E5M2, BFP8), in both layouts, on one buffer and on two, without and
with NoC fill at the link's rate into other buffers. It also measures each stream alone in every format
and layout, and the row-major BF16 case of twelve tiles from one bank. Every one of these cases without
fill takes one tile in 16 cycles (``FIGURE tile_cycles``), and the full transpose one tile in 32 cycles.
The behind_pack run queues a BF16 unpack ahead of pack on one buffer of 4 to 10 tiles, so that it
reads each tile as soon as pack commits it, and holds both streams to one tile in 16 cycles in both
layouts. A row-major reader that waits on each commit starts its tile 9 cycles after the tile's last
row is written, which puts its run of 8 rows on one bank in the opposite bank phase to the writer's
next run. The length of this loop matters. With a delay line in it (a probe of the bench, not
committed), every length from 12 to 24 cycles lost about 8 cycles before the streams settled, and a
loop of 10 or 11 cycles gave 17 cycles to every third tile.

Beside a full transpose, pack measures one tile in 16 cycles and the transpose one tile in 32 cycles in each of the four pairs of layouts (``FIGURE xpose_pack_tile_cycles`` and ``FIGURE
xpose_beside_pack_tile_cycles``, workload run, in Verilator in sign-off runs ``ck23`` and
``route7``, and in the four-state simulator). With NoC fill at the link's rate into a third buffer beside a
row-major full transpose, face-layout pack still takes one tile in 16 cycles, because the paced reads leave
pack its slots on both banks, and the workload run holds it to that. Before the two rules the same case measured 22.43
cycles between pack tiles with a row-major read and face-layout pack, 20.79 with a face-layout read and
row-major pack, 18.21 with both row-major and 16 with both in the face layout. With NoC fill at full
rate the BF16 streams measure as shown below, in cycles between tiles in Verilator. On one buffer the
unpack reads each tile soon after pack commits it, the case in which the fill costs most.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layout and buffers, with NoC fill
     - Unpack
     - Pack
   * - Face, two buffers
     - 17.17
     - 16.33
   * - Row-major, two buffers
     - 18.17
     - 16.83
   * - Face, one buffer of four tiles, 40 tiles
     - 18.17
     - 18.26
   * - Row-major, one buffer of four tiles, 40 tiles
     - 18.26
     - 18.30

``FIGURE fill_tile_cycles`` is the slowest case with fill over the whole workload, 19.25 (the unpack of
row-major BF16 read and written on one buffer), against the target of 20.

5.2 Bank arbitration
--------------------

``u_bank_arb`` grants each bank to one access a cycle. While BIST runs, ``u_mbist`` owns all four macros
and no functional request is granted. Outside BIST the unpack read is never refused at the bank, because
its pipeline has no stall once a read has issued. A read that reaches the bank while BIST holds the banks
waits there, with the read behind it, until BIST lets them go, and a staging read of the transpose unit
waits at its macros in the same way. The rules are these.

1. One read a cycle in the slice: the unpack read before the drain read, even when they name different
   banks.
2. On each bank the read goes first, then the pack write, then the fill write, except where rule 4 lets an
   urgent fill row go before the pack write.
3. The pack writer and the fill writer each hold one waiting row for each bank, and each is granted
   whichever of its rows finds its bank free. Pack's rows reach its two slots in order for each bank
   (section 5.1). The row that completes a tile (its last row, or the BFP8 exponent row) is written
   only after the older row in the other slot.
4. A fill row takes a free bank in its first cycle in its slot and is urgent from its second cycle. An
   urgent fill row goes before the pack write when it is the pack's turn to yield, when a gap in the read
   could not free its bank, or when a gap reaches the bank. While the read stays on the other bank, an
   urgent fill row that is the fill's only waiting row does not go before the pack write on its bank
   until it has waited ``FILL_PATIENCE`` (6) cycles or a gap reaches the bank. Pack is then in a run of
   8 rows on that bank, and the bank is free when pack moves on.
5. The read yields through a one-cycle gap in the unpacker's issue (``read_gap``), which reaches the bank 3
   cycles after it is asked for. A gap is asked for an urgent fill row only if the fill has a row waiting
   on the bank that the read is predicted to use at the gap. That is the other bank if the read changed
   banks in the last cycle, and the same bank if it did not. Gaps are asked for in turn, or out of turn
   when every waiting fill row is behind the read. Pack asks for a gap on the bank of a waiting row only
   while its row store is full and no fill row waits. This happens only after the read shifts its bank
   phase, as a row-major read does when its next tile starts on the bank of its last run and holds that
   bank for 16 cycles.
6. After the pack write yields to a fill row it is the read's turn, and after a fill row uses a gap it is
   the pack's turn.

The fill writer claims a row at most every 2 cycles, twice the arrival rate, so a row that loses a bank
is written at the next chance, and it goes on into the next tile of the same buffer without a pause.
The NoC rate is fixed by the router and the slice's fill FIFO holds only ``FILL_CREDITS`` rows, so a fill
row that waited too long would slow the link. The workload run checks that the fill keeps at least 0.95
flits a cycle in every case with fill, and it read 1.00 in each. The bench does not time single rows.

No fixed order of the three meets the 20-cycle target in the face layout. An unpack read and a pack write
in order each alternate banks every cycle, in opposite phase. A fill write takes one of the two banks in
every fourth cycle, and the access that it displaces then finds the other stream on its bank in the next
cycle as well, so each fill costs two slots. With the read first the pack stream gets one tile in 32
cycles, and with the fill first both streams get one tile in 21.3 cycles. Sharing works only if the fill
and pack writers can each write either of their next two rows, so that a fill can take the bank of the
stream whose turn it is and a displaced writer can take the free bank. Counting the slots cycle by cycle
with the plan's sharing rules, before the RTL was written, gave one tile in about 17.5 cycles for unpack
and 19.2 for pack in the face layout. In the row-major layout, where each stream stays on one bank for 8
rows, fill first gave 18.7 cycles for both. The built arbiter gives the figures of section 5.1.

5.3 Credit loops
----------------

Every slice port is driven by a register and captured by a register on the other side, so each data
channel across the boundary is a credit-based push. A channel runs at its rate only when its credits
cover the loop from sending an item to sending again on the credit that the item's entry returns. The
loops are counted in rising edges below, with the sender launching at edge 0.

.. list-table::
   :header-rows: 1
   :widths: 18 46 10 12 14

   * - Channel
     - Loop (edge: event)
     - Loop
     - Credits
     - Rate needed
   * - Unpack lane
     - 0 slice sends, 1 top FIFO written, 2 pop registered from the lane counts and credit registered
       with it, 3 slice captures the credit and spends it at once, 4 sends again
     - 4
     - 4
     - 1 a cycle
   * - Pack lane
     - 0 beat taken into the port registers, 1 slice input register, 2 slice FIFO written, 3 popped and
       credit registered, 4 top captures the credit, 5 ``pck_ready`` registered with it, 6 beat taken
       again
     - 6
     - 8
     - 1 a cycle
   * - Crossbar
     - 0 slice sends, 1 crossbar input register, 2 crossbar output register, 3 destination input
       register, 4 destination FIFO written, 5 popped and credit registered, 6 crossbar captures the
       credit with the destination's last source, 7 credit registered towards that source, 8 source
       captures the credit and spends it at once, 9 sends again
     - 9
     - 10
     - 1 a cycle
   * - Fill rows
     - 0 row register, 1 column register, 2 slice input register, 3 slice FIFO written, 4 taken by the
       fill writer and credit registered, 5 top captures the credit, 6 credit counted, 7 sends again
     - 7
     - 4
     - 1 in 4 cycles
   * - Drain rows
     - 0 slice issues a read against a credit, 1 row address registered, 2 bank access, 3 read data
       register, 4 slice sends the row, 5 top FIFO written and the load registered, 6 chain stage loaded
       and credit registered, 7 slice captures the credit, 8 credit counted, 9 next read issued
     - 9
     - 2
     - 1 in 4 cycles

The credits are the package constants ``UNP_CREDITS``, ``PCK_CREDITS``, ``XBAR_CREDITS``,
``FILL_CREDITS`` and ``DRAIN_CREDITS``. The unpack lane holds full rate with no spare credit. Its pop
leaves a register and is decided from lane counts one cycle old, and the credit leaves with the pop, so
the loop stays at 4 cycles. A beat that reaches an empty lane FIFO is therefore popped a cycle later than
a pop on the present counts would take it (section 5.5). The pack loop is 6, because the port registers
drive the slices' lanes, the slice captures the lane in an input register ahead of its FIFO, and the top
captures each returned credit before its counters. With 8 credits the pack lane keeps 2 spare, which
cover a packer that holds a beat for a cycle. The crossbar loop is 9 and ``XBAR_CREDITS`` is 10, so the
crossbar holds one transposed tile in 32 cycles with one spare credit. With 8 credits it gives one tile
in 36 cycles. Fill needs one row in 4 cycles in each slice and gets 4 in 7.

The drain rows do not hold the link's rate. A slice spends a drain credit when it issues the read, four
edges before the row leaves it, so its loop is 9 cycles and 2 credits carry 2 rows in 9 cycles, where one
flit a cycle needs 2 rows in 8. The drain FIFOs of all eight slices load their chain stages at once, when
every slice holds a row and the chain's last flit is leaving, and the chain then shifts its four flits to
the port, pair 0 first. The load decision leaves a register whose input applies the same rule to the
values that the row counts, the chain's flit count, the job state and the router's credits take at the
coming edge, so the decisions fall in the same cycles as they would from the rule on the present values.
The decisions reach stages across the die, so each stage takes the load and the send through a register of
its own, and the whole chain runs one cycle behind them. The send, the header and the check of each row's
last flag are delayed by a cycle to meet it, so the port's output register still takes the flit of each
send. The drain credit leaves with the decision, in the cycle of the pop, and the slice registers it before
it can send again, so no row reaches a full FIFO and the credit loop keeps its length. A drain therefore
runs at no more than 8/9 of the
link's rate, one BF16 tile in about 72 cycles, and the slowest slice sets the pace of all eight ("DMU
Design Review", the drain credit finding). No throughput target rests on the drain.

5.4 Transpose
-------------

The face transpose runs in each slice at full rate through the two staging macros, which give 128 bits of
write and 128 bits of read a cycle. A 64-bit staging word holds four rows of one quadrant column: word
``(q, c)`` of quadrant A or B holds rows ``4q`` to ``4q+3`` of column ``c``, row ``4q+i`` in bits
``16i+15:16i``. It is stored in macro ``(q + c) mod 2`` at address {tile slot (2 bits), quadrant, ``q``,
``c[2:1]``}, so the two words of one 8-element column always lie in different macros and are read in one
cycle. The four tile slots let a tile be gathered while earlier ones are read. Each completed group of
four rows is written over the next four cycles, two words a cycle, and the reads take one column a cycle
from both macros. Slices 0 to 3 send A-transposed rows and then B-transposed rows. Slices 4 to 7 send
B-transposed rows first, because the Q01 of the transposed face is the old Q10 transposed.

The full transpose of the 32x32 tile also swaps faces 1 and 2. Slices 1 and 2, and 5 and 6, exchange
their face-transposed data through the crossbar at 64 bits a cycle, and slices 0, 3, 4 and 7 send to
themselves through it, so that every lane runs at one tile in 32 cycles. Each 128-bit beat crosses as two
64-bit items, low half first. A slice changes its crossbar destination only with all its crossbar credits
back.

5.5 Latencies
-------------

The latencies below are counted in core clock cycles with the stream and the banks otherwise idle. The
bench relies on the bounds in the last column.

.. list-table::
   :header-rows: 1
   :widths: 60 15 15

   * - Path
     - As built
     - At most
   * - Read request register to the read data register
     - 2
     -
   * - Unpack lane beat sent by the slice to ``unp_data``
     - 3 or more
     -
   * - Tile's last row written to its commit leaving the slice (rule 2, cycle 0), pack
     - 1
     -
   * - Tile's last row written to its commit leaving the slice, fill
     - 3
     -
   * - Tile's last read issued to its release leaving the slice, unpack
     - 1
     -
   * - Tile's last read issued to its release leaving the slice, drain
     - 2
     -
   * - Last pack beat of a BF16 tile taken on ``pck_*`` to its commit leaving the slice
     - 7
     -
   * - Commit leaving the slice to the slice's pointer copy (rule 2)
     - 4
     - 6
   * - Pointer copy showing a tile to its first unpack beat on ``unp_valid`` (no transpose)
     -
     - 16
   * - Last pack beat of a tile to the first unpack beat of the same tile (sum)
     -
     - 38
   * - Job issued by the ring node's core side to the slices' job input registers
     - 2
     -
   * - Ring request at the node to its response, ring-domain register
     - 2 ring cycles
     - 2 ring cycles
   * - ``bist_start`` to all 32 done bits
     - about 5,770
     - 6,000

The pack path holds each row in a slot stage before the bank, so the last pack beat reaches its commit 7
cycles later with idle banks. The path is longer while the banks are busy or a format packs two beats
into a row, and reaches 18 cycles at worst in the formats run, so only the sum from the last pack beat to
the first unpack beat is bounded. The worst sum in the tracker run is 27 cycles (``FIGURE
commit_to_unpack_cycles``).

An unpack beat takes 3 cycles from its slice's lane register to ``unp_data`` when it reaches an empty
lane FIFO and the other lanes are not behind it. The FIFO is written at the first edge, the pop is
registered at the second from the lane counts that the write left, and the output register takes the
beat at the third. A lane that is behind, or a held output register, makes it longer.

6. Fixed-Timing Rules
=====================

6.1 Free-space check and pointer update in one cycle
----------------------------------------------------

The tracker is split into a shared part and eight sections. The shared part holds ``base[b]`` and
``size[b]`` of every buffer for read-back and broadcasts the configuration. The section of slice ``s``
(``u_tracker.u_section_s``) stands beside that slice, since only that slice commits and releases its
pointers. For every buffer it holds the write pointer ``wr[b][s]``, the used count ``wr - rd`` and the
free count ``size - used``, 10 bits each, with pointers modulo 1024. The read pointer ``wr - used`` is
not stored.

The section captures the slice's commit and release ports in its input register with no logic in front.
In the next cycle it selects the counts of the buffers that they name, checks each event with one
comparison and writes the new counts. A commit of ``n`` rows passes when ``n <= free``. A release of
``n`` rows passes when ``n <= used``, with ``used`` after the same slice's commit of that cycle. An event
that fails, or names a buffer of ``NUM_BUFFERS`` or more, is not applied and sets ``OVERFLOW`` or
``UNDERFLOW`` in the error register. The eight sections work in parallel, so every commit and release of
all eight slices is checked and applied in one update cycle, and the new values are visible in the next
cycle.

In the same cycle the section registers the new write pointer and the new read pointer for broadcast.
The new read pointer is summed there as the old one (``wr - used`` before the update) plus the released
rows, because a commit moves ``wr`` and ``used`` alike. This keeps the carry chain off the broadcast and
read-back registers, which take the sum from a register.

6.2 Write commit within 6 cycles
--------------------------------

A packer's commit follows the pipeline below. The same path carries releases on ``trk_release_*`` and
``trk_rd_*``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Event
   * - 0
     - The commit leaves the slice's register on ``trk_commit_*``, tagged by the slice's port.
   * - 1
     - It is captured in the input register of section ``s``.
   * - 2
     - The check passes, ``wr[b][s]``, the used count and the free count are updated, and the new pointer
       is registered. A release's new read pointer is summed as the old one plus the released rows.
   * - 3
     - The new pointer is registered in the section's broadcast register on ``trk_wr_*``.
   * - 4
     - Slice ``s`` captures it straight into its pointer copy, and its unpacker and drain engine can use
       it.

Two cycles are spare. Each slice's unpacker reads only the rows that its own packer, or its own fill
writer, has committed, because every slice stores only its own lane. The commit of packer ``s`` therefore
has to reach unpacker ``s``, and the lane FIFOs of ``u_stream`` align the eight lanes. Within a slice the
pack and fill commits share ``trk_commit`` (pack first, the other waits a cycle), and the unpack and drain
releases share ``trk_release``.

6.3 Read data in the access cycle
---------------------------------

The read request is registered at edge ``k-1``, the address reaches the bank at edge ``k``, and the read
data register captures the bank's output through the bank select at edge ``k+1``. The BIST collar muxes sit only on the macro inputs, and the BIST
comparator reads the same read data register, so no test logic lies between the macro output and that
register. The path is 218 ps of macro clock-to-output (240 ps with the 10% derate), one mux and the
register's setup, an estimate that rests on the macro's typical-only model. The staging macros are compared at the transpose unit's own read registers.

6.4 Configuration broadcast
---------------------------

A ``BUF_CFG[b]`` write takes its own path to the tracker and the slices. Its cycles are counted below from
the cycle in which the ring node's core side issues the write (cycle 0).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Event
   * - 1
     - The shared part of the tracker registers the write.
   * - 2
     - Every section registers it, and the shared part holds the new base and size for read-back.
   * - 3
     - Every section clears ``wr`` and the used count of buffer ``b`` and loads its free count with the new
       size. A commit or release of ``b`` whose check falls in this cycle, one that left its slice in
       cycle 1, is dropped without a flag.
   * - 4
     - The configuration is registered in the broadcast register on ``cfg_*``.
   * - 5
     - Every slice captures it in its input register.
   * - 6
     - Every slice's copies hold the new base and size, and its pointer copies and heads of buffer ``b``
       are 0.

The broadcast keeps one cycle behind the sections' clear. The last pointer update from before the clear
reaches the slices in cycle 4, so no stale update reaches a slice after the new configuration.

7. Jobs and Buffer Configuration
================================

7.1 Jobs
--------

Jobs are 32-bit descriptors written over the ring into ``UNPACK_JOB``, ``PACK_JOB`` and ``DRAIN_JOB``.
The top broadcasts each job to all eight slices through a register beside each column of slices, which
drives both slices of the column. Each slice queues up to 4 jobs of each kind and runs the kinds side by
side, each kind in order. A write that finds a queue full answers ``FULL`` and is
dropped. NoC fill needs no job, because every flit header names its buffer and format.

* An unpack job waits, for each tile, until the slice's pointer copy shows the tile's R rows, reads and
  decodes them, sends 16 beats to its lane, and releases the R rows.
* A pack job takes 16 beats from the pack lane, encodes and writes them, and commits R rows after the
  tile's last row.
* A drain job reads each tile's R rows in order, sends them to the top as drain rows, and releases them
  after the tile.

Each slice pulses bit ``k`` of ``job_done`` (0 unpack, 1 pack, 2 drain) for one cycle when it finishes a
job of kind ``k``, in the cycle in which the job's last commit (pack) or last release (unpack, drain)
leaves the slice on the tracker ports, which is cycle 0 of rule 2. While ``bist_en`` is 1 the macros
belong to BIST, jobs stay queued and no tile starts.

7.2 Producer and consumer pointers
----------------------------------

Each producer and consumer keeps its own pointer, and the slice keeps it as a write head and a read head
for every buffer. The heads run ahead of the slice's pointer copies by the rows claimed and not yet
committed or released and broadcast back. A ``BUF_CFG`` write clears heads and copies together, so a tile
claimed before it and committed or released after it moves a copy past its head. A claimer whose own copy
(the write copy for the packer and the fill writer, the read copy for the unpacker and the drain engine)
has passed the head moves the head and its offset up to the copy one row at a time, with the same settle
time as a claim, and claims only from there: from the cycle in which the copy shows the pass until the
head has caught up, it claims no tile or row. Each claimer takes the head from the slice in every cycle in
which it does not claim. When a configuration write or the buffer's other claimer moves the head, the
claimer checks its space again before it claims. The packer and the fill writer check free space from the
write head against the read copy, and the unpacker and the drain engine wait until the write copy,
counted from the read head, shows the whole tile. A pack or unpack job claims a whole tile at the head
once the copies show its rows free or written, and fill claims rows one at a time in arrival order and
commits R rows after the slice's last row of the tile. A check made from a copy in place of the head lets
a packer write a row that is still unread, and a copy moved forward when the commit leaves the slice runs
ahead of the tracker, so neither is allowed. A buffer has one writer and one reader at a time.

7.3 Job completion and configuration
------------------------------------

A ``BUF_CFG[b]`` write resets the pointers of buffer ``b`` in the tracker and in every slice. A commit or
release of the buffer that reaches the tracker after the write is checked against the new, empty buffer,
so a configuration must not overtake the last commit or release of a job. The rules are these.

1. Software writes ``BUF_CFG[b]`` only when every job on buffer ``b`` has finished in every slice and no
   fill tile to ``b`` is outstanding. A job has finished when a ``JOB_STATUS`` read shows no more jobs of
   its kind held than were written after it, since each kind runs in order. A fill tile has finished when
   ``BUF_PTR`` shows its rows committed in every slice.
2. Jobs and fills on buffer ``b`` start only after the ring has answered the ``BUF_CFG[b]`` write. Job and
   configuration broadcasts keep their order.

``job_done`` pulses when the last commit or release leaves the slice, four cycles before the slice's copy
shows it and two cycles before the tracker applies it. A job leaves the ``JOB_STATUS`` count two cycles
after its ``job_done``, so a ``JOB_STATUS`` read that shows it finished is made after the tracker has
applied its last event. The following ``BUF_CFG`` write needs the read's answer to cross back into the
ring domain and a new request to cross into the core, more than 20 core cycles at the specified clocks,
so it reaches the tracker after the slice's copy holds that event. The order therefore rests on this
latency rather than on ``job_done`` itself. The end of a job seen on the streams is not enough, because a pack
tile's commit can leave its slice 18 cycles after its last beat on ``pck_*``, and a ring write can
reach the tracker 8 core cycles after its request enters the node, so software reads ``JOB_STATUS``
before it writes ``BUF_CFG``.

The configuration reaches the tracker and the slices as given in section 6.4, and every slice holds it
from cycle 6. The core side acknowledges the write in cycle 1, and the acknowledge crosses two
synchronizer stages and the node's response register at 5 ns each, so the answer leaves the node at
least 15 ns later, in cycle 16 at the earliest, 10 core cycles after every slice holds the new
configuration. The ring thus answers a ``BUF_CFG`` write only after every slice holds it at the specified
clocks, by latency again rather than by a wait for the slices. A job written after the answer is issued
more than 20 core cycles after the configuration, since the node holds one access at a time, so it
reaches the slices after the configuration although its own path takes only 2 cycles. A fill is ordered
only by rule 2.

8. Clocks and Modes
===================

The three clocks are asynchronous to one another. Every crossing uses ``dmu_sync`` or a request and
acknowledge handshake built from it. Setup uncertainty is 30 ps and hold uncertainty 8 ps on every clock.

.. list-table::
   :header-rows: 1
   :widths: 16 14 40 30

   * - Clock
     - Period
     - Source and pin
     - Domain
   * - clk_core
     - 1.0 ns
     - ``clk_core``, middle of the south edge
     - slices, stream, crossbar, tracker, NoC, core registers, BIST engines
   * - clk_ring
     - 5.0 ns
     - ``clk_ring``, south edge
     - ring node and ring registers
   * - tck
     - 40 ns
     - ``tck``, south edge
     - TAP and the BIST status collection

Both levels are signed off in the four modes below. ``scan_mode`` and ``bist_en`` are TAP register
bits, and ``scan_en`` is a port. The slice has only ``clk_core`` and takes ``scan_mode``, ``scan_en`` and
``bist_start`` as ports, in the same four modes.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 10 12 10 10

   * - Mode
     - clk_core
     - clk_ring
     - tck
     - scan_mode
     - scan_en
     - bist_en
   * - func
     - 1.0 ns
     - 5.0 ns
     - 40 ns
     - 0
     - 0
     - 0
   * - shift
     - 10 ns
     - not defined
     - 40 ns
     - 1
     - 1
     - 0
   * - bist
     - 1.0 ns
     - 5.0 ns
     - 40 ns
     - 0
     - 0
     - 1
   * - tap
     - 10 ns
     - not defined
     - 40 ns
     - 1
     - free
     - 0

In ``shift`` and ``tap`` the ring registers run on ``clk_core`` through the ring test clock mux
(``dmu_clock_mux``, select ``scan_mode``), so the tester drives one clock. The mux is one
``AO22x2_ASAP7_75t_R``, because the kit has no 2:1 clock mux, which leaves one non-inverting stage on each
clock path behind a static select. ``tap`` is the capture
configuration, and ``scan_en`` is timed there as an input with its 4 ns budget. There is no mux on
``clk_core``. BIST runs on the functional clocks. Clock gates are ``ICGx1_ASAP7_75t_R`` behind
``dmu_clock_gate``, with ``scan_en`` on the test enable.

9. Resets
=========

9.1 Reset structure
-------------------

``rst_core_n`` and ``rst_ring_n`` each enter a plain two-stage synchronizer (``dmu_sync``) clocked by
their domain, so that both assertion and release are synchronous. The synchronizer's output drives one
register for each consumer, all at the same depth: each slice's ``rst_n`` and the core units of the top
take one copy each, and the ring node one. Every core and ring register has a synchronous reset from its
copy, because the ASAP7 scan flops have no asynchronous reset, so the clock must run while a reset is
asserted. The port registers of ``valid``, ``ready``, credit and ``active`` outputs (``unp_valid``,
``pck_ready``, ``noc_out_active``, ``noc_in_credit``, ``noc_out_valid`` and ``ring_out_valid``) clear from
the synchronizer output itself, one stage ahead, so they fall on the edge on which the copies fall and
need no gate between register and pin. In ``scan_mode`` a mux after the synchronizer lets the reset pin
drive the reset nets and the port clears directly.

The timing, counted from the first rising edge at which the synchronizer samples the pin low, is shown
below. Release follows the same count from the first edge that samples the pin high.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Assertion
   * - 0
     - The first stage samples the pin low.
   * - 1
     - The synchronizer output falls.
   * - 2
     - The reset copies fall, and the port registers clear, so every port of the domain is closed.
   * - 3
     - The logic registers clear.

On release the logic leaves reset at edge 3, and a port register can rise at edge 3 at the earliest,
so the first transfer at a port is at edge 4. A transfer at edge 2 or earlier completes normally, and
the reset then discards its state. No port accepts a transfer while the logic behind it is in reset.

The TAP controller and the TAP data registers use asynchronous-reset flops (``DFFASRHQNx1_ASAP7_75t_R``)
cleared by ``trst_n``, so ``scan_mode`` and ``bist_en`` clear without TCK. Test-Logic-Reset clears them
too and loads IDCODE into the instruction register.

9.2 A reset of one domain alone
-------------------------------

The table below gives what a reset of each domain alone does at every port and to the other domains. No
port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Port or unit
     - Core reset
     - Ring reset
     - TAP reset
   * - ``unp_valid``, ``pck_ready``
     - 0
     - unaffected
     - unaffected
   * - ``noc_out_active``, ``noc_out_valid``, ``noc_in_credit``
     - 0, so the link is down
     - unaffected
     - unaffected
   * - ``ring_out_valid``
     - unaffected
     - 0, arriving packets are lost
     - unaffected
   * - Ring-domain registers
     - answer normally, STATUS bit 0 is 1
     - reset (SCRATCH 0)
     - unaffected
   * - Core-domain registers over the ring
     - answer ``CORE_RESET`` at once, unless an access is pending
     - a pending access ends with no response
     - unaffected
   * - Buffers, pointers, job queues
     - lost, pointers and BUF_CFG 0
     - unaffected
     - unaffected
   * - BIST
     - engines reset, run again from the start after release while ``bist_en`` is 1
     - unaffected
     - ``bist_en`` 0, BIST stops, jobs resume
   * - ``tdo``, TAP registers
     - unaffected
     - unaffected
     - TAP in Test-Logic-Reset, IR holds IDCODE, ``scan_mode`` and ``bist_en`` 0, ``tdo`` 0

A core access that is pending in the ring's handshake when the core enters reset waits, and completes on
the reset state after the core leaves reset. Other core-register requests answer ``BUSY`` in the meantime.
A core access that is pending when the ring enters reset may or may not take effect in the core, and
gets no response. The core side of the handshake still completes, and core-register requests answer
``BUSY`` until its acknowledge has passed back through the ring's synchronizer, which takes at most 4 ring
cycles after the ring's release.

A TAP reset while ``scan_mode`` is 1 switches the ring test clock mux with neither clock stopped, which can
cut a ring clock pulse short. Both the core and the ring domains must therefore be reset after any time
in ``scan_mode``, before functional use.

10. Test
========

10.1 TAP
--------

The IEEE 1149.1 TAP in ``u_test`` has a 4-bit instruction register and the instructions BYPASS, IDCODE,
SCAN_MODE, BIST_START and BIST_STATUS. SCAN_MODE loads the test-mode bit ``scan_mode``, and BIST_START
loads ``bist_en``. The codes, the data registers and the sequences that drive them are given in the "DMU
Test Datasheet", section 2.

10.2 Memory BIST
----------------

Each slice's ``u_mbist`` runs March C- with all-zero and all-one words on the two staging macros at once,
then on bank 0, then on bank 1, because both banks share the read data register. The banks are compared
at the read data register and the staging macros at the transpose unit's read registers, so no test logic
lies between a macro's output and its functional register.

The top's sequencer brings ``bist_en`` into the core domain through ``dmu_sync`` and registers it as
``bist_start`` to all eight slices. ``bist_start`` is a level. Its rising edge clears the slice's done and
fail bits and starts the run, and the macros belong to BIST while it is high. Done and fail hold until the
next start, and they return to the TCK domain through a register and a two-stage ``dmu_sync``. The
elements, the run time, the status bit map and the meaning of a fail bit are given in the "DMU Test
Datasheet", section 3.

10.3 Scan
---------

Full scan uses a mux before each flip-flop, selected by ``scan_en``, which turns the flops into shift
registers (the scan principle of "Design for Testability of the Sequential Benchmark Circuit S344",
section 1.1). There are 32 chains on ``scan_in[31:0]`` and ``scan_out[31:0]``, ordered by placement. Each
slice carries four chains on its own ports ``scan_in[3:0]`` and ``scan_out[3:0]``, which are declared in
its RTL. ASAP7 scan flops have only an inverted output, so a chain may invert, and the chain definitions
state whether each one does.

Top chain ``4s+k`` is made of the elements below, in shift order. The head register, its lockup latch and
the tail register are written in the top's RTL, the head register and latch behind the wrapper
``dmu_scan_head``, because the latch drives a slice pin. The layout connects only the scan inputs of scan
flops. The slice's ``scan_out[k]`` enters the top's registers through the slice's own end lockup latch,
and the last of them drives the scan input of the tail register, a scan flop whose data input stays the
slice's ``scan_out[k]``. With ``scan_en`` low every register's data input and every slice pin is thus as
the RTL gives it.

.. list-table::
   :header-rows: 1
   :widths: 34 34 14 18

   * - Element
     - Clock
     - Bits
     - Placed
   * - Head register ``u_scan_head/head_q[4s+k]``
     - top tree of ``clk_core``
     - 1
     - near ``scan_in``
   * - Lockup latch ``u_scan_head/g_lockup[4s+k]``
     - top tree, open while ``clk_core`` is low
     - 0
     - near the head register
   * - Slice ``s`` chain ``k``, ending on the slice's lockup latch ``scan_lockup_out_k``
     - slice tree
     - 3,623 or 3,624
     - in slice ``s``
   * - Top registers, other domains first
     - top trees
     - 632 to 634
     - near slice ``s`` and the path to the tail
   * - Lockup latch after a ring-domain segment
     - ring clock mux output
     - 0
     - beside the segment's last register
   * - Tail register ``scan_out[4s+k]``, a scan flop
     - top tree of ``clk_core``
     - 1
     - near ``scan_out``

The top's registers are shared out so that the chains come out equal, and each goes to the chain whose
path from slice to tail passes nearest to it. The longest chain must be within 3% of the shortest, since
the longest sets the shift time (the section on scan compression of "Research and Design of Test Coverage
Optimization and Scan Compression"). The table below gives the chains of the layout of record, run
``ck31``, written by ``make scan-chains-top`` from its final database, which hold 140,364 scan bits in
all; each slice's four chains hold 3,751 and 3,752 bits (run ``route11``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Run ``ck31``
     - Limit
   * - Shortest and longest chain
     - 4,386 and 4,387
     -
   * - Longest over shortest
     - 0.02%
     - 3%
   * - Top scan elements, heads and tails included
     - 20,316
     -
   * - Ring-domain registers in chains
     - 254, in 9 chains
     -

A lockup latch (``DLLx1_ASAP7_75t_R``, which timing repair may size up) sits at every crossing between the
top's and a slice's clock tree and at every crossing between domains, clocked on the launching side, so
that it holds the launched bit through the high phase in which a later capture clock may still rise. A ring-domain segment is closed by
a latch at both ends. It follows the slice's chain, whose end latch opens it. The crossings of run
``ck31`` are listed below, 73 in all, each with exactly one latch. The path from a head lockup latch,
which stands by the scan input on the south edge, to its slice's scan input is half a cycle in every
mode; the latch of chain 21 takes its clock ahead of its bin's root so that this path meets setup at SS.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Crossing
     - Latch
     - Count
   * - Top tree into a slice, at each chain's entry
     - head lockup latch, in the RTL
     - 32
   * - Slice tree out to the top's core registers
     - slice end latch
     - 23
   * - Slice tree out to a ring-domain segment
     - slice end latch
     - 9
   * - Ring-domain segment to the top's core registers
     - stitched latch
     - 9

The head and tail registers fix the delay between the scan ports on the south edge and chains that start
in any slice, in the way that pipeline registers fix the codec-to-port path delay in "Research and Design
of Test Coverage Optimization and Scan Compression" (the section on the scan compression codec). The
chip's compression codec lies outside this block, and the ports here keep 4 ns in ``shift`` and 40% of
the period in ``func`` and ``bist``, which only a register near the pin meets.

The TAP's registers, the reset synchronizers and the ``dmu_sync`` stages are not scanned, because they
hold the test configuration during shift or must not end a chain. No chain ends on a synchronizer's first
stage. The head registers shift through their data inputs and are not swapped for scan flops.

11. Floorplan
=============

11.1 Regions
------------

The die is a 1.6:1 rectangle with its long edges north and south. The eight slices stand in two rows of
four with channels between them. The slice is 141.912 x 175.77 um (section 14.2), and the regions of the
floorplan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Region
     - Size (um)
     - Contents
   * - Die
     - 619.002 x 386.370
     - 1.602:1, 239,164 um2
   * - Slice, each
     - 141.912 x 175.770
     - 4 macros, 52% utilization
   * - North channel
     - 619.002 x 11.880
     - Stream lane FIFOs and port registers, north-row NoC buses, north-row drain FIFOs
   * - Mid channel
     - 619.002 x 11.880
     - Crossbar links of columns 0 and 3, tracker read-back and configuration of columns 0 and 3, scan
       and BIST wires
   * - South channel
     - 619.002 x 11.070
     - South-row NoC buses and drain FIFOs, ring node, TAP, scan pipeline registers, reset synchronizers
   * - West channel
     - 11.664 x 363.420
     - NoC port logic and fill queue
   * - Column channel 0 and 1
     - 11.880 x 363.420
     - Tracker sections of column 0, clock branches
   * - Centre channel
     - 11.880 x 363.420
     - Crossbar, core registers, tracker shared part and sections of columns 1 and 2, clock trunk
   * - Column channel 2 and 3
     - 11.880 x 363.420
     - Tracker sections of column 3, clock branches
   * - East channel
     - 4.050 x 363.420
     - Die clearance

The widths add up as 11.664 + 4 x 141.912 + 3 x 11.880 + 4.050 = 619.002 um, and the heights as
11.070 + 2 x 175.770 + 11.880 + 11.880 = 386.370 um, so the ratio is 1.602
(``make check-floorplan-top``). A channel is the
widest that the grids allow up to 12 um: every slice origin lies on the 0.054 x 0.27 um site grid and puts
the slice's pins on the top's 0.048 um M4 and M5 tracks, and a mirrored slice puts its far edge there
instead. The floorplan script computes the origins and the die from the slice abstract's size.

11.2 Slice placement and pins
-----------------------------

Slice ``s`` stands in column ``s % 4``, and the north row holds slices 0 to 3. The north row is placed R0
and the south row mirrored top to bottom (MX). Columns 2 and 3 are also mirrored left to right, so that
every slice's inner side edge faces the centre. In its own coordinates a slice has its stream and NoC pins
on its north edge, its crossbar, tracker, job, configuration, clock and reset pins on its inner side edge
(east), and its scan, BIST, identity and error pins on its south edge. The north row's stream and NoC
pins thus face the north channel, the south row's face the south channel, and the south edges of both
rows face the mid channel. Slice pins are on M4 and M5.

In each slice the two banks stand side by side near the outer side edge, the outer one MY and the inner
one R0, so that both pin edges face one logic column between them, which holds the bank arbiter and the
read data register. The staging macros stand between the banks and the unpacker. Macros are placed
upright (R0, MX, MY or R180), never rotated by 90 degrees.

The block's stream ports are on the north edge, with lane ``s`` of both streams above slice column
``s % 4``. The NoC is on the west edge, and the ring, test, scan, reset and clock pins are on the south
edge.

11.3 Routing layers and channel tracks
--------------------------------------

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only. The top's horizontal routes
run in the channels on M4 and M6, and M2 is left to the channels' own cells. They also cross the slices on
M6 between the slice's own M6 shapes. A routed slice uses M6 for its supply straps (0.288 um on a 4.32 um
pitch, which are its supply pins) and a few signal wires, which closed 907 um2 of the 23,451 um2 outline
of run ``route5`` (3.9%), so the top's abstract of the slice keeps those shapes and leaves the rest of M6 open. Its
vertical routes cross the slices on M7, which the slices leave free. The south row's 256 stream wires in
each column run north on M7 over their own slice and the north-row slice, with one repeater in the mid
channel, and use 256 of the 2,217 M7 tracks over a 141.912 um slice (12%).

The channels alone were planned for the counts below. The built top carries about twice as many wires
past columns 1 and 2, because the placed registers of the streams, the NoC and the crossbar do not all
stand beside their pins. With M6 open over the slices the first global route of the layout of record
(run ``ck31``) overflows by 8,426 track-gcells, 5,672 of them in the south channel and 1,236 in the
centre channel, and the north and south channels' M2, M4 and M6 are 85 to 88% used against the adjusted
capacity. Detailed routing ends with
no violation, and the target of no overflow stays open on the pending list with the attempts made.

A 12 um channel has 250 M4 tracks (0.048 um pitch) and 187 M6 tracks (0.064 um pitch), 437 in all. The
built north and mid channels (11.88 um) have 247 and 185, 432 in all, and the south channel (11.07 um) has
230 and 172, 402 in all. The horizontal demand at the cut between columns 0 and 1 is counted from the
slice ports below, and the cut between columns 2 and 3 is the same. A slice has 135 crossbar wires (64
data bits each way with valid, destination and credit), 35 job wires and 25 configuration wires (both
broadcasts), 7 for job done and errors, 5 for BIST and 8 for scan. A tracker section's read-back and error
chain has 23 wires, and the sections take 16 configuration wires, the buffer and size for their free
counts and a valid.

.. list-table::
   :header-rows: 1
   :widths: 12 52 10 13 13

   * - Channel
     - Wires across the cut
     - Wires
     - Share of 437
     - Share of the built tracks
   * - North
     - fill bus 140 (128 data, 6 control, valid and credit of slices 1 to 3), drain chain 134 (129-bit
       chain, load, shift, row valids of slices 1 to 3), stream control 10, job bus 35 of slice 0
     - 319
     - 73%
     - 74%
   * - Mid
     - crossbar of slices 0 and 4 (270), tracker read-back of column 0 (23-wire chain, 2 read starts, 5
       buffer wires), section configuration 16, scan 18, BIST 11, reset 1
     - 346
     - 79%
     - 80%
   * - South
     - fill bus 140, drain chain 134, configuration bus 25 of slice 4, job done and errors 14
     - 313
     - 72%
     - 78%

The counts rest on three rules of the top's layout. Each row's fill is one 128-bit bus from one row
register with a valid for each slice, and a register between each two columns of the row drives the fill
ports of both its slices. Slices 0 to 3 take the low half of a flit and slices 4 to 7 the high half.
Each row's drain is one 129-bit chain of registers through the row's drain stages
(``u_noc.u_drain_s``), each beside its slice, from the east slice to the port (3, 2, 1, 0 and 7, 6, 5, 4).
All eight stages load from their FIFOs at once, each on its own copy of the load register of ``u_noc``
(section 5.3), and then shift towards the port, one flit a send.
The tracker section of slice ``s`` stands beside slice ``s``, and the read-back answers and error pulses
run along a chain from the north section to the south section of each column and on to the shared part,
so only the chains and the configuration cross the row channels. The configuration bus is a single
broadcast, and the job bus ends in a register beside each column. Those of columns 0 and 3 run in the row
channels. This is the tightest point of the
floorplan, and the first global route must show no overflow in these channels. The stock tap insertion
leaves rows under 14 um beside a macro without taps, so the flow places a tap in every row segment of the
channels by script and counts them.

12. Clock Tree
==============

12.1 Structure
--------------

``clk_core`` enters at the middle of the south edge. The trunk runs up the centre channel to the mid
channel, where it splits into one branch along the mid channel to each slice column channel and then one
branch up or down that channel to each slice's clock pin at the middle of its inner edge. The longest
branch, to a column 0 or 3 slice, is about 190 um of trunk, 155 um along the mid channel and 95 um along
the column channel. Trunk and branch buffers are SLVT BUFx12 cells at most 80 um apart, placed by the
clock script of the layout. The first stands at the clock pin, so that the port's driver sees only its
input. The nets between the buffers that the script places route on M6 and M7, whose resistance is about
60% of that of M4 and M5; the nets of the builder's trees and the pads keep the clock layers M4 to M7.

Each of the top's registers and clock gates joins the cluster of the slice whose clock pin is nearest, so
that its clock shares that slice's branch. A cluster is cut into bins of 50 um with at most 200 registers,
those behind gates included. Each bin has a root buffer in the channel beside its registers, fed along the
channels from a buffer of its slice's branch, chosen so that the bin's estimated arrival stays at least one
buffer stage below the latest branch. A root in a horizontal channel is reached along that channel, so
that the path's last leg does not cross a slice. A clock gate whose registers fall in more than one bin is
copied once for each further bin, and every copy is placed at the centre of its registers. The tree
builder makes only the trees below the bin roots, through the gates. After routing, the timing ECO copies
each clock gate whose output load exceeds 65% of its limit at the slow or the fast corner, or one of whose
registers' clock pins reads more than 55 ps of slew at the typical corner. The copy takes the same clock
and enables, drives the half of the registers on one side of their median, and stands at their centre. The
test clock mux lies on ``clk_ring`` only. It is placed at the centre of the ring registers, and its
``clk_core`` input is fed from the trunk buffer that reaches it through the fewest buffers, by the south
edge.

After the tree, each bin root, each slice clock pin and the mux's ``clk_core`` input is delayed by a chain
of BUFx2 pads until the mean late arrival of its registers at SS is within 6 ps of the latest branch. A
slice's registers are counted at its pin's arrival plus the slice's own mean insertion at SS, 180 ps (slice run ``route6``), so
the top's registers and the ring registers share the slices' mean arrival, from which the port budgets
count. In ``shift`` and ``tap`` the ring registers, which then run on ``clk_core``, join the core's skew
window. The repairs after the tree and after global route time ``shift`` beside ``func``, so that the ring
registers' hold against the core's registers is repaired too. After routing, each round of the timing ECO
reads the ring's tree again with the extracted wires and pads the mux's ``clk_core`` input by whole pads
until the ring registers' mean lies within one pad below the mean of the top's core registers, since the
placement parasitics read that tree slower than it routes.

12.2 Budget
-----------

The budget at SS is shown below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Insertion
     - Skew
   * - Pin to the slice clock pins (top trunk)
     - 280 ps
     - 20 ps between slices
   * - Slice pin to slice registers and macros, clock gates included
     - 240 ps
     - 50 ps
   * - Reserve for test-clock and gating effects
     - 70 ps
     - 30 ps
   * - Total (limit)
     - 590 ps
     - 100 ps

The limits hold with the 5% late and early derate. A late arrival ``A`` then reads ``1.05 A``, so the
tree is built to at most 560 ps of insertion, which reads 588 ps. For two sinks at ``A`` and ``B`` whose
clock paths part at a point reached at ``C``, the derated skew is ``1.05 A - 0.95 B - 0.1 C``, that is
``(A - B) + 0.05 (A - C) + 0.05 (B - C)`` once the shared path is credited. Sinks in different clusters
part at the mid channel, about 150 ps after the pin at SS, so for sinks near 520 ps the derate adds about
37 ps to their skew. The tree is therefore built to at most 60 ps of skew across both levels, not the 90
ps that would hold only for sinks that share most of their path.

12.3 Measured tree
------------------

The table below gives insertion and skew across both levels after the tree of run ``ck2``, with placement
parasitics for the top and the routed slice ``route5`` (``make clock-report-levels LEVELS_STAGE=4_cts``).
Insertion is counted from the clock pin to every register and macro clock pin of ``clk_core``, and each
figure is the mean of the early and late arrival, or the derated one.

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 20 18

   * - Corner and modes
     - Insertion, min to max
     - Skew
     - Derated insertion
     - Derated skew
   * - SS, every mode
     - 478.7 to 529.9 ps
     - 51.2 ps
     - 556.4 ps
     - 85.6 ps
   * - FF, ``func`` and ``bist``
     - 301.9 to 341.3 ps
     - 39.4 ps
     - 358.4 ps
     - 62.1 ps
   * - FF, ``shift`` and ``tap``
     - 297.6 to 341.3 ps
     - 43.7 ps
     - 358.4 ps
     - 66.3 ps

These figures precede routing, which was not yet judged by this report.

12.4 Tree of the layout of record
---------------------------------

The layout of record, run ``ck31``, is built with the tree by script, the flow's default
(``TOP_CLOCK_TREE=designed``), with each slice's registers counted at 180 ps behind its pin (the slice's
mean insertion at SS). The router's crosstalk buffering is off, since with it the routing stage stopped in
global route after buffering over 20,000 nets into or over the slices, which no limit asks for (run
record "Top tree by script routed, with the crosstalk buffering off (ck9, ck10)").

The buffers that the script places stand two rows apart where they fall within 10 um of each other, and
after the builder's trees below the bins every BUFx12 and clock gate moves by whole rows to supply rails
that it shares with no other between two M7 straps (``CTS_STACK_ROWS``, ``CTS_ROW_SEARCH``), which keeps
the drop along the rails of a branch's feed buffers within the top's share. The timing ECO copies clock
gates by the rule of section 12.1, pads with BUFx2 every gate or leaf buffer whose core-clock registers
arrive a pad delay or more before the mean, and pads the test clock mux's core input by the same rule for
the ring registers in ``shift``; its third round copies nothing and only pads, which levels the copies of
the second. Its figures across both levels, after routing and extraction, are shown below (``make
clock-report-levels``, top run ``ck31`` with slice run ``route11``).

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 20 18

   * - Corner and modes
     - Insertion, min to max
     - Skew
     - Derated insertion
     - Derated skew
   * - SS, ``func`` and ``bist``
     - 494.9 to 545.8 ps
     - 51.0 ps
     - 573.1 ps
     - 87.4 ps
   * - SS, ``shift`` and ``tap``
     - 494.9 to 545.8 ps
     - 51.0 ps
     - 573.1 ps
     - 88.3 ps
   * - FF, ``func`` and ``bist``
     - 319.8 to 357.2 ps
     - 37.3 ps
     - 375.0 ps
     - 61.3 ps
   * - FF, ``shift`` and ``tap``
     - 317.1 to 357.2 ps
     - 40.1 ps
     - 375.0 ps
     - 72.0 ps

Every figure meets its limit with and without the derate; the derated insertion at SS has 16.9 ps in hand
and the derated skew at SS 11.7 ps. The slices' clock pins read 332.1 to 343.1 ps at SS and 213.4 to
225.2 ps at FF. At SS the earliest sink is an entry of the fill queue and the latest a register of stream
lane 6's FIFO; at FF the earliest are the head lockup latch of chain 21 and, in ``shift`` and ``tap``, a
lockup latch of a ring-domain segment, and the latest an entry of drain FIFO 5. The head lockup latch of
chain 21 takes its clock from the last pad of its bin, ahead of the bin's root (section 10.3).

13. Power
=========

Bumps sit on a 50 um pitch over the die, alternating between VDD and VSS by column, so each rail has one
bump per 5,000 um2. The array is centred on the die with an even number of columns, so that each rail
has as many as the other: 12 columns from x = 34.501 um and 8 rows from y = 18.185 um on the die of
619.002 x 386.370 um, 48 bumps on VSS (the west column and every second one after it) and 48 on VDD.
They feed M9, and M9 and M8 form the
top mesh, whose straps carry no signals. The kit allows M8 and M9 at most 2 um wide, so each rail is built
from 2 um straps 1.2 um apart: five M9 straps under each column of 16 um pads, and M8 straps that
alternate between VSS and VDD every 3.2 um. In the channels M7 carries the vias down to the cell rails,
in straps of 0.544 um every 5.4 um a rail. The two cell rows along the north edge are left out, because the
north pins on M7 stop the M7 straps short of their rails. Each slice's grid runs from the M1 rails to M6
straps, with M5 straps over the macros (whose pins are on M4), and its supply pins are on M6.

Over each slice the M7 straps belong to a grid of the slice's own, with one VDD and one VSS strap of
0.544 um (the kit's widest on M7) every 10.8 um. The pair nearest the slice's centre line stands astride
it, the VSS strap on one side and the VDD strap on the other, and each strap meets every M6 pin strap of
its rail with 21 V6 cuts (3 by 7 on an 80 nm pitch, which keeps the 45 nm cut spacing of the deck).

The limit is 3% a rail at 1.25 times the peak workload. Static drop is linear in current, so at the
workload's own power the limit is 3% / 1.25 = 2.4%. The drops of the two levels add, and the slice's own
grid measured 0.336%, so the limit is shared as 2.05% at the top and 0.35% in a slice, which is 14.35 mV
and 2.45 mV at the typical 0.70 V. The workload's power window is the phase in which unpack, pack, full
transpose and NoC fill run together.

Each bank dissipates 6 mW and each staging macro 2 mW at full rate, 16 mW a slice and 128 mW in the
block. The macros' Liberty files carry a placeholder clock energy of 1.345 pJ an edge (2.69 mW a clock
pin at 1 GHz), so the flow and sign-off use copies with that energy set to zero, written by a committed
script, and the specified macro power is added at sign-off. Macro power figures rest on these specified
values and on typical-only models, so they are estimates.

13.1 Drop budget of the top grid
--------------------------------

The top's drop is solved statically with the bump points as feeds, each slice drawing its own run's
power. The solver draws each of a slice's VDD and VSS pin straps at the middle of the strap, on the
slice's centre line, so the current of every pin strap enters there. The mesh above M7 carries the
current sideways from the bump columns; its straps are at the kit's width and its bumps keep their pitch,
so the layers below M8 must hold their part small. That is why an M7 pair stands astride each slice's
centre line with 21 V6 cuts at each crossing: each pin strap's current then rises to M7 at once, in
place of running along up to 6 um of M6 (1.32 ohm/um) and through a small via array. M7 over the slices
keeps a pair every 10.8 um, which closes 22 of the 169 M7 tracks in that span (13%, a strap of 0.544 um
and the wide-wire spacing of 0.072 um closing 11 tracks at the 0.064 um pitch), since a closer pitch
gains little once a pair stands at the centre line. ``make drop-breakdown`` splits the drop at the worst
point by layer: a layer's part is the drop that goes when the layer is made ideal, with the layers above
it already ideal. The record "Top grid over the slices, read layer by layer (g2)" gives the solves that
chose this grid.

13.2 Drop on the present outline
--------------------------------

On the die of 619.002 x 386.370 um the 12 bump columns put VSS at x = 34.5, 134.5, ..., 534.5 um and
VDD at 84.5, ..., 584.5 um. The worst points lie in the top row of the north channel, under the buffers
of the stream lanes that stand above each slice column. The sign-off figures of the layout of record are
given in the README's targets table with the run that made them.

14. Sizes
=========

14.1 Instances
--------------

The estimates are 26,000 instances for each slice and 16,000 for the top's own logic, 224,000 in all.
The table below sets them against synthesis at the slow corner with ``NUM_BUFFERS`` at 12, measured by
``make synth-slice`` and ``make synth-top`` (the top with the slices as boxes), which write the cell and
register counts and the area in a results file beside each netlist.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 16 24

   * - Level
     - Estimate
     - Cells
     - Registers
     - Cell area (um2)
   * - ``dmu_slice``, each
     - 26,000
     - 44,692
     - 14,115
     - 10,653.1 with the macros
   * - ``dmu``, own logic
     - 16,000
     - 47,398
     - 20,470
     -
   * - Block
     - 224,000
     - about 405,000
     - 133,390
     -

Both levels exceed their estimates because every slice port is registered on both sides and every data
channel has a receiving FIFO as deep as its credits. The storage alone of the top's units was counted
at about 16,000 flip-flops before the first synthesis ("DMU Design Review", the instance finding). The
top's pipeline registers for placement timing are part of the count: the tracker sections' input and
broadcast stages, the fill column registers, the drain chain, the unpack skid registers and the
crossbar's credit capture. Registers that drive the slices or the ports are held inverted where the
kit's flops, which have only an inverted output, would otherwise need an inverter after them.

The planned cells are those of the first synthesis, 44,700 for the slice and 47,400 for the top's own
logic. The sign-off limits set twice these, 89,400 and 94,800 cells, and the size check allows 1.5 times
that, 134,100 for the slice and 142,200 for the top, with buffers and ties left aside. ``make synth-top``
followed by ``signoff run signoff/dmu.toml --only size`` counts 47,388 logic cells in the top's netlist.
The storage of the top's units is shown below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Storage
   * - u_stream
     - 8 unpack lane FIFOs of 4 x 129, skid and output registers, pack port registers, returned credit
       registers and credit counters
   * - u_noc
     - fill queue of 8 x 264, fill row and column registers, 8 drain FIFOs of 2 x 129 with their chain
       stages, drain output register
   * - u_tracker
     - 8 sections with ``wr``, used count and free count of every buffer and their input, update and
       broadcast registers, shared base and size, configuration stages
   * - u_xbar
     - input and output registers of 8 ports, returned credits with their sources
   * - u_ring, u_test, u_rst_core, u_rst_ring
     - ring registers and crossing, job counts, error register, TAP, BIST status, reset copies
   * - top level
     - job registers of the four columns, scan head and tail registers

``NUM_BUFFERS`` sets the tracker's buffer count, 12 to 24 allowed, through the define
``DMU_NUM_BUFFERS``, and the slice and the top are synthesized with the same value. Each buffer adds 259
registers to the tracker (``wr``, used count and free count in each of the eight sections, and base and
size in the shared part) and 77 to each slice's copies and heads. The first synthesis of the top gave
40,096 cells at 12 buffers, 43,307 at 16 and 48,547 at 24, so a buffer costs 650 to 800 cells of the top.
``NUM_BUFFERS`` is 12, the count nearest the estimate. Throughput does not depend on it.

14.2 Slice and die size
-----------------------

The slice is sized so that cells, taps and macros fill 52% of its core. The macros take 3,277 um2: two
banks of 16.72 x 84.0 um (1,404.5 um2 each) and two staging macros of 8.36 x 28.0 um (234.1 um2 each).
Cells with scan flops, taps and the four macros took 12,603 um2 at the floorplan of run ``route9``, so 52%
needs a core of about 24,240 um2. In the plan's shape, on the site grid and rows,
this is a core of 139.752 x 173.61 um (2,588 sites by 643 rows, 24,262 um2), and with a margin of 1.08 um
on each side the slice is 141.912 x 175.77 um. The present RTL fills 52.5% of that core at the floorplan
(run ``route11``). The height leaves room for the 84 um banks and the logic column beside them. The die follows from the regions in section 11.1 as 619.002 x 386.370 um, which is
1.602:1.

The outline is held as a sign-off goal on the die area, at most 24,950 um2 for the slice (141.912 x
175.770 um, 24,944 um2) and 239,200 um2 for the top (619.002 x 386.370 um, 239,164 um2).

15. Slice Port Budgets
======================

Every slice port is driven by a register and captured by a register on the other side, across a channel.
The 1 ns cycle of such a path is split in half, so that each level closes alone. The slice's constraints
give every port except ``clk_core`` an input delay and an output delay of 0.5 ns (maximum) and 0.0 ns
(minimum) from the mean clock arrival at the slice's registers. In ``shift`` and ``tap`` the same half
gives 5 ns. The clock pin has no budget. The two halves are filled as shown below, for a path from a top
register to a slice register. A path from a slice register to a top register takes the same parts in the
other order.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the path
     - ps
   * - Top register clock to output and its driver
     - 100
   * - Channel wire up to about 450 um with three repeaters, at SS
     - 280
   * - Clock skew between a top register and a slice register
     - 50
   * - Margin in the top's half
     - 70
   * - Top's half (the slice's input delay)
     - 500
   * - Setup uncertainty
     - 30
   * - Slice pin buffer and register setup, or register clock to output and pin buffer
     - 100 to 150
   * - Margin in the slice's half
     - 320 to 370
   * - Slice's half
     - 500

The longest slice port wires are the south row's stream lanes, which run about 360 um north on M7 with
one repeater. A row's fill reaches its slices from a register between each two columns, which drives the
fill ports of those two slices only, and the drain chain and the job bus have a register beside each
slice or column. The top's half thus keeps about 70 ps at the 450 um bound, and more on every wire placed as planned. The slice's half
holds a register and a pin buffer with a wide margin, and the slice's flow met timing at placement with
these budgets. The top's margin rests on the wire estimate, so the flat timing
across both levels checks every boundary path.

16. Margins
===========

The margins that every level's timing carries are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Margin
     - Value
   * - Setup uncertainty, every clock and mode
     - 30 ps
   * - Hold uncertainty, every clock and mode
     - 8 ps
   * - On-chip variation, cells and nets, early and late
     - 5%
   * - Derate on the macros, which have a typical view only
     - 10%
   * - Block port budgets
     - from the mean clock arrival at the registers
   * - Slice port budgets, in and out
     - 0.5 ns, half the cycle (section 15)
   * - SLVT share of instances
     - under 32%

Timing figures that involve a macro rest on its typical-only model with the 10% derate, so they are
estimates.

17. Protocol Models
===================

The buffer protocol is a main job of the block, so it is model-checked. One model covers the messages
(commits, releases, pointer broadcasts, configuration writes and the NoC link re-initialization) and one
the tracker pipeline cycle by cycle, with two slices on one buffer. What they check, what they leave out,
their results and the rules that they rejected are given in "DMU Protocol Models".

The rules that the models needed stand in this specification as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rule
     - Where it stands
   * - The row offset is counted beside the pointer, not taken as the pointer modulo the size
     - Section 3.6
   * - Producers and consumers keep their own pointers, which run ahead of the slice's copies
     - Section 7.2
   * - No configuration write overtakes a job's last commit or release
     - Section 7.3, rule 1, held by the ring's latency rather than by ``job_done``
   * - The ring answers ``BUF_CFG`` only after every slice holds the new configuration
     - Section 7.3, held by the ring's latency at the specified clocks
   * - A link drop keeps the DMU's fill queue and flit count, and at link-up the DMU credits only its free
       queue entries
     - "DMU Interface Specification", section 5.1
   * - The router drops its link only between fill tiles and resends nothing
     - "DMU Interface Specification", section 5.4, and "DMU Integration Notes", section 6
