.. ----------------------------------------------------------------------------
.. slice-08-row-matched-clears.rst
.. Slice layout of the RTL with row-matched clears
.. ----------------------------------------------------------------------------

===============================================================
Slice run 08: layout of the RTL with row-matched wheel clears
===============================================================

``1ca42ed`` changes the timer wheel and the expiry select again (design
review, implementation findings 5 and 6), so the slice is laid out once more
from an empty build, and the top on its views. The slice's flow inputs are
those of run 07 except the RTL: the stages were built by ``make slice-gds
slice-abstract FLOW_CORES=8`` at ``1ca42ed`` in a fresh clone, and the top's
by ``make top-final FLOW_CORES=8`` beside the slice's repair.

1. Placed and routed slice (s12)
================================

The floorplan and scan stages passed, and the placed slice read (``make
slice-place``, ``3_report.log``)::

    setup wns                           3.6 ps
    hold wns (ideal clock)              2.2 ps
    window-update loop slack           15.9 ps (4 context banks, 4532 registers)
    placed cells                      30571
    utilization                        58.2 %

The loop's estimate at placement is 20.8 ps below run 07's s11c (36.7 ps),
on a path from ``newest[124]`` back to ``newest[92]`` inside the window
update, which neither mend touches. Global routing had no overflow (M3 at
69.1%), and its repair, with the margins of slice run 06, left the clock
at +29.3 ps and inserted 332 hold buffers.

Detailed routing took 6,409 s on 8 threads (1 h 47 min, 16.0 GB at its
peak) and ended with no violation after seven passes (12,983, 2,584,
2,023, 127, 11, 6 and 0 violations). The flow's final report of the routed,
extracted slice::

    setup wns -73.2 ps, tns -794.3 ps, 18 endpoints (SS)
    hold  wns  -0.4 ps, 1 endpoint (FF), u_release_sequencer/rls_data[88]
    max slew violation count 13 (row_frags[10] D pins, up to 326.5 ps against 320)

The worst path is implementation finding 2's: from the ingress queue's
count through the head's window (``head_data[1]``) to the fragment map's
128-row select and ``u_window_update/stored_frags[25]``. Two of its nets
carry 65 and 69 loads with 209 and 250 ps of slew at their far loads and
69 and 81 ps of wire delay; run 07's s11d missed by 25.9 ps on the same
path. The slew misses are the D pins of ``row_frags[10]`` in 13 rows, one
net broadcast to the 128 rows of the map. The routed slice, as
``flow/scripts/report_routed.tcl`` draws it, is
``doc/images/slice_routed_s12.png``.

2. Routed repair (s12e)
=======================

The flow's repair of record until now, threshold swaps with clock buffers
for far leaf sinks (``SLICE_ECO_MOVES=vt``), put 3 clock buffers beside far
sinks, swapped 49 cells to SLVT and routed the 6 nets of the buffers. Its
router stopped five minutes into its first pass::

    [ERROR DRT-1231] Pin u_release_sequencer/entry\[285\]$_DFFE_PP_/SI does not have access point

That net (``u_release_sequencer/_0196_``) was not touched by the repair.
Swaps change no net, so they could not have mended the 13 slew misses in
any case. The repair of s12 is therefore the full repair
(``SLICE_ECO_MOVES`` empty), with the same clock buffers and the DRT-1231
net routed again::

    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 4 nets.
    [INFO RSZ-0094] Found 27 endpoints with setup violations.
    [INFO RSZ-0051] Resized 18 instances: 2 up, 0 up match, 0 down, 16 VT
    [INFO RSZ-0032] Inserted 3 hold buffers.
    [INFO FLW-0961] 9 cells added, 2 resized, 15 swapped to another Vt, 2 moved, 25 nets to route

