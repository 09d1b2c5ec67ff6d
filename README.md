# Endeavour-ROB

Endeavour-ROB is the uplink GTP-U reorder and reassembly engine of a 5G UPF DPU.
It takes one GTP-U packet header per cycle at 900 MHz, keeps 1,024 reorder windows
of 16 sequence numbers in eight hardened slices, holds inner IPv4 fragment runs
until they are complete, and returns buffer handles in sequence order on a 128-bit
release bus. It is built in ASAP7 with OpenROAD-flow-scripts and the project's own
Tcl: a top level `rob_top` and eight instances of the partition `rob_slice`, each
with 14 SRAMs.

![Placed slice, cells coloured by unit](doc/images/slice_placed.png)
![Placed top level with its eight slices](doc/images/top_placed.png)

The pictures are written by `flow/scripts/report_placed.tcl` and
`flow/scripts/unit_map.py` during `make slice-place` and `make top-place` (slice:
window update magenta, release sequencer blue, timer wheel cyan, ingress queue
yellow, registers orange; SRAMs grey).

## Status

The design is not signed off. Both levels are placed at full size on their
designed floorplans and meet setup at placement; clock trees, routing, GDS and
the full `signoff` runs are not made yet. The placed figures below come from
commit `c5d57f0` (runs s05 and t02); commit `ff37a25` later removed seven clock
gates that synthesis left always open, which CI places through global
placement only. The other figures come from the runs named in the last column
(table and records in `runs/`).

| Target | Required | Measured | Run |
|---|---|---|---|
| Slice setup at SS, placed, ideal clocks | WNS no worse than -56 ps | +17.9 ps, TNS 0 | s05 |
| Window-update loop slack, placed | at least +60 ps (plan, ECO margin) | +58.0 ps | s05 |
| Top setup at SS, placed, ideal clocks (slice by its abstract, an estimate) | WNS no worse than -56 ps | +151.0 ps, TNS 0 | t02 |
| SLVT share | at most 25% of cells | 0.0% (slice), 0.0% (top) | s05, t02 |
| Slice starting utilization | 52% | 52.0% (placed 56.7%) | s05 |
| Slice placed cells | about 25,000 (plan), `INGRESS_DEPTH` set within 8 to 20 | 28,134 at `INGRESS_DEPTH` 8 | s05 |
| Top placed cells | about 16,000 (plan) | 34,915 (33,925 at synthesis, 48,000 allowed by the locked limit) | t02 |
| Channels between slices | at most 12 um | 8 um | t02 |
| Throughput, bench workload | 900 Mpps | 900.1 Mpps | `make bench` |
| In-order latency, every slice | at most 20 cycles | 17 cycles | `make bench` |
| Bench mutants (all, control) | 26 of 30, 14 of 20 | top 25 and 18 (open), slice passes both | m05, m06 |
| Window-update trace match | equal to the first trial RTL | equal, 4 seeds x 20,000 cycles | `make trace-match` |
| Clock tree, routing, IR drop, DRC, LVS | clean | not run | - |

Closed: setup at placement at both levels, the floorplans of both levels, the
pin file, scan swap and stitching of the slice, the bench with its twelve runs,
the slice's mutant bars, the Murphi models, the trace match, and the slice's
four-state reset check.

Open (each with its figure in `signoff/pending` or in the run records):
the top's mutant bar (25 of 30 caught against 26), the top's size against the plan (about 2.2 times the estimate), the top's
`axil_clk` scan chain, the window-update loop 2 ps short of the plan's 60 ps ECO
margin, the slice cell count against the plan's 25,000 (`INGRESS_DEPTH` is set to 8, the
value nearest to it, and the fragment map of the second review still adds about
8,000 cells, see `runs/slice-01`), and everything after placement.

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
| `make ci` | `signoff` lock, design, bench and mutants at both levels; trace match and four-state check with their self-tests; slice flow through global placement with its early sign-off; floorplan and scan targets; top synthesis with its early sign-off |
| `make bench` | The top bench through `signoff run --only lock,design,bench` |
| `make model` | Murphi models of the window protocol and the window-update pipeline (outside CI) |
| `make trace-match` | Slice port traces of the current RTL against the first trial RTL |
| `make xcheck` | Four-state reset simulation of the slice in Icarus |
| `make slice-place`, `make top-place` | Physical flow of each level through placement |
| `make slice-check`, `make top-check` | Floorplan and scan targets of a placed level |

Set `build/` as a link to a folder under `/var/cache` before long runs, so that
results survive a new checkout. Stages rerun when the content of their inputs
changes.

## First trial RTL

The first trial RTL of the whole engine is commit `4f609bd`. The trace reference
is commit `79575ea`, which holds the same window update with a fix to the timer
wheel's tick handling found by the Murphi model. Every restructuring of the window
update must give the same slice port traces, cycle for cycle, which
`make trace-match` checks.
