.. ----------------------------------------------------------------------------
.. mutants-03-wheel-clears.rst
.. Mutants of the timer wheel's entry clears and their proofs
.. ----------------------------------------------------------------------------

=====================================================
Mutant run 03: the timer wheel's clears of entries
=====================================================

The timer wheel now clears the entry of a window whose context is written
unarmed (interface specification, section 3.4). Each bank keeps up to two
waiting clears and writes one in a cycle without an arm, a row clear or a row
read, so the bank's write select gained a third arm. The wheel proofs of
mutant run 02 no longer built, and the draws took new mutants in the clear
logic. The wheel changed three times while the survivors were traced
(``0977e29``, ``198bb63`` and ``dbe5866``, the last adding a flag for each
armed window), and the bench gained the pair and rearm runs of the slice's
list. Each draw ran with ``signoff run --only mutants`` on an export of the
named commit.

1. Draws
========

The draws of each commit are listed below. The bars are 26 of 30 over all
modules and 14 of 20 in control logic.

=====  ===========  ============  ==========  ==========  =======
Run    Level        Commit        All         Control     Verdict
=====  ===========  ============  ==========  ==========  =======
m12    slice        ``0977e29``   26 of 30    18 of 20    pass
m13    top          ``0977e29``   25 of 30    16 of 20    fail
m14    slide slice  ``0977e29``   27 of 30    18 of 20    pass
m15    slice        ``198bb63``   28 of 30    19 of 20    pass
m16    top          ``198bb63``   27 of 30    15 of 20    pass
m17    slide slice  ``198bb63``   26 of 30    18 of 20    pass
m18    slice        ``db65c00``   26 of 30    19 of 20    pass
m19    top          ``db65c00``   27 of 30    16 of 20    pass
m20    slide slice  ``db65c00``   26 of 30    18 of 20    pass
m21    slice        ``97486f7``   28 of 30    19 of 20    pass
=====  ===========  ============  ==========  ==========  =======

The top's draw at ``0977e29`` missed the bar by one::

    FAIL  mutants      1 of 2 items passed, 1105 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

Between ``db65c00`` and ``97486f7`` only the bench changed, and the new rearm
run joined the slice's list alone, so the top and the slide revision were not
drawn again.

2. Survivors of the last draws
==============================

The survivors of runs m19 to m21 are listed below. Line numbers are those of
``db65c00``.

=====  ==============================================  ===============================
Level  Mutant                                          Outcome
=====  ==============================================  ===============================
slice  ``sram_wheel.sv:19`` write enable of bank 1     equivalent, section 3.2
       stuck at 1
slice  ``window_update.sv:566`` ``opens_below`` terms  equivalent, mutant run 02,
                                                       section 3.3
slice  ``timer_wheel.sv:152`` ``~known`` stuck at 1    equivalent, section 3.3
       in bank 1
top    ``context_store.sv:32`` bank 3 read             equivalent, mutant run 02,
                                                       section 3.1
top    ``ingress_queue.sv:97`` ``credits_returned``    equivalent at the top's ports,
                                                       mutant run 02, section 3.4
top    ``sram_wheel.sv:19`` write clock of slice 1,    changes outputs, section 4
       bank 0, stuck at 0
top    ``timer_wheel.sv:152`` enqueue of slice 7,      caught in slice 0 by the rearm
       bank 1, stuck at 0                              run, section 3.1
top    ``timer_wheel.sv:135`` ``clear_due[1]`` stuck   row clears proved, the rest
       at 1 in slice 7                                 caught as above, section 3.1
top    ``timer_wheel.sv:150`` ``known`` stuck at 1     caught in slice 0 by the rearm
       in slice 4, bank 1                              run, section 3.1
top    ``timer_wheel.sv:167`` ``slot_bucket`` of       caught in slice 0 by the rearm
       slice 7, bank 0, never loaded                   run, section 3.1
slide  the three survivors of the slice                as in the slice
       (``window_update.sv`` line 584)
slide  ``timer_wheel.sv:166`` ``slot_window`` bit 9,   caught in the base slice by the
       ``timer_wheel.sv:161`` place valid compare,     rearm and pair_timeout runs,
       ``rob_slice.sv:258`` disarm stuck at 0          which the slide list lacks
=====  ==============================================  ===============================

The tick prescaler's lost reset (``tick_prescaler.sv:19``), a survivor of the
top's draws m13 and m16, was set aside by the check's rule in m19 and drawn
again.

3. Wheel proofs
===============

3.1 Row clears of bank 1
------------------------

``wheel_row_empty`` proves, as in mutant run 02, that the current row of
bank 1 is empty in the idle state and in the drain after its clear. The
harness drives the wheel's disarm inputs freely from the end of the wheel's
clear, but never in the cycle of an arm, since the slice writes one context
a cycle and an arm comes with the armed context write of its own decision.
The induction needed three more invariants of the row sequence: the arm
distance register has loaded, no arm names the row read in its cycle, and
``clear_due`` is zero outside the drain.

