=========================================================
Top groups placed for the tree by script (ck5 to ck8)
=========================================================

1. Cause
========

With the tree by script the routing stage of run ``ck2`` began its setup repair at -830.1 ps on 2,730
ends and stopped in global route after it. A global route of ``ck2``'s tree database, without repair,
showed which ends these were. The two worst groups, 71 ends, ran from a ``u_noc/g_fill_out[g].data_n``
register to the fill pins of the slices of its column pair. Global placement had put all four groups at the west edge
(x 45.9 to 160.4 um), beside the fill queue, so ``g_fill_out[1]`` reached slice 3's pins across
400 um.

.. code-block:: text

   CAT    40   -220.8 u_noc/g_fill_out[*].data_n[*]$_DFF_P_/QN -> u_slice_3/fill_data[*]
   CAT    31   -166.6 u_noc/g_fill_out[*].data_n[*]$_DFF_P_/QN -> u_slice_7/fill_data[*]
   CAT     6   -153.9 u_tracker/u_section_5/c_buf1[*]$_DFF_P_/QN -> u_tracker/u_section_5/wr_ptr2[*]$_DFF_P_/D
   CAT    15   -139.8 u_noc/u_drain_6/stage[*]$_DFF_P_/QN -> u_noc/u_drain_5/stage[*]$_DFF_P_/D

The next ends lie inside tracker sections 5 and 6 and drain FIFO 6, which placement spread along the
south channel (section 6 from x 302 to 457 um, the FIFO from x 144 to 508 um). Their launch and
capture registers then fall into different bins of the tree, and one such pair in ``ck2`` was clocked
65 ps apart. The same units own most of the nets on the crowded edges of the south channel between
x 160 and 450 um: 566 nets of section 6, 483 of section 5 and 281 of drain FIFO 6. Between x 300 and
450 um clock nets appear 320 times on the 2,056 crowded edges, against 44,230 for the other nets, so
the tree itself adds little there.

2. Change
=========

With ``TOP_CLOCK_TREE=designed``, ``flow/dmu/place_groups.tcl`` runs right after global placement,
ahead of the scan stitch, repair and legalization (commit ``3b5a5a7``). Each fill output group is found
by name, and its nets are followed through buffers and inverters to the slice pins they drive. The
group goes to the NoC pins of the slice of its pair that lies nearest to where global placement put it,
which is the first along the row bus, so the bus passes that slice's pins only once. It is moved whole
into the channel in front of those pins, keeping its cells' order, at 35% of the part of the channel
that it takes. The stock flow does not run the script.

3. Runs
=======

Every run starts from run ``m9``'s netlist, slice views (``route5``) and floorplan, and places anew
with ``THREADS=6``.

* ``ck5`` moved the fill output groups to the midpoint of both slices' pins and every drain FIFO to
  its own slice's pins, at 50% of the box.
* ``ck6`` moved the same groups at 35%, the fill output groups to the pair's first slice. It was
  stopped after placement.
* ``ck7`` moved only the fill output groups, as ``ck6`` did, and is the committed script.
* ``ck8`` also moved tracker sections 5 and 6 to the column channel on the far side of their slices,
  level with the slices' tracker pins.

