=========================================================
Slice storage behind clock gates (route8)
=========================================================

1. Cause
========

The mended RTL of commit ``9906653`` fills 55.3% of the slice's core at the floorplan (12,603 um2 of
cells, taps and macros in 22,790 um2), against the specification's start of 52%, which the floorplan
check holds to 50 to 54%. The locked die area keeps the outline that was sized at RTL freeze. The
synthesized slice of that commit has 15,080 registers and 11,328 um2 of cells. Most of the storage loads
through a mux on every bit: pack's row store of 12 rows of 149 bits (3,191 ``AO32x1`` and 3,754
``INVx1`` in ``u_pack``), and the four wide FIFOs (pack lane 8 x 129, unpack beats 11 x 129, fill rows
4 x 134, transpose receive 10 x 64), one ``OAI22x1`` a bit. Loading each entry through a clock gate
instead removes these muxes. The runs below tried that on a working tree of ``b1f74f9``, with a FIFO
like ``dmu_fifo`` whose entries load through gates, and pack's row store gated the same way. Nothing of
it was committed. Each run went through the clock tree of the flow's slice stages, with the flow's
settings unchanged but where named.

2. Runs
=======

The table gives synthesis, the floorplan's fill and the tree of each try at the slow corner, from the
flow's clock tree log and ``make cts-slice``'s insertion report, beside run ``route7``.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 39

   * - Try
     - Cells, area (um2)
     - Floorplan
     - Tree levels
     - Insertion and skew at SS (ps)
   * - route7, muxes (commit ``9906653``)
     - 51,203, 11,328
     - 55.3%
     - 5
     - 183.5 to 204.4, mean 188.9, skew 20.9
   * - one ``ICGx1`` an entry (45 gates)
     - 42,628, 10,472
     - 51.5%
     - 6 to 7
     - 207.7 to 235.7, mean 216.8, skew 28.0
   * - one ``ICGx4`` for each 32 bits of an entry (195 gates)
     - 44,148, 10,562
     - 51.9%
     - 6 to 7
     - tree's own latency 211.4 to 233.7, skew 22.4
   * - the same gates on SLVT twins, their outputs kept from the tree builder
     - 44,148, 10,562
     - 51.9%
     - 4 to 6
     - 181.1 to 220.0, mean 198.7, skew 38.9 (48.2 at FF); 260.8 ps slew at a register

The first try also needed a change to the slice's clock hook: a buffer that drives clock gates counted
as a leaf buffer, so the macros' clock pins were hung near the root (122.8 ps at ``u_stage1``, 115 ps of
skew). Taking only buffers that drive registers alone as leaves mended that.

3. Diagnosis
============

The tree builder traces through the gates and puts a buffer of its own under every gate, so the gated
registers sit one level deeper, and it balances every other register to them. All registers of the
slice then arrive about 28 ps later. Across both levels, top run ``ck22`` on slice ``route7`` reads 496.5
to 545.8 ps at SS, 573.1 ps with the 5% derate, and its slices' clock pins 337.1 to 346.0 ps (``make
clock-report-levels``). Slice registers at up to 346.0 + 235.7 = 581.7 ps read 610.8 ps derated, over
the cap of 590 ps that the math engine and router share. With the gate's output kept from the builder and the gate on an
SLVT twin, the gate itself takes the place of a leaf buffer, but the fill row queue's entries lie spread
over the slice, its gates drive long nets (two nets over their slew limit, 260.8 ps at a register), and
the skew doubles. The slowest register still comes 16 ps later, 566.0 ps and 594.3 ps derated on the
same pins.

4. Result
=========

The storage stays on load muxes and the slice keeps the RTL of ``9906653``: the tree's cap across both
levels outranks the floorplan's start, and the routed slice ``route7`` passes every sign-off check of
the layout at 55.3%. The floorplan's fill stays on the pending list as a miss after three attempts (a
store of 10 rows, 54.4% with the row-major BF16 rate missed; gates an entry or 32 bits, 51.5% and 51.9%
with the tree's cap broken; leaf gates, whose skew and slew miss). The floorplan check reads a miss that
the pending list names as OPEN, as the sign-off command reads a pending check, so the landing checks
pass while the miss stays listed.
