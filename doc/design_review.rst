=================
DMU Design Review
=================

1. Findings
===========

The plan of the DMU was reviewed from the requirements and the plan alone before design work, by working
concrete cases through it and recomputing its budgets. A second review followed once the ports and
protocols were fixed, and the budgets were recomputed again while the specification was written. The
design as built was reviewed in the same way against the specification and the protocol models. Every
finding below is a fault shown by its failing case. Rows 1 to 15 come from the first review, rows 16 to 19
from the second, rows 20 to 27 from the recomputation, and rows 28 to 30 from the review of the built
design. Rows 33 to 38 come from the closure review (section 2). A row is closed when its fix, or the rule that the interface states in its place, is built and
covered, and open while its fault remains to be decided.

Tests are named by their bench plusargs (``+test=NAME``), the protocol models by file, the floorplan check
by its script, and sign-off by its check at the level named.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 28 20 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - With 16 rows of each tile in each slice, a face spans two slices, so element (0,8) of a face must
       leave on the other slice's lane after a face transpose.
     - serious
     - Face ``f`` is held by slices ``f`` and ``f+4``, one with the diagonal and one with the
       off-diagonal quadrants, so a face transpose stays in the slice.
     - ``+test=transpose``, ``+test=workload``
     - closed
   * - 2
     - One write pointer per buffer with eight skewed packers either lets unpackers read unwritten rows
       (moved on the first commit) or delays the first packer by about 7 cycles (moved on the eighth).
     - serious
     - A write and a read pointer for every slice in every buffer, commits tagged by slice, all eight
       applied in one cycle.
     - ``+test=tracker``, ``model/tracker_pipeline.m``
     - closed
   * - 3
     - A row channel carrying the full 256-bit port each way needs 512 wires (117% of its tracks), and with
       128 bits a face-order fill sends 32 flits in a row to one slice row.
     - serious
     - Each row bus carries 128 bits of fill and 128 of drain, and every flit splits into halves for
       slices ``s`` and ``s+4``.
     - ``+test=noc``, ``+test=workload`` (fill phase), first global route
     - closed
   * - 4
     - March C- reading both banks in one cycle captures only one bank behind the bank select, so a stuck
       bit in the other passes, and the staging macros never reach that register.
     - serious
     - Banks tested in turn, and staging macros compared at the transpose unit's read registers.
     - ``+test=bist_fault``, ``+test=bist``
     - closed
   * - 5
     - A BFP8 group along a face row would arrive as 8 elements on each of two slices, and the bank has no
       write mask for an exponent byte.
     - minor
     - A group is 16 elements of one lane over two beats, and exponents are written as whole rows.
     - ``+test=formats``
     - closed
   * - 6
     - Two upright 84 um banks do not stack in a 127 um slice.
     - minor
     - Banks side by side, the outer one MY, both pin edges facing one logic column.
     - ``scripts/check_floorplan.py`` (macro positions and orientations)
     - closed
   * - 7
     - The regions added up to 456 um, not the 464 um die.
     - minor
     - Column channels 12 um wide.
     - ``scripts/check_floorplan.py`` (die outline, channel widths)
     - closed
   * - 8
     - With synchronous resets ``trst_n`` resets nothing while TCK is stopped, so ``scan_mode`` or
       ``bist_en`` can power up at 1.
     - serious
     - TAP controller and registers on asynchronous-reset flops cleared by ``trst_n``.
     - ``+test=reset_tap``, sign-off gate simulation from random starts
     - closed
   * - 9
     - Behind the test clock mux the ring registers are ``clk_core`` sinks 300 to 400 ps early, which
       breaks the 100 ps skew and fails hold on ring-to-core paths at FF in ``shift`` and ``tap``.
     - serious
     - The ring branch behind the mux is balanced to the core's mean arrival, and the repairs after the
       tree and after global route time ``shift`` beside ``func``. On the routed top (run ``m8e``) the
       ring's registers see ``clk_core`` at 451 to 513 ps in ``shift`` at SS (mean 469.1 ps), inside the
       core registers' 447 to 561 ps (mean 491.9 ps), and hold passes in ``shift`` and ``tap`` at every
       corner. The skew across both levels (121.4 ps at SS) is set by other branches. On run ``m9`` the
       flat timing's 1,070 hold misses at FF in ``shift`` are all at input ports, none on a ring-to-core
       path (``make flat-timing``).
     - sign-off timing slack in ``shift`` and ``tap``, own insertion and skew report across levels
     - closed
   * - 10
     - A reset asserted in mid-cycle lowers a registered ``ready`` only at the next edge, where the sender
       counts a beat that every register drops.
     - serious
     - The reset synchronizer's output gates every ``ready``, ``valid`` and credit output directly.
     - ``+test=reset_core``, ``+test=reset_ring``
     - closed
   * - 11
     - The macros' Liberty gives 1.345 pJ an edge, and sign-off adds the specified power on top, so a
       staging macro reads 7.4 mW against 2 mW.
     - serious
     - Flow and sign-off use Liberty copies with that energy set to zero, written by a committed script.
     - sign-off power and ``ir`` (macro power 16 mW a slice)
     - closed
   * - 12
     - With VDD and VSS sharing a 50 um bump grid each rail has one bump per 5,000 um2, so a 1.9% top share
       could not be assumed.
     - serious
     - M8 and M9 straps sized from the drop budget, bumps modelled by their pad footprint, 2.0% top and
       0.4% slice. The slice's drop is 0.34% (run ``route5``). The top's is 2.33% (VDD) and 2.25% (VSS)
       at the centres of the slices furthest from a bump column of their rail (run ``m9``; 2.34% and
       2.26% in run ``m8e``), 2.66% with the slice's, after three grids were tried. The shares became
       2.05% and 0.35% (row 35); with M7 pairs over the slices and the clock buffers on rails of their
       own, the top reads 1.92% (VDD) and 1.89% (VSS) and the two levels 2.112% (run ``ck20``, slice run
       ``route6``).
     - sign-off ``ir`` at both levels, own drop sum
     - closed
   * - 13
     - Holding ``scan_en`` by case analysis in all four modes fails the rule that an inserted enable may
       not keep one value in every mode, and leaves the shift-to-capture switch untimed.
     - serious
     - ``scan_en`` is free in ``tap`` at both levels, with its 4 ns budget. Both levels meet it (slice run
       ``route5``, top runs ``m8e`` and ``m9``).
     - sign-off timing slack in ``tap`` at both levels
     - closed
   * - 14
     - Stock tap insertion skips rows under 14 um beside a macro, so channel logic lies beyond the 30 um tap
       distance.
     - serious
     - A tap in every row segment of the channels, placed by script and counted.
     - ``signoff run --early`` on the placed top
     - closed
   * - 15
     - The slice was to be signed off without a capture mode, though capture runs mostly in slice
       registers.
     - minor
     - The slice has the same four modes as the top.
     - sign-off timing slack of the slice in every mode
     - closed
   * - 16
     - A BFP8 exponent row gathered over 16 groups spans two tiles, so a tile packed alone never gets its
       exponents.
     - serious
     - One exponent row per tile per slice, written after its 8 mantissa rows. The tile is committed
       only after it.
     - ``+test=formats``, ``+test=workload``
     - closed
   * - 17
     - A core reset alone loses NoC flits and leaves the credit counts wrong: the router sends into reset,
       and after release the two sides disagree, so the port hangs or overflows.
     - serious
     - Link-active signals on both sides, credits dropped while the link is down and re-initialized at
       link-up.
     - ``+test=reset_core``, ``+test=noc``, ``model/buffer_protocol.m``
     - closed
   * - 18
     - NoC fill in face order sends 16 flits in a row to slices ``f`` and ``f+4``, so one tile in 20
       cycles cannot be held.
     - serious
     - Flit ``k`` goes to slice pair ``k % 4``.
     - ``+test=workload`` (``fill_tile_cycles``), ``+test=noc``
     - closed
   * - 19
     - The asynchronous reset assertion reaches the synchronous handshake outputs (valid, ready, credits)
       on untimed paths, so a neighbour can see a runt or metastable handshake.
     - serious
     - Reset assertion synchronized too, with port gating and logic reset from the same registered
       signal.
     - ``+test=reset_core``, ``+test=reset_ring``, sign-off timing slack in ``func``
     - closed
   * - 20
     - The mid channel's demand table counts 40 wires besides the crossbar. The slice ports put the
       tracker (54 a slice), job and configuration (60), scan, BIST, error and reset wires of slices 0 and
       4 there as well: 482 wires across the cut between columns 0 and 1, 110% of 437 tracks.
     - serious
     - Tracker pointer sections beside their slices (``u_tracker.u_section_s``), one broadcast fill bus
       per row, one drain bus per row chained through drain stages beside the slices
       (``u_noc.u_drain_s``), and the job and configuration buses of columns 0 and 3 in the row channels:
       319, 346 and 313 wires (73%, 79%, 72% of 437). The built top carries about twice these counts
       past columns 1 and 2, so M6 is also open to it over the slices; its first global route still
       overflows by 3,596 track-gcells, most in the south channel, where the north and south channels
       use 85 to 89% of every horizontal layer (run ``ck20``, whose detailed routing left no violation;
       10,169 in run ``m9``; 366 in run ``ck21`` with long nets on M5 to M7, whose timing ECO's reroute
       did not close).
     - first global route (overflow per channel), ``scripts/check_floorplan.py`` (pin sides, channel
       widths)
     - open
   * - 21
     - The crossbar's credit loop is 9 cycles as built (two crossbar registers, the destination's input
       register and FIFO, the crossbar's capture of the credit with its source, the credit register and
       the source's capture), so 4 credits carry 4 items in 9 cycles and a full transpose takes 72 cycles
       a tile against 32.
     - serious
     - ``XBAR_CREDITS`` of 10, with a 10-entry receive FIFO in each slice, which holds the rate with one
       spare credit. With 8 credits a transposed tile takes 36 cycles.
     - ``+test=workload`` (``xpose_tile_cycles``), ``+test=transpose``
     - closed
   * - 22
     - The unpack lane loop is exactly 4 cycles with 4 credits. The pack loop is 6 as built, because the
       port registers drive the slices' lanes, the slice captures the lane in an input register ahead of
       its FIFO, and the top captures the returned credits before its counters, so 4 pack credits give
       one tile in 24 cycles.
     - serious
     - ``PCK_CREDITS`` of 8, with an 8-entry pack FIFO in each slice, which keeps 2 spare credits. The
       unpack pop is decided from lane counts one cycle old and returns its credit with the pop, which
       keeps the unpack loop at 4.
     - ``+test=workload`` (``tile_cycles``), ``+test=backpressure``
     - closed
   * - 23
     - The top's own storage alone is about 16,000 flip-flops (lane FIFOs 4,096, fill queue 2,176, drain
       FIFOs 2,064, pointers 2,560 at 16 buffers), so with load-enable muxes the top comes to 40,000 to
       50,000 instances against the 16,000 estimate.
     - serious
     - None in the architecture, since every register stage follows from the boundary and credit rules.
       The first synthesis gave 40,096 cells at 12 buffers, 43,307 at 16 and 48,547 at 24, against a limit
       of 48,000, so ``NUM_BUFFERS`` is 12, the count nearest the estimate. With the pipeline registers for
       placement timing the sign-off size check counts 47,388 logic cells.
     - synthesis count, sign-off size check, ``scripts/check_floorplan.py`` (utilization)
     - closed
   * - 24
     - A link drop that empties the fill queue and restarts the flit count loses flits that both sides
       counted, while the rows that the slices already took stay in their fill writers, and the slice port
       has no way to drop them, so the next tile's rows complete the old tile. This happens at a drop in
       the middle of a tile, and also at a drop between tiles while the queue still holds the end of a
       tile. A router that resends the tile after link-up delivers its first rows twice. A drain flit on
       the wires at the drop is lost.
     - serious
     - The fill queue and the flit count are kept across a drop and reset only with the core. At link-up
       the DMU credits only its free queue entries, and the rest as they free, so a drop between tiles
       loses nothing that was counted. The router drops its link only between tiles and resends nothing,
       and a core reset recovers the buffers after any other drop. A drain drop loses at most three flits,
       and no flit leaves after it before the router grants a credit.
     - ``+test=noc`` (drops between tiles with the fill queue empty and backed up, short drain drops),
       ``+test=reset_core``, ``model/buffer_protocol.m``
     - closed
   * - 25
     - A TAP reset while ``scan_mode`` is 1 switches the ring clock mux with both clocks running, which can
       cut a ring clock pulse short.
     - minor
     - None in the mux, whose select is static in every mode. Both domains are reset after any time in
       ``scan_mode`` (integration notes, reset sequencing).
     - ``+test=reset_tap``
     - closed
   * - 26
     - The plan's 37 of 40 slots ignore the banks' parity. In the face layout the unpack read and the pack
       write alternate banks in opposite phase. A fill write on the pack's bank at cycle t makes the pack
       wait, at t+1 the read is on that bank, and the pack writes only at t+2, so each fill costs two slots:
       with reads first (then fill, then pack) pack gets one tile in 32 cycles, with fill first both get
       one in 21.3.
     - serious
     - Fill written within 6 cycles, its slots shared in turn between the read and the pack write, and
       fill and pack writers free to write either of their next two rows: about 17.5 and 19.2 cycles a
       tile when the slots are counted cycle by cycle. As built, 17.50 and 17.33 in the face layout and
       18.17 and 17.67 in the row-major layout.
     - ``+test=workload`` (``fill_tile_cycles``, both layouts)
     - closed
   * - 27
     - Pack and fill writing one buffer in one slice claim disjoint rows, but commits count rows, not
       places: a fill commit of 16 rows shows the pack's claimed rows 0 to 15 as written before the pack
       has written them. Two readers of one buffer likewise free each other's tiles early.
     - minor
     - None in the design: a buffer has one writer and one reader at a time, and the interface states the
       outcome of breaking that rule.
     - ``+test=backpressure`` (several buffers, pack and NoC fill writing one buffer, an unpack and a
       drain job reading one buffer), ``model/buffer_protocol.m``
     - closed
   * - 28
     - A slice spends a drain credit when it issues the read, four edges before the row leaves it, so the
       drain loop is 9 cycles. Two credits carry 2 rows in 9 cycles where one flit a cycle needs 2 in 8,
       and a BF16 drain tile takes about 72 cycles, not 64. As built the drain chain loads one row of every
       slice at once, from a register decided a cycle ahead, only when all eight hold one, so the slowest
       slice paces the drain.
     - minor
     - None in the fixed package. Three drain credits, with 3-entry drain FIFOs in ``u_noc``, would hold
       the link's rate. No throughput target rests on the drain.
     - ``+test=noc`` (drain content, not rate)
     - open
   * - 29
     - ``job_done`` pulses when a job's last commit or release leaves the slice, four cycles before the
       slice's copy shows it. A ``BUF_CFG`` write sent on the evidence of the streams (the last pack beat
       taken) reaches the tracker 8 core cycles after its request enters the node, ahead of a pack commit
       that may leave 18 cycles after that beat, and the commit then lands on the reset buffer.
     - minor
     - None in the RTL. Software reads ``JOB_STATUS`` before a ``BUF_CFG`` write, and the read's answer
       and the next request's crossing take more than 20 core cycles, so the write follows the last
       commit or release ("DMU Specification", section 7.3).
     - ``model/buffer_protocol.m`` (the rule that fails), bench case of a configuration written just
       after the last job's end
     - open
   * - 30
     - The ring answers a ``BUF_CFG`` write once the core side acknowledges it, one cycle after the write
       and five cycles before the slices hold the new configuration. The answer follows the slices only
       because the acknowledge's crossing takes at least 15 ns. With a ring clock as fast as the core clock
       the answer would leave a cycle before the slices take the configuration.
     - minor
     - None in the RTL. At the specified clocks the answer leaves 10 core cycles after every slice holds
       the configuration. A faster ring clock needs the core side to acknowledge only after the
       broadcast.
     - ``model/buffer_protocol.m`` (the rule that fails), bench case of a fill started on the answer
     - open
   * - 31
     - The specification gives pack its full rate of 16 cycles a tile while the unpacker runs a full
       transpose. Pack under a full-transpose unpack measured 20.17 cycles a tile with either pack layout
       (RTL before commit ``314df84``, bench workload extended by hand, not committed). No run checks pack's
       rate during a full transpose, and no throughput target rests on it.
     - minor
     - A full transpose issues its reads in pairs, at most two in any four cycles, and pack's write queue
       became a row store that each bank empties in its own order (commit ``be13b50``). Before the fix
       the workload read 16 to 22.43 cycles a tile over the four layout pairs.
     - ``+test=workload`` (``xpose_pack_tile_cycles`` 16 and ``xpose_beside_pack_tile_cycles`` 32 in every
       layout pair), sign-off ``goals``
     - closed
   * - 32
     - The specification drops a fill row that names a buffer of ``NUM_BUFFERS`` or more. The RTL drops it
       only at the start of a tile: in the middle of a tile the row is written into that tile's buffer and
       ``FILL_ROW`` is set. A dropped row that returned no credit would stop the fill queue after eight
       drops, and one that did not advance the row count would shift the rest of the tile by a row.
     - minor
     - The row is dropped and flagged wherever it falls in the tile, its credit is returned, and it
       counts in its tile. Its place is claimed and left unwritten, and the tile commits all its rows,
       or none when every row of the tile in that slice was dropped (interface specification, section
       5.2).
     - ``+test=noc`` (unknown buffer at row 0, row 7 and row 15 of a tile, each in its own slice pair,
       and a whole tile of 64 dropped flits)
     - closed

