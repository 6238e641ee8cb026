==================================================
Layout of the mended RTL (route7, ck22)
==================================================

1. Cause
========

Seven RTL defects were seen at the ports of the RTL of commit ``098d851``, and the workload run measured
the stream rates in one format and, at full rate, one layout. The mends, each with a bench case that
fails on ``098d851`` and passes after it, are these.

* Row-major BF16 unpack and pack at once ran at 18 cycles a tile. The gap request for a pack row refused
  twice behind a read that stays on its bank took a slot from the read at every meeting and kept the
  two streams in one phase. It is gone. Pack's row store grew from 9 to 12 rows, and pack asks for a read
  gap only while its store is full and no fill row waits.
* Row-major BF16 unpack and pack on one buffer beside NoC fill ran at 20.7 cycles a tile. An urgent fill
  row that is the fill's only waiting row now waits up to 6 cycles for the slot that a row-major pack
  run leaves idle, instead of taking one from the run.
* BFP8 streams ran at 17 cycles a tile. The unpacker keeps the upper half of row 7 from its first read
  for the last beat and reads the next BFP8 tile's exponent row in that slot, and pack takes a beat that
  claims no row whatever its claim count.
* A drain flit could leave without a credit after a link drop of one or two cycles, and fill flits that
  both sides had counted were lost at a drop between tiles. Decided drain flits are withdrawn at an edge
  without the link, and the fill queue and flit count are kept across a drop, with a credit for each free
  entry at link-up.
* Tile claims came from copies of the slice's heads taken at a job's start, so a ``BUF_CFG`` write of a
  buffer in use stopped its pack job, and two writers or two readers of one buffer broke. Each claimer
  now takes the head from the slice in every cycle in which it does not claim, and two claims of one
  buffer in one cycle are ordered.
* The transpose unit and the unpacker kept using the macros while BIST held them. Their reads now wait
  at the macros until BIST lets them go.

The workload run measures every pair of stored formats of reader and writer, both layouts, one buffer
and two, with and without NoC fill (130 cases), each stream alone in every format and layout, and the
two defects' own cases. Commit ``9906653`` passes all twelve runs at 12 and 24 buffers in Verilator and
in the four-state simulator, with ``FIGURE tile_cycles`` 16 and ``fill_tile_cycles`` 19.25.

2. First try at commit 0eb487b
==============================

The first layout took the RTL before the row store of 12 rows and the fill row's wait. ``make signoff``
laid out the slice in 7 minutes (the flow's final report read +85.9 ps), and the top's placement read
+44.5 ps at SS with 2,758 track-gcells of first global route overflow. Two faults stopped it.

.. code-block:: text

   [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin
   'clock_bin_7_11_1_0/A': clock_bin_7_11_1_0 is under dont_touch
   Error: timing_eco.tcl, 187 RSZ-3017

   error run: make exited with 2: Vbench___024root__9.cpp:6222:79: error: '__Vfork_6__sync' was not
   declared in this scope

* The timing ECO's levelling pads went ahead of a buffer of the tree by script for the first time, and
  the tree's buffers are held against repair. The ECO now lifts the hold around the pads, as the tree's
  own balance does (commit ``70a8ece``). Rerun on the same database, the first round put 40 pads ahead of
  30 gates and buffers and copied one gate.
* The slice's sign-off could not build its bench: Verilator's split output declared the synchronisation
  object of a fork-join in one part of a long initial process and used it in another. The bench's three
  new fork-joins were rewritten as a process of its own and a wait (commits ``cb2d254`` and
  ``9906653``); the second was found by the landing checks' coverage build, which stopped a second try at
  commit ``70a8ece`` after 25 minutes.

3. Run at commit 9906653
========================

``make signoff SIGNOFF_RECORD=--record`` on an empty build laid out slice run ``route7`` in 7.5 minutes
and top run ``ck22`` in 30 minutes, with no router violation left and the last timing ECO round reading
+12.2 ps of setup and +1.0 ps of hold in the flow's own report. The slice's sign-off run took 2 hours and
48 minutes (41 to 48 minutes at ``098d851``), most of it in the mutant check and the netlist simulations of
the longer workload run, so the top's sign-off run had not started when the run was stopped. The top's
sign-off, the project's own checks of the top and the hand-off were not run on ``ck22``.

The slice's figures against run ``route6`` (commit ``6e3075a``) are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route6
     - route7
   * - Cells after synthesis
     - 48,117
     - 51,199
   * - Cell area (um2)
     - 9,484
     - 9,906
   * - Worst setup, every mode and corner (ps)
     - +61.1
     - +43.9
   * - Worst hold (ps)
     - +10.9
     - +11.4
   * - Power (mW)
     - 51.3
     - 52.6
   * - Static drop
     - 0.191%
     - 0.198%
   * - Mutants, all modules (26 of 30 needed)
     - 29
     - 25, one more proved equivalent
   * - Mutants, control logic (14 of 20 needed)
     - 15
     - 16

Every check of the slice's run passed but the draw of all modules' mutants:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 6161 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL dmu_slice (not signed off): 27 passed; failed: mutants; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

The five survivors of that draw lie in the mended logic or beside it: ``dmu_bank_arb.sv:119`` (a bit of
the fill row's wait count inverted), ``dmu_unpack.sv:205`` (the release's job-last flag loaded on the
wrong edge), ``dmu_unpack.sv:127`` (the exponent phase taken as always set in the pacing of the issue),
``dmu_pack.sv:505`` (a bit of the sequence distance of the row store) and ``dmu_pack.sv:99`` (the stall
flag for pack's read gap raised whenever the claims are full). No test was added for them yet.

4. Not met, and not done
========================

* The slice's floorplan is 55.3% full against the specification's start of 52% (the floorplan check
  allows 50 to 54%). The outline is the one sized at RTL freeze, and the locked die area keeps it. The
  mends added 585 registers and 358 um2 of synthesized area to each slice, most of it the row store of 12
  rows. A store of 10 rows read 54.4% at the floorplan and 17.25 cycles a tile (pack with a row-major BF16
  read beside face-layout pack on one buffer), so it misses both. The miss stands in ``signoff/pending``
  and fails the landing checks' floorplan step.
* The top's first global route read 4,435 track-gcells (north 1,387, mid 82, south 2,700, centre 45,
  slices 221), against 3,596 on ``ck20``; the target stays open.
* No layout was tried with other settings, and the first try's slice sign-off was not completed.
