.. ----------------------------------------------------------------------------
.. top-10-ingress-lead.rst
.. The top of the RTL of record with the ingress lead at 5 ps, on the views of
.. the globally routed slice (t25), and the slice rebuilt from an empty build
.. ----------------------------------------------------------------------------

==========================================================================
Top run 10: the ingress lead, and the top on the globally routed slice
==========================================================================

The machine of slice run 08 was replaced, and its build folder was lost, so
every stage of both levels was built again from an empty build folder in a
fresh clone, at eight threads a stage: the slice by ``make
slice-eco-abstract slice-slide slice-slide-abstract FLOW_CORES=8`` at
``71111c3`` (whose slice inputs are those of s12 and s12s), the top by
``make top-final FLOW_CORES=8`` at ``981b92b`` and its routed repair after
it. Both lanes ran side by side, with a CI dry run of ``981b92b`` under
``nice`` beside them for its first 100 minutes.

1. The slice again
==================

The placed slice's report (``make slice-place``) equalled s12's line for
line (setup 3.6 ps, hold 2.2 ps, loop slack 15.9 ps, 30,571 placed cells,
58.2% utilization), and global routing had no overflow (M3 at 69.1%).
Detailed routing took 14,737 s beside the top's routing and the CI run
(6,409 s for s12 alone) and ended with no violation; its passes read 17,027,
2,904, 2,277, 136, 11, 6, 6 and 0 violations. The flow's final report::

    setup wns -73.2 ps, tns -794.25 ps, 18 endpoints (SS)
    hold  wns -0.41 ps (FF)
    max slew violation count 13

These are s12's figures (slice run 08, section 1). The repair stages that
make s12s from it were running when this record was written.

2. Why the ingress registers missed port skew
=============================================

Sign-off measures port skew from the mean clock arrival of every register of
the clock, midway between early and late, slice macros left out, not from
the mean of the port registers (``clock_arrival::measure`` in the budgets'
helper ``/opt/signoff/sdc.tcl``, which the SDCs source). On the top that is
14,237 ``core_clk`` registers, of which the 385 ingress registers are about
3%, so the mean hardly moves with them. The clock plan
(``flow/scripts/clock_plan.tcl``) set the ingress groups'
mean 35 ps ahead of the mean of the slice and landing groups
(``CTS_PLAN_INGRESS_LEAD``), which is close to the mean of all registers;
with the ingress groups' own spread of some 40 ps the earliest ingress
register of t24 stood 76.4 ps ahead at SS. The lead is now 5 ps
(``flow/rob_top/tree.mk``); the input hold that the lead bought is
repaired with delay cells, and the specification, section 6.2, says so.

``make top-port-skew`` (``flow/scripts/port_skew_estimate.tcl``) now
estimates a top stage's port skew the same way before sign-off can time it:
each register's arrival at SS against the mean of all, for the registers that
capture from an input or launch to an output (628 on t25, where sign-off
counted 534 on t23e; scan enable is left out, as functional mode holds it
constant). It is a report for judging the tree, not a check.

3. The top on the globally routed slice's views
===============================================

The top waited for the slice's detailed routing only for its views. They
now come from the slice's global route (``SLICE_ABSTRACT_STAGE=5_1_grt``,
with the clock tree and placement estimates), so the top started beside the
slice's detailed routing, about two hours earlier. Its repeater stage and
sign-off read the views of the repaired slice (variant ``eco``) as before.
How far the global route's views differ from the routed slice's was not
measured in this run.

4. t25
======

Placement (``placed_summary.rpt``)::

    setup wns -179.0 ps, hold wns -77.1 ps (ideal clocks)
    placed cells 34,940, utilization 69.7%

(t23: -182.0 ps, -71.7 ps, 34,938 cells.) The planned tree balanced every
group. Global routing had no overflow (M6 at 19.5%, the most used), and its
repair inserted 102 slew buffers and 202 hold buffers, with 2 setup
endpoints found. The port-skew estimate at the tree step and the global
route, with placement parasitics::

    PORT SKEW 5_1_grt, placement estimates: mean 776.4 ps over 14237 core_clk registers
    PORT SKEW worst +43.4 ps at u_reset/core_retime_n$_DFF_P_; 0 of 628 port registers beyond 55.55 ps
      ingress_data                               334  from   -21.0 to    +4.5 ps, mean    -7.4
      u_merge/u_output/rel_data                  128  from    -9.1 to    +9.3 ps, mean    +0.1

Detailed routing took 6,430 s beside the slice's and ended with no
violation after eight passes (22,330, 3,209, 2,413, 82, 22, 21, 21 and 0).
The flow's final report of the routed, extracted top::

    setup wns -10.2 ps, tns -81.4 ps, 10 endpoints (SS)
    hold  wns -17.6 ps, tns -49.8 ps, 11 endpoints (FF)
    max slew violation count 3 (u_bridge/place7765/A 334.4 ps, limit 320)

and the port-skew estimate on its extraction::

    PORT SKEW 6_final, extracted: mean 883.0 ps over 14237 core_clk registers
    PORT SKEW worst -51.1 ps at ingress_data[465]$_DFF_P_; 0 of 628 port registers beyond 55.55 ps
      ingress_data                               334  from   -51.1 to    -9.0 ps, mean   -25.6
      ingress_user                                50  from   -18.1 to    -9.7 ps, mean   -12.3
      u_merge/u_output/rel_data                  128  from    -7.4 to    +6.4 ps, mean    -1.5
      u_reset/core_retime_n                        1  from   -23.0 to   -23.0 ps, mean   -23.0

Extraction moved the mean 106.6 ps later than the placement estimate and
the ingress registers about 18 ps less than that, so their spread is inside
55.55 ps by 4.4 ps on the flow's extraction; t24's was 20.8 ps outside on
sign-off's. Sign-off's own figure for t25 is not yet measured, and a lead
near -15 ps would centre the ingress registers on the mean if the margin
proves too thin.

5. What failed or went unchecked
================================

- t25 misses setup by 10.2 ps and hold by 17.6 ps on the flow's extraction,
  with 3 slew misses; these are the routed repair's and the repeater
  stage's to mend, and neither had finished when this record was written.
- Sign-off has not timed t25, so its port skew is known from the estimate
  alone.
- The views of the slice's global route were not compared with the routed
  slice's.
- The slice's repair stages, its sign-off, the slide revision's slice and
  the slide revision's top had not finished or not started.