A row clear takes the bank's port ahead of the waiting clears. So
``clear_due[1]`` stuck at 1 adds a clear of the current row in every cycle
without an arm, which the proof shows writes zeros over zeros, and also keeps
every waiting clear of bank 1 from the port. That second change shows at the
ports. On a copy of ``97486f7`` with the mutant in every slice, the rearm run
fails::

    rearm accepted 1982 packets in 2000 cycles, 891.99 Mpps, below 897.39

The same run fails with bank 1's enqueue stuck at 0 and with bank 1's
``known`` stuck at 1 (1,982 packets), and with bank 0's ``slot_bucket`` never
loaded (1,988 packets). The pair_timeout run passes with all four.

3.2 Write enable of bank 1
--------------------------

At ``0977e29`` and ``198bb63`` a cycle without a write carried the mask of
the next waiting clear, and with both places empty that was place 1's last
clear. The write enable of bank 1 stuck at 1 then erased a later arm of that
window in that bucket. A proof that an arm's entry stays until its row is
read, unless its window is written unarmed first, passed on ``198bb63``, and
failed at step 70 with the mutant applied: window 64 arms in bucket 0 while
place 1 still holds its value from the start, and the next cycle without an
arm erases the entry.

``dbe5866`` empties the mask in a cycle without a write, so the stuck enable
writes nothing. ``wheel_bank1_write_held`` proves this by induction with a
second macro on bank 1's pins, its write enable held at 1, whose words and
read data always equal bank 1's. Its self-test restores the earlier mask and
fails on the empty-mask invariant in the first cycle after the wheel's clear.
The self-test leaves out the second macro, with which the bounded search was
past step 65 after 2,745 s without a result. The entry proof was dropped,
because no drawn mutant rests on it now. On ``db65c00`` its self-test found no
failure to step 93 and was stopped.

3.3 Waiting clears
------------------

``~known`` stuck at 1 in bank 1 would let a request take a second place for a
window that is already waiting. ``wheel_request_new`` proves by induction that
a waiting clear names a window that has not armed since its request, so a live
request, which needs its window armed, never finds itself waiting. The
``known`` term then never stops an enqueue, and the mutant changes nothing.
The self-test keeps a waiting clear when its window arms again and fails at
step 68.

4. Better tests
===============

Three groups of survivors change outputs. No test was written in this run.

* Write clock of slice 1, bank 0, stuck at 0 (top). No arm reaches the rows of
  local windows 0 to 63 of slice 1, so those windows never time out. A timeout
  in each slice and in both banks (local windows below and above 64) catches
  it.
* Lost waiting clears in slices 4 and 7 (four top survivors). The rearm run
  catches each of them in slice 0, as section 3.1 shows, but it is in the
  slice's list only. The rearm pattern on every slice, inside one of the top's
  twelve runs such as the sweep, would catch them.
* The slide revision's design file lists twelve runs without the pair and
  rearm runs, so three mutants that the base slice catches survive there.
* The tick prescaler's lost reset (top, set aside in m19). After a core reset
  the prescaler keeps its count, so a reset late in a bucket of the default
  TICK_PERIOD makes the first bucket short. A window held behind a gap at
  once after the credits return must not time out before the first bucket
  has lasted its 1,027 cycles (interface specification, section 3.4).

5. Proofs run
=============

``make mutant-proofs`` ran on an export of ``92c1e67``, whose RTL equals
``db65c00``, on one thread. All twelve verdicts are as expected, in 115
minutes on a shared machine (73 minutes in mutant run 02). The verdicts are
listed below.

=============================  =================  ==========  ========  ========
Proof                          Engine             Expected    Verdict   Time (s)
=============================  =================  ==========  ========  ========
``context_bank3_read``         abc pdr            pass        pass      6
``context_bank3_unread``       abc pdr            fail        fail      5
``wheel_row_empty``            induction, yices   pass        pass      7
``wheel_free_arm``             abc pdr            fail        fail      112
``wheel_bank1_uncleared``      abc bmc3           fail        fail      479
``wheel_bank1_write_held``     induction, yices   pass        pass      346
``wheel_bank1_idle_mask``      abc bmc3           fail        fail      236
``wheel_request_new``          induction, yices   pass        pass      3
``wheel_arm_kept_clear``       abc bmc3           fail        fail      92
``open_run_base``              abc pdr            pass        pass      3,493
``open_run_any_distance``      abc pdr            fail        fail      18
``open_run_slide``             abc pdr            pass        pass      2,119
=============================  =================  ==========  ========  ========

``wheel_free_arm`` now fails on the invariant that no arm names the current
bucket, before any row is reached.

6. Not checked
==============

The survivors of section 4 have no test yet, and the draws count them. The
top's draw m19 met the control bar with two mutants to spare. The top and
the slide revision were not drawn on ``97486f7``. The bench checks of section
3.1 ran on copies of the RTL outside the project, with each mutant in every
slice, and not through the mutants check.

7. Tests added after the draws
==============================

The check allows a design file twelve runs, and the lists of the top and of
the slide revision hold twelve, so the new checks were added to existing runs.
Both changed runs are shared by the base and slide benches, and the slide
bench patch still applies with ``make slide-source``, with offsets of 64 to
228 lines in its last three hunks. No mutant draw has been run on this bench.

