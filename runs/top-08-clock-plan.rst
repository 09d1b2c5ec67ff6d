.. ----------------------------------------------------------------------------
.. top-08-clock-plan.rst
.. The top's planned clock distribution at the tree step and global route
.. ----------------------------------------------------------------------------

===================================================
Top run 08: the planned clock distribution
===================================================

The top's clock was planned again from the data flow (Endeavour-ROB
specification, section 6.2, reviewed in the design review, section 4). This
record covers the script's development runs and the trials t19a and t19b of the
plan on the placed top of record, judged at the tree step and on the global
route against the same steps of t14 and of the delay-cell trial t18d (top run
07). Neither trial was routed, and the top of record is unchanged.

1. Method
=========

The plan's tree step is ``flow/scripts/cts_plan_build.tcl`` ahead of the tree
builder and ``flow/scripts/cts_plan_finish.tcl`` after it, with the procedures
of ``flow/scripts/clock_plan.tcl``. The global route's hook
``flow/scripts/grt_plan.tcl`` measures the leads again on the routed wires. The
settings are ``flow/rob_top/tree.mk``. The trials were run on the placed top
of record from a scratch command line with those settings, eight threads, as
the variants ``p4`` (t19a) and ``p6`` (t19b). Since this record, the flow's
own tree step and global route are the plan's (section 6).

The hooks report, for every group at SS and FF, the mean and range of its free
registers' clock arrival, each slice group's lead over its slice's pin, and
each gate's registers against the group's free registers (messages FLW-1001
and FLW-1002). Arrivals are midway between early and late, as sign-off takes
the mean.

2. Development runs
===================

Three runs of the first script decided the groups of the plan. With one group
a slice, feeder 7's register read data, which placement puts beside the
bridge, stretched slice 7's subtree over 460 um, and its lead stayed at 571 ps
at SS with the chain at one buffer (``p1``)::

    [INFO FLW-1001] tree slow slice7   free   448 mean 1007.0 range  984.6 to 1041.5  pin  436.2 lead  570.8

Split into slice and landing groups, every slice's two groups came within
322 to 344 ps of their pin at SS and 182 to 197 ps at FF (``p3``), but the
centre, one subtree over the whole row, stayed about 200 ps later than the
slice groups and the step's setup repair stopped at -213.6 ps::

    [INFO FLW-1001] balanced slow centre   free  1179 mean  970.7 range  953.7 to 1013.5  against centre   +0.0

The centre and the ingress were then split into three regions, each with a
chain from the nearest tap.

3. Trial t19a
=============

Trial t19a is the plan with sixteen slice and landing groups, three centre
and three ingress regions and the ``axil_clk`` group (``p4``). The chains met their leads in eight rounds, but seven gates whose
registers were early even on their group's root moved back and forth between
rounds, and the bypass buffer's gate stayed 47 ps early::

    [INFO FLW-1002] balanced slow centre1  16 gates, worst  -47.3 ps from the free registers (u_merge/u_bypass/_569_)
    [INFO RSZ-0032] Inserted 2734 hold buffers.

On the global route the slice pins came out 50 to 90 ps later than estimated
and 38 ps apart (491.4 to 529.8 ps at SS), while the leads over the pins held
(328.8 to 352.1 ps at SS, 189.6 to 200.7 ps at FF): the chains and subtrees are
cells, the trunk and split wire. The route had no overflow.

4. Trial t19b
=============

Two faults of t19a were mended for t19b (``p6``). A gate that is early on its
group's root now keeps the delay buffers of its own that it has, and adds
the difference, in place of building them again each round. Taps that lead
the latest tap by more than about 15 ps get delay buffers ahead of them, so
that the groups of different slices stay together.

At the tree step the chains and gates settled in five rounds::

    [INFO FLW-1003] tree balance, round 5: 0 chain buffers changed, 0 gates moved, slice groups at 773.6 ps
    [INFO FLW-1002] balanced slow centre1  16 gates, worst  +16.2 ps from the free registers (u_merge/u_output/u_fifo/_1730_)
    [INFO RSZ-0032] Inserted 2600 hold buffers.

Every slice group's register lies inside the windows of the specification,
section 6.2, at the end of the step:

======  ======================  ======================  ==================
Corner  Group means, lead (ps)  Every register (ps)     Window (ps)
======  ======================  ======================  ==================
SS      322.1 to 343.7          316.7 to 346.8          278 to 371
FF      185.3 to 197.0          181.0 to 201.4          178 to 213
======  ======================  ======================  ==================

