.. ----------------------------------------------------------------------------
.. spec.rst
.. Endeavour-ROB implementation specification
.. ----------------------------------------------------------------------------

=================================
Endeavour-ROB specification
=================================

1. Design
=========

Endeavour-ROB is the uplink GTP-U reorder and reassembly engine of the UPF DPU.
It takes one packet header per ``core_clk`` cycle at 900 MHz, keeps 1,024 reorder
windows of 16 sequence numbers, and returns buffer handles in sequence order on a
128-bit release bus. It is built in ASAP7 with OpenROAD-flow-scripts in two levels.
The top level ``rob_top`` parses headers, steers packets, merges releases and holds
the register interface. The hardened partition ``rob_slice`` is placed eight times
(``u_slice0`` to ``u_slice7``) and owns 128 windows each.

What is seen at the ports and registers, including every window rule, is given in
the Endeavour-ROB interface specification. This document gives the implementation:
units, pipeline, memories, clocks, resets, test, floorplan, power and timing.

The main figures are listed below.

=============================  ==================================================
Item                           Value
=============================  ==================================================
Core clock                     900 MHz (1,111 ps)
Register bus clock             450 MHz (2,222 ps), synchronous
Throughput                     1 packet per core cycle (900 Mpps)
Windows                        1,024 (8 slices of 128)
Window span                    16 sequence numbers
In-order latency               17 core cycles (limit 20)
Slice size                     28,000 placed cells, 14 SRAMs (section 7.3)
Top size                       35,000 placed cells (section 7.3)
Engine size                    259,000 placed cells, 112 SRAMs (section 7.3)
Process                        ASAP7, setup at SS (0.63 V, 100 C)
=============================  ==================================================

2. Units
========

2.1 Top level
-------------

The top-level units are listed in data-flow order.

======================  ========================================================
Unit                    Function
======================  ========================================================
Ingress registers       Capture ``in_tdata`` and ``in_tuser`` under their pins
``gtpu_parser``         G-PDU check, extension header walk, sequence number,
                        inner IPv4 MF and fragment offset, length check. Three
                        stages
``skid_buffer``         Eight entries after the parser. Its fill alone drives the
                        registered ``in_tready``. Falls through when empty
``steer``               One credit counter for each slice. Sends the skid head to
                        its slice, or to the bypass source
``slice_feeder``        Transport and boundary registers to each slice
``release_merge``       One landing buffer of 8 entries for each slice, a bypass
                        buffer of 4, a work-conserving round-robin arbiter and a
                        four-entry output FIFO before the release registers
``axil_slave``          AXI4-Lite slave on ``axil_clk``, one access at a time
``reg_bridge``          Register access between the clock domains and to the
                        slices
``top_regs``            Top registers and counters
``tick_prescaler``      Wheel tick every TICK_PERIOD + 1 core cycles
``reset_pipeline``      Reset capture on ``axil_clk`` and pipelining to the core
                        logic and the slices
======================  ========================================================

2.2 Slice
---------

Each slice holds the units below.

======================  ========================================================
Unit                    Function
======================  ========================================================
``ingress_queue``       Fall-through flip-flop FIFO of ``INGRESS_DEPTH`` entries
``window_update``       One-cycle decision for each packet or timer expiry, with
                        the window valid bits and the fragment map
``context_store``       Four ``fakeregfile_32x46`` banks
``slot_store``          Eight ``fakeram7_256x32`` banks
``release_sequencer``   Record FIFO, release masks from the scan inputs, beat
                        building, slot reads and writes
``timer_wheel``         Two ``fakeregfile_64x64`` banks and the expiry scan
``slice_regs``          Slice registers and counters
======================  ========================================================

3. Window update
================

3.1 State
---------

Each local window has a valid bit, a context word in the context store and two
fragment bits for each of its 16 slots. The context word is laid out as follows.

=========  ==========  ============================================================
Bits       Field       Meaning
=========  ==========  ============================================================
15:0       base        Last released sequence number
31:16      bitmap      Held slots, indexed by sequence residue ``seq[3:0]``
37:32      bucket      Timer wheel bucket of the armed timer
45:38      state       Bit 0 is the armed flag. Bits 7:1 are 0
=========  ==========  ============================================================

The bitmap is indexed by residue, so it never shifts when the base moves. The
fragment map (128 x 32 flip-flops) is kept beside the context because the new base
after a gap fill depends on the fragment kinds of held packets, and the next
packet of the window needs that base in the next cycle. The slot store also keeps
the fragment bits with each handle.

