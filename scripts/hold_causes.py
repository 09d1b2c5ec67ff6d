#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# hold_causes.py
# Hold buffers of the routed top by the units at both ends of their paths
# -----------------------------------------------------------------------------
"""Summarize the tables that hold_causes.tcl writes, one for each corner.

Each row of a table is the worst hold path to one endpoint. For each pair of
start and end classes this prints the endpoints, those whose worst path
holds a hold buffer, the buffers counted over those paths (a buffer that
several endpoints share counts once for each), and, over the buffered
endpoints, the mean capture clock less launch clock, the shared-path
credit, the check, the launch clock to the path's first pin, the delay the
path needs from its launch clock and the delay it has without its hold
buffers. Ports have no launch clock in the table, so their timing columns
read n/a.
"""

import csv
import re
import sys
from collections import Counter, defaultdict

COLUMNS = ["start", "end", "buffers", "buffer_delay_ps", "clock_skew_ps", "crpr_ps",
           "check_ps", "slack_ps", "clock_to_start_ps", "need_ps", "unbuffered_ps",
           "startpoint", "endpoint"]


def summarize_gates(path):
    """Range of the gated registers' mean arrival against the free ones'."""
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or rows[0]["gate"] != "free":
        sys.exit(f"hold_causes: {path} has no free-register line")
    gates = rows[1:]
    if not gates:
        sys.exit(f"hold_causes: {path} lists no clock gate")
    late = sorted(float(row["late_ps"]) for row in gates)
    print(f"clock gates: {len(gates)}, their registers {late[0]:+.1f} to {late[-1]:+.1f} ps "
          f"from the {rows[0]['registers']} free registers' mean ({rows[0]['mean_ps']} ps)")


def summarize(path, least):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            sys.exit(f"hold_causes: {path} has columns {reader.fieldnames}, expected {COLUMNS}")
        rows = list(reader)
    if not rows:
        sys.exit(f"hold_causes: {path} has no rows")
    classes = defaultdict(lambda: {"ends": 0, "buffered": 0, "buffers": 0, "timed": 0,
                                   "sums": defaultdict(float)})
    total = 0
    for row in rows:
        key = f"{row['start']} -> {row['end']}"
        entry = classes[key]
        entry["ends"] += 1
        buffers = int(row["buffers"])
        entry["buffers"] += buffers
        total += buffers
        if buffers == 0:
            continue
        entry["buffered"] += 1
        if row["clock_skew_ps"] == "NA":
            continue
        entry["timed"] += 1
        for name in ("clock_skew_ps", "crpr_ps", "check_ps", "clock_to_start_ps", "need_ps",
                     "unbuffered_ps"):
            entry["sums"][name] += float(row[name])
    print(f"{path}: {len(rows)} endpoints, {total} hold buffers over their worst paths")
    summarize_gates(path + ".gates")
    print(f"{'start -> end':<22} {'ends':>6} {'buffered':>8} {'buffers':>7}  {'skew':>6} "
          f"{'crpr':>6} {'check':>6} {'to start':>8} {'need':>6} {'own':>6}")
    for key, entry in sorted(classes.items(), key=lambda item: -item[1]["buffers"]):
        if entry["buffers"] < least:
            continue
        if entry["timed"]:
            means = [entry["sums"][name] / entry["timed"] for name in
                     ("clock_skew_ps", "crpr_ps", "check_ps", "clock_to_start_ps", "need_ps",
                      "unbuffered_ps")]
            figures = " ".join(f"{value:6.1f}" for value in means[:3]) + \
                f" {means[3]:8.1f} {means[4]:6.1f} {means[5]:6.1f}"
        else:
            figures = f"{'n/a':>6} {'n/a':>6} {'n/a':>6} {'n/a':>8} {'n/a':>6} {'n/a':>6}"
        print(f"{key:<22} {entry['ends']:>6} {entry['buffered']:>8} {entry['buffers']:>7}  {figures}")


# Hold buffers by name: hold<n> from the flow's and the repair stage's hold
# repair, flat_hold_<n> from the repeater stage's list of flat-timing pins
HOLD_NAME = re.compile(r"(?:^|/)(hold|flat_hold_)[0-9]+$")
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\(")


def count_netlist(path):
    counts = Counter()
    cells = 0
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or not match.group(1).endswith(tuple(f"_ASAP7_75t_{vt}" for vt in ("L", "SL", "R"))):
                continue
            cells += 1
            name = match.group(2).lstrip("\\").replace("\\", "")
            found = HOLD_NAME.search(name)
            if found:
                counts[found.group(1)] += 1
    if not cells:
        sys.exit(f"hold_causes: no standard cells in {path}")
    total = sum(counts.values())
    print(f"{path}: {total} hold buffers among {cells} standard cells "
          f"(hold<n> {counts['hold']}, flat_hold_<n> {counts['flat_hold_']})")


def main():
    args = sys.argv[1:]
    netlists = [arg for arg in args if arg.endswith(".v")]
    tables = [arg for arg in args if not arg.endswith(".v")]
    if not tables:
        sys.exit("usage: hold_causes.py TABLE... [NETLIST.v...]")
    for path in netlists:
        count_netlist(path)
        print()
    for path in tables:
        summarize(path, least=20)
        print()


if __name__ == "__main__":
    main()