Its setup repair ended at +11.2 ps with the routed parasitics of untouched
nets and estimates for the 25 new or changed ones, with the loop's 60 ps
held back. The router visited the whole slice again (1,708 and 875
violations in its first two passes, about 20 minutes each beside the top's
routing) and stopped in the third pass at DRT-1231 on the scan input of
``u_release_sequencer/g_late[3].late_data[24]``, net
``u_release_sequencer/_0672_``, which the repair had not touched either.
Both failing pins are SI pins of release-sequencer flip-flops.
``SLICE_ECO_NETS`` in ``flow/flow.mk`` now names both nets. That run, s12e
(the same repair, 26 nets), routed with no violation after eight passes
(1,714, 875, 836, 6, 3, 3, 0 and 0 violations) in about 70 minutes, beside
the top's repair for its first half, and wrote the repaired slice's GDS and
views. Extracted::

    [INFO FLW-0964] after the repair: setup -25.4 ps (10 endpoints under 0), hold 5.5 ps, 0 pins over the slew limit

The slew misses are mended, and the setup gap from the repair's estimate
(+11.2 ps) to the extraction is 36.6 ps; its paths were not read, and
s12e's sign-off has not been run.

3. Top on s12's views (t23)
===========================

``make top-final FLOW_CORES=8`` built the top on s12's views beside the
slice's repair: placement (setup -182.0 ps and hold -71.7 ps with ideal
clocks, 34,938 placed cells), the planned clock tree, global routing with
no overflow and detailed routing in 3,176 s (53 min, 16.1 GB) with no
violation after six passes (13,729, 2,124, 1,678, 32, 4 and 0). The flow's
final report of the routed, extracted top::

    setup wns -18.6 ps, 1 endpoint (SS)
    hold  wns -23.0 ps, tns -67.7 ps, 16 endpoints (FF)
    max slew violation count 1

The routed repair (``make top-eco``'s first stage, every signal net routed
again) added 315 cells (7 clock buffers beside far leaf sinks, 37 buffers
beside slow slice inputs, and the hold and slew repair), resized 1 and
swapped 5, and its router ended with no violation after six passes
(13,983, 2,240, 1,584, 34, 18 and 0), in about an hour beside the slice's
repair. Extracted::

    [INFO FLW-0964] after the repair: setup -2.6 ps (3 endpoints under 0), hold 5.2 ps, 0 pins over the slew limit

Its GDS and the ports stage are still to run, and its three setup misses,
read on s12's views, were not looked at.

4. Threshold swaps on the extracted repair (s12s)
=================================================