The table below gives each run's figures. Placement WNS is taken with ideal clocks, and the tree's
figures come from ``make clock-report-levels LEVELS_STAGE=4_cts`` (placement parasitics, every mode,
with and without the 5% derate). Shift is the worst mode at FF, and at SS where its skew is given.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 12 18 18

   * - Figure
     - ck2
     - ck5
     - ck6
     - ck7
     - ck8
   * - Placement WNS
     - +42.4 ps (m9)
     - +13.8 ps
     - +7.6 ps
     - -3.7 ps
     - -40.1 ps
   * - First global route overflow (placement)
     - 10,169 (m9)
     - 13,666
     - 14,985
     - 7,293
     - 10,368
   * - South channel, over the slices
     - 6,638, 664
     - 7,793, 3,243
     - 8,706, 3,849
     - 5,212, 1,632
     - 4,197, 666
   * - North and mid channels
     - 1,914, 786
     - 2,532, 43
     - 2,362, 44
     - 408, 26
     - 3,320, 1,156
   * - Insertion at SS, func
     - 478.7 to 529.9 ps
     - 482.7 to 537.9 ps
     - not built
     - 472.6 to 528.1 ps
     - 496.1 to 548.7 ps
   * - Skew at SS, func (shift)
     - 51.2 ps
     - 55.2 ps (63.7 ps)
     - not built
     - 55.5 ps
     - 52.6 ps (54.7 ps)
   * - Derated insertion and skew at SS, worst mode
     - 556.4 ps, 85.6 ps
     - 564.8 ps, 98.3 ps
     - not built
     - 554.5 ps, 89.5 ps
     - 576.2 ps, 88.8 ps
   * - Insertion and skew at FF, shift
     - 297.6 to 341.3 ps, 43.7 ps
     - 293.8 to 347.9 ps, 54.1 ps
     - not built
     - 297.9 to 338.8 ps, 40.8 ps
     - 303.9 to 354.0 ps, 50.1 ps
   * - Setup and hold after the tree (flow)
     - +24.9 ps, +19.3 ps
     - +27.7 ps, +8.0 ps
     - not built
     - +4.1 ps, +20.0 ps
     - +25.4 ps, +18.8 ps
   * - Routing stage, first global route
     - 12,407
     - not run
     - not run
     - 7,895
     - 10,602
   * - Routing stage, design repair
     - 20,617 buffers
     - not run
     - not run
     - 22,094 buffers
     - stopped after 33 minutes
   * - Setup repair, start and end
     - -830.1 ps on 2,730 ends, -87.4 ps
     - not run
     - not run
     - not reached
     - not reached
   * - Hold after repair, hold buffers
     - +4.8 ps, 7,964
     - not run
     - not run
     - not reached
     - not reached
   * - Last global route of the stage
     - 29,560, stopped
     - not run
     - not run
     - 44,175, stopped
     - not reached

4. Findings
===========

In ``ck5`` the drain FIFOs, packed at their slices' pins, crowded the south channel further, and a
global route of its tree database without repair read the chain from drain FIFO 6 to FIFO 5 at
-310.4 ps, since each hop of the chain then spans most of a slice. ``ck6`` moved the fill output groups
of ``ck5`` to the first slice of their pair and still overflowed by 14,985 track-gcells, so the drain
FIFOs were left to the placer from ``ck7`` on.

``ck7`` gave the lowest first global route of run ``m9``'s netlist so far, 7,293 track-gcells at
placement and 7,895 in the routing stage, with the tree within its caps. Design repair then added
22,094 buffers, for 18,644 nets into or over the slices that it found to need sharper edges, 4,896
long wires and 71 slew misses, and the incremental route that followed left so much overflow that
the router routed every net anew and stopped for congestion before setup repair. It reported 1,259
nets that must cross the edge of the area from (310.6, 0.0) to (344.3, 10.3) um against 1,073 tracks
there, and its last congestion report read as follows.

.. code-block:: text

   Total         10470225       3934264           37.58%            10 /  9 / 44175

The area named is the south channel in front of slice 6's unpack pins, where ``ck2`` stopped as well.
In ``ck7``'s tree database it held 471 cells of tracker section 5, whose slice stands on the other
side of the centre channel, and the nets that cross its edge were 196 of section 5, 87 of slice 6's
unpack lane, 76 of drain FIFO 6 and 60 of section 6. Slices 5 and 6 both have their tracker pins on
the centre channel, which the crossbar and the sections of slices 1 and 2 already fill, so the placer
spills both sections into the south channel. ``ck8`` therefore moved them to the column channels.

``ck8`` took the sections out of the south channel, whose overflow fell to 4,197 track-gcells, but
its placement WNS fell to -40.1 ps, the north and mid channels took 3,320 and 1,156, and the latest
sink rose to 548.7 ps (576.2 ps derated). Its routing stage's first global route overflowed by 10,602,
and design repair after it was still running after 33 minutes, against 77 s in ``ck7``, on a machine
shared with other runs. It was stopped, and the section move was not committed.

5. Not done
===========

No routing stage with the tree by script has passed global route, so setup and hold after the
routing stage's repairs were measured only for ``ck2``, and nothing was routed in detail, extracted or
judged by sign-off. The runs used run ``m9``'s netlist and slice ``route5``, not the present netlist
and slice ``route6``. Detailed placement of ``ck7`` missed setup by 3.7 ps with ideal clocks, and its
repair after the tree ended at +4.1 ps.

Two causes remain open. Design repair in the routing stage adds about 22,000 buffers, mostly for the
edges of nets into or over the slices, and these turn a first global route of 7,895 track-gcells into
a reroute of every net. Tracker sections 5 and 6 need a place outside the
south channel that keeps their setup, the tree's insertion and the north and mid channels. The gate
copies were not changed: ``ck7`` still made 573 of them, and their enables were not timed apart.
