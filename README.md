# Endeavour-ROB

Endeavour-ROB is the uplink GTP-U reorder and reassembly engine of a 5G UPF DPU.
It takes one GTP-U packet header per cycle at 900 MHz, keeps 1,024 reorder windows
of 16 sequence numbers in eight hardened slices, holds inner IPv4 fragment runs
until they are complete, and returns buffer handles in sequence order on a 128-bit
release bus. It is built in ASAP7 with OpenROAD-flow-scripts and the project's own
Tcl: a top level `rob_top` and eight instances of the partition `rob_slice`, each
with 14 SRAMs.

![Routed top level, run t17](doc/images/top_routed.png)

The routed top is drawn by `flow/scripts/report_routed.tcl`. The specification,
section 7, shows the routed slice and the placed top with their cells coloured
by unit.

## Status: the RTL of record is `1ca42ed`; its base slice is signed off, the other three levels are not

The layout that ships is release 1.0.1's (below): commit `a727778`, with the
RTL of `d226007`, signed off at all four levels. That RTL has the faults
below, and they ship with it until the layout of the RTL of record, `1ca42ed`,
is signed off at every level; of its four levels only the base slice is.

Faults of the shipped RTL (design review, implementation findings 3 and 4):

- serious: a timeout runs more than ten times its setting. The timer wheel
  sets a window's bit in its bucket's row when the window arms and clears
  only whole rows after they drain, so a row holds every window that armed
  in its bucket, and hands each to the window update as an expiry that costs
  an update cycle; rows drain slowly, ticks are dropped and the wheel runs up
  to eight times slower than TICK_PERIOD says. With TIMEOUT 2, a packet held
  beside a stream of in-sequence pairs leaves 22,108 to 31,628 cycles after
  its ingress transfer, where 2,058 to 3,117 are due;
- the same cause costs rate: that pair stream is accepted at 879.75 Mpps at
  `INGRESS_DEPTH` 8 in its slowest 4,000 cycles, below the release-bus miss
  listed in the interface specification, section 3.5 (lowest 890.18 Mpps);
- scan enable is timed in no sign-off mode.

The RTL of record mends them, and two faults of the first mend, `dbe5866`
(implementation findings 5 and 6): an expiry that the wheel withdrew left
its wait count to the next expiry, which then went ahead of a waiting packet
after about 31 cycles rather than 64, and a window that emptied and armed
again for another bucket at once kept its old entry, because a clear was
matched by window alone. In `1ca42ed` a row hands out only the entries of
windows that are still armed, the entry of a window that empties is cleared,
a withdrawn expiry leaves no wait, and clears are matched by window and
bucket (interface specification, sections 3.4 and 3.5). The bench's runs
`pair_stream`, `pair_timeout`, `pair_bank`, `expiry_wait`, `expiry_wait
+windows=2` and `rearm_clear` fail on the RTL before the mends and pass on it
at `INGRESS_DEPTH` 8 and 20 (`make bench-depth`; bench run 02). In the CI
dry run of `981b92b`, pairs at one packet a cycle were accepted at 900.09
Mpps in every 4,000 cycles at both depths, and a packet held beside them
timed out after 2,901 and 2,885 cycles. The slide revision's
`timeouts` run carries the same cases. `wheel_request_new` in `make
mutant-proofs` is stated for row-matched clears and passes by induction, and
three self-tests, each putting back the window-only match of one term, fail
as they should (mutant run 04). Both shift-mode SDCs time `scan_en` as an
input with the mode's budget, the slice's views carry its arcs into the
top's shift mode, and the integration notes' port table says so.

The trace match takes both wheel mends into its reference
(`tests/trace/wheel_mend.patch`, the timer wheel, the expiry select and
their connection, nothing in the window update) and still matches.

The rates over seeds and long workloads, measured again at `1ca42ed`
(`make throughput-seeds`, `make throughput-long`), equal those before the
second mend and stay a listed miss (interface specification, section 3.5): 7
and 2 of 50 windows of 4,000 cycles fall below 900 Mpps at `INGRESS_DEPTH` 8
and 20 (lowest 890.18 and 897.38 Mpps), and 1 and 1 of 8 windows of 56,000
cycles (899.88 and 899.89), each after at least 21 cycles with a release
beat in each. Both targets fail a run below its row's lowest rate, or a miss
whose first refusal follows fewer than 8 busy release cycles
(`tests/throughput/open.toml`).

