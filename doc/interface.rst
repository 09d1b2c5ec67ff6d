.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, registers and ordering rules of Endeavour-ROB
.. ----------------------------------------------------------------------------

=====================================
Endeavour-ROB interface specification
=====================================

Endeavour-ROB takes GTP-U packet headers, one packet per beat, and releases their
buffer handles in sequence order for each of 1,024 reorder windows. This document
gives everything that is seen at the ports and registers of ``rob_top`` and of the
hardened slice ``rob_slice``. All numbers that verification needs are given here
once. The implementation, floorplan and timing budgets are in the Endeavour-ROB
specification.

1. Clocks and resets
====================

1.1 Clocks
----------

The engine has two clocks from one source with aligned rising edges.

=============  =========  ==========================================================
Clock          Period     Domain
=============  =========  ==========================================================
``core_clk``   1,111 ps   Ingress, release, steering, slices, wheel tick
``axil_clk``   2,222 ps   AXI4-Lite slave, reset capture
=============  =========  ==========================================================

Every rising edge of ``axil_clk`` coincides with a rising edge of ``core_clk``.
All transfers between the domains are timed synchronous paths. In scan shift
mode both clocks run at 10 ns.

1.2 Resets
----------

Both resets are active low and synchronous. Each is sampled on ``axil_clk``.

==============  =============================  ===================================
Reset           Clears                         Minimum assertion
==============  =============================  ===================================
``axil_rst_n``  AXI4-Lite slave, bridge        4 ``axil_clk`` cycles
                (``axil_clk`` side)
``core_rst_n``  Ingress, parser, steer,        4 ``axil_clk`` cycles
                merge, registers, all slices,
                bridge (``core_clk`` side)
==============  =============================  ===================================

The minimum covers the capture register and the core reset pipeline, so every
flip-flop behind the reset sees at least two core cycles of reset. A shorter pulse
is not supported.

A reset of one domain alone behaves as follows.

* ``core_rst_n`` alone. ``in_tready`` and ``rel_valid`` are low from the third
  ``core_clk`` edge after the first ``axil_clk`` edge that samples ``core_rst_n``
  low, and every packet and handle inside the engine is dropped. Register
  contents return to their reset values. The AXI4-Lite slave keeps running. It
  accepts no new access while the core is in reset (its ready outputs are low).
  An access that the core has not answered by that ``axil_clk`` edge completes
  with ``SLVERR``, read data 0, and has no effect.
* ``axil_rst_n`` alone. All AXI4-Lite outputs are low while it is asserted and
  the slave forgets any access in progress. A write that had already been passed
  to the core domain takes effect there. Packet processing is not affected.

After ``core_rst_n`` rises, each slice clears its timer wheel with 64 writes and
then returns its ingress credits. The first ingress transfer is accepted when
``in_tready`` rises, at most 8 core cycles after the first ``axil_clk`` edge that
samples ``core_rst_n`` high. Packets accepted then wait in the skid buffer until
their slice has returned its first credit, which happens by core cycle 100 after
that edge. The first AXI4-Lite access is accepted in the first or second ``axil_clk``
cycle after the first ``axil_clk`` edge that samples the last reset high.

2. Top-level ports
==================

The ports of ``rob_top`` are listed below. ``in_`` and ``rel_`` ports are in the
``core_clk`` domain. ``axil_`` ports are in the ``axil_clk`` domain.

=================  =====  ====  ====================================================
Port               Width  Dir   Function
=================  =====  ====  ====================================================
``core_clk``       1      in    Core clock
``axil_clk``       1      in    Register bus clock
``core_rst_n``     1      in    Core reset, active low, synchronous to ``axil_clk``
``axil_rst_n``     1      in    Register bus reset, active low
``in_tvalid``      1      in    Ingress beat valid
``in_tready``      1      out   Ingress ready, registered
``in_tdata``       512    in    Header bytes from the outer GTP-U header, byte 0
                                in bits 7:0
