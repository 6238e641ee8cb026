=================================================================================================
Claims held through a copy's pass, twelve bump columns and a sign-off ECO (route11, ck29 to ck31)
=================================================================================================

1. Cause
========

Sign-off of ``ck28`` (record "Slices at 52%, the top on the larger die and its clock tree (route10, ck25
to ck28)") failed one item, the top's static drop on VSS: 2.511% against the top's share of 2.05%, in
the top row of the north channel, midway between the VSS bump columns at 209.5 and 309.5 um that 13
columns of the wider die gave. A run of the bench's tracker phase on the mended claim heads then showed
that, after a ``BUF_CFG`` write over a claimed tile, a tile claim in one exact cycle moved the pack
claimer's head one row while its offset moved by the tile's rows, so that later jobs on the buffer wrote
other rows than they read. The changes below were laid out together, once.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Change
     - Commit
   * - The top's grid: an even number of bump columns (12 on this die), M7 every 5.4 um a rail in the
       channels, the ring's pad count rounded
     - ``0986b29``
   * - Tile and fill claims held while a copy that passes the head is in the step's pipeline, with the
       tracker run's two sweeps
     - ``a392c51``
   * - Documents and comments of the grid; sign-off names ``route11`` and ``ck31``; the top's drop rows
       leave the pending list
     - ``2060dbb``
   * - The sign-off ECO stage and the edits of ``ck31``
     - ``e1221ba``, ``e0cbc78``

2. The claims' hold
===================

In ``rtl/dmu_tile_claim.sv`` the lead of the claimer's own pointer copy over its head reaches the claim
through three registers: ``behind``, then ``step`` (1 for a move, else the tile's rows) with
``step_move``, then ``move_ready``. A tile claim was held by ``move_ready`` alone, so in the cycle in
which ``step`` already held 1 and ``move_ready`` was still 0 a claim wrote ``head + 1`` while the tile
record and the offset took the tile's rows. The claim is now held from the cycle in which the copy shows
the pass (``lead[9]``) through ``behind``, ``step_move`` and ``move_ready``; the fill writer's row claims
are held by ``lead[9]`` as well as ``behind``.

The tracker run gained a sweep that writes ``BUF_CFG`` (base 0 and 8 rows, then base 100 and 32 rows)
while the first of three E5M2 pack tiles is claimed, with its beats started at each core cycle from 40
before the ring write to 40 after it, and checks the data of a later pack job and unpack job on the
buffer. A probe on the RTL placed the window: the claim after the write runs at the fifth core cycle
after the slices take the write, and only a commit that reaches the write copy at the second cycle puts
``step`` at 1 with ``move_ready`` at 0 there (start -9). The sweep's buffer is one that no fill job used
last: with the fill writer parked on the same buffer, its own move of the shared head held the pack
claim in that cycle and hid the case. On the RTL before the change:

.. code-block:: text

   tracker: BUF_CFG at a commit: tile 0 committed after the write at 52 of 81 starts
   BENCH FAIL at 114903.6 ns: tracker: BUF_CFG at a commit: failed at 1 of 81 starts: -9

The same at 24 buffers. After it every start passes at 12 and 24 buffers in Verilator and in the
four-state simulator. A second sweep does the same for two BF16 fill tiles back to back and a later
fill tile. It passes before and after the change: fill claims a row at a time, so rows of the second
tile claimed before the first tile's late commit lie in the rows that the commit counts whatever the
hold, and the sweep can judge only that later tiles are intact and every slice counts every row. Its
starts are limited to those at which every slice pair commits the first tile after the write (50 core
cycles before the write to the write): at earlier starts the pairs commit on either side of it and the
slices' pointers rightly differ. The tracker run now simulates 188 us (``make bench``: 16.0 s at 12
buffers), and sign-off's bench check reads 26.5 s of simulation for the twelve runs.

3. The top's grid
=================

The ``ck28`` drop was solved again on its routed layout with 12 centred bump columns (VSS at 34.5 to
534.5 um, VDD at 84.5 to 584.5 um): 2.279% on VSS, still a miss, with the rails and via stacks below M7
holding 6.0 mV of the worst point's 17.6 mV on ``ck28``. ``0986b29`` therefore also puts the channels'
M7 straps every 5.4 um a rail in place of 10.8 um (``-spacing 2.156 -pitch 5.4``).

