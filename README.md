# Endeavour-ROB

Endeavour-ROB is the uplink GTP-U reorder and reassembly engine of a 5G UPF DPU.
It takes one GTP-U packet header per cycle at 900 MHz, keeps 1,024 reorder windows
of 16 sequence numbers in eight hardened slices, holds inner IPv4 fragment runs
until they are complete, and returns buffer handles in sequence order on a 128-bit
release bus. It is built in ASAP7 with OpenROAD-flow-scripts and the project's own
Tcl: a top level `rob_top` and eight instances of the partition `rob_slice`, each
with 14 SRAMs.

![Routed top level, run t12](doc/images/top_routed.png)

The routed top is drawn into the run's reports by `flow/scripts/report_routed.tcl`
at the end of `make top-final`. The specification, section 7, shows the routed
slice and the placed top with their cells coloured by unit.

## Status

The design is not signed off. Both levels are routed to GDS and each has a full
`signoff` run in both modes; neither passes.

- Slice, run s08: every check passes but setup, 8.6 ps short on three
  endpoints, and the slew of two pins. A repair inside the routing step
  (run s09) met both but broke the layout (21,535 router markers), so s08
  stays the slice of record and its misses stay open.
- Top, run t12, on the views of slice s08: routed clean (no router marker,
  no DRC error beyond a stock block's, LVS passes), but hold misses by up to
  35 ps at the slices' boundary, one scan output misses setup by 81 ps, VSS
  drops 3.98% against its 2% share, and the scan stitch rewires seven slice
  scan inputs that the RTL ties to ports (`rtl`, `equiv`).

Figures come from commit `a9b3781` (slice runs s08 and s09, top run t12,
their `signoff` runs, flat timing of t12), named in the last column; tables and records are in
`runs/`. Run t12 was routed at eight threads, s09 at five.

| Target | Required | Measured | Run |
|---|---|---|---|
| Slice setup at SS, routed, extracted | met | -8.6 ps on 3 of 13,610 endpoints (open) | s08 |
| Slice hold at SS and FF, routed | met | +5.0 ps | s08 |
| Slice static IR drop | at most 1.0% (slice share of 3%) | 0.46% (3.2 mV) | s08 |
| Slice slew | at most 0.32 ns | 0.337 ns on 2 pins (open) | s08 |
| Slice DRC and router markers | none beyond a stock block's | none | s08 |
| Slice repaired on routed wires | met, layout clean | +5.2 ps setup, no slew pin, but 21,535 router markers (not adopted) | s09 |
| SRAM clocks ahead of their flip-flops | 20 to 40 ps | 21.1 to 36.3 ps, all 20 pins | s08 |
| Slice clock | latency, skew, slew | 334 ps, 73 ps, 48 ps | s08 |
| SLVT share | at most 25% of cells | 0.0% (slice), 0.4% (top) | s08, t12 |
| Slice starting utilization | 52% | 52.0% | s08 |
| Slice cells | about 25,000 placed (estimate), `INGRESS_DEPTH` within 8 to 20 | 28,233 placed, 30,798 routed at `INGRESS_DEPTH` 8 | s08 |
| Top cells | about 16,000 placed (estimate) | 34,889 placed, 50,730 routed, of them 12,566 hold buffers | t12 |
| Engine cells and SRAMs | about 216,000 placed, 112 SRAMs | 260,753 placed (8 x 28,233 + 34,889), 297,114 routed (8 x 30,798 + 50,730), 112 SRAMs | s08, t12 |
| Top setup at SS, routed, extracted | met | registers met; output `scan_out[6]` -81.3 ps (open) | t12 |
| Top hold, routed, extracted | met | -35.0 ps at FF on 2,700 endpoints, -22.3 ps at SS on 255 (open) | t12 |
| Top static IR drop | at most 2% (top share of 3%) | VSS 3.98% (open), VDD within | t12 |
| Sum of both levels' IR drop | at most 3% | 4.44% (open) | s08, t12 |
| Top DRC, router markers, LVS | clean | clean | t12 |
| Top clock | latency, skew, slew | 849 ps, 86 ps; slew 66 ps on one pin at TT against 60 (open) | t12 |
| Flat timing, both levels | met | SS setup -42.8 ps, hold -48.3 ps; FF hold -44.0 ps (open; 6,470 drivers unannotated) | s08, t12 |
| Scan shift, every chain, routed netlists | flushed intact | 4 slice chains of 1,586; top chains of 8,378 to 14,721 and 84 | s08, t12 |
| Channels between slices | at most 12 um | 8.04 um | t12 |
| Top aspect ratio | about 2.5:1 | 2.50:1 | t12 |
| Throughput, bench workload | 900 Mpps | 900.1 Mpps | s08, t12 |
| In-order latency, every slice | at most 20 cycles | 17 cycles | t12 |
| Bench mutants (all, control) | 26 of 30, 14 of 20 | both levels pass both bars | s08, t12 |
| Coverage, lines and branches | 90% | 99.8% and 99.7% | s08, CI |
| Window-update trace match | equal to the first trial RTL | equal, 4 seeds x 20,000 cycles | `make trace-match` |

Closed: routing, GDS and DRC of both levels, the slice's views at SS, TT and
FF, the floorplans and scan chains of both levels (checked on the routed
databases), the bench, mutants and coverage at both levels, the Murphi models,
the trace match and the four-state reset checks. The top's structure and
crossings checks failed in t12's full run for want of configuration (unread
header bits, constant response bits, the two related clocks); with the entries
now in `signoff/rob_top.toml` both pass (`signoff run --only
structure,crossings` on t12).

