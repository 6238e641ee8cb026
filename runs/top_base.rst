======================================
Top placement with aligned pins (base)
======================================

1. Run
======

Run ``base`` placed the top from the netlist of the RTL at commit ``01ebc87``, with the flow of commit
``107bbf3``: slices on the site grid, each north-row stream pin above its slice pin on M5 and each
south-row pin between them on M7, the power mesh from M7 to M9, scan flops swapped in and no chains
stitched. It was judged at detailed placement and at the first global route (``congestion.tcl``, every
layer from M2 to M7 with the stock adjustment of 0.25). The figures below come from its
``3_5_place_dp.odb``.

2. Failing figures
==================

WNS is -900.5 ps and TNS -420.5 ns at the slow corner in func mode. The first global route overflows
in the row channels and over the slices, as the report's lines show::

   region           demand   capacity   overflow overflow_gcells
   north           1169640    1416945      76091          36959
   mid             1080190    1490923      53255          28492
   south           1161548    1490923      67091          31016
   centre           701017     845126      22938          17178
   slices         37923320   40011202     243558         237408

3. Diagnosis
============

3.1 Direction of the overflow
-----------------------------

Split by layer, the overflow is almost all horizontal. In the north channel it is 25,563 on M2, 24,838 on
M4 and 24,783 on M6, against under 600 on each vertical layer, and the mid and south channels are alike.
Over the slices, 240,777 of the 243,558 lie on M2 to M6, which the slice abstract closes, and only 2,781
on M7. The router routes 4,560 nets straight across a slice on the closed layers, most of them stream
lanes (1,502 nets from ``unp_lane_data`` and ``pck_data``) and the repair chains on them, because the
lane registers stand away from their pins. The congestion report named this total as M7 overflow, so
``congestion.tcl`` now reports the closed layers over the slices in a row of their own.

3.2 M7 over the slices
----------------------

A global route with the signal nets left out shows what the grid and the settings close. Over each slice
column, 871 of the 2,111 M7 tracks are closed: 528 by the adjustment and 343 (16%) by the 0.544 um
straps on a 5.4 um pitch (112 straps over the die) and their vias. The signal wires crossing a line
through the middle of a slice row on M7 number 108 to 342 a column, against the 256 that the plan
counts for the south row's streams, so the most used column fills 57% of M7 with the straps included.
M7 is not short over the slices, and the straps stay as they are.

The drop budget leads to the same pitch. A slice draws about 65 mW at the slow corner by the placed
slice's power report (input activity 0.2, no clock tree), and 81 mW with its four macros, so about 129 mA
at 0.63 V. Each slice lies under 12.5 M7 straps of each supply (10.8 um pitch) and 8.3 M8 straps (20 um
pitch), and each M7 strap carries its share of about 1.2 mA from an M8 crossing up to 10 um to the
slice's M6 straps. At 0.74 ohm/um for a 0.544 um strap (the platform's M7 resistance), that drops about
2.3 mV, 0.36% of the supply, against the top's 2.0% for each rail. Half as many straps over the slices
would double that to about 0.7%, and the slices' own M6 straps would carry each current twice as far.
These figures are estimates from a placed slice and the platform's wire resistance, not from a drop
analysis.

3.3 Free tracks in the row channels
-----------------------------------

The router's whole gcells give a row channel 395 (north) or 416 (mid and south) M4 and M6 tracks, against
the 437 of a 12 um channel in the plan. The adjustment closes a quarter of them. At every M7 strap the
rails' via stacks from M2 to M7 close further M4 and M6 tracks, so every horizontal wire passes a wall
with fewer free tracks. The free tracks across a channel are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Channel
     - At a strap
     - Between straps
     - Plan's demand
   * - North
     - 189
     - 283
     - 321
   * - Mid
     - 198
     - 298
     - 346
   * - South
     - 201
     - 298
     - 315

With the stacks' pads on the tracks (``-ongrid``), the walls leave 220, 231 and 230 free tracks. Lowering
the adjustment to 0.15 on M4, M6 and M7 and raising it to 0.5 on M2 left the overflow as it was (north
80,005, mid 58,340, south 73,544) on the same placement, so the stock adjustment is kept. Removing the
stacks altogether did not lower the overflow of a later run either ("Top placement of the pipelined
RTL"), so the walls are not what limits the channels.

3.4 Demand in the row channels
------------------------------

The wires crossing a channel are counted from the global route's guides on M2, M4 and M6
(``channel_cuts.py``). The specified cut between columns 0 and 1 carries close to the planned count in the
north and south channels, but the middle of columns 1 and 2 carries up to twice as many, as the counts
below show.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Channel
     - Cut 0-1
     - Centre
     - Cut 2-3
     - Column 1
     - Column 2
     - Plan (cut 0-1)
   * - North
     - 343
     - 386
     - 339
     - 527
     - 647
     - 321
   * - Mid
     - 236
     - 449
     - 281
     - 498
     - 595
     - 346
   * - South
     - 384
     - 457
     - 253
     - 498
     - 629
     - 315

At the centre cut about 200 wires of the north channel and 170 of the south channel are slice drain data
outputs whose loads stand on the far side of the centre from their slice. In the mid channel about 245 are the crossbar's own wires between its registers. Above column 2 the north
channel also carries about 90 unpack output wires and 70 lane inputs of the stream logic, whose registers
sit away from the lane's pins.

3.5 Repair buffers
------------------

Placement added 24,593 buffers: 17,840 from timing repair during timing-driven placement, 4,316 for slew
and load, 2,297 at the ports and 134 for wire length. Traced back through their chains to the driving
register or pin, they serve the long nets of the NoC logic (3,815), the slices' drain data (3,079), the
stream logic (2,924), the tracker (2,739), the crossbar (2,473), the slices' unpack lanes (1,961), the
pack data pins (1,836) and the ``scan_en`` tree (1,000). The nets they drive have a median length of
42 um (timing repair) and 95 um (slew), so they are the long one-cycle nets that the RTL pipelining cuts
rather than an artefact of the router's estimate.

4. Fixes
========

The rail via stacks are put on the tracks (commit ``29dd5fd``). The congestion table splits the overflow
by direction and counts the closed layers over the slices apart. The RTL pipelines the stream handshake,
the tracker sections and the NoC fill and drain, with a drain bus of registers beside the slices; run
``pipelined`` places that RTL.
