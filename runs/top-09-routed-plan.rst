.. ----------------------------------------------------------------------------
.. top-09-routed-plan.rst
.. The planned top through its routed repair and repeater stage (t20e, t21),
.. and the SLVT trunk trial t22a
.. ----------------------------------------------------------------------------

========================================================================
Top run 09: the planned top repaired, repeated and judged; an SLVT trunk
========================================================================

Top run 08 built the planned top t20 to routing, and its routed repair stopped
at FLW-0963 with one net unrouted. This record takes t20 through the routed
repair (t20e) and the repeater stage (t21) to its sign-off, which passes 29
of 30 checks, and records the trial
t22a, the same plan with its trunk and split in SLVT cells. Every run here
was made at eight threads in one build folder; the stages of t21 were run by
the flow's own commands, the repeater stage from the command line that
``make top-ports`` gives (section 4).

1. The routed repair: a net without route guides
================================================

The routed repair (``flow/scripts/eco_route.tcl``) was run again on t20 as a
scratch variant that stops before the detailed route, with a check after the
incremental global route for nets that have neither wires nor guides. It
named the same net as the detailed route had left unrouted::

    [INFO FLW-0961] 277 cells added, 3 resized, 10 swapped to another Vt, 3 moved, 546 nets to route
    [ERROR FLW-0973] 1 nets without wires have no route guides: net10408

The repair had put a buffer beside ``u_slice6/scan_in[0]``, whose input edge
was slow (``block_input_buffer_23``); its own slew repair then buffered the
wire ahead of it (``wire10411``), and the setup repair's unbuffer move removed
``block_input_buffer_23`` again, which left ``net10408`` from ``wire10411`` to
the slice pin. The incremental global route routed every other changed net,
but gave this one no guide, and the detailed router, which routes a net only
along its guides, passed over it without a marker.

Two remedies were tried on the scratch variant. Keeping the buffers beside
block inputs from the repair (``set_dont_touch``) stopped the slew repair,
which must buffer the wire ahead of such a buffer (RSZ-3006). Connecting the
net's pins again inside a second incremental round left it without guides
(FLW-0973 again). In a session on the database that the stopped repair had
written, moving its pins to a new net inside an incremental round gave the
new net 19 guides; the new net now takes the old one's name. That is now part of the
shared routing step (``finish_global_route`` in
``flow/scripts/eco_common.tcl``), and a net still without guides after the
second round stops the stage there, minutes in, rather than after the
detailed route. The routed repair of t20 then routed clean::

    [INFO FLW-0974] 1 nets without wires have no route guides, routed again: net10408
    [INFO FLW-0964] after the repair: setup -2.6 ps (1 endpoints under 0), hold -5.1 ps, 0 pins over the slew limit

The result is t20e: 277 cells added, every signal net routed again, zero
router markers.

2. The ECO scripts written once
===============================

The three sessions on a routed level, ``eco_route.tcl`` (routed repair),
``eco_ports.tcl`` (repeater stage) and ``eco_slide.tcl`` (slide ECO), repeated
their loading, parasitics, state report, threshold swaps, list of touched
nets, wire removal, detailed route, checks, fill and writing. These now stand
once in ``flow/scripts/eco_common.tcl``, which each script sources; each
script keeps only what it changes. The stage keys of the slice's repair, the
slide ECO and the top's two stages name the new file.

The slice's stages were built again on the new scripts: the slice's repair
(variant eco, 91 threshold swaps), the slide ECO (variant slide_patch) and
the slide's swaps (variant slide, 36 swaps, setup +0.7 ps and hold +4.5 ps as
in e01), with the slide slice's views. ``scripts/layout_manifest.py`` then
compared the build with release run 03's manifest: all 22 files of the slice
and slide slice (netlists, DEF, SPEF, GDS, LEF and Liberty views) are equal.

