# -----------------------------------------------------------------------------
# vt_share.py
# Threshold flavours of the routed netlists
# -----------------------------------------------------------------------------
"""Share of SLVT cells in the slice, the top and the engine.

Counts the standard cells of each routed netlist by threshold flavour (the
kit's _R, _L and _SL suffixes). Tap, filler and decap cells are physical
only and left out, as are the SRAMs and the slices inside the top. The
engine is eight slices and the top. Fails on a missing or empty netlist,
an instance of an unknown cell, or a share above the cap.
"""

import argparse
import pathlib
import re
import sys

CAP_PERCENT = 25.0
SLICES = 8

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(", re.M)
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
BLOCKS = re.compile(r"^(fakeram7_|fakeregfile_|rob_slice$)")


def count(netlist):
    """Cells of each flavour in one netlist."""
    path = pathlib.Path(netlist)
    if not path.is_file():
        raise SystemExit(f"vt_share: {netlist}: no such netlist")
    text = path.read_text()
    flavours = {"R": 0, "L": 0, "SL": 0}
    unknown = set()
    for cell, _ in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        if BLOCKS.match(cell) or cell.startswith(PHYSICAL):
            continue
        flavour = KIT_CELL.search(cell)
        if flavour:
            flavours[flavour.group(1)] += 1
        else:
            unknown.add(cell)
    if unknown:
        raise SystemExit(f"vt_share: {netlist}: cells of no known flavour: {', '.join(sorted(unknown))}")
    if sum(flavours.values()) == 0:
        raise SystemExit(f"vt_share: {netlist}: no standard cells")
    return flavours


def share(flavours):
    return 100.0 * flavours["SL"] / sum(flavours.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", action="append", nargs=3, required=True,
                        metavar=("NAME", "SLICE_NETLIST", "TOP_NETLIST"))
    args = parser.parse_args()

    print(f"{'Revision':10s} {'Level':8s} {'Cells':>9s} {'RVT':>9s} {'LVT':>9s} {'SLVT':>7s} {'SLVT share':>10s}")
    failed = False
    for name, slice_netlist, top_netlist in args.revision:
        slice_cells = count(slice_netlist)
        top_cells = count(top_netlist)
        engine = {flavour: SLICES * slice_cells[flavour] + top_cells[flavour] for flavour in slice_cells}
        for level, flavours in (("slice", slice_cells), ("top", top_cells), ("engine", engine)):
            percent = share(flavours)
            print(f"{name:10s} {level:8s} {sum(flavours.values()):9,d} {flavours['R']:9,d} "
                  f"{flavours['L']:9,d} {flavours['SL']:7,d} {percent:9.2f}%")
            if percent > CAP_PERCENT:
                print(f"FAIL {name} {level}: SLVT share {percent:.2f}% above {CAP_PERCENT:.0f}%")
                failed = True
    print("VT SHARE " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
