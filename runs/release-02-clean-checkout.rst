.. ----------------------------------------------------------------------------
.. release-02-clean-checkout.rst
.. make signoff from a clean checkout of ce01d13
.. ----------------------------------------------------------------------------

==========================================================
Release run 02: clean checkout, ce01d13 and d7675be
==========================================================

``make signoff THREADS=8`` was started on a fresh clone of commit ``ce01d13``
(the flow of top run t17) with an empty build folder (``build`` a link to a
new folder under ``/var/cache``). It runs the chain of
``scripts/signoff_all.sh``: the base slice, its repair and sign-off, the top,
its routed repair and repeater stage, the top's sign-off, then the slide
revision, the project's own checks, the hand-off and the report excerpts. At
eight threads the chain takes longer than a working session. The first call
ended in the top's sign-off, when its session ended; the clone was then moved
to commit ``d7675be``, whose flow inputs are those of ``ce01d13``, and a second
``make signoff THREADS=8`` in the same build folder finished the chain. The
second call found every layout stage of the first by its key and rebuilt
none of them.

1. Steps
========

Times at eight threads. Beside the first call ran other runs of the shared
build (top t17's repeater stage, two top sign-off runs, flat timing, the
hand-off and a CI run on another clone); beside the second, the trials of
``runs/top-07-hold-causes.rst`` at four threads and one detailed route at
eight.

First call, at ``ce01d13``, each sign-off a plain run:

==================  ================================================  ========
Step                Result                                            Time (s)
==================  ================================================  ========
slice_layout        pass                                              4,964
slice_eco           pass                                              315
slice_signoff       ``SIGNOFF PASS rob_slice``, 29 checks             605
slice_targets       pass                                              26
loop_slack          pass                                              37
top_layout          pass                                              5,760
top_eco             pass                                              3,555
top_ports           pass                                              3,146
top_signoff         stopped when the session ended                    n/a
==================  ================================================  ========

Second call, at ``d7675be``, each sign-off with the release bars
(``--release``):

==================  ================================================  ========
Step                Result                                            Time (s)
==================  ================================================  ========
slice_layout        pass, kept by its key                             1
slice_eco           pass, kept by its key                             1
slice_signoff       ``SIGNOFF PASS rob_slice``, 29 checks             507
slice_targets       pass                                              22
loop_slack          pass                                              32
top_layout          pass, kept by its key                             1
top_eco             pass, kept by its key                             1
top_ports           pass, kept by its key                             1
top_signoff         ``SIGNOFF PASS rob_top``, 30 checks               2,681
top_targets         pass                                              53
slide_slice         pass                                              2,798
slide_signoff       ``SIGNOFF PASS rob_slice_slide``, 30 checks       548
slide_loop          pass                                              29
slide_top           pass                                              26
slide_top_signoff   ``SIGNOFF PASS rob_top_slide``, 30 checks         2,735
flat_timing         ``FLAT PASS``                                     194
flat_selftest       pass                                              350
hold_pins_selftest  pass                                              2
flat_slide          ``FLAT PASS``                                     197
scan_shift          ``SCAN PASS``, 4 slice and 8 top chains           233
scan_slide          ``SCAN PASS``, 4 chains of the slide slice        41
scan_selftest       pass                                              123
xcheck              pass, with its self-test                          23
levels              pass: IR 0.46% + 1.59% = 2.05%, latency 17        0
levels_slide        pass: IR 0.46% + 1.59% = 2.05%, latency 17        0
handoff             pass, 27 files a revision, MANIFEST checked       1,490
excerpts            pass                                              1
==================  ================================================  ========

The second call ended::

    signoff: 27 passed, 0 failed, 12090 s

The sign-offs' figures, as each run printed them::

    SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.000235 hold_slack_ns=0.004245 power_mw=70.052 wire_length_um=2.5192e+05
    SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    setup_slack_ns=0.010466 hold_slack_ns=0.001585 power_mw=574.88 cell_area_um2=8838.1
    SIGNOFF PASS rob_slice_slide: 30 passed; not applicable: antenna, rebuilt, levels, faults
    setup_slack_ns=0.000703 hold_slack_ns=0.004492 power_mw=70.091 cell_area_um2=4752.7
    SIGNOFF PASS rob_top_slide: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    setup_slack_ns=0.010466 hold_slack_ns=0.001585 power_mw=575.18 cell_area_um2=8838.1

Flat timing read setup +1.1 ps at SS and hold +1.6 ps at FF in the base
revision, +0.7 ps and +1.6 ps in the slide revision, with every loaded driver
annotated and every register clocked.

2. What it reproduced
=====================

The files below were compared by SHA-256 with the shared build that made
s10e, t14 and t17.

==========================  =========  ==========================================
File                        Level      Same as the shared build
==========================  =========  ==========================================
``1_2_yosys.v``             slice      yes
``3_place.odb``             slice      yes
``4_cts.odb``               slice      yes
``6_final.v``               slice      yes (base and eco variants)
``rob_slice_*.lib``         slice      yes, all three corners (eco variant)
``1_2_yosys.v``             top        yes
``3_place.odb``             top        yes
``4_cts.odb``               top        yes
``6_final.odb``             top        yes (base variant, t14)
``6_final.v``               top        yes (base variant, t14)
``6_final.gds``             top        apart from the dates of the library and its
                                       191 cells (base variant, t14)
``6_final.odb``             top        yes (eco variant, t15c)
``6_final.v``, ``.def``     top        yes (eco variant, t15c)
``6_final.gds``             top        apart from the dates of the library and its
                                       191 cells (eco variant, t15c)
``6_final.odb``             top        yes (ports variant, t17)
``6_final.v``, ``.def``     top        yes (ports variant, t17)
``6_final.gds``             top        apart from the dates of the library and its
                                       190 cells (ports variant, t17)
==========================  =========  ==========================================

The slide revision's slice, from the second call, against the shared build
that made e01:

==========================  =========  ==========================================
File                        Variant    Same as the shared build
==========================  =========  ==========================================
``1_2_yosys.v``             slide      yes (the patched RTL's synthesis)
``6_final.v``, ``.def``     slide      yes (the ECO, variant slide_patch, and
                                       its threshold repair, variant slide)
``6_final.spef``            slide      apart from its date line (both variants)
``rob_slice_*.lib``         slide      yes, all three corners
``6_final.gds``             slide      apart from the dates of the library and
                                       its 176 cells
==========================  =========  ==========================================

Every figure of the four sign-off reports (``report.json``) equals the shared
build's, save the time taken by the RTL simulation. The report excerpts that
the chain wrote into ``runs/reports`` equal the committed ones. In the
hand-off of both revisions the LEF, Liberty and netlists are the same files,
the SPEF the same apart from their date lines, the GDS the same apart from
their date records, and each SDC holds the same lines, two derates on one
SRAM in another order; the ``SOURCES`` file names the other commit and the
hashes of the routed databases.

The slice's routed databases differ in bytes, while the netlists, the views
and the extracted SPEF built from them are the same. The SPEF of the repaired
slice, of the routed top t14, of its repair t15c and of t17 are the same
apart from their date line. The
top's global route database differs in bytes, while the routed top of t14
that follows it is the same.

3. Verdict
==========

One build folder, begun empty from a clean clone, holds both levels and both
revisions to GDS, the four sign-off runs with the release bars, each
``SIGNOFF PASS``, and every project check passed. It took two calls of
``make signoff`` at two commits with the same flow inputs, since the chain
is longer than a session (5.1 hours to the end of the top's repeater stage,
then 3.4 hours from there, the slice's sign-off run again); no layout stage was
built twice.