3.2 Loop
--------

The context is read one cycle ahead. In the update cycle the window update merges
the store's read data with the two writes still in flight, decides the event and
registers the new state as parts. The parts are assembled early in the next cycle
into the context word, which drives the store's write port and both bypass
sources. A read captured on the same edge as a write returns old data, so the
store returns zero for a read that a write-back register serves and the sources
merge by OR.

The decision is built so that only the store's base and bitmap are late.

* The distance classes compare the base with bounds precomputed from the
  sequence number, not a subtract followed by a decode.
* The first gap above the arrival, an open run below it and the new base come
  from a tree of two-way picks over tables of the fragment kinds, which are
  known early because the fragment map is read a cycle ahead.
* The timer is armed when the old bitmap is empty and the arrival is held, with
  no reduction over the new bitmap.
* The release masks of the record (released offsets, beat starts, incomplete
  and run) are expanded by the release sequencer in the cycle after the push,
  from a registered copy of the scan inputs. A record that is at the head of the
  FIFO in that cycle is read from the copy, so the beat still issues in the
  same cycle.

When the release sequencer's record FIFO cannot take a record, the update holds
its event and the context of the held event is read again in every held cycle.
The bypass registers keep moving during the hold, so the event sees the current
state when it resumes.

Every restructuring of the loop is held to the slice port traces of the first
trial RTL, cycle for cycle, by ``make trace-match``.

4. Pipeline and latency
=======================

4.1 In-order path
-----------------

The stages of an in-sequence packet released on arrival are given below, from the
ingress transfer in cycle 0. All slices have the same number of stages.

=====  ===========================================================================
Cycle  Stage
=====  ===========================================================================
1      Ingress register
2-4    ``gtpu_parser``
5      Skid buffer (bypassed when empty) and ``steer`` output register
6      Transport register
7      Top boundary register
8      Slice port register
9      Ingress queue (falls through when empty) and context read
10     Window update
11     Release sequencer, beat issue
12     Beat assembly and slice release port register
13     Top boundary register
14     Transport register
15     Landing buffer and merge arbitration register
16     Output transport register
17     Release output register, ``rel_valid`` high
=====  ===========================================================================

The latency is 17 cycles, three under the requirement's limit of 20.

4.2 Ingress credit loop
-----------------------

``steer`` spends a credit when it sends a packet and gets it back from the slice's
``pkt_credit`` pulse. The loop for every slice is shown below.

=====  ===========================================================================
Cycle  Event
=====  ===========================================================================
0      ``steer`` decides and decrements the slice's counter
1      Steer output register
2      Transport register
3      Top boundary register
4      Slice port register. The empty queue passes the packet on and pops
5      ``pkt_credit`` register
6      Top boundary register, counter incremented at the end of the cycle
7      Credit usable again
=====  ===========================================================================

The loop is seven cycles, so the eight credits of the smallest ``INGRESS_DEPTH``
sustain one packet per cycle into one slice.

4.3 Release credit loop
-----------------------

A slice spends a release credit when it issues a beat and gets it back when the
top's landing buffer passes that beat to the merge. The loop is shown below.

=====  ===========================================================================
Cycle  Event
=====  ===========================================================================
0      Slice issues the beat and decrements its counter
1      Slice release port register
2      Top boundary register
3      Transport register. The empty landing buffer falls through and the
       arbiter can take the beat
4      Merge register and ``rls_credit`` pulse register
5      Top boundary register
6      Slice ``rls_credit`` port register, counter incremented at the end
7      Credit usable again
=====  ===========================================================================

The loop is seven cycles, so ``LANDING_DEPTH`` is 8, the same margin as the ingress
loop. The output FIFO's own loop is five cycles and it is sized at four entries
plus the pin register.

5. Memories
===========

Each slice has 14 SRAMs from the ASAP7 platform, each behind a wrapper. The
fakeregfile models were written from the LEF pins because the shipped models have
other ports.

=================  ==================  =====  =============  =======================
Store              Macro               Count  Size (um)      Organisation
=================  ==================  =====  =============  =======================
Context            fakeregfile_32x46   4      6.08 x 16.80   Bank ``w[1:0]``, entry
                                                             ``w[6:2]``
Slot               fakeram7_256x32     8      8.36 x 42.00   Bank ``seq[2:0]``,
                                                             address
                                                             ``{w, seq[3]}``
Timer wheel        fakeregfile_64x64   2      8.36 x 28.00   Bank ``w[6]``, row is
                                                             the bucket, bit
                                                             ``w[5:0]``