``in_tuser``       50     in    Handle 23:0, packet length 39:24, window 49:40
``rel_valid``      1      out   Release beat valid, registered
``rel_ready``      1      in    Release ready
``rel_data``       128    out   Release beat
``axil_awvalid``   1      in    Write address valid
``axil_awready``   1      out   Write address ready
``axil_awaddr``    12     in    Write byte address
``axil_wvalid``    1      in    Write data valid
``axil_wready``    1      out   Write data ready
``axil_wdata``     32     in    Write data
``axil_wstrb``     4      in    Write byte strobes
``axil_bvalid``    1      out   Write response valid
``axil_bready``    1      in    Write response ready
``axil_bresp``     2      out   Write response
``axil_arvalid``   1      in    Read address valid
``axil_arready``   1      out   Read address ready
``axil_araddr``    12     in    Read byte address
``axil_rvalid``    1      out   Read data valid
``axil_rready``    1      in    Read data ready
``axil_rdata``     32     out   Read data
``axil_rresp``     2      out   Read response
``scan_en``        1      in    Scan shift enable
``scan_in``        8      in    Scan chain inputs
``scan_out``       8      out   Scan chain outputs
=================  =====  ====  ====================================================

2.1 Ingress
-----------

A beat is transferred in a ``core_clk`` cycle in which ``in_tvalid`` and
``in_tready`` are both high. ``in_tready`` is a register output and does not depend
on ``in_tvalid`` in the same cycle. The engine accepts one beat in every cycle while
no slice and no release path back-pressures it. Each beat is one packet.

``in_tdata`` holds the first 64 bytes of the packet from the first byte of the
outer GTP-U header, byte *n* in bits 8n+7 to 8n. Bytes past the packet length are
ignored. The sideband ``in_tuser`` is defined below.

==========  ======  ==============================================================
Bits        Field   Meaning
==========  ======  ==============================================================
23:0        handle  Buffer handle, returned unchanged on the release bus
39:24       length  Packet length in bytes from the first GTP-U byte
49:40       window  Reorder window index assigned by the flow table
==========  ======  ==============================================================

2.2 Header checks
-----------------

A packet is sequenced when every check in the next table passes. Otherwise it is
released at once as a bypass beat, so no buffer is lost.

====  ========================================================================
Step  Check
====  ========================================================================
1     Version (byte 0 bits 7:5) is 1 and protocol type (byte 0 bit 4) is 1
2     Message type (byte 1) is 255 (G-PDU)
3     The S flag (byte 0 bit 1) is set, so bytes 8 and 9 hold the sequence
      number, most significant byte first
4     The GTP-U length field (bytes 2 and 3, most significant byte first)
      equals the packet length minus 8
5     The extension header chain ends within 4 headers and the inner header's
      first 8 bytes lie within the 64 header bytes and within the packet length
====  ========================================================================

When the E flag (byte 0 bit 2) is set, the next extension header type is in byte
11 and the first extension header starts at byte 12. A type of 0 in byte 11 means
that no extension header follows, so the inner header starts at byte 12. Each extension header starts
with its length in units of 4 bytes (0 is malformed) and ends with the type of the
next one, where 0 ends the chain. The inner header starts after the last extension
header, or at byte 12 when E is clear.

When the inner header's version nibble is 4, its fragment fields are taken: MF is
bit 5 of inner byte 6 and the fragment offset is the low 13 bits of inner bytes 6
and 7. Any other inner version is taken as unfragmented.

=============  =========  ======================================
MF             Offset     Fragment kind (``frag`` code)
=============  =========  ======================================
0              0          Unfragmented (00)
1              0          First fragment (01)
1              not 0      Middle fragment (11)
0              not 0      Last fragment (10)
=============  =========  ======================================

2.3 Release
-----------

A release beat is transferred in a cycle in which ``rel_valid`` and ``rel_ready`` are
both high. ``rel_valid`` and ``rel_data`` are register outputs and stay unchanged
while ``rel_ready`` is low. A beat carries one to four handles of one window, for
consecutive sequence numbers, lowest first.

