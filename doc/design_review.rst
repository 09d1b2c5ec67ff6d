.. ----------------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and what covers them
.. ----------------------------------------------------------------------------

===========================
Endeavour-ROB design review
===========================

1. Findings of the plan review
==============================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case and
the plan was corrected. The cover names the test or run that shows the fix holds,
with its state in the current tree.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A full-window release moves the base at once while the sequencer still
       has to read the released slots. A packet at the new window's far end is
       then written over a handle that has not been read.
     - High
     - Every slot write and slot read goes through one in-order record stream
       in the release sequencer, so the old handle is read before the new one is
       written. Sequencer back-pressure stops the window update.
     - Bench run ``test=slots``: full-window release followed at once by a
       packet at the far end, with ``rel_ready`` low and high. The model checks
       exactly-once release in every run. The Murphi pipeline model finds the
       fault in a variant that writes held packets at decision time.
   * - R2
     - Expiries starve while one slice runs at line rate, so a window behind a
       lost packet is never released.
     - High
     - An expiry that has waited 64 cycles takes the next update cycle. The
       wheel moves on only when its row has drained.
     - Bench run ``test=timeouts``: one slice at line rate with expiries
       pending, expiry bound and accepted rate checked.
   * - R3
     - The ingress credit loop was longer than eight cycles, so eight credits
       gave less than one packet per cycle.
     - High
     - Skid buffer after the parser drives ``in_tready`` alone, the ingress queue
       falls through, and the credit loop is seven cycles for every slice
       (specification, section 4.2).
     - Bench run ``test=windows``: back-to-back packets of one window into the
       farthest slices at one packet per cycle, at the default ``INGRESS_DEPTH``.
       The slice unit bench runs the slice at depths 8, 16 and 20, and
       ``make bench-depth`` runs every top-level bench run at depths 8 and 20.
       Bench run ``test=timeouts`` also streams into slice 7 while
       ``INGRESS_DEPTH`` minus 5 windows expire and checks that no packet is
       refused.
   * - R4
     - SRAM clock pins clocked after their flip-flops make SRAM hold worse and
       need thousands of hold buffers.
     - High
     - SRAM clock pins are driven 20 to 40 ps ahead of their launching
       flip-flops. They are taken off the clock before the tree and each gets
       a buffer fed from the free-running tree (``flow/scripts/cts_clocks.tcl``).
     - Slice clock tree runs s07 and s08 (record ``slice-03-clock-tree``). In
       s08 all 20 SRAM clock pins lead by 21.1 to 36.3 ps at SS, with 678 hold
       buffers in the slice after the tree; in s07 two slot banks led by only
       12.9 and 8.8 ps, which the search now avoids by keeping each buffer on
       its best source.
   * - R5
     - A fragment run whose last fragment was lost is held for ever.
     - High
     - A run is released early as incomplete when a held packet cannot continue
       it, on timeout or on flush. The timer stays armed while a run is held.
     - Bench run ``test=fragments``: runs ended by an unfragmented packet, by a
       new first fragment, by timeout and by flush. Both Murphi models follow
       the RTL's timer rule for a first fragment held by a flush, which keeps
       the bucket of a window that held packets. With it they find no lost
       timer and no timeout before its period, and every variant still fails
       (model checking, sections 1 and 5).
   * - R6
     - Slot writes can starve a release read for hundreds of cycles.
     - High
     - Reads and writes share one in-order stream, one operation per cycle, so
       a release waits only for the records ahead of it.
     - Bench run ``test=slots``: repeated writes to one bank while a run is
       released from it, latency bound checked.
   * - R7
     - The latency table left out transport stages.
     - Medium
     - The table was recounted with every stage (specification, section 4.1).
     - Bench run ``test=latency``: in-order latency of every slice, failing above
       20 cycles.
   * - R8
     - The timer wheel holds unknown bits after reset.
     - Medium
     - Both wheel banks are cleared with 64 full-mask writes before the slice
       returns its credits.
     - Four-state Icarus simulations of the slice and of the top
       (``make xcheck``), which fail on a copy without the wheel clear and on
       one without the ``rel_valid`` reset, and bench runs ``test=resets`` and
       ``test=storm`` with an access in the first cycle after each reset. The
       top's units are elaborated to plain Verilog by Yosys first, because
       Icarus cannot read the parser's packed-struct selects.
   * - R9
     - The window edge contradicted the requirement at exactly 16 past the base.
     - Medium
     - The window holds base+1 to base+16, and more than 16 past flushes.
     - Bench run ``test=windows``: offsets 16, 17, 64 and 65, and across the
       16-bit wrap.

