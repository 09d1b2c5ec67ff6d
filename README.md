# Endeavour-ROB

Endeavour-ROB is the uplink GTP-U reorder and reassembly engine of a 5G UPF DPU.
It takes one GTP-U packet header per cycle at 900 MHz, keeps 1,024 reorder windows
of 16 sequence numbers in eight hardened slices, holds inner IPv4 fragment runs
until they are complete, and returns buffer handles in sequence order on a 128-bit
release bus. It is built in ASAP7 with OpenROAD-flow-scripts and the project's own
Tcl: a top level `rob_top` and eight instances of the partition `rob_slice`, each
with 14 SRAMs.

LAYOUT_PICTURE

## Status

STATUS_TABLE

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
| `tests/` | Unit benches, trace match, test inputs |
| `scripts/` | CI checks and the project's own target checks |

## Tools

The flow needs the tools of the `chip` machine: OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, and the sign-off command `signoff`, which is the
project's sign-off. Only a `SIGNOFF PASS` from `signoff` counts as signed off.
`make model` also needs the Debian package `rumur`.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: runs `make ci` |
| `make ci` | Function checks at both levels, trace match, slice flow through global placement with its early sign-off and target checks, top synthesis with its early sign-off |
| `make bench` | The top bench through `signoff run --only lock,design,bench` |
| `make model` | Murphi models of the window protocol and the window-update pipeline |
| `make trace-match` | Slice port traces of the current RTL against the first trial RTL |
| `make slice-place`, `make top-place` | Physical flow of each level through placement |

Set `build/` as a link to a folder under `/var/cache` before long runs, so that
results survive a new checkout.

## First trial RTL

The first trial RTL of the whole engine is commit `4f609bd`. Every later
restructuring of the window update must give the same slice port traces, cycle for
cycle, which `make trace-match` checks against that commit.
