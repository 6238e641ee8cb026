=============================================
Top clock tree by script (ck1, ck2)
=============================================

1. Cause
========

Run ``m9`` built the top's tree with the builder's own settings and one buffer type. Across both levels
it read 527.1 to 665.4 ps at SS (skew 138.3 ps) and 352.6 to 459.8 ps at FF (skew 107.3 ps), against
590 ps and 100 ps. The latest sinks were the stream's lane FIFO entries behind their clock gates, and the
fill queue's entries, also behind gates, were the NoC inputs' hold misses at sign-off, because the port
budgets count from the mean arrival and those registers were clocked well after it.

2. Change
=========

The tree is now built by ``flow/dmu/clock_tree.tcl`` before the builder and levelled by
``flow/dmu/clock_balance.tcl`` after it (commit ``4cc21ab``). The trunk runs up the centre channel to the
mid channel, and branches run to the eight slice clock pins. Each top register and gate joins the
cluster of its nearest slice pin, clusters are cut into bins of 50 um with at most 200 registers, and each
bin root is fed along the channels from its slice's branch. Gates are copied for each further bin of
their registers (572 copies of 276 gates). The builder makes only the trees below the bin roots, and
BUFx2 pads then bring every bin, slice pin and the ring mux's core input to the latest branch.

Both runs start from run ``m9``'s netlist and placement, rebuilt in a separate build folder (placement
WNS +42.4 ps, first global route overflow 10,169 track-gcells, as ``m9``).

3. Tries
========

The first flow run of ``ck1`` read branches from 361.7 to 1,128.8 ps. The flow bars ``ICG*`` cells
(``DONT_USE_CELLS``), and with them barred the builder made no tree behind a gate: one fill queue gate
drove its registers alone, 447.8 ps from its clock pin to its output. ``cts_pre.tcl`` now frees the gate
cells for the tree and ``cts.tcl`` bars them again before repair. Feeding every bin from its slice's tap
gave a latest branch of 600 ps; letting each bin take the buffer of its slice's branch that reaches it
through the fewest buffers, with the first feed buffer at the branch and the rest evenly spaced, gave
570 ps, and a buffer spacing of 80 um rather than 60 gave 558 ps (``ck1``). In ``ck1`` the ring mux's
core input, fed from a slice tap, was the latest branch, 28 ps after the next. In ``ck2`` the mux stands
at the centre of the ring registers and its input is fed like a bin, and the latest branch fell to
534.9 ps.

4. Tree
=======

The table below compares the tree of ``m9`` (routed, extracted) with those of ``ck1`` and ``ck2`` after
the tree (placement parasitics), from ``make clock-report-levels``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - m9 (routed)
     - ck1 (tree)
     - ck2 (tree)
   * - Insertion at SS, min to max
     - 527.1 to 665.4 ps
     - 505.6 to 563.1 ps
     - 478.7 to 529.9 ps
   * - Skew at SS
     - 138.3 ps
     - 57.5 ps
     - 51.2 ps
   * - Derated insertion and skew at SS
     - 698.7 ps, 198.0 ps (no credit)
     - 591.3 ps, 94.9 ps
     - 556.4 ps, 85.6 ps
   * - Insertion at FF, min to max
     - 352.6 to 459.8 ps
     - 314.9 to 357.5 ps
     - 297.6 to 341.3 ps
   * - Skew at FF, func and shift
     - 107.3 ps
     - 37.7 ps, 42.6 ps
     - 39.4 ps, 43.7 ps
   * - Setup and hold after the tree (flow)
     - +10.0 ps, +15.5 ps
     - +29.4 ps, +19.8 ps
     - +24.9 ps, +19.3 ps
   * - Hold buffers after the tree
     - 16,479
     - 15,313
     - 14,449

``ck2``'s report lines at SS:

.. code-block:: text

   func slow    sinks  133114  insertion min  478.7  max  529.9  mean  503.7 ps  skew  51.2 ps  (limits 590, 100)  pass
                derated 5%   insertion max  556.4 ps  skew  85.6 ps  pass

The ports' paths of ``ck2`` after the tree, in ``func`` with the mode's SDC and propagated clocks, read
hold +17.9 ps at FF on ``noc_in_data`` (``m9`` at sign-off: -13.3 ps) and +18.1 ps on ``pck_data``, and
setup +42.7 ps at SS on ``noc_in_data`` and +34.9 ps on ``unp_ready``.

5. Routing of ck2
=================

``make route-top TOP_RUN=ck2 THREADS=4`` stopped in its global route (GRT-0232). The first global
route of the routing stage overflowed by 12,407 track-gcells (``m9``: 18,731), and design repair added
20,617 buffers (``m9``: 21,219). Setup repair then began at -830.1 ps on 2,730 ends (``m9``: -691.3 ps
on 3,637) and ended at -87.4 ps on 256 ends, with 4,788 buffers and 7,964 hold buffers inserted; the
global route after it rerouted every net and found 29,560 track-gcells of overflow, with 1,273 nets
across 1,058 tracks in the south channel beside the centre channel (x 310.6 to 344.3 um, y 0 to
10.3 um), the same place where run ``m10`` stopped.

.. code-block:: text

       0 |  0 |     0 |    0 | 0 |  0 | +0.0% | -830.063 | -347367.7 | 2730 | u_noc/u_drain_3/g_entry\[1\].u_gate/u_icg/ENA
   final | 2054 | 32529 | 4788 | 0 | 99 | +0.2% |  -87.423 |   -9772.3 |  256 | u_slice_7/fill_data[43]
   Total         10469830       3909104           37.34%            10 / 10 / 29560

The ends left are the enables of gate copies far from their enable logic and the top's paths into the
slices' pins across the die. A global route of ``ck2``'s tree database with its parasitics read the worst
path at -220.8 ps, from ``u_noc/g_fill_out[1].data_n[56]`` to ``u_slice_3/fill_data[56]``: 940 ps of
slew buffers across the die, launched at 623 ps and captured at the slice's pin, 360 ps, plus the
period. In ``m9`` the slices' pins were clocked about 140 ps later against the top's registers, which
gave these paths that much, and the balanced tree takes it back. A try that copied gates only per
cluster (``ck3``) brought the latest branch to 631.0 ps at the tree, over the cap, and was stopped.

6. Not done
===========

``ck2`` was not routed, so sign-off's clocks and slack checks, flat timing and the report across levels
on a routed top were not run with the new tree. The stream's and the NoC's port registers were not given
regions at their pins. The top's paths into the slices need repair before the routing stage, or
placement that knows the balanced clock, before a routed run can carry this tree.
