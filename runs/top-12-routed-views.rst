.. ----------------------------------------------------------------------------
.. top-12-routed-views.rst
.. The top built on the routed slice's views beside the slice's repair (t26),
.. and its routed repair on the repaired slice's views
.. ----------------------------------------------------------------------------

=====================================================================
Top run 12: the top on the routed slice's views (t26)
=====================================================================

This run follows top run 11 on the same machine, whose build folder kept
the routed slice of that run (``417e4fe``, equal to s12's final report) and
lost the rest. Every stage below ran in ``/work/main`` at eight threads,
with ``build`` a link to a folder under ``/var/cache``.

1. The change
=============

At ``417e4fe`` every stage of the top waited for the repaired slice's views,
so a build from an empty folder ran the slice's repair (about two and a half
hours on this machine, most of it the router's first three passes) before
the top's synthesis. ``0fe232b`` builds the top up to its routed database
(``make top-final``) on the views of the routed slice before its repair
(variant ``routed``, ``make slice-routed-abstract``: copies of the base
variant's ``6_final`` database, SDC and extraction, one corner a session),
beside the slice's repair; ``scripts/signoff_all.sh`` runs the two in lanes
of a phase of their own. From the routed repair (``make top-eco``) on, the
top reads the repaired slice's views (variant ``eco``), which sign-off reads.

The slice master in the top's database is read from the LEF at synthesis.
``write_abstract_lef -bloat_occupied_layers`` writes the bounding box of all
of the slice's shapes as the one cover of every occupied layer (top run 11:
``RECT 0.373 0.517 70.163 209.52`` on LVTN, LVTP, SLVTN, SLVTP and M1 to M6
of the routed slice). The repair moves no pin and routes its nets inside
that box, so the routed slice's LEF is the repaired slice's.
``make top-slice-lef-check`` compares the two files and runs ahead of the
top's routed repair, which stops if they differ. Run once against a copy
whose first cover read ``0.54 0.517 69.66 209.52`` (the globally routed
slice's), it failed and printed that line; in this run it passed::

    top-slice-lef-check: the top's slice LEF .../rob_slice/routed/rob_slice.lef equals .../rob_slice/eco/rob_slice.lef

The routed variant's LEF and slow view are byte-equal to those that top run
11 wrote from the same ``6_final`` with the same script.

Sign-off's macro check on t26's routed database (``signoff run
signoff/rob_top.toml -D top_variant=base --only macros``, the slice of
record's views as in every sign-off of the top) passed its seven items::

    PASS  macros       7 of 7 items passed, 244 s
    lef/rob_slice      0 differences from the LEF that the layout was made with

where ``be9da94``'s top had ten differences.

``bcef041`` widens two margins of the repeater stage (``make top-ports``):
threshold swaps toward 20 ps of setup where they went toward 10, and SLVT
drivers for pins within 10% of the slew limit where it was 5%, after
``be9da94``'s sign-off read -5.05 ps on ``scan_in[6]`` to
``u_slice6/scan_in[0]`` and 0.323 ns at ``g_feeder[7].u_feeder/place8159/A``.
No repeater stage with these margins had finished when this record was
written.

2. The slice's repair
=====================

``make slice-eco slice-eco-abstract FLOW_CORES=8`` on top run 11's routed
slice, beside the top's layout from its tenth minute. The repair's session
gave s12e's lines::

    [INFO FLW-0960] routed: setup -73.2 ps (18 endpoints under 0), hold 2.1 ps, 13 pins over the slew limit
    [INFO FLW-0961] 9 cells added, 2 resized, 15 swapped to another Vt, 2 moved, 26 nets to route
    [INFO FLW-0964] after the repair: setup -25.4 ps (10 endpoints under 0), hold 5.5 ps, 0 pins over the slew limit

and the threshold-swap session s12s's::

    [INFO FLW-0967] 45 cells swapped to SLVT, no cell moved, no net routed again
    [INFO FLW-0964] after the swaps: setup 12.8 ps (0 endpoints under 0), hold 5.5 ps, 0 pins over the slew limit

The router's passes read 1,824, 875, 836, 6, 3, 3 and 0 violations
(s12e: 1,714, 875, 836, 6, 3, 3, 0 and 0). The repaired slice's GDS and
views were written 2 h 30 min after the start (23:10 to 01:40 UTC).

The slide revision's ECO on the repaired slice (``make slice-slide
slice-slide-abstract FLOW_CORES=8``, 01:40 to 04:23 UTC, beside the top's
layout) added 236 cells (9 scan flops) and routed 341 nets; its router's
passes read 2,461, 691, 629, 15, 2, 2 and 0 violations. Extracted, the
patch read setup -59.4 ps at SS on 11 endpoints, and its threshold-swap
session::

    [INFO FLW-0967] 35 cells swapped to SLVT, no cell moved, no net routed again
    [INFO FLW-0964] after the swaps: setup 2.9 ps (0 endpoints under 0), hold 4.7 ps, 0 pins over the slew limit

The slide slice's LEF is byte-equal to the repaired slice's. Neither slice
of this build has been through sign-off.

3. t26 to its routed database
=============================

``make top-final FLOW_CORES=8`` at ``0fe232b``, on the routed slice's views.

Placement (``placed_summary.rpt``)::

    setup wns -182.0 ps, hold wns -71.7 ps (ideal clocks)
    placed cells 34,938, utilization 69.7%, cell area 7,188.7 um2

(t23, on s12's views: the same three figures.) Global routing had no
overflow (M6 at 19.7% and M4 at 19.2%, the most used), and its repair found
44 slew violations and inserted 88 buffers in 43 nets, left 1 setup
endpoint (RSZ-0062) and inserted 6 hold buffers (t25, on the globally
routed slice's views: 102 slew buffers and 202 hold buffers). Detailed
routing took 5,911 s beside the slice's repair and the slide revision's
ECO, and ended with no violation after seven passes (22,642, 3,262, 2,397,
59, 10, 4 and 0). The flow's final report of the routed, extracted top, on
the routed slice's views::

    setup wns -11.54 ps, tns -19.07 ps, 2 endpoints (SS)
    hold  wns -3.57 ps, 1 endpoint (FF)
    max slew violation count 7 (worst g_feeder[7].u_feeder/place6936/A 361.3 ps, limit 320)

The whole chain from the top's synthesis to its routed database took 2 h
57 min (23:10 to 02:07 UTC). On the repaired slice's views the routed
repair's first timing of the same layout read::

    [INFO FLW-0960] routed: setup -8.1 ps (2 endpoints under 0), hold -2.5 ps, 7 pins over the slew limit

Sign-off's slack and electrical checks on the same routed database, before
any of the top's repairs (``signoff run signoff/rob_top.toml -D
top_variant=base --only slack,electrical -j 4``, the slices timed through
the repaired slice's views)::

    fail setup/func/SS:        -8.47 ps, scan_in[6] to u_slice6/scan_in[0], 1 endpoint
    fail output_setup/func/SS: -7.13 ps, ingress_data[7] to scan_out[6], 1 endpoint
    fail hold/func/FF:         -2.5 ps, u_steer/pkt_valid[2] to g_feeder[2].u_feeder/send_valid_q, 1 endpoint
    fail setup/shift/SS:       -6.63 ns, scan_en to u_slice7/scan_en, 4,274 endpoints
    fail slew/func/SS:         7 pins, worst g_feeder[7].u_feeder/place6936/A 0.3613 ns

The scan enable's shift-mode setup is the repeater stage's to mend (its
tree of buffers, ``ECO_SCAN_ENABLE``); the functional misses are within a
few ps of the flow's own report. ``scan_in[6]`` to slice 6 is the path that
``be9da94``'s top missed after both repairs.

4. The routed repair (t26e)
===========================

``make top-eco FLOW_CORES=8`` started at 02:07 UTC on the repaired slice's
views, beside the slide revision's ECO (``make slice-slide
slice-slide-abstract``, from 01:40) and, from 03:41, a CI dry run under
``nice``. Its repair before routing::

    [INFO FLW-0968] 7 clock buffers put beside far leaf sinks
    [INFO FLW-0970] 35 buffers put beside slow block inputs
    [INFO RSZ-0038] Inserted 122 buffers in 121 nets.
    [INFO RSZ-0094] Found 23 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO FLW-0961] 239 cells added, 2 resized, 3 swapped to another Vt, 2 moved, 472 nets to route
    [INFO FLW-0969] every signal net is routed again

Its router's passes read 22,947, 3,243, 2,238, 76, 19 and 19 violations;
t26's own routing had gone 22,642, 3,262, 2,397, 59, 10, 4 and 0. In the
seventh pass, the first on stubborn tiles, its memory rose from about 16 GB
to 27.6 GB at 70% of the pass, while the slide's router held 17 GB, and the
kernel killed it at 03:48 UTC (exit 137). No database, DRC report or
timing of t26e was written, so the 19 violations were not read.

The chain then started the repeater stage, whose make restarted the routed
repair from its beginning; it was stopped by hand at 04:01, since it could
not end before this record was written. ``scripts/signoff_all.sh`` now runs
the slide's ECO in the second phase, after the slice's repair and beside
the top's routing, and no longer beside the top's routed repair.

A CI dry run of ``bcef041`` on a fresh clone, under ``nice`` beside the
runs above: 20 steps passed, none failed, in 1,907 s. The commits after it
change ``scripts/signoff_all.sh``, ``signoff/pending`` and documents.

5. What failed or went unchecked
================================

- t26e, the routed repair, did not finish (killed for memory), so neither
  it nor the repeater stage with ``bcef041``'s margins nor sign-off of
  either top has a figure from this run; the rows of ``signoff/pending``
  keep ``be9da94``'s figures.
- Whether the router's 19 violations of t26e clear in its stubborn-tile
  passes, and at what memory when it runs alone, is not known. The
  violations were not read.
- The top's placement and routing timed the slices through the routed
  slice's views, and its repairs from t26e on through the repaired slice's:
  on t26's layout the two differ by 3.4 ps of setup and 1.1 ps of hold at
  the worst endpoints (section 3).
