==============================================
Top clock tree, routing and GDS (m6, m6b, m7)
==============================================

1. Runs
=======

Run ``m6`` took the placement of the same name (RTL of commit ``314df84``, the slice of run ``route5``
with M6 open over it) through the clock tree, global and detailed routing and GDS with the flow of commit
``ebb4576``: ``make route-top`` and the flow's finish stage, with ``GDS_ALLOW_EMPTY`` given on the command
line, which commit ``1463f09`` then put in the settings. Its tree used RVT buffers with clock wires from M4
to M7 and a hold margin of 20 ps. Cts through detailed routing took 14 minutes on 8 threads.

Run ``m6b`` placed the same netlist again with SLVT cells allowed and built the tree from SLVT buffers
with clock wires from M5 to M7 and a hold margin of 10 ps (commit ``1463f09``). Its detailed routing was
stopped at its 20th iteration with 557 violations left, and it has no GDS.

Run ``m7`` is described in section 4.

2. Clock tree
=============

The arrivals at the top's registers and at the slices' clock pins were read after the tree at the slow
corner, with placement parasitics (``report_arrival`` at every sink, mean of early and late). A slice's
registers see the clock 168 to 193 ps after its pin (run ``route5``, extracted).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - m6
     - m6b
     - plan
   * - Top registers
     - 652 to 740 ps
     - 487 to 550 ps
     - 
   * - Slice clock pins
     - 463 to 521 ps
     - 308 to 343 ps
     - 280 ps
   * - Slice registers (pin + 168 to 193)
     - 631 to 714 ps
     - 476 to 536 ps
     - 
   * - Insertion and skew, both levels
     - 740 ps, 109 ps
     - 550 ps, 74 ps
     - 590 ps, 100 ps
   * - Hold buffers after the tree
     - 16,847 (the repair's limit)
     - 11,686
     - 
   * - Hold buffers at global route
     - 23,305
     - 20,886
     - 

Most of the hold ends are scan inputs of neighbouring flops on different branches of the tree, whose
derated clock paths differ by up to a tenth of the tree's latency. The SLVT tree cut that latency by
about a quarter, and its hold repair after the tree met its margin without reaching the limit.

3. Routing and sign-off of m6
=============================

The first global route of ``m6`` ended with 17,332 tracks over the adjusted capacity on 15,875 gcell
edges, all with free tracks, and detailed routing ended with no violation. The routed top has 124,014
cells (17,892 um2), of which 40,152 are hold buffers and 17,525 buffers of the repair at global route.
``m6b``'s detailed routing stalled in a 50 um square at the middle of the south edge, where the clock port,
the ring, TAP and scan pins and the tree's root meet: 243 of its 557 violations were M7 shorts there.
The next run keeps the clock wires on M4 to M7.

Sign-off's checks of ``m6`` short of DRC, LVS, power, gate simulation and mutants
(``signoff run signoff/dmu.toml --only lock,design,size,placement,macros,grid,routing,antenna,structure,
crossings,sdc,constrained,exceptions,clocks,corners,parasitics,slack,electrical -j 4``) gave the
following.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - size, design, grid, macros, parasitics, corners
     - pass
   * - routing
     - every net routed with no open or short; failed only on a stale pending row
   * - structure
     - the fill header's tag bits were unread and unlisted; now listed
   * - crossings
     - nine scan paths from the ring's lockup latches into slice chains unlisted (now listed), two stale
       name patterns (removed), and ``rst_core_n`` reaching the slices' resets through the consensus term
       of the synthesized scan-mode bypass (the bypass is now a fixed AO22 cell behind ``dmu_reset_mux``)
   * - slack, setup
     - -203.8 ps in func and bist at SS, ``pck_data`` inputs to their lane registers; shift and tap met
   * - slack, hold
     - -45.5 ps at SS and -46.4 ps at FF in every mode, 171 to 1,999 ends, scan inputs of the stream's lane
       FIFOs, where the hold repair stopped at its buffer limit
   * - electrical
     - 5 pins of the ring logic over the 0.32 ns slew limit (worst 0.419 ns)

The project's flat timing of ``m6`` with the routed slice (``scripts/flat_timing.tcl``, func at SS) read
-185.0 ps setup (the fill data into slice 3) and -49.7 ps hold.

4. Run m7
=========

Run ``m7`` was the top that sign-off judged until run ``m8e`` (record "Top grid, shift-mode repair and
timing ECO"). It was built from the RTL of commit ``3a0b741`` (the reset bypass behind ``dmu_reset_mux``) with the flow of commits ``04eae8d`` and ``1c9c7aa``: SLVT clock buffers,
clock wires on M4 to M7, a hold margin of 10 ps, and no setup from ``scan_en`` to the ring registers in
the flow's SDC. ``make place-top`` and ``make gds-top`` ran it from synthesis through detailed routing in
34 minutes on 8 threads. The final report then refused extraction on the router's 77 violations (RCX-0577,
44 nets touching another net's metal), and the stage finished after an ECO of detailed routing
(``make eco-route-top``, three rounds, 15 minutes).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - m7
   * - WNS, TNS and worst hold at placement (ideal clocks, SS)
     - -269.0 ps, -21.4 ns, -4.5 ps
   * - First global route, overflow over all regions
     - 5,247 track-gcells (north 1,704, mid 565, south 2,821, centre 20, slices 137)
   * - After the tree (placement parasitics, SS)
     - WNS -80.3 ps, hold met with a 10 ps margin; 14,744 hold buffers
   * - Tree arrivals after the tree (placement parasitics, SS)
     - top registers 561 to 628 ps, slice pins 397 to 443 ps
   * - Global route of the routing stage
     - 15,024 tracks over the adjusted capacity on 13,928 gcell edges, all with free tracks; 20,603
       buffers of slew and load repair and 22,836 hold buffers
   * - Detailed routing
     - 77 violations left after 25 rounds, in the south channel under slice 4 (x 100 to 150 um)
   * - Routing ECO
     - rounds of 61, 18 and 12 nets; 0 violations
   * - Routed cells without taps, fillers and decaps
     - 123,300, 17,438 um2; 15.73% SLVT
   * - Floorplan check
     - die 601.722 x 374.490 um (1.607:1), channels 4.05 (east) and 9.99 to 11.88 um

The project's own measurements of ``m7`` with the slice of ``route5``, each with its make target:

.. code-block:: text

   clock-report-levels   func slow  insertion min 548.0 max 689.8 mean 591.5 ps, skew 141.8 ps  fail
                         func fast  insertion min 363.5 max 476.3 mean 395.6 ps, skew 112.8 ps  fail
                         (shift, bist and tap equal func within 0.1 ps; slice pins 394 to 435 ps at SS)
   flat-timing           func  slow setup  -67.4 ps  tns -0.3 ns  hold  14.7 ps  fail
                         func  fast setup  189.4 ps              hold -45.1 ps  fail
                         shift slow setup 3776.0 ps              hold -50.7 ps  fail
                         shift fast setup 3887.5 ps              hold -94.7 ps  fail
                         bist as func, tap: setup 642.1 and 3389.5 ps, hold as shift
   scan-sim-top          SCAN_STAGE=6_final: 32 chains of 4,163 and 4,164 flops (0.02%), 74 lockup
                         latches, every bit through the TAP
   bist-sim-final        all 32 macros done, none failing, done by core cycle 6,056
   bist-sim-final-fault  four planted stuck bits: exactly macros 4, 13, 18 and 27 fail (0x08042010)
   vt-share              SLVT 15.73% of the top's instances, 1.14% of the slice's

The latest sink of the tree is a drain stage's gated branch (``u_noc/u_drain_5/stage``), and the
earliest the NoC fill queue's entries. The setup misses of flat timing end at the drain stages of slice 5
and at the fill queue's clock gates; the hold misses at FF are ``noc_in_data`` inputs into the fill
queue, whose gated branch is late against the mean arrival that the port budgets count from, and in
shift and tap ``ring_in_data`` into the ring's input register, whose branch behind the test clock mux is
late by the same measure.

5. Sign-off of m7
=================

The whole sign-off run ``signoff run signoff/dmu.toml -j 8 --record`` on ``m7`` (configuration of commit
``9a7233c``) took more than two hours on 8 cores, most of it in DRC (464 windows) and in the audit of the
SDC in each mode. Its results, and those of the partial runs that followed, are below.

.. code-block:: text

   PASS  size, placement, grid, design, bench, coverage, crossings (16 of 16), macros, parasitics,
         corners, lvs, mutants
   FAIL  slack        setup -62.0 ps in func and bist at SS (19 ends, drain chain between slices 6 and 5);
                      hold -13.7 ps in func and bist at FF (17 ends, noc_in_data into the fill queue);
                      hold -54.6 ps (SS), -68.0 (TT), -77.6 (FF) in shift and tap (ring inputs and the
                      ring's synchronizer of the link state)
   FAIL  electrical   one pin at 0.352 ns against the 0.32 ns slew limit
   FAIL  drc          V6.S.1-2-3: 51,416 V6 cuts closer than 45 nm in the grid's via stacks
   FAIL  equiv, rtl   the scan tail registers and the slices' scan inputs, rewired by the stitch
   FAIL  gatesim      every run on the final netlist at the first ring access (the bench's ring inputs
                      changed on the clock edge); the synthesized netlist passed
   ERROR power, ir    the workload's run failed as in gatesim
   FAIL  structure, routing   only on rows of the pending list that nothing failed under any more
   not finished  clocks, sdc, constrained, exceptions: the SDC audit of tap mode was still running after
                 two and a half hours, while func, shift and bist had ended; the run was stopped with
                 the session, and its figures were not recorded in runs/signoff.csv

With the bench's ring inputs moved 1 ns after the edge (commit ``12c2cd4``), partial runs on
the same layout gave:

.. code-block:: text

   signoff run signoff/dmu.toml --only lock,gatesim,power,ir -j 4     gatesim 24 of 24 passed;
                                                                      power 452.7 mW (395.0 mW of it the
                                                                      slices' own runs)
   signoff run signoff/dmu.toml --only lock,power,ir -j 4             ir: VDD 6.33% (44.3 mV),
   (commit d34ff3c, feed points over the built straps)               VSS 8.74% (61.2 mV), both at the
                                                                      north edge

The first partial run's drop check found its feed points off the M9 straps, which the grid places at
x = 23 + 100 k (VSS) and 73 + 100 k (VDD); the generator was corrected before the second. The drop is
highest at the north edge, which the bump rows (y = 25 to 325 um) and the M9 straps (to 354.8 um for VDD)
stop short of, while the top's grid carries all 452.7 mW, the slices' included. The project's drop sum
reads 8.74% + 0.35% = 9.09% against 2.4%.

6. Timing ECO attempt (m7e)
===========================

Run ``m7e`` is a copy of ``m7`` taken through ``make timing-eco-top TOP_ECO_MODE=shift TOP_ECO_SETUP=0``,
a hold round in shift, where sign-off saw the ring's inputs and synchronizers miss hold. The round found
1,006 ends below its 10 ps margin, inserted 5,653 hold buffers and changed 10,827 cells, and its routing
left 49 violations. Three rounds of the routing ECO brought them to 46, 35 and 41, all in the south
channel under slice 4 (x 100 to 150 um), where the router had also left ``m7``'s 77, and the finish
stage refused extraction. The run was dropped, and ``m7`` stayed the top that sign-off judged. The hold
misses need fewer, better placed cells there: the ring's input register and synchronizers balanced to
the core's mean arrival (review finding 9), rather than padding at every end.

7. Grid via check (pdn)
=======================

Run ``pdn`` built only the floorplan and grid of ``m7``'s netlist with the grid of commit
``d37ed7b`` (``make floorplan-top TOP_RUN=pdn``), to read the via arrays that the grid generates.
Before, the stacks from the channels' M2 rails to the M7 straps used ``via6_7_544_36_1_8_66_66``: 8 V6
cuts of 32 nm, 34 nm apart. With the 80 nm cut pitch they use ``via6_7_544_36_1_7_80_80``: 7 cuts, 48 nm
apart, against the deck's 45 nm. The slices' M6-to-M7 arrays keep 308 by 48 nm.