=========  ===========  ==========================================================
Bits       Field        Meaning
=========  ===========  ==========================================================
9:0        window       Global window index
11:10      count        Number of handles minus one
14:12      kind         Release kind, see below
15         run          The handles belong to one inner fragment run
31:16      first_seq    Sequence number of handle 0 (0 for a bypass beat)
55:32      handle 0
79:56      handle 1     Valid when count is 1 or more, else 0
103:80     handle 2     Valid when count is 2 or more, else 0
127:104    handle 3     Valid when count is 3, else 0
=========  ===========  ==========================================================

The release kinds are coded as follows.

====  ==============  ===========================================================
Code  Kind            Meaning
====  ==============  ===========================================================
0     in_sequence     Released because every earlier number has left
1     timeout         Released past a gap when the window's timer expired
2     flush           Released because a number more than 16 past the base came
3     late            Up to 64 numbers behind the base, released at once
4     duplicate       The base itself, or a number already held
5     incomplete      A fragment run that can no longer complete
6     bypass          Not sequenced (section 2.2)
7     (unused)        Never sent
====  ==============  ===========================================================

The engine keeps sequence order within each window. Beats of one window leave in
the order of the decisions that release them, so a duplicate or late beat can carry
lower numbers than a beat before it. Bypass beats are not ordered with them. The
order of beats of different windows is free.

3. Reorder windows
==================

3.1 Window state
----------------

Window *w* (10 bits) is held by slice ``w[2:0]`` as local window ``w[9:3]``. Each
window has a valid bit, a base, and up to 16 held packets. The base is the last
sequence number that has left the engine (or has been given up by a flush or
timeout). The window holds numbers base+1 to base+16. Sequence arithmetic is modulo
2^16. The distance of a packet with sequence number *s* is d = (s - base) mod 2^16.

After a core reset every window is invalid. The first packet of an invalid window
makes it valid with base s-1, and is then processed as below with d = 1.

3.2 Decision for each packet
----------------------------

Every sequenced packet is decided by its distance.

=====================  ===========================================================
Distance d             Action
=====================  ===========================================================
0                      Released at once as duplicate
1 to 16, slot held     Released at once as duplicate. The held packet stays
1 to 16, first gap     Inserted, then the release scan runs (section 3.3)
1 to 16, other         Held
17 to 65,471           Flush: every held packet is released (kind flush, or
                       incomplete for an unfinished run), the base becomes s-1,
                       and the packet is then processed with d = 1
65,472 to 65,535       Released at once as late (1 to 64 behind the base). The
                       window is unchanged
=====================  ===========================================================

The first gap is the lowest distance from 1 to 16 at which no packet is held.

A packet released at once leaves in a beat of its own (count 0). Its first_seq is
its own sequence number. Duplicate, late and bypass beats have the run flag at 0.
A complete run released by a flush or a timeout keeps the flush or timeout kind
and has the run flag set. Kind incomplete is used only for an unfinished run and
for a middle or last fragment that does not continue a run, and always has the run
flag set.

3.3 Release scan
----------------

The release scan walks from distance 1 upward over held packets and stops at the
first gap. An unfragmented packet is released. A first fragment opens a run.
Middle fragments continue it and a last fragment completes it, and the complete run
is released with the run flag set. A run is released early as incomplete when the
packet after it is held but does not continue it (an unfragmented packet or another
first fragment). A middle or last fragment that does not continue a run is released
alone as incomplete, with the run flag set. When the scan stops with a run still
open, the run stays held and the base becomes the number just before its first
fragment. Otherwise the base becomes the last number released.

Released packets of one scan leave in order, in beats of kind in_sequence (or
incomplete). A new beat starts at the start of each run, after the end of each
run, at each change of kind, and after four handles.

Examples, with base 10 and no other packets held:

The letters U, F, M and L stand for unfragmented, first, middle and last.

=============================  ==========================================  ======
Held, then arrival             Released                                    Base
=============================  ==========================================  ======
12 U, then 11 U                11 and 12 in one beat                       12
12 U, 13 F, then 11 U          11 and 12 in one beat                       12
12 U, 13 F, 14 L, then 11 U    11 and 12 in one beat, then run 13 to 14    14
11 F, 12 M, then 13 U          Run 11 to 12 incomplete, then 13            13
11 F, then 12 F                11 incomplete. 12 stays held                11
11 F, 13 U, then 12 F          11, then 12, each incomplete, then 13       13
=============================  ==========================================  ======

