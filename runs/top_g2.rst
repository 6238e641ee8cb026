==================================================
Top grid over the slices, read layer by layer (g2)
==================================================

1. Cause
========

Sign-off of run ``m9`` read a static drop of 2.3257% on VDD (16.28 mV at the centre of slice 1, 230.0,
276.9 um) and 2.2504% on VSS (15.75 mV at the centre of slice 2), against the top's share of 2.05%. The
drop was read layer by layer at those points with ``scripts/drop_breakdown.tcl`` (``make
drop-breakdown``), which solves each rail with sign-off's feed points and the instance powers of its
power check, first as built and then with one more layer ideal each time, from M9 down. Its solve of
``m9`` read 16.285 mV and 15.746 mV, 1.0003 and 0.9996 of sign-off's figures. The whole drops below come
from the make target without layer steps, and the layer steps of ``m9`` from the same script, one
session a rail.

.. code-block:: text

   make drop-breakdown TOP_RUN=m9 DROP_LAYERS= DROP_REFERENCE=build/signoff/dmu/ir
   VDD: worst pin u_slice_1 at 229.9590, 276.8640 um, 16.285 mV (2.3264% of 0.7 V)
   VDD: reference 16.280 mV (2.3257%), this solve 1.0003 of it
   VSS: worst pin u_slice_2 at 379.3770, 276.4800 um, 15.746 mV (2.2494% of 0.7 V)
   VSS: reference 15.753 mV (2.2504%), this solve 0.9996 of it

The parts of each layer at the worst points are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Layer
     - VDD, slice 1 (mV)
     - VSS, slice 2 (mV)
   * - M9
     - 0.804
     - 0.869
   * - V8
     - 0.149
     - 0.080
   * - M8
     - 7.394
     - 7.548
   * - V7
     - 0.118
     - 0.127
   * - M7
     - 0.276
     - 0.283
   * - V6
     - 1.140
     - 1.264
   * - M6 (the slices' pin straps)
     - 6.402
     - 5.573
   * - Total
     - 16.285
     - 15.746

M8 and M9 hold 8.35 mV, not the 3.4 mV that had been assumed, and M7 itself only 0.28 mV. The other half
lies in the slices' M6 pin straps and the V6 arrays onto them. The solver draws each pin strap's current
(1.80 mA, a 39th of the slice's 70.2 mA) at the strap's middle, on the slice's centre line. In ``m9`` the
nearest M7 straps of VDD stood 4.92 um and 5.96 um from that line (x = 225.04 and 235.92 um), and each
crossing had 6 V6 cuts, so the current ran up to 6 um along 0.288 um of M6 on each side. Sign-off's own
current file shows it: 0.90 mA and 0.82 mA in the two M6 pieces beside the middle of the pin strap at
y = 276.864 um.

2. Fix
======

The slices' grid (``flow/dmu/pdn.tcl``) now carries its own M7 straps over each slice, in place of the
top grid's, at the same width (0.544 um, the kit's widest on M7) and pitch (10.8 um a pair). The pair
nearest each slice's centre line stands astride it (VSS 0.35 to 0.41 um to one side, VDD 0.36 to 0.42 um
to the other, after snapping to the tracks), and each crossing with a pin strap has 21 V6 cuts on an 80
nm pitch instead of 6 on a 340 nm pitch. The channels keep the top grid's M7 straps. The bump map, M8
and M9 are unchanged.

3. Trials on the placement of m9
================================

