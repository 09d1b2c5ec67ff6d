.. ----------------------------------------------------------------------------
.. slice-01-first-placement.rst
.. First placement of the slice on the trial RTL
.. ----------------------------------------------------------------------------

=====================================
Slice run 01: first placement
=====================================

The first trial RTL (commit 4f609bd, ``INGRESS_DEPTH`` 16) was synthesized and
placed on the slice floorplan of 70.5 x 196.3 um with scan flip-flops swapped in,
clock gates, 5% derate, 10% on the SRAM views and 35 ps setup uncertainty. Timing
was read at SS (0.63 V, 100 C) with ideal clocks and placement parasitics.

The placed summary read as follows::

    setup wns                        -469.9 ps
    setup tns                      -60925.5 ps
    window-update loop slack         -469.9 ps (4 context banks, 4475 registers)
    placed cells                      30050
    utilization                        57.1 %

All 328 failing endpoints were in ``u_window_update`` (72) and
``u_release_sequencer`` (256). The worst path started at a context bank's read
port (240 ps with derate), went through the four-way bank select in
``context_store`` (107 ps) and about 38 levels of the window update, and ended at
the bucket field of the write-back register at 1,517 ps against 1,047 ps
required. The base bits missed by 390 to 467 ps. The sequencer endpoints were the
record FIFO entries, which took the release masks straight from the same scan.

The diagnosis was that the loop carried the whole release scan: rotations by the
base residue on the late SRAM data, a subtract before the distance classes, two
parallel prefixes, a count of released offsets and an add. Only the new base,
bitmap and timer fields are needed in the loop. The fix, made in the RTL and
recorded in slice run 02, moved the record masks out of the loop and rebuilt the
base computation around the first gap and the last first fragment below it.

The slice placed at 30,050 cells against the plan's estimate of 25,000. The
fragment map of the second review (case 1) alone is 4,096 flip-flops with their
read multiplexer, which the estimate did not contain.