3.4 Timeout
-----------

A window that holds any packet has its timer armed. The timer is armed when the
window changes from holding nothing to holding something, for TIMEOUT + 1 wheel
buckets from the current bucket, and stays armed while the window holds packets.
When the wheel reaches that bucket, every held packet of the window is released in
order (kind timeout, or incomplete for an unfinished run, with runs split as in
section 3.3) and the base becomes the highest number released.

The wheel keeps one entry for each armed window, in the row of its bucket, and a
flag for each window that is set when the window arms and cleared by the first
context write that leaves it holding nothing. A row that comes due hands the
window update only the entries of windows whose flag is set, so a window that
has emptied costs the drain nothing, even when its row is being drained. Its
entry is also cleared. Each of the wheel's two banks (local windows 0 to 63
and 64 to 127) keeps up to two such clears and writes the older in a cycle in
which it takes no arm, no row clear and no row read. A clear that finds both
places taken is dropped. Its entry then stays until its row drains and costs
one update cycle there only if the window has armed again, for another
bucket, by then. The window ignores that expiry. A clear and an arm, or two
clears, are matched by window and bucket: an arm of the window for the bucket
of its clear, in the cycle the clear is asked for or while it waits, makes
the clear unneeded, and a second clear of the same window and bucket stands
for the first. An arm for another bucket, even in the next cycle, leaves the
clear of the old row to be written, so that entry is cleared as well.

A flush or a slide whose arrival is held leaves the timer of a window that held
packets before it armed for the bucket it had. That arrival can therefore expire
less than TIMEOUT buckets after it came.

A wheel bucket lasts TICK_PERIOD + 1 core cycles. A timeout is never early. It
expires no sooner than TIMEOUT x (TICK_PERIOD + 1) cycles after arming. It can be
late while a slice drains expiries (section 3.5). A new TICK_PERIOD takes effect at
the end of the current bucket, and the first bucket after a core reset ends 1,027
core cycles after the first ``axil_clk`` edge that samples ``core_rst_n`` high. A
tick that arrives while a slice's wheel is still draining a row is dropped, which
makes timeouts later, never earlier.

3.5 Slice throughput and bounds
-------------------------------

Each slice decides one packet or one timer expiry per core cycle. An expiry uses a
cycle in which no packet is waiting, and one that has waited 64 cycles takes the
next cycle ahead of the waiting packet. Each expiry counts its wait from the cycle
in which the wheel offers it. An expiry that the wheel withdraws because its
window has emptied (section 3.4) leaves no wait to the next one. The release sequencer handles one beat or
one slot write per cycle. When its queue is nearly full, the window update stops
and packets wait in the ingress queue. A stream of back-to-back packets into one
window, or into one slice, is accepted at one per cycle while it is in sequence and
the slice loses at most ``INGRESS_DEPTH`` minus 5 cycles to expiries and stalls
during the stream. Seven credits cover the credit loop (specification, section
4.2) and the skid buffer takes two more packets, so the stream absorbs 3 lost
cycles at ``INGRESS_DEPTH`` 8 and 15 at 20. The next lost cycle holds ``in_tready``
low for 6 cycles, after which the stream absorbs 5 more lost cycles, or
``INGRESS_DEPTH`` minus 5 when that is fewer. ``rob_top`` is built with
``INGRESS_DEPTH`` 8. A packet released on arrival leaves ``rel_data`` within 20
core cycles of its ingress transfer when no other traffic contends with it
(specification, section 4).

