#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# slide_gates.py
# Generator of the slide ECO's gate-level patch
# -----------------------------------------------------------------------------

import argparse
import collections
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

import slide_nets

HERE = os.path.dirname(os.path.abspath(__file__))

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = ["asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
           "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
           "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
           "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz"]
DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*", "DFFHQx4_ASAP7*"]
FLOP = "DFFHQNx1_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_L"

WINDOW = "u_window_update/"
REGS = "u_slice_regs/"

# Fields of the window update's newest register (parts_t), by bit
NEWEST_BASE_LOW  = 75
NEWEST_BITMAP    = 59
NEWEST_BASE_HIGH = 100
NEWEST_FIELDS = {"from_seq": 99, "flush_down": 95, "low_back": 94, "base_up": 93, "expiry": 83,
                 "only_arrival": 54, "held_flush": 4}

# More new pins than this on an existing net go behind a buffer
SHARED_PINS = 4


# -----------------------------------------------------------------------------
# Routed netlist
# -----------------------------------------------------------------------------

class Routed:
    def __init__(self, path):
        text = open(path).read()
        body = re.search(r"module\s+rob_slice\b(.*?)endmodule", text, re.S).group(1)
        self.insts = {}
        self.by_output = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
            cell, name, conns = match.groups()
            if cell in ("wire", "input", "output", "inout", "assign"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", conns):
                if pin.group(2):
                    pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
            name = name.lstrip("\\")
            self.insts[name] = (cell, pins)
            for out in ("Y", "QN"):
                if out in pins:
                    self.by_output[pins[out]].append(name)
            for pin, net in pins.items():
                if pin not in ("Y", "QN"):
                    self.loads[net].append((name, pin))

    def pin(self, inst, pin):
        if inst not in self.insts:
            sys.exit(f"slide_gates: no instance {inst} in the routed netlist")
        pins = self.insts[inst][1]
        if pin not in pins:
            sys.exit(f"slide_gates: {inst} has no connected pin {pin}")
        return pins[pin]

    def net(self, name):
        if name not in self.by_output:
            sys.exit(f"slide_gates: no driven net {name} in the routed netlist")
        return name

    def driver(self, net):
        drivers = self.by_output.get(net, [])
        if len(drivers) != 1:
            sys.exit(f"slide_gates: net {net} has {len(drivers)} drivers")
        return drivers[0]


# -----------------------------------------------------------------------------
# Mapping of the ECO logic
# -----------------------------------------------------------------------------

def map_module(top, parameters, work):
    libs = []
    for lib in LIBERTY:
        plain = os.path.join(work, lib[:-3])
        if not os.path.exists(plain):
            with gzip.open(os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM", lib), "rb") as src, \
                 open(plain, "wb") as dst:
                shutil.copyfileobj(src, dst)
        libs.append(plain)
    out = os.path.join(work, f"{top}.json")
    chparam = "".join(f" -chparam {key} {value}" for key, value in parameters.items())
    script = "".join(f"read_liberty -lib {lib}; " for lib in libs)
    script += (f"read_verilog -defer {os.path.join(HERE, 'slide_terms.v')}; hierarchy -top {top}{chparam}; "
               f"synth -flatten; "
               f"abc {' '.join('-liberty ' + lib for lib in libs)} {' '.join('-dont_use ' + cell for cell in DONT_USE)}; "
               f"opt_clean -purge; check -assert; write_json {out}")
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    modules = {name: module for name, module in json.load(open(out))["modules"].items()
               if "blackbox" not in module.get("attributes", {})}
    if len(modules) != 1:
        sys.exit(f"slide_gates: {top} maps to {len(modules)} modules")
    return next(iter(modules.values()))


def module_cells(module, ports, prefix):
    """Cells of a mapped module, with each port bit on its net of the
    database and each inner net named under prefix"""
    bit_net = {}
    unused = set()
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            if isinstance(bit, str):
                sys.exit(f"slide_gates: port {name}[{index}] is the constant {bit}")
            if (name, index) not in ports:
                if port["direction"] != "input":
                    sys.exit(f"slide_gates: output {name}[{index}] has no net")
                unused.add(bit)
                continue
            if port["direction"] == "output" and bit in bit_net:
                sys.exit(f"slide_gates: output {name}[{index}] repeats another port bit")
            bit_net[bit] = ports[(name, index)]
    cells = []
    for index, (name, cell) in enumerate(sorted(module["cells"].items())):
        if not cell["type"].endswith("_ASAP7_75t_L"):
            sys.exit(f"slide_gates: unmapped cell {cell['type']}")
        pins = {}
        for pin, bits in sorted(cell["connections"].items()):
            bit = bits[0]
            if isinstance(bit, str):
                sys.exit(f"slide_gates: {name} pin {pin} is tied to {bit}")
            if bit in unused:
                sys.exit(f"slide_gates: {name} pin {pin} reads a port with no net")
            pins[pin] = bit_net.setdefault(bit, f"{prefix}slide_{bit}")
        cells.append((f"{prefix}slide_cell_{index}", cell["type"], pins))
    return cells


def lib_cells():
    """Cell names of the kit's Liberty files that the patch maps to"""
    names = set()
    for lib in LIBERTY:
        with gzip.open(os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM", lib), "rt") as text:
            names.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", text.read(), re.M))
    return names


def strengthen(cells, nets, names):
    """Cells that drive one of NETS become their x2 twins where the kit has
    one: the decision terms' outputs run to gates spread over the window
    update, and on s12s a NOR2x1 on arm_pre drove 16 fF with a 171 ps edge"""
    stronger = []
    for name, master, pins in cells:
        twin = master.replace("x1_ASAP7", "x2_ASAP7")
        if pins.get("Y") in nets and twin != master and twin in names:
            master = twin
        stronger.append((name, master, pins))
    return stronger


def isolate(groups, routed):
    """Buffer every existing net that the new cells read more than
    SHARED_PINS times"""
    readers = collections.defaultdict(list)
    for cells in groups.values():
        for cell in cells:
            name, master, pins = cell
            for pin, net in pins.items():
                if pin not in ("Y", "QN", "CLK") and net in routed.by_output:
                    readers[net].append((cell, pin))
    buffers = []
    for index, (net, cells) in enumerate(sorted(readers.items())):
        if len(cells) <= SHARED_PINS:
            continue
        prefix = REGS if all(cell[0].startswith(REGS) for cell, _ in cells) else WINDOW
        copy = f"{prefix}slide_copy_{index}"
        buffers.append((f"{prefix}slide_copy_cell_{index}", BUFFER, {"A": net, "Y": copy}))
        for cell, pin in cells:
            cell[2][pin] = copy
    return buffers


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

def term_gate(routed, net, terms, shared=()):
    """The gate that forms the product A & B of a sum of products whose
    output is NET, as (gate, pin of A, pin of B). TERMS gives the nets equal
    to A and to B. The sum is an AO21 (A1 & A2 | B), an AO32 (A1 & A2 & A3 |
    B1 & B2) or OR gates over AND2 gates; an OR gate's input is followed
    only when its net feeds that OR gate alone or pins of SHARED besides, so
    that a change of the product reaches no other load."""
    (a_name, a_nets), (b_name, b_nets) = terms
    gate = routed.driver(net)
    master = routed.insts[gate][0]
    kind = re.fullmatch(r"(\w+?)x\w+_ASAP7_75t_(?:L|SL)", master)
    kind = kind.group(1) if kind else master
    pairs = {"AO21": [("A1", "A2")], "AO32": [("B1", "B2")], "AND2": [("A", "B"), ("B", "A")]}
    found = []
    for a_pin, b_pin in pairs.get(kind, []):
        if routed.pin(gate, a_pin) in a_nets and routed.pin(gate, b_pin) in b_nets:
            found.append((gate, a_pin, b_pin))
    if re.fullmatch(r"OR[2-5]", kind):
        for pin, input_net in sorted(routed.insts[gate][1].items()):
            if pin == "Y" or input_net not in routed.by_output:
                continue
            loads = [load for load in routed.loads[input_net] if load != (gate, pin)]
            if all(load in shared for load in loads):
                found += term_gate(routed, input_net, terms, shared)
    return found


def find_term(routed, net, terms, shared=()):
    """The one product of term_gate, or an exit naming what was found"""
    found = term_gate(routed, net, terms, shared)
    if len(found) != 1:
        names = " & ".join(name for name, _ in terms)
        sys.exit(f"slide_gates: {len(found)} gates form {names} in front of {net}: {found}")
    return found[0]


def buffer_root(routed, net):
    """The net that a chain of buffers copies onto this one"""
    while net in routed.by_output and routed.insts[routed.driver(net)][0].startswith("BUF"):
        net = routed.pin(routed.driver(net), "A")
    return net


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def add_line(name, master, pins):
    conns = " ".join(f"{pin} {{{odb_name(net)}}}" for pin, net in pins.items())
    return f"eco_add {{{odb_name(name)}}} {master} {{{conns}}}"


def main(work):
    parser = argparse.ArgumentParser(description="Write the slide ECO's gate-level patch")
    parser.add_argument("--netlist", default="build/flow/rob_slice/results/asap7/rob_slice/eco/6_final.v")
    parser.add_argument("--out", default=os.path.join(HERE, "slide_gates.tcl"))
    args = parser.parse_args()

    routed = Routed(args.netlist)
    terms = slide_nets.find(args.netlist)
    for term in ("base_wrapped", "any_low", "is_flush", "frag_first", "~frag_first"):
        if not terms[term]:
            sys.exit(f"slide_gates: no net of the routed netlist equals {term}")
    below_nets = {residue: terms[f"below_arrival[{residue}]"][0] for residue in range(16)
                  if terms[f"below_arrival[{residue}]"]}
    newest = lambda bit: routed.pin(f"{WINDOW}newest[{bit}]$_DFF_P_", "D")
    rdata = [next(f"{REGS}rdata[{bit}]{kind}" for kind in ("$_SDFF_PN0_", "$_SDFF_PP0_")
                  if f"{REGS}rdata[{bit}]{kind}" in routed.insts) for bit in range(8)]
    count_flush = f"{WINDOW}count_flush$_SDFF_PN0_"
    groups = {}
    splices = []

    # Decision terms
    ports = {}
    for bit in range(4):
        ports[("base_low", bit)] = newest(NEWEST_BASE_LOW + bit)
    for bit in range(12):
        ports[("base_high", bit)] = newest(NEWEST_BASE_HIGH + bit)
    for bit in range(16):
        ports[("bitmap", bit)] = newest(NEWEST_BITMAP + bit)
        ports[("seq_n", bit)] = routed.pin(f"{WINDOW}rec_seq[{bit}]$_DFFE_PN_", "QN")
        if bit in below_nets:
            ports[("below_net", bit)] = routed.net(below_nets[bit])
    ports[("base_wrapped", 0)] = routed.net(terms["base_wrapped"][0])
    ports[("any_low", 0)] = routed.net(terms["any_low"][0])
    for name in ("near", "near_n", "back_pre", "held_pre", "held_pre_n", "low_pre", "arm_pre"):
        ports[(name, 0)] = f"{WINDOW}slide_{name}"
    kept = sum(1 << bit for bit in below_nets)
    decision_outputs = {ports[(name, 0)] for name in ("near", "near_n", "back_pre", "held_pre", "held_pre_n",
                                                      "low_pre", "arm_pre")}
    groups["Decision terms"] = strengthen(module_cells(map_module("slide_decision", {"BELOW_KEPT": kept}, work),
                                                       ports, WINDOW), decision_outputs, lib_cells())

    # The record's tail and slot write take the slide at a pin whose partner
    # is is_flush, which keeps their timing-critical paths as they are:
    # rec_tail = (~frag_first & is_flush) | other kinds, and
    # rec_write = insert terms | (frag_first & is_flush).
    # Synthesis gives the products as a pin pair of a compound gate or as an
    # AND2 behind OR gates; the write's product may also feed the newest
    # register's held_flush bit, which takes the slide as well.
    held_flush_d = (f"{WINDOW}newest[{NEWEST_FIELDS['held_flush']}]$_DFF_P_", "D")
    tail_gate, tail_pin, _ = find_term(routed, routed.net("rec_tail"),
                                       [("~frag_first", terms["~frag_first"]), ("is_flush", terms["is_flush"])])
    write_gate, write_pin, flush_pin = find_term(routed, routed.net("rec_write"),
                                                 [("frag_first", terms["frag_first"]), ("is_flush", terms["is_flush"])],
                                                 shared=[held_flush_d])

    # Final gates in front of the D nets, one level each. The flush decision
    # arrives late, so it enters here and not in the terms above. It is read
    # from the write gate's copy.
    is_flush = routed.pin(write_gate, flush_pin)
    read = [(f"below_arrival[{residue}]", net) for residue, net in sorted(below_nets.items())]
    read += [("base_wrapped", terms["base_wrapped"][0]), ("any_low", terms["any_low"][0]), ("is_flush", is_flush)]
    held = f"{WINDOW}slide_held"
    held_n = f"{WINDOW}slide_held_n"
    back_n = f"{WINDOW}slide_back_n"
    final = [
        (f"{WINDOW}slide_held_gate", "AND2x2_ASAP7_75t_L", {"A": is_flush, "B": f"{WINDOW}slide_held_pre", "Y": held}),
        (f"{WINDOW}slide_held_n_gate", "NAND2x1_ASAP7_75t_L", {"A": is_flush, "B": f"{WINDOW}slide_held_pre", "Y": held_n}),
        (f"{WINDOW}slide_back_n_gate", "NAND2x1_ASAP7_75t_L", {"A": is_flush, "B": f"{WINDOW}slide_back_pre", "Y": back_n}),
    ]
    merges = {
        "from_seq":     ("AND2x2_ASAP7_75t_L", {"A": None, "B": back_n}),
        "expiry":       ("AO21x1_ASAP7_75t_L", {"A1": is_flush, "A2": f"{WINDOW}slide_back_pre", "B": None}),
        "base_up":      ("AO21x1_ASAP7_75t_L", {"A1": is_flush, "A2": f"{WINDOW}slide_low_pre", "B": None}),
        "low_back":     ("AND2x2_ASAP7_75t_L", {"A": None, "B": held_n}),
        "flush_down":   ("OR2x2_ASAP7_75t_L",  {"A": None, "B": held}),
        "only_arrival": ("OR2x2_ASAP7_75t_L",  {"A": None, "B": held}),
        "held_flush":   ("OR2x2_ASAP7_75t_L",  {"A": None, "B": held}),
    }
    # A write product that feeds held_flush already takes the slide there.
    if held_flush_d in routed.loads[routed.insts[write_gate][1]["Y"]]:
        del merges["held_flush"]
    for field, (master, pins) in merges.items():
        flop = f"{WINDOW}newest[{NEWEST_FIELDS[field]}]$_DFF_P_"
        new = f"{WINDOW}slide_{field}"
        pins = {pin: newest(NEWEST_FIELDS[field]) if net is None else net for pin, net in pins.items()}
        pins["Y"] = new
        final.append((f"{WINDOW}slide_{field}_gate", master, pins))
        splices.append((flop, "D", new))

    # Record's tail and slot write
    final.append((f"{WINDOW}slide_rec_tail_gate", "AND2x2_ASAP7_75t_L",
                  {"A": routed.pin(tail_gate, tail_pin), "B": f"{WINDOW}slide_held_pre_n", "Y": f"{WINDOW}slide_tail_open"}))
    splices.append((tail_gate, tail_pin, f"{WINDOW}slide_tail_open"))
    final.append((f"{WINDOW}slide_rec_write_gate", "OR2x2_ASAP7_75t_L",
                  {"A": routed.pin(write_gate, write_pin), "B": f"{WINDOW}slide_held_pre", "Y": f"{WINDOW}slide_write_held"}))
    splices.append((write_gate, write_pin, f"{WINDOW}slide_write_held"))
    final.append((f"{WINDOW}slide_count_flush_gate", "AND2x2_ASAP7_75t_L",
                  {"A": routed.pin(count_flush, "D"), "B": f"{WINDOW}slide_near_n", "Y": f"{WINDOW}slide_count_flush"}))
    splices.append((count_flush, "D", f"{WINDOW}slide_count_flush"))
    final.append((f"{WINDOW}slide_count_slide_gate", "AND2x2_ASAP7_75t_L",
                  {"A": routed.pin(count_flush, "D"), "B": f"{WINDOW}slide_near", "Y": f"{WINDOW}slide_count_slide"}))

    # arming keeps its net, which a new gate then drives, so that its loads
    # see the slide. Every other net equal to arming must be a buffered copy
    # of it, or some load would keep the old decision.
    driver_splices = []
    arming = routed.net(WINDOW + "arming")
    if arming not in terms["arming"]:
        sys.exit(f"slide_gates: {arming} is not arming")
    for net in terms["arming"]:
        if buffer_root(routed, net) != arming:
            sys.exit(f"slide_gates: {net} equals arming but is no buffered copy of {arming}")
    final.append((f"{WINDOW}slide_arming_gate", "AO21x1_ASAP7_75t_L",
                  {"A1": is_flush, "A2": f"{WINDOW}slide_arm_pre", "B": f"{WINDOW}slide_arming_base", "Y": arming}))
    driver_splices.append((routed.driver(arming), "Y", f"{WINDOW}slide_arming_base"))

    # Synthesis can merge arming into the gate in front of arm_valid, whose
    # D is rst_n & fire & arming. The slide term then joins that D.
    arm_valid = f"{WINDOW}arm_valid$_SDFF_PN0_"
    if buffer_root(routed, routed.pin(arm_valid, "D")) != arming:
        for term in ("fire", "rst_n"):
            if not terms[term]:
                sys.exit(f"slide_gates: no net of the routed netlist equals {term}")
        final.append((f"{WINDOW}slide_arm_valid_term_gate", "AND4x2_ASAP7_75t_L",
                      {"A": is_flush, "B": f"{WINDOW}slide_arm_pre", "C": terms["fire"][0], "D": terms["rst_n"][0],
                       "Y": f"{WINDOW}slide_arm_valid_term"}))
        final.append((f"{WINDOW}slide_arm_valid_gate", "OR2x2_ASAP7_75t_L",
                      {"A": routed.pin(arm_valid, "D"), "B": f"{WINDOW}slide_arm_valid_term",
                       "Y": f"{WINDOW}slide_arm_valid"}))
        splices.append((arm_valid, "D", f"{WINDOW}slide_arm_valid"))
        read += [("fire", terms["fire"][0]), ("rst_n", terms["rst_n"][0])]
    groups["Final gates"] = final

    # Slide counter and its read, with the new flip-flops on the clock leaves
    # of count_flush and of the read register bits
    flops = [(f"{WINDOW}count_slide$_SDFF_PN0_", FLOP,
              {"CLK": routed.pin(count_flush, "CLK"), "D": f"{WINDOW}slide_count_slide",
               "QN": f"{WINDOW}count_slide_n"})]
    ports = {("rst_n_n", 0): routed.pin("rst_n$_DFF_P_", "QN"),
             ("count_slide_n", 0): f"{WINDOW}count_slide_n",
             ("access_n", 0): routed.pin("reg_valid_q$_SDFF_PN0_", "QN"),
             ("write_n", 0): routed.pin("reg_write_q$_DFFE_PP_", "QN")}
    for bit in range(6):
        ports[("addr_n", bit)] = routed.pin(f"reg_addr_q[{bit}]$_DFFE_PP_", "QN")
    for bit in range(8):
        ports[("slides_n", bit)] = f"{REGS}slides_{bit}_n"
        ports[("rdata_old", bit)] = routed.pin(rdata[bit], "D")
        ports[("slides_next", bit)] = f"{REGS}slides_{bit}_next"
        ports[("rdata_new", bit)] = f"{REGS}slide_rdata_{bit}"
        flops.append((f"{REGS}slides[{bit}]$_SDFFE_PN0P_", FLOP,
                      {"CLK": routed.pin(rdata[bit], "CLK"), "D": f"{REGS}slides_{bit}_next",
                       "QN": f"{REGS}slides_{bit}_n"}))
        splices.append((rdata[bit], "D", f"{REGS}slide_rdata_{bit}"))
    groups["Slide counter and its read"] = module_cells(map_module("slide_counter", {}, work), ports, REGS)
    groups["Slide counter and its read"] += flops

    groups["Buffers of shared nets"] = isolate(groups, routed)

    # Patch file
    total = sum(len(cells) for cells in groups.values())
    moved = len(driver_splices) + len(splices)
    out = ["# " + "-" * 77,
           "# slide_gates.tcl",
           "# Gate-level patch of the slide revision",
           "# " + "-" * 77,
           "",
           "# Generated by eco/slide_gates.py from eco/slide_terms.v and the netlist of",
           "# the slice of record (variant eco). Do not edit; run the generator again.",
           "# Sourced after flow/scripts/eco_patch.tcl on that slice's database.",
           "#",
           f"# {total} cells and {moved} pins moved.",
           "# " + ", ".join(f"{title.lower()}: {len(cells)}" for title, cells in groups.items()) + ".",
           "# New flip-flops are DFFHQNx1 on the clock leaf of a neighbouring register.",
           "# The physical script swaps them to SDFHx1 and stitches their scan pins.",
           "#",
           "# Window-update nets read, as eco/slide_nets.py proved them:"]
    out.extend(f"#   {term:<18} {net}" for term, net in read)
    for title, cells in groups.items():
        out.append("")
        out.append(f"# {title}")
        out.extend(add_line(*cell) for cell in cells)
    out.append("")
    out.append("# Old drivers onto nets of their own, then the D pins onto the new terms")
    for inst, pin, net in driver_splices + splices:
        out.append(f"eco_connect {{{odb_name(inst)}}} {pin} {{{odb_name(net)}}}")
    out.append("")
    out.append("eco_report")
    open(args.out, "w").write("\n".join(out) + "\n")
    print(f"slide_gates: {args.out}: {total} cells, {moved} pins moved")


if __name__ == "__main__":
    with tempfile.TemporaryDirectory() as work:
        main(work)