The shared threshold swap was later split into two forms (section 4). The
slice's stages keep the first, whose steps are those by which they were built,
but they were compared with the manifest before that split and not built
again after it.

3. Flat timing of t20e: the views' clock-to-output
==================================================

Sign-off of t20e's timing alone (``make top-trial-timing
TRIAL_TIMING_VARIANT=eco``, through the slices' views) read three misses, all
of them for the repeater stage to mend::

    fail setup/func/SS: -0.018551 ns (at least 0), scan_in[5] to u_slice5/scan_in[0]; 1 of 29500 endpoints miss
    fail hold/func/FF: -0.003358 ns (at least 0), in_tdata[130] to ingress_data[130]$_DFF_P_/D; 1 of 29500 endpoints miss
    fail slew/func/TT: 79.073 ps (at most 60), u_reset/core_retime_n$_DFF_P_/CLK; 1 of 14321 pins over

Flat timing across both levels (``tests/flat/flat_timing.sh`` on that
sign-off folder and the slice's, in both revisions) read hold far worse on
the feeders' release-data registers, which slice outputs drive::

    FLAT func SS setup -31.7 ps hold -26.3 ps tns -57.3 ps
    FLAT func FF setup 182.6 ps hold -8.2 ps tns 0.0 ps

Its worst path runs from ``u_slice3/u_release_sequencer/rls_data[69]`` to
``g_feeder[3].u_feeder/rls_data_q[69]``. Flat, the launch leaves slice 3's
tap at 510.4 ps, reaches the slice register at 790.0 ps behind the slice's
clock gate and the data pin at 880.4 ps: 370.0 ps after the tap with the
early derate. The capture register, on the slice 3 chain, is clocked at
963.1 ps, and the common path to the tap credits 69.6 ps back. The slices'
views give the least clock-to-output as 415.9 ps at SS (specification,
section 6.2, Q), about 25 ps more than flat timing's 370.0 ps with the
derate taken off (389.5 ps), so the top, through the views, reads hold on
these paths that much better. The views are written with the SDC's driving
cell on the slice's clock port (``flow/scripts/abstract.tcl``), while the
top's tap drives that same pin, and ``signoff help closing`` gives such a
view about 25 ps of that cell's delay in every arc on this kit; that
matches, but no view without the driving cell was written to confirm it. On t17 the
thousands of hold buffers on these paths hid the difference (top run 06 read
3 ps); the plan's shared tap leaves the paths near their window's edge, so it
shows.

The views are an input of every top stage from synthesis on, so writing them
without the driving cell rebuilds the top. For t21 the repeater stage's list
of flat-hold pins takes the difference instead: ``scripts/flat_hold_pins.py``
read the flat logs of t20e in both revisions and modes, with the setup list
raised to 100 ps (``FLAT_NEAR_SETUP_PS``), and chose every top endpoint under
5 ps of hold at SS or FF, refusing any with under 85 ps of setup::

    FLAT HOLD PINS: 376 pins (376 not in the earlier list), 8 endpoints inside the slices left out

=============================================================  =====
Pins in the list (``flow/rob_top/flat_hold_pins.txt``)          Count
=============================================================  =====
Feeder release data (``g_feeder[*].u_feeder/rls_data_q``)         344
Feeder read data (``g_feeder[*].u_feeder/access_rdata``)           17
Bridge write data and address (``u_bridge/access_*``)               9
Other top registers (one each of ``send_data_q``, ``state``,         5
``entry_data``, ``ingress_data[130]``, ``core_retime_n``)
Output port ``scan_out[7]``                                          1
=============================================================  =====

Each pin gets an HB3xp67 (about 40 ps at SS and 23 ps at FF), enough for the
worst, -26.3 ps at SS and -8.2 ps at FF, with 12 ps to spare. The output
port is the first in such a list; the stage now puts the cell between the
port's driver and the port.

4. The repeater stage: t21
==========================

The repeater stage (``flow/scripts/eco_ports.tcl``) changed in three places
for the planned top:

- the flat-hold pins above, with HB3xp67 in place of BUFx2
  (``ECO_HOLD_BUFFER``), output ports included;
- ``u_reset/core_retime_n`` at the west edge hangs on a BUFx12f of the
  centre's subtree 71 um away, which drives five other sinks, so moving that
  buffer (as on t15c) would move their clock too. The stage now gives the
  register a BUFx8 of its own in the middle of that wire and leaves the
  driver in place;
- threshold swaps before routing until setup reaches 10 ps on the estimate
  (``ECO_SWAP_MARGIN``), over the worst hundred endpoints of every path group.
  The first dry run made none: the shared swap read the first path group's
  worst path, which was ``axil_clk``'s, and it converted the slack from the
  SDC's unit a second time, so that any positive slack passed. The slice's
  stages were built with that form (s10e stopped at +0.2 ps), and keep it.

Its dry run on t20e (``make top-ports-dry``)::

    [INFO FLW-0747] u_slice4/scan_in[0]: 20.9 ps, 379 um from scan_in[4]; 4 buffers out, 10 repeaters in
    [INFO FLW-0747] u_slice5/scan_in[0]: -2.6 ps, 456 um from scan_in[5]; 5 buffers out, 12 repeaters in
    [INFO FLW-0748] clock buffer clock_port_buffer_1 of u_reset/core_retime_n$_DFF_P_ from new to (41.3, 224.6) um, 5 other sinks on its driver
    [INFO FLW-0766] 376 named pins for delay buffers
    [INFO FLW-0751] repeaters placed, 785 nets estimated: setup 1.4 ps (0 endpoints under 0), hold 6.6 ps, 0 pins over the slew limit
    [INFO FLW-0768] after 17 threshold swaps toward 10 ps of setup: setup 10.5 ps (0 endpoints under 0), hold 6.6 ps, 1 pins over the slew limit

The stage ran on t20e with these settings as the build t21a (the flow's
command for ``make top-ports``, run directly since the routed repair's key
had moved with a script that does not change its result, section 2). It
routed every net again to zero markers::

    [INFO FLW-0756] 22 repeaters, 376 hold buffers and 1 moved clock buffers in, 9 buffers out, 2 swapped, 785 nets to route
    [INFO FLW-0759] after the repeater ECO, 785 nets estimated: setup 10.5 ps (0 endpoints under 0), hold 6.6 ps, 0 pins over the slew limit

Sign-off of t21a with the release bars (``signoff run signoff/rob_top.toml
--release``) passed 28 checks, among them slack (setup +19.1 ps, hold +5.8
ps), clocks (the slew at ``u_reset/core_retime_n`` within 60 ps at TT),
electrical, DRC, LVS, IR drop and mutants. Two failed. ``levels``: the slice
sign-off folders had been copied from release run 03's build, and their GDS
is equal to this build's by the layout manifest (dates set to zero), not byte
for byte, so no slice run had judged this GDS. ``record``: with no slice run,
the top's power is the top's own, 14.591 mW, where t17's 574.88 mW holds the
eight slices' 70.05 mW each; and the cell area, 8,004.6 um2 against t17's
8,838.1, moved by more than the 2% of ``runs/signoff.csv``.

Flat timing of t21a then read hold met in both modes at SS and FF, +3.4 ps
at SS and +4.1 ps at FF, and one setup miss at SS inside slice 6::

    FLAT func SS setup -28.8 ps hold 3.4 ps tns -30.2 ps
    FLAT NEAR func SS setup -28.81 u_slice6/u_window_update/g_frag_row[14].row_frags[21]$_DFFE_PP_/SI

The route from ``scan_in[6]`` reached ``u_slice6/scan_in[0]`` from the
routed repair's ``wire10411``, about 125 um away, with a 202 ps edge (the
repair's unbuffer move had taken out the buffer beside the pin, section 1),
and the slice's first buffer behind the pin then took 139.6 ps. Through the
view, which takes a sharp edge at the pin, the top read +36.4 ps there, over
the stage's 30 ps, so the stage had left the route. The stage now also
rebuilds every block input route whose edge at the pin is over 75 ps
(``ECO_BLOCK_INPUT_SLEW``, the routed repair's figure for a slow input). Its
dry run on t20e rebuilt that route with 14 repeaters (+55.5 ps through the
view) and left two short routes of about 76 ps edges alone::

    [INFO FLW-0769] u_slice6/scan_in[0]: 188.8 ps edge, 43.8 ps of setup, rebuilt for its edge
    [INFO FLW-0747] u_slice6/scan_in[0]: 43.8 ps, 534 um from scan_in[6]; 5 buffers out, 14 repeaters in
    [INFO FLW-0753] u_slice6/scan_in[0]: setup 55.5 ps (was 43.8) at slow, hold 186.7 ps at fast, 14 repeaters for wire10411, place8470, place8471, place8472, wire2958

The stage then ran again on t20e as t21, and the slice's own sign-off was
run on this build's slice (the slide slice's was started and then stopped,
section 6).

t21's stage rebuilt the three scan-input routes into slices 4, 5 and 6 and
routed every net again to zero markers::

    [INFO FLW-0756] 36 repeaters, 376 hold buffers and 1 moved clock buffers in, 14 buffers out, 2 swapped, 804 nets to route
    [INFO FLW-0759] after the repeater ECO, 804 nets estimated: setup 10.5 ps (0 endpoints under 0), hold 6.6 ps, 1 pins over the slew limit

The slice's own sign-off ran again on this build (``SIGNOFF PASS rob_slice``
with ``--release``, 29 checks, with release 1.0's figures: setup +0.2 ps,
hold +4.2 ps, 70.052 mW). Sign-off of t21 with the release bars:

Sign-off of t21 with the release bars (``signoff run signoff/rob_top.toml
--release``, 14 threads) passed 29 checks and failed one::

    FAIL  record       18 of 19 items passed, 0 s
            fail cell_area_um2: 8005.7, recorded as 8838.1 (within 177)
    figures: ... cell_area_um2=8005.7 wire_length_um=6.0629e+05 power_mw=575.01 period_ns=1.111 setup_slack_ns=0.014315 hold_slack_ns=0.006972 ...
    SIGNOFF FAIL rob_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Slack, clocks (clock slew 48.5 ps at TT, within 60), electrical (slew
0.2823 ns against t17's 0.3168), DRC, LVS, IR drop, levels, goals and
mutants pass. ``record`` compares the figures with ``runs/signoff.csv``,
which holds release 1.0.1's; the cell area is 9.4% below t17's, outside the
file's 2%. The file is renewed with the release run, not here, so t21 is not
signed off. The power, with each slice's 70.05 mW from its own run, is
575.01 mW against t17's 574.88 mW. Sign-off's mean register arrival of
``core_clk`` is 881.9, 670.6 and 549.3 ps at SS, TT and FF (``axil_clk``
842.6, 621.7 and 489.3 ps).

The slide revision's top of t21 (its GDS merged with the slide slice's) and
its sign-off were not run in this record.