The release bus carries one beat per cycle. The merge grants the eight slices and
the bypass buffer in round-robin order, so a source with a beat waits for at most
eight other grants. Every accepted packet leaves in exactly one beat. A packet
released on arrival (in sequence with nothing held after it, duplicate, late or
bypass) takes a beat of its own, and held packets leave later, up to four to a
beat, when their gap is filled, on a flush or on a timeout. Allowed traffic can
therefore make beats due faster than one per cycle, for example when one wheel row
expires many windows. Note that a long bucket, such as the first one after a core
reset (section 3.4), puts every window that a slice arms during it into one row.
While beats are due faster than the bus carries them, the landing buffers fill. A
slice that has spent its eight release credits sends no beat, its release
sequencer's queue fills and its window update stops, and its packets wait in its
ingress queue. A packet for that slice at the head of the skid buffer, or a bypass
packet while the four-entry bypass buffer is full, then stops ``steer``, and
``in_tready`` falls although ``rel_ready`` is high. Acceptance at one packet per
cycle is therefore guaranteed only while the release bus has idle cycles. This
bound belongs to the single release bus, and a larger ``INGRESS_DEPTH`` only
lengthens the burst of beats that is absorbed.

The rates below were measured on the bench's workload by ``make
throughput-seeds`` (fifty seeds of the bench's own measured window, 4,000
cycles) and ``make throughput-long`` (eight seeds of a 56,000-cycle window,
about 56,000 packets each). Every run ends with every handle released and the
counters checked. The bench's own run (seed 1) reads 900.1 Mpps. Both targets
fail a run below the lowest rate of its row, and a run below 900 Mpps whose
first refusal follows fewer than 8 cycles with a release beat in each, one
round of a slice's eight release credits.

==========  =================  ======  ========================  ===================
Window      ``INGRESS_DEPTH``  Runs    Below 900 Mpps            Lowest rate (Mpps),
                                                                 truncated, the bound
==========  =================  ======  ========================  ===================
4,000       8                  50      7                         890.18 (seed 42)
4,000       20                 50      2                         897.38 (seed 5)
56,000      8                  8       1 (seed 1)                899.88
56,000      20                 8       1 (seed 5)                899.89
==========  =================  ======  ========================  ===================

In every run below 900 Mpps the first refusal came after 21 to 108 cycles
with a release beat in each, which is the bound of the release bus above. In
9 of the 11 such runs it fell between cycles 1,343 and 1,430, when the row of
the first bucket after the core reset (section 3.4) expires. At
``INGRESS_DEPTH`` 20 the queue absorbs more of that burst, and fewer runs
miss.

An expiry that waits behind a stream of packets takes at most 65 cycles. The
windows to expire of a row are those that still hold packets and were armed in its
bucket, and those that have armed again for another bucket while an entry in the
row stayed because its clear was dropped (section 3.4). A window that has emptied
costs the drain nothing, and neither does one that has emptied and armed again
for another bucket unless its clear was dropped so. A wheel row with *n* windows to
expire keeps the wheel busy for at most 65 *n* + 4 cycles after its tick while the
ingress queue of the slice is never empty, and *n* + 4 cycles when it is empty.
An arm of a bank in the cycle of that bank's row clear puts the clear back by one
cycle and adds one cycle to these times. A tick in that time is dropped, so a
TICK_PERIOD below 4 lengthens every bucket even when no window expires, and arms
that meet a row clear can lengthen a bucket at TICK_PERIOD 4 as well. A window's timeout is late by at most the drain time of the
rows ahead of its own row.

3.6 Meeting requests
--------------------

The outcome where requests meet on one resource is listed below.

==================================================  ==================================
Requests that meet                                  Outcome
==================================================  ==================================
Back-to-back packets of one window                  Each sees the state the previous
                                                    one left, at one per cycle
Timer expiry and a packet of one window in one      Serialized in the window update.
slice                                               The packet goes first unless the
                                                    expiry has waited 64 cycles
Slot write and release read of one bank             Done in decision order, so a read
                                                    always returns the handle that the
                                                    earlier decision wrote
A packet held in the slot of a released packet      The released handle is read
that has not been read yet                          before the new one is written
Register write and counter increment in one cycle   The write wins. That cycle's
                                                    increment is lost
Register read and counter increment in one cycle    The read returns the value before
                                                    the increment
AXI4-Lite read and write valid in one idle cycle    The write is taken first
Register access during a reset                      Not accepted (section 1.2)
Register access in the first cycle after a reset    Accepted within two ``axil_clk``
                                                    cycles and completed normally
