.. ----------------------------------------------------------------------------
.. release-03-clean-checkout.rst
.. make signoff in lanes from a clean checkout: release 1.0.1
.. ----------------------------------------------------------------------------

==============================================================
Release run 03: release 1.0.1 from a clean checkout, in lanes
==============================================================

Two calls of ``make signoff THREADS=8`` on one fresh clone, whose ``build``
is a link to a new folder under ``/var/cache``:

* the first, at ``2b35a1f`` with an empty build folder on a machine whose
  earlier build folders were gone, built every layout stage of release 1.0
  again and was stopped at the start of the third phase, when its session
  ended;
* the second, at ``a727778``, the commit of release 1.0.1, kept every layout
  stage by its key and ran the rest: ``SIGNOFF PASS`` with the release bars at
  ``rob_slice``, ``rob_top``, ``rob_slice_slide`` and ``rob_top_slide``, and
  every project check (31 steps, none failed).

``2b35a1f`` is the first commit to run the chain in lanes
(``scripts/signoff_all.sh``). Its flow inputs are those of release 1.0
(``d7675be``), and the commits between it and ``a727778`` change none of them:
they add the slice's timeouts and sweep runs to its sign-off, the mutant
proofs, the SLVT count and the layout manifest as steps, and the slide
revision's kept placement to its ``frozen`` check.

1. Lanes
========

The chain runs in four phases. Within a phase the lanes run side by side;
each lane runs its steps one after another.

=====  ==============================  ===================================================
Phase  Lane                            Steps
=====  ==============================  ===================================================
1      (one lane)                      slice_layout, slice_eco
2      top_layout                      top_layout, top_eco, top_ports
2      slice_lane                      slice_signoff, slice_targets, loop_slack,
                                       slide_slice, slide_signoff, slide_loop, scan_slide,
                                       mutant_proofs (from ``48a69bc``)
3      top_base                        top_signoff, top_targets
3      top_slide                       slide_top, slide_top_signoff
4      handoff_base, handoff_slide     the hand-off of each revision, 4 threads each
4      flat_checks, other_checks       flat timing of both revisions and its self-tests;
                                       scan shift, four-state reset, levels, SLVT
                                       share and layout manifest (from ``d703544``
                                       and ``14fa555``)
=====  ==============================  ===================================================

Every layout stage runs at eight threads. The sign-off runs of the slice lane
and of the slide revision's top take the seven remaining cores. While the
slide ECO routes beside the top's layout the machine carries sixteen threads
on fifteen cores.

2. First call: the layout
=========================

Times at eight threads, from the chain's log. Beside the call ran, in the
second phase, mutant runs of the bench at four threads and one CI run on
another clone.

==================  ================================================  ========
Step                Result                                            Time (s)
==================  ================================================  ========
slice_layout        pass                                              5,110
slice_eco           pass                                              263
slice_signoff       ``SIGNOFF PASS rob_slice``, 29 checks             691
slice_targets       pass                                              19
loop_slack          pass                                              29
slide_slice         pass                                              4,112
slide_signoff       ``SIGNOFF PASS rob_slice_slide``, 30 checks       1,110
slide_loop          pass                                              42
scan_slide          pass                                              53
top_layout          pass                                              7,632
top_eco             pass                                              4,569
top_ports           pass                                              4,289
==================  ================================================  ========

The slice's two sign-off runs printed release 1.0's figures::

    SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.000235 hold_slack_ns=0.004245 power_mw=70.052 wire_length_um=2.5192e+05
    SIGNOFF PASS rob_slice_slide: 30 passed; not applicable: antenna, rebuilt, levels, faults
    setup_slack_ns=0.000703 hold_slack_ns=0.004492 power_mw=70.091 cell_area_um2=4752.7

The slide ECO's own log gives 224 cells added and 0 moved. The routed
netlists hold release 1.0's cell counts: the slice of record (variant eco)
30,807 cells, 433 of them SLVT (1.41%), the routed top (t14) 50,593 and its
repair (t15c) 52,445.

The repeater stage routed clean (0 violations). The routed netlists hold
release 1.0's cell counts: the top of record (t17) 52,587 cells, and the
engine 299,043. ``scripts/vt_share.py`` on them::

    Revision   Level        Cells       RVT       LVT    SLVT SLVT share
    base       slice       30,807         0    30,374     433      1.41%
    base       top         52,587         0    52,306     281      0.53%
    base       engine     299,043         0   295,298   3,745      1.25%
    slide      slice       31,031         0    30,545     486      1.57%
    slide      top         52,587         0    52,306     281      0.53%
    slide      engine     300,835         0   296,666   4,169      1.39%
    VT SHARE PASS

The frozen check of the slide revision with ``placement`` kept passed on
this build (``signoff run --only frozen``, 0 changes, 224 cells added, 35
resized). The mutant proofs ran beside the call, outside it, and gave their
eight verdicts as expected.

3. Second call: sign-off, checks and hand-off
==============================================

Started at ``a727778`` on the same build. Times at eight threads, from the
chain's log; nothing else ran on the machine beside it, save two pictures
drawn at four threads during the second phase (section 4).

