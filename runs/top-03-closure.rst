.. ----------------------------------------------------------------------------
.. top-03-closure.rst
.. Top closure: grid, parasitics, scan and hold
.. ----------------------------------------------------------------------------

==========================
Top run 03: closure of t12
==========================

Run t12 failed the top's sign-off on VSS drop, hold at the slices' boundary,
one scan output, the slew of six pins, and the RTL's scan ties. Each class was
traced on t12's databases first, and the fixes went into run t13.

1. VSS drop
===========

Sign-off read 27.8 mV (3.98%) on VSS at ``clock_split_u_slice0_1`` against the
top's share of 2%, while VDD read 11.1 mV (1.59%). In the drop map every VSS node
above 10 mV lies on one row, y = 211.14 um, along all eight slices.

.. figure:: ../doc/images/top_ir_vss_t12.png

   Static drop of VSS and VDD, run t12, drawn by ``scripts/ir_map.py`` from
   sign-off's voltage files.

The slices' tops stand at y = 210.096 um, so the slice grid's 1.0 um halo ended
at 211.096 um, 35 nm below that row's VSS rail (211.131 to 211.149 um). pdngen
then left the rail without its M2 to M5 vias over every slice, and the rail was
fed only from the 8 um channels. The grid check passed, since the rail still
reaches the channels. Via stacks on the first rails above the slice row:

====================  =====  ===============  ===============
Rail (y, um)          Net    Halo 1.0 (t12)   North halo 0.9
====================  =====  ===============  ===============
211.14                VSS    11               115
211.41                VDD    115              115
211.68 and above      VSS    115              115
====================  =====  ===============  ===============

The north halo is now 0.9 um, which puts its edge between the rails at 210.87
and 211.14 um. With the grid rebuilt on t12's routed layout and analysed with
sign-off's instance powers and sources (a scratch analysis, not a sign-off run),
VSS dropped 10.4 mV (1.48%) and VDD 11.1 mV (1.59%). The halo depends on the
slices' height and row; a new outline needs the via count again.

2. Wire parasitics against the extraction
=========================================

The tree is balanced on the flow's estimates, and t12's extracted register tree
ran faster than estimated. For every routed net of t12, the wire length on each
layer was read from the routed database and the net's R and C from sign-off's
SPEF, which is the same at every corner, since ASAP7 has one rules set. Layer
resistance from the extraction rules agrees with a least-squares fit over the
49,154 signal nets within 1% (M3 within 5%); layer capacitance is the fit.

=======  ==================  =================  ==================  ==============
Layer    R flow (ohm/um)     R rules (ohm/um)   C flow (fF/um)      C fit (fF/um)
=======  ==================  =================  ==================  ==============
M2       46.2                29.7               0.185               0.154
M3       36.3                31.3               0.154               0.153
M4       20.3                18.0               0.189               0.189
M5       19.3                19.0               0.172               0.168
M6       11.9                11.9               0.176               0.216
M7       12.5                12.5               0.147               not fitted
=======  ==================  =================  ==================  ==============

The larger error sat on the register tree's upper levels. The tree builder
routes them at double spacing, which the estimate does not model, and those 180
nets extracted at 0.74 of their estimated capacitance. The slices' feed has no
such rule. The mean arrivals at SS on t12, in ps:

==========================================  ======  =========  =====
Parasitics                                  Slices  Registers  Lead
==========================================  ======  =========  =====
Extraction                                  590.4   863.9      273.4
Global route, platform layer figures        601.8   928.3      326.5
Global route, fitted layers                 603.5   913.0      309.5
Global route, fitted layers, rule scaled    593.5   868.4      274.9
==========================================  ======  =========  =====

At FF the extracted lead was 158.2 ps and the corrected estimate 157.4 ps. The
fitted layer figures are read before each level's global route
(``flow/scripts/set_rc_route.tcl``), and the top's tree nets lose the double
spacing rule after the tree (``cts_feed.tcl``), so that they route as
estimated. The slice's own views come from its extraction and keep the rule.

The lead target follows the slice: its extracted mean register arrival is
357.5 ps at SS and 211.7 ps at FF behind a BUFx4 (slice s08), and t12's feed
scaled as the slice's tree does (273 and 158 ps). ``CTS_BLOCK_LEAD`` is now 350 ps.

3. Scan order
=============

