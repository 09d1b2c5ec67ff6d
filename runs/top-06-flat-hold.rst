.. ----------------------------------------------------------------------------
.. top-06-flat-hold.rst
.. Delay buffers for hold across both levels (t17)
.. ----------------------------------------------------------------------------

=================================================
Top run 06: delay buffers for flat hold (t17)
=================================================

Run t16 passed sign-off, but flat timing across both levels (``make
flat-timing``) read hold under zero at FF on five feeder registers of slices
6 and 7, worst -1.02 ps, and the slide revision's top one register at
-0.27 ps. Run t17 is the repeater stage of t16 (``make top-ports``, variant
ports, on the routed t15c) run again with a longer list of delay buffers.

1. Cause
========

The top is signed off through the slices' Liberty views. For a path that
starts in a slice and ends in a top register, flat timing reads the slice's
clock-to-output over its own extracted clock tree and wire, where the view
gives one table arc. On the feeder registers of slices 6 and 7 the two
differed by up to about 3 ps, in the view's favour. Each view is written in a
session with its one corner loaded (``flow/scripts/abstract.tcl``), so the
fast view does not carry the slow corner's delays; the difference is the
view's, not a mixed corner.

In t16 the register that flat timing of t15c read under zero got its delay
buffer and passed, and its neighbours lost 1.2 to 1.7 ps when the stage
routed every net again. A buffer at each register that read under zero would
have left the next ones at the edge in the same way.

2. Change
=========

``tests/flat/flat_timing.tcl`` now lists every endpoint under 6 ps of hold
and under 60 ps of setup, with a count line for each list.
``scripts/flat_hold_pins.py`` reads those lists from the flat runs of t16, of
both revisions, in both modes and at SS and FF, and writes
``flow/rob_top/flat_hold_pins.txt``: every top-level endpoint under 5 ps of
hold at FF, and the one pin of t16's list. Endpoints inside the slices (eight
scan inputs at 4.25 ps) are left out, since the top cannot buffer them.
The script stops if a chosen pin has less than 40 ps of setup in any list;
none of the 130 pins is in the setup lists, so each keeps over 60 ps at SS.
Its self-test (``make flat-hold-pins-selftest``) feeds it a good log and six
bad ones (a dropped line, an unfinished run, a pin short of setup, a list
shorter than the margin, a garbled line, no log), and it fails on each bad
one.

=========================================================  =====
Pins in the list                                           Count
=========================================================  =====
Feeder data registers (``g_feeder[*].u_feeder``)             99
Merge landing entries (``u_merge/g_landing[6]``, ``[7]``)    30
Bridge scan input (``u_bridge/access_addr[8]/SI``)            1
=========================================================  =====

The repeater stage reads the list (``ECO_HOLD_PINS_FILE``) and puts one BUFx2
ahead of each pin, in a fill gap beside it. The list is an input of the
stage's key, so a new list rebuilds the stage. Everything else of the stage
is as in t16.

3. Routing
==========

The stage routed every signal net again from its guides, as t16 did, and
reached zero markers. The stage took 59.6 minutes at eight threads, 46.4 of
them in detailed routing (peak 19.5 GB), beside the slice's detailed route
of another build.

4. Result
=========

Sign-off of t17 with the release bars (``signoff run signoff/rob_top.toml
--release``) passes 30 checks; ``record`` compared its figures with those of
t16 in the figure file and found them within its bounds.

==================================  ==================  ==================
Figure                              t16                 t17
==================================  ==================  ==================
Verdict (``--release``)             PASS (30 pass)      PASS (30 pass)
Setup at SS, TT, FF (ps)            +12.5, +178.2,      +10.5, +178.6,
                                    +246.1              +245.4
Hold at SS, TT, FF (ps)             +8.4, +8.8, +0.6    +9.0, +10.4, +1.6
Port skew at SS (ps, limit 55.6)    41.5                41.9
Clock slew at TT (ps, limit 60)     48.7                49.0
Worst slew at SS (ns, limit 0.32)   0.3028              0.3168
Static IR drop                      1.59%               1.59%
Cells (placed, sign-off)            52,458              52,587
Hold buffers                        14,093              14,222
DRC, LVS, router markers            clean               clean
Flat hold at FF, base (ps)          -1.02 (5 under 0)   +1.59
Flat setup at SS, base (ps)         +1.1                +1.1
==================================  ==================  ==================

The worst hold at FF, in the top alone and flat alike, is now
``g_feeder[7].u_feeder/beat_data[95]`` into
``u_merge/g_landing[7].u_buffer/g_entry[0].entry_data[95]``, a path inside
the top that read over +5.5 ps in t16 and that the stage did not touch:
routing every net again moved it. Flat timing and the top alone now agree on
the worst hold at FF (+1.59 ps), and the endpoints under 6 ps of hold grew
from 240 to 404: 267 of them in the merge stage's landing buffers of slices
6 and 7, 85 in the feeders of slices 4 to 7, and 48 scan inputs inside the
slices (six a slice, at 4.25 ps and more).

The worst slew at SS rose from 0.3028 to 0.3168 ns (limit 0.32) on the input
of ``g_feeder[7].u_feeder/place7039``, whose driver the stage of t16 had made
SLVT: the new route of its net is longer. It passes with 1% to spare.

Flat timing of s10e and t17 (``make flat-timing``) passes in both modes:
setup +1.1 ps at SS, hold +1.6 ps at FF. Of the 130 pins, none is among the
endpoints under 6 ps of hold any longer.

5. Slide revision
=================

The slide revision's top (``make top-slide``: the layout of t17 with the
slide slice's layout and views) gives ``SIGNOFF PASS rob_top_slide`` with the
release bars, 30 checks, with the slack of the base top (setup +10.5 ps at
SS, hold +1.6 ps at FF). Flat timing of e01 and t17 passes: setup +0.7 ps at
SS, hold +1.6 ps at FF (t16: -0.27 ps). The levels check passes for both
revisions (IR drop 0.46% + 1.59% = 2.05%, in-order latency 17 cycles), and
the scan shift simulation of the routed base netlists flushes every chain
intact.

The two tops were signed off one after the other (51 and 50 minutes at
eight threads), with flat timing and the scan shift beside the second, and
the figure file was written again from the four sign-off reports
(``scripts/record_figures.py``).
