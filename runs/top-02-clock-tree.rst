.. ----------------------------------------------------------------------------
.. top-02-clock-tree.rst
.. Clock tree of the top against the slices' latency
.. ----------------------------------------------------------------------------

=====================================
Top run 02: clock tree of the top
=====================================

The top's tree must clock its registers together with the slices' registers,
which sit about 330 ps behind each slice's clock pin at SS, and the small
``axil_clk`` tree together with ``core_clk``, since every transfer between them
is timed as a synchronous path. These runs used the slice views written after
the slice's tree (run s06b) and were judged at the tree, before repair, by the
arrival at the registers' clock pins at SS.

1. The stock tree
=================

With the slices on the tree, the tree builder balanced them by the latency of
their views and delayed the register tree to match (t03)::

    [INFO CTS-0036]  inserted 95 delay buffers
    core_clk registers: p10 837.6 median 860.1 p90 952.2 max 985.7
    u_slice0 clk 434.1 ... u_slice1 clk 485.3

``axil_clk`` reached its registers at about 125 ps, so every path from
``axil_clk`` to ``core_clk`` missed hold by up to 750 ps, and hold repair stopped
at RSZ-0060 after 11,232 buffers with 17,537 endpoints found. Buffering the long
wires every 60 or 120 um (``-distance_between_buffers``) left the picture
unchanged.

2. Slices on a trunk
====================

With the slice clock pins taken off, the register tree alone reaches its
registers at a median of 495 ps with a spread of 42 ps (p10 468, p90 510). The
slices now take their clock from a trunk of BUFx12f buffers every 100 um along
their port edges, with a tap buffer at each pin; taps nearer the port get delay
buffers until all eight are equal. Buffers at each register root then delay
both clocks' registers until they stand ``CTS_BLOCK_LEAD`` (330 ps) behind the
slices (``flow/scripts/cts_clocks.tcl``). A first trunk of BUFx4 every 80 um
took 612 ps to the far slice, and its taps were overdelayed because each round
inserted as many buffers as 15 ps a buffer would need; rounds now measure one
buffer first.

=========================  ===================  ==============  ==================
Run                        Registers p10-p90    Slice lead      Hold endpoints
=========================  ===================  ==============  ==================
t03, stock tree            837 to 952 ps        n/a             17,537
t04, stock, taps delayed   840 to 955 ps        316 to 329 ps   11,383
t05, trunk                 747 to 788 ps        316 to 336 ps   5,372
t06, trunk, scan reorder   747 to 788 ps        316 to 336 ps   2,115
=========================  ===================  ==============  ==================

In t06 the scan chains are regrouped by clock leaf as in the slice (leaf
changes 13,129 to 1,860), which took the scan inputs' hold misses from 3,591 to
331. The flow's repair then inserted 9,228 hold buffers at the tree and 767
more after global routing, with setup at +11 ps; the remaining hold endpoints
are mostly the north-edge inputs, whose 20 ps of minimum input delay counts
from the mean register arrival.

3. Scan chain of ``axil_clk``
=============================

The floorplan check of run t02 reported::

    FAIL chain 0 mixes clock domains axil_clk core_clk

because the RTL fed all eight ``scan_in`` ports into the slices' chains. The RTL
now ties ``scan_out[7]`` low and chains slice 7 behind slice 6, and the stitch
takes each chain's clock from ``SCAN_CHAIN_CLOCKS``. From run t05 on, chain 7
holds the 84 ``axil_clk`` flip-flops alone and the check passes::

    note: chain 6: 2033 flops on core_clk
    note: chain 7: 84 flops on axil_clk
    rob_top: floorplan and scan checks passed

4. Run t10
==========

