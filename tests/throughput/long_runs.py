# -----------------------------------------------------------------------------
# long_runs.py
# Sustained rate of the workload over long windows
# -----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tomllib

GOAL_MPPS = 900.0
PERIOD_NS = 1.111

FIGURE_MPPS = re.compile(r"^FIGURE mpps ([0-9.]+)$", re.M)
WINDOW = re.compile(r"^workload: (\d+) packets in (\d+) cycles, (\d+) in_tready low cycles, "
                    r"latency max (\d+)$", re.M)
REFUSAL = re.compile(r"^workload: first refusal in cycle (\d+), after (\d+) cycles with a "
                     r"release beat in each$", re.M)


def key_of(prefix, depth):
    return f"{prefix}_depth{depth}"


# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

def build(depth, root, jobs):
    """Bench binary of a copy of the RTL with INGRESS_DEPTH rewritten."""
    work = root / str(depth)
    shutil.rmtree(work, ignore_errors=True)
    (work / "rtl").mkdir(parents=True)
    shutil.copytree("rtl/macros", work / "rtl" / "macros")
    for source in pathlib.Path("rtl").glob("*.sv"):
        shutil.copy(source, work / "rtl")
    slice_file = work / "rtl" / "rob_slice.sv"
    text, count = re.subn(r"^(  parameter int INGRESS_DEPTH = )\d+$", rf"\g<1>{depth}",
                          slice_file.read_text(), flags=re.M)
    if count != 1:
        raise SystemExit(f"long_runs: INGRESS_DEPTH not found once in {slice_file}")
    slice_file.write_text(text)

    # tb/run.sh builds the bench and runs its workload once at this depth
    environment = {"RTL": str(work / "rtl"), "BUILD": str(work), "JOBS": str(jobs),
                   "PLUSARGS": f"+ingress_depth={depth}"}
    result = subprocess.run(["sh", "tb/run.sh", "workload"], capture_output=True, text=True,
                            env={**os.environ, **environment})
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        raise SystemExit(f"long_runs: bench build or workload run failed at depth {depth}")
    return work / "obj" / "Vrob_tb"


def run(binary, depth, seed, cycles, log):
    command = [str(binary), "+test=workload", f"+seed={seed}", f"+workload_cycles={cycles}",
               "+no_rate_check", f"+ingress_depth={depth}", f"+period_ns={PERIOD_NS}"]
    with open(log, "w") as out:
        subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=600)
    return log


# -----------------------------------------------------------------------------
# Judgement
# -----------------------------------------------------------------------------

def read_log(text):
    """Figures of one run, or the reason it can't be judged."""
    if "BENCH PASS" not in text.splitlines() or "BENCH FAIL" in text or "%Error" in text:
        return None, "the run did not end in BENCH PASS"
    mpps = FIGURE_MPPS.findall(text)
    window = WINDOW.findall(text)
    if len(mpps) != 1 or len(window) != 1:
        return None, "no single rate and window line in the log"
    packets, cycles, stalls, latency = (int(value) for value in window[0])
    refusal = REFUSAL.findall(text)
    # the bench prints the rate to 0.1 Mpps, so it is taken again from the counts
    rate = packets / (cycles * PERIOD_NS) * 1000.0
    if abs(rate - float(mpps[0])) > 0.05:
        return None, f"the rate {mpps[0]} Mpps disagrees with {packets} packets in {cycles} cycles"
    figures = {"mpps": rate, "packets": packets, "cycles": cycles, "stalls": stalls,
               "latency": latency,
               "first_refusal": int(refusal[0][0]) if refusal else None,
               "busy_before": int(refusal[0][1]) if refusal else None}
    return figures, None