=================  ==================  =====  =============  =======================

SRAM contents are not reset. The window valid bits clear the context, and after a
core reset the timer wheel is cleared with 64 full-mask writes to both banks before
the slice returns its credits. A slot word holds the handle in bits 23:0 and the
fragment code in bits 25:24.

Every slot write and every slot read pass through one in-order record stream in
the release sequencer, one operation per cycle. A read therefore always returns
the handle that an earlier decision wrote, and a packet held in a slot whose old
handle is still to be read is written only after that read. No busy-slot table and
no write buffer are needed.

6. Clocks, resets and test
==========================

6.1 Clocks
----------

``core_clk`` and ``axil_clk`` come from one source with aligned rising edges. Every
transfer between them is a timed synchronous path and the design has no
synchronizer. A core-domain signal that an ``axil_clk`` register samples is held for
two core cycles.

Each level builds its register tree with the flow's tree builder, with the SRAM
and slice clock pins taken off first (``flow/scripts/cts_clocks.tcl``). The table
below lists the clock structure of each level. Arrivals are at the slow corner
(0.63 V, 100 C) from the clock port, as the flow measures them after the tree.

=======================  ================================================================
Item                     Structure
=======================  ================================================================
Slice registers          Tree builder, clock gates from synthesis, mean arrival 366 ps
SRAM clock pins          One BUFx4 each, fed from the tree ahead of every clock gate, 20
                         to 40 ps ahead of the mean register arrival
Top registers            Tree builder, then buffers at each root until ``core_clk`` and
                         ``axil_clk`` registers arrive together, 375 ps after the slices
Slice clock pins         BUFx12f trunk from the west port to the middle of the row, then
                         a binary tree to a BUFx4 tap at each slice pin
=======================  ================================================================

The slices' own registers arrive about 350 ps after their clock pin, so the top's
registers are delayed to meet them. Every transfer across the slice boundary then
sees the two registers clocked together within the budget of section 9. Scan
chains are regrouped by clock leaf after the tree, so that a chain leaves a leaf
net about once in seven flip-flops at the top and once in six in the slice.

6.2 Top clock distribution
--------------------------

This section is the top's clock plan for release 1.1. It replaces the top rows of
the table in section 6.1 once a top built to it is signed off. Until then the top
of record keeps the structure of section 6.1. The plan follows the data flow of
section 2.1 and the hold causes measured on the top of record (top run 07,
sections 3 and 7). The slices, their views and the RTL are unchanged.

Data flow and sink groups
~~~~~~~~~~~~~~~~~~~~~~~~~

Every transfer between a slice and the top runs through the slice's feeder
(``g_feeder[k]``, 428 registers) and from there to the slice's landing buffer
(``u_merge/g_landing[k]``, 1,000 registers behind eight clock gates of 125, and 20
free). Placement puts each feeder in two parts: the registers that face the slice
beside its pins, and the beat registers beside the landing buffer, up to 140 um
toward the middle of the strip. The ``core_clk`` sinks of the top are split into
the groups below. Distances are along the row, and the region of a centre or
ingress register is the third of the row it lies in.

==================  ===========================================================
Group               Sinks
==================  ===========================================================
Slice k             Feeder k's registers within 75 um of slice k's clock pin
Landing k           Landing buffer k, and feeder k's registers within 75 um of it
Centre r            Every other ``core_clk`` register and gate in region r
(r = 0 to 2)        (feeder registers beside the centre among them)
Ingress r           ``ingress_data``, ``ingress_user`` and ``ingress_valid`` in
                    region r
==================  ===========================================================

``axil_clk`` (84 registers and two gates at the west edge) keeps a tree of its own
from its port, with a chain at its root that delays its registers to the
``core_clk`` slice groups' mean arrival at SS.

Structure
~~~~~~~~~

The structure is listed below.

============================  ======================================================
Part                          Structure
============================  ======================================================
Trunk                         From the ``core_clk`` port along the north edge of the
                              slice row to the middle of the row, BUFx12f every 60 um
Split                         From the trunk's end a binary tree of BUFx12f lines,
                              one buffer every 60 um at most, three levels, to one
                              tap at each slice's clock pin. Every tap sees the same
                              cells and about the same wire
Tap k                         One BUFx4 beside slice k's clock pin. It drives the
                              slice's pin, the heads of the slice k and landing k
                              chains, and the heads of the region chains whose
                              registers lie nearest to it