2. Closure Review
=================

The closure plan (scan stitch order, a designed top clock tree, port registers at their pins, the power
grid, bank arbitration for pack beside a transpose, the dropped fill row and the slew fix) was reviewed
in the same way against the figures of the built design. Its findings are listed below. Where the run that
covers a row has not yet been made, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 28 20 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 33
     - With the top's registers moved behind the slice chain, the head register on the top's tree drives
       the slice's first scan flop directly, so 32 crossings between the trees have no lockup latch, and
       shift hold at FF rests on bare skew. A latch added in layout would drive a slice pin that the RTL
       drives from the head register, which equivalence refuses.
     - serious
     - The head register and its lockup latch are written in the top's RTL behind a wrapper
       (``dmu_scan_head``), the latch between the slice chain and the top's segment is stitched on the
       scan path, and a ring-domain segment has a latch at both ends.
     - lockup report of ``make scan-sim-top SCAN_STAGE=6_final`` (run ``m11``: 70 latches, every chain
       passes), sign-off slack in ``shift`` and ``tap`` and sign-off ``equiv`` and ``rtl`` of the top
       (run ``m11``: pass)
     - closed
   * - 34
     - A tree built to exactly 590 ps reads about 620 ps with the 5% late derate, and two sinks whose paths
       split at the pin, at 590 and 490 ps, read 154 ps apart.
     - serious
     - The tree is built to about 560 ps and 90 ps, the trunk is shared up to the mid channel, and each top
       cluster hangs off the branch of its neighbouring slice.
     - ``make clock-report-levels`` at SS and FF in every mode, with and without the derate. The tree by
       script, routed with the router's crosstalk buffering off, with its clock buffers on rails of their
       own and the timing ECO's levelling pads, reads 511.9 to 561.7 ps with 49.8 ps of skew at SS, and
       589.8 ps and 85.9 ps derated (run ``ck20``, the layout of record; 0.2 ps of insertion in hand); the
       builder's own tree read 603.3 ps and 95.6 ps, 633.5 ps and 137.3 ps derated (run ``m11``).
     - closed
   * - 35
     - The M8 and M9 mesh holds about 3.4 mV of the top's 15 mV drop, so alternating both nets along each
       bump column would split each M9 bundle between the nets and gain nothing. Most of the drop lies in
       M7, which covers 5% of the area for each net, and in the via stacks into the slices' M6 pins.
     - serious
     - The drop is read layer by layer at the worst point, and the M7 straps over the slices and their vias
       are widened where it lies. The bump map and its 50 um pitch stay. The shares become 2.05% at the
       top and 0.35% in a slice, whose grid measured 0.336%, and their sum stays 2.4%.
     - sign-off ``ir`` of the top, ``make drop-breakdown`` and ``make drop-sum``. The breakdown of run
       ``m9`` did not bear out the estimate: M8 held 7.4 mV, M7 0.3 mV, and the V6 cuts and the slices'
       M6 pin straps 7.5 mV of the 16.3 mV. A pair of M7 straps astride each slice's centre line with 21
       V6 cuts a crossing took the top to 1.77% on VDD and 1.78% on VSS, and the sum to 1.97% (run
       ``m11``). With the tree by script (run ``ck10``) the drop rose to 4.31% on VDD and 2.85% on VSS,
       at clusters of clock buffers in the column channels beside the slices' clock pins, not in the
       grid over the slices. With the clock buffers and gates on supply rails of their own (run
       ``ck20``), sign-off reads 1.92% on VDD and 1.89% on VSS, and ``make drop-sum`` 2.112% against
       2.4%.
     - closed
   * - 36
     - Pack writes one row a cycle on alternating banks, so a transpose read paced at one every two cycles
       behind pack finds a free slot only every third cycle, and takes 48 cycles a tile against 32.
     - serious
     - The transpose reads its 16 rows in 32 cycles on average, in pairs where the slots allow. No buffer
       was added ahead of the crossbar: in-order transpose reads cannot share a bank with row-major pack, so
       the reordering went into pack's store instead (row 31).
     - ``+test=workload`` (``xpose_pack_tile_cycles`` 16 and ``xpose_beside_pack_tile_cycles`` 32 together,
       in every layout pair), sign-off ``goals``
     - closed
   * - 37
     - A dropped fill row that returns no credit stops the fill queue after eight drops, and one that does
       not advance the row count shifts the rest of its tile by a row.
     - minor
     - The credit is returned, the row count advances, and the interface specification states the tile's
       outcome.
     - ``+test=noc``, fill cases with an unknown buffer at the first, a middle and the last row of a tile
       and a whole dropped tile, which failed on the fill writer before commit ``4a926b7``
     - closed
   * - 38
     - Upsizing a hold delay cell to fix its output slew takes back the delay that its hold fix needs.
     - minor
     - A buffer is placed right after the delay cell instead, and hold is timed again at FF in every mode.
     - sign-off ``electrical`` and ``slack`` of the top at every corner and mode (run ``m11``: pass). On
       ``m11`` no hold delay cell's net neared the limit, so the ECO step inserted no buffer; on run
       ``m9``'s database it picked the six nets from 302 to 365 ps, among them the one that broke the
       limit there.
     - closed