2. Findings of the second review
================================

A second review of the plan worked six more cases through it. Each row gives the
case in brief, how the design settles it and its cover.

.. list-table::
   :header-rows: 1
   :widths: 5 34 35 26

   * - Case
     - Failing case
     - Resolution
     - Cover
   * - 1
     - The new base after a gap fill depends on the fragment kinds of held
       packets, which sit in the slot SRAMs, and the next packet of the window
       needs that base in the next cycle.
     - A fragment map of 2 bits for each slot of each window is kept in
       flip-flops beside the context and bypassed with it.
     - Bench run ``test=windows``.
   * - 2
     - A flushing first fragment needs the slot of a packet that only its own
       flush releases.
     - The flush's reads come before the packet's slot write in the same record.
     - Bench run ``test=slots``.
   * - 3
     - The sequencer reads a slot whose write is still waiting in a bank buffer.
     - There is no bank buffer. Writes and reads go in decision order.
     - Bench run ``test=slots``, and the Murphi pipeline model, whose variant
       with a write buffer fails.
   * - 4
     - A stalled window update uses a context read before the previous packet's
       write.
     - The context is read again in every stalled cycle and the bypass registers
       keep moving.
     - Bench runs ``test=slots`` and ``test=stalls`` with ``rel_ready`` low, and
       the Murphi pipeline model, whose variant without the re-read fails.
   * - 5
     - The ECO's slide released packets beyond the new base.
     - The slide rule is fixed in the specification, section 10. The base
       revision flushes at 17 to 64 past the base.
     - Bench run ``test=windows`` for the base revision, and the slide
       revision's runs ``test=slide_windows``, ``test=slide_slots`` and
       ``test=slide_counter``.
   * - 6
     - A reused window treats a restarted tunnel as late for thousands of
       packets.
     - Late is limited to 1 to 64 behind the base. Every other distance above 16
       flushes.
     - Bench run ``test=windows``.

3. Findings of the implementation
=================================

