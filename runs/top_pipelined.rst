==================================
Top placement of the pipelined RTL
==================================

1. Runs
=======

Three runs placed the top as the RTL was pipelined, both with the rail via stacks on the tracks and the
flow SDC in which ``scan_en`` is free, and both with the slice views of the slice's new base run (RTL
``f33ca2b``, chains stitched).

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Run
     - RTL
     - What changed in the RTL
   * - pipelined
     - ``f33ca2b``
     - skid register on each unpack lane and registered pack port (``8eb0d13``, ``b6969b5``), tracker
       sections that capture the slice ports as they are (``3672010``), a fill register beside each
       slice and a drain bus of registers (``416f1b1``)
   * - pipelined2
     - ``7999c24``
     - a copy of the skid state beside each lane's output registers (``0e6238b``), one fill register for
       each two columns (``3f15f58``), crossbar and tracker section changes (``ed2226d``, ``cc4811b``) and
       a job register beside each column (``7999c24``)
   * - pipelined3
     - ``2d095a8``
     - the drain chain's load from a register (``00f7d40``), the tracker section's read pointer summed
       without the 10-bit carry chain (``6e85ca8``), the unpack lane pop from a register (``02e2401``) and
       inverted tracker broadcast registers (``d6445dd``)

Run ``pipelined`` was placed without chains. Runs ``pipelined2`` and ``pipelined3`` stitched the top's 32
chains by placement, 4,130 flops each with 38 lockup latches, which the flow now does by default. Func
timing is the same with and without the chains, because ``scan_en`` is timed over ten cycles and the chain paths are
checked for hold only.

2. Timing
=========

WNS and TNS at detailed placement are compared below with run ``base``. Hold is read with ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - base
     - pipelined
     - pipelined2
     - pipelined3
   * - WNS
     - -900.5 ps
     - -728.4 ps
     - -758.1 ps
     - -423.0 ps
   * - TNS
     - -420.5 ns
     - -392.7 ns
     - -395.9 ns
     - -72.7 ns
   * - Worst hold
     - not measured
     - -4.7 ps
     - -4.4 ps
     - -4.7 ps
   * - Failing endpoints
     - not counted
     - 1,820
     - 2,379
     - 1,077
   * - Top cells (area)
     - 65,784 (11,142 um2)
     - 77,191 (13,119 um2)
     - 72,339 (12,694 um2)
     - 71,207 (12,612 um2)
   * - Repair buffers
     - 24,593
     - 23,322
     - 24,206
     - 23,762

The stream handshake paths of run ``base`` are gone in run ``pipelined2``, and no stream path misses by
more than 141 ps (the pack data ports). The failing endpoints of run ``pipelined2`` fall into two groups::

   Startpoint                            Endpoint                                  Slack
   u_noc/drain_count[11]$_DFFE_PP_/QN    u_noc/u_drain_6/stage[18]$_DFF_P_/D     -758.06
   u_tracker/u_section_6/rd_wr2[3]$_DFF_P_/QN
                                         u_tracker/u_section_6/chain_rd_out[9]$_DFF_P_/D  -526.03

The first group holds 1,046 endpoints and 351 ns of the 396 ns. The drain counter's decode loads all
eight drain stages at once. In run ``pipelined`` the worst such path crosses the die through 15 repair
buffers to a buffer that drives 62 stage registers, and arrives after 1.66 ns. The load enable needs a
register beside each drain stage. The second group holds 1,104 endpoints and 31 ns. In each tracker
section a 10-bit ripple of full adders runs from ``rd_wr2`` to the read-back chain, and in run
``pipelined`` the section's cells are spread so far along the channel that a repair buffer stands between
each two adders. The rest is small: the fill queue (-106 ps), the crossbar (-80 ps) and the pack data ports (-141 ps).

Run ``pipelined3`` takes the RTL that registers the drain load and removes the section's carry chain.
TNS falls to -72.7 ns, and the worst paths are these::

   Startpoint                            Endpoint                                  Slack
   u_slice_3/drain_valid                 u_noc/drain_load$_DFF_P_/D               -422.98
   unp_ready (input)                     u_stream/unp_lane_credit[5]$_DFF_P_/D   -273.96
   u_noc/drain_load$_DFF_P_/QN           u_noc/u_drain_2/stage[52]$_DFF_P_/D     -354.67