Flat timing of t21 (``make flat-timing``, base revision) met hold in both
modes, +3.7 ps at SS and +3.8 ps at FF (t17: +1.6 ps at FF), and the
register behind slice 6's scan input now keeps +16.1 ps at SS (t21a: -28.8
ps). It still misses setup
at SS by 0.7 ps on three registers inside the slices, on a path that starts
and ends in slice 1's release sequencer::

    FLAT func SS setup -0.7 ps hold 3.7 ps tns -1.4 ps
    FLAT NEAR func SS setup -0.71 u_slice1/u_release_sequencer/beat_seq[15]$_DFFE_PP_/D
    FLAT NEAR func SS setup -0.59 u_slice4/u_release_sequencer/beat_seq[15]$_DFFE_PP_/D
    FLAT NEAR func SS setup -0.14 u_slice0/u_release_sequencer/beat_seq[15]$_DFFE_PP_/D

The slice alone keeps +0.2 ps there. In flat timing the slice's root buffer
takes its edge from the top's tap, which also drives the heads of the slice
and landing chains, rather than from the BUFx4 of the slice's SDC alone; its
clock paths behind the common root then differ slightly, and the derates take
about 0.9 ps more. t17's feed read +1.1 ps at SS. A tap of its own for the
slice pin, or a stronger tap, is the top's remedy; it changes the tree and
was not run. The check stays failed for t21 (FLAT FAIL).

