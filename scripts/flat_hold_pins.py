#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flat_hold_pins.py
# The top's data pins that get a delay buffer for flat hold
# -----------------------------------------------------------------------------
"""Choose the top-level data pins that the repeater stage buffers for hold.

The top is signed off through the slices' timing views, and flat timing
across both levels reads hold a few ps worse at some registers that a slice
output feeds. This script reads the logs of tests/flat/flat_timing.sh (the
lines 'FLAT NEAR mode corner check slack pin' and their count lines), takes
every endpoint of the top under --margin ps of hold in any of them, keeps
the pins of an earlier list (--keep), and refuses a pin with less than
--setup-floor ps of setup in any log, since the buffer costs setup.

Usage: flat_hold_pins.py --label RUN [--keep FILE] [--out FILE] LOG...
"""

import argparse
import re
import sys
from pathlib import Path

NEAR = re.compile(r"^FLAT NEAR (\S+) (\S+) (hold|setup) (-?[0-9.]+) (\S+)$")
COUNT = re.compile(r"^FLAT NEAR (\S+) (\S+) (hold|setup) count ([0-9]+) under (-?[0-9.]+) ps$")
FINISHED = re.compile(r"^FLAT (\S+) (\S+) setup -?[0-9.]+ ps hold -?[0-9.]+ ps")


def fail(message):
    print(f"FLAT HOLD PINS FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_log(path):
    """Near lines of one log, checked against their count lines."""
    if not path.is_file():
        fail(f"no log {path}")
    lines = {}
    counts = {}
    finished = False
    for line in path.read_text(errors="replace").splitlines():
        if not line.startswith("FLAT"):
            continue
        match = COUNT.match(line)
        if match:
            mode, corner, check, count, limit = match.groups()
            counts[(mode, corner, check)] = (int(count), float(limit))
            continue
        match = NEAR.match(line)
        if match:
            mode, corner, check, slack, pin = match.groups()
            lines.setdefault((mode, corner, check), []).append((float(slack), pin))
            continue
        if line.startswith("FLAT NEAR"):
            fail(f"unreadable line in {path}: {line}")
        if FINISHED.match(line):
            finished = True
    if not finished:
        fail(f"{path} has no final slack line: the run did not finish")
    if not counts:
        fail(f"{path} has no near-endpoint lists")
    for key, (count, _) in counts.items():
        found = len(lines.get(key, []))
        if found != count:
            fail(f"{path}: {' '.join(key)} lists {found} endpoints, its count line says {count}")
    for key in lines:
        if key not in counts:
            fail(f"{path}: {' '.join(key)} has endpoint lines but no count line")
    return lines, counts


def read_keep(path):
    if not path.is_file():
        fail(f"no list {path}")
    pins = []
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            if len(line.split()) != 1:
                fail(f"unreadable line in {path}: {line}")
            pins.append(line)
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("logs", nargs="+", type=Path)
    parser.add_argument("--label", required=True, help="run that the logs time")
    parser.add_argument("--margin", type=float, default=5.0, help="hold in ps under which a pin is taken")
    parser.add_argument("--setup-floor", type=float, default=40.0, help="setup in ps that a taken pin must keep")
    parser.add_argument("--skip", default=r"^u_slice[0-7]/", help="pins inside the slices, left out")
    parser.add_argument("--keep", type=Path, help="earlier list whose pins stay")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    skip = re.compile(args.skip)
    hold = {}
    setup = {}
    hold_runs = 0
    setup_runs = 0
    for path in args.logs:
        lines, counts = read_log(path)
        for (mode, corner, check), (count, limit) in counts.items():
            if check == "hold":
                hold_runs += 1
                if limit < args.margin:
                    fail(f"{path}: {mode} {corner} lists hold only under {limit} ps, under the margin")
            else:
                setup_runs += 1
                if limit < args.setup_floor:
                    fail(f"{path}: {mode} {corner} lists setup only under {limit} ps, under the floor")
            for slack, pin in lines.get((mode, corner, check), []):
                table = hold if check == "hold" else setup
                run = f"{path.parent.name}/{mode} {corner}"
                if pin not in table or slack < table[pin][0]:
                    table[pin] = (slack, run)
    if hold_runs == 0 or setup_runs == 0:
        fail("the logs need both hold and setup lists")

    chosen = {pin: value for pin, value in hold.items() if value[0] < args.margin and not skip.search(pin)}
    kept = read_keep(args.keep) if args.keep else []
    for pin in kept:
        chosen.setdefault(pin, None)

    short = [pin for pin in chosen if pin in setup and setup[pin][0] < args.setup_floor]
    if short:
        fail(f"{len(short)} pins have under {args.setup_floor} ps of setup, first {short[0]} "
             f"({setup[short[0]][0]} ps, {setup[short[0]][1]})")

    def order(pin):
        value = chosen[pin]
        return (value[0] if value else -1e9, pin)

    out = [
        "# flat_hold_pins.txt",
        "# Generated by scripts/flat_hold_pins.py; edit its inputs, not this file.",
        f"# Data pins of the top that get a delay buffer in the repeater stage: each",
        f"# top-level endpoint under {args.margin:g} ps of hold in flat timing of {args.label}, with",
        f"# its worst flat hold there, and the {len(kept)} pins of the earlier list.",
    ]
    for pin in sorted(chosen, key=order):
        value = chosen[pin]
        note = f"{value[0]:.2f} ps, {value[1]}" if value else "earlier list"
        out.append(f"{pin}  # {note}")
    text = "\n".join(out) + "\n"
    if args.out:
        args.out.write_text(text)
    else:
        sys.stdout.write(text)
    skipped = sum(1 for pin, value in hold.items() if value[0] < args.margin and skip.search(pin))
    new = sum(1 for pin in chosen if pin not in kept)
    print(f"FLAT HOLD PINS: {len(chosen)} pins ({new} not in the earlier list), "
          f"{skipped} endpoints inside the slices left out", file=sys.stderr)


if __name__ == "__main__":
    main()