* ``ck29``, a trial of that grid with the ring's pad count truncated: routing clean; first global route
  7,348 track-gcells; placement WNS -20.9 ps; the derated skew of ``shift`` across both levels read
  107.3 ps, with a scan lockup latch the earliest sink at 491.6 ps, because the truncated count left the
  ring registers one pad short. The drop solved with ``ck28``'s instance powers read 1.685% on VSS and
  1.726% on VDD. The count is now rounded.
* ``ck30``, laid out with ``0986b29``: routing and the ECO rounds clean, insertion across both levels
  495.1 to 548.1 ps at SS, derated 575.5 ps with 89.2 ps of derated skew in ``func`` and 90.8 ps in
  ``shift``. Its sign-off run read 1.860% (13.0 mV) on VSS and about 1.73% on VDD, and failed ``ir`` only
  on the pending row that still described ``ck28``. The run was stopped, and the rows were removed.

4. Layout and first sign-off at 2060dbb
=======================================

``make signoff SIGNOFF_RECORD=--record`` ran from an empty build at ``2060dbb``:

.. code-block:: text

   16:36:13  start
   16:40:04  slice layout and views done
   16:57:25  top layout done
   17:45:18  slice sign-off done

The slice gives ``SIGNOFF PASS``:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 880 s
   PASS  mutants      2 of 2 items passed, 3904 s
   SIGNOFF PASS dmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slice ``route11``: 53,352 cells after synthesis (50,071 on ``route10``), 15,006 registers, 61,498
instances after layout; 52.5% at the floorplan and 53.9% placed (``make check-floorplan-slice``, with
the stage DEFs written from the run's databases); setup +42.5 ps, hold +14.1 ps; 52.5 mW; static drop
0.163%; mutants 26 of 30 with two more proved equivalent, and 16 of 20; chains of 3,751 and 3,752.

The top's placement read WNS +10.8 ps and hold -4.5 ps before the tree, and its first global route
8,426 track-gcells (north 494, mid 201, south 5,672, centre 1,236, over the slices 820). Routing, the
three timing ECO rounds and the slew stage ended with no violation. The top's sign-off run read the
drop within the share, and failed two items:

.. code-block:: text

   FAIL  electrical   21 of 25 items passed, 837 s
           fail slew/func/SS: 1 pins over; worst u_test/rebuffer19624/A 0.3387 ns (at most 0.32)
   FAIL  slack        82 of 84 items passed, 851 s
           fail setup/func/SS: -0.00466 ns (at least 0), u_scan_head/g_lockup[21].u_lockup/Q to u_slice_5/scan_in[1]; 1 of 44974 endpoints miss, by 0.00466 ns in all
   PASS  ir           2 of 2 items passed, 1910 s

It was stopped during its DRC to mend both.

5. Sign-off ECO
===============

The slew miss lies on a net that a ``BUFx3`` in the centre channel at y = 142 um drives to four reset
bypass muxes at y = 70 to 110 um and down to a buffer in the south channel at y = 8 um, 36.8 fF of wire.
The slew stage judges by the router's timer, which read 225.7 ps there with sign-off's own parasitics;
OpenROAD's timer, which sign-off runs, read 338.7 ps on the same parasitics with its default delay
calculator (212.2 ps with ``dmp_ceff_two_pole``, 355.7 ps with ``arnoldi``). The router's timer takes no
other calculator. So the stage's threshold of 280 ps, meant to keep 40 ps in hand, does not cover long
wires.

The setup miss is half a cycle: the head lockup latch of chain 21, transparent while ``clk_core`` is low,
to the first scan flop of slice 5. The latch stands by the scan input in the south channel, and slice
5's scan pins face the mid channel, so the path runs about 300 um through five buffers (170 ps of the
path), and the timing ECO's repair found nothing to size on it. The latch's clock came through the
bin's nine pads, the bin root and a leaf buffer that drives only the latch.