The bench's mutants at `1ca42ed` meet both bars at every level: in
`signoff run --only lock,design,bench,coverage,mutants` at `128c486`, the
slice and the slide slice caught 28 of 30 and 19 of 20, the top 28 of 30 and
20 of 20. The slice and the slide slice left the survivors of earlier draws (the write enable of wheel
bank 1 stuck at 1, `~known` stuck at 1 in bank 1, release 1.0.1's
`opens_below` term) and the top its two (the context bank 3 read select and
`credits_returned` of slice 4), each shown by mutant runs 02 to 04 to change
no output (by proof, `make mutant-proofs`, and for `credits_returned` at the
top's ports by cycle count). The drawn prescaler mutant of an earlier draw,
on the tick register's reset, is argued over the cycles, not proved. The
slide revision's `slide_counter` run, which failed at `INGRESS_DEPTH` 20,
held SLIDES to a bound that assumed every accepted packet decided within 50
cycles; the counter counts decided slides, and the bound now allows for the
packets in flight (bench run 03). It passes at both depths.

Layout of `1ca42ed`, level by level:

| Level | Run | State | Figures |
|---|---|---|---|
| slice, base revision | s12s (slice run 08) | **signed off**: `signoff run signoff/rob_slice.toml --release`, SIGNOFF PASS, 29 checks | setup +12.8 ps, hold +5.5 ps, shift-mode setup +3.85 ns, window-update loop slack 74.3 ps (60 needed), 33,179 placed cells, 70.38 mW, IR drop 0.46% |
| slice, slide revision | s12s slide, build 2 (slice run 08) | open: not signed off | flow's extraction: setup -9.0 ps at SS on `arm_valid`, through two x1 gates of the patch; with x2 cells there (`611c2ae`), `make signoff` of `be9da94` reported no failure at this level, and its figures are not recorded here; rebuilt at `0fe232b`, the flow's extraction reads +2.9 ps at SS after 35 SLVT swaps (top run 12), not yet through sign-off |
| top, base revision | `make signoff` of `be9da94` | open: fails sign-off | sign-off: setup -5.05 ps at SS on `scan_in[6]` to slice 6, hold -0.91 ps at FF on 8 endpoints, 1 slew miss (0.323 ns against 0.32), the slice's LEF differs from the one the layout was made with, and the recorded figures are release 1.0.1's; port skew and shift-mode setup pass |
| top, slide revision | `make signoff` of `be9da94` | open: fails sign-off | as the base top, with setup -5.51 ps and hold -1.93 ps on 21 endpoints |

What the unfinished levels still fail, as far as measured: the slide slice
misses setup by 9.0 ps at SS on the flow's extraction (build 2), and `make
signoff` of `be9da94` from a clean checkout, the x2 patch included, reported
no failure at either slice. The top of that run was placed, routed and
repaired on the views of the globally routed slice, whose LEF is not the
repaired slice's that sign-off compares the layout with; its sign-off
failures at both revisions are the rows of `signoff/pending`, with their
figures. The top is now built up to its routed database on the routed
slice's views, whose LEF is the repaired slice's (the check `make
top-slice-lef-check` stops the top's routed repair otherwise), beside the
slice's repair, and it is repaired on the repaired slice's views, which
sign-off reads, from its routed repair on (`TOP_SLICE_VIEWS`,
`flow/flow.mk`). t26, built that way at `0fe232b`, routed with no violation
(the flow's final report on the routed slice's views: setup -11.5 ps, hold
-3.6 ps, 7 slew misses; on the repaired slice's views setup -8.1 ps and hold
-2.5 ps), and sign-off's macro check passes on its routed database, with
no difference from the slice's LEF; sign-off's timing of it before its
repairs reads setup -8.5 ps (`scan_in[6]` to slice 6), output setup -7.1
ps, hold -2.5 ps on one endpoint, 7 slew misses and shift-mode setup -6.63
ns on the scan enable, whose tree the repeater stage builds. Its routed
repair, t26e, which routes every net again, was killed for memory in its
router's first stubborn-tile pass, with 19 violations left after its fifth
and sixth passes and 27.6 GB in use, beside the slide revision's ECO (17
GB) on a machine of 47 GB; `make signoff` no longer runs the two side by
side. No top built this way has reached its repeater stage or sign-off, and
the pending rows stand until one has (top run 12). Scan enable's shift-mode
setup is met
and signed off at the base slice (+3.85 ns), and `be9da94`'s top passed
shift-mode setup at sign-off, so `signoff/pending` holds no row for it.
The recorded figures of both tops (`runs/signoff.csv`) are release
1.0.1's until the top of the RTL of record is signed off. Flat timing of
the RTL of record has run on t23e in the base revision alone (setup -62.9
ps and hold -15.8 ps at SS), and it is not met in either revision;
`flow/rob_top/flat_hold_pins.txt` still holds t20e's list, to be made again
from flat timing of both revisions of the new top.

The figures come from slice run 08 (s12s, its slide builds, t23e, t24), top
run 10 (t25, on the flow at `851919e`, from an empty build; the routed slice
of that build equalled s12's final report) and top run 11
(`runs/top-11-slice-views.rst`: the report of `make signoff` at `be9da94`
from a clean checkout, for the top's rows, and the slice's LEF covers at
its global route and routing) and top run 12 (`runs/top-12-routed-views.rst`:
t26 and t26e at `0fe232b`, and the slice's repair at that commit, which
equalled s12e and s12s).

## Release 1.0.1

Release 1.0.1 keeps release 1.0's layout, RTL (frozen at `d226007`) and
figures, and mends its verification and its claims: every mutant that
survived the bench now fails a run of the main bench or is proved to change
no output (`runs/mutants-02-survivors.rst`); the slide ECO's `frozen` check
keeps the placement of every start instance, the SRAMs among them; the SLVT
share is counted for the top and the engine; the engine's rate is measured
over long workloads (interface specification, section 3.5); and `make
signoff` runs independent steps side by side. Its figures come from release
run 03 (`runs/release-03-clean-checkout.rst`): a fresh clone built every
layout stage again from an empty build folder at `2b35a1f`, and `make
signoff` at `a727778`, the release's commit, kept those stages by their keys
and gave `SIGNOFF PASS` with the release bars at all four levels and passed
every project check (31 steps, none failed). Its figures, report excerpts
and routed top picture equal release 1.0's; `runs/release-03-manifest.txt`
holds the hashes of its layout files for later releases to compare with.

Release 1.1, a recovery of the top's clock distribution and hold buffers
(specification, section 6.2), has no signed-off top. Its candidate t21 (top
run 09), on the RTL before the wheel mends, held 1,793 hold buffers against
release 1.0.1's 14,222 (the target is at most 2,000) and failed one check of
`signoff run --release`, `record`, on its cell area, 9.4% below the figure
that `runs/signoff.csv` held. The top of the RTL of record is built with the
same clock plan. Release 1.1's targets and t21's figures are in top runs 08
and 09.

Release 1.0.1 holds both revisions: the base revision and the slide revision,
the customer's ECO (interface specification, section 3.7), which is a script on
the routed slice of record. Both levels of both revisions are signed off. Its
ECO scripts and slide patch are those of `a727778`, which rebuilds it; the
patch in the tree is made for the slice of the RTL of record.

- Slice, base revision, run s10e: `SIGNOFF PASS rob_slice`, 29 checks, and
  the same verdict with the release bars (`--release`). Setup +0.2 ps and hold
  +4.2 ps, routed and extracted; the window-update loop keeps 69.8 ps at SS
  against the 60 ps the slide needed.
- Slice, slide revision, run e01: the ECO is a script on s10e. It adds 224
  cells and moves none (limits 300 and 616), puts its nine flip-flops on
  existing clock leaves and chains, keeps the tree, macros, pins and outline
  (`frozen` passes with `placement` kept, which compares the place and
  orientation of every instance of the start slice, the 14 SRAMs among
  them), and proves equivalent to the patched RTL (`equiv`, `rtl`).
  Extracted, the loop then missed setup by 32.7 ps at SS; 36 threshold swaps on
  the routed layout, which move no wire, gave +0.7 ps. `SIGNOFF PASS
  rob_slice_slide`, 29 checks, and 30 with the release bars. The loop keeps
  30.9 ps.
- Top, run t17: the repeater stage (`make top-ports`) on the routed repair
  t15c. Inverter pairs at a 40 um pitch replace the rebuffered routes from the
  west-edge scan ports into slices 4 to 6 and to `scan_out[5]`, which missed
  setup by up to 73.2 ps in t15c; the clock buffer of `u_reset/core_retime_n`
  moved to the middle of its wire (port skew 58.9 to 41.9 ps); and a delay
  buffer stands ahead of each of the 130 top-level data pins that flat timing
  of t16 read under 5 ps of hold at FF (`flow/rob_top/flat_hold_pins.txt`,
  written by `scripts/flat_hold_pins.py`). `SIGNOFF PASS rob_top` with the
  release bars, 30 checks: setup +10.5 ps and hold +1.6 ps at the worst
  corners, DRC and LVS clean (`runs/top-06-flat-hold.rst`).
- Top, slide revision: the same routed top with the slide slice's layout and
  views. `SIGNOFF PASS rob_top_slide` with the release bars, 30 checks, DRC,
  LVS and mutants among them, with the slack of the base top.
- Flat timing across both levels (`make flat-timing`) passes in both
  revisions: setup +1.1 ps at SS and hold +1.6 ps at FF in the base revision,
  setup +0.7 ps and hold +1.6 ps in the slide revision. Run t16 had read
  hold -1.0 ps at FF on five feeder registers of slices 6 and 7.

Open outside sign-off: the top's hold buffers (14,222 against an aim of
hundreds; `runs/top-07-hold-causes.rst` sorts them by cause); the rate over
workload seeds and long workloads, where 4 of 16 long runs and 12 of 100
short ones fall below 900 Mpps after saturated release cycles (the release
bus bound, interface specification, section 3.5; `make throughput-long`
lists them under its keys `long_rate_depth8` and `long_rate_depth20`); and
the five surviving mutants that change no output, which the mutants check
still counts as survivors. Two of those rest partly on an argument: the
open-run proof covers two windows of one context bank, and the top's STATUS
pulse has no tool proof (`runs/mutants-02-survivors.rst`, section 3). Also
open: the wall time of one `make signoff` from an empty build, estimated but
not measured as one call (release run 03, section 5); thin margins at the
top (slew 0.3168 ns against 0.32, flat hold +1.6 ps at FF).

Release 1.0.1's figures come from the runs t17, e01 and s10e and their
`signoff` runs, and its clean checkout gave them again (release run 03): the
first call of `make signoff`, at `2b35a1f` with an empty build folder,
rebuilt every layout stage in 6.1 hours, the slice's lane beside the top's;
the second, at `a727778`, kept every layout stage by its key and ran the
sign-offs, checks and hand-offs (2.4 hours). One call from an empty build
would take about 7.2 hours at eight threads on this machine, from the two
calls' step times; it was not measured as one call. Release 1.0.1's targets
and figures:

| Target | Required | Measured | Run |
|---|---|---|---|
| `make signoff` from a clean checkout, release 1.0 | every sign-off and project check passes | 27 of 27 steps, four `SIGNOFF PASS` with `--release`, in two calls (`ce01d13`, then `d7675be`) | release run 02 |
| `make signoff` in lanes, release 1.0.1 | every sign-off and project check passes | 31 of 31 steps, four `SIGNOFF PASS` with `--release`, at `a727778` on the layout stages that the first call, at `2b35a1f`, rebuilt from an empty build (6.1 hours); second call 2.4 hours; one whole call about 7.2 hours from the step times, not measured as one call (open) | release run 03 |
| Slice `signoff`, base | `SIGNOFF PASS` | `SIGNOFF PASS rob_slice`, 29 checks; also with `--release`, and from the clean checkouts of `b3c4426` and of release run 02 | s10e |
| Slice `signoff`, slide | `SIGNOFF PASS` | `SIGNOFF PASS rob_slice_slide`, 29 checks, `frozen` and goals among them; 30 with `--release` | e01 |
| Slide ECO cells added | at most 300 | 224 (9 flip-flops), 0 removed | e01 |
| Slide ECO cells moved | at most 2% (616 of 30,807) | 0; 35 resized by threshold swaps; 1,077 nets rerouted by the router | e01 |
| Slide ECO clock tree, macros, pins, outline | kept | kept (`frozen`: `clock_tree`, `placement`, `pins`, `ports`, `outline`; `placement` compares the place and orientation of every start instance, the 14 SRAMs among them, 0 changes); new flip-flops on existing leaves and chains | e01 |
| Slide ECO equivalence | patched RTL | `equiv` and `rtl` pass | e01 |
| Slice setup at SS, routed, extracted | met | +0.2 ps (base), +0.7 ps (slide) | s10e, e01 |
| Slice hold at SS and FF, routed | met | +4.2 ps (base), +4.5 ps (slide) | s10e, e01 |
| Window-update loop setup at SS | at least 60 ps kept for the slide | 69.8 ps (base); 30.9 ps with the slide's compare (`make loop-slack`) | s10e, e01 |
| Slice static IR drop | at most 1.0% (slice share of 3%) | 0.46% (3.2 mV), both revisions | s10e, e01 |
| Slice SLVT share | at most 25% | 1.41% (base), 1.57% (slide) | s10e, e01 |
| Top and engine SLVT share | at most 25% | top 0.53% (281 of 52,587 cells) in both revisions; engine 1.25% (3,745 of 299,043, base) and 1.39% (4,169 of 300,835, slide) (`make vt-share`, on release run 03's netlists) | t17, s10e, e01 |
| Top `signoff`, base | `SIGNOFF PASS` | `SIGNOFF PASS rob_top` with `--release`, 30 checks | t17 |
| Top `signoff`, slide | `SIGNOFF PASS` | `SIGNOFF PASS rob_top_slide` with `--release`, 30 checks (DRC, LVS, mutants and levels on the slide slice among them) | t17, e01 |
| Top setup at SS, TT and FF, routed, extracted | met | +10.5, +178.6 and +245.4 ps (t15c: -73.2 ps at SS on the scan-port routes) | t17 |
| Top hold at SS, TT and FF | met | +9.0, +10.4 and +1.6 ps | t17 |
| Top hold buffers | hundreds (review aim); at most 2,000 for release 1.1 | 14,222 in the netlist, 130 of them for flat hold (open: unshared clock paths, late clock gates and input ports; two trials that change the tree did not lower the count, and a trial with the kit's delay cells, carried through the routed repair and the repeater stage, has 6,034 and stands 0.7 ps of setup and 4.2 ps of port skew short of the timing checks, with no full sign-off; see `runs/top-07-hold-causes.rst`). Release 1.1's candidate top t21 holds 1,793 (`runs/top-09-routed-plan.rst`); it is not signed off | t17, t21 |
| Top clock slew at TT | at most 60 ps | 49.0 ps | t17 |
| Top port skew | at most 55.6 ps | 41.9 ps on `u_reset/core_retime_n` (t15c: 58.9 ps) | t17 |
| Top slew | at most 0.32 ns | 0.3168 ns | t17 |
| Top static IR drop | at most 2% (top share of 3%) | 1.59% (11.1 mV) | t17 |
| Sum of both levels' IR drop | at most 3% | 2.05% (`scripts/check_levels.py`) | s10e, t17 |
| Top DRC, router markers, LVS | clean | clean | t17 |
| Engine cells and SRAMs | about 216,000 placed, 112 SRAMs | 299,043 routed (8 x 30,807 + 52,587), 112 SRAMs | s10e, t17 |
| Flat timing, both levels | met | SS setup +1.1 ps, FF hold +1.6 ps (t16: -1.0 ps); every loaded driver annotated, every register clocked | s10e, t17 |
| Flat timing, slide revision | met | SS setup +0.7 ps, FF hold +1.6 ps (t16: -0.3 ps); every loaded driver annotated, every register clocked | e01, t17 |
| Scan shift, every chain, routed netlists | flushed intact | base: 4 slice chains, 8 top chains; slide slice: 4 chains (1,586 to 1,594 flip-flops); all intact | s10e, e01, t17 |
| Throughput, bench workload | 900 Mpps | 900.1 Mpps in both revisions | both |
| Throughput over seeds and long workloads | 900 Mpps | 4,000-cycle window, 50 seeds: 10 below 900 at `INGRESS_DEPTH` 8 (lowest 890.41), 2 at 20; 56,000-cycle window, 8 seeds: 3 below at 8 (lowest 899.88), 1 at 20 (899.91); each after saturated release cycles (release bus bound, open). On the mended RTL see the status above | `make throughput-seeds`, `make throughput-long` |
| In-order latency, every slice | at most 20 cycles | 17 cycles | t17 |
| Top bench at `INGRESS_DEPTH` 8 and 20 | passes | 24 of 24 runs (`make bench-depth`) | CI |
| Bench mutants (all, control) | 26 of 30, 14 of 20 | base: 28 of 30 and 20 of 20 (slice, 26 and 18 in release 1.0), 28 and 19 (top); slide: 28 of 30 and 20 of 20 (slice), 28 and 19 (top); every survivor changes no output (`make mutant-proofs`, `runs/mutants-02-survivors.rst`) | m08 to m11 |
| Coverage, lines and branches | 90% | 100% and 100% (slide slice) | e01 |
| Window-update trace match | equal to the first trial RTL | equal, 4 seeds x 20,000 cycles | `make trace-match` |
| Hand-off, both levels and revisions | GDS, LEF, Liberty, netlist, SPEF, SDC, pin file | `make handoff`: 27 files a revision, MANIFEST checked | t17, s10e, e01 |

Release 1.0.1's RTL is commit `d226007`; the current RTL, with the wheel
mended, is `1ca42ed`. The slide revision's RTL and bench are the patches in
`eco/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the SRAM models written from the LEF pins |
| `tb/` | Self-checking top-level testbench |
| `eco/` | The slide revision: RTL and bench patches, the gate-level patch of the routed slice and its generator |
| `model/` | Reference model used by the testbench, and the Murphi models |
| `constraints/` | SDC by level and mode, in ps |
| `flow/` | OpenROAD-flow-scripts configuration and the Tcl hooks of both levels |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/` | Specification, interface specification, design review, model checking |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/` | Unit benches, trace match, four-state check, test inputs |
| `scripts/` | CI checks and the floorplan and scan target check |

## Tools

The flow needs the tools of the `chip` machine: OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, and the sign-off command `signoff`, which is the project's
sign-off. Only a `SIGNOFF PASS` from `signoff` counts as signed off. `make model`
also needs the Debian package `rumur`, and the slide patch's generator
(`eco/slide_gates.py`, through `eco/slide_nets.py`) the `z3` solver.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: runs `make ci` |
| `make ci` | `signoff` lock, design, bench, coverage and mutants at both levels; trace match and four-state checks with their self-tests; the top bench at both ingress depths and the long workload runs; the self-tests of the rate, SLVT and manifest checks; slice flow through global placement with its early sign-off; floorplan and scan targets; top synthesis with its early sign-off; in three lanes side by side |
| `make signoff` | Both levels and both revisions to GDS, `signoff --release` on each (every check, nothing open, figures against `runs/signoff.csv`), the project's own checks (flat timing, scan shift, four-state reset, floorplan targets, the two levels' IR drop and latency, SLVT shares, the mutant proofs), the hand-off, the layout manifest and report excerpts. Independent steps run side by side in lanes (`scripts/signoff_all.sh`); every layout stage keeps `THREADS` threads (8), and sign-off runs beside the top's layout take the remaining cores. A call that stops resumes after the last finished layout stage |
| `make throughput-long`, `make throughput-seeds` | The workload's rate over 8 seeds of 56,000 cycles, and over 50 seeds of the bench's 4,000 cycles, at `INGRESS_DEPTH` 8 and 20; a run below 900 Mpps fails unless its key is on `tests/throughput/open.toml`, its rate is at least the key's lowest rate there, and its first refusal follows at least 8 busy release cycles |
| `make vt-share` | Cells by threshold flavour and the SLVT share of the slice, the top and the engine, both revisions, from the routed netlists of record |
| `make layout-manifest` | SHA-256 of the netlists, DEF, SPEF, GDS and views of record, dates left out (`MANIFEST_COMPARE=FILE` compares with an earlier one; release 1.0.1's is `runs/release-03-manifest.txt`) |
| `make mutant-proofs` | Equivalence proofs of the bench's surviving mutants and their self-tests (SymbiYosys, about an hour on one thread) |
| `make bench` | The top bench through `signoff run --only lock,design,bench` |
| `make model` | Murphi models of the window protocol and the window-update pipeline (outside CI) |
| `make trace-match` | Slice port traces of the current RTL against the first trial RTL |
| `make xcheck` | Four-state reset simulations of the slice and the top in Icarus |
| `make scan-shift` | Scan shift simulation through every chain of both levels (`SCAN_STAGE` picks the layout stage) |
| `make flat-timing` | Flat timing of the top with all eight slices in `sta`, both modes at SS and FF, from the two levels' `signoff` outputs |
| `make slice-gds`, `make top-gds` | Physical flow of each level to GDS (also `-place`, `-cts`, `-grt`, `-route`, `-final`) |
| `make slice-abstract` | The placed slice's LEF and Liberty views at SS, TT and FF, one corner a session, on which CI synthesizes the top (`TOP_SLICE_VIEWS=base`); the top of record reads the routed slice's views (`make slice-routed-abstract`) up to its routed database and the repaired slice's (`make slice-eco-abstract`) from its routed repair on |
| `make slice-routed-abstract`, `make top-slice-lef-check` | The routed slice's views before its repair (variant `routed`), on which the top is built up to `make top-final` beside the slice's repair; the check fails unless that LEF is the repaired slice's LEF, which sign-off compares with the slice master in the top's database, and it runs ahead of the top's routed repair |
| `make slice-eco`, `make slice-eco-abstract` | Repair of the routed slice (variant `eco`: SLVT swaps by default, `SLICE_ECO_MOVES=` for the full repair with routing) and its views |
| `make top-eco` | Repair of the routed top (variant eco): hold, slew, clock buffers beside far leaf sinks and slow slice inputs, every net routed again |
| `make top-ports` | Repeaters on the routed top's long port routes under 30 ps of setup, clock buffer of a late port register moved, one flat-timing hold buffer (variant ports, the top of record) |
| `make top-ports-dry` | The same stage's edits and estimated timing, without routing or writing |
| `make top-port-skew` | An estimate of a top stage's port skew before sign-off (`TOP_SKEW_STAGE`, global route by default): each port register's clock arrival at SS against the mean of every `core_clk` register, by group |
| `make top-hold-causes` | The top's hold buffers counted in its netlist and sorted by the units at both ends of their paths, at SS and FF, with the clock gates' lateness (`runs/top-07-hold-causes.rst`) |
| `make top-grt-trial` | A trial variant of the top (`CTS_TRIAL`) whose tree step was made by hand, through the later stages of record: also `top-route-trial`, `top-final-trial`, `top-eco-trial`, `top-ports-trial` and `top-trial-timing`; no stage of record reads it |
| `make slide-source`, `make slide-synth` | The slide revision's sources (base tree with the patches of `eco/`) and their synthesis |
| `make slice-slide`, `make slice-slide-abstract` | The slide ECO on the routed slice of record (variant slide_patch), its threshold repair (variant slide) and views |
| `make top-slide` | The top of the slide revision: the top of record with the slide slice's layout |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and pin list of both levels and revisions into `build/handoff` |
| `make report-excerpts` | Short timing and IR excerpts of the sign-off runs into `runs/reports` |
| `make loop-slack` | Window-update loop slack at SS of the routed slice against the 60 ps kept for the slide ECO |
| `make bench-depth` | Every top bench run at `INGRESS_DEPTH` 8 and 20 |
| `make doc-pictures` | The layout pictures of the specification |
| `python3 scripts/record_figures.py SLICE TOP` | `runs/signoff.csv` from two `signoff` folders, for sign-off's record check |
| `make slice-check`, `make top-check` | Floorplan and scan targets of a level (`CHECK_STAGE=6_final` for the routed one) |

Set `build/` as a link to a folder under `/var/cache` before long runs, so that
results survive a new checkout. Stages rerun when the content of their inputs
changes.

## First trial RTL

The first trial RTL of the whole engine is commit `4f609bd`. The trace reference
is commit `79575ea`, which holds the same window update with a fix to the timer
wheel's tick handling found by the Murphi model, built with the wheel's later
mend applied as a patch (`tests/trace/wheel_mend.patch`) and nothing else. Every
restructuring of the window update must give the same slice port traces, cycle
for cycle, which `make trace-match` checks.
