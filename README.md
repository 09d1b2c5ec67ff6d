# Endeavour-ROB

Endeavour-ROB is the uplink GTP-U reorder and reassembly engine of a 5G UPF DPU.
It takes one GTP-U packet header per cycle at 900 MHz, keeps 1,024 reorder windows
of 16 sequence numbers in eight hardened slices, holds inner IPv4 fragment runs
until they are complete, and returns buffer handles in sequence order on a 128-bit
release bus. It is built in ASAP7 with OpenROAD-flow-scripts and the project's own
Tcl: a top level `rob_top` and eight instances of the partition `rob_slice`, each
with 14 SRAMs.

![Routed top level, run t14](doc/images/top_routed.png)

The routed top is drawn into the run's reports by `flow/scripts/report_routed.tcl`
at the end of `make top-final`. The specification, section 7, shows the routed
slice and the placed top with their cells coloured by unit.

## Status

The design is not signed off. The slice is: run s10e gives `SIGNOFF PASS
rob_slice`. The top level, run t14 on the views of slice s10, is routed clean
and passes 26 checks, DRC, LVS, IR and levels among them. Hold at the slices'
inputs, one setup endpoint, clock slew at TT on five pins and signal slew on
seven stay open, each in `signoff/pending` with its figure and cause. The run's
record check failed on `runs/signoff.csv`, which held an earlier figure and now
holds this run's.

- Slice, run s10e: run s10 repaired on the global route with a 30 ps setup
  margin, slew and capacitance margins of 20% and layer parasitics fitted to the
  extraction, then 91 cells of the worst paths swapped to SLVT on the routed
  layout, which changes no wire (`make slice-eco`). Setup +0.2 ps, hold +4.2 ps,
  the window-update loop 69.8 ps against the 60 ps kept for the slide ECO.
- Top, run t14: the VSS drop is fixed at its cause (a halo edge that cost one
  rail its vias), the scan chains keep the RTL's ties to the slices (`rtl` and
  `equiv` pass) and end near the scan ports, the global-route estimate follows
  the extraction, and the slices' views carry derated input checks. Hold misses
  by 20.2 ps at FF on 651 endpoints at the slices' inputs (t12: 35.0 ps on 2,700).
  A hold repair of the routed top stopped twice on pins without access
  (DRT-1231) and was not finished.

Figures come from commit `3136660`, at which the `signoff` runs of s10e and
t14, flat timing and the scan shift were made; the layouts were built by the
flow as committed from `9afadb0` on, each stage at the commit its record names.
Tables and records are in `runs/`. The top was routed at eight threads, the
slice's detailed route at six.

| Target | Required | Measured | Run |
|---|---|---|---|
| Slice `signoff` | `SIGNOFF PASS` | `SIGNOFF PASS rob_slice`, 29 checks | s10e |
| Slice setup at SS, routed, extracted | met | +0.2 ps | s10e |
| Slice hold at SS and FF, routed | met | +4.2 ps | s10e |
| Window-update loop setup at SS | at least 60 ps (slide ECO) | 69.8 ps (`make loop-slack`) | s10e |
| Slice static IR drop | at most 1.0% (slice share of 3%) | 0.46% (3.2 mV) | s10e |
| Slice clock | latency, skew, slew | 333 ps, 74 ps, 52 ps | s10e |
| Slice cells | about 25,000 placed (estimate), `INGRESS_DEPTH` within 8 to 20 | 28,233 placed, 30,807 routed at `INGRESS_DEPTH` 8, of them 924 hold buffers | s08, s10e |
| Top `signoff` | `SIGNOFF PASS` | `SIGNOFF FAIL`: 26 checks pass (DRC, LVS, IR, levels among them); slack, clocks and electrical open; record failed on a stale figure file, now rewritten | t14 |
| Top setup at SS, routed, extracted | met | -1.2 ps on 1 endpoint (open) | t14 |
| Top hold, routed, extracted | met | -20.2 ps at FF on 651 endpoints, -2.9 ps at SS on 1 (open) | t14 |
| Top hold buffers | hundreds (review aim) | 10,803 (open: unshared clock paths, see `runs/top-03-closure.rst`) | t14 |
| Top static IR drop | at most 2% (top share of 3%) | 1.59% (11.1 mV), VSS within | t14 |
| Sum of both levels' IR drop | at most 3% | 2.05% (`scripts/check_levels.py`) | s10e, t14 |
| Top slew | at most 0.32 ns | 0.352 ns on 7 pins at SS (open) | t14 |
| Top clock slew at TT | at most 60 ps | 82.5 ps on 5 pins (open) | t14 |
| Top DRC, router markers, LVS | clean | clean; LVS passes | t14 |
| Top cells | about 16,000 placed (estimate) | 34,889 placed (t12), 50,593 routed, of them 10,803 hold buffers | t14 |
| Engine cells and SRAMs | about 216,000 placed, 112 SRAMs | 297,049 routed (8 x 30,807 + 50,593), 112 SRAMs | s10e, t14 |
| Flat timing, both levels | met | SS hold -2.4 ps, FF hold -20.6 ps; SS setup -51.9 ps at ports only (open); every loaded driver annotated | s10e, t14 |
| Scan shift, every chain, routed netlists | flushed intact | 4 slice chains of 1,586; 8 top chains, all intact | s10e, t14 |
| Channels between slices | at most 12 um | 8.04 um | t14 |
| Top aspect ratio | about 2.5:1 | 2.50:1 | t14 |
| Throughput, bench workload | 900 Mpps | 900.1 Mpps; 10 of 50 other seeds below 900 (release bus bound, open) | s10e, t14 |
| In-order latency, every slice | at most 20 cycles | 17 cycles | t14 |
| Top bench at `INGRESS_DEPTH` 8 and 20 | passes | 24 of 24 runs (`make bench-depth`) | CI |
| Bench mutants (all, control) | 26 of 30, 14 of 20 | both levels pass both bars | s10e, t14 |
| Coverage, lines and branches | 90% | 100% and 99.5% (slice) | s10e |
| Window-update trace match | equal to the first trial RTL | equal, 4 seeds x 20,000 cycles | `make trace-match` |