==================================================  ==================================

3.7 Slide revision
------------------

The engine ships in two revisions, base and slide, with the same ports, timing and
register map. The slide revision changes only the decision for distances 17 to 64
and adds the slide counter (section 4.3). Everything else in this document holds
for both revisions.

In the slide revision a packet at distance 17 to 64 slides its window.

1. Every held packet is released in order, exactly as on a flush: kind flush, or
   incomplete for an unfinished run, with runs split as in section 3.3.
2. The base becomes the last number released when that lies at distance d-16
   or more from the old base, and s-16 otherwise (the higher of the two in
   sequence order). When the window held nothing, the base becomes s-16.
3. The packet is then decided by section 3.2 with its new distance d' (1 to 16)
   from the new base. Nothing is held at that point, so at d' = 1 the packet is at
   the first gap and the release scan runs, and at any other distance it is held.

A number 65 to 65,471 past the base still flushes the window. The table below
gives the outcomes for base 10 and a packet with sequence number s.

=============================  ==========================================  ========
Held, then arrival             Released                                    Base
=============================  ==========================================  ========
nothing, then 26 U             Nothing. 26 is held                         10
nothing, then 27 U             Nothing. 27 is held                         11
nothing, then 74 U             Nothing. 74 is held                         58
nothing, then 75 U             75 in sequence (a flush)                    75
12 U, 20 U, then 30 U          12, then 20, kind flush. 30 is held         20
12 U, 26 U, then 27 U          12, then 26, kind flush, then 27 in         27
                               sequence
12 F, 13 M, then 40 L          Run 12 to 13 incomplete. 40 is held         24
nothing, then 40 U, 41 U       40 is held (base 24). 41 slides again: 40,  41
                               kind flush, then 41 in sequence
=============================  ==========================================  ========

At d' = 1, which needs distance 17 with base+16 held, the outcome equals that of
a flush. In every other slide the packet is held, and it is not released by the
slide's own scan even when it would continue a run that the slide released.

The timer follows the window's contents across the slide. When the window held
packets before the slide and holds the arrival after it, the timer stays armed for
the bucket it had. When the window held nothing, the timer is armed as for any
window that starts to hold a packet (section 3.4).

Each slide increments SLIDES once, and a slide does not count as a flush. A
jump of 17 to 32 in a flow that continues in sequence therefore counts twice,
as the last example shows. The
packet counts in PACKETS, and in HELD when it is held. The handles that the slide
releases count in RELEASED.

The outcome where a slide meets another request is listed below.

==================================================  ==================================
Requests that meet                                  Outcome
==================================================  ==================================
A slide and a held fragment run                     The run is released, complete with
                                                    the run flag or else incomplete.
                                                    The arrival never joins it
A slide whose arrival takes the slot of a packet    The released handle is read before
that the slide releases, or that is not yet read    the new one is written
A slide while the release bus is stalled            The released beats wait in the
                                                    slice and the landing buffers in
                                                    order, and the window update stops
                                                    as in section 3.5. Nothing is lost
Timer expiry and a slide of one window in one       Serialized in the window update as
slice                                               for any packet. An expiry taken
                                                    after the slide releases the held
                                                    arrival as timeout (incomplete for
                                                    a fragment, section 3.4) when its
                                                    bucket is reached
Register read of SLIDES and a slide in one cycle    The read returns the value before
                                                    the increment
A slide at SLIDES = 255                             SLIDES stays 255
Core reset                                          SLIDES reads 0. A slide is counted
                                                    from the first packet decided after
                                                    the reset
==================================================  ==================================

4. Registers
============

4.1 Access
----------

The AXI4-Lite slave handles one access at a time. A write is accepted when both
``axil_awvalid`` and ``axil_wvalid`` are high. ``axil_wstrb`` is ignored and the whole
word is written. Byte addresses are word aligned (bits 1:0 are ignored). Every
response is ``OKAY`` (0), except ``SLVERR`` (2) for an access cut by a core reset.
Unmapped addresses read 0 and ignore writes. Every access takes at most 16
``axil_clk`` cycles from acceptance to response.

