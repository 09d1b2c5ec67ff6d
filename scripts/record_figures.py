#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# record_figures.py
# Main sign-off figures of each run into runs/signoff.csv
# -----------------------------------------------------------------------------
"""Usage: record_figures.py SIGNOFF_DIR... > runs/signoff.csv"""

import json
import sys
from pathlib import Path

FIGURES = {
    "rob_slice": ["bench_cycles", "bench_mpps", "bench_workload_end_ns", "bench_workload_start_ns",
                  "cell_area_um2", "core_area_um2", "die_area_um2", "excepted_endpoints", "exceptions",
                  "hold_slack_ns", "period_ns", "power_mw", "setup_slack_ns", "synth_cells",
                  "timed_endpoints", "wire_length_um"],
    "rob_top": ["bench_cycles", "bench_latency_max", "bench_mpps", "bench_workload_end_ns",
                "bench_workload_start_ns", "cell_area_um2", "core_area_um2", "die_area_um2",
                "excepted_endpoints", "exceptions", "hold_slack_ns", "period_ns", "power_mw",
                "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um"],
}

# Figures that only some runs of a level give: the slide revision's bench
# also reports the slice's latency, and the base slice's bench the rates and
# timeouts of its pair and rearm runs.
OPTIONAL = ["bench_latency_max", "bench_pair_bank_lowest_mpps", "bench_pair_stream_lowest_mpps",
            "bench_pair_timeout_cycles", "bench_rearm_lowest_mpps", "bench_rearm_timeout_cycles"]


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    print("name,figure,value")
    for folder in sys.argv[1:]:
        report = json.loads((Path(folder) / "report.json").read_text())
        figures = report["figures"]
        if report["top"] not in FIGURES:
            sys.exit(f"record_figures: {folder} judges {report['top']}, which has no figure list")
        names = FIGURES[report["top"]]
        for name in names:
            if name not in figures:
                sys.exit(f"record_figures: {folder} has no figure {name}")
        names = sorted(set(names) | {name for name in OPTIONAL if name in figures})
        for name in names:
            print(f"{report['name']},{name},{figures[name]:.6g}")


if __name__ == "__main__":
    main()
