==========================
DMU Verification Test Plan
==========================

1. Testbench
============

The top-level testbench ``dmu_tb`` instantiates the design once as ``dut`` and drives it only through its
ports. It is written from the "DMU Specification" and the "DMU Interface Specification", and every
expected data value comes from the reference model package ``dmu_ref_pkg``. The bench is self-checking:
every failed check prints a line that starts with ``BENCH FAIL``, and a run closes with a count of its
checks and a last line of ``BENCH PASS`` or ``BENCH FAIL``. Each run is selected by ``+test=NAME`` and
ends at a watchdog if it hangs.

The bench is built from the file list ``tb/bench.f`` and runs in Verilator (``--binary --timing``) and in
the four-state simulator. It overrides no parameter, reaches into no instance of the design, and uses no
DPI and no file output. The buffer numbers of every run are taken from ``dmu_pkg::NUM_BUFFERS``, so the
runs hold for any count from 12 to 24 (``DMU_NUM_BUFFERS``).

1.1 Components
--------------

The bench consists of the modules below, each wired to one group of ports.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Function
   * - ``tb/dmu_tb.sv``
     - Top: ports, the design, the components, run selection and watchdog
   * - ``tb/dmu_tb_flow.svh``
     - Bench steps: buffer set-up, jobs, tiles, expected data from the model, waits
   * - ``tb/dmu_tb_tests.svh``
     - One task for each run
   * - ``tb/dmu_tb_pkg.sv``
     - Bench constants, descriptor and header builders, failure count
   * - ``tb/dmu_tb_clocks.sv``
     - ``clk_core`` from ``+period_ns``, ``clk_ring`` at 5 ns, ``tck`` at 40 ns with a stop, and the
       three resets
   * - ``tb/dmu_tb_ring.sv``
     - Ring master: packets, tags, response monitor with latency, pass-through record
   * - ``tb/dmu_tb_tap.sv``
     - IEEE 1149.1 driver: TMS and TDI on the falling edge, TDO sampled on the rising edge
   * - ``tb/dmu_tb_noc.sv``
     - Router model: link-active with drops of a given number of edges, fill credits, drain credits with
       a 4-flit router buffer, drain scoreboard that allows for the flits lost at a drop
   * - ``tb/dmu_tb_pack_source.sv``
     - Pack stream source with random gaps, holding each beat until it is taken
   * - ``tb/dmu_tb_unpack_sink.sv``
     - Unpack stream sink with random ``unp_ready`` and the beat scoreboard, element by element
   * - ``tb/dmu_tb_checks.sv``
     - Port assertions (section 3)

1.2 Clocks, resets and judging
------------------------------

The three clocks start at unrelated offsets. ``clk_core`` takes its period from ``+period_ns``, which
sign-off adds to every run. Every run starts with all three resets asserted for 20 ring cycles. The ring
and TAP resets are released first and the core reset three core cycles later, each away from any clock
edge. No output is judged until the resets have been held for 8 ring cycles, because a gate-level
simulation starts from a random state. A reset is taken to have reached its domain's ports 5 rising edges
after its pin falls, the bound that the specification gives, and the assertions of section 3 apply from
there until the pin rises.

Every tile that the bench writes, by pack or by NoC fill, is recorded with its format and layout for its
buffer. An unpack job's expected beats are the model's encoding of the tile, decoded in the job's format
and layout and transposed as the job asks. A drain job's expected flits are the model's stored rows in
the flit order. The unpack sink names the lane and element of the first differing values, which points to
a slice.

2. Runs
=======

