=====================
DMU Integration Notes
=====================

1. The Block in the Tile
========================

The DMU is a hard block of 601.722 x 374.490 um that sits on the tile's spine beside the math engine and the
router. It takes three asynchronous clocks and three resets, exchanges two 1,024-bit streams with the math
engine on its north edge and a 256-bit NoC port each way with the router on its west edge, and joins the
register ring, the chip's scan and the chip's JTAG chain on its south edge. Its ports, protocols and
registers are given in the "DMU Interface Specification".

2. Clocks
=========

The clocks and their sources are listed below. The three are asynchronous to one another, and none is
divided or forwarded inside the block.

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

The block's insertion delay on ``clk_core`` is at most 590 ps with 100 ps of skew, so that the math engine
and the router, clocked from the same spine at that latency, meet the port budgets. The stream and NoC
budgets (350 ps and 450 ps of outside time) count from the mean clock arrival at the block's registers,
and the block's port registers stand within 30 ps of that mean. A neighbour whose own registers are
clocked at a different latency owes the difference out of its share.

The ring answers a ``BUF_CFG`` write only after every slice holds the new configuration, and that order
rests on the time that the answer's acknowledge takes through the ring clock's synchronizer. It holds
with a margin of 10 core cycles at 200 MHz and for any ``clk_ring`` up to about 600 MHz ("DMU Design
Review", row 30).

3. Reset Sequencing
===================

The core and ring resets are synchronized inside and act on their clocks, so the clocks must run while
the resets are low. A reset must be held for at least 5 cycles of its clock. The resets may be released
in any order.

1. At power-up, hold ``trst_n``, ``rst_core_n`` and ``rst_ring_n`` low with ``clk_core`` and ``clk_ring``
   running. ``trst_n`` clears ``scan_mode`` and ``bist_en`` without TCK.
2. Release the resets. ``noc_out_active`` rises one cycle after the core leaves reset, and the fill
   credits follow once the router raises ``noc_in_active``.
3. Before a ring access to a core register, read STATUS: bit 0 is 1 while the core is in reset, and such
   accesses answer ``CORE_RESET``.
4. Configure the buffers (BUF_CFG) and wait for the ring's answer before writing jobs or sending fill to
   them. A core reset clears them. Before a buffer is configured again, read ``JOB_STATUS`` until every
   job on it has finished, and ``BUF_PTR`` until every fill tile to it is committed ("DMU Specification",
   section 7.3).
5. After any use of ``scan_mode``, reset both the core and the ring domain before functional use, since
   leaving scan mode switches the ring clock mux and the reset bypass while the clocks run.
6. After BIST every macro word is 0. Reset the core, or write BUF_CFG again, before using the buffers.

The router must drop ``noc_in_active`` only between tiles. A drop in the middle of a fill tile leaves the
buffers invalid until the next core reset.

4. Pins
=======

4.1 Edges
---------

The pins are placed by interface on the edges below. Signal pins stay below M8, since M8 and M9 carry only
power.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pins
   * - North
     - ``unp_*`` and ``pck_*`` (2,054 pins)
   * - West
     - ``noc_in_*`` and ``noc_out_*`` (550 pins)
   * - South
     - ``clk_core`` (middle), ``clk_ring``, ``tck``, ``rst_core_n``, ``rst_ring_n``, ``trst_n``,
       ``ring_*``, ``scan_*``, ``tms``, ``tdi``, ``tdo``
   * - East
     - none

4.2 North-edge order
--------------------

Each stream lane leaves the slice that owns it straight north, so the north edge is grouped by slice
column. Lane ``s`` of both streams sits above slice column ``s % 4``, with the north-row lane and the
south-row lane of a column side by side. The groups run from west to east as shown below. The control
pins (``unp_valid``, ``unp_ready``, ``unp_last``, ``pck_valid``, ``pck_ready``, ``pck_last``) stand in the
middle of the edge, between columns 1 and 2. The exact order of the bits inside each group is written by
the floorplan script and listed in its output.

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 32

   * - Group
     - Above
     - Unpack bits
     - Pack bits
   * - 0
     - column 0 (slices 0, 4)
     - ``unp_data[127:0]``, ``unp_data[639:512]``
     - ``pck_data[127:0]``, ``pck_data[639:512]``
   * - 1
     - column 1 (slices 1, 5)
     - ``unp_data[255:128]``, ``unp_data[767:640]``
     - ``pck_data[255:128]``, ``pck_data[767:640]``
   * - 2
     - column 2 (slices 2, 6)
     - ``unp_data[383:256]``, ``unp_data[895:768]``
     - ``pck_data[383:256]``, ``pck_data[895:768]``
   * - 3
     - column 3 (slices 3, 7)
     - ``unp_data[511:384]``, ``unp_data[1023:896]``
     - ``pck_data[511:384]``, ``pck_data[1023:896]``

5. Hand-off Views
=================

The block is handed over with the views below, built by the project's Makefile from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Content
   * - GDS
     - Final layout of ``dmu`` with the eight ``dmu_slice`` copies and the macros merged
   * - LEF
     - Abstract of ``dmu``: outline, pins, obstructions on M1 to M7, supply pins on M9
   * - Liberty
     - Timing model of ``dmu`` for each corner (SS, TT, FF), one corner written a session
   * - Netlists
     - Synthesized and final netlists of both levels, with scan inserted
   * - SPEF
     - Extracted parasitics of both levels for each corner
   * - SDC
     - One file for each mode (``func``, ``shift``, ``bist``, ``tap``) and each level
   * - Scan chains
     - For each of the 32 chains: scan-in and scan-out port, length, ordered cells with their inversion
       parity, lockup latches
   * - TAP and BIST
     - The instruction set, data registers and bit order ("DMU Interface Specification", section 9), and
       the sequences in section 6 below

The Liberty views carry the macros' typical-only models with a 10% derate, and their timing is an
estimate.

6. Test Access
==============

6.1 Scan
--------

A tester enters scan through the TAP and then drives the scan ports directly.

1. With ``trst_n`` high, load IR with SCAN_MODE (0010), shift 1 into its data register, and pass
   Update-DR. ``scan_mode`` is now 1, the ring registers run on ``clk_core``, and the reset pins drive the
   reset nets directly.
2. Run ``clk_core`` at 10 ns and hold ``scan_en`` at 1. Shift each chain for its length plus the head and
   tail pipeline registers, which are counted in the chain definitions.
3. Drop ``scan_en`` to 0 for the capture cycles, then shift again to unload.
4. Leave scan by loading SCAN_MODE with 0 or by a TAP reset, then reset the core and ring domains.

Chains invert, since the ASAP7 scan flops have only an inverted output, and the chain definitions give the
parity of every cell. The scan ports are timed at 4 ns in ``shift`` and ``tap``.

6.2 Memory BIST
---------------

BIST runs on the functional clocks and is controlled only through the TAP.

1. Run ``clk_core`` at 1.0 GHz with the core out of reset.
2. Load IR with BIST_START (0011), shift 1, and pass Update-DR. All eight slices start March C- on their
   four macros, and jobs stop.
3. After at least 6,000 core cycles, or by polling, load IR with BIST_STATUS (0100) and shift out 64 bits:
   done[31:0] first, then fail[31:0].
4. BIST passes when all 32 done bits are 1 and all 32 fail bits are 0. Fail bit ``4s+k`` names macro
   ``k`` (bank0, bank1, stage0, stage1) of slice ``s``.
5. Load BIST_START with 0 to return the macros to function.

7. Power Connection
===================

The block's supplies are VDD and VSS on M9, fed by bumps on a 50 um pitch that alternate between VDD and
VSS by column, 48 bumps a rail in an array of 12 columns and 8 rows centred on the die (the first column
at x = 25.861 um, VSS, and the first row at y = 12.245 um). M9 and M8 form the block's mesh, and M7 connects it to the slices'
M6 straps and the channel rails. The block holds its static drop to 3% a rail at 1.25 times the peak
workload, which is 2.4% at the workload's own power, 2.0% in the top mesh and 0.4% in each slice. The drop
in the bumps and the package is outside that budget. The macros dissipate 6 mW a bank and 2 mW a staging
macro at full rate, 128 mW in all, and sign-off reports the block's total power at the peak workload.
