=========================
Top placement with fences
=========================

1. Run
======

Run ``regions`` placed the top from the netlist of RTL commit ``01ebc87`` with the lane FIFOs of the
stream logic and the tracker sections fenced into channel regions beside their slices, and with the
stream pins still spread evenly over each slice column. The fence script was not committed, so this
record keeps only the figures and the decision.

2. Figures
==========

The run is compared below with run ``base``, which has no fences and the aligned stream pins. Overflow
is in track-gcells of the first global route.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - regions
     - base
   * - WNS
     - -2,526.3 ps
     - -900.5 ps
   * - TNS
     - -2,219.4 ns
     - -420.5 ns
   * - Overflow, north channel
     - 126,543
     - 76,091
   * - Overflow, mid channel
     - 240,339
     - 53,255
   * - Overflow, south channel
     - 315,754
     - 67,091
   * - Overflow, all regions
     - 2,030,937
     - 466,632
   * - Top cells (area)
     - 81,479 (12,591 um2)
     - 65,784 (11,142 um2)

3. Decision
===========

Against run ``base``, overflow rose four times and WNS fell by 1.6 ns, with 15,695 more cells, so fences
were dropped. The run also differs from ``base`` in its pin order, and its paths were not analysed
further. Lane logic is brought beside its pins through the RTL instead, with registers at each lane's
ports.
