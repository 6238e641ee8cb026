============================================
Scan stitch through scan inputs only (scan1)
============================================

1. Cause
========

Up to run ``m9`` the stitch rewired the 32 tail registers' data inputs and the slices' ``scan_in`` pins
through the top's scan segments. With ``scan_en`` low the layout was then not the RTL, and sign-off's
equiv and rtl checks of the top failed on those registers and pins. Their rows stood in the pending list
with a reason starting with 'tool:', though the command was right. The head register drove the slice's
first scan flop directly, so the 32 crossings from the top's tree into the slices had no lockup latch.

2. Change
=========

Chain ``4*s+k`` now runs from ``scan_in[4*s+k]`` through a head register and its lockup latch, slice chain
``k``, the slice's own end latch, the top's scan flops near slice ``s`` and the tail register to
``scan_out[4*s+k]``. The head register and its latch are in the RTL behind ``dmu_scan_head`` (commit
``8e6d8a6``), because the latch drives a slice pin. The tail register became a scan flop whose data input
stays the slice's ``scan_out[k]`` and whose scan input takes the last top flop. The stitch connects only
scan inputs (commit ``3b32b2a``). A ring-domain segment is entered behind the slice's end latch and left
through a latch of its own. ``make scan-chains-top`` writes the chain definitions from the database, and
the scan shift simulation reads them (commit ``3b32b2a``).

3. Results
==========

Run ``scan1`` was synthesized, placed, routed and streamed with slice run ``route5`` and no timing ECO, in
a separate build folder. The table below gives its scan figures.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - scan1
   * - Chain lengths
     - 4,163 and 4,164 cells, 0.02% apart against 3%
   * - Lockup latches
     - 71: 32 head latches (top to slice), 25 slice end latches (slice to top), 7 slice end latches that
       open a ring segment, 7 stitched latches that close one
   * - ``make scan-sim-top``
     - pass on ``3_place`` and ``6_final``, 4,180 or 4,181 bits a chain
   * - Sign-off equiv, rtl, crossings
     - pass, 6 of 6, 6 of 6 and 15 of 15 items

Sign-off's slack check, run on the same database as an extra, missed setup by 51.5 ps in func and bist at
SS on input ``pck_data[151]`` and hold by 10.7 ps at FF on 31 scan hops between top registers in the
stream's lane FIFOs. Both are left to the timing ECO, which this run did not have. The new crossings
held: head latch to slice pin +5.03 ns and into the tail's scan input +25.8 ps, in shift at FF. Timing
repair sized 23 of the 32 head latches up.

4. Not checked
==============

The run was built from a copy of the tree at commit ``cd023ab`` with the scan files, before the fill
writer's change, so its figures are not those of the layout of record (``m11``).