Each grid was built on ``m9``'s placed database in place of its own (``pdngen -ripup``, then the trial
grid) and solved on that DEF with ``m9``'s instance powers. The figures below are the raw solves, the
drop at the worst pin of each rail.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - M7 over the slices
     - VDD (mV)
     - VSS (mV)
     - Note
   * - ``m9``'s grid rebuilt
     - 16.130
     - 15.617
     - 0.9908 and 0.9914 of sign-off's routed figures
   * - 10.8 um pairs, VDD strap 0.1 um from the line, 21 cuts
     - 11.246
     - 12.120
     - VSS strap 0.65 um from the line
   * - 7.2 um pairs, as above (run ``g1``'s grid)
     - 10.818
     - 11.972
     - 20% of the M7 tracks
   * - 5.4 um pairs, as above
     - 10.889
     - not solved
     - 26% of the M7 tracks
   * - 10.8 um pairs astride the line, 21 cuts (built)
     - 11.891
     - 11.611
     - 13% of the M7 tracks, as in ``m9``

Once a pair stands at the line the pitch gains under 0.5 mV, so the pitch of ``m9`` was kept. Run ``g1``
(7.2 um pairs) was placed first, and its first global route overflowed over the slices by 1,763
track-gcells (vertical 1,559) against 664 for ``m9``, so it was dropped.

4. Run g2
=========

``g2`` was built from commit ``cd023ab`` with the new ``pdn.tcl``, the netlist of ``m9`` and the slice
views of ``route5`` (``make place-top TOP_RUN=g2 SLICE_RUN=route5 THREADS=4`` in a build folder of its
own). The figures of its placement are compared with ``m9`` below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - m9
     - g2
     - Source
   * - Worst setup slack, TNS
     - +42.4 ps, 0.0 ns
     - +24.3 ps, 0.0 ns
     - ``3_place_timing.rpt``
   * - Worst hold slack, ideal clocks
     - -4.6 ps
     - -4.7 ps
     - ``3_place_timing.rpt``
   * - First global route overflow
     - 10,169
     - 9,615
     - ``3_congestion_channels.txt``
   * - of which over the slices (vertical)
     - 664 (427)
     - 843 (489)
     - ``3_congestion_channels.txt``
   * - VDD drop, placed (solve)
     - 16.130 mV
     - 11.887 mV (slice 1)
     - ``make drop-breakdown DROP_STAGE=3_5_place_dp``
   * - VSS drop, placed (solve)
     - 15.617 mV
     - 11.635 mV (slice 0)
     - ``make drop-breakdown DROP_STAGE=3_5_place_dp``

Scaled by ``m9``'s ratio of sign-off's routed figure to its placed solve (1.0093 for VDD, 1.0087 for
VSS), the placed solves of ``g2`` give about 12.0 mV (1.71%) and 11.7 mV (1.68%), within the top's 2.05%,
and 2.05% with the slice's 0.336%, within 2.4%. The layer parts of ``g2``'s placed solve are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Layer
     - VDD, slice 1 (mV)
     - VSS, slice 0 (mV)
   * - M9
     - 0.784
     - 0.834
   * - V8
     - 0.081
     - 0.073
   * - M8
     - 8.815
     - 8.534
   * - V7
     - 0.248
     - 0.237
   * - M7
     - 0.436
     - 0.404
   * - V6
     - 0.622
     - 0.621
   * - M6 (the slices' pin straps)
     - 0.899
     - 0.930
   * - Total
     - 11.887
     - 11.635

The pin straps and V6 now hold 1.5 mV where they held 7.5 mV. M8 holds 1.4 mV more, since the pin
straps no longer carry part of the current sideways, and is now three quarters of the drop. A further
cut would have to come from M8 and the bump map, which this run leaves as they are.

M7 over the slices keeps the cover of ``m9`` (22 of 169 tracks in 10.8 um, 13%), and the top's signals
used 11% to 24% of the M7 tracks over a slice in ``m9`` (routed length over the slice's height). The first
global route overflowed by 9,615 track-gcells against 10,169, and over the slices by 843 against 664
(vertical 489 against 427). The placement moved as well (worst slack +24.3 ps against +42.4 ps), so the
difference over the slices is not the grid's alone: the M7 straps take the same tracks as before, moved
by under 5.4 um.

``g2`` was then taken through the tree, routing and GDS (``make route-top gds-top``). Design repair after
the routing stage's global route inserted 22,005 buffers (``m9``: 21,219). The router left 61
violations, all between signal nets at the south edge of slice 6 (x 311 to 351 um, y 10 to 15 um), where
``m9``'s router had left none. One round of ``make eco-route-top`` cleared them, and ``gds-top`` then
extracted and streamed the top. The hold repair after the tree stopped at its limit of 16,596 buffers
(RSZ-0508), where ``m9`` inserted 16,479.

The routed top, solved before the routing round with ``m9``'s instance powers (440.1 of 451.0 mW found
by name), reads 11.907 mV on VDD (slice 1) and 11.648 mV on VSS (slice 0), against 16.285 mV and 15.746
mV for ``m9``'s routed top with all its powers.

5. Sign-off of the drop
=======================

Sign-off's drop check alone was run on the routed ``g2``, with its own power check on the final netlist
(``signoff run signoff/dmu.toml -D build=... -D run=g2 --only ir --out build/signoff/g2``, 33 minutes).

.. code-block:: text

   Total power      : 4.57e-01 W
   VDD  Worstcase IR drop: 1.19e-02 V   Percentage drop  : 1.70 %
   VSS  Worstcase IR drop: 1.17e-02 V   Percentage drop  : 1.67 %
   FAIL  ir           2 of 4 items passed
           fail pending/drop/VDD: nothing fails under the pending row dmu:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row dmu:ir:drop/VSS: remove the row

Both rails pass, and the check fails only on the pending rows of ``m9``'s drop, which must go once the
main run carries this grid. The figures are compared below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - m9
     - g2 estimate
     - g2
   * - VDD drop
     - 16.280 mV, 2.3257%
     - 12.0 mV, 1.71%
     - 11.919 mV, 1.7027%
   * - VSS drop
     - 15.753 mV, 2.2504%
     - 11.7 mV, 1.68%
     - 11.724 mV, 1.6749%
   * - Power
     - 451.0 mW
     - not estimated
     - 457 mW
   * - Both levels (``make drop-sum``)
     - 2.662%
     - 2.05%
     - 2.039%

6. Not run
==========

``g2`` was judged by sign-off for its drop alone: its timing was not repaired by the timing ECO and not judged, and
its DRC, LVS and the rest of sign-off were not run. It was built from commit ``cd023ab`` rather than from
``m9``'s commit, so its placement differs from ``m9``'s for more reasons than the grid. The breakdown of
the routed top was not solved layer by layer, and its figures miss the powers of the cells that ``m9``
does not name. The 5.4 um trial was not solved for VSS. M8 and the bump map, which now hold most of the
drop, were not changed.