Hold buffers of t21 by class (``make top-hold-causes`` on its sign-off
folder, SS; a buffer that several endpoints share counts for each)::

    build/signoff/rob_top/layout/final.v: 1793 hold buffers among 40494 standard cells (hold<n> 1417, flat_hold_<n> 376)
    start -> end             ends buffered buffers
    feeder -> landing        8043      791     792
    port -> other             385      363     697
    parser -> skid            425      200     200
    axil -> bridge             51       44     139
    merge -> merge           1824      101     101
    port -> axil               52       52      80

``scripts/vt_share.py``: the top's 40,494 cells hold 313 SLVT (0.77%), the
base engine 286,950 cells, 3,777 SLVT (1.32%).

Flat timing of the slide revision on t21 (``tests/flat/flat_timing.sh`` with
the slide slice's sign-off folder of release run 03, whose netlist and SPEF
equal this build's by the layout manifest, and t21's sign-off folder; the
slide revision's top shares t21's netlist and parasitics) passes::

    FLAT func SS setup 0.7 ps hold 4.6 ps tns 0.0 ps
    FLAT func FF setup 215.1 ps hold 3.6 ps tns 0.0 ps
    FLAT PASS

The routed top t21, drawn by ``flow/scripts/report_routed.tcl``, is
``doc/images/top_routed_t21.png``.

5. Trial t22a: the trunk and split in SLVT
==========================================

On t20 the trunk and split take 13 BUFx12f stages, about 23 ps each at SS,
and reach the taps at about 330 ps: most of the slice pins' 527 to 563 ps.
Their pitch is near the best for that cell on these layers (a stage's delay
grows by about 1 ps per fF of wire), so fewer stages would not be faster;
faster cells would. Trial t22a is t20's plan from the placed top of record
with ``CTS_TRUNK_BUFFER = BUFx12f_ASAP7_75t_SL``, the tree step and global
route run by the flow's commands for a variant of its own.

============================================  =============  =============
Figure                                        t20            t22a
============================================  =============  =============
Tree step: hold buffers                       926            871
Tree step: slice groups' mean at SS           773.6 ps       712.8 ps
Global route: hold buffers                    378            455
Global route: mean register arrival, SS       876.3 ps       821.2 ps
Global route: mean register arrival, FF       540.3 ps       535.0 ps
Global route: hold repair endpoints           585            381
Global route: setup, worst                    -21.5 ps       -28.1 ps
                                              (1 endpoint)   (1 endpoint)
Global route: hold, worst                     +8.0 ps        +8.0 ps
Global route: overflow                        0              0
============================================  =============  =============

The worst setup in both is ``u_slice5/scan_in[0]``, a scan-port route that
the repeater stage rebuilds. The SLVT trunk takes 55 ps off the mean
register arrival at SS and 5 ps at FF on the global route, and leaves the
leads, which count from the taps, where they were.