7.1 Checks
----------

The new checks are listed below. The timeouts run is in the lists of the top,
the slice and the slide revision, and the latency run is in the top's and the
slide revision's lists.

=========  ===================================================================
Run        Check
=========  ===================================================================
timeouts   After the run's own parts, one span of 2,000 cycles of the rearm
           pattern in each slice in turn. Each span ends with a window held
           behind a gap in both wheel banks (local windows 63 and 127) under
           the stream. The accepted packets (1,994 or more), both timeouts
           (336 cycles) and the slice's EXPIRIES (two more) are checked as in
           the rearm run.
latency    The final core reset starts about 400 cycles before a bucket ends.
           One window in each slice is held behind a gap once the credits
           return, and TICK_PERIOD is set to 15 in the first bucket. No
           timeout may leave before the first bucket (1,027 cycles) and 8
           buckets of 16 cycles have ended, 1,155 cycles after the reset.
rearm      The same checks, now the shared task with slice 0 and four spans.
=========  ===================================================================

7.2 Mutant copies
-----------------

Each mutant was applied to a copy of the RTL outside the project, at the
draw's instance for the top and in every slice for the slide revision, and the
changed runs were run on it from a start of all ones, as the mutants check
starts its runs. Every changed run passes on the copy with no mutant on. The
failing lines are listed below.

====================================  ==========  ============================
Mutant                                Run         Failing line
====================================  ==========  ============================
write clock, slice 1, bank 0          timeouts    rearm in slice 1 accepted
                                                  1964 packets in 2000 cycles
enqueue, slice 7, bank 1              timeouts    ... slice 7 accepted 1982
``clear_due[1]``, slice 7             timeouts    ... slice 7 accepted 1982
``known``, slice 4, bank 1            timeouts    ... slice 4 accepted 1988
``slot_bucket``, slice 7, bank 0      timeouts    ... slice 7 accepted 1982
slide ``slot_window[9]``, bank 1      timeouts    ... slice 0 accepted 1982
slide place compare, bank 1           timeouts    ... slice 0 accepted 1982
slide disarm stuck at 0               timeouts    ... slice 0 accepted 1964
prescaler count not reset, from 0     latency     timed out 509 cycles after
                                                  it, before 1155
prescaler count not reset, from ones  latency     8 expected beats not
                                                  released within 4160 cycles
====================================  ==========  ============================

The full line of the first row is::

    rearm in slice 1 accepted 1964 packets in 2000 cycles, 883.89 Mpps, below 897.39

The place compare fails the same way when inverted for either place.

The write clock survived because the draws start from all ones. The stuck
bank keeps ones in every row, so each row hands every armed window of the bank
to the window update, which ignores all but those armed for that bucket.
Timeouts then come on time, and only the lost update cycles show, under a
one-slice stream. With the mutant in each of the sixteen banks in turn, the
timeouts run fails in the new spans for slices 1 to 6 and bank 0 of slice 7,
and in its earlier line-rate parts for slice 0 and bank 1 of slice 7. From a
start of zeros the bank stays empty, and the timeouts run failed before this
change::

    2 expected beats not released within 6080 cycles, first missing window 9 kind timeout

The drawn prescaler mutant is not the count's lost reset that section 4
describes. The draw names the tick register::

    rtl/tick_prescaler.sv:19: ... rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_tick.tick

The count is still reset, so the tick differs only in the first cycle of a
core reset, when it takes ``count == 0``. The slice feeders register the tick
under the same ``core_reset_n``, which the reset pipeline holds low for at
least two core cycles, so that pulse never reaches a wheel. On a copy with
this mutant all twelve runs of the top's list pass. This is an argument over
the cycles, not a tool proof. The latency check answers the count's lost
reset. From all ones that count starts at 65,535, the first bucket after the
final reset lasts about 63,000 cycles, and the timeouts are late instead.

7.3 Run times
-------------

The run times before and after are listed below, in core cycles and in
seconds (median of three runs of the Verilator build on a shared machine).

==================  ==============  ==============  =========  =========
Run                 Cycles before   Cycles after    s before   s after
==================  ==============  ==============  =========  =========
timeouts            5,621           27,215          0.32       1.94
latency             2,421           3,795           0.15       0.27
rearm               10,799          10,815          0.63       0.63
timeouts, slide     5,749           27,343          0.32       1.65
latency, slide      2,549           3,923           0.18       0.23
==================  ==============  ==============  =========  =========

``make bench-depth`` passed all seventeen runs at ``INGRESS_DEPTH`` 8 and 20
(timeouts 28,047 cycles at 20). ``signoff run --only lock,design,bench``
passed for the top (16 of 16 items, 68 s) and for the slice (11 of 11 items,
67 s). The slide list's twelve runs were run directly on a patched copy at
both depths. They pass at 8. At 20 the slide_counter run fails, with the bench
before this change as well, and was not looked into::

    slice 3 SLIDES reads 150 while counting, between 151 and 177, after 122

The pair runs were not added to the slide list. The rearm pattern in its
timeouts run catches the three survivors of that list.
