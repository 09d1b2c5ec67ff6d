.. ----------------------------------------------------------------------------
.. index.rst
.. Table of runs
.. ----------------------------------------------------------------------------

==================
Endeavour-ROB runs
==================

1. Physical runs
================

Runs s01 to t02 stopped at placement; their timing is at SS (0.63 V, 100 C) with
ideal clocks and placement parasitics, scan flip-flops and clock gates in, and
their hold is the ideal-clock figure. Later runs give the flow's own figures at
the stage reached, at the slow and fast corners with propagated clocks. Cell
area excludes macros, taps and fill. A record names the run that decided
something.

=======  =====  =========================  ==============  ========  =========  =========  ========  ======  ======  ==========  ============  =========================
Run      Level  Setting                    Stage           WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC     Cells   Area (um2)  Hold buffers  Record
=======  =====  =========================  ==============  ========  =========  =========  ========  ======  ======  ==========  ============  =========================
s01      slice  4f609bd, depth 16          place           -469.9    -60,925.5  +4.3       n/a       n/a     30,050  4,638.1     n/a           slice-01-first-placement
s02-v2   slice  loop restructuring         place           -236.8    -35,532.0  -1.8       n/a       n/a     32,987  n/a         n/a           slice-02-loop-restructure
s02-v5   slice  loop restructuring         place           +2.5      0.0        n/a        n/a       n/a     30,034  n/a         n/a           slice-02-loop-restructure
s02-v11  slice  loop restructuring         place           +2.5      0.0        -0.6       n/a       n/a     30,128  n/a         n/a           slice-02-loop-restructure
s03      slice  f60baf3, depth 16          place           +2.8      0.0        +1.4       n/a       n/a     29,443  4,604.7     n/a           slice-02-loop-restructure
s04      slice  depth 8, 73.2 um core      place           +19.7     0.0        +2.0       n/a       n/a     28,047  4,393.7     n/a           (utilization 49.1%)
s05      slice  c5d57f0, depth 8, 69.1 um  place           +17.9     0.0        -1.7       n/a       n/a     28,134  4,398.6     n/a           this table
t01      top    RTL before de86d1c         place           +119.4    0.0        n/a        n/a       n/a     52,970  n/a         n/a           top-01-first-placement
t02      top    c5d57f0, slice s05         place           +151.0    0.0        +14.6      n/a       n/a     34,915  7,186.2     n/a           top-01-first-placement
s06a     slice  tree, hold margin 15 ps    tree, failed    n/a       n/a        RSZ-0060   n/a       n/a     n/a     n/a         n/a           slice-03-clock-tree
s06b     slice  hold margin 8 ps           detailed route  +11.8     0.0        +8.0       0         6       30,600  n/a         n/a           slice-03-clock-tree
s07      slice  cf061af, scan reorder      sign-off        +4.8      0.0        +3.3       0         0       30,600  4,710.6     n/a           slice-03-clock-tree
t03      top    stock tree, slice s06b     tree, failed    n/a       n/a        RSZ-0060   n/a       n/a     n/a     n/a         n/a           top-02-clock-tree
t05      top    trunk, slice s06b views    global route    +11.3     0.0        +8.0       0         n/a     47,381  n/a         n/a           top-02-clock-tree
t08      top    binary feed, slice s07     global route    +10.5     0.0        -40.1      0         n/a     n/a     n/a         n/a           top-02-clock-tree
t09      top    lead 375 ps                tree, failed    n/a       n/a        RSZ-0060   n/a       n/a     n/a     n/a         n/a           top-02-clock-tree
s08      slice  f3fe7aa, grid 2.16 um      sign-off        -8.6      -9.9       +5.0       0         0       30,798  4,727.1     937           slice-04-ir-drop
t10      top    f3fe7aa, slice s08 views   global route    +13.2     0.0        +8.0       0         n/a     54,994  n/a         n/a           top-02-clock-tree
s09      slice  s08 + repair in routing    sign-off        +5.2      0.0        +5.7       0         7,612   30,803  n/a         n/a           slice-05-routed-repair
t11      top    2afed2d, lead at GRT       detailed route  +10.8     0.0        -16.8      0         n/a     n/a     n/a         n/a           top-02-clock-tree
t12      top    feed repeaters, s08 views  sign-off        -81.3     -87.0      -35.0      0         0       50,730  8,680.9     12,566        top-02-clock-tree
s10      slice  s08 tree, margins, fit RC  sign-off        -17.9     -84.2      +4.2       0         0       30,807  4,728.6     924           slice-06-route-margins
s10e     slice  s10, 91 SLVT swaps         sign-off, pass  +0.2      0.0        +4.2       0         0       30,807  4,728.6     924           slice-06-route-margins
t13      top    fit RC, no NDR, lead 350   global route    n/a       n/a        RSZ-0060   n/a       n/a     n/a     n/a         11,233        top-03-closure
t14      top    t13 flow, s10 views        sign-off        -1.2      -1.2       -20.2      0         0       50,593  8,675.8     12,390        top-03-closure
t15a     top    t14 routed repair          detailed route  -89.1     n/a        -10.8      0         0       n/a     n/a         n/a           top-04-routed-repair
t15b     top    t15a, slew after buffers   detailed route  -116.5    n/a        -7.3       0         0       n/a     n/a         n/a           top-04-routed-repair
t15c     top    t15b, new nets estimated   sign-off        -73.2     -139.6     +2.0       0         0       52,445  8,828.9     14,092        top-04-routed-repair
e01      slice  s10e, slide ECO, 36 swaps  sign-off, pass  +0.7      0.0        +4.5       0         0       31,031  4,752.7     924           slide-01-eco
t16      top    t15c, port repeaters       sign-off, pass  +12.5     0.0        +0.6       0         0       52,458  8,828.7     14,093        top-05-port-repeaters
t17      top    t15c, flat hold buffers    sign-off, pass  +10.5     0.0        +1.6       0         0       52,587  8,838.1     14,222        top-06-flat-hold
t18g     top    t14 place, gates balanced  tree, trial     -10.2     n/a        +8.0       n/a       n/a     n/a     n/a         11,118 tree   top-07-hold-causes
t18r     top    t14 place, root on trunk   tree, trial     -2.5      n/a        +8.0       n/a       n/a     n/a     n/a         12,185 tree   top-07-hold-causes
t18d     top    t14 place, HB delay cells  routed, timing  -19.7     n/a        -20.7      0         n/a     43,750  n/a         5,573         top-07-hold-causes
t18de    top    t18d routed repair         timing, trial   -25.2     n/a        +5.5       0         n/a     44,365  n/a         6,034         top-07-hold-causes
t18dp    top    t18de, port repeaters      timing, trial   -0.7      n/a        +3.9       0         n/a     44,369  n/a         6,034         top-07-hold-causes
t19a     top    t14 place, clock plan      global route    +14.2     0          +7.7       0         n/a     41,701  8,116.8     3,287         top-08-clock-plan
t19b     top    t19a, gates and taps       global route    +34.4     0          +8.0       0         n/a     41,635  8,110.1     3,190         top-08-clock-plan
t20      top    clock plan, gate order     routed          -21.1     n/a        -2.8       0         n/a     39,818  7,938.3     1,304         top-08-clock-plan
t20e     top    t20 routed repair          timing          -18.6     n/a        -3.4       0         0       40,095  n/a         1,417         top-09-routed-plan
t21a     top    t20e, repeater stage       sign-off        +19.1     0.0        +5.8       0         0       40,485  8,004.6     1,793         top-09-routed-plan
t21      top    t21a, slow block inputs    sign-off        +14.3     0.0        +7.0       0         0       40,494  8,005.7     1,793         top-09-routed-plan
t22a     top    t20 plan, SLVT trunk       global route    -28.1     n/a        +8.0       0         n/a     n/a     n/a         1,326         top-09-routed-plan
t22ae    top    t22a routed repair         timing          +14.1     n/a        -0.2       0         0       40,106  n/a         1,449         top-09-routed-plan
s11a     slice  c35b44b, wheel ride-along  global route    n/a       n/a        n/a        35        n/a     n/a     n/a         n/a           slice-07-wheel-mend
s11b     slice  dbe5866, armed flags       place           +0.7      0.0        +0.2       n/a       n/a     30,662  n/a         n/a           slice-07-wheel-mend
s11c     slice  s11b, loop region          place           +10.9     0.0        +4.9       n/a       n/a     30,654  n/a         n/a           slice-07-wheel-mend
s11d     slice  4f373d1, 72 SLVT swaps     sign-off        +4.3      0.0        +1.4       0         0       33,275  5,026.1     n/a           slice-07-wheel-mend
s11e     slice  s11d, 3 clock buffers      sign-off, pass  +4.5      0.0        +2.1       0         0       33,278  5,026.6     n/a           slice-07-wheel-mend
s12      slice  1ca42ed, row-matched       routed          -73.2     -794.3     -0.4       0         0       33,170  5,027.8     n/a           slice-08-row-matched-clears
s12e     slice  s12, full repair           timing          -25.4     n/a        +5.5       0         0       n/a     n/a         n/a           slice-08-row-matched-clears
s12s     slice  s12e, 45 SLVT swaps        sign-off, pass  +12.8     0.0        +5.5       0         0       33,179  5,029.6     n/a           slice-08-row-matched-clears
t23      top    1ca42ed, slice s12 views   routed          -18.6     -18.6      -23.0      0         0       40,036  7,964.0     n/a           slice-08-row-matched-clears
t23e     top    t23 routed repair          timing          -2.6      n/a        +5.2       0         0       n/a     n/a         n/a           slice-08-row-matched-clears
t24      top    t23e, scan enable tree     timing          +11.5     0.0        +7.0       0         0       n/a     n/a         n/a           slice-08-row-matched-clears
s12      slice  981b92b, empty build       routed          -73.2     -794.3     -0.4       0         0       n/a     n/a         n/a           top-10-ingress-lead
t25      top    ingress lead 5, GRT views  routed          -10.2     -81.4      -17.6      0         0       n/a     n/a         n/a           top-10-ingress-lead
s12      slice  417e4fe, empty build       routed          -73.2     -794.3     n/a        0         0       n/a     n/a         n/a           top-11-slice-views
be9da94  top    make signoff, GRT views    sign-off        -5.1      -5.1       -0.9       n/a       n/a     n/a     8,070.6     n/a           top-11-slice-views
s12e     slice  0fe232b, repair            repaired        -25.4     n/a        +5.5       0         0       n/a     n/a         n/a           top-12-routed-views
s12s     slice  0fe232b, SLVT swaps        repaired        +12.8     n/a        +5.5       0         0       n/a     n/a         n/a           top-12-routed-views
t26      top    0fe232b, routed views      routed          -11.5     -19.1      -3.6       0         0       n/a     n/a         n/a           top-12-routed-views
t26e     top    t26 routed repair          route, killed   n/a       n/a        n/a        0         n/a     n/a     n/a         n/a           top-12-routed-views
=======  =====  =========================  ==============  ========  =========  =========  ========  ======  ======  ==========  ============  =========================

