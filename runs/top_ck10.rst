=====================================================================
Top tree by script routed, with the crosstalk buffering off (ck9, ck10)
=====================================================================

1. Cause
========

Runs ``ck2`` and ``ck7`` built the tree by script within its caps, but their routing stages stopped in
global route. In both, design repair after the routing stage's first global route added over 20,000
buffers (20,617 and 22,094), and the incremental route after it found so much overflow that the router
routed every net anew and stopped. Run ``m11`` (the builder's own tree) shows what that repair buffers.
Its log after global route reads:

.. code-block:: text

   [INFO RSZ-9972] Found 17383 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 17935 buffers in 17277 nets.

These are the router's own cures against crosstalk on nets into or over the slices. No limit of the
specification asks for them: slew, capacitance and wire length are repaired to Liberty's and the
constraints' limits apart from them, and sign-off does not judge crosstalk. In run ``m11`` they raised
the overflow from 10,017 to 14,115 track-gcells before timing repair, and timing repair then ran into
its buffer limit for hold (22,929 buffers).

2. Change
=========

* The router's crosstalk cures are turned off before the routing stage's global route, by a setting of
  the router's own that stands with the tools (``tools/route_parts.tcl``, commit ``7448bb8``), which
  ``flow/dmu/grt_pre.tcl`` reads. The setting is kept in the database, so detailed routing and both
  ECO scripts keep it.
* The tree by script is the flow's default (``TOP_CLOCK_TREE=designed``, commit ``59e4797``). The slices'
  registers are reckoned at route6's mean insertion at SS, 180 ps (route5's was 174 ps).
* The fill output groups are no longer moved to their slices' pins (``TOP_PLACE_GROUPS=0``). Run
  ``ck9`` kept the move and run ``ck10`` did not; the table below compares them.

``ck9`` was placed anew with ``THREADS=4`` and the move. ``ck10`` took run ``m11``'s floorplan and
placement unchanged, which the flow gives with the move off, and built the tree and routed with
``THREADS=4``. Both took run ``m11``'s netlist (RTL commit ``4a926b7``) and slice run ``route6``, and both
went on as ``make signoff`` does: ``make gds-top``, two rounds of ``make timing-eco-top`` (setup margins 5
and 15 ps, ``THREADS=6``), each followed by ``make gds-top``.

3. Figures
==========

