=====================================================
Top setup repair at placement and density (m9, m10)
=====================================================

1. Change from m8
=================

Run ``m8`` read -607.5 ps at placement (TNS -25.5 ns) on an unchanged netlist, where run ``m7`` had
read -269.0 ps. Its worst path was a lane FIFO's read pointer, which reached its 64 output beat
registers through 20 slew buffers: the flow reports the placed top straight after design repair,
which mends slew, capacitance and fanout but not setup. The tree's repair closed it later, so the
netlist was never at fault, but the placement target of -50 ps was missed by every run up to ``m8``.

Run ``m9`` adds ``flow/dmu/place_repair.tcl`` after detailed placement (commit ``91cc190``, density
as in commit ``8ce29c3``): setup repair at the slow corner with placement parasitics and a margin of
20 ps (``TOP_PLACE_SETUP_MARGIN``), then detailed placement of the new and resized cells, mirroring,
a placement check and the report. Hold waits for the tree. The first try ran the same repair before
legalization (``PRE_DETAIL_PLACE_TCL``); legalization then moved the cells that it had timed, and the
report read -156.7 ps with 11,408 track-gcells of first-route overflow. That try was dropped.

``m9`` was built from RTL ``3a0b741`` with the slice views of run ``route5``, by ``make place-top
route-top THREADS=8 SLICE_RUN=route5 TOP_RUN=m9`` and the rest of the layout part of ``make
signoff``. A rebuild from a clean checkout on a new machine gave the same placement figures to the
tenth of a picosecond.

2. Placement
============

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (placement report, SS, func)
     - m8
     - m9
     - Source
   * - Worst setup slack
     - -607.5 ps
     - +42.4 ps
     - ``3_place_timing.rpt``
   * - Total negative slack
     - -25.5 ns
     - 0.0 ns
     - ``3_place_timing.rpt``
   * - Worst hold slack, ideal clocks
     - -4.6 ps
     - -4.6 ps
     - ``3_place_timing.rpt``
   * - Buffers removed, inserted; cells resized
     - none
     - 6,022, 1,543; 30,199
     - placement log (``repair_timing``)
   * - First global route overflow
     - 10,244
     - 10,169
     - ``3_congestion_channels.txt``

The repair removed the slew buffers from the long nets and sized their drivers up, so the repaired
top has 66,206 cells and 12,384 um2 of its own cells without taps, against 12,675 um2 for ``m8``.
The worst path left is inside the tracker section of slice 7, from a read buffer register to its next
read pointer (+42.4 ps), followed by ``noc_in_active`` into the fill queue's count (+44.5 ps).
Placement meets the target of -50 ps, and the top's floorplan is that of ``m8``.

The first global route overflowed by 10,169 track-gcells (north 1,914, mid 786, south 6,638, centre
167, over the slices 664).

3. Cause of the overflow
========================

At a target density of 0.55 the centre channel (x 298.8 to 310.6 um) cannot hold the tracker sections
of slices 1, 2, 5 and 6 with the crossbar. The section of slice 6 spreads along the south channel
instead (its cells from x 301 to 456 um, median y 6 um), and its own nets then cross that channel's
cuts horizontally. At x = 380 um the south channel carries 426 nets: 155 of them internal to
``u_tracker.u_section_6``, 73 to ``u_noc.u_drain_6``, 42 to the section of slice 5, and the rest
buffer chains. There every horizontal layer was full (M2 14.7 tracks used of 14.8 a gcell, M4 11.95
of 11.88, M6 9.16 of 8.94), and M6 over the slices had 2 to 3 free tracks a gcell.

4. Trials against the overflow
==============================

Each trial was placed from a copy of ``m9``'s floorplan with six threads and judged at placement.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Trial
     - WNS
     - Overflow
     - Outcome
   * - ``m9d70``: target density 0.70
     - +46.9 ps
     - 4,199
     - north 504, mid 252, south 2,216, centre 245, slices 975; the section of slice 6 stays in the
       centre channel; the south overflow left comes from the section of slice 5 (135 nets at x = 285
       um) and the ring
   * - ``m9d80``: target density 0.80
     - +32.5 ps
     - 19,905
     - the channels' own cells crowd their routes (north 6,975, south 4,600, centre 2,410, slices
       3,279)
   * - ``m9f70``: each tracker section fenced into its slice's half of the inner channel, density 0.70
     - +30.6 ps
     - 49,950
     - clock and repair buffers join no fence, and 72,923 cells with south 23,411 and slices 15,170;
       the fence hook was not committed

Run ``m10`` committed the density of 0.70 (commit ``91cc190``). Its placement equalled ``m9d70``'s
(+46.9 ps, 4,199), and after the tree it read +4.1 ps of setup and +15.2 ps of hold. The routing
stage's first global route overflowed by 6,146, but the design repair that follows it inserted 20,098
buffers (17,591 nets into or over the slices that needed sharper edges), and the next global route
found 1,273 nets across 1,033 tracks in the south channel beside the centre channel (x 310.6 to 344.3
um, y 0 to 10.3 um): 27,954 track-gcells of overflow, and global routing stopped (GRT-0232). At 0.55
that stage routes, so the density went back to 0.55 (commit ``8ce29c3``) and ``m9`` goes on to
routing.

The first-route target of no overflow stays open: ``m7`` (5,247, with M6 open over the slices),
fences (``regions`` and ``m9f70``) and a higher density (``m10``) were tried, and only the layouts at
0.55 route.

