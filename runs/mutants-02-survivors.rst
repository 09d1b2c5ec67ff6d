.. ----------------------------------------------------------------------------
.. mutants-02-survivors.rst
.. Survivors of the release sign-offs traced and answered
.. ----------------------------------------------------------------------------

==========================================================
Mutant run 02: the survivors of the release sign-offs
==========================================================

The mutants checks of release run 02 met both bars at every level but left
mutants alive: six in the slice, three in the top, and the slice's and top's
copies of them in the slide revision. One more survivor, in fragment-map row
84 of slice 4, had stood unexplained since the top's draw m05. Each was traced
on the draw of the current RTL (runs m08 to m11 below), repeated alone from
its ``mutants/runs`` command, or applied by hand to a copy of the RTL outside
the project. A survivor now either fails a run of the main bench or is proved
to change no output.

1. Why the bench missed them
============================

The slice's sign-off tests the slice where it stands in the top bench, with
the mutant in every copy of ``rob_slice``, but its design file listed the
workload run alone. Four of its six survivors are caught by runs that the top
already had:

* ``window_update.sv:677``, ``at_first_offset`` stuck at 0: every in-order
  packet into an empty window arms a timer. The expiries that follow are
  ignored but take window-update cycles, so a real expiry under a line-rate
  stream comes late. The workload never streams into one slice for long; the
  timeouts run does and checks the expiry bound of section 3.5 of the
  interface specification::

      timeout late: window 8 armed at cycle 1268 released at 1930, bound 1632

* ``event_select.sv:47``, ``!overdue`` inverted: the age of a waiting expiry
  never counts, so it waits behind a stream for as long as the stream lasts.
  Caught by the same check of the timeouts run.
* ``ingress_queue.sv:92``, ``credits_returned`` stuck at 1 out of reset:
  STATUS reads 1 before the wheel is cleared. The workload only waits for
  STATUS to read 1; the sweep run times it against the 64 clear writes::

      slice 0 STATUS set 14 core cycles after the core reset, before its credits

* ``sram_slot.sv:17``, address bit 3 stuck at 0 at slot bank 3: windows *w*
  and *w* + 4 of a slice share their residue-3 slots. Both must hold such a
  slot at once for a handle to be lost. The workload keeps about twelve
  windows of 1,024 busy, and the sweep's batches of 64 windows differ in
  local window bits 4 to 6 only, so the sweep met the pair by chance in its
  third round, in window 262.

The fragment-map survivor of m05 is ``window_update.sv:299``, bit 4 of the
hold path of row 84 stuck at 1 in slice 4 (``row_frags[4]``, the MF bit of
residue 2), found again as mutant 30 of the current top draw. A row read
from the map shows a unit at residue 2 as a first fragment and a last as a
middle. It shows only when a window's next decision comes two or more
decisions after its last write, so that its row comes from the map and not
from a write-back register. The bench of m05 (``a5db4cd``), run on a copy of
the RTL with this mutant in slice 4 alone, passes all twelve runs. The later
pass of units through every idle window sent each window's packets back to
back, so every read after the first came through the write-back registers,
and the first read sees nothing held. The fragments run has since let the
slices take turns packet by packet, and it catches the mutant::

    beat differs from the model in window 676
      expected window 676 kind in_sequence count 4 run 0 first_seq 33041 ...
      released window 676 kind in_sequence count 1 run 0 first_seq 33041 ...

The other five survivors change no output. Each is shown in section 3.

2. Changes
==========

The slice's design file now lists the timeouts run and the sweep run beside
the workload. The sweep ends with a new pass, ``slot_store_full``: every
window of every slice holds offsets 16 down to 2 above a base of residue 0,
the windows taking turns packet by packet, and then takes offset 1; a second
pass does the same above residue 1. Each pass holds fifteen of the sixteen
slots of every window at once, and between the two passes every pair of slots
that differ in one address bit is held together. The timers are set to 62
buckets of 1,024 cycles so that no window expires during a pass.
On a copy of the bench that runs this pass in place of the random sweep, the
slot-address mutant fails in the first window released::

    beat differs from the model in window 0
      expected ... handles 6cc4e0 8ee0e0 b0fce0 d318e0
      released ... handles 6cc4e0 8ee0e0 77ec00 d318e0