Placement WNS is taken with ideal clocks. The tree's figures are those of ``make clock-report-levels``
on the extracted final layout, in every mode, with and without the 5% late derate (``tap`` and ``bist``
read as ``func`` and ``shift``). Flat timing is ``make flat-timing`` (both levels' netlists and
parasitics) in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - m11 (builder's tree)
     - ck9
     - ck10
   * - Placement WNS, hold
     - +36.4 ps, -4.4 ps
     - +45.3 ps, -4.4 ps
     - as m11
   * - First global route overflow (placement)
     - 3,596
     - 6,848 (north 1,906, mid 313, south 4,132, centre 77, over the slices 420)
     - as m11
   * - After the tree, setup and hold (flow)
     - -49.7 ps, +11.4 ps
     - -20.7 ps, +4.6 ps
     - -6.6 ps, +14.2 ps
   * - Routing stage: first global route
     - 10,017
     - 9,368
     - 5,716
   * - Buffers of design repair after global route
     - 17,935
     - 237
     - 125
   * - Setup repair after global route, from and to (20 ps margin)
     - not read
     - -171.6 to +30.4 ps
     - -89.6 to +11.2 ps
   * - Hold buffers after global route
     - 22,929 (the limit)
     - 10,306
     - 9,676
   * - Routing stage: last global route
     - 10,072
     - 6,534
     - 4,549
   * - Router's violations
     - 0
     - 0 (82 s)
     - 0 (81 s)
   * - Cells and area of the top's own logic, final
     - 123,986, 17,359 um2
     - 94,368, 15,393 um2
     - 93,900, 15,498 um2 (93,727, 15,482 um2 before the gate step)
   * - SLVT share, final
     - 16.29%
     - not measured
     - 12.58%
   * - Insertion across both levels at SS, skew
     - 507.7 to 603.3 ps, 95.6 ps
     - 497.2 to 551.7 ps, 54.5 ps
     - 494.0 to 555.4 ps, 61.4 ps (501.0 to 555.4 ps, 54.5 ps before the gate step)
   * - Derated 5%: insertion and skew at SS
     - 633.5 ps, 137.3 ps
     - 579.3 ps, 90.4 ps
     - 583.2 ps, 97.5 ps (583.2 ps, 90.9 ps before)
   * - Insertion across both levels at FF, skew
     - 338.3 to 419.3 ps, 81.0 ps
     - 313.5 to 350.0 ps, 36.5 ps
     - 312.0 to 350.3 ps, 38.4 ps (312.4 to 350.3 ps, 38.0 ps before)
   * - Derated 5%: insertion and skew at FF
     - 440.3 ps, 110.2 ps
     - 367.5 ps, 60.2 ps
     - 367.8 ps, 61.8 ps (367.9 ps, 61.8 ps before)
   * - Flat timing, func: setup SS, hold SS, hold FF
     - +9.2 ps, +16.7 ps, +12.1 ps
     - +28.9 ps, +48.0 ps, +17.6 ps
     - +31.3 ps, +45.5 ps, +13.4 ps (+31.2 ps, +35.9 ps, +16.3 ps before)

The ``ck10`` column gives the final layout, after the timing ECO rounds with the clock gate step of
section 5; the figures in brackets are those of the same run's first ECO rounds, before that step. Its
report lines at SS and FF in ``func``:

.. code-block:: text

   func slow    sinks  136154  insertion min  494.0  max  555.4  mean  526.0 ps  skew  61.4 ps  (limits 590, 100)  pass
                derated 5%   insertion max  583.2 ps  skew  97.5 ps  pass
   func fast    sinks  136154  insertion min  312.0  max  350.3  mean  330.3 ps  skew  38.4 ps  (limits 590, 100)  pass
                derated 5%   insertion max  367.8 ps  skew  61.8 ps  pass

4. Findings
===========

With the crosstalk cures off, design repair after global route inserted 237 and 125 buffers, for slew,
capacitance and wire length, and the overflow fell through the routing stage instead of rising. Both
runs routed without a violation. The hold buffers after global route fell by more than half, since the
balanced tree leaves less skew between launch and capture.

Moving the fill output groups to their slices' pins raised the first global route of this netlist from
3,596 to 6,848 track-gcells, most of it in the south and north channels, where the moved groups
stand. Without the move the worst path after global route was 89.6 ps short (into slice 3's fill pins),
and setup repair closed it by sizing alone. ``ck10`` is therefore the run that the flow's settings make,
and the run that sign-off names from this record on.

Both runs meet insertion and skew across both levels at SS and FF in every mode, with and without the
derate. Before the gate step the earliest sink of ``ck10`` at SS was an entry of drain FIFO 7
(``u_noc/u_drain_7``); after it, an entry of drain FIFO 0 behind one of the copied gates
(``u_noc/u_drain_0/g_entry[0]``), 7 ps earlier, since each copy drives half the registers. The latest is a
skid register of the stream's output 5 (``u_stream/g_out[5]``) in both. The slices' clock pins read 338.2
to 351.4 ps at SS and 204.7 to 222.7 ps at FF.

5. Sign-off of ck10
===================

The first whole run of ``signoff run signoff/dmu.toml`` on ``ck10`` (12 jobs, stopped after 35 minutes
once its electrical check had reported) failed only capacitance at FF, in every mode:

.. code-block:: text

   FAIL  electrical   21 of 25 items passed, 1151 s
           fail capacitance/func/FF: 3 pins over; worst u_noc/u_drain_5/g_entry[1].u_gate/u_icg/GCLK 94.5 fF (at most 92.16), u_noc/u_drain_6/g_entry[1].u_gate/u_icg/GCLK 93.67 fF (at most 92.16)

These are clock gates of the drain FIFOs, each an ICGx8DC driving its 129 registers with no tree below
it. The builder sized them by the slow corner, where the same pin reads 85.3 fF, and a gate's output has
less room at the fast corner. The timing ECO now gives such a gate a copy on the same clock and enables,
which takes the half of its registers on one side of their median (commits ``def3507`` and ``4ff759c``,
which names each copy from the database's escaped name). Its threshold is
95% of the limit, since the ECO reads the flow's extraction, which gave 98.7 fF where sign-off read
94.5 fF. Both ECO rounds were run again from the routed database, as ``make signoff`` runs them: the
first copied ten gates (seven over the limit in the ECO's reading and three between 95% and 100%) and
inserted 98 hold buffers, and the router's last pass left no violation; the second copied none.

The second whole run, on that layout, passed electrical (25 of 25) and slack (84 of 84) but failed
parasitics at every corner: 37 nets, the clock, enable and output nets of the ten copies, had no wires
in sign-off's reading of the DEF. The copies had been named from the timer's pin name, whose brackets are
not escaped, so the DEF named them apart from the originals. The copy now takes the database's own name
(commit ``4ff759c``), and both ECO rounds were run once more from the routed database, with the same
ten copies in the first round and none in the second, and no violation left by the router. That layout
is the one that the figures above and the sign-off run below come from. The first two whole runs were
stopped once their failing check had reported, since their DRC alone takes over two hours.

The third whole run (``signoff run signoff/dmu.toml -j 14 --record``, 126 minutes, alone on the machine but
for one layout run and the CI trial) passed 27 checks and failed two. DRC took 95 minutes of it over 464
windows, and the four SDC audits about two hours each, in parallel. Its lines:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 1070 s
   PASS  rtl          6 of 6 items passed, 1159 s
   PASS  parasitics   3 of 3 items passed, 1181 s
   PASS  electrical   25 of 25 items passed, 1184 s
   PASS  slack        84 of 84 items passed, 1202 s
   PASS  lvs          7 of 7 items passed, 1897 s
   FAIL  ir           0 of 2 items passed, 2068 s
   PASS  routing      6 of 6 items passed, 2534 s
   PASS  drc          3 of 3 items passed, 5717 s
   PASS  exceptions   3 of 3 items passed, 7031 s
   FAIL  clocks       34 of 38 items passed, 7034 s
           fail slew/func/TT: 76.415 ps (at most 60), u_noc/u_drain_7/g_entry[1].value[112]$_DFF_P_/CLK; 513 of 20542 pins over
   PASS  constrained  33 of 33 items passed, 7034 s
   PASS  sdc          40 of 40 items passed, 7045 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL dmu (not signed off): 27 passed; failed: ir, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Setup and hold pass in every mode at SS, TT and FF, with a worst setup of +35.9 ps (``func`` and ``bist``
at SS) and a worst hold of +13.0 ps (FF). Power is 480.1 mW (the top's own cells 69.8 mW), and die area,
pack beside a transpose and the other goals pass. The levels check found the slice's whole run on
``route6`` passed on the same GDS and RTL. The figure record was written anew from this run.

The clocks check fails on slew at the registers' clock pins at the typical corner, whose limit on
ASAP7 is 60 ps: 513 pins, the registers of drain FIFOs 2 and 7, each behind a gate that drives its 129
registers with no tree below it. Their gates read 67 to 80 fF at the fast corner in the ECO's second
round, under the copy step's 95% threshold, while the copied gates of 65 registers (about 53 fF) pass.
The drop rows were added to the pending list after this run had started, so the run judged them as
failures, not as open items.


6. Static drop
==============

Sign-off's drop check of ``ck10`` fails on both rails, and its two rows stand on the pending list:

.. code-block:: text

   fail drop/VDD: 4.3097 % (at most 2.05), 30.2 mV at clock_pad_1227594 (309.231, 277.29)
   fail drop/VSS: 2.8514 % (at most 2.05), 20 mV at clock_bin_3_9_7_1_feed_1 (453.438, 277.02)

The builder's tree of run ``m11`` read 1.77% and 1.78%, with the same grid. The top's own power rose
from 61.0 to 69.8 mW (the clock cells draw 22.4 mW of it), which does not explain a doubled drop: no
20 um tile of ``ck10`` draws more than 1.12 mW, against 1.09 mW in ``m11``. The worst VDD point lies in
the centre channel level with the clock pins of slices 1 and 2, which stand at the middle of their inner
edges. There the tree by script places the branch buffer that feeds both slices' pins and their
clusters, the pads that level the slices' pins, and the first feed buffer of every bin fed from that
branch, since ``clock_tree::path`` puts each path's first buffer at its start. The instances within
15 um of the point draw 1.0 mW, 0.56 mW of it in BUFx12 feed buffers, in row segments that end 8 um from
the channel's one VDD strap (x = 301.2 um), and the cell rails' voltage falls 3.7 mV across their last
4 um. The worst VSS point is the same cluster in the channel between slices 2 and 3.

Run ``ck11`` tried the cause once: every bin's first feed buffer stands 20 um along its own path
(``CTS_FEED_OFFSET=20``, a setting of the tree script whose default, 0, keeps the tree of ``ck10``),
with everything else as in ``ck10``. Its drop fell to 2.18% on VDD and 2.22% on VSS, still over
2.05% (sign-off's ``--only ir``), with the worst points at a repair buffer in the channel between slices
0 and 1 and at a leaf buffer in the south row. The longer stubs from each branch buffer took insertion
across both levels to 492.8 to 561.5 ps at SS, and 589.6 ps and 104.2 ps with the derate, over the skew
limit, so ``ck10`` stays the layout of record. The next tries are a pad chain and first feed shared by the
bins of one branch, or the slices' pads moved into the slices' own rows, with the tree balanced again on
the routed clock nets, and an M7 strap pair on each side of the column channels at the slices' clock pin
level.

7. Not done
===========

Run ``ck12`` takes ``ck10``'s routed database through both ECO rounds with the copy step starting at
65% of a gate's load limit (commit ``ea708b2``): the first round copied 17 gates, those of drain FIFOs 2
and 7 and two stage gates among them, the second none, and the router left no violation. Its whole
sign-off run (``signoff run signoff/dmu.toml -D run=ck12 -j 14``, 124 minutes) gives ``SIGNOFF FAIL``:
28 checks pass, the figure record against ``ck10``'s among them, the drop stays open on the pending list
as in ``ck10`` (4.31% and 2.85%), and clocks fails on clock-pin slew at the typical corner, now 67.1 ps
at 93 registers of the fill queue, whose gate (50.6 fF at FF) lies under the 65% threshold. Worst setup +36.0 ps, worst hold +10.5 ps, power 480.1 mW. Across both levels
it reads 494.0 to 555.8 ps with 61.8 ps at SS (583.5 ps and 97.9 ps derated) and 311.8 to 350.3 ps with
38.5 ps at FF; flat timing +31.3 ps setup, +45.5 ps hold at SS and +11.3 ps at FF; 93,953 cells. Scan
shift, BIST, the reset four-state run and the floorplan and SLVT checks pass on its final netlists.
``ck12`` is the run that sign-off names from then on. The figure record (``runs/signoff.csv``) holds
``ck10``'s run, which the ``ck12`` run matched within 2% and was not asked to renew.

``ck9`` was not judged by sign-off; its figures above come from the flow and the project's own reports.
The gate copies clock their registers about 7 ps earlier than the gate did, which took the derated skew at
SS from 90.9 to 97.5 ps against 100 ps; copies that kept the gate's arrival (a smaller cell for both, or
a pad ahead of each) were not tried. Crosstalk is not analysed by any step or check.
