.. ----------------------------------------------------------------------------
.. slice-07-wheel-mend.rst
.. Slice layout of the mended timer wheel
.. ----------------------------------------------------------------------------

=================================================
Slice run 07: layout of the mended timer wheel
=================================================

The timer wheel's mend (design review, implementation finding 3) changes the
slice's RTL, so the slice and, on its views, the top are laid out again from
an empty build by ``make signoff THREADS=8``. Three forms of the mend were
taken to layout. The first two were stopped by what the layout showed, and the
third needed a placement region for the window-update loop.

1. Ride-along clears and routing (s11a)
=======================================

At ``c35b44b`` a waiting clear of a wheel entry was written together with an
arm of the same row, so the arm's write data became one net for each of the
64 columns of each bank, where it had been one net for all. Global routing
ended after its 30 extra iterations with overflow around the wheel banks::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3              349406        226391           64.79%             0 /  1 /  6
    M4              277369         60233           21.72%             0 /  1 /  1
    M5              274731        101099           36.80%             0 /  2 / 28
    Total          1365737        508265           37.22%             0 /  4 / 35
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report named ``u_timer_wheel/g_bank[*].write_data`` nets and
the wheel's logic in the windows at x = 29.6 to 30.2 um, y = 135 to 138.5 um,
between the two wheel banks. ``dbe5866`` drops the ride-along: each window
has an armed flag, a row hands out only armed windows' entries, and the arm's
data is one net again. The bench's pair runs then read 900.09 Mpps in every
4,000 cycles, one bank or both.

2. Loop span (s11b, s11c)
=========================

The floorplan and scan check of the placed slice (``make slice-check``)
failed on ``dbe5866``::

    note: window-update loop span 57.1 um over 68 registers
    FAIL a window-update register sits 57.1 um from the context banks

The register was ``u_window_update/newest[8]``, the fragment-map write
select, at y = 107.5 um, between the context banks (y = 159.4 to 193.0 um) and
the fragment map rows it drives (4,096 flip-flops about y = 56 um). The
wheel's unit had grown to 3,556 cells between the banks, and release 1.0.1's
placement had held the span at 20.6 um. ``flow/scripts/loop_region.tcl``,
sourced after macro placement, puts the 195 ``newest`` and ``older``
registers of the window update into an inclusive region 19.0 x 11.0 um just
below the context banks, between their pin edges. On the same netlist:

==========================  =============  ==================
Figure, placed slice        No region      Region (s11c)
==========================  =============  ==================
Loop span                   57.1 um        19.1 um
Setup WNS at SS             +0.7 ps        +10.9 ps
Hold, ideal clocks          +0.2 ps        +4.9 ps
Loop slack at SS, estimate  44.6 ps        36.7 ps
Cells                       30,662         30,654
==========================  =============  ==================

The loop's estimated slack at placement is below the 60 ps that the slide
ECO keeps at the routed slice (``make loop-slack``); release 1.0.1's routed
slice kept 69.8 ps. It is judged on the routed layout.

3. Routed slice (s11d)
======================

``make signoff THREADS=8`` at ``4f373d1`` built the base slice from an empty
build. Global routing had no overflow, and setup after its repair was
+27.8 ps. Detailed routing took 3 h 23 min on 8 threads (19.4 GB at its
peak) and ended with no violation. Extracted, the routed slice missed setup
at SS by 25.9 ps on 18 endpoints, all on ``u_window_update/stored_frags``,
with hold at +1.4 ps. The routed repair (variant eco, threshold swaps only)
swapped 72 cells to SLVT and reached +4.3 ps, with hold unchanged.

Sign-off of that repaired slice with the release bars passed 27 checks,
among them DRC (no violation), LVS, equivalence, the bench, mutants (26 of 30
and 19 of 20) and both modes' timing (shift-mode hold +1.4 ps at FF, with
``scan_en`` timed as an input), and failed two::

    FAIL  clocks       8 of 10 items passed, 575 s
            fail slew/func/TT: 106.2 ps (at most 60), u_release_sequencer/beat_seq[3]$_DFFE_PP_/CLK; 14 of 6540 pins over
    FAIL  record       12 of 18 items passed, 0 s

