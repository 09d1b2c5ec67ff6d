#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# report_excerpts.py
# Short timing and IR excerpts from sign-off folders
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

DATA_ROWS = 30

SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


class Missing(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    return path.read_text()


def sign_off_items(report, check, prefix):
    items = report.get("checks", {}).get(check, {}).get("items", [])
    found = [item for item in items if item["name"].startswith(prefix)]
    if not found:
        raise Missing(f"report.json has no {check} item {prefix}*")
    return found


# -----------------------------------------------------------------------------
# Timing paths
# -----------------------------------------------------------------------------

def split_paths(text):
    paths = []
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            paths.append([])
        if paths:
            paths[-1].append(line)
    return paths


def path_slack(lines):
    for line in lines:
        match = SLACK_LINE.match(line)
        if match:
            return float(match.group(1)), match.group(2)
    return None


def point_name(lines, key):
    for line in lines:
        if line.startswith(key):
            return line.split()[1]
    return ""


# The clock network rows of one section, from the source latency to the
# first row of the register (or the external delay), are left out.
def shorten_clock(rows, register):
    for index, row in enumerate(rows):
        if "external delay" in row or (register and f" {register}/" in row):
            network = rows[2:max(index - 1, 2)]
            if len(network) < 2:
                return rows
            kept = rows[:2] + [f"          ({len(network)} clock network rows left out)"]
            return kept + rows[2 + len(network):]
    return rows


def path_excerpt(lines):
    start = point_name(lines, "Startpoint:")
    end = point_name(lines, "Endpoint:")
    header_end = next(index for index, line in enumerate(lines) if line.startswith("Path Type:"))
    arrival = next(index for index, line in enumerate(lines) if line.strip().endswith("data arrival time"))
    required = next(index for index, line in enumerate(lines) if line.strip().endswith("data required time"))

    table = lines[header_end + 1:header_end + 4]
    launch = shorten_clock(lines[header_end + 4:arrival], start)
    if len(launch) > DATA_ROWS:
        launch = launch[:DATA_ROWS] + [f"          ({len(launch) - DATA_ROWS} more rows left out)"]
    capture = [line for line in lines[arrival + 1:required + 1] if line.strip()]
    capture = shorten_clock(capture, end)
    summary = [line for line in lines[required + 1:] if line.strip()]
    return lines[:header_end + 1] + table + launch + [lines[arrival], ""] + capture + summary


def timing_excerpt(folder, name, item):
    kind, mode, corner = item["name"].split("/")
    report = folder / "timing" / mode / corner / f"{kind}.rpt"
    paths = [path for path in split_paths(read(report)) if path_slack(path)]
    if not paths:
        raise Missing(f"{report} holds no path with a slack")
    worst = min(paths, key=lambda path: path_slack(path)[0])
    slack, state = path_slack(worst)
    header = (f"{name} {kind} {mode} {corner}: worst of {len(paths)} paths in "
              f"{report.relative_to(folder)}, slack {slack:.4f} ns ({state}); "
              f"sign-off item {item['name']} {item['status']}")
    return f"{mode}_{corner}_{kind}.txt", [header, ""] + path_excerpt(worst)


# -----------------------------------------------------------------------------
# IR drop
# -----------------------------------------------------------------------------

def ir_excerpt(folder, name, item, notes):
    net = item["name"].split("/", 1)[1]
    log = folder / "ir" / f"{net}.log"
    lines = read(log).splitlines()
    try:
        first = next(index for index, line in enumerate(lines) if "IR report" in line)
        last = next(index for index in range(first + 1, len(lines)) if lines[index].startswith("####"))
    except StopIteration:
        raise Missing(f"{log} holds no IR report") from None
    header = f"{name} IR drop {net}: {item['status']}, {item['text']}"
    return f"ir_{net}.txt", [header] + [f"note: {note}" for note in notes] + [""] + lines[first:last + 1]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def excerpts(folder):
    report = json.loads(read(folder / "report.json"))
    name = report.get("name", folder.name)
    files = []
    for kind in ("setup", "hold"):
        for item in sign_off_items(report, "slack", f"{kind}/"):
            files.append(timing_excerpt(folder, name, item))
    ir = report["checks"]["ir"]
    for item in sign_off_items(report, "ir", "drop/"):
        files.append(ir_excerpt(folder, name, item, ir.get("notes", [])))
    return name, files


def main():
    parser = argparse.ArgumentParser(description="Write timing and IR excerpts of sign-off folders.")
    parser.add_argument("folders", nargs="+", type=Path, help="sign-off output folders, such as build/signoff/rob_top")
    parser.add_argument("--out", type=Path, default=Path("runs/reports"), help="excerpts go to OUT/NAME/")
    arguments = parser.parse_args()

    # Every folder is read before anything is written, so a missing report
    # leaves the old excerpts in place.
    written = {}
    for folder in arguments.folders:
        try:
            name, files = excerpts(folder)
        except (Missing, KeyError, StopIteration, ValueError) as error:
            print(f"FAIL {folder}: {error}", file=sys.stderr)
            return 1
        written[name] = files

    for name, files in written.items():
        target = arguments.out / name
        target.mkdir(parents=True, exist_ok=True)
        for old in target.glob("*.txt"):
            old.unlink()
        for file_name, lines in files:
            (target / file_name).write_text("\n".join(lines) + "\n")
        longest = max(len(lines) for _, lines in files)
        print(f"{name}: {len(files)} excerpts in {target}, longest {longest} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
