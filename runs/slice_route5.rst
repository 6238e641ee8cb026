============================================
Slice on its enlarged floorplan (route5)
============================================

1. Run
======

Run ``route5`` repeated run ``route4`` from the floorplan on, with the same netlist and flow, on the
slice of 137.646 x 170.37 um that commit ``78e5853`` sized for 52% at the floorplan. It is the run that
``signoff/dmu_slice.toml`` names, and the top's views of the slice come from it.

2. Figures by stage
===================

The two runs compare as below. Insertion and skew are the own report's after extraction
(``6_clock_tree.txt``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - route4
     - route5
     - Source
   * - Slice
     - 134.622 x 166.59 um
     - 137.646 x 170.37 um
     - floorplan
   * - Hold buffers, tree and global route
     - 2,235 and 390
     - 2,341 and 444
     - flow logs
   * - Global route overflow, first routes
     - 4,706 tracks
     - 5,714 tracks
     - global route log
   * - Global route overflow, final
     - none
     - 1 track on M3
     - global route log
   * - Detailed route violations
     - 0
     - 0
     - router
   * - Insertion and skew, SS
     - 172.9 to 192.3 ps, 19.4 ps
     - 168.3 to 193.3 ps, 25.0 ps
     - own report
   * - Insertion and skew, FF
     - 110.0 to 126.0 ps, 16.0 ps
     - 106.7 to 128.0 ps, 21.3 ps
     - own report
   * - Worst setup, both corners
     - +32.8 ps
     - +60.3 ps
     - flow's final report
   * - Design area
     - 12,488 um2 (57%)
     - 12,518 um2 (55%)
     - ``report_design_area``

3. Global route
===============

The global route of this run ended with one track of overflow on M3, in the gcell at (25.1, 149.3) to
(27.4, 151.6) um, which it reported as the tightest area at 102% of what detailed routing can fill. That
gcell lies in the 12.1 um column between the two banks, near their top, where the M4 pins of both banks
face each other and their escapes turn onto M3. Run ``route4`` had its tightest area in the same column
at 104%, without overflow. Detailed routing closed the one track with no violation. A wider column, or a
lower cell density in it, would remove the overflow. Both change the floorplan and were not tried in
this run.

4. Sign-off
===========

The run was judged by ``signoff run signoff/dmu_slice.toml --only timing,layout -j 6 --out
build/signoff/slice_route5``, then by ``--only drc`` and ``--only lvs``. The sign-off timing of the four
modes is shown below. No func or bist path misses, so their TNS is 0.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func, bist
     - +67.4 ps
     - +35.3 ps
     - +258.8 ps
     - +12.7 ps
   * - shift, tap
     - -176.5 ps
     - +35.3 ps
     - -99.3 ps
     - +12.7 ps

The four scan output paths of shift and tap missed as in run ``route4``, under the budget of half the
period. Commit ``c6f2b4d`` then gave the scan outputs a quarter of the period on each side of the
boundary, under which the slack check of this layout passes, as that commit records, and their pending
rows were removed. Placement, grid, macros, routing, electrical, parasitics, corners, clocks, sdc,
constrained, exceptions, power and IR drop passed. Sign-off measured a mean clock arrival of 174.1 ps at
the slow corner and 112.0 ps at the fast one, against 174.3 and 111.9 ps in the own report, with 20.1 ps
of skew at the registers, 15.2 ps at the port registers and a clock slew of 23.3 ps. The workload gave
49.4 mW, 16.6 mW of it in the macros, and a static drop of 0.35% (2.4 mV) against the slice's share of
0.4%, up from 0.19% in run ``route4``. The utilization was 54.9%. The drc group ran its deck on 51 of
the die's 252 windows and passed, with 37,556 markers in the 12 rules that stock blocks break too, and
the lvs group passed. The macros' timing, power and the drop are estimates, because the macros have only
a typical view.
