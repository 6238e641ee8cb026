=====================
DMU Integration Notes
=====================

1. The Block in the Tile
========================

The DMU is a hard block of 619.002 x 386.370 um that sits on the tile's spine beside the math engine and the
router. It takes three asynchronous clocks and three resets, exchanges two 1,024-bit streams with the math
engine on its north edge and a 256-bit NoC port each way with the router on its west edge, and joins the
register ring, the chip's scan and the chip's JTAG chain on its south edge. Its ports, protocols and
registers are given in the "DMU Interface Specification", and its test access in the "DMU Test
Datasheet".

The figures below come from the routed top of run ``ck31`` and the routed slice of run ``route11``, which
the sign-off configurations name, both built by one ``make signoff`` from an empty build at commit
``2060dbb``, the top then mended by the sign-off ECO stage of commit ``e0cbc78``; both levels give ``SIGNOFF PASS``. Release 1.0 is not declared: one target of the
floorplan stays open (the README lists it).

2. Pins
=======

2.1 Edges
---------

The pins are placed by interface on the edges listed below. Signal pins stay below M8, since M8 and M9
carry only power.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Edge
     - Layers
     - Pins
   * - North
     - M5, M7
     - ``unp_*`` and ``pck_*`` (2,054 pins)
   * - West
     - M4
     - ``noc_in_*`` and ``noc_out_*`` (550 pins)
   * - South
     - M5
     - ``clk_core``, ``clk_ring``, ``tck``, ``rst_core_n``, ``rst_ring_n``, ``trst_n``, ``ring_*``,
       ``scan_*``, ``tms``, ``tdi``, ``tdo`` (204 pins)
   * - East
     -
     - none

2.2 North-edge order
--------------------

Each stream lane leaves the slice that owns it straight north, so the north edge is grouped by slice
column. Lane ``s`` of both streams stands above slice column ``s % 4``. The north-row lane's pins are on
M5, each right above its slice pin, and the south-row lane's pins are on M7, each halfway between two of
them, so the two lanes of a column alternate bit by bit. The groups from west to east are listed below
(x of the pin centres, runs ``ck25`` and ``ck28``). In columns 2 and 3, which
are mirrored, the bits run downwards.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - x (um)
     - Pins
     - Bits, west to east
   * - 89.1 to 120.0
     - ``pck_data``, column 0
     - 0 and 512, 1 and 513, ... 127 and 639
   * - 120.8 to 151.6
     - ``unp_data``, column 0
     - 0 and 512 ... 127 and 639
   * - 242.9 to 273.7
     - ``pck_data``, column 1
     - 128 and 640 ... 255 and 767
   * - 274.6 to 305.4
     - ``unp_data``, column 1
     - 128 and 640 ... 255 and 767
   * - 310.8 to 315.8
     - handshakes
     - ``unp_valid``, ``unp_ready``, ``unp_last``, ``pck_valid``, ``pck_ready``, ``pck_last``
   * - 321.4 to 352.1
     - ``unp_data``, column 2
     - 383 and 895 ... 256 and 768
   * - 353.0 to 383.8
     - ``pck_data``, column 2
     - 383 and 895 ... 256 and 768
   * - 475.2 to 505.9
     - ``unp_data``, column 3
     - 511 and 1023 ... 384 and 896
   * - 506.8 to 537.6
     - ``pck_data``, column 3
     - 511 and 1023 ... 384 and 896

On the west edge the NoC data bits alternate between ``noc_in_data`` and ``noc_out_data``. Bits 255:128
face the south slice row and bits 127:0 the north row, and the valid, active, credit and header pins
stand between the rows. On the south edge ``clk_core`` is at x = 313.3 um, the middle of the centre
channel, with the TAP pins west of it and ``clk_ring``, the resets and ``scan_en`` east of it. The ring
pins flank them, and the scan pins of chains ``4s`` to ``4s + 3`` stand below slice column ``s % 4``.
The floorplan script places every pin, and the LEF abstract gives each one's exact shape.