Trial t22a was carried through routing (the flow's route, fill and final
steps for its variant) and the routed repair (``make top-eco-trial
CTS_TRIAL=t22a``). Before the repair its routed layout read setup -143.7 ps on
``scan_in[5]`` to ``u_slice5/scan_in[0]``, a route that the repeater stage
rebuilds, and hold -17.7 ps. The repair met the same unguided net as t20's
(``net10415``) and routed it::

    [INFO FLW-0961] 288 cells added, 1 resized, 3 swapped to another Vt, 1 moved, 567 nets to route
    [INFO FLW-0974] 1 nets without wires have no route guides, routed again: net10415
    [INFO FLW-0964] after the repair: setup 14.1 ps (0 endpoints under 0), hold 3.3 ps, 0 pins over the slew limit

Sign-off's timing alone (``make top-trial-timing``) on the repairs of both:

============================================  =============  =============
Figure                                        t20e           t22a, repair
============================================  =============  =============
``core_clk`` mean register arrival, SS        879.2 ps       814.1 ps
``core_clk`` mean register arrival, TT        668.4 ps       632.1 ps
``core_clk`` mean register arrival, FF        547.3 ps       531.9 ps
``axil_clk`` mean register arrival, SS / FF   843.0 / 489.5  794.8 / 461.4
Setup, worst                                  -18.6 ps       +14.1 ps
Hold, worst (FF)                              -3.4 ps        -0.2 ps
Port skew, ``core_clk``, SS (limit 55.6)      within         76.7 ps
Clock slew at TT (limit 60), core_retime_n    79.1 ps        71.2 ps
Hold buffers among standard cells             1,417 of       1,449 of
                                              40,095         40,106
============================================  =============  =============

t17 read 868.6, 662.6 and 542.4 ps. The SLVT trunk lowers the mean arrival
by 65 ps at SS, 36 ps at TT and 15 ps at FF against t20e, below t17 at every
corner, for 32 more hold buffers. Its ingress registers, though, run 76.7 ps
ahead of the mean at SS (``ingress_data[63]`` at 737.5 ps), and 115 of the
534 port registers break the port-skew limit: the ingress chains were already
35 to 47 ps ahead of the centre at the tree step, and the faster trunk moved
the mean more than the ingress groups. The ingress lead must be set again for
the faster trunk before t22a can be the flow's; it was not, in this record.

6. What failed or went unchecked
================================

- The stages of t20e, t21a, t21 and t22a were run in one build by the flow's
  own commands for each stage, not by one ``make`` call from an empty build;
  the routed repair's key had moved with ``eco_common.tcl``, whose change
  leaves that stage's result as it was, and its results were kept by hand.
  The release run of release 1.1 has not been made.
- The slices' views carry the driving cell's delay into every arc (design
  review, C11). The repeater stage's 376 delay cells make up for it on the
  endpoints that flat timing named; views without the driving cell, and a
  top rebuilt on them, are open.
- The mean register arrival of t21's tree is not lower than t17's. Trial
  t22a's SLVT trunk is lower at every corner but breaks the port-skew limit
  at its ingress registers; neither it nor its ingress lead was carried
  further.
- The range of register arrival and the slices' own registers' arrival were
  not measured for t21; the hand-off and the integration notes' clocking
  sections were not rebuilt.
- The hold buffers' largest classes on t21 are feeder to landing (792) and
  the input ports (697, ``make top-hold-causes``); the plan expected
  hundreds for the first and about 400 for the second.
- Two sign-off runs were stopped by hand: the slide revision's top of t21a
  and the slide slice's own run, to give t21's repeater stage the machine.
  t21's slide revision (its top's GDS and sign-off) was not run; its flat
  timing was, on the slide slice's sign-off folder of release run 03.
- t21's sign-off fails ``record`` on its moved cell area until
  ``runs/signoff.csv`` is renewed, and flat timing of t21 misses setup by
  0.7 ps at SS inside slice 1 (section 4): both stay failed, with their
  figures, in this record.
- The hold buffers on the input ports (697) and from feeder to landing
  (792) are well above the plan's figures; their causes were not sorted
  further in this record.
