.. ----------------------------------------------------------------------------
.. release-02-clean-checkout.rst
.. make signoff from a clean checkout of ce01d13
.. ----------------------------------------------------------------------------

=======================================
Release run 02: clean checkout, ce01d13
=======================================

``make signoff THREADS=8`` was started on a fresh clone of commit ``ce01d13``
(the flow of top run t17) with an empty build folder. It runs the chain of
``scripts/signoff_all.sh`` as committed there: the base slice, its repair and
sign-off, the top, its routed repair and repeater stage, the top's sign-off,
then the slide revision, the project's own checks, the hand-off and the release
bars. At eight threads the chain takes longer than a working session, so this
record gives the steps that had finished when it was written; the chain goes
on from there by a second ``make signoff`` in the same build folder, whose
layout stages are kept by their keys.

1. Steps finished
=================

Times at eight threads, with other runs of the shared build beside them
(top t17's repeater stage, two top sign-off runs, flat timing, the hand-off
and a CI run on another clone).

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
==================  ================================================  ========

The slice's sign-off gave the figures of s10e:

::

    SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.000235 hold_slack_ns=0.004245 power_mw=70.052 wire_length_um=2.5192e+05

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

The slice's routed databases differ in bytes, while the netlists, the views
and the extracted SPEF built from them are the same. The SPEF of the repaired
slice, of the routed top t14, of its repair t15c and of t17 are the same
apart from their date line. The
top's global route database differs in bytes, while the routed top of t14
that follows it is the same.

3. Not yet run
==============

When this record was written the chain had made t17 and was in the top's
sign-off, which signs off the same layout as the shared build's sign-off of
t17. Still to finish from there: the top's sign-off
and targets, the slide revision's slice, its sign-off and loop check, the
slide revision's top and its sign-off, flat timing, the scan shift, the
four-state check and the levels check for each revision, the hand-off, the
report excerpts and the release bars. The chain of ``ce01d13`` runs a plain
sign-off and then a release run at each level; from ``762e714`` on, each
sign-off runs once with the release bars, which saves four sign-off runs.
The flow's inputs are the same in both commits, so the layout stages made
here stand for the later commit too.