The pass adds about 41,000 cycles to the sweep (81,709 to 122,845). The
slide patch of the bench applies as before, with offsets.

The proofs are in ``tests/mutants`` and run with ``make mutant-proofs``
on one thread, outside CI and as a step of ``make signoff``. Each proof has a self-test, a broken design or a
loosened harness that must fail. The last run gave the verdicts below, 73
minutes in all beside the sign-off runs.

=========================  =================  ==========  ========  ========
Proof                      Engine             Expected    Verdict   Time (s)
=========================  =================  ==========  ========  ========
``context_bank3_read``     abc pdr            pass        pass      3
``context_bank3_unread``   abc pdr            fail        fail      3
``wheel_row_empty``        induction, yices   pass        pass      3
``wheel_free_arm``         abc pdr            fail        fail      309
``wheel_bank1_uncleared``  abc bmc3           fail        fail      358
``open_run_base``          abc pdr            pass        pass      1,975
``open_run_any_distance``  abc pdr            fail        fail      12
``open_run_slide``         abc pdr            pass        pass      1,730
=========================  =================  ==========  ========  ========

A second run at commit ``48a69bc``, whose scripts read the SystemVerilog
with Yosys's built-in ``read_slang``, gave the same eight verdicts in 71
minutes.

3. Equivalent survivors
=======================

3.1 Context store, bank 3 read for bank 2
-----------------------------------------

``context_store.sv:32`` with ``read_window[0]`` stuck at 1 in bank 3's read
enable reads bank 3 also for the windows of bank 2. The read sets the
one-hot read select to bank 2 in the same edge, and bank 3's output is next
selected only after a read of bank 3, which reloads it. A miter of the store
and its mutant, with the macro models and every input free from a start of
zeros, is proved by ``abc pdr`` (``context_bank3_read``). Its self-test drops
the reads of bank 3 and fails.

3.2 Timer wheel, extra clears of the current row
------------------------------------------------

``sram_wheel.sv:19`` (write enable of bank 1 stuck at 1, slice draws of both
revisions) and ``timer_wheel.sv:63`` (``clear_due[1]`` stuck at 1 in bank 1's
clear select, top draws in slice 7) make the same change: bank 1 writes its
row of the current bucket with zeros in every cycle without an arm. The
``clear_due`` register follows the same sequence in both, since
``clear_due & ~clear_bank`` equals ``clear_due & arm_bank`` either way.

An arm names the wheel's bucket of its decision cycle plus the arm distance,
2 to 63 buckets, and reaches the wheel one cycle later, when the bucket has
moved by one at most. So no arm names the current bucket. The check
``wheel_row_empty`` proves, by induction from a start of zeros with the real
``slice_regs`` giving the distance, that bank 1's current row is empty in
the idle state and in the drain after its clear. There the extra writes put
zeros over zeros. In the capture cycle the mutant empties the row just read,
which the design empties itself before the drain ends, and no read or arm
reaches that row in between. The self-tests fail: with the arm's bucket left
free (``wheel_free_arm``), and with bank 1's drain clear removed
(``wheel_bank1_uncleared``, a counterexample at cycle 68).

3.3 Window update, open run below the arrival
---------------------------------------------

``window_update.sv:566`` (slide revision 584), every term
``lower_end[i] & first_rel[i]`` stuck at 1, makes ``open_lower`` true for any
base at distance 2 or more below the arrival. That changes ``lower_run`` only
when the arrival is a middle fragment with middles above it. Every use of
``lower_run`` is gated by an insert at the gap. An insert at the gap at
distance 2 or more means base+1 is held, and a number just above the base is
held only as the first fragment of an open run, followed by middles up to the
arrival (interface specification, section 3.3). The design then finds that
first fragment itself.

The check ``open_run_check`` proves this for the real window update and
context store: whenever a middle arrival at distance 2 or more fills the
gap with middles above it, ``open_lower`` is already true. The inputs are
free, the start unknown and then reset. Over all 128 windows ``abc pdr``
ran 45 minutes without a result, so two windows of one context bank stand
for all of them. Windows meet only in the pipeline's write-back compares and
in the bank, which two windows cover. The proof holds for both revisions.
Its self-test drops the distance bound and fails at distance 1.

3.4 STATUS pulse, top only
--------------------------

