.. ----------------------------------------------------------------------------
.. slide-01-eco.rst
.. Slide ECO on the routed slice of record (run e01)
.. ----------------------------------------------------------------------------

======================================
Slide run 01: the ECO on s10e (e01)
======================================

Run e01 is the slide revision of the slice: the gates of
``eco/slide_gates.tcl`` added to the routed slice of record s10e by
``flow/scripts/eco_slide.tcl`` (variant slide, ``make slice-slide``). The
change is given in the interface specification, section 3.7, and its logic in
the specification, section 10.

1. Patch
========

The patch was mapped by hand from the patched RTL's terms
(``eco/slide_terms.v``, generator ``eco/slide_gates.py``) onto nets of s10e.
Before placement, sign-off's ``equiv`` proved the patched database against the
synthesis of the patched RTL and ``rtl`` against the patched RTL. One wrongly
matched ``any_held`` net first made ``equiv`` fail on ``newest[53]`` and
``arm_valid``, and that term is now computed by the patch.

==================================  =====
Part                                Cells
==================================  =====
Distance classes and new base       144
Gates in front of the D nets        15
SLIDES counter and its read         43
Flip-flops (9, as SDFHx1)           9
Buffers on shared nets              13
Total                               224
==================================  =====

2. Stage
========

The new flip-flops hang on the leaf nets of neighbouring registers and are
spliced into the chain ahead of them. Each new cell takes the nearest stretch
of fill wide enough for it, so no existing cell moved. Placed and estimated,
the patch missed setup at SS by 24.1 ps on three paths from the context store
through the new decision terms to the release sequencer's records. Seventeen
of those paths' cells were swapped to SLVT, which keeps their pins, before
routing.

::

    [INFO FLW-0719] placed, new nets estimated: setup -24.1 ps (3 endpoints under 0), hold 4.2 ps, 0 pins over the slew limit
    [INFO FLW-0720] after 17 threshold swaps: setup 0.2 ps (0 endpoints under 0), hold 4.2 ps, 0 pins over the slew limit
    [INFO FLW-0712] 224 cells added (9 scan flops), 0 removed, 0 moved, 312 fill cells taken out, 332 nets to route
    [INFO FLW-0717] cells moved 0 (0.00% of 30807)

The 332 touched nets lost their wires and were routed again, to zero markers
in 41.5 minutes at eight threads beside other runs.

3. Extracted, and the threshold repair
======================================

Extracted by the final report, the patched slice missed setup at SS by 32.7 ps
on four loop endpoints (context store read to ``u_window_update/newest[99]``
and its neighbours), where the session's placement estimate of the new nets had
read +0.2 ps. A second stage of ``eco_route.tcl`` on that layout swapped the
cells of the worst paths to SLVT, which moves no wire, without holding back the
loop's 60 ps any more, since the slide is what that margin was kept for.

::

    [INFO FLW-0960] routed: setup -32.7 ps (4 endpoints under 0), hold 4.5 ps, 0 pins over the slew limit
    [INFO FLW-0967] 36 cells swapped to SLVT, no cell moved, no net routed again
    [INFO FLW-0964] after the swaps: setup 0.7 ps (0 endpoints under 0), hold 4.5 ps, 0 pins over the slew limit

4. Sign-off
===========

``signoff run signoff/rob_slice_slide.toml --record`` gave ``SIGNOFF PASS
rob_slice_slide: 29 passed``, ``frozen`` and the goals among them. The first
run without ``--record`` passed every check but ``record``, since
``runs/signoff.csv`` had no figures of this configuration yet.

====================================  ============  ============
Figure                                s10e          e01
====================================  ============  ============
Setup at SS (ps)                      +0.2          +0.7
Hold at FF (ps)                       +4.2          +4.5
Window-update loop at SS (ps)         69.8          30.9
Cells (routed)                        30,807        31,031
Cells added, removed, moved           n/a           224, 0, 0
Cells resized (threshold swaps)       n/a           35
Nets rerouted (sign-off's count)      n/a           1,077
SLVT share                            1.41%         1.57%
IR drop                               0.46%         0.46%
Scan chains                           4, intact     4, intact (1,586 to 1,594)
====================================  ============  ============

Sign-off counts 1,077 rerouted nets where the stage destroyed the wires of 332:
the router moved neighbouring wires too. The loop keeps 30.9 ps, so the slide's
compare took 38.9 ps of the 60 ps that the specification kept for it.
