.. ----------------------------------------------------------------------------
.. slice-06-route-margins.rst
.. Slice repair on the global route with margins
.. ----------------------------------------------------------------------------

=========================================
Slice run 06: margins on the global route
=========================================

Run s08 read +12.1 ps of setup on the global route and -8.6 ps once extracted,
on three endpoints from the ingress queue's read pointer to the window update's
stored fragment kinds, and two release pins came out 17 ps over the slew limit.
Its window-update loop kept 48.9 ps at SS (``make loop-slack``), 11.1 ps short of
the 60 ps that the specification keeps for the slide ECO.

1. Run s10
==========

Run s10 starts from s08's tree. Placement and the tree were run again from the
same inputs and came out identical (``3_3_place_gp`` 8719349e, ``4_1_cts``
5e87217f in both runs). The global route then read the fitted layer figures of
the top's correlation (``runs/top-03-closure.rst``, section 2) and repaired with
a setup margin of 30 ps, slew and capacitance margins of 20%, and 60 ps more
setup uncertainty at the loop's registers (``grt_margins.tcl``, taken off by
``grt_restore.tcl`` before the stage writes its constraints)::

    repair_design -verbose -cap_margin 20 -slew_margin 20
    [INFO RSZ-0034] Found 12 slew violations.
    repair_timing -setup_margin 30 -hold_margin 8 -repair_tns 100 -verbose
    [INFO RSZ-0094] Found 66 endpoints with setup violations.
        final | 0 | 225 | 33 | 0 | 18 | +0.0% | 30.012 | ... | u_window_update/newest\[98\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 246 hold buffers.
    [INFO FLW-0009] Clock core_clk slack 29.080

The detailed route ended clean after seven iterations at six threads.

2. Sign-off
===========

``signoff run signoff/rob_slice.toml`` passed every check but slack, and
electrical now passes::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row rob_slice:electrical: remove the row
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.017852 ns (at least 0), u_ingress_queue/read_ptr[1]$_SDFFE_PN0P_/QN
                 to u_window_update/stored_frags[2]$_DFF_P_/D; 12 of ...

=================================  ===========  ===========
Figure                             s08          s10
=================================  ===========  ===========
Setup at SS, extracted             -8.6 ps      -17.9 ps
Setup on the global route          +12.1 ps     +29.1 ps
Loop setup at SS, extracted        48.9 ps      55.7 ps
Hold at FF                         +5.0 ps      +4.2 ps
Pins over the slew limit           2            0
Placed cells                       30,798       30,807
Hold buffers                       937          924
DRC beyond stock blocks            0            0
Static drop                        0.46%        0.46%
=================================  ===========  ===========

The gap from the global route to the extraction grew from 20.7 ps to 47 ps on
the failing path. Its worst stage is the net from ``place5222``, which carries
the window number to 65 loads across the fragment map's 128 rows: extracted, it
has 68 ps of wire delay and a slew of 210 ps at the far load. The fitted layer
figures match the extracted R and C of t12's nets on average, but they leave
out the vias, and this net has a via at every load. The path itself is the one
that a registered head window in the ingress queue would cut: the queue's read
pointer decodes the head's window and the fragment map selects one of 128 rows
from it in the same cycle, across the slice from the queue (north-west) to the
map (south half).

The loop gained 6.8 ps from the reserved uncertainty and stays 4.3 ps short of
the 60 ps.

3. Repair of the routed slice
=============================

``flow/scripts/eco_route.tcl`` reads the routed slice afresh, with the final
report's SPEF at each corner, and writes the variant ``eco``. Extraction inside
the session was the cause of the earlier broken layouts: it rewrites the wires
of the database it reads (3.67 million wire opcodes became 1.68 million on s08),
and the router then found 494,000 markers in its first pass. On a copy of s08
the full repair (slew, setup at a 10 ps margin, hold) added 6 cells, swapped 34
to SLVT and routed 26 nets again, clean after five passes, and sign-off passed
routing, DRC and LVS with setup at +7.0 ps.

On s10 the same repair met +10.2 ps before routing, with 25 swaps to SLVT, one
resized cell and nine pin swaps, and 19 nets routed again. The router then moved
the wires of neighbouring nets, and the extraction read -27.9 ps on a path that
the repair had not touched (``rec_seq`` to ``pushed_scan``, with 73 ps of wire on
one net). That layout is kept as ``eco_s10e1`` and was not adopted.

A swap to the SLVT twin keeps every pin and blockage, so it changes no wire. With
``ECO_MOVES=vt`` the stage swaps the combinational cells of the worst path, path
by path, with the loop's 60 ps reserved, and routes nothing::

    [INFO FLW-0960] routed: setup -17.9 ps (12 endpoints under 0), hold 4.2 ps, 0 pins over the slew limit
    [INFO FLW-0967] 91 cells swapped to SLVT, no cell moved, no net routed again
    [INFO FLW-0964] after the swaps: setup 0.2 ps (0 endpoints under 0), hold 4.2 ps, 0 pins over the slew limit

The stage took 41 s. Run s10e is that layout, the slice of record.

4. Sign-off of s10e
===================

Every check passed. Slack and electrical failed only on their pending rows,
since nothing failed under them any more, and both rows are removed::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row rob_slice:electrical: remove the row
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row rob_slice:slack: remove the row

=================================  ===========  ===========
Figure                             s10          s10e
=================================  ===========  ===========
Setup at SS, extracted             -17.9 ps     +0.2 ps
Loop setup at SS (loop-slack)      55.7 ps      69.8 ps
Hold at FF                         +4.2 ps      +4.2 ps
Cells swapped to SLVT              0            91
=================================  ===========  ===========

The path that the slice's setup hangs on is still the ingress queue's read
pointer into the fragment map's read select. Its margin after the swaps is
0.2 ps, and an RTL change that registers the head's window would give it room.

With the two rows removed, the full run of s10e (``signoff run
signoff/rob_slice.toml -j 4``) reads::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    6 of 6 items passed, 36 s
    PASS  equiv        6 of 6 items passed, 97 s
    N/A   antenna      the kit has no antenna rules
    PASS  lvs          7 of 7 items passed, 106 s
    PASS  crossings    2 of 2 items passed, 232 s
    PASS  bench        4 of 4 items passed, 314 s
    PASS  electrical   13 of 13 items passed, 341 s
    PASS  parasitics   3 of 3 items passed, 343 s
    PASS  corners      11 of 11 items passed, 344 s
    PASS  slack        36 of 36 items passed, 344 s
    PASS  coverage     3 of 3 items passed, 430 s
    PASS  placement    4 of 4 items passed, 431 s
    PASS  grid         7 of 7 items passed, 529 s
    PASS  power        3 of 3 items passed, 535 s
    PASS  exceptions   3 of 3 items passed, 605 s
    PASS  constrained  19 of 19 items passed, 606 s
    PASS  clocks       10 of 10 items passed, 606 s
    PASS  sdc          20 of 20 items passed, 606 s
    PASS  ir           2 of 2 items passed, 639 s
    PASS  gatesim      2 of 2 items passed, 650 s
    PASS  routing      6 of 6 items passed, 742 s
    PASS  macros       15 of 15 items passed, 742 s
    PASS  rtl          7 of 7 items passed, 776 s
    PASS  drc          3 of 3 items passed, 846 s
    PASS  mutants      2 of 2 items passed, 914 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
