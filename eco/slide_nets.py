#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# slide_nets.py
# Routed nets equal to window-update terms
# -----------------------------------------------------------------------------

# Every synthesis renames the nets that the slide patch reads, so they are
# found again on each routed netlist. Both sides are cut at the registers,
# the macro outputs and the ports. The RTL is synthesized to generic gates
# with the flow's own passes, so its registers carry the names that the flow
# gives its flip-flops; the routed netlist is evaluated from the Liberty
# functions of its cells, with QN as the inverse of the register. Random
# values on the cut points leave a few candidate nets for each term, and z3
# then proves each candidate equal to the term for every value of the cut
# points. A net is taken only with that proof.

import argparse
import collections
import glob
import gzip
import json
import os
import random
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
NLDM = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
MACROS = ["fakeregfile_32x46", "fakeregfile_64x64", "fakeram7_256x32"]

INSTANCE = "u_window_update"
TERMS = {"below_arrival": 16, "base_wrapped": 1, "any_low": 1, "is_flush": 1, "frag_first": 1,
         "arming": 1, "fire": 1, "rst_n": 1}

PATTERNS = 4096
PROOF_LIMIT = 64


def fail(message):
    sys.exit(f"slide_nets: {message}")


# -----------------------------------------------------------------------------
# Boolean functions
# -----------------------------------------------------------------------------