Chain                         BUFx4 delay buffers on a line from the tap toward the
                              middle of the group's registers, then the tree
                              builder's subtree of the group's free registers. Its
                              length sets the group's lead over the slice's pin
Gate feed                     Each clock gate takes its clock from the chain node
                              whose arrival, plus the gate and its subtree, puts its
                              registers on the group's free registers. A gate whose
                              registers are early even on the group's root gets
                              delay buffers of its own after the root
Root                          No delay chain at the ``core_clk`` port. The lead is
                              made by the chains after the taps
============================  ======================================================

Every path between a slice and its feeder, or between the feeder and the landing
buffer, then shares the clock path down to the tap, so the 5% derates fall only
on the chains and on the slice's own tree. A path between a slice's groups and
the centre shares the trunk and the split down to their common split buffer. The
chains and subtrees are cells placed close together, as the slice's own tree is,
so the lead scales with the corner as the slice's tree does. The wire-dominated
parts, the trunk and the split, lie ahead of the taps and are common to both ends
of every boundary path.

The tree builder builds only the subtrees below the chains and below each gate
(``clock_tree_synthesis -clk_nets``), so the trunk, split, taps and chains stay
as placed. The nets of the chains and subtrees route at default spacing, as the
register tree of section 9 does. The flow measures each group's lead at the end
of the tree step and again on the global route, and adds or takes out chain
buffers at the chain's head and moves gate feeds until each lead is met. On
the global route, a tap that leads the latest tap by more than about 15 ps
first gets delay buffers ahead of it, so that the groups of every slice stay
together. The constraints are then read again, and the remaining hold misses are repaired
with the kit's delay cells HB1xp67 to HB4xp67 free.

Lead windows
~~~~~~~~~~~~

Let B be the arrival of a slice group's registers after its tap and p the tap's
wire to the slice pin (5 ps). Q is the views' least clock-to-output arc and H
their largest input hold check, over rise and fall and over both revisions. The
top register's clock-to-output q and hold time t are those of SDFHx1 (58.1,
40.0 and 29.6 ps clock-to-output at SS, TT and FF, and 2.6 ps hold). With the shared
tap, hold is met on slice-to-feeder paths while 0.95 (p + Q) exceeds 1.05 B + t
+ 8 ps, and on feeder-to-slice paths while 0.95 (B + q) exceeds 1.05 p + H + 8 ps.
The views of slice s10e and of its slide revision give the windows below.

======  ==========  ==========  ====================  ====================
Corner  Q (ps)      H (ps)      B window (ps)         Slice's own mean (ps)
======  ==========  ==========  ====================  ====================
SS      415.9       305.9       278 to 371            333.1
TT      304.9       227.4       213 to 270            246.7
FF      241.3       183.5       178 to 213            197.8
======  ==========  ==========  ====================  ====================

The window is narrowest at FF (35 ps), and flat timing reads hold at the far
slices' feeders about 3 ps worse than the views (top run 06). The groups' lead
over the pin is set to 333 ps at SS. The chain and subtree delay about 0.58 as
much at FF as at SS, so the lead is about 193 ps at FF, 15 ps inside the lower
bound and 20 ps inside the upper. Every register of a slice group, not only the
group's mean, must lie inside the window at every corner.

Ingress and port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~

An input's least delay of 20 ps counts from the mean register arrival M, and the
hold check sets the reference's early clock against the capture register's late
clock. Hold therefore needs about 0.10 M + 8 ps + t from the 20 ps and the input's
own wire, some 60 ps at SS with M near 770 ps. Port skew counts from the mean
arrival of every ``core_clk`` register of the top, of which the ingress registers
are about 3%, so the ingress groups' own spread must fit inside the 55.6 ps limit
around that mean. They are clocked 5 ps ahead of the slice groups at SS, and each
input's hold is repaired with delay cells, one or two for each of the 385
inputs. Each input is captured under its pin, so its setup keeps over 500 ps.
The release outputs, ``in_tready`` and the scan outputs stay in the centre
groups. Their least output delay of 0 ps needs about 0.05 M + 8 ps of
clock-to-output and route, which the repair adds where the route is short.

Centre paths and scan
~~~~~~~~~~~~~~~~~~~~~

A path from a landing buffer to the merge registers shares only the trunk and
the split. About 80 ps of split and 333 ps of chain lie unshared on each side,
so the derates take about 40 ps of setup at SS from these paths, against about
30 ps on the top of record. The worst of them, landing buffer 7 to
``merge_data``, had 10.5 ps at SS on the top of record, so setup by class is
judged at the tree step and the global route.

