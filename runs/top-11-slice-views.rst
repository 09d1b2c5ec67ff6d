.. ----------------------------------------------------------------------------
.. top-11-slice-views.rst
.. The slice views that the top is built on, and the sign-off misses of the
.. top built at be9da94
.. ----------------------------------------------------------------------------

=====================================================================
Top run 11: the slice's LEF in the top's database, and be9da94's top
=====================================================================

``make signoff`` at ``be9da94`` from a clean checkout passed both slices and
failed both tops, ``rob_top`` and ``rob_top_slide``, on checks that
``signoff/pending`` did not list:

========================================  ==========================================================
Check and item                            Figure of that run (both revisions unless said)
========================================  ==========================================================
``macros:lef/rob_slice``                  10 differences from the LEF that the layout was made
                                          with: the obstructions on LVTN, LVTP, SLVTN, SLVTP, M1
                                          and 5 more
``slack:setup/func/SS``                   -5.05 ps (slide: -5.51 ps), ``scan_in[6]`` to
                                          ``u_slice6/scan_in[0]``, 1 of 29,500 endpoints
``slack:hold/func/FF``, ``shift/FF``      -0.91 ps on 8 endpoints, 3.90 ps in all, worst
                                          ``g_feeder[5].u_feeder/reg_wdata[21]`` to
                                          ``u_slice5/reg_wdata[21]``; slide: -1.93 ps on 21,
                                          19.17 ps in all, worst ``g_feeder[7].u_feeder/pkt_data[2]``
                                          to ``u_slice7/pkt_data[2]``
``electrical:slew/func/SS``, ``shift``    0.323 ns at ``g_feeder[7].u_feeder/place8159/A``
                                          (at most 0.32)
``record``                                cell area 8,070.6 um2 (recorded 8,838.1), exceptions 1
                                          (2), timed endpoints 73,766 (59,354)
========================================  ==========================================================

Port skew and shift-mode setup were not among the failures.

1. The slice's LEF
==================

The top's database takes the slice's master from the LEF that its synthesis
reads (``ADDITIONAL_LEFS`` of ``flow/rob_top/config.mk``), and sign-off
compares that master with the LEF of its configuration, the repaired slice's
(variant ``eco``). From ``981b92b`` the top read the views of the globally
routed slice (``SLICE_ABSTRACT_STAGE=5_1_grt``). The abstract writer
(``write_abstract_lef -bloat_occupied_layers``, ``flow/scripts/abstract.tcl``)
covers each occupied layer with one rectangle over the extent of its shapes,
and that extent grows with fill and detailed routes. The slow-corner session
of ``flow/scripts/abstract.tcl`` was run on this run's globally routed
(``5_1_grt``) and routed (``6_final``) base slice, and the two LEFs differ in
exactly ten lines, the cover of each of the ten layers::

    5_1_grt:  RECT  0.54  0.517 69.66  209.52   (LVTN, LVTP, SLVTN, SLVTP, M1 to M6)
    6_final:  RECT  0.373 0.517 70.163 209.52

So the top of ``be9da94`` was routed against obstructions that stop 0.17 um
short of the routed slice's west cover and 0.50 um short of its east cover.
The repaired slice's LEF was not written in this run (its repair was still
running when this record was written), so its own cover is not shown here.

Every stage of the top now reads the repaired slice's LEF and Liberty
(``TOP_SLICE_VIEWS=eco`` in ``flow/flow.mk``), the files of sign-off's
``[macro] rob_slice``, and the top's synthesis key follows their content.
The top's hold and setup repairs then time the slices through sign-off's
views, where those of ``be9da94`` read the global route's views up to the
repeater stage. The base variant's views are left to CI's synthesis of the
top on the placed slice (``SLICE_ABSTRACT_STAGE=3_place``,
``TOP_SLICE_VIEWS=base``). The CI dry run of ``417e4fe``, the commit of
the change, on a fresh clone: 20 steps passed, none failed, in 1,444 s.

2. The misses that stand
========================

The slack, slew and record failures of both tops are rows of
``signoff/pending``, with the figures above. A top built on the repaired
slice's views has not been through sign-off. The recorded figures of both
tops in ``runs/signoff.csv`` are release 1.0.1's, and the top of the RTL of
record is recorded when it is signed off.

3. The rebuild
==============

The machine's build folder was empty again, so the slice was built anew at
``417e4fe`` (whose slice inputs are s12's) by ``make slice-gds
FLOW_CORES=8``, alone on the machine but for the CI dry run in its first
25 minutes. Its placed report equalled s12's (setup 3.6 ps, hold 2.2 ps, loop
slack 15.9 ps, 30,571 placed cells, 58.2% utilization). Detailed routing took
12,987 s on this machine (s12: 6,409 s on an earlier one), with the passes
of s12 (17,027, 2,904, 2,277, 136, 11, 6, 6 and 0 violations), and the final
report equalled s12's: setup -73.21 ps, tns -794.25 ps, 13 slew misses.

The slice's repair, the slide revision's slice and the top on the repaired
slice's views were still running when this record was written; none of them
has a figure here.