Open, each with its figure in `signoff/pending` and the run records:
- the slice's 8.6 ps of setup and two slew pins (three repairs missed);
- the top's hold at the slices' boundary and the `scan_out[6]` setup: the
  tree was balanced on global-route estimates, and the extracted register
  tree is about 150 ps faster at SS, so the slices' lead shrank
  (`runs/top-02-clock-tree.rst`, section 7);
- the top's VSS drop, one clock slew pin and five slew pins;
- the scan stitch order at the top (`rtl`, `equiv`), and with the slice open,
  the top's `levels` check;
- flat timing, which also leaves 6,470 drivers without parasitics;
- the sizes against the plan (the top about three times its estimate, the
  slice 30,798 cells against 25,000) and the window-update loop, 2 ps short
  of the plan's 60 ps ECO margin at placement.

`make signoff` is written but has not been run end to end; its steps have
each been run on their own.

The RTL is frozen at commit `d226007`, the last change to `rtl/`, which gave the
top's `axil_clk` registers their own scan chain.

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
| `make ci` | `signoff` lock, design, bench, coverage and mutants at both levels; trace match and four-state checks with their self-tests; slice flow through global placement with its early sign-off; floorplan and scan targets; top synthesis with its early sign-off |
| `make signoff` | Both levels to GDS, `signoff` at both levels, and the project's own checks: flat timing, scan shift, four-state reset, floorplan targets, the two levels' IR drop and latency |
| `make bench` | The top bench through `signoff run --only lock,design,bench` |
| `make model` | Murphi models of the window protocol and the window-update pipeline (outside CI) |
| `make trace-match` | Slice port traces of the current RTL against the first trial RTL |
| `make xcheck` | Four-state reset simulations of the slice and the top in Icarus |
| `make scan-shift` | Scan shift simulation through every chain of both levels (`SCAN_STAGE` picks the layout stage) |
| `make flat-timing` | Flat timing of the top with all eight slices in `sta`, both modes at SS and FF, from the two levels' `signoff` outputs |
| `make slice-gds`, `make top-gds` | Physical flow of each level to GDS (also `-place`, `-cts`, `-grt`, `-route`, `-final`) |
| `make slice-abstract` | The slice's LEF and its Liberty views at SS, TT and FF, one corner a session |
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
