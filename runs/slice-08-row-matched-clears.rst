.. ----------------------------------------------------------------------------
.. slice-08-row-matched-clears.rst
.. Slice layout of the RTL with row-matched clears
.. ----------------------------------------------------------------------------

===============================================================
Slice run 08: layout of the RTL with row-matched wheel clears
===============================================================

``1ca42ed`` changes the timer wheel and the expiry select again (design
review, implementation findings 5 and 6), so the slice is laid out once more
from an empty build, and the top on its views. The slice's flow inputs are
those of run 07 except the RTL: the stages were built by ``make slice-gds
slice-abstract FLOW_CORES=8`` at ``1ca42ed`` in a fresh clone, and the top's
by ``make top-final FLOW_CORES=8`` beside the slice's repair.

1. Placed and routed slice (s12)
================================

The floorplan and scan stages passed, and the placed slice read (``make
slice-place``, ``3_report.log``)::

    setup wns                           3.6 ps
    hold wns (ideal clock)              2.2 ps
    window-update loop slack           15.9 ps (4 context banks, 4532 registers)
    placed cells                      30571
    utilization                        58.2 %

The loop's estimate at placement is 20.8 ps below run 07's s11c (36.7 ps),
on a path from ``newest[124]`` back to ``newest[92]`` inside the window
update, which neither mend touches. Global routing had no overflow (M3 at
69.1%), and its repair, with the margins of slice run 06, left the clock
at +29.3 ps and inserted 332 hold buffers.

Detailed routing took 6,409 s on 8 threads (1 h 47 min, 16.0 GB at its
peak) and ended with no violation after seven passes (12,983, 2,584,
2,023, 127, 11, 6 and 0 violations). The flow's final report of the routed,
extracted slice::

    setup wns -73.2 ps, tns -794.3 ps, 18 endpoints (SS)
    hold  wns  -0.4 ps, 1 endpoint (FF), u_release_sequencer/rls_data[88]
    max slew violation count 13 (row_frags[10] D pins, up to 326.5 ps against 320)

The worst path is implementation finding 2's: from the ingress queue's
count through the head's window (``head_data[1]``) to the fragment map's
128-row select and ``u_window_update/stored_frags[25]``. Two of its nets
carry 65 and 69 loads with 209 and 250 ps of slew at their far loads and
69 and 81 ps of wire delay; run 07's s11d missed by 25.9 ps on the same
path. The slew misses are the D pins of ``row_frags[10]`` in 13 rows, one
net broadcast to the 128 rows of the map. The routed slice, as
``flow/scripts/report_routed.tcl`` draws it, is
``doc/images/slice_routed_s12.png``.

2. Routed repair (s12e)
=======================

The flow's repair of record until now, threshold swaps with clock buffers
for far leaf sinks (``SLICE_ECO_MOVES=vt``), put 3 clock buffers beside far
sinks, swapped 49 cells to SLVT and routed the 6 nets of the buffers. Its
router stopped five minutes into its first pass::

    [ERROR DRT-1231] Pin u_release_sequencer/entry\[285\]$_DFFE_PP_/SI does not have access point

That net (``u_release_sequencer/_0196_``) was not touched by the repair.
Swaps change no net, so they could not have mended the 13 slew misses in
any case. The repair of s12 is therefore the full repair
(``SLICE_ECO_MOVES`` empty), with the same clock buffers and the DRT-1231
net routed again::

    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 4 nets.
    [INFO RSZ-0094] Found 27 endpoints with setup violations.
    [INFO RSZ-0051] Resized 18 instances: 2 up, 0 up match, 0 down, 16 VT
    [INFO RSZ-0032] Inserted 3 hold buffers.
    [INFO FLW-0961] 9 cells added, 2 resized, 15 swapped to another Vt, 2 moved, 25 nets to route

Its setup repair ended at +11.2 ps with the routed parasitics of untouched
nets and estimates for the 25 new or changed ones, with the loop's 60 ps
held back. The router visited the whole slice again (1,708 and 875
violations in its first two passes, about 20 minutes each beside the top's
routing) and stopped in the third pass at DRT-1231 on the scan input of
``u_release_sequencer/g_late[3].late_data[24]``, net
``u_release_sequencer/_0672_``, which the repair had not touched either.
Both failing pins are SI pins of release-sequencer flip-flops.
``SLICE_ECO_NETS`` in ``flow/flow.mk`` now names both nets. That run, s12e
(the same repair, 26 nets), routed with no violation after eight passes
(1,714, 875, 836, 6, 3, 3, 0 and 0 violations) in about 70 minutes, beside
the top's repair for its first half, and wrote the repaired slice's GDS and
views. Extracted::

    [INFO FLW-0964] after the repair: setup -25.4 ps (10 endpoints under 0), hold 5.5 ps, 0 pins over the slew limit

The slew misses are mended, and the setup gap from the repair's estimate
(+11.2 ps) to the extraction is 36.6 ps; its paths were not read, and
s12e's sign-off has not been run.

3. Top on s12's views (t23)
===========================

``make top-final FLOW_CORES=8`` built the top on s12's views beside the
slice's repair: placement (setup -182.0 ps and hold -71.7 ps with ideal
clocks, 34,938 placed cells), the planned clock tree, global routing with
no overflow and detailed routing in 3,176 s (53 min, 16.1 GB) with no
violation after six passes (13,729, 2,124, 1,678, 32, 4 and 0). The flow's
final report of the routed, extracted top::

    setup wns -18.6 ps, 1 endpoint (SS)
    hold  wns -23.0 ps, tns -67.7 ps, 16 endpoints (FF)
    max slew violation count 1

The routed repair (``make top-eco``'s first stage, every signal net routed
again) added 315 cells (7 clock buffers beside far leaf sinks, 37 buffers
beside slow slice inputs, and the hold and slew repair), resized 1 and
swapped 5, and its router ended with no violation after six passes
(13,983, 2,240, 1,584, 34, 18 and 0), in about an hour beside the slice's
repair. Extracted::

    [INFO FLW-0964] after the repair: setup -2.6 ps (3 endpoints under 0), hold 5.2 ps, 0 pins over the slew limit

Its GDS and the ports stage are still to run, and its three setup misses,
read on s12's views, were not looked at.

4. Still to run
===============

Setup of the repaired slice (s12e, -25.4 ps extracted); the slide
patch made again from the repaired slice's netlist and carried to it; the
top's repair on the repaired slice's layout, its ports stage with
``flow/rob_top/flat_hold_pins.txt`` made again from flat timing of the new
top; sign-off with the release bars at all four levels; flat timing of both
revisions; the loop slack on the routed slice (``make loop-slack``), whose
placement estimate fell to 15.9 ps.
