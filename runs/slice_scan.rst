=======================================
Slice placement with scan chains (scan)
=======================================

1. Run
======

The slice was placed twice from one netlist, of RTL commit ``f0a19f0``. Run ``base`` kept the plain
flops, and its scan ports stayed as the RTL declares them, with ``scan_out`` tied low. Run ``scan``, with
the scan scripts of the working tree that were committed later, swapped every flop for its scan twin
after the floorplan and stitched four chains by placement after global placement. Both were judged at detailed placement, at the slow
corner in func mode with 5% OCV and the 30 ps setup uncertainty.

2. Figures
==========

The two placements compare as below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Figure
     - base
     - scan
     - Source
   * - WNS
     - -243.0 ps
     - -260.2 ps
     - ``3_detailed_place.rpt``
   * - TNS
     - -3.31 ns
     - -3.78 ns
     - ``3_detailed_place.rpt``
   * - Design area
     - 11,614 um2 (53%), global placement
     - 11,927 um2 (55%)
     - ``report_design_area``
   * - Chains
     - none
     - 4
     - ``scan_chains.json``

3. Decision
===========

The top's timing views of the slice are written from a placed slice database. With the views of run
``base``, 32 scan ports of the top ended on a slice ``scan_out`` that was tied low, and the top's flow
check reported them as unconstrained endpoints. The chains cost 17 ps of WNS at placement.
The stitched run therefore became the slice's base run: the flow settings swap and stitch by default, and
the base run of commit ``f33ca2b`` (below) carries the chains. Its views give the top constrained scan
ports.

4. Base run with chains
=======================

The base run was placed again from the pipelined RTL of commit ``f33ca2b`` and the flow SDC in which
``scan_en`` is free, for the runs in "Top placement of the pipelined RTL". It swapped 13,985 flops and stitched four
chains of 3,496, 3,496, 3,496 and 3,497 flops with four lockup latches. WNS at detailed placement is
+39.5 ps and TNS 0, and the design area is 12,096 um2 (56% of the core).
