==================
DMU Test Datasheet
==================

1. Test Access
==============

The DMU is tested through an IEEE 1149.1 TAP and 32 full-scan chains. The TAP selects scan mode, starts
the memory BIST of all 32 macros and reads its result. The scan chains run on their own ports
(``scan_in[31:0]``, ``scan_out[31:0]``, ``scan_en``) and are clocked by ``clk_core``. Each slice holds a
March C- engine (``u_mbist``) for its two banks and two staging macros, and the TAP's sequencer in
``u_test`` starts all eight engines at once and collects their results.

The TAP's own registers are cleared by ``trst_n`` without TCK, so ``scan_mode`` and ``bist_en`` are 0 from
power-up. The TAP registers and the reset synchronizers are not on a scan chain, because they hold the
test configuration during shift.

2. TAP
======

2.1 Pins and timing
-------------------

The TAP pins are on the south edge and are listed below. TMS and TDI are sampled on the rising edge of
TCK, and TDO changes on the falling edge. TDO is driven in every state (there is no output enable) and
is 0 while ``trst_n`` is low.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Pin
     - Direction
     - Use
   * - ``tck``
     - in
     - Test clock, 25 MHz (40 ns)
   * - ``trst_n``
     - in
     - TAP reset, active low, acts without TCK
   * - ``tms``
     - in
     - Mode select, 16 ns budget against TCK
   * - ``tdi``
     - in
     - Data in, least significant bit first, 16 ns budget
   * - ``tdo``
     - out
     - Data out, 16 ns budget

2.2 Instructions
----------------

The instruction register is 4 bits long. Capture-IR loads 0001, and ``trst_n`` or Test-Logic-Reset loads
IDCODE. The instructions are listed below. Every code that is not listed selects BYPASS.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Instruction
     - Code
     - DR bits
     - Captures, and what Update-DR does
   * - IDCODE
     - 0001
     - 32
     - Captures 0x1D3A0001
   * - SCAN_MODE
     - 0010
     - 1
     - Captures ``scan_mode``, and Update-DR loads it from the bit shifted in
   * - BIST_START
     - 0011
     - 1
     - Captures ``bist_en``, and Update-DR loads it. A change from 0 to 1 starts BIST
   * - BIST_STATUS
     - 0100
     - 64
     - Captures the BIST result (section 3.4). Update-DR does nothing
   * - BYPASS
     - 1111
     - 1
     - Captures 0

Every data register shifts least significant bit first, from TDI towards TDO, and the first bit out is
the captured bit 0. ``scan_mode`` and ``bist_en`` hold their value until the next Update-DR of their
instruction, a TAP reset or Test-Logic-Reset, so TCK can stop once they are set, provided ``trst_n`` stays
high.

2.3 Scan sequences
------------------

The testbench changes TMS and TDI on the falling edge of TCK and samples TDO on the rising edge, and
starts and ends every scan in Run-Test/Idle. The TMS values of each scan and its length in TCK cycles are
shown below. TDI is shifted during the cycles marked as shift, and the last shift cycle takes TMS at 1.

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - Scan
     - TMS, one value a TCK cycle
     - TCK cycles
   * - Reset to Run-Test/Idle
     - 1 1 1 1 1 0
     - 6
   * - Instruction scan
     - 1 1 0 0, four shift cycles (0 0 0 1), 1 0
     - 10
   * - Data scan of ``n`` bits
     - 1 0 0, ``n`` shift cycles (the last at 1), 1 0
     - ``n`` + 5

The capture of a data scan takes place at its third rising edge and the update at its last. The
sequences that the test engineer needs are built from these scans as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Operation
     - Scans from Run-Test/Idle
     - TCK cycles
   * - Read IDCODE after reset
     - data scan of 32 bits, which reads 0x1D3A0001 with no instruction scan
     - 37
   * - Enter scan mode
     - instruction 0010, data scan of 1 bit with TDI 1
     - 16
   * - Start BIST
     - instruction 0011, data scan of 1 bit with TDI 1
     - 16
   * - Read BIST_STATUS
     - instruction 0100, data scan of 64 bits with TDI 0
     - 79
   * - End BIST, or leave scan mode
     - instruction 0011 (or 0010), data scan of 1 bit with TDI 0
     - 16

3. Memory BIST
==============

3.1 Algorithm
-------------

Each slice's engine runs March C- with solid words, all zeros or all ones, on its macros in the order
below: both staging macros at once (64 words each), then bank 0, then bank 1 (256 words each). The banks
are tested in turn because they share the read data register behind the bank select. The elements are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 20 34 34

   * - Element
     - Address order
     - Operations on each word
     - Operations a word
   * - M0
     - up
     - write 0
     - 1
   * - M1
     - up
     - read 0, write 1
     - 2
   * - M2
     - up
     - read 1, write 0
     - 2
   * - M3
     - down
     - read 0, write 1
     - 2
   * - M4
     - down
     - read 1, write 0
     - 2
   * - M5
     - up
     - read 0
     - 1