The twelve runs are listed below with what each covers and the rule or review finding of the "DMU Design
Review" that it answers. All data is checked against the model in every run.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Run
     - Coverage
     - Rule or finding
   * - ``+test=workload``
     - Sustained traffic. First each stream alone in every format and layout, eight tiles a case, each
       held to one tile in 16 cycles. Then unpack and pack at once, full-transpose unpack with pack behind
       it (``FIGURE xpose_tile_cycles``), unpack and pack with NoC fill at full rate into another buffer in
       the face and the row-major layouts, a peak phase of full-transpose unpack, pack and NoC fill
       together between ``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns``, and face-transpose unpack
       with pack held to one tile in 16 cycles, the full rate that the specification gives for the face
       transpose. Then pack of 16 tiles beside a full-transpose unpack of 16, in each of the four pairs of
       layouts, with pack held to one tile in 16 cycles and the transpose to one in 32 (``FIGURE
       xpose_pack_tile_cycles`` and ``FIGURE xpose_beside_pack_tile_cycles``, the slowest pair), and the
       packed tiles unpacked and checked. Then pack beside a row-major full-transpose unpack and NoC fill
       into a third buffer, held to one tile in 16 cycles. Then row-major BF16 unpack and pack of twelve tiles at once,
       from buffers whose rows start on the same bank (rows 0 and 256), with ``unp_ready`` and
       ``pck_valid`` rising in one cycle, each stream held to exactly 16 cycles for every tile after the
       first. Last, 130 cases of unpack and pack at once, six tiles each: the 16 ordered pairs of stored
       formats (BF16, E4M3, E5M2, BFP8) in each layout, on one buffer and on two buffers whose bases lie
       on rows of opposite banks, without and with E4M3 NoC fill at the link's rate into two further
       buffers, and two BF16 cases that pass from one layout to the other. Each case is held to 16
       cycles a tile, or 20 with fill, over the four periods after its first tile, and row-major BF16 to
       exactly 16 for every tile after the first. Then BF16 unpack queued ahead of pack on one buffer
       without fill, so that it reads each tile as soon as pack commits it: twelve tiles in each layout
       with buffers of 4, 5, 8 and 10 tiles, each stream held to one tile in 16 cycles over the periods
       after its first tile, with the period of every tile printed. ``FIGURE tile_cycles`` and ``FIGURE
       fill_tile_cycles`` are the worst of these cases and of the earlier phases without and with fill.
     - Throughput targets in every format, findings 1, 3, 16, 18, 21, 22, 26, 31, the power window
   * - ``+test=formats``
     - Pack then unpack of BF16, E4M3, E5M2 and BFP8 in both layouts, with ties to even, the largest
       values and those beyond, NaN payloads, infinities, subnormals and BFP8 groups that round up into
       saturation. A BFP8 tile and a BF16 tile packed with no gap between their beats, so that the BF16
       tile meets the encoder still busy. Rows holding every 8-bit code, and BFP8 exponent rows with the
       extreme shared exponents, are written raw by NoC fill and unpacked in both layouts, so that decode
       also meets codes that no encode writes (E5M2 infinity, every NaN).
     - Findings 5 and 16
   * - ``+test=transpose``
     - Face and full transpose in both layouts and every format, a numbered BF16 tile whose values
       name their own position, and a full transpose with ``unp_ready`` held low for 200 and then 150
       cycles, long enough for every crossbar receive FIFO to fill, checked for its data and for a clear
       ``ERROR`` with no slice flag, CREDIT included.
     - Findings 1 and 21
   * - ``+test=noc``
     - NoC fill into buffers 1 to 11 while their pointers stand 8 rows a buffer number apart and buffer
       0's at 0, each tile checked by unpack or drain, fill then unpack, pack then drain against a slow router, fill then drain, fill throttled by its
       credits while both streams run, a link drop between fill tiles in mid-traffic with the credits
       given again at link-up, a drop in mid-drain, drops of one and of two edges at eight points of a
       four-tile BF16 drain with no flit before a credit granted after link-up, drops of four edges 0 to 4
       cycles after the last flit of a second E4M3 tile that waits in the fill queue for room in a buffer
       of 10 or 11 rows, and the same drop lasting until 10, 13 or 16 cycles after the first unpack beat,
       so that the queue drains in part while the link is down (both tiles unpack intact and all 8
       credits come back each time), a fill held by the router until the ring answers a
       ``BUF_CFG`` write to its buffer (section 2.1), fill flits for a buffer beyond ``NUM_BUFFERS`` at
       row 7, row 15 and row 0 of a tile and then a whole tile of them (section 2.2), and a last bit on
       the wrong flit setting ``ERROR.FILL_LAST``.
     - Findings 3, 17, 18, 24, 30, 32
   * - ``+test=backpressure``
     - Random ``unp_ready`` and ``pck_valid`` gaps. Pack stalls on a full buffer with ``BUF_PTR`` showing
       two tiles, unpack waits on an empty one, several buffers and formats at once, and a fifth waiting
       unpack job answered ``FULL`` with ``JOB_STATUS`` at 4. Last, in every buffer, sized 144 rows, an
       unpack job of two tiles waits ahead of its data while the second tile comes 100 cycles
       after the first. Then pack and NoC fill writing three tiles each into one buffer of four tiles at
       once, in six rounds (BF16 and E4M3, both base parities, the fill started 0 to 60 cycles after the
       pack job), each followed by one unpack job of all six tiles, with every slice's ``BUF_PTR`` showing
       all six tiles written and read, no stall and no flag. Last, an unpack job of 8 tiles and a drain
       job of 4, written one ring access apart, read one buffer of twelve tiles whose every element names
       its tile, and every slice reads each tile once, by one of the two.
     - Findings 22 and 27, job queue rule, section 10 of the interface specification
   * - ``+test=tracker``
     - The first unpack beat of a tile within 38 cycles of its last pack beat (``FIGURE
       commit_to_unpack_cycles``), skewed commits with NoC fill loading the slice pairs in turn, a buffer of
       one tile, a buffer of 24 rows in which FP8 tiles wrap and which holds the second of two BF16 tiles
       until the first is released, both pointers past 512 and then past 1024 in a buffer of 48 rows,
       ``BUF_PTR`` of every slice after each, a ``BUF_CFG`` write resetting the pointers, ``BUF_CFG`` written right after the
       last pack and unpack job, ``OVERFLOW`` from a buffer shrunk under a pack job whose tile is half
       taken, an unpack job that does not see that refused tile, ``UNDERFLOW`` from a buffer emptied
       under an unpack job whose second tile is held by ``unp_ready``, ``BUF_CFG`` of a buffer written 20
       and then 60 cycles after a pack job and an unpack job on it (the pack job takes all its beats, the
       unpack job goes on after the write, every slice's pointers agree, and ``OVERFLOW`` and
       ``UNDERFLOW`` are allowed), ``BUF_CFG`` of a buffer of three E5M2 tiles written while 32, 28 and
       24 beats of a six-tile pack job are left, so that tiles claimed before the write commit after it
       (``BUF_PTR`` shows them in the new buffer of 32 rows and the unpack job reads them, and a tile
       packed 300 cycles later is committed and unpacked intact, with ``BUF_PTR`` at 24 rows in every
       slice, ``JOB_STATUS`` clear and no flag), the same write while an unpack job holds its last tile,
       whose release after a tile packed after the write makes the next unpack job start behind that
       tile and receive the next one, and in the middle of a BF16 fill tile, after whose commit a second
       fill tile must land where the unpack job reads it, ``BUF_CFG`` (base 0 and 8 rows, then base 100 and
       32 rows) written while the first tile of a three-tile E5M2 pack job is claimed, with its beats
       started at each core cycle from 40 before the ring write to 40 after it, so that at some starts the
       tile's commit lands after the write in the cycles in which the next tile's claim may run (a later
       pack job and unpack job of two tiles on the buffer, with no write between, must carry the same data,
       with ``BUF_PTR`` counting every row in every slice, ``JOB_STATUS`` clear and no flag; the first
       unpack job's data is not judged, since the rows that the late commit counts hold none of it), the
       same for two BF16 fill tiles back to back, with their flits started at each core cycle from 50
       before the write to the write, and a later fill tile, and fill tiles whose header ends them
       at flit 60, so that three slice pairs run past 16 rows without a last flag and must still commit 16
       rows at a time (``BUF_PTR``, ``FILL_ROW``, ``ERROR.FILL_LAST``).
     - Rules 1 and 2, findings 2 and 29, section 10 of the interface specification
   * - ``+test=reset_core``
     - ``rst_core_n`` alone, asserted in a cycle in which both streams transfer. Ports closed and the NoC
       link down in reset, core registers answering ``CORE_RESET`` while ring registers work, a pack beat
       waiting on the port and taken in the first cycle after release, the link up again with 8 fresh
       credits, and the registers at their reset values. Then the shortest core reset, low at one edge, in
       the middle of a full transpose, and the next full transpose checked against the model.
     - Findings 10, 17, 19
   * - ``+test=reset_ring``
     - ``rst_ring_n`` alone in mid-traffic. Streams and NoC keep running, ``ring_out_valid`` stays low, a
       request sent into the reset is lost, an access in the first slot after the reset has ended is
       served, and ``SCRATCH`` is 0 again.
     - Findings 10 and 19
   * - ``+test=reset_tap``
     - ``trst_n`` pulsed with TCK stopped clears ``scan_mode`` and ``bist_en`` (seen through the TAP, and
       through the ring and jobs working again), ``tdo`` low during ``trst_n``, a TAP reset in mid-BIST,
       and a data scan right after release reading IDCODE. With ``scan_mode`` set the ring node runs on
       ``clk_core``, so the ring master moves to that clock, pulses the ring reset and reads ID and
       writes and reads SCRATCH, before the TAP reset ends the mode and both domains are reset.
     - Findings 8 and 25
   * - ``+test=bist``
     - Through the TAP alone: Capture-IR, IDCODE, instruction and data scans paused in Pause-IR and
       Pause-DR or going from Capture straight to Exit1, BYPASS and an unlisted code, BIST_START, polling
       of BIST_STATUS until all 32 done bits are set, and no fail bit. Then five cases of BIST started
       through the TAP while an unpack job of 8 BF16 tiles is held by ``unp_ready``, with face, full and no
       transpose and the stream let go at the Update-DR or one TCK cycle before it. Every beat that leaves
       while BIST holds the macros matches the reference, and no more leave than the pipeline from the
       macros to the stream port holds (17, or 22 with full transpose).
     - Finding 4, section 10 of the interface specification
   * - ``+test=bist_fault``
     - Stuck bits planted in a bank0, a bank1, a stage0 and a stage1 macro of four slices by
       ``+stuck_at``. BIST through the TAP must report exactly those four fail bits.
     - Finding 4
   * - ``+test=ring``
     - Every register: ID, STATUS, SCRATCH, the job registers, JOB_STATUS, ERROR write 1 to clear,
       BUF_CFG fields and a size above 512, BUF_PTR of every slice, bad addresses, BUSY on a second core
       request, a ring register served behind a pending core access, hop decrement and responses passing
       through, and the 2-cycle answer of a ring register.
     - Ring protocol and register map

2.1 Cases from the protocol models
----------------------------------

Each rule that the "DMU Protocol Models" rejected, and each of their findings, gives a case below, run
at the ports in the run named. Review findings are those of the "DMU Design Review". The specification's rules are those of the "DMU Specification", sections
3.6 and 7.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Rejected rule or finding
     - Run
     - Case and check
   * - Slice copy moved forward as the commit leaves the slice
     - tracker
     - A copy that runs ahead of the tracker is seen at the ports only where the tracker refuses a commit.
       After the ``OVERFLOW`` case an unpack job waits on the buffer for 100 cycles and must send no beat,
       then takes a tile packed after the buffer is configured again. The bound from the other side, the
       unpack within 38 cycles of the last pack beat, is the rule 2 check.
   * - Packer's free-space check from the ``wr`` copy
     - tracker
     - Two BF16 tiles packed back to back into 24 rows, starting at row offset 16, with the unpack job
       written 150 cycles later. ``BUF_PTR`` shows only the first tile committed, ``OVERFLOW`` stays clear,
       and both tiles unpack intact.
   * - ``job_done`` as soon as the last commit or release leaves (models' finding 2, review finding 29)
     - tracker
     - ``JOB_STATUS`` is read back to back until the pack job, and then the unpack job, is finished, and
       ``BUF_CFG`` is written to the buffer with a new base in the next ring slot. No flag is set, every
       slice's pointers read 0, and the next pack and unpack jobs run from the new base.
   * - Fill before the slices hold a new configuration (models' finding 3, review finding 30)
     - noc
     - The router holds a BF16 fill tile until the ring answers a ``BUF_CFG`` write that moves the buffer,
       and sends its first flit in the next core cycle. A second buffer holds a tile at the old base. Both
       buffers unpack intact.
   * - Row from the pointer modulo the size (models' finding 1)
     - tracker
     - 65 BF16 tiles are packed into 48 rows, which do not divide 1024, and 62 unpacked, with the packer
       three tiles ahead, so ``BUF_PTR`` reads ``wr`` 16 and ``rd`` 992. Two more tiles unpack and the
       first tile past the wrap is drained, which leaves both pointers at 16.
   * - Fill queue emptied at a link drop (models' finding 4)
     - noc
     - Two E4M3 tiles are filled into a buffer of 10 or 11 rows, so that the second waits in the fill
       queue (8 or 4 flits held), and the link drops for four edges 0 to 4 cycles after its last flit.
       Both tiles unpack intact.
   * - Full queue depth credited at link-up with flits still queued (models' finding 5)
     - noc
     - The same drop lasts until 10, 13 or 16 cycles after the first unpack beat, so that 7 to 1 flits
       are still queued at link-up. The router never holds more than 8 fill credits, and all 8 are back
       after the traffic.

The pointer wrap needs 1024 committed rows in every slice. BF16 pack commits one row a cycle, which no
other writer reaches (8-bit formats half a row, fill a quarter), so 65 tiles in about 1,400 cycles is the
shortest traffic that crosses it. A smaller buffer would not shorten it, and below two tiles a row
taken from the pointer would land only on rows already released, which the data would not show. The
wrap is run for the packer, the unpacker and the drain engine. The fill writer keeps its offset the
same way, but a wrap by fill alone would take over 4,000 cycles and is not run.

Two cases were also run against copies of the RTL with the rejected rule built in. With the row taken
from the pointer modulo the size, the tracker run fails at tile 63 of the wrap, which the tile after the
wrap overwrote. With the slice's ``wr`` copy advanced as the commit leaves, it fails first at the
refused commit, where 16 beats leave from the refused tile.

``job_done`` itself is not seen at the ports, and ``JOB_STATUS`` is the evidence that the specification
gives software. A read's answer and the next request's crossing take more than 20 core cycles, so the
configuration case confirms the order as software sees it, and cannot show a ``job_done`` that comes
early by less than that. The same holds for the ring's answer to ``BUF_CFG``, which leaves more than 10
core cycles after the slices hold the configuration.

A link drop in the middle of a fill tile is not run. The interface specification lets the router drop
its link only between tiles and does not support a resend, so such a drop has no outcome to check at the
ports. Drops between fill tiles, with the fill queue empty and with it backed up, and drops in mid-drain
are run in ``+test=noc``.

2.2 Fill rows for an unknown buffer
-----------------------------------

The noc run fills a buffer of exactly one BF16 tile (16 rows) five times, each time with a tile and then
a whole tile behind it on the same rows. In the last four, the flits below name a buffer of
``NUM_BUFFERS`` or more, so a dropped place holds the row of the whole tile before, which the model's
``fill_rows_kept`` gives. The slices keep ``FILL_ROW`` until reset, so each case uses its own slice pair.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Case
     - Flits dropped
     - Rows dropped
   * - Middle row
     - 30
     - Row 7 of slices 2 and 6, row-major layout
   * - Last row
     - 63
     - Row 15 of slices 3 and 7, which ends their tile
   * - First row
     - 1
     - Row 0 of slices 1 and 5, right after a tile of the same buffer
   * - Whole tile
     - 0 to 63
     - Every row of every slice, 64 drops against 8 router credits

After each tile the bench checks ``ERROR`` for exactly the ``FILL_ROW`` flags of the pairs that dropped
a row so far, all 8 router credits back, ``BUF_PTR`` of the low slice of each dropping pair (R rows
committed, or none for the whole tile), and then unpacks the tile and the whole tile behind it against
the model. On the fill writer that dropped a row only at the start of a tile, the middle and last cases
fail on the unpacked data (the dropped row was written), and the first case fails on ``BUF_PTR``
(15 rows committed in slices 1 and 5) and then hangs. The whole-tile case fails there only after that,
since the old writer also drops every row of a tile that starts with an unknown buffer. ``make bench-fill-drop-case`` builds that writer
from ``tests/cases/fill_drop_start_only.patch`` and shows the failure.

3. Assertions
=============

The checks below run in every run from the end of the first reset.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Where it is seen
   * - No transfer while a domain is in reset
     - ``unp_valid``, ``pck_ready``, ``noc_in_credit``, ``noc_out_valid`` and ``noc_out_active`` low from
       the fifth core edge after ``rst_core_n`` falls, and ``ring_out_valid`` low from the fifth ring edge
       after ``rst_ring_n`` falls, until the pin rises
   * - Unpack beat held until taken
     - ``unp_valid``, ``unp_data`` and ``unp_last`` stable while ``unp_ready`` is low
   * - NoC credits within the depth
     - The router never holds more than 8 fill credits, and the DMU never sends a drain flit without a
       credit counted at an earlier edge
   * - Fill credits at link-up
     - Credit ``k`` of those owed for the queue entries that the DMU cannot be holding arrives ``k`` cycles
       after the link's first cycle
   * - Drain flits lost at a link drop
     - At most three for each drop, found by the data of the flits that follow
   * - Known handshakes
     - No unknown value on the valid, ready, credit and active outputs out of reset
   * - Free-space check and pointer update in one cycle (rule 1)
     - ``BUF_PTR`` equal in every slice after every phase, no ``OVERFLOW`` in normal traffic, and a
       one-tile buffer run at the rate of its commits and releases
   * - Commit reaches the unpacker within 6 cycles (rule 2)
     - First unpack beat within 38 cycles of the tile's last pack beat, the sum of the latency bounds in
       the specification
   * - Read data in the access cycle (rule 3)
     - One read a cycle in each slice, seen only as the full-rate unpack figure

4. Figures
==========

The runs print the figures below. The throughput figures are the mean cycles between the last beats of
consecutive tiles, leaving out the first tile of each phase.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Figure
     - Target
     - Run and phase
   * - ``tile_cycles``
     - 16
     - workload, unpack and pack at once, the slower of the two
   * - ``xpose_tile_cycles``
     - 32
     - workload, full-transpose unpack
   * - ``fill_tile_cycles``
     - 20
     - workload, unpack and pack with NoC fill, the slowest of both streams in both layouts
   * - ``xpose_pack_tile_cycles``
     - 16
     - workload, pack beside a full-transpose unpack, the slowest of the four pairs of layouts
   * - ``xpose_beside_pack_tile_cycles``
     - 32
     - workload, the full-transpose unpack beside pack over its first eight tiles, the slowest of the four
       pairs of layouts
   * - ``peak_start_ns``, ``peak_end_ns``
     - 
     - workload, the window of the power analysis
   * - ``commit_to_unpack_cycles``
     - 38
     - tracker, the worst tile

5. Running
==========

``make bench`` builds the bench in Verilator under ``build/tb`` and runs every run, and ``make bench-sim``
runs them in the four-state simulator. Both print one line for each run and close with a count of the runs
passed and failed. ``BENCH_DEFINES=DMU_NUM_BUFFERS=24`` builds for another buffer count. The stuck bits of
``+test=bist_fault`` are given as a comma-separated list of ``SLICE.MACRO:BIT:VALUE``, which both the macro
models and the bench read. A model takes an entry when its own path holds the slice's instance and, after
it, the wrapper's instance, each as a whole name. The names are matched apart because a flattened netlist
joins them (``u_u_bank0.u_macro`` or ``u_bank0/u_macro`` for the RTL's ``u_bank0.u_macro``). The make targets plant bit 5 of slice 1's bank0 at 1, bit 77 of slice 3's bank1 at 0,
bit 12 of slice 4's stage0 at 1 and bit 40 of slice 6's stage1 at 0, and the sign-off run list gives the
same plusarg (``+test=bist_fault +stuck_at=u_slice_1.u_bank0:5:1,u_slice_3.u_bank1:77:0,``
``u_slice_4.u_stage0:12:1,u_slice_6.u_stage1:40:0``).

The design is built with 12 buffers. The landing checks also run every run at 24, the top of the allowed
range, with ``make bench BENCH_DEFINES=DMU_NUM_BUFFERS=24``. This is not an extra bench of the sign-off
configuration, because sign-off's mutant check simulates every bench on the RTL as Yosys reads it, with
the design's own 12 buffers, where the buffer numbers above 11 that the bench then uses are refused.

The bench's loops over the elements of a tile, in the bench and in the reference model, run flat over
more than 64 passes, and the conversions of a whole tile are called only through the out-of-line
functions of ``tb/dmu_tb_flow.svh``. Verilator unrolls shorter loops and inlines every other call, and
nested loops over elements more than doubled the bench's C++ and its build time.

6. Results
==========

The table below gives the runs on the RTL as it stands, in Verilator with ``NUM_BUFFERS`` at 12, from
``signoff run signoff/dmu.toml --only lock,design,bench`` on commit ``a392c51``, which passes all twelve
and gives 26.5 s of simulation for them together (``rtl_simulation_s``), against the 40 s allowed; the
tracker run's two sweeps of ``BUF_CFG`` at a commit take most of the rise from 8.4 s. The times in the
table come from the command lines of ``make bench`` on a loaded machine, 12.3 s together before those
sweeps; with them the tracker run took 16.0 s at 12 buffers and 21.5 s at 24. ``signoff run
signoff/dmu.toml --only coverage`` gives 99.9% of the RTL's lines and 99.6% of its branches. All twelve
runs also pass at 24 buffers in Verilator (``make bench BENCH_DEFINES=DMU_NUM_BUFFERS=24``), at both
counts in the four-state simulator (``make bench-sim``), and there from a random start state of the
design for the workload, noc, tracker, reset_core, ring and bist runs. Every case of section 2.1 passes,
so the RTL shows no miss against the specification's rules on buffers and configuration.

The workload row is from the RTL with pack's row store and the paced transpose reads, where ``signoff run
signoff/dmu.toml --only bench,goals`` (run ``arb_top``) passes all twelve runs with 9.9 s of
simulation, and ``make bench`` took 1.1 s for the workload. For that change the twelve runs were repeated
at 24 buffers, and the workload from two random start states, in the four-state simulator only. Coverage
and mutants were not run again.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 54

   * - Run
     - Result
     - Time (s)
     - Figures
   * - workload
     - pass
     - 1.1
     - ``tile_cycles`` 16, ``xpose_tile_cycles`` 32, ``fill_tile_cycles`` 19 (face layout 17,
       row-major 19), ``xpose_pack_tile_cycles`` 16 and ``xpose_beside_pack_tile_cycles`` 32 (16 and 32
       in each of the four pairs of layouts)
   * - formats
     - pass
     - 0.2
     - 
   * - transpose
     - pass
     - 0.3
     - 
   * - noc
     - pass
     - 0.7
     - 
   * - backpressure
     - pass
     - 0.5
     - 
   * - tracker
     - pass
     - 16.0
     - ``commit_to_unpack_cycles`` 27, pointer wrap phase 1,840 cycles; with the fill writer idle, tile 0
       of the pack sweep commits after the write at 52 of its 81 starts
   * - reset_core
     - pass
     - 0.2
     - 
   * - reset_ring
     - pass
     - 0.1
     - 
   * - reset_tap
     - pass
     - 1.8
     - 
   * - bist
     - pass
     - 3.1
     - 
   * - bist_fault
     - pass
     - 3.1
     - 
   * - ring
     - pass
     - 0.4
     - 

With the fill drop cases of section 2.2 and the cases below (commit ``671fcce``), ``signoff run
signoff/dmu.toml --only bench`` (run ``fill_top``) passes all twelve runs with 11.9 s of simulation, and
the slice's (run ``fill_slice``) passes them too, with 13.6 s. One commit earlier (``200fdf6``, whose
waiting-unpack case used sizes of 128 and 256 rows) ``make bench`` passed all twelve runs at 12 and at 24
buffers, and the four-state simulator passed the noc, formats and backpressure runs at 12, the last
again on commit ``671fcce``. Coverage and the other runs in the four-state simulator were not run again.

Sign-off's mutant check was run at both levels on commit ``be13b50``, with the slice's bench list of
commit ``4e79dc3``, before the cases below were added (``signoff run signoff/dmu.toml --only mutants``,
run ``mut_top_before``, and the same for ``signoff/dmu_slice.toml``, run ``mut_slice_before``). It was run
again on the bench with those cases, at the top on commit ``200fdf6`` (run ``mut_top``) and in the slice
on commit ``671fcce`` (run ``mut_slice``). The slice's second draw also takes three mutants from the
fill writer's new drop logic, and all three are caught. The counts are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Draw
     - Top before
     - Top after
     - Slice before
     - Slice after
   * - All modules (26 of 30 needed)
     - 27
     - 27
     - 26, one more proved equivalent
     - 28, one more proved equivalent
   * - Control logic (14 of 20 needed)
     - 16
     - 17
     - 15
     - 15

In the whole sign-off runs of commit ``e62564b`` (top run ``ck20``, slice run ``route6``) the top's draw
caught 27 of 30 and 17 of 20, and the slice's 29 of 30, with two more proved equivalent, and 15 of 20;
each of their survivors is one of those listed below. On the present RTL (commit ``9906653``) the top's
draw in the landing checks caught 28 of 30 and 17 of 20. The slice's draw in run ``route7`` caught 25 of
30, with one more proved equivalent, against the 26 needed. With the workload run's phase of pack beside a
transpose and NoC fill (commit ``17e1300``), ``signoff run signoff/dmu_slice.toml --only mutants`` catches
26 of 30, with one more proved equivalent, and 16 of 20. Its survivors of the draw of all modules are in
the table below, and so are its survivors of the control draw. With the loop from pack's commit row to
unpack's first read shortened to 9 cycles (commit ``1569a04``), the slice's draw in run ``route9``
caught 27 of 30, with two more proved equivalent, and 16 of 20, with the same survivors, and the top's
draw in the landing checks caught 28 of 30 and 17 of 20. With the claim heads that follow their own pointer
copies, the slice's draw in run ``route10`` caught 27 of 30, with three more proved equivalent, and 16 of
20, with the same survivors as ``route9`` (``make signoff`` at commit ``1e3d2dd``). With the claims held
through a copy's pass, the slice's draw in run ``route11`` caught 26 of 30, with two more proved
equivalent, and 16 of 20, and the top's draw in run ``ck31`` caught 28 of 30 and 17 of 20; every survivor is one listed
below (``make signoff`` at commit ``2060dbb``). In an earlier sign-off
run of the same RTL and slice (commit ``847c639``) the prover left the release fields' mutant of
``dmu_unpack.sv:205`` undecided, so that run counted it as a survivor and caught 26 of 30. Every survivor of the two first runs is listed below with what it
changes, why no run failed, and what covers it now. Each is named by the line at which its statement
stands in the present RTL. The top's draw places a mutant in one instance (slice 1's packer, for
example), and the slice's draw in slice 0.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Mutant
     - Change and why no run failed
     - Now
   * - ``dmu_pack.sv:77``, ``tile_encode`` stuck at 1 (top, control)
     - A BF16 tile may start while the encoder still holds the rows of an encoded tile, so rows of both
       reach the row store in one cycle and one is lost. Every encoded tile of the bench was followed by
       a BF16 tile only after the next job's ring write, with the pipeline empty.
     - Caught by the formats run's BFP8 tile followed by a BF16 tile with no gap. A copy of the RTL with
       ``tile_encode`` stuck in every slice fails that case on the BF16 tile's data.
   * - ``dmu_slice_ctl.sv:305``, bit 7 of buffer 10's size stuck at 0 for the packer (slice)
     - The packer sees a smaller buffer than the unpacker, so its free-space check and its wrap differ.
       No bench buffer 10 had that bit in its size.
     - Caught by the backpressure run, in which every buffer is 144 rows, so the packer sees 16 rows,
       wraps its second tile onto the first tile's rows, and the unpacker reads other rows.
   * - ``dmu_slice_ctl.sv:278``, bit 7 of buffer 8's write copy set on every update (slice)
     - The unpacker sees 128 rows more than were committed and reads ahead of the packer. Every unpack
       of the bench followed data packed at full rate, so the rows it read early were already written.
     - Caught by the backpressure run, in which every buffer's unpack job of two tiles waits ahead of
       its data and the second tile is packed 100 cycles after the first.
   * - ``dmu_tracker_section.sv:204``, a release not credited with the same slice's commit in its
       cycle (top, control)
     - A release that fits only with a commit of the same buffer and slice in the same cycle is refused
       and flags ``UNDERFLOW``. A reader releases only rows that its slice's copy shows written, and the
       copy trails the tracker, so in legal traffic every release fits on its own. The case needs a
       ``BUF_CFG`` write that empties a buffer while a tile is held, then that tile's release and a
       commit in one cycle of one slice.
     - Not caught. The ports give only bounds on the commit and release latencies, so the bench cannot
       place both in one cycle.
   * - ``dmu_bank_arb.sv:93``, read alternation inverted (top)
     - The read gap is asked for on the wrong bank, which changes only the order of reads, pack and
       fill writes. Every rate stays within its target, since all runs pass with it.
     - Not caught. The specification bounds these rates only by their targets.
   * - ``dmu_unpack.sv:112``, transposed and exponent-row reads also wait on claims (top, control)
     - These reads do not use the lane FIFO, so the extra wait comes only while the FIFO is claimed
       full, which needs ``unp_ready`` held low. At full rate the transposes keep 16 and 32 cycles a
       tile.
     - Not caught. It changes only the restart after back-pressure, which has no bound.
   * - ``dmu_pack.sv:522`` of the earlier RTL, a refused pack row on bank 0 never asks for a read gap
       (slice, control)
     - Pack waited longer behind a row-major read on bank 0. Pack beside a full transpose still met 16
       cycles a tile in every pair of layouts.
     - No longer in the RTL. A refused pack row no longer asks for a gap in the read, so the statement
       and its signal ``wr_waiting`` are gone.
   * - ``dmu_pack.sv:505``, a bit of bank 1's head number inverted in the age compare (slice)
     - When both bank slots load in one cycle, the wrong slot can be taken as the older, so a tile's
       commit row may be written a few cycles before the older row on the other bank. That row is
       written long before any reader reaches it, since the commit takes 4 cycles to reach the slice's
       copy and the read follows.
     - Not caught. No port shows the order of the two writes. A probe on a copy of the RTL that removed
       the order guard altogether passed every bench run too: commit rows overtook older rows of their
       tile by 1 to 3 cycles (26 times in the workload run, 32 in the transpose and formats runs), while
       a commit reached the slice's pointer copy 7 cycles after its row was written (5 on the present RTL). No bench check can
       see it at the ports, and the bench reaches into no instance of the design.
   * - ``dmu_fill.sv:311``, the fill writer's ``slot_older`` held at reset (slice,
       control)
     - The same hazard in the fill writer. The older row is granted within 6 cycles, and a reader's
       first read comes about 11 cycles after the commit.
     - Not caught, for the same reason.
   * - ``dmu_xpose.sv:360``, ``!low_valid`` stuck at 1 in the load of ``low_data`` (top, control)
     - ``low_data`` is also loaded with the high half when a pair is taken. Equivalent: it is read only
       while ``low_valid`` is 1, and the pop that raises ``low_valid`` loads it in both versions.
     - Equivalent
   * - ``dmu_unpack.sv:205``, ``issue_last`` inverted in the load of the release fields (slice)
     - The fields are loaded in every cycle but the tile's last read, which the cycle before already
       loaded with the same tile's values. They differ only in cycles without a release, which the
       tracker ignores. Equivalent at the top's ports.
     - Equivalent at the top
   * - ``dmu_unpack.sv:127``, ``exp_phase`` stuck at 1 in the transpose's read pacing (slice)
     - The full transpose's beat reads go unpaced, one a cycle, and hold a bank for up to 8 cycles. Pack
       beside the transpose still met 16 cycles a tile in the four pairs of layouts without fill.
     - Caught by the workload run's pack beside a row-major full transpose and NoC fill into a third
       buffer, which reads 16.33 cycles a tile with the mutant and 16 without it.
   * - ``dmu_bank_arb.sv:119``, bit 1 of the fill row's wait count inverted (slice)
     - A waiting fill row is taken as urgent after 5 cycles instead of 6 (``FILL_PATIENCE``). In the
       workload run this happens 18 times, and every unpack, pack and fill tile still ends in the same
       cycle; only the cycle in which one fill row is written moves.
     - Not caught. No port shows when a single fill row is written, and the bench bounds the fill by its
       rate alone.
   * - ``dmu_pack.sv:99``, pack's stall flag raised without a tile and a lane beat (slice)
     - The flag also rises while pack waits for a tile or a beat with its claims full. It reaches only the
       read gap request, which a waiting fill row holds back in the same cycles: in the workload run the
       mutated flag differs 5 times, each with a fill row waiting. About 750 variants of traffic (pack
       pauses, shifted bank phases, random pack gaps, one buffer of several sizes), run as a probe that is
       not committed, showed no difference at the ports.
     - Not caught
   * - ``dmu_noc_drain.sv:44``, reset of a drain stage's pop register removed (top)
     - The register takes the load decision, itself a reset register, every cycle, and the read pointer
       that it moves is reset too. Equivalent for every reset of two or more core cycles, which the
       reset synchronizer always gives.
     - Equivalent
   * - ``dmu_slice.sv:102``, bit 1 of slice 6's number stuck at 1 (top)
     - Slice 6's number has that bit set, and the register loads the tie every cycle, so only the state
       before the first clock edge differs.
     - Equivalent
   * - ``dmu_tile_claim.sv:151``, reset value of the drain claim's settle count (slice, control)
     - The count is read only in the run state, which is entered only through the load state, and that
       writes it.
     - Equivalent
   * - ``dmu_slice_ctl.sv:629``, the drain release's pending buffer loaded every cycle (slice, control)
     - The release buffer changes only at the edge that raises the release's valid, so the register
       holds the same value.
     - Equivalent at the ports
   * - ``dmu_fifo.sv:63``, the pack job queue's full flag stuck at 0 (slice, control)
     - The top counts a job as held from its broadcast until two cycles after its ``job_done`` and
       answers ``FULL`` at 4, and the slice pops its queue when a job starts, so the queue never fills.
     - Unreachable from the top's ports

The bench's Verilator build, with the flat loops of section 5, writes about 21 MB of C++ and compiles it
in 135 s on two threads (4.1 minutes of processor time). With nested loops it wrote 40.9 MB and took 200 s
(6.5 minutes), both measured on the same RTL and machine load with the build command of ``make bench``.
About half of the remaining C++ is the model of the slice itself.

Some rules are not checked at the ports. Rule 3 is seen only through the full-rate unpack figure.
``ERROR.DRAIN_LAST`` and ``ERROR.XBAR_CONFLICT`` flag faults inside the block that no sequence at the
ports can cause. A link drop in the middle of a fill tile is not run (section 2.1). Gate-level runs of the same bench are made by sign-off.
Of the claimers' hold while a copy passes the head, only the part that covers the move's one-row step is
seen at the ports: the tracker run's pack sweep fails without it (start -9). A tile or fill row claimed
in the cycle in which the copy first shows the pass, or in the next, lands in rows that the late commit
counts, which at the ports reads the same as a claim made just before the commit landed, so those terms
(``lead[9]`` and ``behind`` of the tile claim, ``lead[9]`` of the fill writer) are held by no test.

7. Exit criteria on the final netlists
======================================

The final netlists are simulated in the four-state simulator from an unknown state, with the kit's cell
models without their timing and the bench's macro models. Each make target reads the top and slice runs
that sign-off judges, or those given as ``TOP_RUN`` and ``SLICE_RUN``, from ``FINAL_BUILD`` (``BUILD``
unless given) and writes under ``BUILD``. The macro models are behavioural, so these runs say nothing of
the macros' timing.

7.1 Control outputs after reset
-------------------------------

``make xprop-final-top`` runs the three clocks at their functional periods (1 ns, 5 ns and 40 ns),
asserts the three resets from time zero and releases them together at 400.1 ns, away from every clock
edge. Every other input is held at 0, and ``tms`` at 1 so that the TAP stays in Test-Logic-Reset. The
control outputs are taken from the top's RTL port list: every single-bit output whose name ends in
``valid``, ``ready``, ``credit`` or ``active``, and ``tdo``. Each is sampled between the edges of its own
domain's clock, and passes when it is known at the release and at every sample of the next 1,300 ns
(1,300 core, 260 ring and 32 TCK cycles).

The results on top run ``m9`` with slice run ``route5`` are listed below. Edges in reset are counted from
time zero, and cycles from the release.

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 24 16

   * - Output
     - Clock
     - Known in reset from edge
     - Known after release from cycle
     - Value at the end
   * - ``unp_valid``
     - ``clk_core``
     - 3
     - 0
     - 0
   * - ``pck_ready``
     - ``clk_core``
     - 3
     - 0
     - 1
   * - ``noc_in_credit``
     - ``clk_core``
     - 1
     - 0
     - 0
   * - ``noc_out_active``
     - ``clk_core``
     - 3
     - 0
     - 1
   * - ``noc_out_valid``
     - ``clk_core``
     - 3
     - 0
     - 0
   * - ``ring_out_valid``
     - ``clk_ring``
     - 3
     - 0
     - 0
   * - ``tdo``
     - ``tck``
     - 1
     - 0
     - 0

The other outputs are reported and not judged. With no traffic, every bit of ``unp_data``,
``noc_out_data`` and ``unp_last``, 15 of the 16 bits of ``noc_out_hdr``, 55 of the 64 bits of
``ring_out_data`` and 27 of the 32 bits of ``scan_out`` stay unknown, because the registers behind them
have no reset. Note that ``unp_last`` is therefore unknown whenever no beat has been sent.

``make xprop-final-top-case`` copies the top netlist with the register behind the output named in
``tests/cases/xprop_unreset_output.txt`` (``ring_out_valid``) loading its own inverted output, so that it
never leaves the unknown state, and must fail on that output alone. On ``m9`` it fails with
``ring_out_valid`` unknown at all 261 samples and the other six outputs passing.

7.2 BIST with planted faults
----------------------------

``make bist-sim-final`` resets the design, starts BIST through the TAP, polls ``BIST_STATUS`` until all 32
done bits are set and requires no fail bit. ``make bist-sim-final-fault`` plants the stuck bits of section
5, two in banks and two in staging macros, and requires exactly those four fail bits. The bench reads back
from each macro model the bits that it took, and the run fails unless every planted bit is taken by its
own model and no other. The faults of top run ``m9`` with slice run ``route5`` are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 12 14 12 12

   * - Planted fault
     - Macro
     - Data bit
     - Stuck at
     - Taken by model
     - Fail bit
     - Read
   * - ``u_slice_1.u_bank0``
     - 4
     - 5
     - 1
     - yes
     - 4
     - 1
   * - ``u_slice_3.u_bank1``
     - 13
     - 77
     - 0
     - yes
     - 13
     - 1
   * - ``u_slice_4.u_stage0``
     - 18
     - 12
     - 1
     - yes
     - 18
     - 1
   * - ``u_slice_6.u_stage1``
     - 27
     - 40
     - 0
     - yes
     - 27
     - 1

The other 28 fail bits read 0. ``make bist-sim-final-broken`` plants bit 63 of slice 2's stage1 at 1 in
a run that expects no failure, and must fail.

7.3 Scan shift
--------------

``make scan-sim-top`` traces the top's chain definitions from the database of ``SCAN_STAGE`` (``make
scan-chains-top``), writes the netlists of that database and of the slice, loads SCAN_MODE through the TAP
with the resets held off and shifts all 32 chains at once at the 10 ns shift period. A pseudo-random bit
stream enters every chain, and each bit must leave its chain exactly its length in cycles later,
complemented where the definitions say the chain inverts. Before the shift the bench refuses definitions
that hold other than 32 chains, whose longest chain is more than 3% longer than the shortest, or in which a
crossing between clock trees or domains has no lockup latch. Its report gives each chain's length and
every lockup latch with the crossing that it sits on.

``make scan-sim-top-broken`` bypasses one top register of chain 17 in a copy of the top netlist and must
fail on chain 17 alone. ``make scan-sim-lockup-case`` gives the bench the hand-made definitions in
``tests/cases/scan_chains_no_lockup.txt``, where a ring-domain segment runs into a core register without a
latch, and must refuse them for that crossing.

7.4 Results
-----------

The table below lists the simulations of the exit criteria made on top run ``m9`` with slice run
``route5``, and the scan shift simulations made on top run ``scan1``, built on the same slice run with the
chain ends of section 10.3 of the specification. Times are wall times on a shared machine.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 24 10

   * - Report
     - Make target
     - Limit
     - Result
     - Run
   * - Control outputs after reset
     - ``xprop-final-top``
     - Every control output known from the release on
     - Pass, 7 of 7 known from cycle 0 (10.3 s)
     - ``m9``
   * - An output register without reset
     - ``xprop-final-top-case``
     - Must fail on that output alone
     - Fails on ``ring_out_valid`` alone
     - ``m9``
   * - BIST of 32 macros through the TAP
     - ``bist-sim-final``
     - All 32 done, no fail bit
     - Pass, done by core cycle 6,056 at a 10 ns core period (18.9 s)
     - ``m9``
   * - BIST with a fault in each macro type
     - ``bist-sim-final-fault``
     - Exactly the planted macros fail, each on its own bit
     - Pass, fail bits ``0x08042010`` (18.6 s)
     - ``m9``
   * - BIST with an unexpected fault
     - ``bist-sim-final-broken``
     - Must fail
     - Fails with fail bits ``0x00000800``
     - ``m9``
   * - Scan shift through every chain
     - ``scan-sim-top SCAN_STAGE=6_final``
     - Every bit out of all 32 chains, balance within 3%, a latch at every crossing
     - Pass, 4,180 or 4,181 bits a chain, lengths 4,163 and 4,164 (0.02%), 71 latches on 71 crossings
     - ``scan1``
   * - Scan shift with a bypassed register
     - ``scan-sim-top-broken SCAN_STAGE=6_final``
     - Must fail on chain 17 alone
     - Fails on chain 17 alone, 2,114 of 4,180 bits wrong (50 s)
     - ``scan1``
   * - Chains without a lockup latch
     - ``scan-sim-lockup-case``
     - Must be refused before the shift
     - Refused on chain 1's crossing from the ring clock mux to ``clk_core``
     - case file

The scan shift simulation of run ``scan1`` was also made on its placed netlist (``SCAN_STAGE=3_place``),
with the same chain definitions and the same result. The sign-off runs of both levels were not run with
these. The reset simulation releases the three resets together and sends no traffic. Each reset alone, in
mid-traffic and with an access in the first cycle after it, is covered by the bench's reset runs of
section 2.
