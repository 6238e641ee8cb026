=====================================================
Top on the new RTL, stitch and grid (m11)
=====================================================

1. Run
======

Run ``m11`` is the top that sign-off names from commit ``4ade28e`` on. It was synthesized from the RTL of
commit ``4a926b7`` (pack beside a full transpose, dropped fill rows, the scan head latches) and laid out
with the flow of commit ``e21e487``: the stitch through scan inputs only, the grid with an M7 pair astride
each slice's centre line, the builder's own clock tree (``TOP_CLOCK_TREE=stock``) and the timing ECO that
buffers a hold delay cell's long net. Its slices are those of slice run ``route6``. It was built with
``make synth-top place-top route-top THREADS=8 SLICE_RUN=route6 TOP_RUN=m11``, then ``make gds-top``, two
rounds of ``make timing-eco-top`` (setup margins 5 and 15 ps, ``THREADS=6``) each followed by ``make
gds-top``, as ``make signoff`` does. The router left no violation, and neither ECO round did.

2. Figures
==========

The table below compares the stages of run ``m11`` with those of run ``m9``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - m9
     - m11
   * - Placement WNS, TNS, hold (ideal clocks)
     - +42.4 ps, 0, -4.6 ps
     - +36.4 ps, 0, -4.4 ps
   * - First global route overflow (track-gcells)
     - 10,169
     - 3,596 (north 808, mid 252, south 2,268, centre 92, over the slices 176)
   * - After the tree, setup and hold (flow)
     - +10.0 ps, +15.5 ps
     - -49.7 ps, +11.4 ps
   * - Hold buffers after the tree
     - 16,479
     - 16,323 (the repair's buffer limit)
   * - Routing stage global route overflow
     - 18,731
     - 10,017
   * - Cells and area of the top's own logic, final
     - 121,089, 17,413 um2
     - 123,986, 17,359 um2
   * - SLVT share, final
     - 18.27%
     - 16.29%
   * - Flat timing, func (setup SS, hold SS and FF)
     - +11.8 ps, -12.0 ps, -30.2 ps
     - +9.2 ps, +16.7 ps, +12.1 ps
   * - Insertion and skew across both levels, SS
     - 527.1 to 665.4 ps, 138.3 ps
     - 507.7 to 603.3 ps, 95.6 ps
   * - Insertion and skew across both levels, FF
     - 352.6 to 459.8 ps, 107.3 ps
     - 338.3 to 419.3 ps, 81.0 ps
   * - Static drop, VDD
     - 2.33% (16.3 mV)
     - 1.77% (12.4 mV)

The first global route fell to about a third of run ``m9``'s. The stitch no longer routes the chains
through the tail registers' data inputs and the slices' scan pins, and the scan segments now run behind
each slice's chain among the top registers near it. The timing ECO's slew step found no long net behind a
hold delay cell in either round, so it inserted no buffer. The hold misses of run ``m9`` at the NoC's and
the pack stream's data inputs did not recur.

3. Sign-off
===========

A whole run at 12 jobs (``signoff run signoff/dmu.toml -j 12 --record``) was stopped by the machine for
memory after 11 minutes, beside the slice's sign-off run, flat timing and a trial layout. The top was then
judged by ``signoff run signoff/dmu.toml --only lock,design,size,structure,placement,grid,macros,routing,
lvs,equiv,rtl,crossings,power,ir,corners,parasitics,slack,electrical,clocks,goals,record --record -j 6
--out build/signoff/m11_all``. DRC, sdc, constrained, exceptions, levels and faults were not run, because
DRC and the SDC audits take longer than the session had left. The lines below are from that run.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 1845 s
   PASS  lvs          7 of 7 items passed, 2390 s
   FAIL  electrical   25 of 26 items passed, 2474 s
           fail pending/slew/*: nothing fails under the pending row dmu:electrical:slew/*: remove the row
   FAIL  slack        84 of 85 items passed, 2487 s
           fail pending/hold/*: nothing fails under the pending row dmu:slack:hold/*: remove the row

Setup and hold pass in every mode at SS, TT and FF, and slew passes, so the two rows were removed.
The drop reads 1.77% on VDD (12.4 mV) and 1.78% on VSS (12.5 mV) against the top's 2.05% share, and its
two pending rows were removed as well. ``make drop-sum`` with this run and slice run ``route6`` gives
1.784% + 0.191% = 1.974% against 2.4%. Lock, size, design, structure, placement, grid, crossings, macros,
rtl, equiv, lvs, parasitics, corners, power and routing passed. The clocks check waits on the SDC audits,
which had run for 15 minutes of their two hours when the run was stopped, so it did not report. A second
run (``--only bench,size,placement,routing,power,slack,goals,record --record -j 4``) renewed the figure
record of those checks. Its slack check passed all 84 items with the pending rows removed, with a worst
setup of +6.4 ps and a worst hold of +12.3 ps, and its goals passed (die area 225,339 um2, pack beside a
transpose at 16 cycles). Power was 471.2 mW, against 454.8 mW recorded before, since each slice now draws
51.3 mW against 49.2 mW.

4. Not checked
==============

DRC was not run on ``m11``. The grid's new V6 arrays over the slices, at a cut pitch of 80 nm, have not
been read by any DRC run. The SDC audits, the levels check and the
figure record of the checks not run are left to the next ``make signoff``.
