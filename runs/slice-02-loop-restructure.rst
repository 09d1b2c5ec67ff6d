.. ----------------------------------------------------------------------------
.. slice-02-loop-restructure.rst
.. Window-update loop restructured for one cycle
.. ----------------------------------------------------------------------------

======================================
Slice run 02: window-update loop
======================================

Slice run 01 missed by 470 ps, all of it in the window-update loop and in the
record FIFO that took the release masks from the same logic. The loop cannot be
pipelined, because a packet must see the state that the previous packet of its
window wrote one cycle earlier, so it was closed by restructuring the RTL. Every
version below matched the slice port traces of the first trial RTL over four
seeds of 20,000 cycles (``make trace-match``) and passed the unit benches.

The changes, in the order in which they were placed, were these.

* The arming decision no longer reduces the new bitmap. When the old bitmap is
  empty, the window holds something after the event exactly when the arrival is
  held, so the bucket and the wheel write no longer wait for the scan.
* The new base comes from the first gap above the arrival and the nearest first
  fragment below it whose run reaches the gap, found by small parallel prefixes
  over offsets that are known early, instead of a full run scan followed by a
  count and an add.
* The distance classes compare the base with bounds precomputed from the
  sequence number (for example base against seq - 17 and seq - 1 for the window),
  for each bypass source, instead of a subtract followed by a decode.
* The release masks of the record (beat starts, incomplete, run) are expanded in
  the release sequencer from a registered copy of the scan inputs, in the cycle
  in which the sequencer takes the record, so the beat still issues in the same
  cycle.
* The context bank select is a single AND-OR after a registered one-hot bank
  select.

The placed results at SS with ideal clocks are listed below. Each line is one
placement of the slice through ``flow/rob_slice/config.mk``.

=========  ==========  ===========  ==============  ============
Version    WNS (ps)    TNS (ps)     Loop (ps)       Cells
=========  ==========  ===========  ==============  ============
Run 01     -469.9      -60,925.5    -469.9          30,050
v2         -236.8      -35,532.0    -186.6          32,987
v3         -4.0        -4.0         +5.2            30,936
v5         +2.5        0.0          +25.6           30,034
v8         +1.1        0.0          +42.7           30,238
Final      +5.6        0.0          +62.1           32,091
=========  ==========  ===========  ==============  ============

The final line is the flow's own run on the RTL of commit de86d1c before the
clock gates moved to synthesis. The loop now keeps the 60 ps that the plan sets
aside for the slide ECO's second compare. Setup repair after global placement,
added to the flow, closed the rest of the endpoints without SLVT cells (0.0% of
cells). A placement region around the loop was tried and rejected: on the same
RTL it gave -237 ps against -143 ps without it, because it pulled the loop away
from the context banks' pins.