s12e's ten misses were read on its final database with its extracted SPEF at
SS (an OpenROAD session of the flow's variant, ``report_checks``): every one
ends at ``u_window_update/stored_frags[*]`` on the path of section 1, from
``u_ingress_queue/count[0]`` through the head window's two broadcast nets
(65 and 69 loads, 65 and 75 ps of wire delay, 198 and 231 ps of slew at the
far loads) to a BUFx6f whose 45 ps wire reaches the D pin with a 139 ps
edge. The launch clock arrives 60 ps after the capture clock (375.7 against
315.6 ps, 29.0 ps of it given back as common path). Of the 1,115 cells on the
worst 30 endpoints' paths, 919 were LVT and 196 SLVT.

The slice's repair is therefore two sessions now (``flow/flow.mk``): the
full repair of section 2 is written as the variant ``repair`` and gets the
stock final report and its extraction (``make slice-repair``); a second
session of ``flow/scripts/eco_route.tcl`` (``ECO_MOVES=vt``,
``ECO_SOURCE_VARIANT=repair``) reads that extraction and swaps the cells of
the worst path, LVT to their SLVT twins, path after path, with the loop's
60 ps held back as before, and writes the variant ``eco``, the slice of
record. A swap keeps pins and blockages, so no wire moves and nothing is
routed again. The run s12s (``make slice-eco slice-eco-abstract
FLOW_CORES=8`` at ``5d910e2``, with s12e's results kept as the variant
``repair`` under the same key)::

    [INFO FLW-0960] routed: setup -25.4 ps (10 endpoints under 0), hold 5.5 ps, 0 pins over the slew limit
    [INFO FLW-0967] 45 cells swapped to SLVT, no cell moved, no net routed again
    [INFO FLW-0964] after the swaps: setup 12.8 ps (0 endpoints under 0), hold 5.5 ps, 0 pins over the slew limit

The final report's own extraction read 12.82 ps as well, with no slew miss.

Sign-off of s12s, first with ``--record`` and then with the release bars
(``signoff run signoff/rob_slice.toml --release -j 4``)::

    SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

===================================  ===========
Figure (sign-off of s12s)            Value
===================================  ===========
Setup, worst (func, SS)              +12.8 ps
Hold, worst (func, FF)               +5.5 ps
Setup, shift mode, SS                +3.85 ns
Placed cells                         33,179
Cell area                            5,029.6 um2
Power                                70.38 mW
IR drop                              0.46 % (3.2 mV)
Clock skew                           92.5 ps
Port skew                            47.9 ps
Wire length                          298,362 um
===================================  ===========

The window-update loop on the signed-off slice (``make loop-slack``)::

    LOOP SLACK 74.3 ps, margin 60 ps met

The excerpts of this sign-off are in ``runs/reports/rob_slice``.

5. Slide revision of s12s
=========================

``eco/slide_gates.py`` stopped on the new netlist::

    slide_gates: u_window_update/_30217_ is a OR3x1_ASAP7_75t_L, not a AO21x1

Synthesis of the mended RTL gives the record's tail and slot write as AND2
products behind an OR3 and an OR2, where the netlist of the previous slice
had an AO21 and an AO32 with the flush term on a pin of their own. The
generator now looks for the product of ``~frag_first`` (or ``frag_first``)
and ``is_flush`` as such a pin pair or as an AND2 behind OR gates whose
inputs feed nothing else; the write's product may also feed the newest
register's ``held_flush`` bit, which takes the slide as the RTL patch says
(``held_flush = (is_flush & frag_first) | slide_held``), and its own merge
gate is then left out. The patch made from the slice of record: 236 cells
and 19 pins moved (the limit is 300 cells).

The slide slice (``make slice-slide slice-slide-abstract FLOW_CORES=8`` at
``5d910e2``) placed the patch, estimated +12.8 ps after 49 threshold swaps,
and routed it with no violation. Extracted, the patch read::

    [INFO FLW-0960] routed: setup -221.6 ps (13 endpoints under 0), hold 5.3 ps, 0 pins over the slew limit
    [INFO FLW-0967] 19 cells swapped to SLVT, no cell moved, no net routed again
    [INFO FLW-0964] after the swaps: setup -167.7 ps (10 endpoints under 0), hold 5.3 ps, 0 pins over the slew limit

The worst path runs from a context bank through the slide's decision terms
to ``arm_valid``: the new ``arm_valid`` term (an AND4x1, which the generator
adds because synthesis merged ``arming`` into the gate in front of
``arm_valid``) stood at (25.9, 70.7) um, 85 um from its other pins near
y = 155 to 190 um. The slide ECO places a new cell at the mean of one point
a net, and for the term's ``rst_n`` that point was the driver of a copy
whose loads lie at the slice's south edge; the NOR2x1 before it drove
24.8 fF with a 265 ps edge, and the term 17.6 fF with 206 ps. The swaps
stop at a path with nothing left to swap, as this one was. Its sign-off
run was stopped.

``flow/scripts/eco_slide.tcl`` now leaves out the point of an input net with
more than 16 pins (``ECO_PLACE_FANOUT``) when the cell has other pins. The
second build (at ``f2c5aa6``)::

    [INFO FLW-0719] placed, new nets estimated: setup -192.7 ps (10 endpoints under 0), hold 5.5 ps, 0 pins over the slew limit
    [INFO FLW-0720] after 49 threshold swaps: setup 12.8 ps (0 endpoints under 0), hold 5.5 ps, 0 pins over the slew limit
    [INFO FLW-0960] routed: setup -75.7 ps (9 endpoints under 0), hold 4.8 ps, 0 pins over the slew limit
    [INFO FLW-0967] 54 cells swapped to SLVT, no cell moved, no net routed again
    [INFO FLW-0964] after the swaps: setup -9.0 ps (1 endpoints under 0), hold 3.2 ps, 0 pins over the slew limit

The one miss is the same ``arm_valid`` path, now every cell of it SLVT: the
NOR2x1 ``slide_cell_155`` drives 16.0 fF with a 171 ps edge (75.5 ps) and
the AND4x1 term 9.7 fF with 124.5 ps (91.5 ps). Both are x1 cells on wires
of tens of um, and stronger cells there, or the term beside ``arm_valid``,
would take back more than 9 ps; neither has been tried, and the slide
revision's sign-off has not run on this build. The placement estimate
read the patch 90 to 230 ps better than the routed extraction in both
builds; the cause was not looked for.

6. The top on the slice of record
=================================

The top's routed repair t23e was written to GDS with the slice of record
(``make top-eco``) and timed by sign-off alone through the slice's views
(``make top-trial-timing TRIAL_TIMING_VARIANT=eco``)::

    fail setup/func/SS: -0.019613 ns (at least 0), scan_in[3] to u_slice3/scan_in[0]; 4 of 29500 endpoints miss
    fail setup/shift/SS: -6.6464 ns (at least 0), scan_en to u_slice7/scan_en; 4091 of 43912 endpoints miss
    fail setup/shift/TT: -2.9052 ns (at least 0), scan_en to u_slice7/scan_en; 611 of 43912 endpoints miss
    fail setup/shift/FF: -1.2525 ns (at least 0), scan_en to u_slice7/scan_en; 2 of 43912 endpoints miss
    fail port_skew/func/SS/core_clk: 0.075612 ns (at most 0.05555), ingress_data[453]$_DFF_P_/CLK at 0.7893, mean 0.865; 114 of 534 port registers over
    fail slew/func/TT: 167.52 ps (at most 60), u_reset/core_retime_n$_DFF_P_/CLK; 1 of 14321 pins over

The first and the last are the repeater stage's to mend, as on t20e (top
run 09). The shift-mode misses are new with implementation finding 4's
constraints, which time ``scan_en`` against the shift clock: the flow
holds its setup false (``FLOW_SCAN_ENABLE_FREE``), and the placer's repair
had strung the net's 14,412 loads on a chain of 309 buffers of about 55
loads each, one after the other. From the port's 3.0 ns input delay the
edge reached slice 7's pin at 14.37 ns, 10.4 ns later, against the slice
view's 2.74 ns of setup inside the slice. The repeater stage now takes the
chain out and builds a tree in its place (``ECO_SCAN_ENABLE`` in
``flow/flow.mk``): the loads are halved along the longer side of their box
down to groups of at most 60, each with a BUFx6f, each pair of groups under
a BUFx8, each slice pin with a BUFx6f of its own, and BUFx8 repeaters every
80 um from the port to the root. Its dry run (``make top-ports-dry``) on
t23e::

    [INFO FLW-0781] scan enable: 309 buffers out, 524 in a tree over 14412 loads
    [INFO FLW-0751] repeaters placed, 1658 nets estimated: setup 28.6 ps (0 endpoints under 0), hold 5.3 ps, 0 pins over the slew limit