The engine issues one operation a core cycle. A bank read is compared with the expected word at the
bank's read data register, two cycles after it is issued, and a staging macro read at the transpose
unit's read register of that macro. The BIST collar muxes sit only on the macros' inputs, so every
compare sees the functional read path. Every word is 0 at the end, so buffer contents are lost.

3.2 Run time
------------

The run time follows from the RTL as shown below, with ``clk_core`` at 1.0 GHz and TCK at 25 MHz.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Core cycles
     - TCK cycles
   * - ``bist_en`` across the two-stage synchronizer, and the start register to the slices
     - 3 at most
     -
   * - March C- operations: 10 x (64 + 256 + 256)
     - 5,760
     -
   * - Engine start, last compare and done flag in the slice
     - 6
     -
   * - Done register of ``u_test``
     - 1
     -
   * - Total from the Update-DR of BIST_START to the done register
     - 5,770 at most
     - 145
   * - Done into the TCK domain (two stages) and Capture-DR
     -
     - 2, and up to 1 more for the crossing

Every done bit therefore reads 1 at a Capture-DR 147 TCK cycles or more after the Update-DR of BIST_START,
and 148 covers the crossing. A tester that does not poll holds Run-Test/Idle for 137 cycles after the
start and then reads BIST_STATUS, whose capture comes at the 13th cycle of the read, 150 cycles after the
start. At other clock rates the 5,770 core cycles and the 3 TCK cycles are scaled separately.

3.3 Start and result
--------------------

BIST runs on the functional clocks in the ``bist`` mode, with ``clk_core`` at 1.0 GHz, the core out of
reset and ``scan_mode`` at 0. The sequence is as follows.

1. Start BIST (section 2.3). The macros belong to BIST from the start until ``bist_en`` returns to 0, and
   no job or fill uses them in that time.
2. Wait as given in section 3.2, or read BIST_STATUS repeatedly until every done bit is 1.
3. Read BIST_STATUS once every done bit is 1. The test passes when all 32 fail bits are 0.
4. End BIST. Then reset the core, or write ``BUF_CFG`` again, before the buffers are used.

A second BIST needs ``bist_en`` to go to 0 and back to 1, because an Update-DR of 1 while ``bist_en`` is
already 1 does not restart the engines. A core reset during BIST clears the engines' state and their
done and fail bits, and BIST runs again from the start after the reset while ``bist_en`` is 1. A TAP reset
clears ``bist_en`` and stops BIST.

3.4 Status bit map
------------------

BIST_STATUS captures 64 bits. Bit ``m`` holds the done bit of macro ``m`` and bit ``32 + m`` its fail
bit, where ``m = 4s + k`` for macro ``k`` of slice ``s``. The macros are listed below. The four done bits
of one slice rise together, since one engine tests all four in turn.

.. list-table::
   :header-rows: 1
   :widths: 10 24 30 36

   * - ``k``
     - Macro (instance)
     - Wrapper and macro
     - Compared at
   * - 0
     - ``u_slice_s.u_bank0``
     - ``dmu_sram_sp``, fakeram_256x128
     - read data register of ``u_bank_arb``
   * - 1
     - ``u_slice_s.u_bank1``
     - ``dmu_sram_sp``, fakeram_256x128
     - read data register of ``u_bank_arb``
   * - 2
     - ``u_slice_s.u_stage0``
     - ``dmu_sram_2p``, fakeregfile_64x64
     - read register of ``u_xpose`` for stage 0
   * - 3
     - ``u_slice_s.u_stage1``
     - ``dmu_sram_2p``, fakeregfile_64x64
     - read register of ``u_xpose`` for stage 1

For example, a stuck bit in bank 1 of slice 3 sets fail bit 13, which is bit 45 of the data scan.

3.5 Meaning of a fail bit
-------------------------

A fail bit is set when at least one read of March C- on its macro differed from the expected word in any
bit. It stays set until the next start or a core reset. The compare takes place at the functional read
register, so a fail names the macro or its read path up to that register: the bank select and the read
data register for a bank, or the transpose unit's read register for a staging macro. The collar muxes on
the macro's inputs are tested with it. A fail bit is valid only once the slice's done bits are 1, since a
fault can be found at any point of the run. The engine records no address, bit or element.

4. Scan
=======

4.1 Chains
----------

