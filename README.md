# Endeavour-ROB

Endeavour-ROB is the uplink GTP-U reorder and reassembly engine of a 5G UPF DPU.
It takes one GTP-U packet header per cycle at 900 MHz, keeps 1,024 reorder windows
of 16 sequence numbers in eight hardened slices, holds inner IPv4 fragment runs
until they are complete, and returns buffer handles in sequence order on a 128-bit
release bus. It is built in ASAP7 with OpenROAD-flow-scripts and the project's own
Tcl: a top level `rob_top` and eight instances of the partition `rob_slice`, each
with 14 SRAMs.

![Routed top level, run t15c](doc/images/top_routed.png)

The routed top is drawn by `flow/scripts/report_routed.tcl`. The specification,
section 7, shows the routed slice and the placed top with their cells coloured
by unit.

## Status: release 1.0, not signed off

Release 1.0 holds both revisions: the base revision and the slide revision, the
customer's ECO (interface specification, section 3.7), which is a script on the
routed slice of record. The slices of both revisions are signed off; the top of
neither is. The top's open items are listed in `signoff/pending` with their
figures and causes.

- Slice, base revision, run s10e: `SIGNOFF PASS rob_slice`, 29 checks. Setup
  +0.2 ps and hold +4.2 ps, routed and extracted; the window-update loop keeps
  69.8 ps at SS against the 60 ps the slide needed.
- Slice, slide revision, run e01: the ECO is a script on s10e. It adds 224
  cells and moves none (limits 300 and 616), puts its nine flip-flops on
  existing clock leaves and chains, keeps the tree, macros, pins and outline
  (`frozen` passes), and proves equivalent to the patched RTL (`equiv`, `rtl`).
  Extracted, the loop then missed setup by 32.7 ps at SS; 36 threshold swaps on
  the routed layout, which move no wire, gave +0.7 ps. `SIGNOFF PASS
  rob_slice_slide`, 29 checks. The loop keeps 30.9 ps.
- Top, run t15c: the routed repair of t14 (`make top-eco`) closes hold at SS,
  TT and FF (t14: -20.2 ps at FF on 651 endpoints) and the clock slew at TT,
  with 1,702 hold buffers more (12,505 in all, against an aim of hundreds).
  Setup misses on four scan-port paths in functional mode, by up to 73.2 ps,
  one port register's skew by 3.3 ps and one pin's slew by 1.9 ps. `SIGNOFF
  FAIL rob_top`: 26 checks pass, DRC, LVS, IR and levels among them; slack,
  clocks and electrical are open, and record failed against the figures of
  t14, which are now rewritten.
- Top, slide revision: the same routed top with the slide slice's layout and
  views. `SIGNOFF FAIL rob_top_slide`, run without DRC and mutants for lack
  of time: 24 checks pass, levels among them, the same three items as the
  base's are open, and record had no figures of it yet.

Open in `signoff/pending`, each with its figure and cause: the top's setup at
the scan ports (`scan_in` into slices 4 to 6, `scan_out[5]`), the port skew of
`u_reset/core_retime_n` and one pin's slew, in both revisions. Open outside
sign-off: the top's hold buffers (12,505 against an aim of hundreds), flat
timing at the same scan paths (-90.6 ps) and at one slice output (hold -1.2 ps
at FF), the throughput over workload seeds (the release bus bound, interface
specification, section 3.5), the model-check decision on the timer after a
flush, which the RTL does not follow (model-check document, section 5), and the
DRC and mutants of the slide revision's top, which were not run.

Figures come from the runs t15c and e01 and their `signoff` runs, made with the
flow as committed at `55b623f`; later commits change only documents, the
pending list, the figure file and the slide's loop step of
`scripts/signoff_all.sh`. The
slices' layouts and sign-offs of s10e come from `3136660`. Each stage was run by
the commands that `make signoff` runs, one by one in a shared build. `make
signoff` was not run end to end from a clean checkout: a clean clone of
`b3c4426` reproduced the base slice bit for bit up to its views and gave
`SIGNOFF PASS rob_slice` with the same figures, and the top's netlist,
placement and clock tree bit for bit, before it was stopped for machine memory
(`runs/release-01-clean-checkout.rst`). `signoff run --release` was not run at
either level.

