==========================================================
Slice scan output buffers and hold margin (route2, route3)
==========================================================

1. Runs
=======

Run ``route2`` restarted run ``route1`` from placement with a buffer on each scan output after the stitch
(commit ``5374336``). Run ``route3`` restarted ``route2`` from the clock tree with hold repaired 20 ps
over its limit in place of 10 (commit ``07ef505``). Run ``route3`` was judged by ``signoff run
signoff/dmu_slice.toml --only timing,layout -j 6 --out build/signoff/slice_route3``, and by the drc and
lvs groups one at a time.

2. Figures
==========

The sign-off figures of the two judged runs compare as below, in func mode. Both runs routed without
overflow and without a router violation.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - route1
     - route3
     - Source
   * - Setup, SS
     - +61.9 ps
     - +43.0 ps
     - sign-off slack
   * - Hold, SS
     - +27.2 ps
     - +39.8 ps
     - sign-off slack
   * - Setup, FF
     - +257.2 ps
     - +252.9 ps
     - sign-off slack
   * - Hold, FF
     - +5.8 ps
     - +11.7 ps
     - sign-off slack
   * - Hold buffers
     - 1,518
     - 2,682
     - flow logs, tree and global route
   * - Ports without a buffer
     - 3
     - 0
     - sign-off electrical
   * - Insertion and skew, SS
     - 170.8 to 193.4 ps, 22.6 ps
     - 170.8 to 193.5 ps, 22.7 ps
     - ``6_clock_tree.txt``
   * - Design area
     - 12,312 um2
     - 12,404 um2
     - ``report_design_area``

The electrical group passed all 25 items, and the drc group passed with the note that 36,134 markers lie
in 12 rules that stock blocks break too. The scan output paths in shift and tap still missed by 177.6 ps
at the slow corner, as in run ``route1``.

3. A stale netlist
==================

Power and IR drop failed to run, because the workload on the final netlist missed its rate:

.. code-block:: text

   ERROR power        error run: the workload test=workload fails on the final netlist: BENCH FAIL at 1010.8 ns:
                      workload: full transpose tile period is 36 cycles, target 32

The same bench on the RTL passed with 32 cycles, and on the netlist every check but this rate passed
(1,039 of 1,040). The slices' crossbar credits had gone from 8 to 10 in the package after run ``route1``
was synthesized. Run ``route2`` synthesized the new RTL and copied the netlist into its results, but the
flow is told that this file is old, so that it never synthesizes itself, and it then also ignored the
new netlist. Both runs were laid out from the netlist with 8 credits, against a top with 10, and the
``1_2_yosys.v`` of ``route3`` did not match its layout. A changed netlist now removes the database built
from it (commit ``81223b2``), and run ``route4`` was built from the current netlist.