Scan chains start at the scan port, run through the slice's four chains and then
through the top registers of the strip. Every hop is a hold check at FF in shift
mode and gets hold repair like any other path. Chains are regrouped by clock
leaf after the tree, as before.

Expected figures
~~~~~~~~~~~~~~~~

The figures below compare the top of record with the plan's estimates.

===========================================  ============================  ====================
Figure                                       t17 (top run 07)              Plan
===========================================  ============================  ====================
Slice pin arrival at SS                      582.9 ps                      about 440 ps
Mean top register arrival at SS / FF         868.6 / 542.4 ps              about 770 / 470 ps
Unshared clock path, slice to feeder, FF     about 520 ps                  about 390 ps, all
                                                                           after the tap
Derate cost on boundary hold, FF             about 50 ps                   about 22 ps
Landing gates against free registers         -33 to +38 ps                 within 10 ps
Hold buffers, slice boundary                 about 7,500                   hundreds
Hold buffers, landing buffers                about 7,800                   hundreds
Hold buffers, input ports                    about 2,800                   about 400 delay cells
===========================================  ============================  ====================

Measured on the routed top (top runs 08 and 09): the slice pins arrive 526.5
to 563.2 ps after the port at SS on t20, and sign-off reads the mean top
register arrival of the routed repair t20e at 879.2 ps at SS and 547.3 ps at
FF, above the plan's figures and t17's. The routed top t21 holds 1,793 hold
buffers, 376 of them delay cells ahead of the endpoints that flat timing read
under 5 ps of hold, where the views read slice outputs about 25 ps late at SS
(design review, C11). The same plan with the trunk and split in SLVT cells
(trial t22a) reads 814.1 ps at SS and 531.9 ps at FF.

6.3 Resets
----------

Both resets are timed against ``axil_clk`` with the register bus budget of
1,200 ps, because the controller is distant. ``core_rst_n`` is captured by an
``axil_clk`` register, retimed into the core domain and pipelined to the top's core
logic and to every slice. The minimum assertion is four ``axil_clk`` cycles for
each reset. The time to the first accepted transfer is set by the timer wheel
clear (64 cycles) and the credit return.

6.4 Scan and clock gating
-------------------------

Scan is full scan. SDFH scan flip-flops are swapped in by an OpenDB script after
synthesis because no ASAP7 scan flip-flop has a set or reset and ``scan_replace``
fails on ASAP7. Every register uses a synchronous reset. Clock gates are
``ICGx1_ASAP7_75t_L`` cells that synthesis inserts for every group of eight or more
registers with one enable. The scan swap moves their SE pin to ``scan_en``. The RTL
has no clock gate of its own, because a zero-delay simulation of the flattened RTL
let a gated register capture data from the same edge.
Chains are stitched by placement, one clock domain to a chain, and never end on
the first stage of a reset pipeline. A slice has four chains and the top eight.
Top chains 0 to 5 each run through the top's ``core_clk`` registers of one strip
and then the four chains of slice 0 to 5. Chain 6 runs through its strip, slice 6
and slice 7. Chain 7 holds the 84 ``axil_clk`` registers alone.

7. Floorplan
============

7.1 Slice
---------

The slice outline is derived from its macros and its synthesized cells at the
required starting utilization of 52%. The plan's estimate of 3,450 um2 of cells
gave 70 x 196 um. The synthesized slice holds about 3,800 um2 of cells at an
``INGRESS_DEPTH`` of 8, mostly because of the fragment map, so the core is longer.

========================  ==========  ==================================
Item                      Area (um2)  Derivation
========================  ==========  ==================================
Slot banks                2,809       8 x 8.36 x 42.00
Context banks             409         4 x 6.08 x 16.80
Timer wheel banks         468         2 x 8.36 x 28.00
Standard cells            3,800       First synthesis of the final RTL
Core at 52%               14,400      (3,686 + 3,800) / 0.52
Core outline              14,407      69.12 x 208.44 um
Die outline               14,708      70.20 x 209.52 um
========================  ==========  ==================================

The ports sit at the middle of the north edge. The context banks, the timer wheel
and ``window_update`` sit just below them, so the one-cycle loop spans about 30 um.
The slot banks stand in two columns of four along the west and east edges with pins
facing inward, the west column mirrored, and the release sequencer between them.
Macros sit flush with the core edge or at least 14 um from it so that every row
gets taps.

The routed slice of run s08 is shown below with its cells coloured by unit and
its wires and supplies hidden. The fragment map and its read multiplexer fill the
southern half of the core between the two slot bank columns.

