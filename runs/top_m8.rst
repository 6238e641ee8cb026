=======================================================
Top grid, shift-mode repair and timing ECO (m8, m8e)
=======================================================

1. Changes from m7
==================

Run ``m7``'s whole sign-off missed hold in ``shift`` and ``tap`` by up to 77.6 ps, setup in ``func`` by
62.0 ps and hold in ``func`` by 13.7 ps, and its drop by 8.74% against 2.0%. Run ``m8`` was built from
the same netlist (RTL ``3a0b741``) with three changes, each from a report of ``m7``:

* The layout's constraints time ``func``, where the ring registers are on ``clk_ring``, so their hold
  against the core's registers in ``shift`` and ``tap`` was never repaired. The repairs after the tree
  and after global route now time ``shift`` beside ``func`` in a slow and a fast scene (commit
  ``9f48e06``). Routing had taken 24 ps of hold and 62 ps of setup from what repair left at global
  route, so both margins went from 10 and 0 ps to 20 ps.
* The drop of ``m7`` was highest in the two cell rows along the north edge (61.2 mV), whose rails the
  M7 straps do not reach under the north pins. Those rows are removed (commit ``26abd68``).
* M8 and M9 are built from 2 um straps, the kit's widest: M8 alternates VSS and VDD every 3.2 um, and M9
  puts five straps under each column of 16 um pads. The bump array is centred on the die, 12 columns
  by 8 rows (commit ``1c40b68``).

``m8`` was built with ``make place-top gds-top TOP_RUN=m8 SLICE_RUN=route5 THREADS=8`` at commit
``9f48e06``; placement to GDS took 20 minutes.

2. Grid trials on m7's placement
================================

The grid was judged before the run by rebuilding the grid alone on ``m7``'s routed database and running
sign-off's grid, power and drop checks on it (``signoff run --only lock,grid,power,ir`` on a configuration
that named the trial's DEF, outside the repository). The drop below is the largest away from the two
north rows, which ``m8`` no longer has, read from the checks' voltage files. In every row it is at the
centre of a slice.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Grid
     - VSS
     - VDD
     - North rows
   * - m7 (M9 4 um every 100 um, M8 1.6 um every 20 um)
     - 35.9 mV
     - 37.1 mV
     - 61.2 mV
   * - M8 and M9 as committed, five M9 straps a bundle
     - 15.8 mV
     - 16.3 mV
     - 43.1 mV
   * - Fifteen M9 straps a bundle, 46.8 um wide
     - 14.7 mV
     - 15.3 mV
     - 42.7 mV

The widest bundles gained only 1 mV, because the largest drop is at the centres of the slices that lie
furthest from a bump column of their rail, up to 54 um, where each rail's columns are 100 um apart; the
slices draw 395 of the 453 mW. The five-strap bundle was kept.

3. Results of m8
================

The placement report read -607.5 ps (TNS -25.5 ns) on the stream's lane FIFOs, against -269.0 ps for
``m7``, and the first global route overflowed by 10,244 track-gcells (north 1,927, mid 561, south
6,723, centre 28, over the slices 1,005), against 5,247. Both are placement draws on an unchanged
netlist that the tree's repair closed: after the tree the flow read -41.1 ps of setup and -8.3 ps of
hold, and the router left no violation. The repair after the tree inserted 16,625 hold buffers.

The whole sign-off run on ``m8`` was stopped after 70 minutes, when the ECO below had made ``m8e``;
its results were:

.. code-block:: text

   PASS  size, structure, placement, bench, design, grid, coverage, crossings (16 of 16), macros,
         gatesim (24 of 24), power, parasitics, corners, lvs, mutants, routing
   OPEN  slack        setup -31.0 ps in func and bist at SS (3 ends, unp_ready into the lane credits);
                      hold -1.2 ps at FF in every mode (1 end, a stream FIFO entry into a skid register)
   OPEN  electrical   one pin, u_noc/u_drain_2/u_stage_gate/remap70980/B, 0.356 ns against 0.32 ns
   OPEN  ir           VDD 2.34% (16.4 mV at slice 1), VSS 2.26% (15.8 mV at slice 2)
   OPEN  equiv, rtl   the scan tail registers and the slices' scan inputs (tool: rows)
   not finished  drc, clocks, sdc, constrained, exceptions