``ingress_queue.sv:97`` in slice 4, ``credits_returned`` stuck at 1 in the
branch that loads the credits, sets STATUS for one cycle, one cycle after the
wheel is cleared. ``core_rst_n`` is captured on ``axil_clk``, and the slice's
reset and its 64-cycle clear follow at a fixed number of core cycles, so the
pulse is set at a core edge that is also an ``axil_clk`` edge. A register
read leaves the ``axil_clk`` request register at an ``axil_clk`` edge, and
the bridge and the two port registers give it three core cycles, so
``slice_regs`` samples STATUS as set at the core edges between. No read at
the top's ports can see the pulse. On a copy of the RTL with the mutant in
every slice and the pulse and every STATUS sample printed, the registers,
resets, storm, latency and sweep runs set the pulse 624 times and sampled
STATUS 228 times, each on its own parity. This is an argument over the
cycles, not a tool proof. At the slice's own ports the pulse is visible, and
the slice's draw does not hold this mutant.

4. Outcome
==========

The survivors and their outcome are listed below.

========  ========  ===============================================  ============================
Level     Draw      Mutant                                           Outcome
========  ========  ===============================================  ============================
slice     all       ``sram_slot.sv:17`` bank 3 address bit 3         caught, sweep (new pass)
slice     all       ``sram_wheel.sv:19`` bank 1 write enable         equivalent, section 3.2
slice     all       ``window_update.sv:566`` ``opens_below`` terms   equivalent, section 3.3
slice     all       ``ingress_queue.sv:92`` ``credits_returned``     caught, sweep
slice     control   ``window_update.sv:677`` ``at_first_offset``     caught, timeouts
slice     control   ``event_select.sv:47`` ``!overdue``              caught, timeouts
top       all       ``context_store.sv:32`` bank 3 read select       equivalent, section 3.1
top       all       ``ingress_queue.sv:97`` ``credits_returned``     equivalent at the top's
                                                                     ports, section 3.4
top       control   ``timer_wheel.sv:63`` ``clear_due[1]``           equivalent, section 3.2
top       all       ``window_update.sv:299`` row 84 bit 4, m05       caught, fragments and sweep
========  ========  ===============================================  ============================

The slide revision's survivors are the same mutants, with the same outcome.

5. Final draws
==============

The four draws below ran on the committed bench (``signoff run --only
lock,design,bench,coverage,mutants``). Before is the same draw on the bench
before these changes, and for the slide top the release run's figure.

=============  ===============  ===============  ====================================
Level          Before           After            Survivors after
=============  ===============  ===============  ====================================
slice          26 of 30,        28 of 30,        ``sram_wheel.sv:19``,
               18 of 20         20 of 20         ``window_update.sv:566``
top            28 of 30,        28 of 30,        ``context_store.sv:32``,
               19 of 20         19 of 20         ``ingress_queue.sv:97``,
                                                 ``timer_wheel.sv:63``
slide slice    28 of 30,        28 of 30,        ``sram_wheel.sv:19``,
               20 of 20         20 of 20         ``window_update.sv:584``
slide top      28 of 30,        28 of 30,        ``context_store.sv:32``,
               19 of 20         19 of 20         ``ingress_queue.sv:97``,
                                                 ``timer_wheel.sv:63``
=============  ===============  ===============  ====================================

Mutants that the check proved equivalent itself, or set aside by its rule
(one in each top draw), were drawn again and are not counted. The
fragment-map mutant of m05 is in both top draws and is caught by the
fragments run. The slice's draw m08 reported::

    PASS  mutants      2 of 2 items passed, 209 s
    all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

The twelve runs of the top bench took about 9 s together in ``tb/run.sh``
(about 8 s before), the sweep 3.9 s of it. The slice's three runs take about
5 s, well inside the 40 s that the check allows.

6. Not checked
==============

The open-run proof covers two windows and stands for the rest by symmetry.
The STATUS pulse of section 3.4 rests on a cycle count and a simulation, not
on a proof. A miter of the whole wheel against its mutant ran 30 minutes
under ``abc pdr`` and 20 minutes under induction without a result, so
section 3.2 proves a property of the design and argues the rest. The
proofs run in ``make signoff``, in the slice's lane, and not in CI. The
sign-off check still counts the five equivalent mutants as survivors.
