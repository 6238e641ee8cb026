=======================================
Whole sign-off of the slice (route5)
=======================================

The slice's layout of run ``route5`` is signed off: the whole run at commit ``5bb247f`` ended in
``SIGNOFF PASS`` (section 4). The first whole run, at commit ``e2e8eb6``, is kept below for its diagnosis.

1. Run
======

The slice's layout of run ``route5`` (137.646 x 170.37 um, RTL and flow of commit ``a85a176``) was judged
by the whole sign-off command at commit ``e2e8eb6``, whose constraints give the scan outputs a quarter
period in shift and tap and whose configuration lists the slice's unread inputs:
``signoff run signoff/dmu_slice.toml -j 8 --record``. It took 28 minutes on 8 cores. Its figures are
in ``runs/signoff.csv``.

2. Result
=========

Every check that applies passed but the mutants. The report's last lines read:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1454 s
   FAIL  mutants      1 of 2 items passed, 1626 s
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   PASS  exceptions   3 of 3 items passed, 1676 s
   PASS  clocks       20 of 20 items passed, 1678 s
   PASS  constrained  33 of 33 items passed, 1678 s
   PASS  sdc          38 of 38 items passed, 1679 s
   SIGNOFF FAIL dmu_slice (not signed off): 26 passed; failed: mutants; not applicable: frozen,
   antenna, rebuilt, levels, goals, faults, record

Setup slack was +67.4 ps and hold slack +12.7 ps over all modes and corners, power 49.4 mW on the
workload's peak window, and the IR drop within the slice's 0.4% share. Placement, grid, macros,
routing, DRC, LVS, equivalence with the synthesized netlist and the RTL, crossings, coverage and gate
simulation from random and all-ones starts passed as well.

3. Diagnosis
============

The slice's own draw of 20 control mutants left seven survivors. Two sit behind guards of the top
(the pack job queue's full flag, which the top's queue count never lets fill, and the crossbar receive
valid's reset); the others need directed cases that the bench does not yet have: a fill tile that runs
past 16 rows without its last flag, a core reset with fill rows queued and a drain claim settling, a
drain release while another buffer's drain is pending, and a pack row that waits for its bank. The top's
draw of the same bench passes (28 of 30, 17 of 20). The survivors stand in the pending list until the
bench has those cases; the design and the draw stay as they are.

4. Whole run with the new bench cases
=====================================

Two directed cases were added to the bench (commits ``6661bd7`` and ``c6147ac``): fill tiles whose rows
run past 16 without a last flag, and the shortest core reset in the middle of a full transpose. The
whole run on the same layout, ``signoff run signoff/dmu_slice.toml -j 4 --record``, at commit ``5bb247f``,
took 55 minutes on 4 cores beside other runs and ended as follows.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2983 s
   PASS  drc          3 of 3 items passed, 2985 s
   PASS  mutants      2 of 2 items passed, 3288 s
   SIGNOFF PASS dmu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults,
   record

The slice's draw caught 27 of 30 mutants and 15 of 20 in control logic. The recorded figures equal those
of the first whole run, so ``runs/signoff.csv`` is unchanged. The survivors and why each escapes are listed
in the "DMU Verification Plan".

5. Whole run at the top's sign-off
==================================

The top's whole run on ``m8e`` failed its levels check, because the slice's report was older than the
RTL's last change (a top module, at commit ``3a0b741``). The slice's whole run was repeated on the same
layout at commit ``785998e``, ``signoff run signoff/dmu_slice.toml -j 8 --record``, and took 28 minutes.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1343 s
   SIGNOFF PASS dmu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults,
   record
   figures: power_mw=49.151 setup_slack_ns=0.067381 hold_slack_ns=0.01274

The bench's peak window moved with the top's bench changes (1,589 to 1,716 ns, was 1,519 to 1,646 ns), so
the slice's power and drop read 49.15 mW and 0.336% (VSS), against 49.38 mW and 0.35% before; the
recorded figures in ``runs/signoff.csv`` changed with them.