3. Clocks
=========

The clocks are listed below. The three are asynchronous to one another, and none is divided or forwarded
inside the block.

.. list-table::
   :header-rows: 1
   :widths: 14 14 40 32

   * - Clock
     - Frequency
     - Source
     - Note
   * - ``clk_core``
     - 1.0 GHz
     - Tile clock spine, shared with the math engine and the router
     - 100 MHz from the tester in ``shift`` and ``tap``
   * - ``clk_ring``
     - 200 MHz
     - Chip register-ring clock
     - Not used in ``shift`` and ``tap``
   * - ``tck``
     - 25 MHz
     - Chip TAP
     - Runs in every mode

The math engine and the router take ``clk_core`` from the same spine at a latency of 590 ps, so the block's
insertion delay from its ``clk_core`` pin is capped at 590 ps with 100 ps of skew. The measured insertion
across both levels, from the pin to every register and macro clock pin of ``clk_core`` (136,154 sinks in
``func``), is shown below. Each arrival is the mean of its early and late arrival (``make
clock-report-levels``, run ``ck31``), and the figures are the same in every mode but FF in ``shift``
and ``tap``, where a ring-domain lockup latch comes at 317.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - Corner
     - Earliest
     - Latest
     - Mean
     - Skew
     - Slice clock pins
   * - SS
     - 494.9 ps
     - 545.8 ps
     - 514.5 ps
     - 51.0 ps
     - 332.1 to 343.1 ps
   * - FF
     - 319.8 ps
     - 357.2 ps
     - 333.3 ps
     - 37.3 ps
     - 213.4 to 225.2 ps

With the 5% derate the tree reads 573.1 ps and 87.4 ps of skew at SS (88.3 ps in ``shift`` and
``tap``), and 375.0 ps and 61.3 ps at FF (72.0 ps in ``shift`` and ``tap``), within both limits. The
latest sink at SS is a register of stream lane 6's FIFO (``u_stream``), and the earliest an entry of the
fill queue (``u_noc/u_fill_queue``). The mean at SS lies 75.5 ps ahead of the 590 ps spine. The tree is built by script (the specification's section on the
clock tree).

4. Port Budgets
===============

Every budget below is the time left outside the block, counted from the mean clock arrival at the block's
registers (514.5 ps after the ``clk_core`` pin at SS in run ``ck31``), and likewise for the ring and TAP
clocks. An input may change no earlier than a mean clock edge and must be stable by the budget after it.
An output is valid from the budget before the next mean edge until that edge.

.. list-table::
   :header-rows: 1
   :widths: 30 20 16 34

   * - Ports
     - Clock
     - Budget
     - Note
   * - ``unp_*``, ``pck_*``
     - ``clk_core``
     - 350 ps
     - in and out
   * - ``noc_in_*``, ``noc_out_*``
     - ``clk_core``
     - 450 ps
     - in and out
   * - ``ring_in_*``, ``ring_out_*``
     - ``clk_ring``
     - 2.5 ns
     - ``clk_core`` in ``shift`` and ``tap``
   * - ``scan_in*``, ``scan_out*``, ``scan_en``
     - ``clk_core``
     - 4 ns in ``shift`` and ``tap``
     - 400 ps in ``func`` and ``bist``
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 16 ns
     -

A neighbour whose registers are clocked later than this mean owes the difference out of its own share.
On the 590 ps spine the math engine and the router are 75.5 ps later at SS in run ``ck31``. Their
outputs into the block must absorb that, and their inputs from it gain it in setup and lose it in hold.
In run ``ck31`` setup and hold pass at sign-off in every mode at SS, TT and FF (worst setup +2.9 ps, at the input ``noc_in_active``, worst hold +9.3 ps), at every
port included. Flat timing of both netlists (``make flat-timing``) leaves 4.9 ps of setup in ``func``
and ``bist`` at SS, and 39.3 ps of hold at SS and 10.1 ps at FF in every mode.