The RTL ties ``scan_in[n]`` to slice n's first chain, and t12's stitch put the
top's flops ahead of it, so ``rtl`` and ``equiv`` found seven slice inputs driven
by a flop. The stitch now keeps the tie and puts the top's flops after the last
slice of each chain, in horizontal lanes walked east to west, so that chains end
near the scan ports on the west edge::

    [INFO FLW-0932] scan chain 0: u_slice0, then 2034 flops
    [INFO FLW-0932] scan chain 6: u_slice6, then u_slice7, then 2033 flops
    [INFO FLW-0932] scan chain 7: 84 flops

On t13's tree, chain 6 ended on the core reset's retiming flop, placed amid its
loads, and ``scan_out[6]`` was reached through that net's repair buffers (-89.7 ps
at SS on placement estimates). The tree finish now trades such a last flop for
the chain's flop nearest the port with at most two loads, and gives the port a
buffer of its own::

    [INFO FLW-0984] scan chain 6 ends on ingress_data\[1\]$_DFF_P_ in place of u_reset/core_retime_n$_DFF_P_

``scan_out[6]`` then had +431 ps on the same database, and the floorplan and scan
check passed with every chain whole.

4. Runs t13 and t14
===================

Run t13 was built from synthesis with the fixes above on the views of slice
s08 and stopped at the global route three times, each on a finding:

- With hold left to the global route, the repair found 4,457 endpoints, the
  worst the ingress registers at -115 ps, as the tree's placement estimates had
  (-113.7 ps in t12), and took 15 minutes for its first 651 buffers. The misses
  are real: the input ports' hold is referred to a register near the mean
  arrival, and 5% OCV on about 850 ps of insertion delay costs about 85 ps.
  Hold repair went back into the tree step.
- With the lead at 350 ps, the tree step's hold repair stopped at RSZ-0060
  after 11,233 buffers with -14.9 ps left on the slices' outputs; the cap is now
  40% of the cells.
- The slices' views were found optimistic by 26 ps at SS at the slices' inputs
  (section 5), and the run was stopped for views written the new way.

