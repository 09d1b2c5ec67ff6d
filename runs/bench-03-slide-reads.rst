.. ----------------------------------------------------------------------------
.. bench-03-slide-reads.rst
.. SLIDES read while counting at INGRESS_DEPTH 20
.. ----------------------------------------------------------------------------

===================================================
Bench run 03: SLIDES read while counting
===================================================

The slide revision's ``slide_counter`` run failed at ``INGRESS_DEPTH`` 20 and
passed at 8. It has failed at depth 20 since the slide patches were added
(``7f59b4c``), with the same line as on ``5a84ad7``::

    core cycle 1003: slice 3 SLIDES reads 150 while counting, between 151 and 177, after 122

The fault was in the bench. SLIDES counts the slides that the window update
has decided (interface specification, sections 3.7 and 4.3), while the
reference model counts a slide when its packet is accepted at the ingress.
The run held each read to the model's count 40 cycles before it, which
assumes that every packet is decided within about 50 cycles of its ingress.
In this run the slice decides one slide every two cycles, because each slide
needs one release beat and one slot write and the release sequencer handles
one of either per cycle (interface specification, section 3.5). Packets
therefore wait between the ingress and the window update, and more of them at
depth 20.

1. Evidence
===========

The counts were taken by a probe inside the slice on copies of the patched
sources outside the project. They are given below for the read that failed,
which reached slice 3's registers in cycle 997 at depth 20 (its response
came in cycle 1003) and in cycle 1003 at depth 8, with seed 1.

=============================================  ===========  ===========
Count at the read                              Depth 8      Depth 20
=============================================  ===========  ===========
SLIDES returned                                150          150
Slides decided by the window update            151          151
Slides in the model                            161          173
Packets of slice 3 accepted and not decided    10           22
Of those, in the ingress queue                 4            16
Lower bound before the change                  138          151
Lower bound after the change                   139          139
=============================================  ===========  ===========

The 151st slide was decided in the cycle before the read, and the counter
takes a decision two cycles later, so the slice counted it correctly. At
depth 20 that slide was accepted in cycle 943 and decided in cycle 996, 53
cycles later. Over this part of the run slides were decided 19 to 29 cycles
after their ingress at depth 8 and 42 to 53 cycles at depth 20, at the same
rate at both depths.

In every cycle of the twelve runs of the slide list, at both depths, SLIDES
of every slice equalled the slides that its window update had decided up to
two cycles earlier, saturated at 255. The RTL therefore does not miscount.
The most packets of one slice that were accepted and not yet decided were 15
at depth 8 and 27 at depth 20.

2. Change
=========

A read now has to be at least the model's count when the read is sent, less
the packets of one slice that can be accepted and not yet decided. These are
the ingress register, three parser stages, the skid buffer's eight entries,
one for each ingress credit and the window update's event, ``INGRESS_DEPTH`` +
13 in all (specification, sections 2.1, 4.1 and 4.2). The upper bound, the
model's count at the response, and the rule that a read is never lower than
the one before are unchanged. ``eco/slide_bench.patch`` was regenerated
against the current ``tb/`` and ``model/`` in ``2c7022a`` and applies without
offsets.

3. Results
==========

The results of ``slide_counter`` over seeds 1 to 12 are listed below.

===========================  =============  =============
Bench                        Depth 8        Depth 20
===========================  =============  =============
``5a84ad7``                  12 pass        12 fail
``2c7022a``                  12 pass        12 pass
===========================  =============  =============

While packets were still being accepted, each read stayed 11 to 17 slides
above the new bound at both depths, and 21 to 33 as the slice drained. A slice that counts short by a single slide cannot be told
apart from one more packet in flight there, so it is caught by the exact
reads once the slice has drained. Copies of the slide RTL with a fault in the
counter of ``slice_regs.sv`` gave the results below, the same at both depths.

===============================================  ==============================================
Fault in the counter                             First failure of ``slide_counter``
===============================================  ==============================================
One increment lost at count 130                  Exact read after the counting, 249 for 250
One increment in four lost                       First exact read, 75 for 100
One increment in four lost from count 100        Read while counting, 138 below the bound 139
Count taken 32 cycles after the decision         Read while counting, 134 below the bound 139
===============================================  ==============================================

The slide list passed 12 of 12 runs at depths 8 and 20 on ``2c7022a``.
``signoff run signoff/rob_slice_slide.toml --only lock,design,bench`` on the
sources of ``make slide-source`` at ``2c7022a`` gave the lines below::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 34 s
    figures: bench_mpps=900.1 bench_workload_start_ns=577 bench_workload_end_ns=5021 bench_cycles=18853 bench_latency_max=17

4. Not checked
==============

No mutant draw or coverage was run on the changed bench, and the top's slide
sign-off was not run. ``expect_slides`` still waits 40 cycles after the last
packet is sent before its exact reads. At both depths its reads of slice 3
found no packet of that slice in flight, because the slices are read in
turn, but the wait itself is not derived from the packets in flight.