Run t10 (commit ``f3fe7aa``) reads the views of slice s08 written after the
tree. It set ``MIN_CLK_ROUTING_LAYER`` to M5 so that clock nets would be routed
where the tree's estimate puts them, but the flow reads no such variable (see
run t11), so the setting changed nothing. The
slices lead the registers by 325 to 327 ps at SS. Repair at the tree inserted
7,838 hold buffers for 4,100 endpoints, mostly ahead of the north-edge inputs,
whose minimum input delay of 20 ps counts from the mean register arrival, and
global routing another 8,888, mostly on the slices' ``pkt_data`` and
``reg_wdata`` inputs, which missed hold only once routed parasitics replaced the
estimate. Global routing ended with no overflow, setup +13.2 ps and hold
+8.0 ps at the flow's margin, with 54,994 cells. Its detailed route left
26,799 markers after the first pass, which took about 40 minutes on eight
threads, and was stopped in the second pass when the session ended; the top
has no GDS yet.

The scan shift simulation, run on the netlists after the tree, flushed every
chain intact::

    SCAN rob_top: 8 chains, 29634 shift cycles
      chain 0  core_clk  netlist   8378  flush   8378  not inverted  PASS
      chain 6  core_clk  netlist  14721  flush  14721  inverted      PASS
      chain 7  axil_clk  netlist     84  flush     84  not inverted  PASS
    SCAN PASS

5. Run t11: the slices' lead on the routed wires
================================================

Run t11 (commit ``2afed2d``) reads the views of slice s08 written from its
routed layout. Timing the globally routed database of run t10 again showed where
the lead went. At SS, slice 5's clock pin moved from 468 ps on the placement
estimate to 598 ps on the global route, and the mean register arrival moved by
15 ps; the wire from the trunk's end to the first split buffer alone went from
43 to 94 ps. The clock nets were not held to M5 and above as intended: the flow
reads no ``MIN_CLK_ROUTING_LAYER``, so that setting is gone.

A hook ahead of the global route (``flow/scripts/grt_balance.tcl``) now routes
the level, measures the lead on the routed wires and adds delay buffers at the
register roots, or ahead of the trunk, before the stage's own route and repair.
A first version routed incrementally between steps and stopped the stage's
repair with EST-0104 (the estimator still held the edits); the hook now routes
the whole level after each step. In t11 it measured 294.9 ps against 330 and
added one delay buffer at the ``core_clk`` root and three at ``axil_clk``. The
leads then read 297 to 315 ps, since each full route moves the feed's wires a
little.

================================  =========  =========
Hold buffers                      t10        t11
================================  =========  =========
After the tree                    7,838      8,458
After the global route            8,888      1,567
Hold misses left at global route  0          69 (-16.8 ps)
================================  =========  =========

The 69 endpoints left are slice 4 and 5 inputs (``pkt_data``, ``reg_wdata``) at
FF, where repair stopped with RSZ-0064 though setup has 754 ps to spare at SS and
934 ps at FF. The path to ``u_slice5/pkt_data[11]`` at FF shows why the lead
varies with the corner: the register roots' delay is made of cells (13.6 ps a
buffer at FF, about 23 ps at SS), but the slices' feed has long wires whose
delay does not scale with the corner (127 ps from the trunk's end to the first
split buffer at FF). At FF the slice pin is clocked at 433 ps and the feeding
register at 482 ps, a lead of 49 ps against the slice's own FF latency of
198 ps. The next tree puts repeaters along the split wires so that the feed,
like the register tree, is made of cells.

Run t11 was stopped in its detailed route (25,843 markers after the first pass,
4,338 after the second) once run t12 showed the cause of its misses.

6. Run t12: a feed of cells
===========================

Run t12 adds ``flow/scripts/cts_feed.tcl`` as the top's tree finish: after
``cts_clocks.tcl`` it puts a repeater (BUFx12f) every 60 um along the trunk and
the split wires, 11 in all, then balances the taps and the roots again. The
registers' mean arrival rose from 800 to 853 ps at SS with two more delay
buffers at each root, and the slices led by 333 to 335 ps.

=================================  =========  =========  =========
Top, flow's figures                t10        t11        t12
=================================  =========  =========  =========
Hold buffers after the tree        7,838      8,458      10,610
Lead on the global route (SS)      n/a        294.9 ps   303.1 ps
Worst hold before repair (GRT)     -102.2 ps  -75.6 ps   -23.1 ps
Hold buffers at the global route   8,888      1,567      1,956
Hold left after repair             0          -16.8 ps   -1.2 ps
                                              (69)       (1)