.. figure:: images/slice_routed.png

   Routed slice, run s08, drawn by ``flow/scripts/draw_layout.tcl``. The port
   edge is north.

7.2 Top
-------

The top is about 670 x 268 um (2.5:1). The eight slices stand in one row along the
south edge with their port edges north and channels of 8 um (limit 12). The
top-level logic occupies a strip about 50 um high along the north edge. The north
edge holds both wide buses in 16 groups from west to east, each with ingress bytes
4k to 4k+3 and then release byte k, bit 0 westmost. The handshakes and ``in_tuser``
sit at the middle of the north edge next to ``steer`` and ``release_merge``. AXI4-Lite,
clocks, resets and scan sit on the west edge.

============================  ===========  ====================================
Item                          Value (um)   Derivation
============================  ===========  ====================================
Slice row width               617.6        8 x 70.20 + 7 x 8
Top width                     671.0        Row plus 26.7 on each side
Top height                    268.4        209.5 + strip of 50 + margins
============================  ===========  ====================================

The placed top of run t12 is shown below, drawn the same way. The landing buffers
fill most of the strip. The parser, ``steer`` and the merge sit at its middle, and
the slice feeders line the port edges of the slices.

.. figure:: images/top_placed.png

   Placed top, run t12, drawn by ``flow/scripts/draw_layout.tcl``.

7.3 Planned size
----------------

The requirements estimate each slice at about 25,000 placed cells and the top at
about 16,000, so the engine at about 216,000 cells and 112 SRAMs (8 slices of 14).
The size setting of each level's sign-off is twice its estimate (50,000 cells for
the slice and 32,000 for the top). It is the ceiling of the size check, which
allows synthesized cells other than buffers and ties up to one and a half times
the setting, and it is not the planned size. At sign-off the check counted 26,078
such cells in the slice (run s08) and 31,822 in the top (run t12).

The planned sizes are built from the units of the placed and routed databases.
Cells are assigned to units by instance name. The fragment map's read multiplexer
has no names of its own, so it is taken as the fan-in of the map's read register,
counting only cells that feed nothing else. A unit keeps its cells from placement
to routing, which adds the clock tree, hold buffers and a few repair buffers.

The slice at an ``INGRESS_DEPTH`` of 8 is counted in the following table (run s08).

=====================================  =======  ==========================================
Part                                   Cells    Derivation
=====================================  =======  ==========================================
Fragment map flip-flops                4,096    128 windows x 16 slots x 2 bits
Fragment map row clock gates           128      One for each window
Fragment map read multiplexer          7,329    32 bits from 128 rows, with 193
                                                buffers from placement
Fragment map write data buffers        126      Fan-out of 32 bits to 128 rows
Fragment map read and bypass copies    96       Read register and both write-back
                                                registers, 32 flip-flops each
Fragment map, total                    11,775
Other units                            14,796   Window update decision, release
                                                sequencer, timer wheel, registers,
                                                ingress queue, context store
Other buffers from placement           1,662
Placed slice                           28,233
Clock tree                             1,561    Tree and delay buffers, balancing
                                                loads, 14 SRAM clock buffers
Hold buffers                           937
Repair buffers after placement         67
Routed slice                           30,798
=====================================  =======  ==========================================

The requirements keep the fragment flags only in the slot store. Section 3.1 adds
a flip-flop copy of them, the fragment map, so that the new base is known within
the update cycle. The map holds 2 bits for each of the 16 slots of the 128 windows
and takes 11,775 placed cells, more than half of them in its read multiplexer. The
logic that merges its three copies and inserts the arrival is counted with the
window update (about 260 cells in the synthesized netlist of run s08). Without the
map the slice places 16,458 cells, well under the estimate. The planned slice is
therefore 28,000 placed cells and 31,000 routed cells. Run s05, the first
placement at an ``INGRESS_DEPTH`` of 8, placed 28,134 cells.

The top is counted in the following table (run t12).

=====================================  =======  ==========================================
Part                                   Cells    Derivation
=====================================  =======  ==========================================
Landing buffers                        15,576   8 buffers of 8 entries x 125 bits (8,000
                                                flip-flops), 160 pointer and count
                                                flip-flops, 64 clock gates, 7,352 write
                                                and read cells
Ingress register                       385      1 + 512 + 50 flip-flops, less 178 header
                                                bits that the parser never reads
Parser stages                          1,805    Three stages of 166, 166 and 54
                                                flip-flops, with the checks and the
                                                header walk between them
