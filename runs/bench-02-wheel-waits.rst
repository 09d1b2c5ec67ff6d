.. ----------------------------------------------------------------------------
.. bench-02-wheel-waits.rst
.. Bench runs for withdrawn expiries and re-armed windows
.. ----------------------------------------------------------------------------

=======================================================
Bench run 02: withdrawn expiries and re-armed windows
=======================================================

The timer wheel mend (``1ca42ed``) corrected two faults that no bench run
caught. The expiry select restarted its wait count only when it took an
expiry, so an expiry that the wheel withdrew because its window had emptied
left its wait to the next one. That expiry could then go ahead of a waiting
packet after far fewer than 64 cycles of its own (interface specification,
sections 3.5 and 3.6). The wheel also matched a clear of an entry against an
arm of the same window without comparing the bucket. A window that emptied and
armed again for another bucket soon after therefore kept its old entry, which
cost its row an update cycle although no clear had been dropped (interface
specification, section 3.4). Three runs were added for these cases and were run
on the RTL before the mend (``a001ec3``) and after it.

1. Runs
=======

The new runs are listed below. Each starts in the first bucket after a core
reset with ``rel_ready`` high.

=============================  ===============================================
Run                            Check
=============================  ===============================================
expiry_wait                    TICK_PERIOD 199 and TIMEOUT 1. Slice 0 takes a
                               stream in sequence at one packet per cycle for
                               the whole run. In each of four trials two
                               windows of slice 4 and one of slice 0 hold a
                               packet behind a gap, armed in one bucket. The
                               gap packet of slice 0 is offered 10, 14, 18 and
                               22 cycles after the timeout beats of slice 4
                               leave. The window must leave in one beat in
                               sequence, with no timeout beat.
expiry_wait ``+windows=2``     The same with two windows of slice 0 in one
                               bank. The gap packet of the second, whose expiry
                               is offered when the first is withdrawn, is
                               offered 49 to 61 cycles after the timeout beats.
rearm_clear                    TICK_PERIOD 2047 and TIMEOUT 1. In one bucket
                               INGRESS_DEPTH - 5 windows and four more hold a
                               packet behind a gap. In the next bucket each of
                               the four is filled and holds again, 30 cycles
                               later (form A, slice 5), in the next cycle
                               (form B, slice 6), or after one packet that arms
                               another window of its bank (form C, slice 7). A
                               stream into the slice runs from 600 cycles
                               before the first row comes due until 400 cycles
                               after its last timeout. ``in_tready`` must stay
                               high, and every timeout must meet the bench's
                               bound.
=============================  ===============================================

The slice's list now holds eleven runs. The slide revision's list is full, so
its timeouts run takes ``+wheel_cases``, which runs all three cases after the
run's own parts, each from a core reset. The top's lists were not changed.
``tb/run.sh`` runs the three, so ``make bench-depth`` runs them at both depths.

2. Results
==========

The results at both ends of the ingress depth range are listed below. The slide
timeouts rows are the slide revision's timeouts run with ``+wheel_cases``. Seeds
1 to 12 of the three base runs give the same verdicts.

=============================  =====  ==================================  ======
Run                            Depth  ``a001ec3``                         ``1ca42ed``
=============================  =====  ==================================  ======
expiry_wait                    8      fail, trial 1                       pass
expiry_wait                    20     fail, trial 1                       pass
expiry_wait ``+windows=2``     8      fail, trial 0                       pass
expiry_wait ``+windows=2``     20     fail, trial 0                       pass
rearm_clear                    8      fail, forms B and C refused 6       pass
                                      cycles each, form A passed
rearm_clear                    20     fail, form B timeout 35 cycles      pass
                                      late
slide timeouts                 8      fail in expiry_wait                 pass
slide timeouts                 20     fail in expiry_wait                 pass
=============================  =====  ==================================  ======

The first failure of expiry_wait at depth 8 was::

    core cycle 2498: beat differs from the model in window 32
      expected window 32 kind in_sequence count 2 run 0 first_seq 23023 handles 25b639 6ea331 000000 000000
      released window 32 kind timeout count 1 run 0 first_seq 23024 handles 6ea331 000000 000000 000000

The held packet left as timeout and its gap packet then left as late. The
failure of rearm_clear at depth 8 was::

    core cycle 14125: rearm_clear: in_tready low during the stream, offered cycles refused by form: form B 6 form C 6

At depth 20 the four kept entries of form B added 65 cycles each to the row,
and a timeout missed the bench's bound first::

    core cycle 12410: timeout late: window 822 armed at cycle 7280 released at 12410, bound 12375

With that bound widened, on a copy of the bench outside the project, forms B and
C each refused 6 cycles at depth 20 as well, and form A none.

A probe of the wait count on copies of the RTL gave the waits of the slice-0
expiries. After the mend the expiry of the single window had waited 33, 37,
41 and 45 cycles when its packet was decided, and that of the second of two
windows 37 or 38 cycles. Before it, the count of trial 0 stayed at 33, and in
trial 1 the expiry was taken 31 cycles after it was offered. With the gap
packet offered 10 cycles after the timeout beats in every trial, as first
planned, the overdue expiry came one cycle after the packet had emptied its
window and was ignored, and all four trials passed on ``a001ec3``. The offers
therefore move 4 cycles later in each trial.

``make bench-depth`` passed all twenty runs at depths 8 and 20 on ``1ca42ed``.
``signoff run signoff/rob_slice.toml --only lock,design,bench`` passed (14 of
14 bench items, 35 s). The new runs take 5,373, 5,487 and 14,911 core cycles
at depth 8 (0.3, 0.3 and 0.7 s), and rearm_clear 19,799 at depth 20. The
slide revision's timeouts run grew from 27,343 to 50,275 cycles (2.2 s).

3. Not checked
==============

The second window of the two-window trials is offered after the first only
because the wheel hands a row over in window order, which the interface
specification does not state. The top's lists do not carry these cases, and
the slide revision's sign-off list was run only as a direct run of the changed
timeouts run on patched copies. No mutant draw was run on this bench. The
slide bench patch still applies to the bench, with offsets.
