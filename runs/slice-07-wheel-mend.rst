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

3. Not run
==========

The layout of ``4f373d1`` (mended wheel, shift-mode scan enable, loop region)
was started from an empty build and had not reached the routed slice when
this record was written; no figure of a routed or signed-off slice or top of
the mended RTL exists yet.