The items below were found while closing the layout and verifying the top. Each
stays open with the figure of the run named.

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - Case
     - Finding
     - Outcome
     - Cover
   * - 1
     - After a burst of expiries, more than one beat a cycle can be due on the
       single release bus, and ``in_tready`` falls with ``rel_ready`` high. 7 of
       50 workload seeds measured below 900 Mpps at ``INGRESS_DEPTH`` 8 (worst
       890.19, seed 42) and 2 of 50 at 20, on the RTL with the wheel mended
       (case 3).
     - The bound belongs to the single release bus and is stated in the interface
       specification, section 3.5. The bench's workload (seed 1) measures
       900.1 Mpps. Not fixed in the RTL.
     - ``make throughput-seeds`` and ``make throughput-long``, which hold each
       depth to its lowest measured rate and each miss to a first refusal after
       saturated release cycles (interface specification, section 3.5). Not
       part of the bench.
   * - 2
     - The slice's critical path runs from the ingress queue's read pointer
       through the head's window to the fragment map's 128-row read select, across
       the slice, on a net of 65 loads (68 ps of wire and 210 ps of slew once
       extracted, slice run s10).
     - Met in run s10e (+0.2 ps) by swaps to SLVT on the routed slice
       (``make slice-eco``). A registered head window in the ingress queue would
       cut the path; the RTL is unchanged.
     - ``signoff`` slack of the slice.
   * - 3
     - The timer wheel kept the entry of a window that had emptied until its
       row drained. Each such entry reached the window update as an expiry
       that took an update cycle and did nothing, a row held every window
       armed in its bucket (up to 128), and the ticks that came while it
       drained were dropped. Pairs into one slice at one packet a cycle (case
       A) were accepted at 879.8 Mpps in the worst 4,000 cycles at
       ``INGRESS_DEPTH`` 8 and 885.2 at 20, and a packet held beside that
       stream with TICK_PERIOD 1023 and TIMEOUT 2 (case B) left 18,650 and
       27,834 cycles after its ingress.
     - Mended in the RTL (commit ``dbe5866``): a row hands out only the
       entries of windows that are still armed, and the entry of a window that
       empties is cleared (interface specification, section 3.4). Case A now
       reads 900.09 Mpps in every 4,000 cycles, and so do pairs over one bank
       with 16-cycle buckets, which lost up to 72 packets in 4,000 cycles under
       two earlier forms of the mend. Case B reads 2,901 and 2,885 cycles at
       ``INGRESS_DEPTH`` 8 and 20.
     - Bench runs ``test=pair_stream``, ``test=pair_timeout`` and
       ``test=pair_bank``, which fail on the RTL before the mend, and
       ``test=rearm``, which fails when the clears of emptied windows' entries
       are lost.
   * - 4
     - Scan enable was timed in no sign-off mode. Both functional SDCs held
       ``scan_en`` at 0 and both shift SDCs at 1, so the tree from the port to
       every SE pin and clock-gate test enable was timed only by the
       implementation flow, for hold against the functional clock, and the
       slice's views and the hand-off SDC carried no arc of it.
     - The shift SDCs of both levels time ``scan_en`` as an input of the mode
       with its 3,000 ps and 20 ps budget, and the slice's views are written
       with the functional case analysis on ``scan_en`` lifted, so that the
       top times the tree through the slices in shift mode. The integration
       notes' port table says so.
     - ``signoff`` shift mode at both levels, on the layout built from these
       constraints (open until that layout is signed off).
   * - 5
     - With the mend of case 3, the expiry select still restarted its wait
       count only when it took an expiry. An expiry that the wheel withdrew
       because its window had emptied left its count to the next expiry,
       which then went ahead of a waiting packet after about 31 cycles of its
       own rather than 64 (interface specification, sections 3.5 and 3.6):
       with TICK_PERIOD 199 and TIMEOUT 1 beside a one-slice stream, a window
       whose gap packet came about 30 cycles after the row was due left as
       timeout and late instead of in sequence.
     - Mended in the RTL (commit ``1ca42ed``): the wheel gives its withdrawal
       to the expiry select, which restarts the count on it, so each expiry
       waits its own 64 cycles from its offer.
     - Bench runs ``test=expiry_wait`` and ``test=expiry_wait +windows=2``,
       which fail on the RTL before the mend (bench run 02).
   * - 6
     - With the mend of case 3, the wheel matched a clear of a window's entry
       against an arm of the window, or a waiting clear, by window alone. A
       window that emptied and armed again for another bucket in the next
       decision, or with one other arm between, kept its old entry, which cost
       its row an update cycle although no clear had been dropped
       (interface specification, section 3.4): ``in_tready`` fell for 6
       cycles under a one-slice stream with ``INGRESS_DEPTH`` minus 5 windows
       to expire.
     - Mended in the RTL (commit ``1ca42ed``): the drop of a clear asked for
       in the cycle of an arm, the cancel of a waiting clear by an arm, and
       the skip of a request that a waiting clear stands for compare the
       bucket as well.
     - Bench run ``test=rearm_clear`` (forms B and C fail on the RTL before
       the mend, bench run 02); ``wheel_request_new`` and three self-tests of
       the bucket terms in ``make mutant-proofs`` (mutant run 04).

4. Findings of the top clock plan review
========================================