``make signoff-eco-top`` (``flow/dmu/signoff_eco.tcl``) applies the edits that ``flow/dmu/eco/ck31.tcl``
lists: a ``BUFx4`` at (313, 40) um in the centre channel that takes the far load, and the latch's leaf
buffer moved onto an earlier net of the same bin. Its first form took the leaf from the eighth pad: the
latch then came at 465.1 ps at SS, 30 ps before the top's earliest register, and ``make
clock-report-levels`` failed on 116.6 ps of derated skew in ``shift`` against 100 ps. From the last pad,
the bin root's input, the latch comes at 497.6 ps and every mode and corner passes (SS 494.9 to
545.8 ps, derated 573.1 ps and 88.3 ps at most). Each form routed 4 nets again with no violation, and
``make gds-top`` extracted and streamed the top again. ``make signoff`` now runs the stage after the
slew stage for a run that has such a file.

6. Final sign-off
=================

The top's sign-off run ran again on the mended database (``signoff run signoff/dmu.toml -j 10 --record``
in the same build folder), and the project's own checks after it, as ``make signoff`` runs them:

.. code-block:: text

   19:28:21  sign-off ECO redone (leaf from the last pad), gds-top done
   20:49:10  top sign-off done

   PASS  electrical   25 of 25 items passed, 716 s
   PASS  slack        84 of 84 items passed, 734 s
   PASS  ir           2 of 2 items passed, 1872 s
   PASS  drc          3 of 3 items passed, 4839 s
   SIGNOFF PASS dmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slice ``route11``
     - Top ``ck31``
   * - Cells after synthesis, registers
     - 53,352, 15,006
     - 47,578, 20,536; 93,440 instances after layout
   * - Setup, hold (sign-off slack)
     - +42.5 ps, +14.1 ps
     - +2.9 ps (``noc_in_active`` to a fill queue clock gate, ``func`` at SS), +9.3 ps at FF
   * - Power, static drop
     - 52.5 mW, 0.163%
     - 491.2 mW; 1.76% on VDD, 1.780% on VSS
   * - Worst data-pin slew at SS
     - passes
     - 0.272 ns against 0.32 ns
   * - Mutants, all and control
     - 26 of 30 (2 equivalent), 16 of 20
     - 28 of 30, 17 of 20
   * - Lines, branches
     - 100%, 100%
     - 99.9%, 99.9%

The project's own checks of ``ck31`` and ``route11`` pass: insertion across both levels as in section 5
(FF 317.1 to 357.2 ps, derated 375.0 ps and 72.0 ps at most); flat timing in every mode, setup +4.9 ps at
SS, hold +39.3 ps at SS and +10.1 ps at FF; the drops of both levels added, 1.780% + 0.163% = 1.943%
against 2.4%; 32 scan chains of 4,386 and 4,387 cells (0.02%) with 73 lockup latches, flushed on the
final netlists; BIST of all 32 macros through the TAP done between core cycles 5,740 and 6,056, and the
four planted faults each on its own macro's bit (0x08042010); all seven control outputs known after
reset; SLVT 1.51% of the slice's instances and 16.34% of the top's; the top's floorplan with channels of
11.880 um at most; and each hand-off view's clock-to-output and clock tree path falling from SS to FF.
The hand-off ``MANIFEST`` names ``2060dbb`` with local changes, the sign-off ECO stage's files.

7. Not done
===========

* The top's first global route overflows by 8,426 track-gcells and stays on the pending list with its
  attempts; detailed routing ends with no violation.
* The top's worst setup has 2.9 ps in hand at sign-off and 4.9 ps in flat timing.
* The slew stage still judges by the router's timer, and the head lockup latches still stand by the scan
  inputs; a later layout may need sign-off ECO edits of the same two kinds.
* The whole ``make signoff`` with the sign-off ECO stage inside it has not run from an empty build; its
  stages ran here one after the other on one build, the ECO stage and the top's sign-off run by hand.
* The fill sweep of the tracker run cannot show the fill writer's hold; the parts of the claims' hold
  that cover the first two cycles of a pass are held by no test (``doc/verification.rst``).