Setup at the global route          +13.2 ps   +10.8 ps   +14.2 ps
=================================  =========  =========  =========

The misses left before repair at the global route are no longer the slices'
inputs but landing-buffer registers in ``u_merge`` fed by the slices. More
hold buffers went in after the tree, nearly all on the north-edge ingress
inputs and the reset synchroniser: their minimum input delay counts from the
mean register arrival, and 5% OCV on a longer latency takes more of it.

7. Run t12 routed and signed off
================================

Run t12's detailed route ended clean after seven passes (24,927 markers after
the first) in 98 minutes on eight threads. The route step carried the repair
hook of run s09; it read setup -88.6 ps, hold -35.0 ps and 5 slew pins on the
extracted wires and started a repair of 2,947 nets, which was stopped once s09
showed that such a repair breaks the layout. Fill, the final report and the GDS
were made from the routed database as it stood before the hook, so t12's layout
is that of the flow without it. Its views are those of slice s08.

The full ``signoff`` run (both modes) ended::

    SIGNOFF FAIL rob_top (not signed off): 20 passed; failed: equiv, rtl,
    structure, crossings, ir, slack, clocks, electrical, levels

Routing, DRC (no error beyond a stock block's rules), LVS, the grid, power,
bench, gate-level simulation and mutants pass. The failures:

- slack: hold -35.0 ps at FF on 2,700 endpoints and -22.3 ps at SS on 255,
  nearly all the slices' ``pkt_data`` and ``reg_wdata`` inputs and the
  ``u_merge`` landing registers fed by the slices; output setup -81.3 ps from
  ``u_slice7`` ``scan_out[3]`` to ``scan_out[6]``. Registers meet setup.
- The cause of the hold misses: at SS the feeding register's clock arrives at
  about 776 ps and slice 1's clock pin at about 553 ps, a lead of about
  220 ps against the 330 ps set on the global route, where the register tree
  read 926 ps. The extracted register tree is about 150 ps faster than both
  estimates, while the slices' feed changed little. At FF the lead is 91 ps
  against the slice's 198 ps of internal latency. The tree must be balanced
  on extracted wires, or the estimates' layer resistance brought to the
  extraction's, before the next run.
- ir: VSS drops 3.98% (27.8 mV at ``clock_split_u_slice0_1``) against the
  top's 2% share; VDD is within it. Not traced yet.
- clocks: one clock pin's slew is 66 ps at TT against 60 ps; electrical: five
  pins over 0.32 ns at SS.
- rtl and equiv: seven slice ``scan_in[0]`` pins that the RTL ties to the
  ``scan_in`` ports are driven by the top's flip-flops, since the stitch puts
  the top's flip-flops ahead of each slice chain. ``[[inserted]]`` names only
  ports, so the stitch must put them after the slices instead.
- structure and crossings: the configuration lacked the unread header bits,
  the constant response bits and the two related clocks. With the entries now
  in ``signoff/rob_top.toml``, ``signoff run --only structure,crossings`` on
  t12 passes both.
- levels: slice s08's own run fails.

The floorplan and scan check on the routed top passed (SLVT 0.4% of 50,730
cells, aspect 2.50:1, channels 8.04 um, chain 7 on ``axil_clk`` alone), and the
scan shift simulation of the routed netlists of t12 and s08 flushed all twelve
chains intact.

Flat timing (``make flat-timing``, both netlists, each slice's SPEF by
instance) read::

    FLAT func SS setup -42.8 ps hold -48.3 ps tns -130.2 ps
    FLAT func FF setup 148.6 ps hold -44.0 ps tns 0.0 ps
    FLAT shift SS setup 6350.1 ps hold -48.3 ps tns 0.0 ps
    FLAT shift FF setup 6549.3 ps hold -42.1 ps tns 0.0 ps

with the slices' own -8.6 ps paths among the setup misses. Each run also
reported 6,470 drivers without parasitics, not yet traced, so its figures are
incomplete; the script does not yet fail on them. Its self-test at a 700 ps
period failed as it must. The IR drop of both levels sums to 4.44% (0.46% +
3.98%) against 3%, and ``scripts/check_levels.py`` fails on it.
