.. ----------------------------------------------------------------------------
.. top-05-port-repeaters.rst
.. Repeaters on the top's long port routes (t16)
.. ----------------------------------------------------------------------------

==========================================
Top run 05: repeaters on long routes (t16)
==========================================

Run t15c left four setup misses at SS in functional mode, all on routes that
cross the top from the scan ports on the west edge, one port register over its
skew limit and one pin over the slew limit. Run t16 is a stage of its own on
the routed t15c (``eco_ports.tcl``, variant ports, ``make top-ports``).

1. Cause
========

The routed repair of t15 had rebuffered the routes on placement estimates.
The routes as sign-off read them in t15c:

::

    scan_in[4]  4 buffers over 379 um, a BUFx3 driving 32 fF    -73.2 ps
    scan_in[6]  a BUFx16f driving 160 um to u_slice6/scan_in[0] -42.3 ps
                 (0.37 ns edge at the slice pin)
    scan_in[5]  6 buffers over 456 um                            -22.3 ps
    scan_out[5] 11 buffers from u_reset/core_retime_n at x = 5 um
                 east to x = 342 um and back to the port at x = 0 -1.8 ps

The same register ``u_reset/core_retime_n`` was also the one port register
over the skew limit (58.9 ps against 55.6 ps at SS). Its clock buffer, put
beside it by t15 to mend the clock slew at TT, stood at the far end of a
105 um wire from its leaf driver.

2. Changes
==========

The stage follows each block input and output port with less than 30 ps of
setup back through the buffers that drive only it, and rebuilds every such
route longer than 150 um with repeaters at a fixed pitch along its L-shaped
path. New cells go into gaps between fill cells, so no other cell moves.
Three choices of repeater were compared in the stage's dry run
(``make top-ports-dry``), with new nets estimated and all others extracted:

=============================  ========================  =====================
Repeater, pitch                Stage delay at SS         Setup into slice 6
=============================  ========================  =====================
BUFx12f SLVT, 50 um            31 ps                     +31.1 ps
INVx11 SLVT, 55 um (pairs)     n/a                       +66.9 ps
INVx8 SLVT, 40 um (pairs)      19 to 23 ps               +71.4 ps
=============================  ========================  =====================

An inverter has about half a buffer's intrinsic delay, so the INVx8 pairs
were chosen: 38 repeaters on four routes replace 26 buffers. The clock buffer
of ``u_reset/core_retime_n`` moved to the middle of its input wire (57.8 um
from the west edge), which the estimate put at 12.4 ps less clock latency.
The register that flat timing of t15c read 1.2 ps under hold at FF
(``g_feeder[6].u_feeder/rls_data_q[109]``) got one BUFx2 ahead of it, and the
three drivers of pins within 5% of the slew limit became SLVT twins.

3. Routing
==========

Routing only the changed nets failed twice with a pin without access point:

::

    [ERROR DRT-1231] Pin u_merge/g_landing\[0\].u_buffer/g_entry\[1\].entry_data\[30\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin u_merge/g_landing\[6\].u_buffer/g_entry\[5\].entry_data\[33\]$_DFFE_PP_/SE does not have access point

The first run routed 68 nets and stopped 10 minutes in. The second also
routed every net of the 789 cells within 2 um and three rows of a new or moved
cell (1,555 nets), and stopped 25 minutes in, on a flip-flop 9 rows away from
the nearest repeater. The third run routed every signal net again from its
guides, as the routed repair does, and reached zero markers after 48.5
minutes of detailed routing at eight threads (peak 19.9 GB).

4. Result
=========

Sign-off of t16 (``signoff run signoff/rob_top.toml --record``) passes all
29 checks. Its figures against t15c are listed below.

==================================  ==================  ==================
Figure                              t15c                t16
==================================  ==================  ==================
Verdict                             FAIL (26 pass)      PASS (29 pass)
Setup at SS, TT, FF (ps)            -73.2, +60.9,       +12.5, +178.2,
                                    +125.1              +246.1
Setup into slice 6 (ps)             -42.3 at SS         +178.2 at TT, the
                                                        worst path there
Hold at SS, TT, FF (ps)             +9.2, +10.5, +2.0   +8.4, +8.8, +0.6
Port skew at SS (ps, limit 55.6)    58.9                41.5
Clock slew at TT (ps, limit 60)     48.5                48.7
Worst slew at SS (ns, limit 0.32)   0.3219              0.3028
Static IR drop                      1.59%               1.59%
Cells (routed)                      52,445              52,458
DRC, LVS, router markers            clean               clean
==================================  ==================  ==================

The worst setup at SS is now an internal path of the merge stage
(``u_merge/g_landing[1].u_buffer/fill[3]`` to ``g_landing[7]``'s read select),
and the scan routes into slices 4 to 6 are no longer among its ten worst
paths. At TT and FF the route into slice 6 is the worst path. ``u_reset/core_retime_n`` arrives at 0.9094 ns against a mean of
0.868 ns. Hold at FF fell from +2.0 to +0.6 ps, on a feeder-to-merge path that
the stage did not touch, when every net was routed again.

Flat timing of s10e and t16 (``make flat-timing``) reads setup +1.1 ps at SS,
inside the slices' ingress queues, where t15c read -90.6 ps on the scan routes. At FF it reads hold under zero on five feeder
registers of slices 6 and 7 (``rls_data_q``, worst -1.02 ps). The register
that t15c missed (-1.18 ps) passes with its delay buffer, and its neighbours,
which t15c read at +0.5 to +0.8 ps, lost 1.2 to 1.7 ps when every net was
routed again. The slices' views read these paths about 3 ps better than flat
timing, so sign-off of the top does not see them. They stay open.

The slide revision's top, the same layout with the slide slice of run e01,
gives ``SIGNOFF PASS rob_top_slide`` with 29 checks, DRC and mutants among
them, and the same slack, skew and slew. Two sign-off runs of the top side by
side were stopped by the kernel for memory (a 15 GB sign-off process), so the
top's runs were made one at a time, or one beside a run in its DRC phase.

With the release bars (``signoff run --release``), which also compare the
figures with the figure file, the tops of both revisions pass 30 checks.

Nothing else of the t15c layout was changed. The hold buffers of t15c stay
as they were (14,092 counted as in the table of runs), with one more here.