Full scan uses a mux before each flip-flop, selected by ``scan_en``. There are 32 chains, four from each
slice, and chain ``4s + k`` runs through the cells below in this order. The head and tail registers are
the chain's pipeline registers, so the delay between the scan ports and the chain does not depend on
where in the block the chain starts.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Order
     - Cell
     - Clock and place
   * - 1
     - ``scan_in[4s+k]``
     - south edge, below slice column ``s % 4``
   * - 2
     - Head register
     - top tree, near the pin
   * - 3
     - Lockup latch of the head register
     - top tree, drives the slice's ``scan_in[k]``
   * - 4
     - Slice ``s`` chain ``k``
     - slice tree
   * - 5
     - Lockup latch at the slice's ``scan_out[k]``
     - slice tree
   * - 6
     - Top registers near slice ``s``
     - top tree
   * - 7
     - Tail register
     - top tree, near the pin
   * - 8
     - ``scan_out[4s+k]``
     - south edge, below slice column ``s % 4``

Each lockup latch (``DLLx1_ASAP7_75t_R``) is clocked on the side that launches into it, holds its data
for the second half of the cycle and adds no shift cycle. A segment of ring-domain registers has a lockup
latch at both ends. The ASAP7 scan flops have only an inverted output, so chains invert, and the chain
definitions give each cell's parity and each chain's length with its head and tail registers.

In run ``ck31``, stitched in the order above, the chains hold 4,386 to 4,387 cells (0.02% apart) with 73
lockup latches. Chains 9, 10, 21, 22, 23, 24, 26, 27 and 28 hold a third latch, at the end of a
ring-domain segment. The scan shift simulation of the final netlists of runs ``ck31`` and ``route11``
passed through all 32 chains (``make scan-sim-top SCAN_STAGE=6_final``).

4.2 Mode entry and exit
-----------------------

1. Hold ``rst_core_n``, ``rst_ring_n`` and ``trst_n`` high, and run ``clk_core`` at 100 MHz (10 ns).
2. Enter scan mode (section 2.3). At the Update-DR ``scan_mode`` becomes 1: the ring registers then run on
   ``clk_core`` through the ring test clock mux, and each reset pin drives its reset nets directly, past
   its synchronizer.
3. Keep TMS at 0, or stop TCK, so that the TAP stays out of Test-Logic-Reset.
4. To leave, load SCAN_MODE with 0 or reset the TAP, then reset the core and ring domains before
   functional use, since the ring clock mux and the reset bypass switch with the clocks running.

4.3 Shift and capture
---------------------

Shift and capture both run on ``clk_core`` at 10 ns, and ``clk_ring`` is not used. The scan ports have a
4 ns budget on each side, counted from the mean clock arrival at the block's registers: ``scan_in`` and
``scan_en`` may change up to 4 ns after a rising edge of ``clk_core`` and are then held until the next
edge, and ``scan_out`` is valid from 4 ns before the next edge until that edge.

1. Set ``scan_en`` to 1 and apply one clock for each cell of the longest chain, with the head and tail
   registers counted, shifting the pattern in at ``scan_in`` and the last response out at ``scan_out``.
2. Set ``scan_en`` to 0 and apply the capture clocks. ``scan_en`` is timed as an ordinary input in the
   ``tap`` mode, so no idle cycle is needed between shift and capture.
3. Set ``scan_en`` to 1 and shift again.

The clock gates take ``scan_en`` on their test enable, so every register is clocked during shift.

5. Verification
===============

The sequences above are run by the testbench and by simulations of the final netlists, listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - What it shows
   * - ``+test=bist``
     - IDCODE, paused scans, BYPASS, an unlisted code, BIST started and polled through the TAP until
       every done bit is 1, with no fail bit (RTL)
   * - ``+test=bist_fault``
     - Four planted stuck bits, each reported on its own fail bit and no other (RTL)
   * - ``+test=reset_tap``
     - ``trst_n`` with TCK stopped clears ``scan_mode`` and ``bist_en``, and a TAP reset stops BIST
   * - ``make bist-sim-final``
     - BIST through the TAP on the final netlists of runs ``ck31`` and ``route11`` at a 10 ns core period:
       every done bit read 1 between core cycles 5,740 and 6,056 after the start, and no fail bit
   * - ``make bist-sim-final-fault``
     - The four planted stuck bits on the final netlists of runs ``ck31`` and ``route11``, reported as
       above (fail bits 0x08042010)
   * - ``make scan-sim-top SCAN_STAGE=6_final``
     - Scan mode entered through the TAP, and every chain shifted end to end (runs ``ck31`` and
       ``route11``)

No run applies capture clocks or a pattern from an ATPG tool, and the run time of section 3.2 is counted
from the RTL rather than measured at 1.0 GHz.
