==============================================================
Unpack right behind pack: the commit-to-read loop (route9, ck24)
==============================================================

1. Cause
========

Row-major BF16 unpack that reads each tile as soon as pack commits it on one buffer took 17 cycles a tile
on a buffer of 4 tiles and 16.80 on 5 to 10 tiles, against one tile in 16 cycles. The bench's run of
this case (commit ``55a9a7f``, then a phase of the workload run) printed these tile periods on the RTL
of ``83f882a``:

.. code-block:: text

   row-major, buffer of 5 tiles: unpack tile gaps 16 21 16 19 16 16 16 16 16 16 16
   row-major, buffer of 4 tiles: 16 21 16 19 16 16 18 16 16 16 18 (17 cycles a tile)
   face layout, every size:      16 cycles a tile

Both streams hold one bank for 8 rows at a time in the row-major layout, and a tile's commit row is the
last of pack's 8 rows on bank 1. From that row's write to unpack's first read of the tile at the bank
took 14 cycles: the commit register in pack, the slice's pending stage and port register, the tracker's
input, update and broadcast, the slice's pointer copy, the claim's two-stage space check, the claim, the
tile record, the issue and the read. Unpack's run of 8 rows on bank 1 then met pack's run for the tile
after next on the same bank. The read goes first, so 5 rows waited in pack's row store and that tile's
commit came 5 cycles late, and unpack waited for it. Further meetings cost 3 cycles more until the
streams settled 8 cycles apart. On 4 tiles the loop from unpack's last issue through the release to
pack's next claim was 66 cycles against 64, which cost 2 cycles every 4 tiles.

A delay line in the loop (a probe of the bench, not committed) showed that every length from 12 to 24
cycles lost about 8 cycles before the streams settled, and that 10 or 11 cycles gave 17 cycles to every
third tile. Only a loop of 9 cycles puts unpack's run in the opposite bank phase to pack's next run.

2. Attempts
===========

Each attempt was measured with the behind-pack case, the whole workload run and every bench run at 12
buffers in Verilator. Synthesis areas are the slice's, before layout.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``468abc9``: pack's commit and unpack's release straight to the tracker ports
     - ``b8dd980``: the space check in one stage
     - ``6e948a9``: commit from the write's grant, space check in the claim's cycle
   * - Loop from commit row to first read
     - 13 cycles
     - 12 cycles
     - 9 cycles
   * - Row-major unpack behind pack
     - 17 on every size (4 tiles steady at 16)
     - 16.80 on every size
     - 16 on every size
   * - Bench at 12 buffers
     - 12 runs pass, behind-pack fails
     - 12 runs pass, behind-pack fails
     - every run passes
   * - Slice registers, area
     - 15,056, 11,319.1 um2
     - 15,026, 11,318.3 um2
     - 14,981, 11,340.5 um2

The RTL of ``83f882a`` had 15,080 registers and 11,327.7 um2. In every attempt the workload run's figures
stayed at ``tile_cycles`` 16, ``xpose_tile_cycles`` 32, ``xpose_pack_tile_cycles`` 16,
``xpose_beside_pack_tile_cycles`` 32 and ``fill_tile_cycles`` 19.25, and ``commit_to_unpack_cycles``
fell from 32 to 27. With the third attempt every bench run passes at 24 buffers and in the four-state
simulator too. Sign-off takes at most twelve bench runs, so the case became a phase of the workload run
(commit ``1569a04``) and counts into ``FIGURE tile_cycles``.

3. Layout and sign-off at 1569a04
=================================

``make signoff SIGNOFF_RECORD=--record`` ran from an empty build at ``1569a04``. Its wall times, from
``signoff/wall_time.txt``:

.. code-block:: text

   21:51:26  start
   21:55:25  slice layout and views done
   22:13:18  top layout done
   22:47     slice sign-off done (the run's status file was not written; it was written by hand at 23:17)
   00:28     top sign-off done

The slice's sign-off run of ``route9`` failed one item:

.. code-block:: text

   FAIL  electrical   24 of 25 items passed, 1319 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: pck_lane_valid
   PASS  slack        72 of 72 items passed, 1322 s
   PASS  mutants      2 of 2 items passed, 3120 s
   SIGNOFF FAIL dmu_slice (not signed off): 27 passed; failed: electrical

In ``route9``'s final netlist ``pck_lane_valid`` drives ``u_slice_ctl/remap7035``, an ``AND2x2``, where
``route7`` had the input buffer ``input476``. The slice's timing repair rebuilt the logic behind the
port (its cells are named ``remap``) and the buffer went with it. The mend shortened the paths from that
port into the claim logic, which is where the repair worked. Buffering the slice's inputs again after
each repair is the fix, and it has not been run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``route7`` (``83f882a``)
     - ``route9`` (``1569a04``)
   * - Cells after synthesis
     - 51,199
     - 49,640
   * - Setup, hold (sign-off slack)
     - +43.9 ps, +11.4 ps
     - +38.1 ps, +11.8 ps
   * - Power, static drop
     - 52.6 mW, 0.198%
     - 52.8 mW, 0.242%
   * - Mutants, all and control
     - 27 of 30 (2 equivalent), 16 of 20
     - 27 of 30 (2 equivalent), 16 of 20

The top's placement on ``route9``'s views overflowed by 10,809 track-gcells at its first global route,
against 4,435 on ``route7``'s:

.. code-block:: text

   region       ck23 overflow   ck24 overflow
   north                1,387           2,550
   mid                     82             566
   south                2,700           5,948
   centre                  45             806
   slices                 221             939

The placement's setup slack was +34.9 ps against +53.1 ps on ``ck23``. The open router's global route
for the congestion picture stopped on this placement (``GRT-0229``, an edge's usage read as 65535), while
the layout tool's own route, which gives the figures, ran. ``flow/dmu/pictures.tcl`` now leaves that
picture out and prints why (commit ``0ae1a76``). The top's three timing ECO rounds ended with setup
+1.3 ps and hold +9.1 ps in a ``signoff run --only slack`` on the finished layout, against +37.1 ps and
+10.2 ps on ``ck23``.

The top's sign-off run of ``ck24`` fails the slew limit at SS in every mode:

.. code-block:: text

   FAIL  electrical   21 of 25 items passed, 644 s
           fail slew/func/SS: 10 pins over; worst u_tracker/u_section_5/_2428_/C1 0.3673 ns (at most 0.32)
   PASS  slack        84 of 84 items passed, 660 s

The pins lie on the nets of two scan registers of tracker section 5, ``g_buffer[8].wr_q[3]`` (0.367 ns at
its loads) and ``g_buffer[3].wr_q[6]`` (0.322 ns), each an ``SDFHx1`` whose ``QN`` drives three gates and
the next register's scan input across the south channel. The slew stage of the top's ECOs looks only at
nets behind hold cells, so it passed them by. A probe of that stage on ``ck24``'s routed database with
every signal net taken (not committed) buffered 17 nets with a load over 280 ps at SS, these two among
them (386.1 and 339.4 ps in its session), and the router ended with no violation. Its database was not
streamed or judged by sign-off, because the stages of the probe's build folder ran again from the
floorplan.

The top's ``levels`` check fails on the slice's verdict. Every other check of the top passes:

.. code-block:: text

   PASS  slack        84 of 84 items passed       setup +1.3 ps, hold +9.1 ps
   PASS  ir           2 of 2 items passed         1.83% at 493.8 mW
   PASS  mutants      2 of 2 items passed         28 of 30, 17 of 20
   PASS  drc          3 of 3 items passed, 4016 s
   FAIL  levels       0 of 1 items passed
           fail dmu_slice: build/signoff/dmu_slice/report.json says FAIL
   SIGNOFF FAIL dmu (not signed off): 27 passed; failed: electrical, levels

The project's own checks of ``ck24`` and ``route9`` then passed (done at 00:33): flat timing of both
netlists setup +14.9 ps at SS and hold +34.2 ps at SS and +9.9 ps at FF in ``func``; insertion across
both levels 502.8 to 553.1 ps at SS, 580.8 ps and 86.2 ps of skew derated, against 590 ps and 100 ps;
drop 1.830% + 0.242% = 2.072% against 2.4%; SLVT 14.65% of the top's instances and 2.04% of the
slice's; 32 scan chains flushed; BIST through the TAP clean and with planted faults; every control
output known from reset. ``make signoff`` exited 1 on the two sign-off verdicts.

4. Not done
===========

* The slice's inputs were not buffered again and the slew stage was not widened in a committed flow, so
  no ``make signoff`` of the present RTL passes.
* The top's first global route was not studied on ``ck24``'s placement; its overflow is listed with the
  earlier attempts in ``signoff/pending``.
* The delay-line sweep of section 1 and the attempts' synthesis figures come from builds that were not
  committed.