Landing buffers, ingress and parser    17,766
Other units                            13,701   Slice feeders (6,920), release output,
                                                merge, bypass buffer, skid buffer,
                                                ``steer``, registers, bridge,
                                                AXI4-Lite slave
Buffers from placement                 3,422
Placed top                             34,889
Clock tree                             3,254    Tree and delay buffers, balancing
                                                loads, slice clock trunk
Hold buffers                           12,566
Repair buffers after placement         21
Routed top                             50,730
=====================================  =======  ==========================================

Without the landing buffers, the ingress register and the parser stages, the top
places 17,123 cells, close to the estimate of 16,000. These three parts add 17,766
cells, 8,000 of them as the data flip-flops of the landing buffers, whose depth
follows from the release credit loop (section 4.3). The planned top is therefore
35,000 placed cells. Routing adds the clock tree and the hold buffers, for a
planned 51,000 routed cells. The hold of run t12 at the slices' boundary is still
open, so the hold buffer count can change. Run t02 placed 34,915 cells.

The engine is summed in the following table, eight slices and the top.

=========  =========  ==========  ==========  ============  ============  =========
Level      Estimate   Planned,    Planned,    Placed        Routed        Runs
                      placed      routed
=========  =========  ==========  ==========  ============  ============  =========
Slice      25,000     28,000      31,000      28,233        30,798        s08
Top        16,000     35,000      51,000      34,889        50,730        t12
Engine     216,000    259,000     299,000     260,753       297,114       s08, t12
SRAMs      112        112         112         112           112
=========  =========  ==========  ==========  ============  ============  =========

The engine places about 21% more cells than the estimate, with the same 112 SRAMs.

8. Power
========

The slice grid uses M1 and M2 rails, M5 straps every 2.16 um and M6 straps every
2.7 um, with pins on M6. Each SRAM's M4 rails are fed by M5 straps of its own
every 1.08 um. The rails are 18 nm wide, so most of the drop lies along them
between straps, which sets the M5 pitch. The top uses M7, M8 and M9 straps and
joins the slice M6 pins through M7. The 3% static drop is shared as 1.0% in the slice and 2.0% at the
top. The SRAM power assumed for the drop is 1.6 mW for each 256x32, 0.8 mW for each
64x64 and 0.5 mW for each 32x46, 16.4 mW for the SRAMs of one slice.

9. Timing budgets
=================

The period is 1,111 ps with 35 ps setup uncertainty and 8 ps hold uncertainty. Cells
and nets carry a 5% derate and the typical-only SRAM views 10%. Ingress inputs and
release outputs get 450 ps outside the block, so each is registered within about
40 um of its pin. AXI4-Lite ports and both resets get 1,200 ps of 2,222 ps.

The window-update loop was placed at the slow corner with ideal clocks. The
split of its worst path is given below (slice run 02).

==================================  ==========
Step                                Delay (ps)
==================================  ==========
Context read, 218 ps plus 10%       240
Bank select and bypass merge        88
Decision, about 16 cells            650
Register setup                      24
Setup uncertainty                   35
Slack                               74
Total                               1,111
==================================  ==========

The slack covers the 60 ps that the plan keeps for the slide ECO's second
compare. The SRAM views are typical only, so the figures are estimates. Routed
and extracted, the loop keeps 69.8 ps at SS in the slice of record (run s10e,
``make loop-slack``), so the 60 ps margin stands. The flow keeps it by repairing
the loop's registers against 60 ps more setup uncertainty, on the global route
and in the repair of the routed slice.

The flow estimates wire parasitics before routing, and the top's clock plan
rests on those estimates. The layer figures of the global-route estimate were
fitted to the sign-off extraction of top run t12, which uses the kit's RCX rules
at every corner. For every routed net, the wire length on each layer came from
the routed database and the net's resistance and capacitance from the extracted
SPEF. Resistance is the rules' value at the layer's minimum width, which a
least-squares fit over the 49,154 signal nets confirms within 1% (M3 within 5%).
Capacitance is the least-squares fit of extracted net capacitance to routed
length. The figures are given in the following table, with the platform's for
comparison.

=======  ==================  ==================  ==================  ==================
Layer    R, platform         R, used             C, platform         C, used
         (ohm/um)            (ohm/um)            (fF/um)             (fF/um)
=======  ==================  ==================  ==================  ==================
M2       46.2                29.7                0.185               0.154
M3       36.3                31.3                0.154               0.153
M4       20.3                18.0                0.189               0.189
M5       19.3                19.0                0.172               0.168
M6       11.9                11.9                0.176               0.216
M7       12.5                12.5                0.147               0.147
=======  ==================  ==================  ==================  ==================