The register map is given below.

=======================  ======================================================
Byte address             Block
=======================  ======================================================
0x000 to 0x0FC           Top registers (section 4.2)
0x800 + 0x100 n + 4 a    Word *a* of the registers of slice *n* (section 4.3)
=======================  ======================================================

4.2 Top registers
-----------------

The top registers are listed below. Counters count modulo 2^32.

=======  ================  ====  ============  =====================================
Offset   Name              Type  Reset         Function
=======  ================  ====  ============  =====================================
0x000    ID                RO    0x524F_4201   Block identifier
0x004    TICK_PERIOD       RW    0x0000_03FF   Wheel bucket length minus one, in
                                               core cycles (bits 15:0)
0x008    IN_PACKETS        RW    0             Ingress beats accepted
0x00C    BYPASS_PACKETS    RW    0             Bypass beats released, counted
                                               when they leave ``rel_data``
0x010    REL_BEATS         RW    0             Release beats sent, bypass beats
                                               included
0x014    SCRATCH           RW    0             No function
=======  ================  ====  ============  =====================================

4.3 Slice registers
-------------------

Each slice has the registers below at word address *a*. Counters count modulo 2^32
and count events of that slice only.

====  ===========  ====  ======  ==================================================
a     Name         Type  Reset   Function
====  ===========  ====  ======  ==================================================
0     STATUS       RO    0       Bit 0: timer wheel cleared, credits returned
1     TIMEOUT      RW    8       Timeout in wheel buckets (bits 5:0, 0 acts as 1
                                   and 63 as 62)
2     PACKETS      RW    0       Packets decided by the window update
3     HELD         RW    0       Packets still held after their own decision
                                   (written to a slot)
4     RELEASED     RW    0       Handles released, duplicate and late included
5     FLUSHES      RW    0       Packets at distance 17 to 65,471 (slide
                                   revision: 65 to 65,471), whether or not the
                                   window held anything
6     EXPIRIES     RW    0       Timer expiries acted on
7     DUPLICATES   RW    0       Packets released as duplicate
8     LATE         RW    0       Packets released as late
9     SLIDES       RO    0       Slide revision: slides (section 3.7), bits 7:0,
                                   saturating at 255. Base revision: reads 0
====  ===========  ====  ======  ==================================================

Words 10 to 63 read 0. Register bits outside the fields read 0. TIMEOUT reads back
the value written, 0 and 63 included.

5. Slice ports
==============

The ports of ``rob_slice`` are listed below, all in the ``core_clk`` domain. Every
port is registered inside the slice, and the top registers its side too.

=================  =====  ====  ====================================================
Port               Width  Dir   Function
=================  =====  ====  ====================================================
``core_clk``       1      in    Core clock
``core_rst_n``     1      in    Reset from the top's reset pipeline
``pkt_valid``      1      in    Packet valid
``pkt_data``       49     in    Window 6:0, sequence 22:7, handle 46:23, frag 48:47
``pkt_credit``     1      out   One pulse for each ingress queue entry freed
``rls_valid``      1      out   Release beat valid
``rls_data``       125    out   Release beat: local window 6:0, then ``rel_data``
                                bits 127:10 in bits 124:7
``rls_credit``     1      in    One pulse for each top landing buffer entry freed
``reg_valid``      1      in    Register access
``reg_write``      1      in    Access is a write
``reg_addr``       6      in    Word address
``reg_wdata``      32     in    Write data
``reg_rvalid``     1      out   Read data valid, 2 cycles after a read at the port
``reg_rdata``      32     out   Read data, 0 when ``reg_rvalid`` is low
``wheel_tick``     1      in    One pulse for each wheel bucket period
``scan_en``        1      in    Scan shift enable
``scan_in``        4      in    Scan chain inputs
``scan_out``       4      out   Scan chain outputs
=================  =====  ====  ====================================================

After a reset, a slice sends ``INGRESS_DEPTH`` credit pulses once its wheel is
cleared, and the top sends no packet before it has a credit. The slice starts with
``LANDING_DEPTH`` (8) release credits and sends a beat only while it has one.