5. Resets
=========

The core and ring resets are synchronized inside and act on their clocks, so the clocks must run while
the resets are low, for at least 5 cycles of each domain's clock. Each reset can be asserted alone and
the resets may be released in any order. The table below gives what the neighbours see. The full
behaviour is given in the "DMU Specification", section 9.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - Seen outside
   * - ``rst_core_n``
     - ``unp_valid``, ``pck_ready``, ``noc_out_active``, ``noc_out_valid`` and ``noc_in_credit`` fall at the
       second core edge after the pin is sampled low, so no transfer is accepted after that. The first
       transfer after release is at the fourth edge. The NoC link goes down and both sides drop their
       credits. Buffers, pointers and jobs are lost. The ring still answers, with STATUS bit 0 at 1 and
       ``CORE_RESET`` for core registers.
   * - ``rst_ring_n``
     - ``ring_out_valid`` falls and arriving packets are lost. A pending core access gets no response.
       The streams and the NoC go on.
   * - ``trst_n``
     - The TAP enters Test-Logic-Reset, ``tdo`` is 0, and ``scan_mode`` and ``bist_en`` clear without TCK.
       A running BIST stops and jobs resume.

A power-up sequence is:

1. Hold ``trst_n``, ``rst_core_n`` and ``rst_ring_n`` low with ``clk_core`` and ``clk_ring`` running.
2. Release the resets. ``noc_out_active`` rises at edge 3 of the release of ``rst_core_n``
   ("DMU Specification", section 9.1), and the fill credits follow once the router raises
   ``noc_in_active``.
3. Configure the buffers (``BUF_CFG``) and wait for the ring's answer before writing jobs or sending fill
   to them.

After any time in ``scan_mode`` both the core and the ring domain are reset before functional use, and
after BIST the core is reset or the buffers are configured again ("DMU Test Datasheet", sections 3.3 and
4.2).

6. Neighbours and Software
==========================

The router, the math engine and the software that writes the ring registers must keep the rules below,
which the DMU relies on and does not check.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Who
     - Rule
   * - Router
     - Drop ``noc_in_active`` only between tiles. The DMU keeps every flit counted before a drop and does
       not accept a resend of a tile, so a tile resent after a drop in its middle leaves the buffer invalid
       until the next core reset.
   * - Router
     - Expect the drain at no more than 8 flits in 9 cycles, so a BF16 tile of 64 flits takes about 72
       cycles. Grant drain credits up to the router's own buffer depth, at most 63.
   * - Software
     - Before a ``BUF_CFG`` write, read ``JOB_STATUS`` until every job on that buffer has finished, and
       ``BUF_PTR`` until every fill tile to it is committed. The end of a job seen on the streams is not
       enough, because a pack commit can leave its slice 18 cycles after the last pack beat.
   * - Software
     - Start jobs and fills on a buffer only after the ring has answered its ``BUF_CFG`` write. The answer
       follows the slices' update with a margin of 10 core cycles at 200 MHz, and the order holds for any
       ``clk_ring`` up to about 600 MHz.
   * - Math engine
     - Register both streams within the 350 ps budget, and send pack beats only against ready, since
       ``pck_ready`` falls within two core edges of a core reset.

7. Power Connection
===================

The block's supplies are VDD and VSS on M9, fed by bumps on a 50 um pitch that alternate between VDD and
VSS by column, in an array of 12 columns and 8 rows centred on the die, 48 bumps on each rail
(the first column at x = 34.501 um, VSS, and the first row at y = 18.185 um). M9 and M8 form the block's mesh, and M7 connects
it to the channel rails and to the slices' M6 straps. Over each slice the M7 straps come in pairs every
10.8 um, and one pair stands astride the slice's centre line.

