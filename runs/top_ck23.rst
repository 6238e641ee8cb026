==================================================
Top sign-off of the mended RTL (ck23)
==================================================

1. Cause
========

Top run ``ck22`` (record "Layout of the mended RTL (route7, ck22)") was laid out from the RTL of commit
``9906653`` but had no sign-off run. Its sign-off run at commit ``b1f74f9`` was stopped after its
electrical check had failed one pin in every mode:

.. code-block:: text

   FAIL  electrical   21 of 25 items passed, 1214 s
           fail slew/func/SS: 1 pins over; worst u_stream/pck_lane_data[726]$_DFF_P_/D 0.3307 ns (at most 0.32)

2. Diagnosis
============

The net is driven by ``hold57334``, a ``BUFx2_ASAP7_75t_R`` that hold repair had put beside the
``pck_data[726]`` port buffers at the north edge (254, 365). It drove 34.4 fF of wire, 177 um down to the
lane register at (255, 188), and the layout tool read 308.9 ps of slew at the register's data pin
against sign-off's 330.7 ps. The timing ECO's own slew pass buffers only nets behind delay cells
(``HB*``), not behind hold buffers.

3. Fix
======

A scripted ECO stage on the routed database (``make slew-eco-top``, ``flow/dmu/slew_eco.tcl``) reads it
with the finish stage's parasitics at SS and puts a ``BUFx4_ASAP7_75t_R`` right after each hold buffer or
delay cell whose net reaches a load over 280 ps. It places only the new cells and routes only their nets.
On ``ck22`` it buffered the one net, the router ended with no violation in its first iteration, and the
finish stage streamed the result as run ``ck23`` (commit ``31cdf16``). ``make signoff`` runs the stage
after the last timing ECO round, so a rebuild from an empty build repeats it.

4. Results
==========

The top's sign-off run of ``ck23`` (commit ``b1f74f9`` with ``signoff/dmu.toml`` naming ``ck23``; its
bench is the one before the workload run's transpose and fill phase) took 2 hours and 34 minutes beside
the slice's sign-off run, most of it in the DRC deck (9,036 s). Every check passed but ``levels``, which
read the slice's report while the slice's own run was still writing it:

.. code-block:: text

   PASS  electrical   25 of 25 items passed
   PASS  slack        84 of 84 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 9036 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail dmu_slice: build/signoff/dmu_slice/report.json says FAIL
   SIGNOFF FAIL dmu (not signed off): 28 passed; failed: levels

The figures against run ``ck20`` are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ck20
     - ck23
   * - Worst setup, every mode and corner (ps)
     - +20.4
     - +37.1
   * - Worst hold (ps)
     - +8.2
     - +10.2
   * - Worst slew at a data pin, SS (ns)
     - within 0.32
     - 0.285
   * - Power, workload at TT (mW)
     - 480.3
     - 491.2
   * - Static drop, VDD and VSS
     - 1.92%, 1.89%
     - 1.82%, 1.92%
   * - Top's logic cells (sign-off size)
     - 47,357
     - 47,418
   * - Mutants of the top's draw, all modules and control
     - 27 of 30, 17 of 20
     - 28 of 30, 17 of 20

The project's own checks of ``ck23`` with slice ``route7`` (commit ``0479828``) all passed, as shown below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``make clock-report-levels``
     - SS 496.5 to 545.8 ps, 49.3 ps of skew, 573.1 ps and 85.2 ps derated; FF 311.7 to 343.5 ps, 31.8
       ps at most, 360.7 ps and 55.2 ps derated; slice pins 337.1 to 346.0 ps at SS; every mode
   * - ``make flat-timing``
     - setup +37.6 ps at SS, hold +37.7 ps at SS and +10.5 ps at FF in ``func`` and ``bist``; every mode
       passes
   * - ``make vt-share``
     - SLVT 14.05% of the top's 92,686 instances, 1.00% of the slice's 58,382
   * - ``make check-floorplan-top``
     - channels 4.05 to 11.88 um
   * - ``make scan-sim-top SCAN_STAGE=6_final``
     - 32 chains of 4,404 and 4,405 cells, 0.02% apart, 70 lockup latches, every bit shifted
   * - ``make bist-sim-final``, ``make bist-sim-final-fault``
     - BIST of all 32 macros done within 6,056 core cycles; the planted faults reported on their own
       macros' bits
   * - ``make xprop-final-top``
     - all seven control outputs known from the release on

5. The slice's sign-off run
===========================

The slice's sign-off run of ``route7`` at commit ``0479828``, with the workload run's phase of pack
beside a row-major full transpose and NoC fill, took 1 hour 40 minutes beside the top's run and passed
every check, with the figures of its run at ``9906653`` unchanged:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
           all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
           control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   SIGNOFF PASS dmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run again on the slice's finished report, the top's ``levels`` check passed:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 30 s

``make drop-sum`` then read 1.915% + 0.198% = 2.113% against 2.4%, and ``make handoff``, ``make
view-corners`` and ``make picture-top`` passed on ``ck23`` and ``route7``.

6. Whole sign-off from an empty build
=====================================

``make signoff SIGNOFF_RECORD=--record`` ran at commit ``83f882a`` on an empty build folder, with the
slice laid out again from its RTL and the top's placement, tree, routing, timing ECO rounds and slew
stage in one run. Both levels give ``SIGNOFF PASS`` and every project check passed. The layout
repeated: ``runs/signoff.csv`` was written again with the same 41 figures, so setup, hold, power, cell
counts and wire length equal those of ``ck23`` and ``route7`` above. The wall times of its parts, from
``signoff/wall_time.txt``:

.. code-block:: text

   18:48:44  start
   18:52:19  slice layout and views done
   19:06:56  top layout done
   19:39:07  slice sign-off done         SIGNOFF PASS dmu_slice: 28 passed
   20:50:55  top sign-off done           SIGNOFF PASS dmu: 29 passed
   21:00:30  own checks done             scan, BIST, x-propagation, hand-off, picture: every one passed

The whole run took 2 hours 12 minutes. In it the top's mutant draw caught 28 of 30 and 17 of 20 and the
slice's 27 of 30 (2 others proved equivalent) and 16 of 20.

7. Not done
===========

* The top's sign-off run took the bench of ``b1f74f9`` in section 4; the run of section 6 took the bench
  of ``83f882a``.
