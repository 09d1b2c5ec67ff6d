# -----------------------------------------------------------------------------
# layout_manifest.py
# Content hashes of the layout stages of record
# -----------------------------------------------------------------------------
"""SHA-256 of the netlists, DEF, parasitics, GDS and views of record.

SPEF carry the date of their extraction and GDS the dates of the library
and of each structure, so those are hashed with the *DATE line left out and
the date fields of BGNLIB and BGNSTR set to zero. With --compare, every
file of the given manifest must have the same hash.
"""

import argparse
import hashlib
import pathlib
import struct
import subprocess
import sys
import tempfile

SLICE = "rob_slice/results/asap7/rob_slice"
TOP = "rob_top/results/asap7/rob_top"

FILES = [
    f"{SLICE}/base/1_2_yosys.v",
    f"{SLICE}/base/6_final.v",
    f"{SLICE}/base/6_final.def",
    f"{SLICE}/base/6_final.spef",
    f"{SLICE}/base/6_final.gds",
    f"{SLICE}/repair/6_final.v",
    f"{SLICE}/repair/6_final.def",
    f"{SLICE}/repair/6_final.spef",
    f"{SLICE}/eco/6_final.v",
    f"{SLICE}/eco/6_final.def",
    f"{SLICE}/eco/6_final.spef",
    f"{SLICE}/eco/6_final.gds",
    f"{SLICE}/eco/rob_slice.lef",
    f"{SLICE}/eco/rob_slice_slow.lib",
    f"{SLICE}/eco/rob_slice_typ.lib",
    f"{SLICE}/eco/rob_slice_fast.lib",
    f"{SLICE}/slide_patch/1_2_yosys.v",
    f"{SLICE}/slide/6_final.v",
    f"{SLICE}/slide/6_final.def",
    f"{SLICE}/slide/6_final.spef",
    f"{SLICE}/slide/6_final.gds",
    f"{SLICE}/slide/rob_slice.lef",
    f"{SLICE}/slide/rob_slice_slow.lib",
    f"{SLICE}/slide/rob_slice_typ.lib",
    f"{SLICE}/slide/rob_slice_fast.lib",
    f"{TOP}/base/1_2_yosys.v",
    f"{TOP}/base/6_final.v",
    f"{TOP}/base/6_final.def",
    f"{TOP}/base/6_final.spef",
    f"{TOP}/eco/6_final.v",
    f"{TOP}/eco/6_final.def",
    f"{TOP}/eco/6_final.spef",
    f"{TOP}/ports/6_final.v",
    f"{TOP}/ports/6_final.def",
    f"{TOP}/ports/6_final.spef",
    f"{TOP}/ports/6_final.gds",
    f"{TOP}/slide/6_final.gds",
]

BGNLIB = 0x01
BGNSTR = 0x05


def gds_digest(data):
    """Hash of a GDS stream with its dates set to zero."""
    digest = hashlib.sha256()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            raise SystemExit(f"layout_manifest: bad GDS record at byte {position}")
        chunk = data[position:position + length]
        if record in (BGNLIB, BGNSTR):
            chunk = chunk[:4] + bytes(length - 4)
        digest.update(chunk)
        position += length
    if position != len(data) and any(data[position:]):
        raise SystemExit("layout_manifest: GDS stream ends inside a record")
    return digest.hexdigest()


def spef_digest(data):
    lines = [line for line in data.splitlines(keepends=True) if not line.startswith(b"*DATE")]
    return hashlib.sha256(b"".join(lines)).hexdigest()


def digest(path):
    data = path.read_bytes()
    if path.suffix == ".gds":
        return gds_digest(data)
    if path.suffix == ".spef":
        return spef_digest(data)
    return hashlib.sha256(data).hexdigest()


def selftest():
    """A date moved in a GDS and a SPEF must not count, a changed netlist must."""
    def gds(year):
        dates = struct.pack(">12H", year, 1, 1, 0, 0, 0, year, 1, 1, 0, 0, 0)
        return (struct.pack(">HBB", 28, BGNLIB, 2) + dates
                + struct.pack(">HBB", 28, BGNSTR, 2) + dates
                + struct.pack(">HBB", 4, 0x07, 0) + struct.pack(">HBB", 4, 0x04, 0))

    def write(flow, year, netlist):
        for name in FILES:
            path = flow / name
            path.parent.mkdir(parents=True, exist_ok=True)
            if name.endswith(".gds"):
                path.write_bytes(gds(year))
            elif name.endswith(".spef"):
                path.write_text(f'*SPEF "IEEE 1481-1998"\n*DATE "{year}"\n*D_NET n 1.0\n')
            else:
                path.write_text(netlist)

    def compare(flow, manifest):
        return subprocess.run([sys.executable, __file__, "--flow", str(flow), "--out", str(flow / "now.txt"),
                               "--compare", str(manifest)], capture_output=True, text=True).returncode

    with tempfile.TemporaryDirectory() as folder:
        flow = pathlib.Path(folder)
        write(flow, 2025, "module a; endmodule\n")
        manifest = flow / "manifest.txt"
        subprocess.run([sys.executable, __file__, "--flow", folder, "--out", str(manifest)], check=True)
        write(flow, 2026, "module a; endmodule\n")
        dates = compare(flow, manifest)
        write(flow, 2026, "module b; endmodule\n")
        changed = compare(flow, manifest)
    if dates != 0 or changed != 1:
        print(f"layout_manifest self-test: FAIL (dates moved: {dates}, netlist changed: {changed})")
        return 1
    print("layout_manifest self-test: pass")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--out")
    parser.add_argument("--compare", help="a manifest written earlier")
    args = parser.parse_args()
    if args.selftest:
        return selftest()

    flow = pathlib.Path(args.flow)
    lines = []
    missing = []
    for name in FILES:
        path = flow / name
        if not path.is_file():
            missing.append(name)
            continue
        lines.append(f"{digest(path)}  {name}")
    if missing:
        raise SystemExit("layout_manifest: missing " + ", ".join(missing))
    text = "\n".join(lines) + "\n"
    if args.out:
        pathlib.Path(args.out).write_text(text)
    else:
        sys.stdout.write(text)

    if args.compare:
        earlier = {}
        for line in pathlib.Path(args.compare).read_text().splitlines():
            if line and not line.startswith("#"):
                value, name = line.split(maxsplit=1)
                earlier[name] = value
        now = dict(line.split("  ", 1)[::-1] for line in lines)
        differ = [name for name in FILES if earlier.get(name) != now.get(name)]
        for name in differ:
            print(f"differs: {name}")
        print(f"MANIFEST {'FAIL' if differ else 'PASS'}: {len(FILES) - len(differ)} of {len(FILES)} files equal")
        return 1 if differ else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