On its estimate the edge reaches the slices' pins 0.75 to 0.80 ns after the
port at SS (2,103 to 2,156 ps with the functional SDC's 450 ps input delay
and the reference clock's 905 ps); with shift mode's 3.0 ns that leaves
about 3 ns before the slices' 2.74 ns of setup. The tree's hold in the
estimate is at least 440 ps.

A trial of the stage on t23e, t24 (variant ``ports_t24``, the flow's command
for ``make top-ports`` at ``2d9436d`` run directly with the 91 pins of the
base revision's flat timing below in place of
``flow/rob_top/flat_hold_pins.txt``), put in 48 repeaters, 91 hold buffers,
the tree and one moved clock buffer, took 30 buffers out and routed every
net again to no violation::

    [INFO FLW-0781] scan enable: 309 buffers out, 524 in a tree over 14412 loads
    [INFO FLW-0756] 48 repeaters, 91 hold buffers and 1 moved clock buffers in, 30 buffers out, 0 swapped, 1088 nets to route
    [INFO FLW-0759] after the repeater ECO, 1088 nets estimated: setup 28.6 ps (0 endpoints under 0), hold 5.4 ps, 0 pins over the slew limit

Its final report and sign-off's timing alone (``make top-trial-timing
TRIAL_TIMING_VARIANT=ports_t24``) passed every slack, electrical and
constraint check, and failed one::

    fail port_skew/func/SS/core_clk: 0.076443 ns (at most 0.05555), ingress_data[453]$_DFF_P_/CLK at 0.7966, mean 0.873; 104 of 534 port registers over

