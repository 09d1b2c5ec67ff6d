.. ----------------------------------------------------------------------------
.. mutants-04-row-matched-clears.rst
.. Wheel proofs on the row-matched clears
.. ----------------------------------------------------------------------------

=================================================
Mutant run 04: wheel proofs on row-matched clears
=================================================

Since ``1ca42ed`` the timer wheel matches a clear against an arm, or against a
waiting clear, by window and bucket (interface specification, section 3.4). An
arm of a window for another row therefore leaves the clear of the old row to
be written. On ``2799d8b``, whose RTL equals ``1ca42ed``, ``make
mutant-proofs`` gave one verdict that was not as expected::

    wheel_request_new        UNKNOWN expected PASS

Induction failed on the property of mutant run 03, section 3.3, that a waiting
clear names a window that has not armed since its request. That property is
now false in reachable states, and not only in the induction step. A window
arms for row 16 and is then written unarmed. In the cycle in which its clear
reaches the wheel, the window arms again for row 32. The clear of row 16 is
then queued, as section 3.4 requires, while the window is armed. The property
was restated for window and row, and the proof was run again. No RTL was
changed.

1. Restated proof
=================

The harness keeps, for each window, the bucket of its last arm and a flag that
the window has armed since the reset. An armed context write stores the
bucket that it sends to the wheel, and every other context write keeps the
bucket it read. The harness therefore assumes that the disarm of a window
that has armed since the reset names the bucket of its last arm. For a window
that has not armed, the bucket is left free. Arms stay free as before, with
any window in any cycle without a disarm, including a window that is already
armed.

``wheel_request_new`` proves the properties below by induction (two steps),
together with three invariants of the request stage that tie the wheel's
request register to the harness's copy.

====  =====================================================================
No.   Property
====  =====================================================================
1     A waiting clear never names the row of its window's current arm
2     A bank never holds one clear (window and row) in both places
3     A live request never finds its own window and row waiting (``known``
      is 0)
4     A clear asked for by an armed window, with no arm of its window and
      row in that cycle, waits in the next cycle if a place was free
5     A waiting clear stays until the bank writes it or its window arms
      again for its row
====  =====================================================================

Property 3 follows from 1 and from the assumption above. Since ``known``
only gates the enqueue of a live request, ``~known`` stuck at 1 in bank 1
changes nothing, so that survivor of mutant run 03 stays equivalent on the
mended wheel. As a direct check, that mutant was applied to a copy of the RTL
outside the project, and ``wheel_request_new`` passed on it (249 s).

Properties 4 and 5 state the new rule, so that a check fails when the bucket
term is dropped from ``request_live``, ``known`` or ``cancel``. Each of those
mutants restores one window-only match of the earlier wheel.

2. Self-tests
=============

Each self-test runs the same harness on a copy of ``timer_wheel.sv`` that
differs in one line, with abc bmc3 to 120 cycles. The self-tests and their
failures are listed below. Line numbers are those of ``1ca42ed`` and of the
harness at ``58f1496``.

============================  =================================  ========  ====
Self-test                     Mutant                             Fails on  Step
============================  =================================  ========  ====
``wheel_arm_kept_clear``      line 146, ``cancel`` never set     1         68
``wheel_live_window_only``    line 102, bucket term of           4         67
                              ``request_live`` at 1
``wheel_known_window_only``   line 156, bucket term of place 0   3         68
                              in ``known`` at 1
``wheel_cancel_window_only``  line 148, bucket term of           5         68
                              ``cancel`` at 1
============================  =================================  ========  ====

The traces show the intended cases. In ``wheel_arm_kept_clear`` window 30 arms
for row 8, is written unarmed, its clear waits in place 0, and the window arms
for row 8 again without cancelling it. In ``wheel_live_window_only`` window 40
asks for the clear of row 2 in the cycle that it arms for row 36, and no place
takes it. In ``wheel_cancel_window_only`` window 48 arms for row 0 while the
clear of its row 34 waits, and the clear leaves unwritten.

``wheel_known_window_only`` fails on property 3, which reads the mutated
term itself. Window 30 asks for the clear of row 32 while its clear of row 16
waits in place 0, with place 1 free. On a copy of the harness without
property 3, the same mutant failed on property 4 at step 69 (553 s), when the
clear of row 32 was not queued.

The earlier wheel itself (``timer_wheel.sv`` of ``a001ec3``) fails property 4
at step 67 under the same harness. These two runs were made outside
``prove.sh``.

3. Engine
=========

The wheel's expiry pick adds across 128 bits (``~live_pending + 1``), and the
installed Yices can pass a false property on a sum that wide. The three wheel
proofs by induction now run on smtbmc z3. Each of them passes on z3, and the
write-held proof is faster there (11 s against 346 s on Yices in mutant run
03).

4. Results
==========

``prove.sh`` at ``58f1496`` was run for every proof except the three of the
window update, in two processes. The verdicts are listed below.

============================  ==================  ========  ========  ========
Proof                         Engine              Expected  Verdict   Time (s)
============================  ==================  ========  ========  ========
``context_bank3_read``        abc pdr             pass      pass      4
``context_bank3_unread``      abc pdr             fail      fail      4
``wheel_row_empty``           induction, z3       pass      pass      11
``wheel_free_arm``            abc pdr             fail      fail      108
``wheel_bank1_uncleared``     abc bmc3            fail      fail      423
``wheel_bank1_write_held``    induction, z3       pass      pass      11
``wheel_bank1_idle_mask``     abc bmc3            fail      fail      290
``wheel_request_new``         induction, z3       pass      pass      266
``wheel_arm_kept_clear``      abc bmc3            fail      fail      142
``wheel_live_window_only``    abc bmc3            fail      fail      118
``wheel_known_window_only``   abc bmc3            fail      fail      97
``wheel_cancel_window_only``  abc bmc3            fail      fail      151
============================  ==================  ========  ========  ========

The earlier self-tests fail where they did in mutant run 03.
``wheel_free_arm`` fails on the invariant that no arm names the current bucket
(step 64), ``wheel_bank1_uncleared`` on a row left uncleared by the wheel's
clear (step 68), and ``wheel_bank1_idle_mask`` on the empty mask of a cycle
without a write (step 64).

Every mutant pattern of the wheel matches exactly one line of ``1ca42ed``.
``mutate`` stops ``prove.sh`` with ``PROOF ERROR`` when a pattern matches no
line or several lines. Both cases were tried once on ``timer_wheel.sv`` and
stopped.

5. Not checked
==============

The three window update proofs were not run again. ``window_update.sv`` has
not changed since mutant run 03 ran them on ``92c1e67``. The assumption on the
disarm's bucket rests on the window update's context writes and on its bypass,
and is not proved here. Property 4 holds only when a place is free, since a
clear that finds both places taken is dropped by design, and no property
covers the macro's contents for that case. The expiry select's restart on a
withdrawn expiry (``event_select.sv``) has no proof. No mutant draw was run on
``1ca42ed`` in this run.
