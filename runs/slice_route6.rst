==============================================
Slice with paired transpose reads (route6)
==============================================

1. Run
======

Run ``route6`` lays out the slice's RTL after two changes: the transpose's reads issued in pairs with
pack's per-bank row store (commit ``be13b50``), and the fill writer that drops a row for an unknown
buffer anywhere in its tile (commit ``4a926b7``). Floorplan, flow and settings are those of run
``route5``. It was built with ``make gds-slice SLICE_RUN=route6 THREADS=8`` and ``make views-slice`` at
commit ``4a926b7``, and it is the run that ``signoff/dmu_slice.toml`` names from commit ``4ade28e`` on.

2. Figures
==========

The two runs compare as below. Insertion and skew are the own report's after extraction
(``6_clock_tree.txt``); timing is sign-off's, in ``func`` and ``bist``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - route5
     - route6
     - Source
   * - Cells after synthesis
     - 44,688
     - 48,121
     - synthesis report
   * - Worst setup at placement
     - +104.4 ps
     - +63.8 ps
     - ``3_detailed_place.rpt``
   * - Global route overflow, final
     - 1 track on M3
     - 7 tracks
     - global route log
   * - Detailed route violations
     - 0
     - 0
     - router
   * - Insertion and skew, SS
     - 168.3 to 193.3 ps, 25.0 ps
     - 171.5 to 191.4 ps, 19.9 ps
     - own report
   * - Insertion and skew, FF
     - 106.7 to 128.0 ps, 21.3 ps
     - 107.7 to 123.3 ps, 15.6 ps
     - own report
   * - Setup at SS, hold at FF
     - +67.4 ps, +12.7 ps
     - +61.1 ps, +10.9 ps
     - sign-off slack
   * - Design area
     - 12,518 um2 (55%)
     - 12,853 um2 (56%)
     - flow log
   * - Static drop, worst rail
     - 0.336%
     - 0.191% (VSS, 1.34 mV)
     - sign-off ir

The pack store and the pacing logic add 3,433 cells. Timing at placement fell by 40 ps and after routing
by 6 ps, and every mode still meets at SS and FF.

3. Sign-off
===========

The run was judged by ``signoff run signoff/dmu_slice.toml -D run=route6 -j 4 --out
build/signoff/dmu_slice_route6``, beside the top's layout and other runs. lock, size, placement,
structure, design, grid, equiv, lvs, coverage, crossings, bench, macros, power, ir, routing, parasitics,
electrical, corners, slack, rtl, drc and gatesim passed. The drop of 0.191% is below route5's 0.336%,
though the grid is the same.