The ingress regions arrive 35.0 to 47.2 ps ahead of the centre at SS and 12.6
to 19.5 ps at FF, and ``axil_clk`` 2.3 ps and 20.5 ps ahead.

On the global route, three delay buffers went ahead of the early taps, and
five chain buffers changed in the first round and none in the second. The
slice pins then lay within 18.5 ps of each other (512.8 to 531.3 ps at SS),
and the leads held::

    [INFO FLW-1005] route balance: 3 delay buffers ahead of early taps
    [INFO FLW-1003] route balance, round 1: 0 chain buffers changed, 0 gates moved, slice groups at 857.2 ps
    [INFO RSZ-0032] Inserted 590 hold buffers.

======  ======================  ======================  ==================
Corner  Group means, lead (ps)  Every register (ps)     Window (ps)
======  ======================  ======================  ==================
SS      325.4 to 344.1          321.0 to 359.0          278 to 371
FF      183.9 to 197.0          182.9 to 209.7          178 to 213
======  ======================  ======================  ==================

Every gate's registers lie within 17.6 ps of their group's free registers at
SS. ``axil_clk`` is 8.7 ps late at SS and 22.4 ps early at FF against the
centre, as the design review expected (C8). The route has no overflow; its
layers are used up to 18.8% (M6).

5. Against the top of record
============================

The table gives the tree step and the global route of both trials against
the same steps of t14, the placed top of record's, and of t18d. Hold buffers
are the netlist's ``hold<n>`` cells, counted in ``4_cts.odb`` and
``5_1_grt.odb``.

==============================  ============  ============  ============  ============
Figure                          t14           t18d          t19a          t19b
==============================  ============  ============  ============  ============
Hold buffers, tree step         10,486        4,655         2,734         2,600
Hold buffers, global route      12,390        5,573         3,287         3,190
Of them delay cells             0             5,572         2,734         2,600
Setup after the tree step (ps)  -2.5          -19.9         +14.1         +10.8
Setup, global route (ps)        +16.8         +14.6         +14.2         +34.4
Hold, global route (ps)         +5.3          +8.0          +7.7          +8.0
Standard-cell area, global      9,200.6       8,858.0       8,641.6       8,634.8
route (um2)
Overflow                        0             0             0             0
Slice pins at SS, global        581 to 623    n/a           491 to 530    513 to 531
route (ps)
Register mean at SS, global     934.0         n/a           862.9         857.2
route (ps)
==============================  ============  ============  ============  ============

The setup and hold figures are the flow's own on its estimates, with the hold
margin of 8 ps. For t14 the register mean and the pins are those that the
flow's balance reported on its global route (top run 03). For t19 the
register mean is the slice groups' mean, which the centre groups meet within
12 ps. The t19 trials hold about a
quarter of t14's hold buffers at the global route and 57% of t18d's; the
target of release 1.1 is 2,000 in the routed netlist.

6. Scan chains by clock gate
============================

The tree step's 2,600 hold buffers of t19b were sorted by the units at the
ends of the path that each serves, following each buffer to its driver and
its load: 1,780 stood ahead of scan inputs, 1,224 of them on steps between
two entries of one landing buffer, and 2 on the slices' boundary, against
about 7,500 on t17's worst paths (top run 07, section 3). Placement interleaves the landing entries by bit, so a chain
stitched by placement steps between the subtrees of the landing buffer's eight
gates at nearly every flop, and the leaf order of ``scan_reorder.tcl`` keeps
many of those steps, each a hold check across two gated subtrees.
``flow/scripts/scan_gate_order.tcl`` groups each chain's flops by the gate
that clocks them, or by the group for free registers, before the leaf order.
Run on t19b's database ahead of the step's repair, it took the gate changes
along the chains from 2,388 to 468 and the step's hold buffers to 926::

    [INFO FLW-1006] scan gate order: 2367 scan inputs moved, gate changes 2388 before, 468 after
    [INFO RSZ-0032] Inserted 926 hold buffers.

Setup after the step read +8.3 ps. With it, the plan became the flow's top.

7. The routed top t20
=====================

The flow of record then built the top to the plan (``make top-ports``, eight
threads). Its tree step and global route repeated t19b's with the scan gate
order: 926 hold buffers at the tree step, setup +8.3 ps, and 378 more on the
global route::

    [INFO FLW-1005] route balance: 8 delay buffers ahead of early taps
    [INFO RSZ-0032] Inserted 378 hold buffers.