The block holds its static drop to 3% a rail at 1.25 times the peak workload, which is 2.4% at the
workload's own power, shared as 2.05% in the top mesh and 0.35% in each slice. The drop in the bumps and
the package is outside that budget. The measured figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - Power at the peak workload
     - 491.2 mW, the macros at their specified power included
     - ``ck31``
   * - Top drop, VDD and VSS
     - 1.76% (12.3 mV) and 1.78% (12.5 mV), within the top's 2.05% share
     - ``ck31``
   * - Slice drop
     - 0.163% (1.14 mV)
     - ``route11``
   * - Both levels added
     - 1.943% against 2.4%
     - ``ck31``, ``route11``

The power and the top's drops are those of sign-off's drop check on run ``ck31``, and the slice's drop is
that of the sign-off run of ``route11``. Both levels are added by ``make drop-sum``, given the two runs'
sign-off folders.

The macro power rests on the specified 6 mW a bank and 2 mW a staging macro at full rate, and every figure
that rests on the macros' typical-only models is an estimate.

8. Hand-off Views
=================

``make handoff`` writes the views below into ``build/handoff``, from the final databases of the runs that
the sign-off configurations name. A missing input stops it.
The files written from runs ``ck31`` and ``route11`` are listed here. ``MANIFEST`` in the same folder
names the runs and the commit, and ``MANIFEST.sha256`` gives each file's checksum.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Files
     - Use
     - Written from
   * - ``dmu.gds``
     - Layout of the top with the eight slices and their macros merged in
     - ``ck31``, final stage
   * - ``dmu_slice.gds``
     - Layout of the slice
     - ``route11``, final stage
   * - ``dmu.lef``, ``dmu_slice.lef``
     - Abstracts for placement and routing around the block. The slice's keeps its own M6 shapes and
       leaves the rest of M6 open, as the top routed over it
     - ``ck31``, ``route11``
   * - ``dmu_slow.lib``, ``dmu_typical.lib``, ``dmu_fast.lib`` and the same for ``dmu_slice``
     - Timing models at SS, TT and FF, each written with one corner loaded, with the routed clock tree and
       the extracted parasitics, and without the constraints' driving cells
     - ``ck31``, ``route11``
   * - ``dmu.v``, ``dmu_slice.v``
     - Final netlists with the scan chains stitched, for gate simulation and timing
     - ``ck31``, ``route11``
   * - ``dmu_synth.v``, ``dmu_slice_synth.v``
     - Synthesized netlists, before scan insertion, for equivalence checking
     - ``ck31``, ``route11``
   * - ``dmu_slow.spef`` and so on, for both levels
     - Parasitics of the final layout. ASAP7 has one set of extraction rules, so the three corners' files
       of a level hold the same extraction
     - ``ck31``, ``route11``
   * - ``dmu_func.sdc``, ``dmu_shift.sdc``, ``dmu_bist.sdc``, ``dmu_tap.sdc`` and the same for
       ``dmu_slice``
     - Constraints of each mode, written out by the timer in full, with the port budgets' reference pins
       chosen on the routed tree at SS
     - ``ck31``, ``route11``
   * - ``dmu_scan_chains.txt``
     - The 32 chains: ports, length, ordered cells with their parity, lockup latches
     - ``ck31``

The Liberty models carry the macros' typical-only views with a 10% derate, so their timing is an
estimate. The scan chain definitions come from their own generator, which traced all 32 chains of run
``ck31`` (4,386 and 4,387 cells). ``MANIFEST`` names the commit that the views were written from; for
the views of ``ck31`` it names ``2060dbb`` with local changes, the sign-off ECO stage's files of
``e0cbc78``.

Each timing model is written in a session with only its own corner loaded, since with several corners
loaded every model takes the slow corner's clock-to-output, which would hide hold misses in the level
above. ``make view-corners`` checks that each level's three models fall from SS to TT to FF. On the
views of ``ck31`` and ``route11`` the least clock-to-output is 240.4, 176.4 and 142.0 ps for
``dmu_slice`` and 337.5, 251.6 and 204.1 ps for ``dmu``, and the least clock tree path 155.9, 121.3 and
102.8 ps and 224.4, 176.1 and 150.2 ps.