5. Tree, routing and timing ECO of m9
=====================================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - m9
     - Source
   * - After the tree (placement parasitics): setup, hold
     - +10.0 ps, +15.5 ps; 16,479 hold buffers
     - tree log (``4_1_cts.log``)
   * - Routing stage's global route: overflow, buffers of design repair, hold buffers
     - 18,731 track-gcells; 21,219 buffers in 20,320 nets; 17,225 hold buffers
     - global route log (``5_1_grt.log``)
   * - Detailed routing
     - 0 violations
     - router
   * - Routed, extracted, before the ECO: setup, hold
     - -31.1 ps, -7.3 ps
     - first ECO round's report
   * - ECO round 1 (setup margin 5 ps): ends, cells
     - 8 setup ends; 344 buffers, 446 resized, 775 hold buffers; 2,900 cells changed; router 0
     - ``5_timing_eco_func.log``
   * - After round 1, extracted: setup, hold
     - -42.4 ps, +10.5 ps
     - second ECO round's report
   * - ECO round 2 (setup margin 15 ps)
     - 6 setup ends; 59 hold buffers; 242 cells changed; router 0
     - ``5_timing_eco_func.log``
   * - Cells and area of the top's own cells, without taps and fill
     - 121,089 cells, 17,413 um2 (m8e: 126,920 and 18,035)
     - final database
   * - SLVT share of the top's instances
     - 18.27% (m8e: 15.84%)
     - ``make vt-share``

The ECO rounds time the top with the slices' Liberty views, as sign-off does, and read setup there.
The project's flat timing of both netlists (``make flat-timing``) after round 2 read setup +11.8 ps
and TNS 0 in ``func`` at SS, and hold -12.0 ps at SS and -30.2 ps at FF in every mode: 1,070 ends at
FF, all of them input ports into the top's registers (713 ``noc_in_data`` bits into the fill queue's
entries, 334 ``pck_data`` bits into the stream's lane registers, 16 ``noc_in_hdr`` bits and 7 others).
The ports' budgets count from the mean clock arrival at the registers; with the slices' registers in
(flat), that mean is earlier than over the top's own registers, and the fill queue's entries sit behind
their clock gates, 43 ps later than the flat mean at FF.

Insertion and skew across both levels (``make clock-report-levels``) read 527.1 to 665.4 ps at SS
(skew 138.3 ps) and 352.6 to 459.8 ps at FF (skew 107.3 ps), against 590 ps and 100 ps: m8e read
560.9 ps and 121.4 ps at SS. The latest sinks are the stream's lane FIFO entries behind their clock
gates; one gated leaf buffer (lane 1, entry 1) takes 90.9 ps at SS. The earliest are the fill queue's
entries at SS and the slices' lockup latches at FF.

6. A third ECO round for the input ports' hold (m9h, dropped)
=============================================================

Run ``m9h`` is a copy of ``m9`` taken through one more round that repaired hold alone (no setup
repair), with the input ports' minimum delay set 45 ps earlier in the round's session only, so that
the repair would see the flat hold of those ports. The round found 2,311 ends, inserted 2,464 hold
buffers and changed 4,295 cells; detailed routing began with 10,062 violations and ended with none after
20 iterations. Flat timing in ``func`` then read hold +1.7 ps at SS and -17.3 ps at FF, and setup
-243.1 ps (TNS -5.7 ns) at SS, on ``pck_data`` into the stream's lane registers
(``u_stream/pck_lane_data``): the hold buffers and the new wires around them lengthened the ports' long
paths beyond their budget of 350 ps. The run was dropped, and its settings were not committed. A repair
of these ports needs their setup and hold timed together at the clock latency of both levels, or
earlier clocks at the entries that capture them.

7. Sign-off of m9
=================

Both levels were rebuilt from a clean checkout on a new machine before this run. The slice's whole run
(``signoff run signoff/dmu_slice.toml -j 4 --record``, commit ``8ce29c3``) ended in ``SIGNOFF PASS``
with 27 checks and the figures of its earlier runs (setup +67.4 ps, hold +12.7 ps, power 49.15 mW).
The top's whole run ``signoff run signoff/dmu.toml -j 8 --record`` on ``m9`` (configuration of commit
``75dfa63``) gave the results below.

.. code-block:: text

   PASS  size, structure, placement, bench (17 of 17), design, coverage, grid, crossings (16 of 16),
         macros, gatesim (24 of 24), mutants (27 of 30, 16 of 20), power, parasitics, corners, lvs,
         routing
   FAIL  slack        72 of 84 items passed: every setup item passed (worst +32.1 ps in func and bist at
                      SS); hold missed at FF (-13.3 ps, 120 ends), TT (-6.5 ps) and SS (-0.3 ps) in every
                      mode, all on noc_in_data into u_noc/u_fill_queue/g_entry[*].value
   OPEN  electrical   two pins over 0.32 ns at SS: hold32432/A 0.339 ns, hold104805/Y 0.337 ns
   OPEN  ir           VDD 2.33% (16.3 mV at u_slice_1), VSS 2.25% (15.8 mV at u_slice_2)
   OPEN  equiv, rtl   the scan tail registers and the slices' scan inputs (tool: rows, tried again)
   PASS  drc          3 of 3 items passed, 200 minutes after the start (464 windows)
   not ended when this record was written: clocks, sdc, constrained, exceptions and levels, which wait
         on the SDC audit of tap mode (started 166 minutes into the run; func and shift took 130 minutes)

The slack check failed because the pending list that the run read had no row for the hold misses; the
rows were added after it (``signoff/pending``). The project's own measurements on ``m9``: the scan shift
simulation passes through all 32 chains (0.02% apart, 77 lockup latches), BIST of all 32 macros passes
through the TAP and the four planted faults are each reported on their own macro (0x08042010), the bench's
twelve runs pass on the final netlist in the simulator, the floorplan check passes, and the SLVT share is
18.27%.
