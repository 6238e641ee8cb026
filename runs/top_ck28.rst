==========================================================================================
Slices at 52%, the top on the larger die and its clock tree (route10, ck25 to ck28)
==========================================================================================

1. Cause
========

Sign-off of ``route9`` and ``ck24`` (record "Unpack right behind pack: the commit-to-read loop (route9,
ck24)") failed on one slice port whose buffer timing repair removed and on the slew of two tracker nets
at SS. The slice's floorplan was 55.3% full against the specification's 52%, because the locked die
area held the outline that was sized at RTL freeze, and a BUF_CFG write over a pack job's claimed tiles
left that buffer's pack side stalled. The die-area goals were then raised to 24,950 um2 for the slice and
239,200 um2 for the top. The changes below were laid out together, once.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Commit
   * - Claimers move a head that their own pointer copy has passed, with the tracker run's phase that
       fails without it
     - ``34c0be7`` (test), ``96cc514`` (mend)
   * - Die-area goals from the specification's limits
     - ``8f1cb45``
   * - Slice of 141.912 x 175.77 um, die of 619.002 x 386.370 um, bump feed points, runs ``route10`` and
       ``ck25``
     - ``cd212a8``
   * - Every slice port buffered again after each timing repair
     - ``427215a``
   * - The top's slew stage takes every signal net over its threshold
     - ``6e82c04``
   * - The top's clock tree on the larger die
     - ``3e1b2c0``
   * - Every top input buffered again in the last ECO stage
     - ``82e4836``, ``41e2939``
   * - The clock tree's nets by script on M6 and M7, a root buffer at the clock pin, and the ring
       registers padded after routing (runs ``ck26`` to ``ck28``)
     - ``4468e2a``, ``3c7cb86``

2. Outline
==========

The slice's cells, scan flops, taps and macros take 12,603 um2 at ``route9``'s floorplan, so 52% needs a
core of about 24,240 um2. In the plan's shape this is 139.752 x 173.61 um (2,588 sites by 643 rows), and
with the 1.08 um margins the slice is 141.912 x 175.77 um (24,944 um2). The top's geometry script places
it in a die of 619.002 x 386.370 um (1.602:1, 239,164 um2), with channels of 11.070 to 11.880 um and a
4.050 um east clearance. A trial on the previous RTL (not committed) read 52.0% at the floorplan and
53.5% after placement.

With the utilization row out of ``signoff/pending``, the floorplan check fails on ``route9``'s
floorplan, as it must:

.. code-block:: text

   FAIL  utilization      55.3% of 22790 um2 core (target 52%, 50 to 54)
   1 of the checks missed

3. Flow
=======

The slice's hook ``port_buffers.tcl`` runs after the repair that follows the clock tree and after the
global-route stage's repairs. It puts a ``BUFx2`` at every input whose net reaches anything but one
buffer or inverter and at every output not driven by one alone. On ``route9``'s tree database it found
``bist_start`` and ``pck_lane_valid``.

The top's slew stage now takes every signal net whose worst load reads over 280 ps at SS, where it took
only nets behind hold cells. On ``ck24``'s routed database it buffered 17 nets, the two tracker nets that
failed among them, and the router ended with no violation.