The drain load register now takes the drain valid of every slice, so slice 3's output crosses the north
channel to it in one cycle, and its output still reaches all eight drain stages in the next (573
endpoints, 51.8 ns). The ``unp_ready`` pin again reaches the lane credit registers of every lane in one
cycle (8 endpoints, -274 ps). The tracker sections (-165 ps, 238 endpoints), the crossbar (-189 ps), the
fill queue (-139 ps) and the NoC fill port (-104 ps) remain.

3. Overflow
===========

The first global route of each run is compared below, in track-gcells. The row ``slices, closed`` is the
overflow of routes that cross a slice on M2 to M6, which the slice abstract closes.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Region
     - base
     - pipelined
     - pipelined2
     - pipelined3
   * - North channel
     - 76,091
     - 54,335
     - 60,302
     - 93,060
   * - Mid channel
     - 53,255
     - 47,345
     - 21,455
     - 12,361
   * - South channel
     - 67,091
     - 66,689
     - 77,914
     - 45,174
   * - Centre channel
     - 22,938
     - 42,045
     - 42,017
     - 34,804
   * - Columns 0-1 and 2-3
     - 3,698
     - 4,303
     - 3,771
     - 4,090
   * - West and east
     - 1
     - 0
     - 1
     - 0
   * - Slices, M7
     - 2,781
     - 4,564
     - 6,992
     - 4,418
   * - Slices, closed
     - 240,777
     - 140,981
     - 181,565
     - 192,491
   * - All regions
     - 466,632
     - 360,262
     - 394,017
     - 386,398

In the row channels the overflow is almost all horizontal, and in the centre channel almost all vertical.
The wires crossing each row channel in run ``pipelined`` now match the plan at the cut between columns 0
and 1: 315 north, 341 mid and 334 south, against 321, 346 and 315. Above and below the middle of columns
1 and 2 they still number 435 to 543. There the NoC's fill and drain buses take about 210 to 270 wires of
the north and south channels, as planned, and the stream lanes, the ring node's bus, repair chains and crossbar
wires come on top. The free M4 and M6 tracks are 283 to 298 between straps and 220 to 231 at a strap,
so the row channels overflow wherever more than the NoC buses cross them.

In run ``pipelined2`` the gap between columns 0 and 1 carries 366 north, 264 mid and 377 south, and the
middle of columns 1 and 2 carries 383 to 551. In run ``pipelined3`` they carry 375, 307 and 371, and 374
to 622, the most above column 2 in the north channel, whose overflow rose to 93,060 while the mid and
south channels fell to 12,361 and 45,174.
Above column 2 the north channel of run ``pipelined3`` is crossed by about 200 NoC wires, 107 slice
drain data outputs, 92 crossbar wires and 82 ``unp_data`` outputs. The pack port registers stand a median
0.4 to 1.6 um from their pins in x (the south row's in the mid channel, as planned), but the unpack output
registers stand a median 8 to 48 um from their pins, lane by lane, so each lane's 128 outputs run along
the channel before they turn north. Moving those 1,024 registers under their pins after placement (and
legalizing) made the first global route worse (north 112,062, mid 35,605, closed layers over the slices
252,781), since their inputs then ran along the channel instead, so the placer's choice was kept.

Removing every rail via stack from the row channels of run ``pipelined2`` did not lower the overflow
(north 62,123, mid 28,059, south 87,811), although it freed the M4 tracks at the straps. The stacks are
therefore not what limits the channels: the demand above columns 1 and 2 is.

The centre channel's overflow is vertical. A line across it through the middle of the south row is
crossed by 682 nets in run ``pipelined2`` (507 in the north row), against 477 free tracks on M3, M5 and
M7 (731 before the adjustment and the straps). Of the 682, about 290 belong to the crossbar, 104 are
unpack lanes of the south row that climb the centre channel to the stream logic instead of crossing
their own slice on M7, and 83 each are ring node wires and repair chains. The column channels carry 353
to 483 nets against 477 to 494 free tracks.

4. Early sign-off
=================

The early sign-off run on the placed DEF of run ``pipelined2`` (``signoff run signoff/dmu.toml --early``)
ends SIGNOFF PARTIAL, with its lock, placement (taps), exceptions, constrained and sdc checks passing in
all four modes over 203,730 timed endpoints.

5. Open
========

The drain load (a slice's drain valid to the load register, and the load to all eight stages) and the
``unp_ready`` fan-out are RTL work. The row channels need
fewer wires above columns 1 and 2 than they carry now, and the plan's count of 437 tracks a channel is
about 300 free tracks at the first global route. No run has a clock tree or routing.
