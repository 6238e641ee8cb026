=================================================
Slice sign-off of the current netlist (route4)
=================================================

1. Run
======

Run ``route4`` took the current slice netlist (44,034 cells before scan, with 10 crossbar credits)
through the whole flow of commit ``81223b2``, with the scan output buffers and 20 ps of hold margin of
run ``route3``, on the slice of 134.622 x 166.59 um. It was judged by ``signoff run
signoff/dmu_slice.toml --only timing,layout -j 6 --out build/signoff/slice_route4``, then by ``--only
drc`` and ``--only lvs``, one at a time.

2. Figures by stage
===================

The flow's figures after each stage are listed below. Insertion and skew come from the own report
(``make slice-clock-report``, and ``6_clock_tree.txt`` after extraction), which takes the mean of the
early and late arrival at each of the 14,129 register and macro clock pins.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - Figure
     - Value
   * - Clock tree
     - hold buffers
     - 2,235
   * - Global route
     - first routes, then after 4 extra iterations
     - 4,706 tracks over, then none
   * - Global route
     - hold buffers
     - 390
   * - Detailed route
     - violations
     - 0
   * - Extracted, SS
     - insertion, skew
     - 172.9 to 192.3 ps (mean 178.2), 19.4 ps
   * - Extracted, FF
     - insertion, skew
     - 110.0 to 126.0 ps (mean 114.9), 16.0 ps
   * - Final
     - design area
     - 12,488 um2 (57%)

3. Sign-off
===========

The sign-off timing of the four modes is shown below. No func or bist path misses, so their TNS is 0.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func, bist
     - +37.9 ps
     - +40.7 ps
     - +248.2 ps
     - +11.6 ps
   * - shift, tap
     - -174.8 ps
     - +40.7 ps
     - -97.9 ps
     - +11.6 ps

Placement, grid, macros, routing, electrical, parasitics, corners, clocks, sdc, constrained, exceptions,
power, IR drop, DRC and LVS passed. Sign-off measured a mean clock arrival of 178.1 ps at the slow
corner and 115.3 ps at the fast one, against 178.2 and 114.9 ps in the own report, with 16.6 ps of skew
at the registers, 12.2 ps at the port registers and a clock slew of 30.0 ps. The workload that failed on
the stale netlist of run ``route3`` passed here with a full transpose tile every 32 cycles. Its activity
gave 49.4 mW, 16.6 mW of it in the macros, and a static drop of 0.19% (1.36 mV) against the slice's
0.4%. The drc group ran its deck on 48 of the die's 238 windows and passed, and the lvs group traced the
GDS's metal to the cells' pins, since ASAP7 has no LVS deck. The macros' timing, power and the drop are
estimates, because the macros have only a typical view.

The only misses were the four scan output paths in shift and tap, which stood in the pending list:

.. code-block:: text

   OPEN  slack        fail output_setup/shift/SS: -0.17484 ns (at least 0), scan_lockup_out_0/Q to scan_out[0];
                      4 of 369 endpoints miss, by 0.6503 ns in all

Each chain ends on a lockup latch that is transparent while the clock is low, so the scan outputs launch
at 5 ns of the 10 ns shift period, and the output budget of half the period leaves them nothing. A shorter
budget for these outputs, or the end latch moved to the top's side of the boundary, would close them.
Neither is a layout setting.

4. Not run
==========

The design, bench, equivalence, crossings and other groups were not part of this run. The floorplan
check (``make check-floorplan-slice``) of a placement of the same netlist and flow read 54.4%
utilization at the floorplan, against its band of 50% to 54%, because the RTL has grown since the slice
was sized. The slice was enlarged to 137.646 x 170.37 um for 52% in commit ``78e5853``, after this run's
floorplan, so run ``route5`` repeats it at that size.