On the larger die the top's clock tree came later. The balance pads every branch up to the latest one
before the pads, and on a trial top of the new outline (the previous RTL's slice, not committed) that
was the ring mux's core input at 580.8 ps, with the corner bins of the west channel at up to 560.9 ps and
the latest slice at 530.7 ps. The insertion across both levels read 605.4 ps at SS, 635.7 ps derated,
against the 590 ps cap. Three causes were found by tracing the late branches stage by stage:

* The ring mux's core input was fed from the hub in the mid channel, three buffers from the mux, and the
  ring's own tree below the mux took 263 ps (204 ps on ``ck24``, whose ring registers spread less). The
  mux now takes the trunk buffer that reaches it through the fewest buffers, the first one by the south
  edge, and the balance pads it up.
* A bin took the feed whose estimate came nearest the latest estimate, and the estimate reads a slice
  about 20 ps earlier than a bin, so the corner bins took their slice's tap chain, one stage deeper, and
  came 30 ps after the slices. A bin now keeps one estimated stage below the latest.
* The roots of the north-west bins stand in the north channel, and their feed path went along the mid
  channel because that was 2 um shorter. Its last leg then crossed slice 0, and the legalizer moved the
  buffer that fell inside the slice out to the west channel. A root in a horizontal channel is now
  reached along that channel.

The table gives the round before the pads on the trial's placement, from ``4_clock_balance.txt``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Tree
     - Target (ps)
     - Latest bin (ps)
     - Latest slice (ps)
     - Pads
   * - ``ck24`` (old die)
     - 535.0
     - 524.4
     - 535.0
     - 884
   * - Trial, ``ck24``'s tree script
     - 580.8 (ring)
     - 560.9
     - 530.7
     - 1,277
   * - Ring from the trunk, bins a stage below
     - 550.3 (bin)
     - 550.3
     - 539.5
     - 1,009
   * - All three changes
     - 539.0 (slice)
     - 529.2
     - 539.0
     - 890
   * - All three, trunk step 100 um
     - 560.3 (slice)
     - 559.1
     - 560.3
     - 1,022
   * - All three, trunk step 70 um
     - 574.3 (slice)
     - 562.5
     - 574.3
     - 1,111

A longer or a shorter step than 80 um puts the slices' pins later, so the step stays at 80 um.

4. Insertion across both levels
===============================

The top of ``make signoff`` at ``41e2939`` (run ``ck25``, section 5) read the insertion across both
levels below (``make clock-report-levels`` with slice run ``route10``), the same figures to the 0.1 ps as
the top of ``847c639`` after its port ECO. Without the derate every figure met its limit; with it the insertion at SS read 598.4 ps
against 590 ps, and the skew of ``shift`` and ``tap`` at SS 106.2 ps against 100 ps.

.. code-block:: text

   SS func, bist    514.0 to 569.9 ps, skew 55.9 ps; derated 598.4 ps, skew  92.0 ps
   SS shift, tap    509.0 to 569.9 ps, skew 60.9 ps; derated 598.4 ps, skew 106.2 ps
   FF func, bist    321.6 to 359.4 ps, skew 37.8 ps; derated 377.4 ps, skew  61.5 ps
   FF shift, tap    303.9 to 359.4 ps, skew 55.5 ps; derated 377.4 ps, skew  84.4 ps

The latest sink was a register of tracker section 1, at the end of a bin padded up to the balance's
target, and the slices' clock pins read 353.8 to 370.1 ps at SS. The routed tree was traced from the port to the pin of slice 4, whose branch has no pad, stage by stage
at SS:

.. code-block:: text

   clk_core (port)      0.0
   clock_trunk_1/Y     86.9   +86.9
   clock_trunk_2/Y    127.5   +40.6
   clock_trunk_3/Y    181.2   +53.7   hub in the mid channel
   clock_branch_0_1/Y 233.6   +52.4
   clock_branch_0_2/Y 275.6   +42.0
   clock_tap_4_1/Y    312.9   +37.3
   clock_tap_4_2/Y    352.4   +39.6
   u_slice_4/clk_core 354.5    +2.1

Three changes followed from it:

* The first trunk buffer stood one step (about 64 um) up the centre channel, so the port's driver, the
  ``BUFx2`` that the constraints give every input, drove that wire itself, and the first buffer's output
  came 86.9 ps after the port (78.7 ps on ``ck26``). A buffer now stands at the pin (``clock_trunk_0``).
* The nets between the buffers of the tree by script (405 on ``ck25``, up to 80 um each) had 92% of their
  wire on M6 and M7 and 7% on M2 to M5 (read from ``ck25``'s final DEF), and the slices whose pins were
  padded after the tree came up to 16 ps after the two that were not (353.8 and 354.5 ps against 361.7 to
  370.1 ps), since the pads were sized at placement parasitics. M6 and M7 have about 60% of the
  resistance of M4 and M5. These nets are now held to M6 and M7 by the router's own net routing command
  (``TOP_CLOCK_TREE_LAYERS``; ``tools/`` README), which on ``ck26`` left 0.1% of their wire elsewhere;
  the builder's nets below the bin roots and the pads keep M4 to M7.
* In ``shift`` and ``tap`` the ring registers, which then run on ``clk_core`` through the test clock
  mux, were the earliest sinks. The balance before routing reckons the ring's tree at placement
  parasitics, which read it slower than it routes, so its pads fell short. Each round of the timing ECO
  now reads the ring registers in ``shift``'s slow scene (or, without ``shift``, the ring's tree on
  ``clk_ring`` added to ``clk_core``'s arrival at the mux) and pads the mux's core input by whole pads
  until they lie within one pad below the top registers' mean.

Each change was laid out as a trial top on ``route10``'s slice in a build folder of its own, with the
layout steps of ``make signoff`` and ``make clock-report-levels`` on the final database:

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 12 12

   * - Run
     - Slice pins, SS (ps)
     - Insertion, SS (ps)
     - Derated insertion (ps)
     - Derated skew, func (ps)
     - Derated skew, shift (ps)
   * - ``ck25``, the flow of ``41e2939``
     - 353.8 to 370.1
     - 514.0 to 569.9
     - 598.4
     - 92.0
     - 106.2
   * - ``ck26``, nets by script on M6 and M7
     - 353.8 to 359.8
     - 506.8 to 564.6
     - 592.8
     - 94.1
     - 97.5
   * - ``ck27``, with the root buffer; the ring's pad read 0 (a fault, below)
     - 333.2 to 341.2
     - 493.4 to 545.4
     - 572.7
     - 88.5
     - 107.6
   * - ``ck27``, a fourth ECO round with the mended ring pad (1 pad)
     - 333.2 to 341.2
     - 493.4 to 545.4
     - 572.7
     - 88.5
     - 90.8

With the root buffer the latest slice's pin came 17.9 ps earlier (337.0 against 354.9 ps), and the
balance's target at placement fell from 540.8 to 510.7 ps. The first form of the ring's pad read the
ring registers' arrival with one property over every scene, which in ``shift`` is ``clk_core``'s own
arrival, and added the ring's tree to it a second time (800.3 ps against the registers' 550.4 ps), so it
padded nothing and the ring registers stayed the earliest sinks of ``ck27`` in ``shift`` (486.3 ps). The
mended form reads each clock in a named scene; a fourth round on ``ck27``'s database read the ring
registers at 524.2 ps against 550.5 ps and put one pad ahead of the mux. The sign-off configuration then
named run ``ck28``, laid out by ``make signoff`` with this flow at ``3c7cb86``.

5. Layout and sign-off
======================

5.1 At 847c639 and 41e2939
--------------------------

``make signoff SIGNOFF_RECORD=--record`` ran from an empty build at ``847c639``. The slice's sign-off run,
started beside the top's layout, stopped at once:

.. code-block:: text

   SIGNOFF ERROR: /var/cache/dmu-final3/signoff/dmu_slice holds files that signoff did not write; give another --out

A sign-off run of an earlier ``make signoff`` in the same build folder, stopped a few minutes before,
had kept running after its make was killed and had written into the new run's folder. Those files were
moved away and the same command was started by hand with ``-j 10`` in place of ``-j 4``. Its verdict:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 518 s
   PASS  slack        72 of 72 items passed, 522 s
   SIGNOFF PASS dmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's sign-off run of that layout failed one item, and was stopped:

.. code-block:: text

   FAIL  electrical   24 of 25 items passed, 788 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: trst_n
   PASS  slack        84 of 84 items passed, 803 s

From placement on, ``trst_n`` drove a ``BUFx2`` and, beside it, the asynchronous reset of one TAP
register, which the repairs had hung on the port. The cause is the slice's, so the pass that gives every
input its buffer back moved to ``flow/common`` and became part of the top's last ECO stage, the slew
stage, which runs after every repair (``82e4836``). Its first form also buffered 35 ports that sign-off
had passed, inputs that meet hold buffers and outputs driven by registers, and was stopped before its
sign-off ended. In its second form (``41e2939``) it looks at inputs alone, takes ``BUF``, ``HB`` and
``INV`` cells as buffers and puts the new buffer ahead of the other loads only. On ``ck25``'s routed
database it buffered ``trst_n`` alone, and on ``route10``'s final database it finds nothing. The top's
sign-off run of that ECO was cut off with its machine, and that build was lost.

``make signoff`` then ran again from an empty build at ``41e2939``: the slice's layout and views took 4
minutes and the top's layout 19. The derated insertion of section 4 was read on that top, and the run
was stopped during the slice's sign-off run to lay out the clock tree's changes.

5.2 At 1e3d2dd
--------------

``make signoff SIGNOFF_RECORD=--record`` ran from an empty build at ``1e3d2dd``, 2 hours 8 minutes in
all (``signoff/wall_time.txt``):

.. code-block:: text

   07:20:49  start
   07:25:03  slice layout and views done
   07:42:34  top layout done
   08:13:24  slice sign-off done
   09:19:24  top sign-off done
   09:29:00  own checks done

The slice gives ``SIGNOFF PASS`` with the figures of ``847c639``, and the top fails one item, its static
drop on VSS:

.. code-block:: text

   SIGNOFF PASS dmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  ir           1 of 2 items passed, 1011 s
           fail drop/VSS: 2.511 % (at most 2.05), 17.6 mV at rebuffer3459 (258.552, 375.84)
   SIGNOFF FAIL dmu (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slice ``route10``
     - Top ``ck28``
   * - Outline
     - 141.912 x 175.77 um, 52.2% at the floorplan, 53.8% placed
     - 619.002 x 386.370 um (1.602:1), channels 4.050 to 11.880 um
   * - Cells after synthesis, registers
     - 50,071, 15,006
     - 47,396, 20,536; 93,701 instances after layout
   * - Setup, hold (sign-off slack)
     - +51.6 ps, +10.0 ps
     - +18.9 ps, +4.3 ps (``bist`` at FF)
   * - Power, static drop
     - 51.6 mW, 0.164%
     - 484.8 mW; 1.652% on VDD, 2.511% on VSS (fails)
   * - Worst data-pin slew at SS
     - passes
     - 0.276 ns against 0.32 ns
   * - Mutants, all and control
     - 27 of 30 (3 equivalent), 16 of 20
     - 28 of 30, 17 of 20
   * - Lines, branches
     - 100%, 100%
     - 99.9%, 99.9%

The project's own checks of ``ck28`` and ``route10`` pass but one: the drops of both levels add to
2.675% against 2.4% (``make drop-sum``), from the top's VSS drop. The others read: insertion across both
levels as in section 4; flat timing in every mode at +30.1 ps of setup at SS and +4.9 ps of hold at FF;
32 scan chains of 4,386 and 4,387 cells (0.02%) with 71 lockup latches, flushed on the final netlists;
BIST of all 32 macros through the TAP done within 6,056 core cycles, and the four planted faults each on
its own macro's bit; every control output known after reset; SLVT 2.27% of the slice's instances and
15.48% of the top's; the top's floorplan with channels of 11.880 um at most; and each hand-off view's
clock-to-output and clock tree path falling from SS to FF.

The top's drop was read layer by layer (``make drop-breakdown``, run ``ck28``): at the VSS point M8
holds 10.04 mV and the rails and via stacks below V6 5.97 mV, and at the VDD point (1.648%, 110.8 and
376.1 um) 4.92 mV and 6.00 mV. Both points lie in the top row of the north channel, under the buffers of
the stream lanes above a slice column, midway between two bump columns of their rail: the 13 bump
columns of the wider die put VSS at 209.5 and 309.5 um, 50 um either side of the lanes above slice column
1 (902 ``BUFx2`` and 1.41 mW within 25 um of width above y = 355 um). ``ck25``, on the same placement with
the earlier tree, read 2.348% at (268.2, 375.8) um in a sign-off run of ``ir`` alone, so the miss came
with the larger die. One change was solved on ``ck28``'s routed layout with its instance powers, and not
laid out: 12 bump columns, also centred and so a quarter pitch over, read 2.279% on VSS at (366.8, 375.8)
um and 1.741% on VDD, which still misses. A solve with twice the M7 straps in the channels, made by
copying the straps and their via stacks in the DEF, did not run: its copies left VSS shapes unconnected.
The drop stays open on the pending list.

6. Not done
===========

* The top's static drop on VSS, 2.511% against 2.05%, and so the drop of both levels, 2.675% against
  2.4%, are open (section 5.2); the top is not signed off.
* The top's hold at FF has 4.3 ps in hand at sign-off and 4.9 ps in flat timing.
* The first global route of ``ck28``'s placement overflows by 6,688 track-gcells, as ``ck25``'s, and stays
  on the pending list with its attempts; detailed routing ends with no violation.
* The ring's pad after routing was laid out only with ``shift`` timed beside ``func`` (the flow's
  default). Its other branch, for a round without ``shift``, which adds the ring's tree on ``clk_ring`` to
  ``clk_core``'s arrival at the mux, has not run in a layout.
* The derated skew of ``shift`` and ``tap`` at SS has 8.3 ps in hand and the derated insertion 17.3 ps.
* The drain's head following its own pointer copy after a ``BUF_CFG`` write has no bench case of its own;
  the tracker run's cases cover pack, unpack and fill.
* The balance before routing still reads the tree at placement parasitics (``set_wire_rc -clock -layer
  M5``), while the nets by script now route on M6 and M7; the ECO's pads after routing level what that
  leaves.