# Liberty syntax: ! binds first, then * (or &, or juxtaposition), ^, + (or |)
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&^+|()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        token = take()
        if token == "!":
            node = ("not", atom())
        elif token == "(":
            node = either()
            if take() != ")":
                fail(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        terms = [atom()]
        while peek() is not None and peek() not in ("^", "+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(atom())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def differ():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def either():
        terms = [differ()]
        while peek() in ("+", "|"):
            take()
            terms.append(differ())
        return terms[0] if len(terms) == 1 else ("or", terms)

    node = either()
    if position != len(tokens):
        fail(f"cannot read function {text}")
    return node


def to_python(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return "mask" if node[1] else "0"
    if kind == "not":
        return f"(mask ^ {to_python(node[1])})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(to_python(term) for term in node[1]) + ")"


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    if node[0] == "not":
        return variables(node[1])
    return set().union(*(variables(term) for term in node[1]))


def to_smt(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {to_smt(node[1], names)})"
    return f"({kind} " + " ".join(to_smt(term, names) for term in node[1]) + ")"


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

class Library:
    """Output functions of the standard cells, sequential cells and macro
    pin directions"""

    def __init__(self):
        self.functions = {}
        self.sequential = set()
        self.outputs = collections.defaultdict(set)
        files = [path for path in glob.glob(os.path.join(NLDM, "asap7sc7p5t_*_SS_nldm_*.lib*"))
                 if re.search(r"_(LVT|SLVT|RVT)_SS_", path)]
        files += [os.path.join(NLDM, f"{macro}.lib") for macro in MACROS]
        for path in files:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as stream:
                self.read(stream.read())
        if not self.functions:
            fail(f"no Liberty cells under {NLDM}")

    def read(self, text):
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            cell = chunk[:chunk.index(")")].strip().strip('"')
            if re.search(r"\n\s*(ff|latch|ff_bank|statetable)\s*\(|clock_gating_integrated_cell", chunk):
                self.sequential.add(cell)
            for match in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*(?:pin|bus)\s*\(|\Z)",
                                     chunk, re.S):
                kind, pin, body = match.groups()
                if not re.search(r"direction\s*:\s*\"?output", body):
                    continue
                self.outputs[cell].add(pin)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", body)
                if kind == "pin" and function and cell not in self.sequential:
                    self.functions.setdefault(cell, {})[pin] = parse_function(function.group(1))


# -----------------------------------------------------------------------------
# Routed netlist
# -----------------------------------------------------------------------------

def flat_name(name):
    """Instance path with '.' between levels, as the RTL's flattened names"""
    return name.replace("/", ".")


def register_name(instance):
    """Register bit that a flip-flop holds, from the name the flow gave it"""
    return flat_name(re.sub(r"\$_\w+_$", "", instance))


class Routed:
    def __init__(self, path, library):
        text = open(path).read()
        module = re.search(r"module\s+(\S+)\s*\((.*?)\);(.*?)endmodule", text, re.S)
        if not module:
            fail(f"no module in {path}")
        body = module.group(3)
        self.cells = []
        self.sources = {}
        self.drivers = {}

        for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
            high, low, name = match.groups()
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            for bit in bits:
                self.drive(bit, ("port", bit))

        for match in re.finditer(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", body, re.M):
            target, source = (self.clean(name) for name in match.groups())
            self.cells.append(("assign", {"A": source}, {"Y": target}))
            self.drivers[target] = len(self.cells) - 1

        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
            master, name, connections = match.groups()
            if master in ("wire", "input", "output", "inout", "assign"):
                continue
            name = self.clean(name)
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", connections):
                value = pin.group(2).strip()
                if not value:
                    continue
                if value.startswith("{"):
                    parts = [self.clean(part) for part in value.strip("{}").split(",")]
                    for index, part in enumerate(reversed(parts)):
                        pins[f"{pin.group(1)}[{index}]"] = part
                else:
                    pins[pin.group(1)] = self.clean(value)
            self.instance(master, name, pins, library)

    @staticmethod
    def clean(name):
        return name.strip().lstrip("\\").strip()

    def drive(self, net, source):
        if net in self.sources or net in self.drivers:
            fail(f"net {net} has two drivers")
        self.sources[net] = source

    def instance(self, master, name, pins, library):
        outputs = library.outputs.get(master)
        if outputs is None:
            if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                return
            fail(f"no Liberty view of {master} ({name})")
        if master in library.sequential or master in MACROS:
            for pin, net in pins.items():
                if pin.split("[")[0] not in outputs:
                    continue
                if master in MACROS:
                    self.drive(net, ("macro", f"{flat_name(name)}.{pin}"))
                elif pin == "QN":
                    self.drive(net, ("register_n", register_name(name)))
                elif pin == "Q":
                    self.drive(net, ("register", register_name(name)))
                else:
                    self.drive(net, ("free", f"{name}.{pin}"))
            return
        inputs = {pin: net for pin, net in pins.items() if pin not in outputs}
        driven = {pin: net for pin, net in pins.items() if pin in outputs}
        self.cells.append((master, inputs, driven))
        for net in driven.values():
            if net in self.sources or net in self.drivers:
                fail(f"net {net} has two drivers")
            self.drivers[net] = len(self.cells) - 1

    def order(self):
        """Cells with each after the drivers of its inputs"""
        done = set()
        order = []
        for start in range(len(self.cells)):
            stack = [(start, False)]
            while stack:
                index, expanded = stack.pop()
                if index in done:
                    continue
                if expanded:
                    done.add(index)
                    order.append(index)
                    continue
                stack.append((index, True))
                for net in self.cells[index][1].values():
                    driver = self.drivers.get(net)
                    if driver is not None and driver not in done:
                        stack.append((driver, False))
        return order

    def cone(self, net):
        """Cells that the net depends on, drivers first"""
        seen = set()
        order = []
        stack = [(net, False)]
        while stack:
            name, expanded = stack.pop()
            driver = self.drivers.get(name)
            if driver is None:
                continue
            if expanded:
                if driver not in seen:
                    seen.add(driver)
                    order.append(driver)
                continue
            if driver in seen:
                continue
            stack.append((name, True))
            for source in self.cells[driver][1].values():
                if self.drivers.get(source) not in seen:
                    stack.append((source, False))
        return order


# -----------------------------------------------------------------------------
# RTL at the register cut
# -----------------------------------------------------------------------------

def slice_sources():
    files = json.load(open(os.path.join(ROOT, "design.json")))["files"]
    return [os.path.join(ROOT, path) for path in files if not path.startswith("rtl/macros/")]


def synthesize(work):
    """The slice RTL as generic gates, hierarchy and register names as in
    the flow's synthesis, with the terms kept"""
    out = os.path.join(work, "rtl.json")
    keep = " ".join(f"window_update*/w:{name}" for name in TERMS)
    macros = " ".join(f"--blackboxed-module {macro}" for macro in MACROS)
    script = "".join(f"read_liberty -lib {os.path.join(NLDM, macro + '.lib')}; " for macro in MACROS)
    script += (f"read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top rob_slice "
               f"{macros} {' '.join(slice_sources())}; "
               f"setattr -unset init; hierarchy -check -top rob_slice; "
               f"setattr -set keep 1 {keep}; "
               f"synth -top rob_slice -run :fine; keep_hierarchy; "
               f"synth -top rob_slice -flatten -run coarse:fine -noabc; "
               f"synth -top rob_slice -run fine: -noabc; "
               f"setattr -mod -unset keep_hierarchy *; flatten; opt_clean; write_json {out}")
    log = os.path.join(work, "yosys.log")
    if subprocess.run(["yosys", "-q", "-l", log, "-p", script], stdout=subprocess.DEVNULL).returncode:
        fail(f"RTL synthesis failed, see {log}")
    return json.load(open(out))


# Generic gates: inputs, then the output as Python on bit masks and as SMT
GATES = {
    "$_BUF_":    (("A",),          "{A}",                                   "{A}"),
    "$_NOT_":    (("A",),          "(mask ^ {A})",                          "(not {A})"),
    "$_AND_":    (("A", "B"),      "({A} & {B})",                           "(and {A} {B})"),
    "$_OR_":     (("A", "B"),      "({A} | {B})",                           "(or {A} {B})"),
    "$_XOR_":    (("A", "B"),      "({A} ^ {B})",                           "(xor {A} {B})"),
    "$_NAND_":   (("A", "B"),      "(mask ^ ({A} & {B}))",                  "(not (and {A} {B}))"),
    "$_NOR_":    (("A", "B"),      "(mask ^ ({A} | {B}))",                  "(not (or {A} {B}))"),
    "$_XNOR_":   (("A", "B"),      "(mask ^ {A} ^ {B})",                    "(not (xor {A} {B}))"),
    "$_ANDNOT_": (("A", "B"),      "({A} & (mask ^ {B}))",                  "(and {A} (not {B}))"),
    "$_ORNOT_":  (("A", "B"),      "({A} | (mask ^ {B}))",                  "(or {A} (not {B}))"),
    "$_MUX_":    (("A", "B", "S"), "(({S} & {B}) | ((mask ^ {S}) & {A}))",  "(ite {S} {B} {A})"),
}


def gate_python(kind, *inputs):
    pins, python, smt = GATES[kind]
    return python.format(**dict(zip(pins, inputs)))


def gate_smt(kind, *inputs):
    pins, python, smt = GATES[kind]
    return smt.format(**dict(zip(pins, inputs)))


class Reference:
    """The RTL's gates behind the terms, with register outputs, macro
    outputs and ports as sources named as in the routed netlist"""

    def __init__(self, design):
        module = design["modules"]["rob_slice"]
        boxes = {name for name, body in design["modules"].items()
                 if body.get("attributes", {}).get("blackbox")}
        self.gates = {}
        self.sources = {}
        self.terms = {}

        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.sources[bit] = ("port", name if len(port["bits"]) == 1 else f"{name}[{index}]")

        # Every public name of a register output, since the flow names the
        # flip-flop after one of them
        aliases = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            if name.startswith("$") or net.get("hide_name"):
                continue
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    position = offset + (len(net["bits"]) - 1 - index if net.get("upto") else index)
                    aliases[bit].append(name if len(net["bits"]) == 1 else f"{name}[{position}]")

        for name, cell in module["cells"].items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind in GATES:
                self.gates[connections["Y"][0]] = (kind, [connections[pin][0] for pin in GATES[kind][0]])
            elif kind.startswith(("$_DFF", "$_SDFF", "$_DLATCH", "$_ALDFF", "$_DFFSR")):
                bit = connections["Q"][0]
                self.sources[bit] = ("register", tuple(aliases.get(bit, [])))
            elif kind in boxes:
                ports = design["modules"][kind]["ports"]
                for pin, bits in connections.items():
                    if ports[pin]["direction"] != "output":
                        continue
                    for index, bit in enumerate(bits):
                        self.sources[bit] = ("macro", f"{name}.{pin}[{index}]")
            elif kind != "$scopeinfo":
                fail(f"RTL cell {name} of type {kind} has no model here")

        for term, width in TERMS.items():
            net = module["netnames"].get(f"{INSTANCE}.{term}")
            if net is None or len(net["bits"]) != width:
                fail(f"the RTL has no {width}-bit {INSTANCE}.{term}")
            for index, bit in enumerate(net["bits"]):
                self.terms[term if width == 1 else f"{term}[{index}]"] = bit

    def cone(self, bit):
        seen = set()
        order = []
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if current in seen or not isinstance(current, int) or current not in self.gates:
                continue
            if expanded:
                seen.add(current)
                order.append(current)
                continue
            stack.append((current, True))
            stack.extend((source, False) for source in self.gates[current][1])
        return order


# -----------------------------------------------------------------------------
# Cut points
# -----------------------------------------------------------------------------

class Cut:
    """One variable for each cut point, shared where both sides name it"""

    def __init__(self, reference, routed):
        registers = {}
        for bit, (kind, names) in reference.sources.items():
            if kind == "register":
                for name in names:
                    registers[name] = bit
        self.rtl = {}
        for bit, (kind, name) in reference.sources.items():
            self.rtl[bit] = f"r{bit}" if kind == "register" else f"{kind}:{name}"
        self.routed = {}
        self.unpaired = []
        for net, (kind, name) in routed.sources.items():
            if kind in ("register", "register_n"):
                bit = registers.get(name)
                if bit is None:
                    self.unpaired.append(name)
                    variable = f"routed:{name}"
                else:
                    variable = f"r{bit}"
                self.routed[net] = (variable, kind == "register_n")
            else:
                self.routed[net] = (f"{kind}:{name}", False)


# -----------------------------------------------------------------------------
# Random simulation
# -----------------------------------------------------------------------------

def simulate(reference, routed, library, cut, patterns, seed):
    mask = (1 << patterns) - 1
    generator = random.Random(seed)
    values = collections.defaultdict(lambda: generator.getrandbits(patterns))

    rtl = {"0": 0, "1": mask, "x": 0, "z": 0}
    for bit, variable in cut.rtl.items():
        rtl[bit] = values[variable]
    for term, bit in reference.terms.items():
        for gate in reference.cone(bit):
            kind, inputs = reference.gates[gate]
            code = gate_python(kind, *(f"v[{repr(source)}]" for source in inputs))
            rtl[gate] = eval(code, {"mask": mask, "v": rtl})
    terms = {term: rtl[bit] for term, bit in reference.terms.items()}

    compiled = {}
    net_value = {}
    for net, (variable, inverted) in cut.routed.items():
        net_value[net] = values[variable] ^ (mask if inverted else 0)
    for index in routed.order():
        master, inputs, outputs = routed.cells[index]
        arguments = {pin: net_value.get(net, 0) if net not in ("1'b0", "1'b1") else (mask if net == "1'b1" else 0)
                     for pin, net in inputs.items()}
        for pin, net in outputs.items():
            if master == "assign":
                net_value[net] = arguments["A"]
                continue
            key = (master, pin)
            if key not in compiled:
                node = library.functions.get(master, {}).get(pin)
                if node is None:
                    fail(f"no function for {master} pin {pin}")
                names = sorted(variables(node))
                compiled[key] = (names, eval(f"lambda mask, {''.join(name + ', ' for name in names)}: "
                                             f"{to_python(node)}"))
            names, function = compiled[key]
            net_value[net] = function(mask, *(arguments.get(name, 0) for name in names))
    return terms, net_value


# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------

def smt_name(text):
    return "|" + text.replace("|", "_").replace("\\", "_") + "|"


def prove(pairs, reference, routed, library, cut, work):
    """Pairs of (term, net) that z3 proves equal for every cut value. A term
    that starts with ~ stands for the term's inverse."""
    proven = []
    lines = ["(set-logic QF_UF)"]
    declared = set()

    def declare(variable):
        if variable not in declared:
            declared.add(variable)
            lines.append(f"(declare-const {smt_name(variable)} Bool)")
        return smt_name(variable)

    defined_rtl = set()

    def rtl_bit(bit):
        if bit in ("0", "1", "x", "z"):
            return "true" if bit == "1" else "false"
        if bit in cut.rtl:
            return declare(cut.rtl[bit])
        return smt_name(f"rtl:{bit}")

    def define_rtl(bit):
        for gate in reference.cone(bit):
            if gate in defined_rtl:
                continue
            defined_rtl.add(gate)
            kind, inputs = reference.gates[gate]
            lines.append(f"(define-fun {rtl_bit(gate)} () Bool {gate_smt(kind, *(rtl_bit(s) for s in inputs))})")
        return rtl_bit(bit)

    defined_net = set()

    def net_ref(net):
        if net in ("1'b0", "1'b1"):
            return "true" if net == "1'b1" else "false"
        if net in cut.routed:
            variable, inverted = cut.routed[net]
            name = declare(variable)
            return f"(not {name})" if inverted else name
        if net in routed.drivers:
            return smt_name(f"net:{net}")
        return declare(f"undriven:{net}")

    def define_net(net):
        for index in routed.cone(net):
            if index in defined_net:
                continue
            defined_net.add(index)
            master, inputs, outputs = routed.cells[index]
            for pin, out in outputs.items():
                if master == "assign":
                    body = net_ref(inputs["A"])
                else:
                    node = library.functions[master][pin]
                    names = {name: net_ref(inputs[name]) if name in inputs else "false"
                             for name in variables(node)}
                    body = to_smt(node, names)
                lines.append(f"(define-fun {smt_name('net:' + out)} () Bool {body})")
        return net_ref(net)

    queries = []
    for term, net in pairs:
        left = define_rtl(reference.terms[term.lstrip("~")])
        if term.startswith("~"):
            left = f"(not {left})"
        right = define_net(net)
        queries.append(len(lines))
        lines.append(f"(push 1)\n(assert (not (= {left} {right})))\n(check-sat)\n(pop 1)")
    path = os.path.join(work, "proof.smt2")
    open(path, "w").write("\n".join(lines) + "\n")
    result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
        fail(f"z3 gave no verdict for every pair: {result.stdout.strip()} {result.stderr.strip()}")
    for pair, answer in zip(pairs, answers):
        if answer == "unsat":
            proven.append(pair)
    return proven


# -----------------------------------------------------------------------------
# Search
# -----------------------------------------------------------------------------

def preference(routed, net):
    """Nets of the window update first, then nets not driven by a buffer"""
    driver = routed.drivers.get(net)
    buffered = driver is not None and routed.cells[driver][0].startswith(("BUF", "assign"))
    return (not net.startswith(INSTANCE + "/"), buffered, net)


def find(netlist, patterns=PATTERNS, seed=1, verbose=False):
    """Nets of the routed netlist equal to each term, preferred first, and
    under ~term the nets equal to its inverse"""
    with tempfile.TemporaryDirectory() as work:
        library = Library()
        routed = Routed(netlist, library)
        reference = Reference(synthesize(work))
        cut = Cut(reference, routed)
        terms, values = simulate(reference, routed, library, cut, patterns, seed)

        by_value = collections.defaultdict(list)
        for net, value in values.items():
            by_value[value].append(net)
        mask = (1 << patterns) - 1
        pairs = []
        for term, value in terms.items():
            for name, wanted in ((term, value), ("~" + term, value ^ mask)):
                candidates = sorted(by_value.get(wanted, []), key=lambda net: preference(routed, net))
                pairs.extend((name, net) for net in candidates[:PROOF_LIMIT])
        proven = prove(pairs, reference, routed, library, cut, work)

    found = {name: [] for term in terms for name in (term, "~" + term)}
    for term, net in proven:
        found[term].append(net)
    if verbose:
        print(f"slide_nets: {len(cut.unpaired)} flip-flops of the routed netlist have no RTL register")
        refuted = len(pairs) - len(proven)
        print(f"slide_nets: {len(pairs)} candidates from {patterns} random patterns, {refuted} refuted by z3")
    return found


def main():
    parser = argparse.ArgumentParser(description="Find the routed nets of the slide patch's terms")
    parser.add_argument("--netlist", default="build/flow/rob_slice/results/asap7/rob_slice/eco/6_final.v")
    parser.add_argument("--patterns", type=int, default=PATTERNS)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    found = find(args.netlist, args.patterns, args.seed, verbose=True)
    for term, nets in found.items():
        if nets or not term.startswith("~"):
            print(f"{term:<20} {' '.join(nets) if nets else '-'}")
    missing = [term for term in ("base_wrapped", "any_low", "is_flush") if not found[term]]
    if missing:
        fail(f"no net equals {', '.join(missing)}")


if __name__ == "__main__":
    main()
