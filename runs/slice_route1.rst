=====================================================
Slice clock tree, routing and first sign-off (route1)
=====================================================

1. Run
======

Run ``route1`` took the slice from the RTL of commit ``4b86ef5`` through the whole flow of commit
``1b45f35``. Synthesis gave 44,034 cells with 13,985 registers. The scan flops were swapped after the
floorplan and four chains stitched after global placement, and detailed placement met the slow corner
with +39.5 ps. The clock tree, global and detailed routing, fill and the GDS merge followed, and the
result was judged by ``signoff run signoff/dmu_slice.toml --only timing,layout -j 6 --out
build/signoff/slice_first``.

2. Clock tree
=============

The first tree was built from RVT BUFx12 buffers, with the four macros' six clock pins hung on the leaf
net nearest to each. The own report (``make slice-clock-report``, from placement estimates) read:

.. code-block:: text

   corner slow  sinks  13999  insertion min  271.8  max  319.6  mean  279.6 ps  skew  47.8 ps

A register was clocked through five buffers, of 32, 46, 63, 61 and 52 ps on one path, so even the mean
was 40 ps over the slice's 240 ps share. The leaf that took both clock pins of ``u_stage0`` drove 60 fF
in place of some 14 fF, because each macro clock pin has 25 fF, as much as about 40 flops. Its registers
were clocked 92 ps after their branch rather than 52 ps, and the latest of them made the skew.

The tree was then built from SLVT BUFx12 buffers, and each macro clock pin was given a buffer of its
own, fed from the input net of the nearest leaf buffer, so that it is clocked one buffer below the same
branch as the registers. The two trees compare as below, at the slow corner from placement estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Figure
     - RVT tree
     - SLVT tree
     - Limit
   * - Insertion, min to max
     - 271.8 to 319.6 ps
     - 181.3 to 203.6 ps
     - 240 ps
   * - Mean insertion
     - 279.6 ps
     - 184.8 ps
     -
   * - Skew
     - 47.8 ps
     - 22.3 ps
     - 50 ps

After routing and extraction the own report (``6_clock_tree.txt``) gave 170.8 to 193.4 ps with 22.6 ps
of skew at the slow corner and 108.6 to 127.9 ps with 19.3 ps at the fast one. The tree has 476 SLVT
buffers, which with the repair's few SLVT cells make 1.1% of the instances.

3. Routing
==========

The first global routes overflowed by 5,299 tracks on 2,718 gcell edges, and four extra iterations
brought that to none on every layer from M2 to M6. M3 was the fullest layer at 32% of its tracks.
Detailed routing began with 3,805 violations and reached none in the fifth iteration. The kit has no
antenna rules, and the repair found nothing to do.

4. Sign-off
===========

The run passed placement, grid, macros, parasitics, corners, exceptions, constrained, clocks and sdc.
These lines of the report failed:

.. code-block:: text

   FAIL  routing      fail pending/*: nothing fails under the pending row dmu_slice:routing: remove the row
   FAIL  electrical   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[1], scan_out[2], scan_out[3]
   FAIL  slack        fail output_setup/shift/SS: -0.17666 ns (at least 0), scan_lockup_out_0/Q to scan_out[0]; 4 of 369 endpoints miss
   ERROR power        error run: the bench does not build: %Error-BADVLTPRAGMA: model/dmu_ref_pkg.sv:243:3

The timing figures of the four modes are shown below. Modes ``bist`` and ``func``, and ``shift`` and
``tap``, gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func, bist
     - +61.9 ps
     - +27.2 ps
     - +257.2 ps
     - +5.8 ps
   * - shift, tap
     - -176.7 ps
     - +27.2 ps
     - -100.9 ps
     - +5.8 ps

Sign-off measured a mean clock arrival of 175.2 ps at the slow corner, 17.0 ps of skew at the registers
and 12.3 ps at the port registers, and a clock slew of 25.2 ps. The utilization was 56.5% and the router
reported no violation.

5. Diagnosis and what followed
==============================

The stitch joins the end lockup latch of each chain straight to its scan output, which takes the place
of the port buffer, so three outputs had none. Run ``route2`` puts a buffer on each scan output after the
stitch.

The four scan output paths start at a lockup latch that is transparent while the clock is low, so they
launch on the falling edge at 5 ns of the 10 ns shift period. The output budget of half the period then
leaves them no time at all: the slack is the latch's own clock arrival and delay and the setup
uncertainty. This is a half-cycle path by design, and the top's register has the other half of the
cycle. It stands in the pending list until the budget of the scan outputs is decided.

The fast corner kept only 5.8 ps of hold with the flow's 10 ps margin, while a block's hold reads 4 to
6 ps worse inside the top's flat timing. Run ``route3`` repairs hold to 20 ps. Power and IR drop were not
judged, because the bench did not build from the working tree of the time.
