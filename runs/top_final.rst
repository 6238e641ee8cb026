===========================================
Top placement on the enlarged slice (final)
===========================================

1. Run
======

Run ``final`` placed the top of commit ``6ca96fb`` on the slice of 137.646 x 170.37 um, whose views came
from a placement of the current slice netlist (``make place-slice views-slice place-top TOP_RUN=final``,
in a build folder of its own). The die follows from the slice's abstract as 601.722 x
374.490 um (1.607:1). The RTL is that of run ``pipelined3``; only the slice, and so the die, grew.

A first attempt in the same build folder read the slice's views from the default build folder, because
the top's flow settings ignored the build that make was given. It placed the larger slice's netlist on
the old die (589.626 x 368.550 um) against the routed slice's timing views, and read -573.2 ps. Commit
``6ca96fb`` passes the build's views to the flow, and the run was repeated.

2. Figures
==========

The figures against run ``pipelined3`` are shown below, at the slow corner in func mode with ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - pipelined3
     - final
   * - WNS
     - -423.0 ps
     - -422.2 ps
   * - TNS
     - -72.7 ns
     - -78.8 ns
   * - Worst hold
     - -4.7 ps
     - -4.4 ps
   * - Overflow, all regions
     - 386,398
     - 432,550
   * - Top cells without taps
     - 71,207, 12,612 um2
     - 72,075, 12,676 um2

The overflow of the first global route, in track-gcells, is split by region below (from
``3_congestion_channels.txt``).

.. code-block:: text

   region      overflow horizontal   vertical
   north          81838      81360        478
   mid            55387      52928       2459
   south          74514      73462       1052
   centre         34971       1945      33026
   column_0_1      2618        242       2376
   column_2_3      3286        479       2807
   slices          1827          0       1827
   slices_closed 178109     178082         27

3. Diagnosis
============

The worst paths all start at ``u_noc/drain_load``, the register that loads all eight drain stages in one
cycle. Its fan-out reaches stages up to the far end of each row, and the first five paths end in
``u_noc/u_drain_2`` at -422.2, -356.7, -297.1, -295.6 and -295.5 ps. Deciding the load a cycle earlier
only moved the miss from the decision to the fan-out. Closing it needs either a load that each stage
takes from a copy of the register beside it, with the copies decided from counts one cycle older, or a
drain that loads its stages one pair at a time. Either changes the drain's credit loop, which the
specification gives as 9 cycles with 2 credits.

The overflow stays in the row channels, as in the earlier runs: the north, mid and south channels carry
horizontal wires past columns 1 and 2 that exceed their free tracks between the M7 straps. The larger
die did not reduce it, because the channels keep their 12 um width while the buses along them grow with
the die.

4. Not run
==========

The clock tree, routing and sign-off of the top were not run.
