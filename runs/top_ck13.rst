==============================================================================================
Top clock buffers on rails of their own, gate copies by slew and levelling pads (ck13 to ck20)
==============================================================================================

1. Cause
========

Run ``ck12``, the layout that sign-off named before this record, failed two checks of its whole
sign-off run (record "Top tree by script routed, with the crosstalk buffering off (ck9, ck10)",
section 7):

.. code-block:: text

   fail drop/VDD: 4.3097 % (at most 2.05), 30.2 mV at clock_pad_1227594 (309.231, 277.29)
   fail drop/VSS: 2.8514 % (at most 2.05), 20 mV at clock_bin_3_9_7_1_feed_1 (453.438, 277.02)
   fail slew/func/TT: 67.1 ps (at most 60), at 93 clock pins of u_fill/u_queue g_entry[2]

The own drop solve (``make drop-breakdown`` with sign-off's instance powers of ``ck12``) read 4.3104% and
2.8464%, within 0.01% of sign-off, and showed where the voltage goes: 23.6 mV of the 30.2 mV fall along
9 um of one row's M1 and M2 rails, under the BUFx12 feed buffers of one branch, which the tree by script
had placed side by side in that row. The slew miss came from a clock gate whose load at FF (50.6 fF)
lay under the timing ECO's copy threshold of 65% of its limit: a gate's load does not tell its
registers' slew.

2. Changes
==========

* ``clock_tree.tcl`` (commit ``c3c598d``): each buffer of the tree by script takes the free row nearest
  its point, so that tree buffers within 10 um of each other in x stand ``CTS_STACK_ROWS`` (2) rows
  apart. Run ``ck13`` stacked only the bins' first feed buffers; ``ck14`` and later runs stack every
  buffer that the script places.
* ``clock_rows.tcl`` (same commit, from run ``ck16`` on): after the builder's trees below the bins and
  the balance, every BUFx12 and clock gate that shares a rail segment between two M7 straps with another
  moves by whole rows, at most ``CTS_ROW_SEARCH`` (12), to rails of its own.
* ``clock_slew.tcl`` and ``timing_eco.tcl`` (commit ``acc267b``): each timing ECO round first lists the
  clock gates with a register clock pin over 55 ps at the typical corner and copies them as well as the
  gates over 65% of their load limit. The ECO's session reads up to 0.5 ps above sign-off at the same
  pins (67.6 against 67.1 ps on ``ck12``), hence the margin under 60 ps.
* The same commit pads early branches: a clock gate, or a leaf buffer that drives only registers, whose
  core-clock registers arrive one pad delay or more before the mean of the top's registers gets pads of
  BUFx2 (SLVT) ahead of it, as many as whole pad delays fit. A copy of a gate that stands behind earlier
  pads is joined ahead of them and gets pads of its own. ``make signoff`` adds a third ECO round that
  copies no gate (``TOP_ECO_GATE_COPIES=0``) and only pads, which levels the copies of the second round.

Every run below took run ``m11``'s floorplan and placement (the flow's settings give it), slice run
``route6`` and ``THREADS=4`` for the tree and routing, and went on as ``make signoff`` does: ``make gds-top``,
the timing ECO rounds at setup margins 5 and 15 ps (``THREADS=6``), and from ``ck20`` on the levelling round.

3. Runs
=======

* ``ck13``: first feed buffers stacked, gate copies by slew.
* ``ck14``: every buffer of the tree by script stacked.
* ``ck15``: stopped in the tree stage once its inputs had changed.
* ``ck16``: ``clock_rows.tcl`` added; pads on gates whose registers, TAP registers included, come early.
* ``ck17``: discarded once its first round had put 160 pads on the TAP's leaves, whose registers run on
  the test clock and pulled the mean down.
* ``ck18``: pads reckoned from core-clock registers only. A gate of fill-queue entry 7 was padded and
  copied in the same round, and its copy hung behind one weak pad.
* ``ck19``: stopped; the copied gates were matched by name, which the timer gives with and the database
  without escapes, so the pad step did not see them.
* ``ck20``: copies matched by database object, two ECO rounds, then the levelling round.

4. Figures
==========