Run t14 is t13's flow on the views of slice s10, written the new way. The
tree step added 10,486 hold buffers and the global route 1,904 (counted in the
databases; the global route's repair message reads 317)::

    [INFO FLW-0984] scan chain 6 ends on ingress_data\[1\]$_DFF_P_ in place of ingress_data\[8\]$_DFF_P_
    [INFO RSZ-0032] Inserted 10486 hold buffers.
    [INFO FLW-0974] global route: blocks 287.3 ps ahead of core_clk registers, target lead 350.0 ps
    [INFO FLW-0977] u_slice2/core_clk 311.1 ps ahead of the registers
    [INFO FLW-0977] u_slice5/core_clk 353.5 ps ahead of the registers
    [INFO RSZ-0032] Inserted 317 hold buffers.

The detailed route ended clean in 44 minutes at eight threads.

Most hold buffers serve paths whose two clock paths part at the clock port:
of the tree step's buffers, 8,145 sit in the slice feeders and 1,547 in the
landing buffers, and the ingress registers take about 1,050. A slice's
register is reached through the feed (about 590 ps at SS) and the slice's own
tree (357 ps), a top register through its root delay and tree (about 940 ps),
so 5% OCV on both costs about 95 ps of hold on a path that is a single wire.
Hundreds of hold buffers, rather than thousands, need the top's registers and
the feed to share most of their clock path, for instance the register tree
rooted on the trunk at the middle of the row; that is not built.

5. The slices' views at the boundary
====================================

On t12 with s08, the top read hold at the slices' inputs 26 ps better at SS and
11 ps better at FF than flat timing (``g_feeder[1].u_feeder/reg_valid`` to
``u_slice1``: -22.3 against -48.3 ps). The capture side differed by three errors
of the view, each measured on that path:

================================================  =========  =========
Contributor                                       SS (ps)    FF (ps)
================================================  =========  =========
Derates left out of the view's input checks       +19.1      +11.2
Clock port with no slew (driving cell removed)    +15.5      +5.5
Lumped pin capacitance against the shielded wire  -8.2       -6.0
Sum                                               +26.4      +10.7
Observed, top against flat                        +26.0      +10.6
================================================  =========  =========

``abstract.tcl`` now keeps the driving cell, gives the clock pin the sinks'
capacitance alone, and rewrites each input's setup and hold from the session's
derated paths (388 checks, counted). On ``u_slice1``'s 92 inputs the top then
read within -6.1 to +1.4 ps of flat at SS and -2.1 to +1.5 ps at FF. The
clock-to-output arcs stay max-analysis values, so hold at the slices' outputs
still reads about 23 ps optimistic at SS; flat timing covers it.

6. Sign-off of t14
==================

The first run of t14 read the slice's GDS before its repair, so ``drc``,
``lvs`` and ``levels`` found the slice drawn unlike its library (the Vt swaps)
and the slices' power was left out of the drop analysis. The top's GDS was merged
again with the repaired slice's layout, and the run repeated.

The slices' lead on t14's extracted wires, against the flow's estimate on the
global route (FLW-0977, after balancing, 311 to 353 ps):

======  ===========  ==============  =========  ===============
Corner  Slices (ps)  Registers (ps)  Lead (ps)  Lead per slice
======  ===========  ==============  =========  ===============
SS      582.9        918.0           335.1      308.9 to 348.9
FF      380.2        570.3           190.2      167.8 to 201.3
======  ===========  ==============  =========  ===============

The estimate now holds at SS. At FF the lead is about 21 ps short of the slice's
own 211.7 ps, since the feed scales with the corner a little less than the
slice's tree, and that is the hold that fails at FF: the worst endpoint sits
behind slice 1, whose lead is 189 ps. Flat timing of t14 with s10e agrees with
the top's sign-off at the boundary (hold -2.4 ps at SS, -20.6 ps at FF).

The repeated run (``signoff run signoff/rob_top.toml -j 12``) reads::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 19 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 32 s
    PASS  placement    4 of 4 items passed, 50 s
    PASS  structure    7 of 7 items passed, 65 s
    PASS  crossings    2 of 2 items passed, 69 s
    PASS  equiv        6 of 6 items passed, 76 s
    PASS  coverage     3 of 3 items passed, 86 s
    OPEN  electrical   11 of 13 items passed, 132 s
    PASS  parasitics   3 of 3 items passed, 135 s
    OPEN  slack        23 of 30 items passed, 136 s
    PASS  corners      11 of 11 items passed, 136 s
    PASS  grid         7 of 7 items passed, 141 s
    PASS  macros       7 of 7 items passed, 276 s
    PASS  power        4 of 4 items passed, 374 s
    PASS  rtl          6 of 6 items passed, 376 s
    PASS  exceptions   3 of 3 items passed, 486 s
    PASS  constrained  19 of 19 items passed, 487 s
    OPEN  clocks       14 of 16 items passed, 487 s
    PASS  sdc          21 of 21 items passed, 488 s
    PASS  gatesim      24 of 24 items passed, 506 s
    PASS  lvs          7 of 7 items passed, 571 s
    PASS  ir           2 of 2 items passed, 588 s
    PASS  routing      6 of 6 items passed, 714 s
    PASS  mutants      2 of 2 items passed, 1169 s
    PASS  drc          3 of 3 items passed, 1808 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       18 of 19 items passed, 0 s
    SIGNOFF FAIL rob_top (not signed off): 26 passed; failed: record; open: slack, clocks, electrical; not applicable: froze

``record`` failed because ``runs/signoff.csv`` held the first run's power,
without the slices'; it now holds this run's figures. The open items are in
``signoff/pending``. ``scripts/check_levels.py`` on the two runs::

    IR drop: slice 0.46% + top 1.59% = 2.05%, limit 3.0%
    in-order latency: 17 core cycles, limit 20
    levels: targets met

=================================  ===============  ===============
Figure                             t12              t14
=================================  ===============  ===============
Hold at FF                         -35.0 ps, 2,700  -20.2 ps, 651
Hold at SS                         -22.3 ps, 255    -2.9 ps, 1
Setup at SS                        -81.3 ps         -1.2 ps
Static drop, worst net             3.98% (VSS)      1.59%          
Hold buffers                       12,566 [#]_      12,390
Placed cells                       50,730           50,593
Pins over the slew limit           5                7
Clock slew at TT                   66.1 ps, 1 pin   82.5 ps, 5 pins
=================================  ===============  ===============

.. [#] The sum of t12's repair messages, which read low (see the table of
   runs); t14's figure is counted in its netlist.
