.. ----------------------------------------------------------------------------
.. release-01-clean-checkout.rst
.. make signoff from a clean checkout of b3c4426
.. ----------------------------------------------------------------------------

=======================================
Release run 01: clean checkout, b3c4426
=======================================

``make signoff THREADS=8`` was started on a fresh clone of commit ``b3c4426``
with an empty build folder. Its chain at that commit built the base slice, its
repair, the slice's sign-off, and then the top. It was stopped by hand in the
top's detailed route, 2 h 9 min after its start, because the machine's memory
could not hold that route beside the top's routed repair (run t15) and the
slide ECO, which a later commit adds to the chain. Nothing later than the top's
global route was built from that checkout.

1. What it reproduced
=====================

Every stage that ran gave the same result as the build that made slice run
s10e and top run t14. The files below were compared by SHA-256.

==========================  =========  ======================================
File                        Level      Same as s10e and t14
==========================  =========  ======================================
``1_2_yosys.v``             slice      yes
``3_place.odb``             slice      yes
``4_cts.odb``               slice      yes
``6_final.v``               slice      yes (base and eco variants)
``rob_slice_slow.lib``      slice      yes (eco variant)
``1_2_yosys.v``             top        yes
``3_place.odb``             top        yes
``4_cts.odb``               top        yes
==========================  =========  ======================================

The routed slice's database differs in bytes (``5_route.odb``, ``6_final.odb``)
while its netlist and its extracted views are the same. The slice's sign-off
in this build gave the same verdict and figures as s10e.

::

    SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.000235 hold_slack_ns=0.004245 power_mw=70.052 wire_length_um=2.5192e+05

Steps and times, at eight threads, with other runs beside them:

==================  ================================  ========
Step                Result                            Time (s)
==================  ================================  ========
slice_layout        pass                              6,074
slice_eco           pass                              288
slice_signoff       pass                              824
slice_targets       pass                              22
loop_slack          pass                              28
top_layout          stopped in the detailed route     n/a
==================  ================================  ========

2. What was not run
===================

The top's layout, its sign-off, flat timing, scan shift and the levels check
were not run from this checkout. The top's figures of record come from the
shared build, whose stages this run reproduced up to the clock tree.
