.. ----------------------------------------------------------------------------
.. top-07-hold-causes.rst
.. The top's hold buffers by cause, and two trials of the tree step
.. ----------------------------------------------------------------------------

==================================================
Top run 07: the top's hold buffers by cause
==================================================

The design review's aim for the top is hundreds of hold buffers, not
thousands. This record counts the hold buffers of the signed-off top t17, sorts
them by the units at both ends of the paths they serve, and tries three changes
of the top's tree step on the placed top of record (trials t18g, t18r and
t18d). The two that change the tree did not lower the count at the tree step;
the third, the kit's delay cells for the hold repair, took it from 10,486 to
4,655, and through the routed repair and the repeater stage ended with 6,034
hold buffers against t17's 14,222, 0.7 ps of setup and 4.2 ps of port skew
short of the timing checks. None had a full sign-off, and the top of record is
unchanged.

1. Count
========

``scripts/hold_causes.py`` counts the cells of the routed netlist named
``hold<n>`` (the flow's and the repair stage's hold repair) or
``flat_hold_<n>`` (the repeater stage's list of flat-timing pins)::

    build/signoff/rob_top/layout/final.v: 14222 hold buffers among 52587 standard cells (hold<n> 14092, flat_hold_<n> 130)

The table of runs had given 12,635 for t17, the sum of the repair messages
(RSZ-0032). That sum reads 1,587 low on t14 and every later top: the global
route's repair reports 317 buffers, while the database holds 1,904 more
``hold<n>`` cells after the global route than after the tree (10,486 after
the tree, counted in ``4_cts.odb``; 12,390 in ``5_1_grt.odb`` and in the
routed t14). The table of runs, the README and the records of t14 to t17 now
give the netlist's count.

2. Method
=========

``make top-hold-causes`` times the top alone with the slices' views, as its
sign-off does, in functional mode at SS and FF, on sign-off's layout and SPEF
of t17 (``scripts/hold_causes.tcl``). For the worst hold path to each of the
29,500 endpoints it writes the hold buffers on the path and their delay, the
capture clock less the launch clock (*skew*), the credit for the shared clock
path (*crpr*), the check, the delay the path needs from its launch clock
(*need*) and the delay it has without its hold buffers (*own*). The launch
clock is the clock pin of the register or slice where the path starts; a
port has none. A buffer that several endpoints share is counted once for each
(19,115 over all worst paths at FF, against 14,222 cells). Means are over the
endpoints whose worst path holds a hold buffer.

At FF, classes with more than 100 buffers::

    start -> end             ends buffered buffers    skew   crpr  check to start   need    own
    feeder -> landing        8121     1820    5681    92.3   33.7    3.1     32.5   69.8   47.8
    slice -> feeder          1284     1247    5469   251.1    0.0    5.4    240.0  264.5  242.5
    port -> other             385      367    2562     n/a    n/a    n/a      n/a    n/a    n/a
    feeder -> slice           736      717    2005  -137.8    0.0  178.0     33.4   48.1   40.0
    landing -> landing       8214     1366    1652    68.0   50.7    5.0     30.4   30.3   30.8
    landing -> feeder         122      105     488    78.2   33.7    5.9     29.5   58.5   30.0
    axil -> bridge             57       47     263    79.6    0.0    6.5     30.9   94.1   55.0
    port -> axil               52       52     242     n/a    n/a    n/a      n/a    n/a    n/a
    bridge -> feeder          331       98     193    93.6   33.9   -3.8     32.5   63.9  217.3
    merge -> merge           1749       98     153    64.8   42.4    5.1     31.1   35.5   35.5
    feeder -> feeder         4636      106     145    72.9   53.6    5.9     32.1   33.2   35.5

The same at SS::

    feeder -> landing        8121     1820    5681   137.4   57.2    3.2     61.7   91.4   86.6
    slice -> feeder          1284     1247    5469   414.4    0.0    5.8    417.1  428.2  420.5
    port -> other             385      367    2562     n/a    n/a    n/a      n/a    n/a    n/a
    feeder -> slice           736      717    2005  -234.0    0.0  290.1     63.5   64.2   75.2
    landing -> landing       8214     1366    1652   113.8   83.1    9.9     59.5   48.6   59.8

*other* is the ingress register (``ingress_data``) at the top level; for a
slice, *to start* is the view's clock-to-output and *check* the view's input
check, both of which hold the slice's own tree.

3. Causes
=========

Three causes hold nearly all the buffers.

**The slices' boundary** (slice to feeder and feeder to slice, about 7,500 on
the worst paths). Both directions are short at FF at once: a slice output
needs 264.5 ps from the slice's clock pin and has 242.5, a slice input needs
48.1 ps from the feeder's clock and has 40.0. The credit for a shared clock
path is zero on every such path: the slices' feed and the register tree part
at the clock port. The 5% early and late derates then fall on the whole of
both clock paths, about 270 ps of feed and 210 ps of the slice's own tree
against 520 ps of the register tree at FF, some 50 ps, which is more than a
flip-flop and a short wire give. Moving the slices' lead trades one
direction against the other (section 5).