The clock nets that the tree builder routes at double spacing extracted at 0.74
of their estimated capacitance, which no layer figure can express, so the top's
tree nets are routed at default spacing. On t12's databases the corrected
estimate gave the slices' clock lead within 1.5 ps of extraction at SS and FF
(274.9 against 273.4 ps, 157.4 against 158.2 ps). The figures leave out vias, so
a net with many loads still extracts slower than estimated (slice run s10: 47 ps
on the fragment map's read select), and the slice keeps a 30 ps setup margin on
the global route.

The slices lead the top's registers by the slice's own mean register clock
arrival, 357.5 ps at SS and 211.7 ps at FF (slice s08, extracted, behind a
BUFx4), and the flow sets the lead to 350 ps at SS. The feed is built of
repeaters, so the lead scales with the corner as the slice's tree does.

The SRAMs need 50 ps of hold on every input at every corner. Their clock pins are
driven 20 to 40 ps ahead of their launching flip-flops, which meets hold with few
buffers and gives the read paths the same time back.

The scan ports get the pipeline ports' 450 ps outside the block in functional
mode too. Each ``scan_in`` reaches the first flip-flop of its slice, up to
534 um east of the west edge for slice 6, and the slice's view leaves about
378 ps for the route. Long routes into slice inputs and to output ports are
therefore driven by pairs of INVx8 SLVT inverters every 40 um, about 0.5 ps/um
at SS. On the longest, the routed top keeps 179 ps of setup at TT (run t17).

The top is signed off through the slices' timing views, and flat timing across
both levels read hold up to about 3 ps worse than the views at the top's
registers behind slices 6 and 7 (run t16: -1.0 ps at FF). The repeater stage
therefore puts one delay buffer ahead of every top-level data pin that flat
timing read under 5 ps of hold at FF in either revision, 130 pins in all
(``flow/rob_top/flat_hold_pins.txt``). Each of them keeps over 60 ps of setup
at SS. After the stage, flat timing and the top's own sign-off read the same
worst hold at FF, +1.6 ps (run t17).

10. ECO revision
================

10.1 Function
-------------

The slide revision changes the decision for distances 17 to 64. On a slide every
held packet is released in order, the base becomes the higher of s - 16 and the
last number released, and the packet is then decided by the rules of the base
revision. Each slide increments an 8-bit saturating counter in the slice, read at
slice register 9 (SLIDES), which reads 0 in the base revision. The outcomes are
given in the interface specification, section 3.7.

10.2 Logic
----------

The slide reuses the flush's release of every held slot and the expiry's search for
the last held residue, so the change is confined to the selection of the new base
and to the arrival's slot. Three compares are made against bounds taken from the
sequence number, as the base revision's distance classes are, so no subtract sits
behind the context read.

=================  ==========================================================
Term               Meaning
=================  ==========================================================
``is_near``        The base lies in s-64 to s-1, so a far packet slides
``in_previous``    The base lies in s-32 to s-17 (distance 17 to 32)
``at_step``        The base is s-17 (distance 17)
``held_above``     A held residue lies above the arrival's, up to the base's
=================  ==========================================================

A slide takes one of three outcomes from these terms.

=========================================  ==========================================
Condition                                  New state
=========================================  ==========================================
Distance 17 and base+16 held               As a flush. The new base is s-1 or s
Distance 17 to 32 and ``held_above``       Base at the last held number, as after an
                                           expiry. The arrival is held
Otherwise                                  Base s-16 (upper bits of s less one,
                                           residue of s). The arrival is held
=========================================  ==========================================

Each outcome is the base revision's next state of the write-back parts with one
term added in front of the register, so the patch on the routed slice adds one gate
level on the loop's paths into those registers. The counter and its read add eight
flip-flops and a count pulse register beside the slice's other counters.

10.3 Implementation
-------------------

The base revision's RTL, tests and flow stay as they are. The RTL change and the
bench change are patches that the build applies to a copy of the sources. The
ECO is a flow stage on the routed slice of record (variant eco), written as the
variant slide. It adds the patch's cells beside their fan-in, puts the new
flip-flops on existing clock leaf nets and into existing scan chains, and routes
again only the nets whose pins changed. The clock tree, the macros, the pins and
the outline are kept, and the stage prints the cells added and moved against the
limits of 300 cells and 2% of the slice's cells. The top of the slide revision is
the top's routed database with the slide slice's views and layout.