Hold buffers of the top from t14 on are the cells named ``hold<n>`` or
``flat_hold_<n>`` in the routed netlist, counted by ``scripts/hold_causes.py``
(``make top-hold-causes``); t16's is t15c's count and the one buffer that its
stage added, since its database was replaced by t17's. Until that count was
made, the column took the sum of the repair messages (RSZ-0032), which read
1,587 low on t14 and every later top: the global route's repair message gave
317 buffers, while the database holds 1,904 more after that stage than after
the tree. t12's and t13's figures are such sums; their databases are no longer
in the build, so they were not counted again. The slice's count of s10, s10e
and e01 (924) equals their netlists'; s08's (937) was not counted again.
The trials t18g and t18r stop after the tree step; their count is that step's
alone, against 10,486 in the same step of t14. Trial t18d was routed, and its
row gives sign-off's timing (``--only timing``) of the routed layout, before
any repair of the routed top (t14's own: setup -1.2 ps, hold -20.2 ps); t18de
is its routed repair with the settings of t15c, t18dp the repeater stage of
t17 on it.
The trials t19a and t19b of the planned clock stop at the global route. Their
rows give the flow's own figures on that step, with the standard cells and
their area (taps aside) and the hold buffers counted in its database. Run
t20's row gives the routed repair's first reading of its routed, extracted
layout, with its cells, area and hold buffers counted the same way; so
counted, t17 holds 52,587 standard cells of 8,838.1 um2. From t20e on, the
top's rows give sign-off's timing (``--only timing``, or the whole run) and
the hold buffers of ``scripts/hold_causes.py`` on its netlist; t22a's hold
buffers are the sum of its tree step's and global route's repair messages.

Run t02 reads the slice of run s05 through its placed abstract. It holds every
floorplan target of the top: starting utilization 69.1% with the slices, 8 um
channels, the pin file's byte-group order. Its scan chain 0 mixes the two clocks
and stands open in signoff/pending.

The restructuring versions (s02) were placed from the work tree of that time and
are listed for their trend. Run s05 holds every floorplan and scan target of the
slice: starting utilization 52.0%, placed 56.7%, loop span 20.6 um, four chains of
1,586 flip-flops on ``core_clk``, SLVT 0.0%.

2. Function runs
================

The function checks below were run with ``signoff run --only``.

=========  ========  ==========  ==================================================  ==================================
Run        Level     Commit      Result                                              Record
=========  ========  ==========  ==================================================  ==================================
b01        top       75ea7e9     bench 11 of 11 runs pass, 900.1 Mpps, latency 17    bench-01-virtual-interface
m01        top       f60baf3     mutants: all 22 of 30, control 16 of 20             mutants-01-simulation-of-synthesis
m02        top       fd4f513+    mutants: all 26 of 30, control 18 of 20 (sweep)     this table
m04        slice     f07d125      mutants: all 26 of 30, control 18 of 20              this table
m05        top       a5db4cd      mutants: all 25 of 30, control 18 of 20              this table
m06        slice     a5db4cd      mutants: passed both bars                            this table
m03        slice     fd4f513+    mutants: all 23 of 30, control 18 of 20             this table
m08        slice     cefee3b     mutants: all 28 of 30, control 20 of 20             mutants-02-survivors
m09        top       cefee3b     mutants: all 28 of 30, control 19 of 20             mutants-02-survivors
m10        slide     cefee3b     mutants: all 28 of 30, control 20 of 20             mutants-02-survivors
           slice
m11        slide     cefee3b     mutants: all 28 of 30, control 19 of 20             mutants-02-survivors
           top
m12        slice     0977e29     mutants: all 26 of 30, control 18 of 20             mutants-03-wheel-clears
m13        top       0977e29     mutants: all 25 of 30, control 16 of 20             mutants-03-wheel-clears
m14        slide     0977e29     mutants: all 27 of 30, control 18 of 20             mutants-03-wheel-clears
           slice
m15        slice     198bb63     mutants: all 28 of 30, control 19 of 20             mutants-03-wheel-clears
m16        top       198bb63     mutants: all 27 of 30, control 15 of 20             mutants-03-wheel-clears
m17        slide     198bb63     mutants: all 26 of 30, control 18 of 20             mutants-03-wheel-clears
           slice
m18        slice     db65c00     mutants: all 26 of 30, control 19 of 20             mutants-03-wheel-clears
m19        top       db65c00     mutants: all 27 of 30, control 16 of 20             mutants-03-wheel-clears
m20        slide     db65c00     mutants: all 26 of 30, control 18 of 20             mutants-03-wheel-clears
           slice
m21        slice     97486f7     mutants: all 28 of 30, control 19 of 20             mutants-03-wheel-clears
b03        slide     2c7022a     bench 15 of 15 items pass, 900.1 Mpps;              bench-03-slide-reads
           slice                 slide_counter passes at depths 8 and 20
=========  ========  ==========  ==================================================  ==================================

Run m05 is the top's draw with the final bench. Three mutants that an earlier
version of the sweep caught survive it again, in the window update's run-choice
tables of slices 4 and 7 and in fragment-map row 84 of slice 4, because the
sweep's patterns depend on its random draw. The bar of 26 was missed by one
then. A later pass of units through every idle window (fragments run) did not
catch the fragment-map survivor either, because it sent each window's packets
back to back, so its row came from a write-back register. The fragments run
now lets the slices take turns and catches it (Mutant run 02, section 1). The
mutants check of every sign-off since t16 meets both bars.

The mutants that survive the bench in the sign-off runs of release run 02
(``runs/release-02-clean-checkout.rst``), as the check names them. Each level
meets both bars with them. Mutant run 02 (runs m08 to m11) traced each one
and gave it a better test or a proof that it changes no output, as the last
column says.

============  ========  ======================================================  ====================
Level         Draw      Mutant                                                  Outcome
============  ========  ======================================================  ====================
slice         all       ``sram_slot.sv:17``: address bit 3 stuck at 0 at the    caught (sweep)
                        pin of slot bank 3's macro
slice         all       ``sram_wheel.sv:19``: write enable of timer-wheel       equivalent (proof)
                        bank 1 stuck at 1
slice         all       ``window_update.sv:566``: ``lower_end[i] &              equivalent (proof,
                        first_rel[i]`` stuck at 1 in ``opens_below``            two windows)
slice         all       ``ingress_queue.sv:92``: ``credits_returned`` stuck at  caught (sweep)
                        1 after the wheel-cleared branch
slice         control   ``window_update.sv:677``: ``at_first_offset`` stuck at  caught (timeouts)
                        0 in the arming logic
slice         control   ``event_select.sv:47``: ``!overdue`` inverted in the    caught (timeouts)
                        age logic
top           all       ``context_store.sv:32`` in slice 4: ``read_window[0]``  equivalent (proof)
                        stuck at 1 in bank 3's read select
top           all       ``ingress_queue.sv:97`` in slice 4:                     equivalent at the
                        ``credits_returned`` stuck at 1                         ports (cycle count)
top           control   ``timer_wheel.sv:63`` in slice 7: ``clear_due[1]``      equivalent (proof)
                        stuck at 1
slide slice   all       the slice's ``sram_wheel.sv`` and ``window_update.sv``  equivalent, as above
                        survivors above (patched line 584)
slide top     all,      the top's three survivors above                         equivalent, as above
              control
============  ========  ======================================================  ====================

Coverage, measured once on the first trial RTL with the eleven runs, was 99.7% of
lines and 99.7% of branches.