**The clock gates of the landing buffers** (feeder to landing, landing to
landing and landing to feeder, about 7,800 on the worst paths, most of them on
scan inputs and on the eight entries that one feeder register drives). A
landing entry is clocked behind a gate, and the tree builder treats the gate
as one sink and builds its subtree after it. On t17 at FF the capture clock
of a feeder-to-landing path is 92.3 ps after the launch clock, 58.6 ps after
the shared credit, against 19.3 ps on feeder-to-feeder paths. Measured at SS
on t17, the registers behind the 81 gates sit between 33 ps before and 38 ps
after the mean of the free registers; the landing buffers' gates, with 125
registers each, are the late ones.

**The input ports** (2,562 buffers on 367 ingress register endpoints, 242 on
the register bus, 35 more). An input's minimum delay of 20 ps counts from the
clock of the reference register at the mean arrival (``at_mean_arrival``), so
the credit for a shared path is zero there too, and the capture register's
late clock path bears the derates on its whole length.

4. Trial t18g: clock gates balanced
===================================

``flow/scripts/cts_gates.tcl`` (``make top-cts-trial CTS_TRIAL=gates``) runs in
the top's tree step after the tree and the blocks' feed are balanced, before
the step's repair. It measures the mean clock arrival of the registers behind
each gate against the free registers, moves a late gate's clock input to a
net of the free tree whose arrival makes up the difference, and puts delay
buffers ahead of an early gate, over four rounds::

    [INFO FLW-0990] clock gates, round 0: free registers at 850.0 ps, worst gate 40.1 ps off, 43 changed
    [INFO FLW-0990] clock gates, round 1: free registers at 850.9 ps, worst gate 29.5 ps off, 30 changed
    [INFO FLW-0990] clock gates, round 2: free registers at 852.1 ps, worst gate 153.7 ps off, 28 changed
    [INFO FLW-0990] clock gates, round 3: free registers at 853.3 ps, worst gate 21.9 ps off, 26 changed
    [INFO FLW-0992] clock gates: 71 inputs moved, 26 delay buffers
    [INFO RSZ-0032] Inserted 11118 hold buffers.

After the last round every gate stood within 24 ps of the free registers on
the placement estimate (60 of 81 within 10 ps; the last round still changed
26), but the step's repair inserted 11,118 hold
buffers against 10,486 in the same step of t14, and setup after the step read
-10.2 ps against -2.5. The moves change the loads of the free tree's leaves
that the gates leave and join, and round 2 put one gate 154 ps off before
round 3 moved it back; the step's repair, which times every path on the
estimate at both corners, gained nothing from the balanced means. The trial
was not routed.

5. Trial t18r: the register tree on the blocks' trunk
=====================================================

``flow/scripts/cts_root.tcl`` (``make top-cts-trial CTS_TRIAL=root``) runs at the
same point of the tree step. The register tree's root chain of 13 delay
buffers, fed from the clock port in the top of record, is fed instead from
the trunk's end at the middle of the row, where the blocks' split tree
starts, and its buffers are moved there. Buffers are taken out of the chain
from its head while the registers are later than before, and buffers are put
between the trunk's end and the split tree until the blocks lead the
registers by ``CTS_BLOCK_LEAD`` (350 ps) again. Every top register then shares
the trunk with every slice. The figures at the end of the step, against the
same step of t14:

=============================  ============  ============  ============  ============
Figure                         t14           t18r-1        t18r-2        t18r
=============================  ============  ============  ============  ============
Chain buffers taken out        n/a           12 of 13      12 of 13      12 of 13
Buffers ahead of the split     n/a           0             1 (beside     1 (at the
                                                           the split)    trunk's end)
Slices' lead (ps)              348 to 350    400 to 403    313 to 336    330 to 333
Hold buffers of the step       10,486        16,504        11,451        12,185
Setup after the step (ps)      -2.5          -26.4         -2.5          -2.5
=============================  ============  ============  ============  ============

t18r-1 and t18r-2 are earlier versions of the script: the first left the lead
that moving the chain had changed, the second put the split's delay buffer
beside one half of the row. In all three the step's repair inserted more hold
buffers than in t14, and the count followed the lead more than the shared
trunk: one BUFx4 ahead of the split moves the lead by about 70 ps, so the
lead could not be set nearer than 20 ps to its target. Counted by their first
load, the buffers ahead of feeder registers rose from 5,839 (t14) to 7,097
(t18r), those ahead of landing entries stayed at about 1,500, and those of the
ingress register at 368. Whether the flow's timing of the step gave the shared
trunk its credit was not traced. The trial was not routed.

6. Trial t18d: delay cells for the hold repair
==============================================

The third trial keeps the tree of record and changes the cells that the
hold repair may use (``make top-cts-trial CTS_TRIAL=delaycells``): the list of
cells not to use has the platform's pattern ``*xp*`` written out without the
kit's delay cells HB1xp67 to HB4xp67, so that one delay cell may stand where a
chain of BUFx2 stood. The hold buffers of the tree step, counted by master in
``4_cts.odb``:

==============================  ==================  ==================
Figure                          t14                 t18d
==============================  ==================  ==================
Hold buffers of the step        10,486              4,655
Cells                           10,485 BUFx2,       4,654 HB4xp67,
                                1 BUFx8             1 BUFx2
Their area (um2)                764.5               475.1
Endpoints the repair found      n/a                 4,143
Setup after the step (ps)       -2.5                -19.9
==============================  ==================  ==================

The repair used the largest delay cell throughout. The setup figure is the
step's setup repair on ``scan_out[5]``, the endpoint that misses in the same
step of t14 and that the repeater stage of the top of record mends after
routing; with the delay cells free, that repair ended 17 ps further from it.

The causes of section 3 are untouched: the same paths need the same delay,
in fewer and smaller cells.

The trial's global route
(``make top-grt-trial CTS_TRIAL=delaycells``, the top of record's stage with its
hook that restores the slices' lead) ended with no overflow, and its repair
found 1,079 hold endpoints at -27.3 ps, the worst at ``u_slice2/pkt_data[6]``,
and no setup miss. Against the same stage of t14, counted in ``5_1_grt.odb``:

==============================  ==================  ==================
After the global route          t14                 t18d
==============================  ==================  ==================
Hold buffers                    12,390              5,573 (5,572 HB4xp67)
Their area (um2)                903.3               568.8
Standard-cell area (um2)        9,200.6             8,858.0
Setup, flow's figure (ps)       +16.8               +14.6
Hold, flow's figure (ps)        +5.3                +8.0
Overflow                        0                   0
==============================  ==================  ==================

The trial was then routed (``make top-route-trial``, ``make top-final-trial``,
eight threads): the detailed route ended with no marker after seven passes in
41 minutes (t14: eight passes, 44 minutes), its markers falling 23,514,
3,393, 2,558, 83, 4, 3, 0 against t14's 24,328, 3,803, 2,842, 107, 4, 2, 2, 0.
The delay cells route clean at the top's density. Sign-off's timing checks on
the routed trial (``make top-trial-timing``, ``--only timing``, so a partial
run), against the sign-off of the routed t14, both before any repair of the
routed top::

    fail setup/func/SS: -0.019676 ns (at least 0), scan_in[5] to u_slice5/scan_in[0]; 1 of 29500 endpoints miss, by 0.01968 ns in all
    fail output_setup/func/SS: -0.001454 ns (at least 0), u_reset/core_retime_n$_DFF_P_/QN to scan_out[5]; 1 of 177 endpoints miss, by 0.001454 ns in all
    fail hold/func/FF: -0.020707 ns (at least 0), u_bridge/access_wdata[22]$_DFFE_PP_/QN to g_feeder[0].u_feeder/reg_wdata[22]$_DFF_P_/D; 109 of 29500 endpoints miss, by 0.7804 ns in all
    fail slew/func/TT: 84.122 ps (at most 60), u_bridge/access_addr[8]$_DFFE_PP_/CLK; 5 of 14321 pins over
    fail slew/func/SS: 1 pins over; worst u_bridge/_606_/E 0.3228 ns (at most 0.32)

==============================  ==================  ==================
Routed, sign-off's timing       t14                 t18d
==============================  ==================  ==================
Setup at SS (ps)                -1.2                -19.7, one scan port
                                                    route
Hold at FF (ps, endpoints)      -20.2, 651          -20.7, 109
Clock slew at TT (ps, pins)     82.5, 5             84.1, 5
Pins over the slew limit        7                   1
Hold buffers                    12,390              5,573
Standard cells                  50,593              43,750
==============================  ==================  ==================

Each miss left is of a class that the routed repair and the repeater stage
of the top of record mend in t15c and t17: the scan-port routes into the
slices and to ``scan_out[5]``, hold at FF, the clock slew of five bridge
registers, one slew pin.

The routed trial then went through the top of record's routed repair with
its settings (``make top-eco-trial``, variant ``delaycells_eco``): 615 cells
added (t15c: 1,852), among them 461 hold buffers, four clock buffers beside
far leaf sinks and 30 buffers at slow slice inputs; every signal net routed
again, no marker left. Sign-off's timing checks (``--only timing``)::

    fail setup/func/SS: -0.02522 ns (at least 0), scan_in[4] to u_slice4/scan_in[0]; 2 of 29500 endpoints miss, by 0.04446 ns in all
    fail output_setup/func/SS: -0.002733 ns (at least 0), u_reset/core_retime_n$_DFF_P_/QN to scan_out[5]; 1 of 177 endpoints miss, by 0.002733 ns in all
    fail port_skew/func/SS/core_clk: 0.078006 ns (at most 0.05555), u_reset/core_retime_n$_DFF_P_/CLK at 0.941, mean 0.863; 1 of 534 port registers over

==============================  ==================  ==================
After the routed repair         t15c                t18d, variant
                                                    delaycells_eco
==============================  ==================  ==================
Setup at SS (ps)                -73.2               -25.2
Hold at SS, TT, FF (ps)         +9.2, +10.5, +2.0   +13.6, +12.6, +5.5
Clock slew at TT                48.5 ps             within 60 ps
Port skew at SS (ps)            58.9                78.0
Pins over the slew limit        1 (0.3219 ns)       0
Hold buffers                    14,092              6,034
Standard cells                  52,445              44,365
==============================  ==================  ==================

What is left is what the repeater stage mends in t17: the scan-port routes
into the slices and to ``scan_out[5]``, and the clock of
``u_reset/core_retime_n``.

The repeater stage of the top of record then ran on the repaired trial with
its settings, less the list of flat-timing hold pins (``make
top-ports-trial``, variant ``delaycells_ports``): 24 repeaters on the three
scan-port routes, 20 buffers out, the clock buffer of ``u_reset/core_retime_n``
moved, every net routed again, no marker left. Sign-off's timing checks::

    fail setup/func/SS: -0.000729 ns (at least 0), u_merge/g_landing[7].u_buffer/fill[0]$_SDFF_PN0_/QN to u_merge/merge_data[40]$_DFF_P_/D; 1 of 29500 endpoints miss, by 0.000729 ns in all
    fail port_skew/func/SS/core_clk: 0.059739 ns (at most 0.05555), u_reset/core_retime_n$_DFF_P_/CLK at 0.9235, mean 0.8638; 1 of 534 port registers over

==============================  ==================  ==================
After the repeater stage        t17                 t18d, variant
                                                    delaycells_ports
==============================  ==================  ==================
Setup at SS, TT, FF (ps)        +10.5, +178.6,      -0.7, +123.9,
                                +245.4              +193.1
Hold at SS, TT, FF (ps)         +9.0, +10.4, +1.6   +16.4, +12.9, +3.9
Port skew at SS (ps)            41.9                59.7
Electrical checks               pass                pass
Hold buffers                    14,222              6,034
Standard cells                  52,587              44,369
==============================  ==================  ==================

The trial with the delay cells comes within one setup path (-0.7 ps) and the
skew of one port register (4.2 ps over) of the timing checks, with 6,034 hold
buffers against 14,222, and was judged by the timing checks alone: no DRC,
LVS, IR or flat-timing run, and no full sign-off. Its two misses are of
classes that the repeater stage treats (a port register's clock, a long
route), and its hold at FF (+3.9 ps) has not been timed flat.

7. What stays open
==================

The aim of hundreds stays open. Three causes are measured (section 3). The
two trials that change the tree were judged at the tree step and neither
lowered the count; the delay cells took the step's count from 10,486 to 4,655
and the routed count from 12,390 to 5,573, still thousands. Carried through the routed repair and the repeater stage, it
stands 0.7 ps of setup and 4.2 ps of port skew short of the timing checks
with 6,034 hold buffers. The top of record keeps t17's tree and cells. What
the measurements ask of a next tree:

- the slices' lead held within a few ps of its target at every corner, since
  the count moves by thousands over 50 ps of lead;
- a clock path shared between each slice and the feeder and landing registers
  beside it, for example a branch at each slice's tap that clocks those
  registers, so that the derates fall on the last few hundred ps only;
- the landing buffers' gates clocked early by their own subtree's delay, and
  scan chains that join neighbouring entries behind the same gate;
- the ingress register clocked early by its share of the derates, against
  the setup budget of its inputs;
- the delay cells for the hold repair (trial t18d), with the last setup path
  and the port register's clock mended and a full sign-off and flat timing
  run.

Each of these changes the tree step of the top, so it is judged at the tree
step and the global route, and the top then needs its routed repair and
repeater stages again before a sign-off.
