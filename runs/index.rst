====
Runs
====

1. Table of runs
================

Each placement run below is judged at the slow corner in func mode with 5% OCV, the 30 ps setup
uncertainty and ideal clocks. WNS, TNS and hold come from the placement report (``3_place_timing.rpt``
at the top, ``3_detailed_place.rpt`` in the slice). Overflow is the sum over all regions of the top's
first global route (``3_congestion_channels.txt``, in track-gcells). Area is the top's own standard
cells without taps, and the slice's design area with its macros. The commit names the RTL and flow that
the run was built from; runs ``regions``, ``lvt``, ``m9d70``, ``m9d80``, ``m9f70``, ``m9h`` and the first try of ``m9`` also used settings that were never committed (commit "working tree"). The
slice's runs ``route1`` to ``route5`` went on to GDS, with a clock tree and extracted parasitics. Their
WNS and TNS are sign-off's setup in func mode at the slow corner, their hold is sign-off's at the fast
corner, their overflow is that of the global route after its extra iterations, and DRC is the router's
count of violations. Run ``route2`` was not judged by sign-off: its WNS is the flow's final report over
both corners. The top's routed rows give the project's flat timing in func mode (setup and TNS at SS,
hold at FF), the tracks over the adjusted capacity of the routing stage's global route, and the router's
count of violations; the row of ``m6b`` gives the figures after the tree (placement parasitics), since
its detailed routing was stopped. The two rows of ``route8`` give the flow's worst setup and hold
slack after the slice's tree, at both corners with placement parasitics, and the area of the floorplan.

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
   * - route1
     - slice
     - GDS
     - +61.9
     - 0
     - +5.8
     - 0
     - 0
     - 12,312
     - 1b45f35
   * - route2
     - slice
     - GDS
     - +37.4
     - 0
     - not measured
     - 0
     - 0
     - 12,327
     - 5374336
   * - route3
     - slice
     - GDS
     - +43.0
     - 0
     - +11.7
     - 0
     - 0
     - 12,404
     - 07ef505
   * - route4
     - slice
     - GDS
     - +37.9
     - 0
     - +11.6
     - 0
     - 0
     - 12,488
     - 81223b2
   * - route5
     - slice
     - GDS
     - +67.4
     - 0
     - +12.7
     - 1
     - 0
     - 12,518
     - a85a176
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
   * - final
     - top
     - detailed placement
     - -422.2
     - -78.8
     - -4.4
     - 432,550
     - not routed
     - 12,676
     - 6ca96fb
   * - m6
     - top
     - detailed placement
     - -326.8
     - -19.8
     - -4.7
     - 8,092
     - not routed
     - 12,700
     - 314df84
   * - m6
     - top
     - routed (flat timing, func)
     - -185.0
     - -42.8
     - -49.7
     - 17,332
     - 0
     - 17,892
     - ebb4576
   * - m6b
     - top
     - after the tree
     - -132.6
     - not measured
     - 10.0
     - 12,330
     - 557, stopped
     - not measured
     - 1463f09
   * - m7
     - top
     - detailed placement
     - -269.0
     - -21.4
     - -4.5
     - 5,247
     - not routed
     - 12,700
     - 3a0b741
   * - m7
     - top
     - routed (flat timing, func)
     - -67.4
     - -0.3
     - -45.1
     - 15,024
     - 77, 0 after ECO
     - 17,438
     - 3a0b741
   * - m8
     - top
     - detailed placement
     - -607.5
     - -25.5
     - -4.6
     - 10,244
     - not routed
     - 12,675
     - 9f48e06
   * - m8
     - top
     - routed (flat timing, func)
     - -23.7
     - -0.1
     - -0.5
     - 19,057
     - 0
     - 18,027
     - 9f48e06
   * - m8e
     - top
     - timing ECO, two rounds (flat timing, func)
     - +9.1
     - 0.0
     - +3.0
     - not rerouted
     - 0
     - 18,035
     - b8ad51e
   * - m9 first try
     - top
     - detailed placement
     - -156.7
     - not measured
     - not measured
     - 11,408
     - not routed
     - not measured
     - working tree
   * - m9
     - top
     - detailed placement
     - +42.4
     - 0.0
     - -4.6
     - 10,169
     - not routed
     - 12,384
     - 8ce29c3
   * - m9d70
     - top
     - detailed placement
     - +46.9
     - 0.0
     - not measured
     - 4,199
     - not routed
     - 12,187
     - working tree
   * - m9d80
     - top
     - detailed placement
     - +32.5
     - 0.0
     - not measured
     - 19,905
     - not routed
     - not measured
     - working tree
   * - m9f70
     - top
     - detailed placement
     - +30.6
     - 0.0
     - not measured
     - 49,950
     - not routed
     - not measured
     - working tree
   * - m10
     - top
     - detailed placement
     - +46.9
     - 0.0
     - not measured
     - 4,199
     - global route stopped
     - 12,187
     - 91cc190
   * - m9
     - top
     - timing ECO, two rounds (flat timing, func)
     - +11.8
     - 0.0
     - -30.2
     - 18,731
     - 0
     - 17,413
     - 8ce29c3
   * - m9h
     - top
     - third ECO round, hold only (flat timing, func)
     - -243.1
     - -5.7
     - -17.3
     - not rerouted
     - 0
     - not measured
     - working tree
   * - route6
     - slice
     - GDS
     - +61.1
     - 0
     - +10.9
     - 7
     - 0
     - 12,853
     - 4a926b7
   * - scan1
     - top
     - GDS, no timing ECO (sign-off, func)
     - -51.5
     - not measured
     - -10.7
     - not measured
     - 0
     - not measured
     - working tree
   * - ck2
     - top
     - clock tree (global route stopped)
     - +24.9
     - not measured
     - +19.3
     - 10,169
     - not routed
     - not measured
     - 4cc21ab
   * - g2
     - top
     - GDS for the drop only (WNS and overflow at placement)
     - +24.3
     - not measured
     - not measured
     - 9,615
     - 0
     - not measured
     - working tree
   * - m11
     - top
     - detailed placement
     - +36.4
     - 0.0
     - -4.4
     - 3,596
     - not routed
     - 12,331
     - e21e487
   * - m11
     - top
     - timing ECO, two rounds (flat timing, func)
     - +9.2
     - 0.0
     - +12.1
     - 10,017
     - 0
     - 17,359
     - e21e487
   * - ck9
     - top
     - detailed placement
     - +45.3
     - 0.0
     - -4.4
     - 6,848
     - not routed
     - not measured
     - working tree
   * - ck9
     - top
     - timing ECO, two rounds (flat timing, func)
     - +28.9
     - 0.0
     - +17.6
     - 9,368
     - 0
     - 15,393
     - working tree
   * - ck10
     - top
     - timing ECO, two rounds with the clock gate step (flat timing, func)
     - +31.3
     - 0.0
     - +13.4
     - 5,716
     - 0
     - 15,498
     - 4ff759c
   * - ck11
     - top
     - timing ECO, two rounds with the clock gate step (flow, func)
     - not measured
     - not measured
     - not measured
     - not read
     - 0
     - not measured
     - working tree
   * - ck12
     - top
     - ck10 with the clock gate step from 65% (flat timing, func)
     - +31.3
     - 0.0
     - +11.3
     - 5,716
     - 0
     - not measured
     - ea708b2
   * - ck13
     - top
     - timing ECO, two rounds, first feeds stacked (flat timing, func)
     - +20.3
     - 0.0
     - +11.2
     - not read
     - 0
     - not measured
     - working tree
   * - ck16
     - top
     - timing ECO, two rounds, clock rows and gate pads (flat timing, func)
     - +31.9
     - 0.0
     - +8.7
     - not read
     - 0
     - not measured
     - working tree
   * - ck20
     - top
     - timing ECO, three rounds, the last levelling (flat timing, func), built by ``make signoff`` from an empty build
     - +23.5
     - 0.0
     - +9.7
     - 5,430
     - 0
     - 15,516
     - e62564b
   * - ck21
     - top
     - first timing ECO round; the routing ECO left violations and the final report stopped
     - not measured
     - not measured
     - not measured
     - 708
     - 7,769
     - not measured
     - 19b5c3e with ``TOP_LONG_NET_SPAN=60``
   * - ck22 (first try)
     - top
     - detailed placement; the timing ECO stopped (RSZ-3017)
     - +44.5
     - 0
     - -4.5
     - 2,758
     - not routed
     - not measured
     - 0eb487b
   * - ck22
     - top
     - detailed placement
     - +53.1
     - 0
     - -4.5
     - 4,435
     - not routed
     - not measured
     - 9906653
   * - ck22
     - top
     - GDS after three timing ECO rounds; no sign-off run
     - +12.2 (flow's report)
     - not measured
     - +1.0 (flow's report)
     - not measured
     - 0
     - not measured
     - 9906653
   * - ck23
     - top
     - GDS, ck22 with the slew stage; sign-off passes every check (levels in a run of its own)
     - +37.1
     - 0
     - +10.2
     - 4,435 (ck22's placement)
     - 0
     - not measured
     - 31cdf16
   * - route7
     - slice
     - GDS; sign-off fails the mutant draw of all modules only
     - +43.9
     - 0
     - +11.4
     - not measured
     - 0
     - not measured
     - 9906653
   * - route7
     - slice
     - GDS; SIGNOFF PASS with the workload run's transpose and fill phase
     - +43.9
     - 0
     - +11.4
     - not measured
     - 0
     - not measured
     - 0479828
   * - route7
     - slice
     - GDS from an empty build by ``make signoff``; SIGNOFF PASS, the figures repeated
     - +43.9
     - 0
     - +11.4
     - not measured
     - 0
     - not measured
     - 83f882a
   * - ck23
     - top
     - GDS from an empty build by ``make signoff``; SIGNOFF PASS in the same run, the figures repeated
     - +37.1
     - 0
     - +10.2
     - 4,435
     - 0
     - not measured
     - 83f882a
   * - route9
     - slice
     - GDS from an empty build by ``make signoff``; sign-off fails port_buffers only
     - +38.1
     - 0
     - +11.8
     - not measured
     - 0
     - not measured
     - 1569a04
   * - ck24
     - top
     - GDS from an empty build by ``make signoff`` on route9; sign-off fails slew at SS on 10 pins
     - +1.3 (sign-off slack alone)
     - 0
     - +9.1
     - 10,809
     - 0
     - not measured
     - 1569a04
   * - route10
     - slice
     - GDS from an empty build by ``make signoff``; SIGNOFF PASS (its sign-off run started by hand)
     - +51.6
     - 0
     - +10.0
     - not measured
     - 0
     - not measured
     - 847c639
   * - ck25
     - top
     - detailed placement
     - +19.0
     - 0
     - -2.6
     - 6,688
     - not routed
     - not measured
     - 847c639
   * - ck25
     - top
     - GDS from an empty build by ``make signoff``, stopped before the top's sign-off run; derated
       insertion across both levels 598.4 ps
     - not measured
     - not measured
     - not measured
     - 6,688
     - 0
     - not measured
     - 41e2939
   * - ck26
     - top
     - GDS, trial: the clock nets by script on M6 and M7; derated insertion 592.8 ps
     - not measured
     - not measured
     - not measured
     - 6,688
     - 0
     - not measured
     - working tree
   * - ck27
     - top
     - GDS, trial: with the root buffer and the ring's first pad; derated insertion 572.7 ps, derated skew
       in shift 107.6 ps (90.8 ps after a fourth ECO round)
     - not measured
     - not measured
     - not measured
     - 6,688
     - 0
     - not measured
     - working tree
   * - route10
     - slice
     - GDS from an empty build by ``make signoff``; SIGNOFF PASS, the figures of ``847c639`` repeated
     - +51.6
     - 0
     - +10.0
     - not measured
     - 0
     - not measured
     - 1e3d2dd
   * - ck28
     - top
     - GDS from an empty build by ``make signoff``; SIGNOFF FAIL on the static drop on VSS alone (2.511%); insertion across both levels 572.7 ps derated
     - +30.1
     - 0
     - +4.9
     - 6,688
     - 0
     - not measured
     - 1e3d2dd
   * - ck29
     - top
     - GDS, trial: 12 bump columns and M7 every 5.4 um in the channels, the ring's pad count truncated;
       derated skew in shift 107.3 ps
     - -20.9 (placement)
     - 0
     - -3.2 (placement)
     - 7,348
     - 0
     - not measured
     - working tree
   * - ck30
     - top
     - GDS with the grid of ``0986b29``; insertion derated 575.5 ps, skew 90.8 ps; its sign-off run read
       1.860% on VSS and was stopped on a stale pending row
     - not measured
     - not measured
     - not measured
     - 7,348
     - 0
     - not measured
     - 0986b29
   * - route11
     - slice
     - GDS from an empty build by ``make signoff``; SIGNOFF PASS
     - +42.5
     - 0
     - +14.1
     - not measured
     - 0
     - not measured
     - 2060dbb
   * - ck31
     - top
     - detailed placement
     - +10.8
     - 0
     - -4.5
     - 8,426
     - not routed
     - not measured
     - 2060dbb
   * - ck31
     - top
     - GDS from an empty build by ``make signoff``, then the sign-off ECO stage; SIGNOFF PASS; insertion across both levels 573.1 ps derated, 88.3 ps of derated skew
     - +4.9
     - 0
     - +10.1
     - 8,426
     - 0
     - not measured
     - 2060dbb, e0cbc78
   * - route8 (gate an entry)
     - slice
     - clock tree; 28 ps later at every register, not routed
     - +28.0
     - not measured
     - +20.0
     - not measured
     - not measured
     - 11,744
     - working tree
   * - route8 (gate for 32 bits)
     - slice
     - clock tree; 6 to 7 levels, not routed
     - +33.1
     - not measured
     - +19.7
     - not measured
     - not measured
     - 11,831
     - working tree
   * - ck5
     - top
     - detailed placement
     - +13.8
     - 0.0
     - -4.5
     - 13,666
     - not routed
     - not measured
     - working tree
   * - ck6
     - top
     - detailed placement
     - +7.6
     - 0.0
     - -4.6
     - 14,985
     - not routed
     - not measured
     - working tree
   * - ck7
     - top
     - detailed placement
     - -3.7
     - -0.004
     - -4.6
     - 7,293
     - global route stopped
     - not measured
     - working tree
   * - ck8
     - top
     - detailed placement
     - -40.1
     - -0.17
     - -4.6
     - 10,368
     - routing stopped
     - not measured
     - working tree

The old slice ``base`` kept plain flops, and its area is the global placement's figure. Slice ``scan``
ran with the scan scripts of the working tree after ``f0a19f0``. The top's runs up to ``lvt`` took their
slice views from slice ``scan`` and the top netlist of RTL commit ``01ebc87``; runs ``pipelined`` to
``pipelined3`` took their views from the new slice ``base``, and runs ``pipelined2`` and ``pipelined3``
have the top's chains stitched. Slice runs ``route1`` to ``route3`` were laid out from the netlist of
the RTL before the crossbar credits became 10, and ``route4`` and ``route5`` from the current one. Run
``route5`` is laid out on the slice of 137.646 x 170.37 um, and runs ``route1`` to ``route4`` on 134.622
x 166.59 um. Top run ``final`` took its views from a placement of that enlarged slice, so its die is
larger than that of runs ``base`` to ``pipelined3``.

2. Records
==========

The runs that decided something have a record of their own:

* "Slice placement with scan chains (scan)": the stitched run becomes the slice's base run.
* "Top placement with aligned pins (base)": the overflow is horizontal, and its causes.
* "Top placement with fences": fences were dropped.
* "Top placement of the pipelined RTL": figures against run ``base`` and the paths that remain.
* "Top placement on the enlarged slice (final)": the committed floorplan's figures and the paths that
  remain.
* "Top placement with M6 open over slices (m6)": the slice abstract opens M6 and the overflow falls
  from 432,550 to 8,092.
* "Top clock tree, routing and GDS (m6, m6b, m7)": the first routed tops and their clock trees.
* "Top grid, shift-mode repair and timing ECO (m8, m8e)": the grid of 2 um straps, repairs that time
  ``shift`` beside ``func``, and the two ECO rounds after which the top met timing at sign-off.
* "Top setup repair at placement and density (m9, m10)": setup repair on the legalized placement meets
  the placement target, the overflow's cause and the trials against it, and the routed, repaired top
  that sign-off judges.
* "Top groups placed for the tree by script (ck5 to ck8)": the fill output registers at their slices'
  pins, the tracker sections that crowd the south channel, and the routing stage that stopped.
* "Whole sign-off of the slice (route5)": every check passes but the slice's own draw of control
  mutants.
* "Slice clock tree, routing and first sign-off (route1)": an SLVT tree with the macros' clock pins on
  the register tree, and the sign-off misses that followed.
* "Slice scan output buffers and hold margin (route2, route3)": the port buffers, 20 ps of hold margin,
  and a netlist that the flow had not read.
* "Slice sign-off of the current netlist (route4)": the slice's sign-off run and what stays open.
* "Slice on its enlarged floorplan (route5)": the run that sign-off named before ``route6``, and one
  track of global route overflow between the banks.
* "Slice with paired transpose reads (route6)": the slice that sign-off names, with the new RTL, and its
  whole sign-off run.
* "Scan stitch through scan inputs only (scan1)": the chain order with head and end latches, under which
  sign-off's equivalence and RTL checks of the top pass.
* "Top on the new RTL, stitch and grid (m11)": the top that sign-off named before ``ck10``, its figures
  against run ``m9`` and the checks run on it.
* "Top clock tree by script (ck1, ck2)": the tree by script, within its caps after the tree, and the
  routing stage that stopped.
* "Top tree by script routed, with the crosstalk buffering off (ck9, ck10)": the router's crosstalk
  buffering turned off, the tree by script routed within its caps, the top that sign-off names, its
  static drop over the top's share at the clusters of clock buffers, and run ``ck11``, which spread them.
* "Top clock buffers on rails of their own, gate copies by slew and levelling pads (ck13 to ck20)": clock
  buffers and gates moved to supply rails of their own, clock gates copied by their registers' slew and
  levelled by pads, and the one ``make signoff`` from an empty build (108 minutes) in which both levels
  give ``SIGNOFF PASS``; ``ck20`` is the top that sign-off names.
* "First global route of the top: long nets on M5 to M7 (ck21)": the first route's overflow by channel
  and layer, the router's effort and the channels' heights ruled out as causes, long nets held to M5 to
  M7 (366 track-gcells at the first route), and the timing ECO's reroute that did not close.
* "Layout of the mended RTL (route7, ck22)": the seven RTL mends and the stream-rate measurement of every
  format, layout and buffer arrangement, the timing ECO's pads ahead of a held tree buffer, the bench's
  fork-joins that Verilator's split output could not build, the slice's sign-off run (only the mutant
  draw of all modules fails) and the slice's floorplan at 55.3%.
* "Top sign-off of the mended RTL (ck23)": the hold buffer whose long net broke the slew limit on ``ck22``,
  the scripted slew stage that buffered it, the top's sign-off run and the project's own checks of
  ``ck23``, the slice's ``SIGNOFF PASS`` on ``route7`` with the workload run's transpose and fill phase,
  and the whole ``make signoff`` from an empty build at ``83f882a`` (2 hours 12 minutes) in which both
  levels give ``SIGNOFF PASS`` and the figures repeat.
* "Unpack right behind pack: the commit-to-read loop (route9, ck24)": the 14-cycle loop from pack's
  commit row to unpack's first read that cost row-major BF16 streams on one buffer up to a cycle a tile,
  three attempts at it, the 9-cycle loop that holds 16 cycles a tile, and the layout and sign-off of that
  RTL from an empty build, whose slice lost one port's input buffer in timing repair.
* "Slices at 52%, the top on the larger die and its clock tree (route10, ck25 to ck28)": the slice's
  outline for 52% and the die around it, the port buffers after every repair and the slew stage over
  every net, the port pass that moved into the top's last ECO stage, the clock tree's root buffer at the
  pin, its nets by script on M6 and M7 and the ring's pad after routing that bring the derated insertion
  across both levels from 598.4 to 572.7 ps, and the ``make signoff`` from an empty build at ``1e3d2dd``
  in which the slice gives ``SIGNOFF PASS`` and the top fails only its static drop on VSS (2.511%
  against 2.05%), with that drop read layer by layer and one bump map solved.
* "Claims held through a copy's pass, twelve bump columns and a sign-off ECO (route11, ck29 to ck31)": the
  claims held while a copy that passes the head is in the step's pipeline and the tracker run's sweeps
  that place the window, the top's grid of 12 bump columns with M7 every 5.4 um in the channels (trials
  ``ck29`` and ``ck30``), the ``make signoff`` from an empty build at ``2060dbb``, and the sign-off ECO
  stage that mends the slew pin and the half-cycle scan path that the top's first sign-off run failed.
* "Slice storage behind clock gates (route8)": the storage loaded through clock gates in place of its
  load muxes, 51.5 to 51.9% at the floorplan, and the tree level that this adds under the 590 ps cap.
* "Top grid over the slices, read layer by layer (g2)": the top's drop layer by layer on run ``m9``, and
  the M7 pairs over the slices that bring it within the top's share.
