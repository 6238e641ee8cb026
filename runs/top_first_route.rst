==============================================================
First global route of the top: long nets on M5 to M7 (ck21)
==============================================================

1. Cause
========

The first global route of the top is the one target that stayed open (``signoff/pending``, row
``top-own:first_route``): 3,596 track-gcells of overflow against none on run ``ck20``'s placement,
which is run ``m11``'s. ``flow/dmu/congestion.tcl`` now also reports each row channel's use of its
horizontal layers, against the capacity that the platform's layer adjustment of 25% leaves. On that
placement, built again by ``make signoff`` on an empty build at commit ``e3f0c3b``:

.. code-block:: text

   channel        layer      demand   capacity      use
   north          M2         266473     311984    85.4%
   north          M4         211593     249798    84.7%
   north          M6         162243     187612    86.5%
   mid            M2         233805     327794    71.3%
   mid            M4         182287     262446    69.5%
   mid            M6         143645     197098    72.9%
   south          M2         243139     279310    87.0%
   south          M4         195322     225556    86.6%
   south          M6         151049     169694    89.0%

* The overflow was horizontal and lay where every horizontal layer was full: the north and south
  channels used 85 to 89% of M2, M4 and M6. The router's summary counted 3,550 gcell edges over the
  adjusted capacity by 3,624 tracks, every one of them with physical tracks free.
* Given 200 rounds against overflow in place of 50 (``CONGESTION_ITERATIONS=200``, which also turns
  the router's early end off), the route and every figure were the same: the router's effort was not
  what held the overflow.
* The channels' heights could not be shared out otherwise. Each slice row's origin lies on the 0.27 um
  row grid with the slice's M4 pins on the top's 48 nm tracks, a step of 2.16 um, and the die's height
  of 374.49 um is fixed with the outline. Under the 12 um cap the mid channel can be 11.88 or 9.72 um
  high; at 9.72 the north and south would have to share 24.03 um, which 12 um each cannot hold, so they
  share 21.87 um (9.99 and 11.88). Moving height from the north to the south moves capacity from a
  channel at 85 to 87% use to one at 87 to 89%. This was reasoned from the table and not laid out.
* Over the slices, where the slices leave M6 open between their own shapes and M7 free, M6 and M7 were
  60% used in all (6,153,973 of 10,272,810). The long nets along the channels took M2 and M4 there, which
  the channels' own cells and their local nets need.

2. Change
=========

Every signal net whose pins span more than ``TOP_LONG_NET_SPAN`` um in x is held to
``TOP_LONG_NET_LAYERS`` by the router's per-net layer setting (``tools/long_nets.tcl``), before the
first global route of the placement (``congestion.tcl``) and before the routing stage's global route
(``grt_pre.tcl``); nets behind the buffers that repair adds take the layers over, and clock nets are not
held. The span and layers were judged on ``ck20``'s placement at the first global route, with
``congestion.tcl`` and four threads:

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - Span, layers
     - Nets held
     - Overflow
     - Regions and reading
   * - none (``ck20``)
     - 0
     - 3,596
     - north 808, mid 252, south 2,268, centre 92, slices 176
   * - 100 um, M5 to M7
     - 677
     - 2,894
     - north 629, mid 225, south 1,795: few nets span 100 um
   * - 75 um, M4 to M7
     - 3,436
     - 2,339
     - M4 stays open to them, and the north and south keep 531 and 1,426
   * - 75 um, M6 to M7
     - 3,436
     - 445
     - south 265, mid 97, centre 53
   * - 75 um, M5 to M7
     - 3,436
     - 441
     - south 274, mid 90, centre 44
   * - 50 um, M6 to M7
     - 6,436
     - 608
     - centre 189, south 163, slices 147, mid 99
   * - 50 um, M5 to M7
     - 6,436
     - 439
     - centre 158, south 116, slices 108
   * - 40 um, M6 to M7
     - 7,752
     - 744
     - centre 239, slices 209, south 206
   * - 60 um, M5 to M7 (run ``ck21``)
     - 5,226
     - 366
     - north 3, mid 93, south 114, centre 98, slices 58; the same with 200 rounds
   * - 60 um in x or y, M5 to M7
     - 10,143
     - 380
     - vertical nets held too gain nothing

With the setting, the north and south channels use 71 to 78% of M2 and M4 and 91 to 92% of M6, and the
mid channel 63 to 76%. The 366 track-gcells left lie where the centre channel crosses the mid and south
channels (x 250 to 380 um): the crossbar at the first crossing and tracker section 5 along the south
channel.

3. Run ck21
===========

Run ``ck21`` took 60 um and M5 to M7 and was laid out as ``make signoff`` lays out the top (the same
commands and thread counts), on slice run ``route6``. Its placement equals ``ck20``'s (the same DEF),
and ``make place-top`` read 366 track-gcells at the first global route. Reproduce it with
``TOP_LONG_NET_SPAN=60`` on make's command line.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Stage
     - ck20
     - ck21
   * - Routing stage's global route, tracks over the adjusted capacity: first, after repair
     - 5,430, 5,251
     - 708, 2,210
   * - Setup repair after global route, as the repair reports it: start, end, buffers added
     - -184.7 ps, +14.6 ps, none
     - -98.1 ps, -0.1 ps, 2,146
   * - Hold buffers after global route
     - 9,909
     - 10,342
   * - Detailed routing: violations left, wire length
     - 0, 1,900,130 um
     - 0 after 21 minutes, 1,985,753 um
   * - Timing ECO, first round (setup margin 5 ps), in its own session: setup and hold before, after
     - (log not kept)
     - -6.0 and +9.3 ps, -7.5 and +1.6 ps
   * - Violations after the first round's reroute and each routing ECO round
     - none
     - 3,248; 28,969; 8,251; 7,769

After the third routing ECO round the final report stopped, since extraction refuses a layout with
faults (2,537 of them), and the second and third timing ECO rounds did not run. Of the 7,769 violations
left, 5,165 lie on M6 and 661 on V6 (shorts, end-of-line keep-outs and cut spacing), 2,625 in the north
channel and 3,102 in the south. The router named the places where more nets wanted a layer than it has
tracks, the worst on M6 at the north channel's edge near x 190 to 230 um. With the long nets held to
M5 to M7, M6 in the north and south channels was 91 to 92% used at the first global route: the
routing stage could still pack the layer, but the timing ECO's reroute among it could not.

4. Outcome
==========

``ck21`` is the seventh attempt at the first-route target and its lowest figure, 366 track-gcells,
but its layout does not close: the flow's settings keep the span at 0, which holds no net, and ``ck20``
stays the top that sign-off names. The target stays open, listed with its cause and every attempt on
the pending list. Closing it needs fewer wires along the north and south channels, not other layers
for the same wires: for example the north and south rows' NoC buses carried over the slices by the
slices' own pin plan and an M6 route across them, or a NoC bus of fewer wires. Neither was tried.