The top's clock plan of release 1.1 (Endeavour-ROB specification, section 6.2) was
reviewed before layout against the requirements and the plan alone. The review
worked the slices' lead at each corner, boundary, landing, input, output, scan,
gated and flat-timing paths through the plan. Each row gives the finding, how the
plan settles it and the run that covers it. A cover that names a run still to be
made stays open until that run is recorded.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - Id
     - Finding
     - Severity
     - Resolution
     - Cover
   * - C1
     - The lead windows took the views' rising checks only. The falling checks
       are up to 10 ps larger (183.5 ps at FF over both revisions), and the
       plan gave no figure for the tap wire or the top register's
       clock-to-output and hold. The FF window is 35 ps wide, and a group set
       to the slice's own mean at FF keeps only 15 ps to its upper bound.
     - High
     - The windows are taken over rise, fall and both revisions with SDFHx1's
       figures (SS 278 to 371, TT 213 to 270, FF 178 to 213 ps). The lead is
       set at SS, where the chains' measured FF to SS ratio of about 0.58
       puts it near the middle of the FF window. Every register of a slice
       group, not only the mean, must lie in the window.
     - Tree-step and global-route reports of each group's mean and range at
       SS and FF (top run 08). Boundary hold at FF in the top's sign-off.
   * - C2
     - Boundary paths with the shared tap: slice to feeder +15.7 ps and feeder
       to slice +20.5 ps at FF with the group on the slice's mean.
     - Low
     - Holds. The tap nets get no repair buffers.
     - Boundary hold at FF in the top's sign-off.
   * - C3
     - A feeder is placed in two parts up to 140 um apart, and feeder 7's
       register read data lies beside the bridge, 464 um from its slice, so one
       subtree a slice is far deeper than the slice's own tree. The landing and
       centre gates then end 100 to 150 ps early with no chain node late
       enough, and an unbuffered gate feed over 140 um breaks the clock slew
       limit.
     - High
     - Each feeder's registers near its slice form the slice group, those near
       the landing buffer join the landing group, and the rest are clocked
       with the centre. The centre and the ingress are split into three
       regions with chains of their own. A gate still early on its group's
       root gets delay buffers of its own.
     - Gate offsets and group ranges in the tree-step report (top run 08).
       Clock slew at TT in the top's sign-off.
   * - C4
     - An input's hold sets the reference's early clock against the capture
       register's late clock, so it needs about 0.10 M + 8 ps + t, not
       0.05 M. At SS the planned 35 ps advance leaves about 25 ps of hold per
       input, and the port-skew limit caps the advance. Outputs with a least
       delay of 0 ps need about 17 ps of route at FF.
     - Medium
     - The advance stays 35 ps, and the rest of each input's hold is left to
       delay cells, about one an input. Output hold is left to the repair.
     - Port skew at every corner and hold buffers by class
       (``make top-hold-causes``) on the routed top.
   * - C5
     - The plan's scan order (strip, then slice) is the reverse of the
       stitching, which runs port, slice chains, strip. Every hop holds at FF.
     - Low
     - Text corrected.
     - Shift-mode hold at FF in the top's sign-off, and the scan flush run.
   * - C6
     - Flat timing read hold at the feeders of slices 6 and 7 about 3 ps worse
       than the views (top runs 06 and 07), which leaves little of the FF
       window, and the list of flat-timing hold pins was made on the old tree.
     - Medium
     - The window keeps the 3 ps. The list of flat-timing hold pins is made
       again on the new top for both revisions.
     - ``make flat-timing`` for both revisions, at SS and FF.
   * - C7
     - A landing buffer to merge path shares only the trunk and the split, and
       about 41 ps of derate falls on its unshared clock at SS, against 30 ps
       on the top of record, where the worst such path had 10.5 ps.
     - High
     - Setup by class is judged at the tree step and the global route; the
       repair resizes these paths with the clock fixed.
     - Setup of the tree step and the global route (top run 08), and setup at
       SS in the top's sign-off.
   * - C8
     - The trunk and split reach the slice pins in about 440 ps at SS, not
       250 to 300 ps, so the mean register arrival is about 770 ps. The
       ``axil_clk`` root chain of about 600 ps of BUFx4 scales with the corner
       unlike the ``core_clk`` path, so its registers run up to about 50 ps
       ahead at FF with no shared path.
     - Medium
     - The expected figures are corrected. The ``axil_clk`` crossings are left
       to the repair and counted by class.
     - Tree-step report at SS and FF, and hold buffers by class on the routed
       top.
   * - C9
     - The leads are measured at the tree step and on the global route only.
       A routing rule or the vias of a net with many loads moved clock
       arrivals by up to 45 ps between estimate and extraction in earlier
       runs.
     - Medium
     - The chains and subtrees route at default spacing. The leads are
       measured again on the extracted top.
     - The groups' arrivals on the routed, extracted top. Open until that
       run.
   * - C10
     - The tap that feeds the centre's chains carries more load than the
       others, and a centre subtree over 400 um drifts later at FF.
     - Low
     - The centre and ingress chains hang from the tap nearest each of their
       three regions, so no subtree spans more than a third of the row.
     - Tap arrivals and centre-against-group offsets at SS and FF in the
       tree-step report.
   * - C11
     - Found on the routed top, not by the review. The windows take Q from
       the slices' views. Flat timing of the routed repair t20e read
       slice-to-feeder hold 26.3 ps short at SS and 8.2 ps at FF on feeder 3,
       where the top through the views read it met: the slice outputs come
       about 25 ps earlier at SS in flat timing than the views give. The views
       are written with the SDC's driving cell on the slice's clock port, and
       such a view holds about that much of the cell's delay in every arc
       (``signoff help closing``); that was not confirmed with a view
       written without it.
     - High
     - The repeater stage puts an HB3xp67 ahead of each of the 376 top
       endpoints that flat timing of t20e read under 5 ps of hold, at SS or
       FF, in either revision (top run 09, section 3). Views written without
       the driving cell are the next step against the cause; they rebuild the
       top from synthesis on, and are open.
     - ``make flat-timing`` for both revisions on t21, at SS and FF: the base
       revision's hold is met (+3.7 ps at SS, +3.8 ps at FF, top run 09), and
       the slide revision's (+4.6 ps at SS, +3.6 ps at FF).