3. Recomputed Budgets
=====================

The budgets that the plan rests on were recomputed as follows, and those not listed as findings hold.
Where the built design changed a figure, the built one follows the plan's.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Budget
     - Recomputation
     - Result
   * - Channel tracks
     - 12 um / 0.048 um = 250 M4 tracks, 12 um / 0.064 um = 187 M6 tracks, 437 in all
     - row 20
   * - Clock insertion
     - 280 + 240 + 70 = 590 ps; skew 20 + 50 + 30 = 100 ps; longest trunk branch about 320 um, about
       420 um in the built floorplan
     - holds
   * - IR split
     - 3% / 1.25 = 2.4% at workload power = 2.0% top + 0.4% slice
     - holds
   * - Bank slots
     - 16 + 16 = 32 of 32 in 16 cycles; 16 + 16 + 5 = 37 of 40 in 20 cycles
     - row 26
   * - Credit loops
     - unpack 4, pack 4, crossbar 7, fill 4, drain 4 cycles against 4, 4, 4, 4, 2 credits; as built
       unpack 4, pack 6, crossbar 9, fill 7, drain 9 cycles against 4, 8, 10, 4, 2 credits
     - rows 21, 22, 28
   * - Write commit
     - 4 of 6 cycles from the slice to its pointer copy, with the new read pointer summed in the update
       cycle; last pack beat to first unpack beat at most 18 + 4 + 16 = 38 cycles, 32 in the tracker run
       with the unpack pop registered
     - holds
   * - Slice size
     - (3,500 + 3,277) um2 / 0.52 = 13,033 um2; 103 x 127 um = 13,081 um2; as built, 11,219 um2 of
       cells and macros at 52% with taps, a 132.462 x 164.43 um core and a 134.622 x 166.59 um slice
     - holds, resized
   * - Die
     - 12 + 4 x 103 + 2 x 12 + 12 + 4 = 464 um; 12 + 2 x 127 + 12 + 12 = 290 um; as built,
       11.664 + 4 x 134.622 + 11.826 + 11.772 + 11.826 + 4.050 = 589.626 um and 11.610 + 2 x 166.590 +
       11.880 + 11.880 = 368.550 um; 1.6:1
     - holds, resized
   * - Instances
     - storage of the top's units, section 14.1 of the "DMU Specification"
     - row 23