======================================  ==========
Figure (sign-off timing of t24)         Value
======================================  ==========
Setup, func, SS / TT / FF               +11.5 / +137.6 / +208.4 ps
Hold, func, SS / TT / FF                +10.4 / +10.3 / +7.0 ps
Setup, shift, SS                        +2.99 ns
Clock slew, worst                       46.3 ps
Clock skew                              119.4 ps
Port skew, ``core_clk``, SS             76.4 ps (limit 55.6)
======================================  ==========

t24 is not the top of record: its hold list lacks the slide revision's
flat timing, its port skew fails, and neither the slide revision's top nor
any check past timing has run on it.

The port-skew miss is the ingress registers': 114 of the 534 core-clock
port registers are more than 55.6 ps (5% of the period) from their mean,
the earliest ``ingress_data[453]`` 75.6 ps ahead. The ingress registers are
384 of the 534, so moving their clock moves the mean with them; on
register arrivals read from t23e's sign-off SPEF at SS, ``ingress_data``
spans 839 to 891 ps and the output registers ``u_merge/u_output/rel_data``
sit near 933 ps. The tree step's plan gives the ingress chains a lead of
35 ps (``CTS_PLAN_INGRESS_LEAD``); t21 passed this check with the same
plan. Neither the cause of the larger spread on t23 nor a remedy has been
worked out in this record.

Flat timing of t23e across both levels (``tests/flat/flat_timing.sh`` on
the two sign-off folders, ``FLAT_NEAR_SETUP_PS=100``), base revision::

    FLAT func SS setup -62.9 ps hold -15.8 ps tns -162.6 ps
    FLAT func FF setup 144.6 ps hold -4.7 ps tns 0.0 ps

and ``scripts/flat_hold_pins.py --margin 5 --setup-floor 85`` on its four
logs chose 91 pins (t20e's list had 376). ``flow/rob_top/flat_hold_pins.txt``
still holds t20e's list: the slide revision's flat timing has not run, and
the list of record needs both.

7. What failed or went unchecked
================================

- The slide revision is not signed off: its slice misses setup by 9.0 ps at
  SS on one endpoint on the flow's extraction (section 5).
- The top is not signed off in either revision. Its repeater stage has not
  run on t23e (its dry run has), and the port-skew miss of its ingress
  registers has no remedy yet.
- The scan enable tree is judged by sign-off's timing alone on the trial
  t24, whose hold list came from the base revision only.
- A third slide build, with x2 cells on the decision terms' outputs and the
  ``arm_valid`` term (``611c2ae``), was running when this record was
  written; its result is not in it.
- The slice's own scan enable is also a chain inside the slice: its view
  gives the slice pin 2.74 ns of setup at SS. Sign-off of the slice passes
  shift mode with 3.85 ns to spare, and the slice's tree was not rebuilt.
- The swaps of s12s were chosen on s12e's extraction; the final
  report's new extraction read the same slack, and sign-off read +12.8 ps.
- The stages of s12s ran in the build of sections 1 to 3, s12e's results
  moved by hand from the variant ``eco`` to ``repair``, with the repair's
  key unchanged; ``make`` from an empty build has not run them in one go.