The first routed top had to be built again. Each buffer that the plan's
scripts placed drove a net of the buffer's own name, and the SPEF reader took
such a net's nodes for pins of the instance of that name (STA-1652) and left
the net without its wire. Read through the SPEF, the trunk's stages then took
14.4 ps each against 28.5 ps on the placement estimate, the slice pins seemed
to arrive at about 280 ps at SS, and ``axil_clk`` seemed 253 ps late against
the centre, so the routed repair started from setup -132.6 ps and hold -219.5
ps and stopped at GRT-0703. The buffers' nets are now named apart
(``clock_plan::buffer``), and the rebuilt top, t20, reads every net of the SPEF
without a warning. Its tree step, global route and hold buffers equal the
first build's.

The leads read on t20's own extraction (the flow's final report, read by the
plan's report procedure) against the windows of the specification, section
6.2, which count from the tap, about 5 ps ahead of the pin:

======  ======================  ======================  ==================
Corner  Group means, lead (ps)  Every register (ps)     Window (ps)
======  ======================  ======================  ==================
SS      310.4 to 344.4          303.9 to 365.0          278 to 371
FF      177.9 to 197.3          173.6 to 215.8          178 to 213
======  ======================  ======================  ==================

At FF a few registers lie up to 8 ps past the window's upper bound and 0.6 ps
below its lower. The slice pins arrive 526.5 to 563.2 ps after the port at
SS and 349.6 to 368.4 ps at FF, and the groups' mean register arrival is
873.8 ps at SS and 544.8 ps at FF, against t17's 868.6 and 542.4 ps: the plan
moved the derates off the boundary but did not lower the insertion delay.
``axil_clk`` is 35.2 ps ahead of the centre at SS and 52.2 ps at FF.

The routed, extracted top before its repair, as the repair stage reads it::

    [INFO FLW-0960] routed: setup -21.1 ps (23 endpoints under 0), hold -2.8 ps, 3 pins over the slew limit

It holds 1,304 hold buffers, all HB4xp67 (133.1 um2), among 39,818 standard
cells (7,938.3 um2), against t17's 14,222 among 52,587.

The routed repair (``make top-eco``, the settings of t15c with the delay
cells free) added 277 cells, among them 12 clock buffers beside far leaf sinks
and 30 buffers beside slow slice inputs, routed every signal net again and
ended with no router marker, but stopped at its own check::

    [INFO FLW-0961] 277 cells added, 3 resized, 10 swapped to another Vt, 3 moved, 546 nets to route
    [INFO DRT-0199]   Number of violations = 0.
    [ERROR FLW-0963] unrouted nets after the repair

The repeater stage and every sign-off of t20 wait on this stage. A second run
of the stage as a scratch variant, with the check's own verbose report, named
one net left without wire and without a marker::

    [WARNING ODB-0232] Net net10408 is not routed.

It runs from the repair's buffer ``wire10411`` (BUFx8, SLVT, at x = 371.6 um,
y = 211.7 um) to ``u_slice6/scan_in[0]``, a route of about 125 um into the
slice's port edge. Why the router left it was not traced. The trunk, the
split and the taps stand in the row 2 um above the slices' port edge, where
the slices' pins are reached, which is the first place to look.

8. What failed or went unchecked
================================

- Neither trial was routed, so no figure here is extracted, and nothing was
  signed off. The route's hold repair used BUFx2 in both trials, because the
  global-route stage applies the list of cells not to use again after its
  hook. The flow now passes the list without the delay cells to every stage
  of the top from the tree step on (``flow/rob_top/dont_use.mk``).
- The slice pins arrive 513 to 531 ps after the port at SS on the global
  route, not the plan's 440 ps, so the mean register arrival is 857 ps against
  934 ps on t14's global route (868.6 ps on t17 extracted). The trunk and the
  split are most of the insertion delay that remains.
- The 2,600 hold buffers of the tree step were not sorted by class.
- The leads were read on t20's extraction by the flow's final report, not
  by sign-off, and a few registers lie outside the FF window (section 7).
- t20's routed repair stopped at FLW-0963, so t20 has no repeater stage, no
  sign-off, no flat timing and no hand-off, and release 1.1 has no release
  run.
- The insertion delay is not lower than t17's. The trunk and split take 13
  BUFx12f stages at a 60 um pitch and the taps' delay buffers; fewer,
  stronger stages on the upper layers are the lead for the next version.