Closed in this round: the slice's setup, slew and loop margin; the top's VSS
drop; the scan stitch order (`rtl`, `equiv`) and the `scan_out[6]` setup; the
slices' views at the boundary (top hold at the slices' inputs now reads within
a few ps of flat timing); flat timing's annotation, which now fails on any
loaded driver without parasitics; the planned sizes in the specification.

Open, each with its figure in `signoff/pending` and the run records:
- the top's hold at the slices' inputs and one setup endpoint. Every register
  pair across the slice boundary parts at the clock port, and 5% OCV on about
  1.9 ns of unshared clock path costs about 95 ps of hold, which takes about
  10,800 hold buffers. A tree that shares the trunk between the top's registers
  and the slices is the next step; the routed repair needs the feeders'
  scan-enable nets routed again (DRT-1231);
- the top's clock slew at TT (5 pins) and signal slew at SS (7 pins);
- flat timing's port paths: flat runs refer the port budgets to a register
  inside a slice, so setup at `scan_in` and the register bus reads 52 ps short;
- the workload's throughput over seeds, bounded by the single release bus
  (interface specification, section 3.5; design review, section 3).

`make signoff` runs the whole chain, but the figures above come from its
steps run one by one in a build that was also used for trials; it has not
been run end to end from a clean checkout. Three gaps between that build and
`make`: the top was placed and routed on the views of s10 before its repair
(`make` gives it the same base views, and its sign-off reads the repaired
ones); the repair of s10e ran with `eco_route.tcl` before its guard against the
base variant and its message texts were added; and the top's hold repair of the
routed layout (t14, 1,311 buffers) is not in the flow.

The RTL is frozen at commit `d226007`, the last change to `rtl/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the SRAM models written from the LEF pins |
| `tb/` | Self-checking top-level testbench |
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
| `make signoff` | Both levels to GDS, `signoff` at both levels, and the project's own checks: flat timing, scan shift, four-state reset, floorplan targets, the two levels' IR drop and latency |
| `make bench` | The top bench through `signoff run --only lock,design,bench` |
| `make model` | Murphi models of the window protocol and the window-update pipeline (outside CI) |
| `make trace-match` | Slice port traces of the current RTL against the first trial RTL |
| `make xcheck` | Four-state reset simulations of the slice and the top in Icarus |
| `make scan-shift` | Scan shift simulation through every chain of both levels (`SCAN_STAGE` picks the layout stage) |
| `make flat-timing` | Flat timing of the top with all eight slices in `sta`, both modes at SS and FF, from the two levels' `signoff` outputs |
| `make slice-gds`, `make top-gds` | Physical flow of each level to GDS (also `-place`, `-cts`, `-grt`, `-route`, `-final`) |
| `make slice-abstract` | The slice's LEF and its Liberty views at SS, TT and FF, one corner a session |
| `make slice-eco`, `make slice-eco-abstract` | Repair of the routed slice (variant `eco`: SLVT swaps by default, `SLICE_ECO_MOVES=` for the full repair with routing) and its views |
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