# A run below 900 Mpps passes as open only if its key is listed, its rate is
# at or above the row's lowest_mpps, and its first refusal came after at least
# the open list's busy_cycles cycles with a release beat in each.
def judge(results, open_items, busy_cycles, minimum_packets, prefix):
    """Lines of the report and the verdict: PASS, OPEN or FAIL."""
    lines = []
    failed = False
    missed_keys = set()
    for (depth, seed), (figures, problem) in sorted(results.items()):
        if problem:
            lines.append(f"FAIL depth {depth} seed {seed}: {problem}")
            failed = True
            continue
        if figures["packets"] < minimum_packets:
            lines.append(f"FAIL depth {depth} seed {seed}: {figures['packets']} packets, "
                         f"fewer than {minimum_packets}")
            failed = True
        row = (f"depth {depth:2d} seed {seed:2d}  {figures['mpps']:8.3f} Mpps  "
               f"{figures['packets']:6d} packets  {figures['stalls']:3d} in_tready low")
        if figures["first_refusal"] is not None:
            row += (f"  first refusal at cycle {figures['first_refusal']} after "
                    f"{figures['busy_before']} busy release cycles")
        lines.append(row)
        if figures["mpps"] >= GOAL_MPPS:
            continue

        key = key_of(prefix, depth)
        missed_keys.add(key)
        if key not in open_items:
            lines.append(f"  FAIL {key}: below {GOAL_MPPS:.0f} Mpps and not on the open list")
            failed = True
            continue
        item = open_items[key]
        faults = []
        if figures["mpps"] < item["lowest_mpps"]:
            faults.append(f"{figures['mpps']:.3f} Mpps is below the open bound of "
                          f"{item['lowest_mpps']:.2f} Mpps")
        if figures["first_refusal"] is None:
            faults.append("below 900 Mpps without a refusal line")
        elif figures["busy_before"] < busy_cycles:
            faults.append(f"first refusal after {figures['busy_before']} busy release cycles, "
                          f"fewer than the {busy_cycles} of a saturated bus")
        for fault in faults:
            lines.append(f"  FAIL {key}: {fault}")
        if faults:
            failed = True
        else:
            lines.append(f"  open {key} (bound {item['lowest_mpps']:.2f} Mpps): {item['reason']}")
    for key in sorted(key for key in set(open_items) - missed_keys if key.startswith(prefix + "_")):
        lines.append(f"note: {key} is on the open list but no run missed it")
    if failed:
        verdict = "FAIL"
    elif missed_keys:
        verdict = "OPEN"
    else:
        verdict = "PASS"
    return lines, verdict


def read_open(path):
    """Open rows by key, and the busy release cycles of a saturated bus."""
    with open(path, "rb") as file:
        content = tomllib.load(file)
    busy_cycles = content.get("saturated", {}).get("busy_cycles")
    if not isinstance(busy_cycles, int) or busy_cycles < 1:
        raise SystemExit(f"long_runs: {path} gives no busy_cycles in its saturated table")
    items = {}
    for item in content.get("open", []):
        key = item.get("key")
        lowest = item.get("lowest_mpps")
        if not item.get("reason"):
            raise SystemExit(f"long_runs: open item {key} in {path} has no reason")
        if isinstance(lowest, bool) or not isinstance(lowest, (int, float)) or not 0 < lowest < GOAL_MPPS:
            raise SystemExit(f"long_runs: open item {key} in {path} has no lowest_mpps under "
                             f"{GOAL_MPPS:.0f}")
        items[key] = {"reason": item["reason"], "lowest_mpps": float(lowest)}
    return items, busy_cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--depths", type=int, nargs="+", default=[8, 20])
    parser.add_argument("--seeds", type=int, nargs="+", default=list(range(1, 9)))
    parser.add_argument("--cycles", type=int, default=56000)
    parser.add_argument("--min-packets", type=int, default=50000)
    parser.add_argument("--key", default="long_rate", help="prefix of the open list's keys")
    parser.add_argument("--open", default="tests/throughput/open.toml")
    parser.add_argument("--build", default="build/throughput")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--logs", nargs="+", metavar="DEPTH:SEED:LOG",
                        help="judge these logs instead of running (self-test)")
    args = parser.parse_args()

    open_items, busy_cycles = read_open(args.open)
    logs = {}
    if args.logs:
        for entry in args.logs:
            depth, seed, log = entry.split(":", 2)
            logs[(int(depth), int(seed))] = pathlib.Path(log)
    else:
        root = pathlib.Path(args.build)
        root.mkdir(parents=True, exist_ok=True)
        binaries = {depth: build(depth, root, args.jobs) for depth in args.depths}
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            futures = {(depth, seed): pool.submit(run, binaries[depth], depth, seed, args.cycles,
                                                  root / f"depth{depth}_seed{seed}.log")
                       for depth in args.depths for seed in args.seeds}
            logs = {run_key: future.result() for run_key, future in futures.items()}

    results = {run_key: read_log(log.read_text()) for run_key, log in logs.items()}
    lines, verdict = judge(results, open_items, busy_cycles, args.min_packets, args.key)
    report = "\n".join(lines + [f"THROUGHPUT {verdict}: {len(results)} runs of {args.cycles} cycles"])
    print(report)
    if not args.logs:
        (pathlib.Path(args.build) / "report.txt").write_text(report + "\n")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
