======================================
Top placement with M6 open over slices
======================================

1. Run
======

Run ``m6`` placed the top of commit ``314df84`` (the drain chain with a load and send register beside
each stage) on the routed slice of run ``route5``, whose abstract now keeps only the slice's own M6
shapes instead of closing the whole layer (``flow/dmu/slice_open_m6.py``, 4,003 rectangles closing
907 um2 of the slice's 23,451 um2). Its command was ``make place-top BUILD=build SLICE_RUN=route5
TOP_RUN=m6 THREADS=8``. The die is that of run ``final`` (601.722 x 374.490 um).

2. Figures
==========

The figures are at the slow corner in func mode with ideal clocks, against run ``final``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - final
     - m6
   * - WNS
     - -422.2 ps
     - -326.8 ps
   * - TNS
     - -78.8 ns
     - -19.8 ns
   * - Worst hold
     - -4.4 ps
     - -4.7 ps
   * - Overflow, all regions
     - 432,550
     - 8,092
   * - Top cells without taps
     - 72,075, 12,676 um2
     - 70,356, 12,700 um2

The overflow of the first global route, in track-gcells, by region (``3_congestion_channels.txt``):

.. code-block:: text

   region             demand   capacity   overflow horizontal   vertical
   north             1054721    1521234       2591       2517         74
   mid                959056    1597770        277        256         21
   south              977753    1369216       4592       4388        204
   centre             655477     904305        251          1        250
   slices            6240231   10272810        381        164        217
   slices_closed    31337993   31350294          0          0          0

3. Diagnosis
============

With M6 open over the slices the horizontal routes that the channels could not hold cross the slices,
and no route uses the closed layers M2 to M5 there any more. What overflows is left in the north and
south channels, the rows of the stream and NoC ports.

The drain load no longer limits the top. The worst paths are now the pack stream's input ports to their
lane registers (-326.8 ps at ``pck_data[861]``, a south-row lane whose register stands away from the
north-edge pin), the drain valids of slice 3 into the load decision (-316.7 ps), the stream's output
skid registers to the unpack beat registers (-259.9 ps) and ``unp_ready`` to the lane credits
(-191.2 ps).