``record`` failed because the figures of the slice of record moved with the
RTL (cells 30,738 against 28,635, cell area 5,026.1 against 4,728.6 um2) and
the pair runs' figures were not yet in ``runs/signoff.csv``. The loop keeps
61.4 ps at SS (``make loop-slack``), against the 60 ps that the slide ECO
needs.

The 14 slow clock pins are release-sequencer flip-flops on three leaf nets:
``beat_seq[2]`` and ``beat_seq[3]`` 70 to 77 um from their leaf buffer, whose
other five sinks lie beside it (115 ps at SS), and all six sinks of two
``rls_data`` leaves 49 to 65 um from theirs (104 and 89 ps at SS). A stronger
leaf buffer does not serve: on the extracted layout, BUFx16f in SLVT left
101, 94 and 79 ps at SS, since the wire dominates. The routed repair
therefore gives each group of sinks whose edge is over 70 ps at SS a BUFx8
of its own at their centroid, driven from the leaf net, and routes only the
nets that the buffers split or made (``ECO_CLOCK_SLEW``). The top's rule, by
distance alone (over 40 um), found five groups on this slice, missed the two
``rls_data`` leaves, whose sinks are all far, and took input registers whose
edges met the limit, for -2.7 ps of estimated hold; by edge rate, hold
stays at +1.4 ps on the estimate.

The first routing of that repair stopped 35 minutes into the router's first
pass with DRT-1231 on ``u_window_update/newest[112]``'s SE pin, whose net
``net7196`` the repair had not touched; the net is now routed again with the
buffers' (``SLICE_ECO_NETS``). The router then visited the whole slice five
times, with 1,870, 848, 824, 12 and 0 violations (M1 and M2 spacing at
first), in 2 h 15 min on 8 threads beside the top's routing.

The result, s11e, is the slice of record: 3 clock buffers, 72 SLVT swaps, no
cell of the routed slice moved, 7 nets routed again. Extracted, setup is
+4.5 ps and hold +2.1 ps. ``signoff run signoff/rob_slice.toml --record``
gave ``SIGNOFF PASS rob_slice`` (28 checks, ``clocks`` among them) and wrote
the slice's rows of ``runs/signoff.csv``. The run with the release bars at
``ef0714f`` then gave ``SIGNOFF PASS rob_slice``, 29 checks: clock slew
58.97 ps at TT against 60 ps, mutants 28 of 30 and 19 of 20, DRC with no
violation. Its timing and IR excerpts are in ``runs/reports/mended``
(``make report-excerpts``), and the routed slice s11d, as
``flow/scripts/report_routed.tcl`` draws it, is
``doc/images/slice_routed_s11d.png``.

4. Slide patch on the new netlist
=================================

The slide ECO's gate-level patch stopped at its first connection on the new
slice::

    [ERROR FLW-0730] u_window_update/_20764_ (OR4x1_ASAP7_75t_L) has no pin A1

Synthesis had renamed the window update's nets that the patch reads.
``eco/slide_nets.py`` now finds them on each routed netlist: both sides are
cut at registers, macro outputs and ports, random values leave candidate
nets, and z3 proves each one equal to its RTL term (three nets that matched
in simulation were refuted). Four residues of ``below_arrival`` keep a net
here, against twelve before, so the patch makes the other twelve itself.
``arm_valid`` now has a D gate of its own, not the ``arming`` net, and gets
an AND4 and an OR2. The patch adds 244 cells and moves 20 pins (limits 300
cells and 2% moved). Applied without placement to the repaired slice of
``4f373d1``, the patched netlist equalled the slide RTL at 7,745 of 7,749
compare points in a scratch check, the four scan outputs excepted (the flow
stitches chains after synthesis); sign-off's ``equiv`` of the slide revision
is the proof, and has not been run.

On s11e the patch applied as generated (244 cells added, none moved, 348
nets to route); its new nets, estimated after placement, left setup at
-213.0 ps on 14 endpoints, and 51 threshold swaps brought the estimate to
+4.5 ps. The router's first pass was ended 80 minutes in by the kernel's
out-of-memory killer, while the top's routed repair, the slice's sign-off
and a CI run shared the machine's 47 GB, so the slide revision has no
routed layout yet.
