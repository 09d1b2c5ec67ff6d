.. ----------------------------------------------------------------------------
.. release-03-clean-checkout.rst
.. make signoff in lanes from a clean checkout of 2b35a1f
.. ----------------------------------------------------------------------------

==========================================================
Release run 03: clean checkout in lanes, 2b35a1f
==========================================================

``make signoff THREADS=8`` was started on a fresh clone of commit ``2b35a1f``
with an empty build folder (``build`` a link to a new folder under
``/var/cache``) on a machine whose earlier build folders were gone, so every
layout stage of release 1.0 was built again. The commit is the first to run
the chain in lanes (``scripts/signoff_all.sh``); its flow inputs are those of
release 1.0 (``d7675be``), and the later commits of release 1.0.1 change
none of them.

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
                                       slide_slice, slide_signoff, slide_loop, scan_slide
3      top_base                        top_signoff, top_targets
3      top_slide                       slide_top, slide_top_signoff
4      handoff_base, handoff_slide     the hand-off of each revision, 4 threads each
4      flat_checks, other_checks       flat timing of both revisions and its self-tests;
                                       scan shift, four-state reset, levels
=====  ==============================  ===================================================

Every layout stage runs at eight threads. The sign-off runs of the slice lane
and of the slide revision's top take the seven remaining cores. While the
slide ECO routes beside the top's layout the machine carries sixteen threads
on fifteen cores.

2. Steps
========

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

3. Lanes and time
=================

The top's layout lane took 16,490 s against 12,461 s for the same three
steps in release run 02. The top's layout ran beside the slide ECO's detailed
route at eight threads, the slice's sign-off runs at seven and the bench's
mutant runs, so the machine was oversubscribed for about an hour of it, and
its repair and repeater stage ran beside the mutant proofs and two CI runs on
another clone. The slice lane ended 11,429 s into the call, while the top's
lane had 10,400 s to go. The slide ECO at eight threads beside the top's
layout slowed the critical path. Whether it costs less beside the top's
repair is not measured.

4. Not run
==========

The second phase, and with it every layout stage, ended 21,863 s (6.1 hours)
into the call. Release run 02's first call had reached the end of the same
stage in 5.1 hours, running the steps one after another, with the slice's
and the slide revision's sign-off runs and the slide ECO still to come; here
they were done beside the top. The call was stopped at the start of the third
phase, when its session ended. The top's two sign-off runs, the fourth phase,
the layout manifest and the hand-off did not run, so the wall time of a whole
call is not measured. Release 1.0's build folders were gone with their machine, so no
file of this build was compared with them byte for byte. The comparison rests
on the figures of the two slice sign-offs, the cell counts above and, once
the top's sign-off runs, on ``runs/signoff.csv`` and the committed report
excerpts. From this build on, ``make layout-manifest`` records the hashes.
The second call, at the release's commit, keeps every layout stage by its key.