Drop is the own solve (``make drop-breakdown``, ``DROP_POWER`` sign-off's instance powers of ``ck12``)
on each routed layout before the levelling round. The tree's figures are ``make clock-report-levels``
across both levels at SS in ``func``, the worst of every mode. Flat timing is ``make flat-timing`` in
``func`` (setup and hold at SS, hold at FF).

.. list-table::
   :header-rows: 1
   :widths: 24 13 13 13 13 13 13

   * - Figure
     - ck12
     - ck13
     - ck14
     - ck16
     - ck18
     - ck20
   * - Drop VDD, VSS (2.05% each)
     - 4.31%, 2.85% (sign-off)
     - 1.78%, 2.02%
     - 1.78%, 2.04%
     - 1.85%, 2.01%
     - not solved
     - 1.85%, 2.01%
   * - Insertion at SS, min to max
     - 494.0 to 555.8 ps
     - 495.9 to 558.1 ps
     - 493.5 to 560.9 ps
     - 494.2 to 561.6 ps
     - 506.1 to 575.1 ps
     - 511.9 to 561.7 ps (493.0 before the levelling round)
   * - Derated 5% at SS: insertion, skew (590, 100)
     - 583.5, 97.9 ps
     - 586.0, 97.9 ps
     - 588.9, 102.7 ps (fail)
     - 589.7, 102.7 ps (fail)
     - 603.9, 101.1 ps (fail)
     - 589.8, 85.9 ps (103.9 before)
   * - Flat timing, func: setup SS, hold FF
     - +31.3, +11.3 ps
     - +20.3, +11.2 ps
     - not measured
     - +31.9, +8.7 ps
     - not measured
     - +31.9, +8.6 ps (before the levelling round)
   * - Own clock-pin slew at TT, worst (60 ps)
     - 67.6 ps
     - not read
     - not read
     - not read
     - not read
     - 55.1 ps

The worst drop points moved from the clock clusters to other rows: in ``ck13`` a cluster of second feed
buffers at (83.4, 186.3) um, in ``ck14`` a bin's root buffer and its leaves in one row at (450.2, 196.0)
um, and in ``ck16`` and ``ck20`` clusters of the router's repair buffers (``rebuffer3733`` at (351.2,
181.7) um on VDD, ``rebuffer3690`` at (355.6, 364.0) um on VSS). The VSS margin is 0.04%.

The copies by slew clock their registers earlier than their gates did, since each drives half the
load; in ``ck14`` and ``ck16`` that opened the derated skew to 102.7 ps, with the earliest sinks at the
copies of drain gates. Pads reckoned from every register of the top put 160 pads on the TAP's leaves
(``ck17``), which the mean of the core-clock registers alone avoids. In ``ck18`` one gate both got pads
and was copied in a round, and the copy, behind a single weak pad, made 575.1 ps. ``ck20`` keeps the
gates copied in a round out of that round's pad step and pads the copies in the next, levelling round:
its first two rounds made 72 pads and 27 copies, then 24 pads and 7 copies, and the levelling round 21
pads ahead of 19 drivers; the router left no violation after each.

``ck20``'s final report lines at SS and FF in ``func``:

.. code-block:: text

   func slow    insertion min  511.9  max  561.7 ps  skew  49.8 ps  (limits 590, 100)  pass
                derated 5%   insertion max  589.8 ps  skew  85.9 ps  pass
   func fast    insertion min  318.5  max  353.1 ps  skew  34.5 ps  (limits 590, 100)  pass
                derated 5%   insertion max  370.7 ps  skew  58.2 ps  pass

5. Findings
===========

Rails, not straps, held most of ``ck12``'s drop: spreading the clock buffers over rows of their own
took the own solve from 4.31% to 1.85% on VDD with the grid unchanged. Copying gates by their
registers' slew at the typical corner, not by load, reaches the pins that sign-off's clocks check
reads. Each copy shifts its registers earlier, and the pads of the levelling round give that back:
``ck20`` meets insertion and skew across both levels with the derate, with 0.2 ps of insertion margin at
SS, which is thin. ``ck20`` is the run that sign-off names from this record on.

6. One ``make signoff`` from an empty build
===========================================

``make signoff`` ran once at commit ``e62564b`` with ``build/`` empty (a new machine, no earlier result),
alone but for the CI trial and the project's own checks run beside it. It rebuilt slice run ``route6``
and top run ``ck20`` from the committed files: the top's placement came out as run ``m11``'s (first global
route 3,596 track-gcells: north 808, mid 252, south 2,268, centre 92, over the slices 176), the ECO rounds
made the same pads and copies as the first ``ck20`` (the levelling round 21 pads ahead of 19 drivers), and
every figure of ``make clock-report-levels`` came out as in section 4. Its wall times
(``build/signoff/wall_time.txt``):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Ended (UTC)
     - Minutes
   * - Start
     - 11:35:30
     -
   * - Slice synthesis, layout and views
     - 11:38:50
     - 3
   * - Top synthesis, layout, three timing ECO rounds and GDS
     - 11:53:45
     - 15
   * - Slice sign-off (4 jobs, beside the top's layout)
     - 12:19:49
     - 41 from its start
   * - Top sign-off (10 jobs)
     - 13:16:28
     - 57
   * - Own checks, hand-off views and picture
     - 13:23:56
     - 7
   * - Whole run
     -
     - 108

Both levels give ``SIGNOFF PASS``. The slice's run, 29 checks:

.. code-block:: text

   SIGNOFF PASS dmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 587 s
   PASS  lvs          7 of 7 items passed, 814 s
   PASS  power        5 of 5 items passed, 842 s
   PASS  ir           2 of 2 items passed, 1076 s
   PASS  routing      6 of 6 items passed, 1206 s
   PASS  mutants      2 of 2 items passed, 2486 s
   PASS  clocks       38 of 38 items passed, 3148 s
   PASS  drc          3 of 3 items passed, 3365 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures of the top's report (``build/signoff/dmu/report.json``): worst setup +20.4 ps (``func`` and
``bist`` at SS), worst hold +8.2 ps (FF, every mode), clock-pin slew at most 53.5 ps against 60 ps, port
skew 24.7 ps, power 480.3 mW (the macros 410.2 mW, the clock network 25.3 mW), 94,531 placed cells.
Sign-off's drop check:

.. code-block:: text

   VDD  1.92% (13.45 mV) at load_slew24677 (350.514, 181.710)   limit 2.05%
   VSS  1.89% (13.22 mV) at rebuffer3702 (355.752, 363.960)     limit 2.05%

Both worst points lie at clusters of the router's repair buffers in the centre channel, where the own
solve of ``ck20`` had put them. The project's own checks of the same run all pass: ``make drop-sum``
1.921% + 0.191% = 2.112% against 2.4%; ``make flat-timing`` setup +23.5 ps at SS, hold +43.3 ps at SS
and +9.7 ps at FF in ``func`` (every mode passes); the top floorplan (channels 4.05 to 11.88 um); SLVT
15.43% of the top's instances and 1.18% of the slice's, against 32%; the scan shift simulation of all 32
chains (4,258 and 4,259 cells, 0.02%, 70 lockup latches); BIST through the TAP on all 32 macros, done by
core cycle 6,056, and the four planted faults each on its own bit (0x08042010); and the four-state run
from reset, with all seven control outputs known.

The setup slack at sign-off fell from +36.0 ps (``ck12``) to +20.4 ps. The worst path runs from the
input ``noc_in_active`` (450 ps after its reference register's clock, 583.3 ps at SS) through eight
repair buffers to the enable of a clock gate of fill-queue entry 4 (``u_icg_bin4_0_1``), whose clock
arrives at 486.2 ps, ahead of its registers as a gate's does. It stays within the figure record's 2% of
the period of ``ck10``'s +35.9 ps. A second whole run of the top on the same build (``signoff run
signoff/dmu.toml -j 10 --record``) gave ``SIGNOFF PASS`` with the same figures and wrote them to the
figure record, ``runs/signoff.csv``, in place of ``ck10``'s.

7. A second ``make signoff`` from an empty build
================================================

``make signoff`` ran again at commit ``e3f0c3b`` with ``build/`` empty (a new machine), beside the
trial layout of run ``ck21`` and its global-route trials (record "First global route of the top: long
nets on M5 to M7"), which shared the cores from the top's layout on. It gave ``SIGNOFF PASS`` at both
levels (29 and 30 checks) with every figure above unchanged: worst setup +20.4 ps, worst hold +8.2 ps,
power 480.29 mW, drop 1.921% + 0.191% = 2.112%, insertion at FF 318.5 to 353.1 ps (370.7 ps and 58.2
ps derated), flat timing +23.5 ps setup at SS and +9.7 ps hold at FF, BIST done with the planted faults
on 0x08042010, all 32 chains flushed and all seven control outputs known. The hand-off ``MANIFEST``
names the commit without local changes. Wall times:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Ended (UTC)
     - Minutes
   * - Start
     - 17:08:42
     -
   * - Slice synthesis, layout and views
     - 17:11:55
     - 3
   * - Top synthesis, layout, three timing ECO rounds and GDS
     - 17:25:31
     - 14
   * - Slice sign-off (4 jobs, beside the top's layout)
     - 17:53:14
     - 41 from its start
   * - Top sign-off (10 jobs)
     - 18:59:41
     - 66
   * - Own checks, hand-off views and picture
     - 19:08:40
     - 9
   * - Whole run
     -
     - 120

The top's sign-off run, from its log:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 694 s
   PASS  lvs          7 of 7 items passed, 990 s
   PASS  ir           2 of 2 items passed, 1162 s
   PASS  mutants      2 of 2 items passed, 2126 s
   PASS  drc          3 of 3 items passed, 3960 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The corner order of the hand-off views (``make view-corners``, from a later commit, on that run's
``build/handoff``) passed at both levels. The least clock-to-output falls from 242.6 to 177.0 to 141.4
ps (slice) and from 316.1 to 226.4 to 175.9 ps (top) at SS, TT and FF, and the clock tree path at the
least clock slew from 160.1 to 123.1 to 102.1 ps and from 206.4 to 159.9 to 135.1 ps.

A third ``make signoff`` ran on an empty build at commit ``6e3075a``, which adds the channel layer
table of the first global route, the long-net hooks at a span of 0 and ``make view-corners``. The
top's placement and final DEF equal those of the run at ``e3f0c3b`` byte for byte, the routing stage's
hook held no net, and both levels gave ``SIGNOFF PASS`` (29 and 30 checks) with the same figures; its
own checks, ``make view-corners`` among them, all passed, and its ``MANIFEST`` names ``6e3075a``. It
took 129 minutes (slice layout 4, top layout 16, slice sign-off 48 from its start, top sign-off 68, own
checks 9), beside the CI trial of the same commit for its first 20 minutes.

8. Not done
===========

The derated insertion margin (0.2 ps) and the VSS drop margin (0.04%) are thin; a change of the
placement moves both. The slices' pads were not moved into the slices' own rows, and no M7 strap pair
was added at the slices' clock pin level. Crosstalk is not analysed by any step or check.