The project's flat timing read -23.7 ps of setup (func, SS) and -0.5 ps of hold (FF, every mode),
against -67.4 ps and -94.7 ps for ``m7``. Insertion across both levels fell to 560.9 ps at SS, within
590 ps, and the skew to 121.4 ps (92.5 ps at FF), against 100 ps.

4. Timing ECO (m8e)
===================

Run ``m8e`` is a copy of ``m8`` taken through two rounds of ``make timing-eco-top``, each followed by
``make gds-top``. A round times ``func`` and ``shift`` on the routed database with its extracted
parasitics, repairs setup and then hold, places only new and resized cells, and routes again the nets
on them.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Round
     - Setup ends
     - Cells changed
     - Router's violations
     - Flat timing after it
   * - 1 (setup margin 5 ps, hold 3 ps)
     - 7
     - 877
     - 0
     - setup -11.2 ps, hold +3.0 ps
   * - 2 (setup margin 15 ps)
     - 5
     - 143
     - 0
     - setup +9.1 ps, hold +3.0 ps

A first try of round 1 also ran design repair, which buffered 372 nets over the slices for sharper
edges. It changed 1,697 cells, and the router left 48 violations at the south edge (x 311 to 317 um),
where more nets crossed than there were tracks. Two rounds of the routing ECO left 36 and 56, and a third
was stopped at 52. The try was dropped, and design repair is off in the ECO by default, so the one slew
pin above stays.

``m8e`` has 126,920 cells and 18,035 um2 of the top's own cells (``m7``: 123,300 and 17,438 um2), 15.84%
of them SLVT.

5. Sign-off of m8e
==================

The whole sign-off run ``signoff run signoff/dmu.toml -j 8 --record`` on ``m8e`` (configuration of
commit ``aa24043``) gave the results below. Its DRC, on 464 windows, ended 98 minutes after the start.

.. code-block:: text

   PASS  size, placement, structure, design, bench, grid, coverage, crossings (16 of 16), macros,
         gatesim (24 of 24), power, parasitics, corners, mutants, lvs, routing
   FAIL  slack        84 of 90 items passed: every setup and hold item in func, shift, bist and tap at
                      SS, TT and FF passed (worst setup +4.0 ps in func and bist at SS, worst hold +2.9 ps
                      at FF); the six failed items are the pending rows of m7's timing misses, under
                      which nothing failed any more
   FAIL  drc          3 of 4 items passed: no class beyond a stock block's; the failed item is the pending
                      row of m7's V6 spacing, under which nothing failed any more
   OPEN  electrical   one pin, u_noc/u_drain_2/u_stage_gate/remap70980/B, 0.350 ns against 0.32 ns at SS
   OPEN  ir           VDD 2.34% (16.4 mV at the centre of slice 1), VSS 2.26% (15.8 mV at slice 2)
   OPEN  equiv, rtl   the scan tail registers and the slices' scan inputs (tool: rows)
   PASS  exceptions, clocks (38 of 38, port skew included), constrained, sdc: the audit of every mode's
         SDC, tap's included, ended 123 minutes after the start
   FAIL  levels       the slice's whole run (slice_whole3, commit 5bb247f) was older than the RTL's last
                      change (rtl/dmu_rst_sync.sv, a top module, at commit 3a0b741)
   figures: power 454.83 mW, cell area 18,035 um2, wire length 2.21 m, 204,086 timed ends

The stale rows were removed from the pending list (commit ``785998e``), and a run of the timing checks
alone on the same layout then gave:

.. code-block:: text

   signoff run signoff/dmu.toml --only lock,slack,electrical -j 8
   PASS  slack        84 of 84 items passed
   OPEN  electrical   the one slew pin above
   figures: period_ns=1 setup_slack_ns=0.003955 hold_slack_ns=0.00294

The slice's whole run, repeated at commit ``785998e`` (``signoff run signoff/dmu_slice.toml -j 8
--record``), ended in ``SIGNOFF PASS`` with 27 checks (power 49.15 mW, drop 0.336%), and the top's levels
check then passed (``signoff run signoff/dmu.toml --only lock,levels``).

The project's drop sum, with that slice run, reads 2.337% + 0.336% = 2.673% against 2.4% (``make
drop-sum``).