==================  ================================================  ========
Step                Result                                            Time (s)
==================  ================================================  ========
slice_layout        pass, kept by its key                             1
slice_eco           pass, kept by its key                             1
top_layout          pass, kept by its key                             1
top_eco             pass, kept by its key                             1
top_ports           pass, kept by its key                             1
slice_signoff       ``SIGNOFF PASS rob_slice``, 29 checks             961
slice_targets       pass                                              23
loop_slack          pass: 69.8 ps, margin 60 ps met                   41
slide_slice         pass, kept by its key                             1
slide_signoff       ``SIGNOFF PASS rob_slice_slide``, 30 checks       902
slide_loop          pass: 30.9 ps                                     35
scan_slide          ``SCAN PASS``, 4 chains of the slide slice        48
mutant_proofs       pass, eight verdicts as expected                  2,533
top_signoff         ``SIGNOFF PASS rob_top``, 30 checks               3,093
top_targets         pass                                              40
slide_top           pass                                              1
slide_top_signoff   ``SIGNOFF PASS rob_top_slide``, 30 checks         3,450
flat_timing         ``FLAT PASS``                                     172
flat_slide          ``FLAT PASS``                                     175
flat_selftest       pass                                              320
hold_pins_selftest  pass                                              1
scan_shift          ``SCAN PASS``, 4 slice and 8 top chains           212
scan_selftest       pass                                              112
xcheck              pass, with its self-test                          30
levels              pass: IR 0.46% + 1.59% = 2.05%, latency 17        0
levels_slide        pass: IR 0.46% + 1.59% = 2.05%, latency 17        0
vt_share            ``VT SHARE PASS``, the table of section 2         2
manifest            pass, 34 files                                    43
handoff_base        pass, 27 files, sums in ``MANIFEST``              737
handoff_slide       pass, 27 files, sums in ``MANIFEST``              739
excerpts            pass                                              0
==================  ================================================  ========

The call ended::

    signoff: 31 passed, 0 failed, 8736 s

The four sign-off runs printed::

    SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.000235 hold_slack_ns=0.004245 power_mw=70.052 wire_length_um=2.5192e+05
    SIGNOFF PASS rob_slice_slide: 30 passed; not applicable: antenna, rebuilt, levels, faults
    setup_slack_ns=0.000703 hold_slack_ns=0.004492 power_mw=70.091 cell_area_um2=4752.7
    SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    setup_slack_ns=0.010466 hold_slack_ns=0.001585 power_mw=574.88 cell_area_um2=8838.1
    SIGNOFF PASS rob_top_slide: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    setup_slack_ns=0.010466 hold_slack_ns=0.001585 power_mw=575.18 cell_area_um2=8838.1

The slice's sign-off now runs the timeouts and sweep runs beside the
workload, and its bench figures (``bench_mpps`` 900.1, ``bench_cycles``
18,725) are those of the workload run, as before. Flat timing read setup
+1.1 ps at SS and hold +1.6 ps at FF in the base revision, +0.7 ps and
+1.6 ps in the slide revision, with every register clocked.

4. Compared with release 1.0
============================

No layout stage changed, and these are the places where this build was
compared with what release 1.0 left in the repository. Release 1.0's build
folders were gone with their machine, so its netlists, DEF, SPEF, GDS and
views could not be compared byte for byte.

===============================  ===========================================
Compared                         Outcome
===============================  ===========================================
``runs/signoff.csv`` against     every figure the file holds for the four
each sign-off's ``report.json``  levels (16 for ``rob_slice``, 17 for each
                                 other) equal at the file's six significant
                                 digits; ``--release`` compares the main ones
                                 within their bounds too
``runs/reports`` excerpts        rewritten by the chain's excerpts step from
(4 levels, 14 files each)        the four sign-off folders: no file differs
                                 from release 1.0's (``git status`` clean)
``doc/images/top_routed.png``    the repeater stage's own picture of the
(drawn from t17, ``67fb3ff``)    routed top, ``routed.png``, has the same
                                 SHA-256
Routed netlists, cell counts     slice (eco) 30,807, top t14 50,593, t15c
                                 52,445, t17 52,587, engine 299,043, as
                                 release 1.0's records give them
Figures of the project's checks  flat timing, loop slack, scan chain lengths,
                                 IR drop and latency equal to release run
                                 02's record
===============================  ===========================================

``runs/release-03-manifest.txt`` holds the hashes of this build's 34 layout
files of record (``make layout-manifest``, dates left out of SPEF and GDS);
a later build compares with it by ``make layout-manifest
MANIFEST_COMPARE=runs/release-03-manifest.txt``, which gave ``MANIFEST PASS:
34 of 34 files equal`` on this build. The hand-offs' ``SOURCES`` name
``a727778`` and the hashes of their inputs.

Two of the specification's pictures, ``doc/images/slice_routed.png`` and
``doc/images/top_placed.png``, were drawn again from this build's routed
slice and placed top and differ from the committed files; they show the runs
s08 and t12, as their captions say, not the layout of record, so they say
nothing of it.

5. Time
=======

The first call ended its second phase, and with it every layout stage,
21,863 s (6.1 hours) in; the second call took 8,736 s (2.4 hours), of which
the third and fourth phases took 4,190 s. The top's layout lane of the first
call took 16,490 s against 12,461 s for the same three steps in release run
02: it ran beside the slide ECO's detailed route at eight threads and the
slice's sign-off runs at seven, and, outside the call, beside mutant runs of
the bench at four threads, the mutant proofs and two CI runs on another
clone. The slice lane, with the mutant proofs at the second call's 2,533 s,
takes about 14,000 s, well inside the top's lane.

One call from an empty build is therefore about 21,863 + 4,190 = 26,053 s
(7.2 hours) at eight threads on this machine, against 8.5 hours in two calls
for release run 02, with the oversubscription of the first call in it. It
was not measured as one call: that is longer than a working session, which
also has to record it. The slide ECO beside the top's repair rather than its
layout was not tried.
