====
Runs
====

1. Table of runs
================

Each run below is a placement of one level, judged at the slow corner in func mode with 5% OCV, the
30 ps setup uncertainty and ideal clocks. WNS, TNS and hold come from the placement report
(``3_place_timing.rpt`` at the top, ``3_detailed_place.rpt`` in the slice). Overflow is the sum over all
regions of the top's first global route (``3_congestion_channels.txt``, in track-gcells). Area is the
top's own standard cells without taps, and the slice's design area with its macros. The commit names the
RTL and flow that the run was built from; runs ``regions`` and ``lvt`` also used settings that were never
committed. No run has been routed, so no DRC count exists yet.

.. list-table::
   :header-rows: 1
   :widths: 11 8 13 9 9 9 11 9 13 8

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Commit
   * - base (old)
     - slice
     - detailed placement
     - -243.0
     - -3.31
     - not measured
     - not measured
     - not routed
     - 11,614
     - f0a19f0
   * - scan
     - slice
     - detailed placement
     - -260.2
     - -3.78
     - not measured
     - not measured
     - not routed
     - 11,927
     - f0a19f0
   * - base
     - slice
     - detailed placement
     - +39.5
     - 0
     - -8.7
     - not measured
     - not routed
     - 12,096
     - f33ca2b
   * - regions
     - top
     - detailed placement
     - -2,526.3
     - -2,219.4
     - not measured
     - 2,030,937
     - not routed
     - 12,591
     - 01ebc87
   * - base
     - top
     - detailed placement
     - -900.5
     - -420.5
     - not measured
     - 466,632
     - not routed
     - 11,142
     - 107bbf3
   * - lvt
     - top
     - detailed placement
     - -1,413.2
     - -467.9
     - not measured
     - 1,041,769
     - not routed
     - 11,648
     - c725282
   * - pipelined
     - top
     - detailed placement
     - -728.4
     - -392.7
     - -4.7
     - 360,262
     - not routed
     - 13,119
     - f33ca2b
   * - pipelined2
     - top
     - detailed placement
     - -758.1
     - -395.9
     - -4.4
     - 394,017
     - not routed
     - 12,694
     - 7999c24
   * - pipelined3
     - top
     - detailed placement
     - -423.0
     - -72.7
     - -4.7
     - 386,398
     - not routed
     - 12,612
     - 2d095a8

The old slice ``base`` kept plain flops, and its area is the global placement's figure. Slice ``scan``
ran with the scan scripts of the working tree after ``f0a19f0``. The top's runs up to ``lvt`` took their
slice views from slice ``scan`` and the top netlist of RTL commit ``01ebc87``; runs ``pipelined`` to
``pipelined3`` took their views from the new slice ``base``, and runs ``pipelined2`` and ``pipelined3``
have the top's chains stitched.

2. Records
==========

The runs that decided something have a record of their own:

* "Slice placement with scan chains (scan)": the stitched run becomes the slice's base run.
* "Top placement with aligned pins (base)": the overflow is horizontal, and its causes.
* "Top placement with fences": fences were dropped.
* "Top placement of the pipelined RTL": figures against run ``base`` and the paths that remain.
