.. ----------------------------------------------------------------------------
.. top-04-routed-repair.rst
.. Routed repair of top t14: hold, slew, clock slew, block inputs
.. ----------------------------------------------------------------------------

======================================
Top run 04: routed repair of t14 (t15)
======================================

Run t14 was routed clean but left hold at the slices' inputs (-20.2 ps at FF on
651 endpoints), one setup endpoint (-1.2 ps), clock slew at TT on five pins
(82.5 ps against 60) and signal slew at SS on seven pins. Run t15 repairs the
routed t14 in a session of its own (``eco_route.tcl``, variant eco,
``make top-eco``), from its final database and SPEF.

1. Pins without access
======================

The first two repairs of t14 routed only the nets they touched and stopped in
the detailed route:

::

    [ERROR DRT-1231] Pin u_merge/g_landing\[4\].u_buffer/g_entry\[3\].entry_data\[93\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin g_feeder\[5\].u_feeder/beat_data\[31\]$_DFF_P_/SE does not have access point

Both pins belong to nets that kept their wires, beside new hold buffers. The
stage now destroys the wires of every signal net and routes all of them again
from their guides (``ECO_REROUTE_ALL``). Every t15 run routed to zero markers
in about 45 minutes at eight threads.

2. Clock slew at TT
===================

The five pins over 60 ps at TT sit on two leaf nets whose other sinks are far
away. ``u_reset/core_retime_n`` stands at x = 5.5 um on a leaf buffer at
x = 110.1 um, and four ``u_bridge/access_addr`` flip-flops at x = 124 to 130 um
hang on a gated leaf driven from x = 49.5 um. Each group of sinks more than
40 um from its leaf driver now gets a buffer of its own beside it (four in t15).

3. Slow edges at the slices' inputs
===================================

Flat timing of t14 read setup 48 ps worse at ``scan_in[0]`` of a slice than the
top's sign-off. A 46 fF route left a 376 ps edge at the slice pin, and the
slice view's setup value, taken with a sharp edge, cannot show what that edge
costs inside the slice (57 ps). The slices' pins carry no slew limit, so
neither the flow nor sign-off sees it. Each slice input with an edge slower
than 75 ps at SS now gets a buffer beside its pin (31 in t15: every
``scan_in[0]``, ``core_rst_n`` and ``scan_en`` over that edge).

4. Parasitics of new nets
=========================

The session keeps the extracted SPEF for unchanged nets. Nets made or split
by the stage's own buffers had no parasitics in t15a and t15b (EST-0027), so
the session saw fast edges and short clock paths where the route then made
slow ones.

==================================  ===================  ===================
Figure after routing                t15a                 t15b
==================================  ===================  ===================
Setup at SS (ps)                    -100.2               -128.7
Hold at FF (ps)                     -10.8                -7.3
Slew over the limit (pins)          13                   12
Worst slew, block input buffers     753 ps               581 ps
==================================  ===================  ===================

In t15b the slew repair ran after the block buffers were in, but still did
not see the long wires ahead of them. In t15c those nets are estimated from
placement while every other net keeps its SPEF; the estimator runs over every
net first, because it cannot estimate one net before that, and edits made
after it stop ``repair_design`` (EST-0104). The session then saw 13 slew
misses and repaired them.

5. Result of t15c
=================

The repair added 1,852 cells: 4 clock buffers, 31 block input buffers, 116 slew
buffers and 1,701 from the hold repair. The cells named as hold buffers rose by
1,702, to 14,092 counted as in the table of runs. Sign-off of t15c:

==================================  ==================  ==================
Figure                              t14                 t15c
==================================  ==================  ==================
Setup at SS (ps)                    -1.2                -73.2
Hold at SS, TT, FF (ps)             -2.9, -11.4, -20.2  +9.2, +10.5, +2.0
Clock slew at TT (ps)               82.5                48.5
Port skew at SS (ps)                within              58.9 (limit 55.6)
Slew over 0.32 ns (pins)            7                   1 (0.3219 ns)
Hold buffers                        12,390              14,092
Cells (routed)                      50,593              52,445
DRC, LVS, IR                        pass, pass, 1.59%   pass, pass, 1.59%
==================================  ==================  ==================

Hold is closed. The setup misses are the three ``scan_in`` routes into slices 4
to 6, whose rebuffered wires extracted 50 to 70 ps slower than the session's
placement estimate, and ``scan_out[5]`` behind ``u_reset/core_retime_n``, whose
clock now comes through its own buffer and also exceeds the port skew by
3.3 ps. Flat timing of s10e and t15c reads setup -90.6 ps at SS on the same
scan paths and hold -1.2 ps at FF at one slice output. These stay open in
``signoff/pending``; a fourth routed repair was not run for lack of time.