| Target | Required | Measured | Run |
|---|---|---|---|
| Slice `signoff`, base | `SIGNOFF PASS` | `SIGNOFF PASS rob_slice`, 29 checks (also from a clean checkout of `b3c4426`) | s10e |
| Slice `signoff`, slide | `SIGNOFF PASS` | `SIGNOFF PASS rob_slice_slide`, 29 checks, `frozen` and goals among them | e01 |
| Slide ECO cells added | at most 300 | 224 (9 flip-flops), 0 removed | e01 |
| Slide ECO cells moved | at most 2% (616 of 30,807) | 0; 35 resized by threshold swaps; 1,077 nets rerouted by the router | e01 |
| Slide ECO clock tree, macros, pins, outline | kept | kept (`frozen`); new flip-flops on existing leaves and chains | e01 |
| Slide ECO equivalence | patched RTL | `equiv` and `rtl` pass | e01 |
| Slice setup at SS, routed, extracted | met | +0.2 ps (base), +0.7 ps (slide) | s10e, e01 |
| Slice hold at SS and FF, routed | met | +4.2 ps (base), +4.5 ps (slide) | s10e, e01 |
| Window-update loop setup at SS | at least 60 ps kept for the slide | 69.8 ps (base); 30.9 ps with the slide's compare (`make loop-slack`) | s10e, e01 |
| Slice static IR drop | at most 1.0% (slice share of 3%) | 0.46% (3.2 mV), both revisions | s10e, e01 |
| Slice SLVT share | at most 25% | 1.41% (base), 1.57% (slide) | s10e, e01 |
| Top `signoff`, base | `SIGNOFF PASS` | `SIGNOFF FAIL`: 26 pass (DRC, LVS, IR, levels among them); slack, clocks, electrical open; record failed against t14's figures, since rewritten | t15c |
| Top `signoff`, slide | `SIGNOFF PASS` | `SIGNOFF FAIL rob_top_slide`: 24 pass (LVS, IR, levels on the slide slice among them); slack (-74.1 ps), clocks and electrical open as in the base; record had no figures yet; DRC and mutants not run (the top layout is the base one, whose DRC passes; the slide slice passes its own DRC) | t15c, e01 |
| Top setup at SS, routed, extracted | met | -73.2 ps on 3 scan-port paths into slices 4 to 6, -1.8 ps at `scan_out[5]` (open) | t15c |
| Top hold at SS, TT and FF | met | +9.2, +10.5 and +2.0 ps (t14: -20.2 ps at FF on 651 endpoints) | t15c |
| Top hold buffers | hundreds (review aim) | 12,505 (open: unshared clock paths, see `runs/top-03-closure.rst`) | t15c |
| Top clock slew at TT | at most 60 ps | 48.5 ps | t15c |
| Top port skew | at most 55.6 ps | 58.9 ps on `u_reset/core_retime_n` (open) | t15c |
| Top slew | at most 0.32 ns | 0.3219 ns on 1 pin at SS (open) | t15c |
| Top static IR drop | at most 2% (top share of 3%) | 1.59% (11.1 mV) | t15c |
| Sum of both levels' IR drop | at most 3% | 2.05% (`scripts/check_levels.py`) | s10e, t15c |
| Top DRC, router markers, LVS | clean | clean | t15c |
| Engine cells and SRAMs | about 216,000 placed, 112 SRAMs | 298,901 routed (8 x 30,807 + 52,445), 112 SRAMs | s10e, t15c |
| Flat timing, both levels | met | SS setup -90.6 ps at the same scan-port paths; FF hold -1.2 ps at a slice output (open); every loaded driver annotated, every register clocked | s10e, t15c |
| Flat timing, slide revision | met | SS setup -91.9 ps at the same scan-port paths; FF hold -0.4 ps (open); every loaded driver annotated, every register clocked | e01, t15c |
| Scan shift, every chain, routed netlists | flushed intact | base: 4 slice chains, 8 top chains; slide slice: 4 chains (1,586 to 1,594 flip-flops); all intact | s10e, e01, t15c |
| Throughput, bench workload | 900 Mpps | 900.1 Mpps in both revisions; some other seeds below 900 (release bus bound, open) | both |
| In-order latency, every slice | at most 20 cycles | 17 cycles | t15c |
| Top bench at `INGRESS_DEPTH` 8 and 20 | passes | 24 of 24 runs (`make bench-depth`) | CI |
| Bench mutants (all, control) | 26 of 30, 14 of 20 | base: both levels pass; slide: 28 of 30 and 20 of 20 (slice), 28 and 19 (top) | both |
| Coverage, lines and branches | 90% | 100% and 100% (slide slice) | e01 |
| Window-update trace match | equal to the first trial RTL | equal, 4 seeds x 20,000 cycles | `make trace-match` |
| Hand-off, both levels and revisions | GDS, LEF, Liberty, netlist, SPEF, SDC, pin file | `make handoff`: 27 files a revision, MANIFEST checked | t15c, s10e, e01 |

The RTL is frozen at commit `d226007`, the last change to `rtl/`. The slide
revision's RTL and bench are the patches in `eco/`.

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
also needs the Debian package `rumur`.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: runs `make ci` |
| `make ci` | `signoff` lock, design, bench, coverage and mutants at both levels; trace match and four-state checks with their self-tests; the top bench at both ingress depths; slice flow through global placement with its early sign-off; floorplan and scan targets; top synthesis with its early sign-off; in three lanes side by side |
| `make signoff` | Both levels and both revisions to GDS, `signoff` on each, the project's own checks (flat timing, scan shift, four-state reset, floorplan targets, the two levels' IR drop and latency), the hand-off, report excerpts and the release bars |
| `make bench` | The top bench through `signoff run --only lock,design,bench` |
| `make model` | Murphi models of the window protocol and the window-update pipeline (outside CI) |
| `make trace-match` | Slice port traces of the current RTL against the first trial RTL |
| `make xcheck` | Four-state reset simulations of the slice and the top in Icarus |
| `make scan-shift` | Scan shift simulation through every chain of both levels (`SCAN_STAGE` picks the layout stage) |
| `make flat-timing` | Flat timing of the top with all eight slices in `sta`, both modes at SS and FF, from the two levels' `signoff` outputs |
| `make slice-gds`, `make top-gds` | Physical flow of each level to GDS (also `-place`, `-cts`, `-grt`, `-route`, `-final`) |
| `make slice-abstract` | The slice's LEF and its Liberty views at SS, TT and FF, one corner a session |
| `make slice-eco`, `make slice-eco-abstract` | Repair of the routed slice (variant `eco`: SLVT swaps by default, `SLICE_ECO_MOVES=` for the full repair with routing) and its views |
| `make top-eco` | Repair of the routed top (variant eco): hold, slew, clock buffers beside far leaf sinks and slow slice inputs, every net routed again |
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
wheel's tick handling found by the Murphi model. Every restructuring of the window
update must give the same slice port traces, cycle for cycle, which
`make trace-match` checks.
