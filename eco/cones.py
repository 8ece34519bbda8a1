#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import subprocess
import re
from collections import defaultdict

# Yosys appends the cell kind to a register's name ($_DFFE_PP_, $_SDFF_PN0_, ...), and a kept module
# joins the names with '/' where the flattened netlist uses '.'.
KIND = re.compile(r"\$_[A-Z0-9_]+_$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)|^\$_(.*DFF|DLATCH|SR)")
TIE = {"TIEHIx1_ASAP7_75t_R": "1", "TIELOx1_ASAP7_75t_R": "0"}
GENERIC = {
    "$_NOT_": "A", "$_BUF_": "A", "$_AND_": "AB", "$_OR_": "AB", "$_XOR_": "AB", "$_XNOR_": "AB",
    "$_NAND_": "AB", "$_NOR_": "AB", "$_ANDNOT_": "AB", "$_ORNOT_": "AB", "$_MUX_": "ABS",
    "$_NMUX_": "ABS",
}

# Gates whose inputs may be swapped, which Yosys does by the order in which it merges equal cells
SYMMETRIC = {"$_AND_", "$_OR_", "$_XOR_", "$_XNOR_", "$_NAND_", "$_NOR_"}


def with_prefix(prefix, name):
    """A cell or net that a patch adds is named in its module, with the patch's prefix"""
    module, _, leaf = name.rpartition("/")
    return f"{module}/{prefix}{leaf}" if module else prefix + leaf


def register_key(name):
    return KIND.sub("", name).replace("/", ".")


def family(master):
    """Cell function without drive strength and threshold flavour"""
    return re.sub(r"x[0-9p]+f?_ASAP7_75t_\w+$", "", master)


def read_lefs(paths):
    """Pin directions and class of every macro"""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"pins": {}, "class": ""}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and not macro["class"]:
                    macro["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def generic_pins(master):
    """Pin directions of a Yosys gate or flop"""
    if master in GENERIC:
        pins = {pin: "INPUT" for pin in GENERIC[master]}
        pins["Y"] = "OUTPUT"
        return {"pins": pins, "class": "GENERIC"}
    if SEQUENTIAL.match(master):
        pins = {pin: "INPUT" for pin in "CDERS"}
        pins["Q"] = "OUTPUT"
        return {"pins": pins, "class": "GENERIC"}
    return None


# VERILOG
TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_$][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\S",
                   re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.cells = []                 # (master, name, {pin: [bits]})
        self.assigns = []               # ([lhs bits], [rhs bits])

    def expand(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


def parse_verilog(path):
    """The modules of a netlist as Yosys writes it"""
    with open(path) as source:
        stream = [t[1:] if t.startswith("\\") else t for t in TOKEN.findall(source.read())
                  if not t.startswith(("/*", "//"))]
    modules = {}
    position = 0

    def peek():
        return stream[position] if position < len(stream) else None

    def take(expected=None):
        nonlocal position
        token = stream[position]
        if expected is not None and token != expected:
            raise SystemExit(f"{path}: expected '{expected}', read '{token}' at token {position}")
        position += 1
        return token

    def bits(module):
        token = take()
        if token == "{":
            result = []
            while True:
                result += bits(module)
                if take() == "}":
                    return result
        if "'" in token:
            width, value = token.split("'")
            if value[0] != "b":
                raise SystemExit(f"{path}: constant {token} is not binary")
            digits = value[1:].replace("_", "").lower().rjust(int(width), "0")
            return [f"const:{digit}" for digit in digits]
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{i}]" for i in range(high, low + step, step)]
            take("]")
            return [f"{token}[{high}]"]
        return module.expand(token)

    module = None
    while position < len(stream):
        token = take()
        if token == "module":
            module = Module(take())
            if peek() == "(":
                take("(")
                while (token := take()) != ")":
                    if token != ",":
                        module.ports.append(token)
            take(";")
        elif token == "endmodule":
            modules[module.name] = module
        elif token in ("input", "output", "inout", "wire"):
            width = None
            if peek() == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            while True:
                name = take()
                if width is not None:
                    module.widths[name] = width
                if token != "wire":
                    module.directions[name] = token
                if take() == ";":
                    break
        elif token == "assign":
            lhs = bits(module)
            take("=")
            rhs = bits(module)
            take(";")
            module.assigns.append((lhs, rhs))
        else:
            master = token
            if peek() == "#":
                raise SystemExit(f"{path}: parameters on {master} are not read")
            name = take()
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = bits(module) if peek() != ")" else []
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            module.cells.append((master, name, pins))
    return modules


class Netlist:
    """A flattened netlist: cells with the net on each pin, drivers and loads"""

    def __init__(self, path, top, macros):
        self.macros = macros
        self.rename = {}
        modules = parse_verilog(path)
        if top not in modules:
            raise SystemExit(f"{path}: no module {top}")
        self.parent = {}
        self.cells = {}
        module = modules[top]
        ports = {bit: module.directions[port] for port in module.ports for bit in module.expand(port)}
        self._flatten(modules, module, "", {})
        self.cells = {name: (master, {pin: self.find(net) for pin, net in pins.items()})
                      for name, (master, pins) in self.cells.items()}
        self.ports = {bit: (self.find(bit), direction) for bit, direction in ports.items()}
        self.driver = {}
        self.loads = defaultdict(list)
        for bit, (net, direction) in self.ports.items():
            if direction == "input":
                self.driver[net] = ("port", bit)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net].append((name, pin))

    def direction(self, master, pin):
        return self.macro(master)["pins"].get(pin)

    def macro(self, master):
        macro = self.macros.get(master) or generic_pins(master)
        if macro is None:
            raise SystemExit(f"no LEF for {master}")
        return macro

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # A constant or a name of the top level names the joined net
            if b.startswith("const:") or ("/" not in b and "/" in a):
                a, b = b, a
            self.parent[b] = a

    def _flatten(self, modules, module, prefix, bound):
        def net(bit):
            return bit if bit.startswith("const:") else bound.get(bit, prefix + bit)

        for lhs, rhs in module.assigns:
            for a, b in zip(lhs, rhs):
                self.join(net(a), net(b))
        for master, name, pins in module.cells:
            if master in modules:
                child = modules[master]
                inner = {}
                for port, connected in pins.items():
                    for port_bit, bit in zip(child.expand(port), connected):
                        inner[port_bit] = net(bit)
                self._flatten(modules, child, f"{prefix}{name}/", inner)
                continue
            declared = self.macro(master)["pins"]
            pin_bits = {}
            for pin, connected in pins.items():
                if len(connected) == 1 and pin in declared:
                    pin_bits[pin] = net(connected[0])
                else:
                    for index, bit in enumerate(reversed(connected)):
                        pin_bits[f"{pin}[{index}]"] = net(bit)
            self.cells[prefix + name] = (master, pin_bits)

    def opaque(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or self.macro(master)["class"] == "BLOCK"

    def key(self, name):
        key = register_key(name)
        return self.rename.get(key, key)

    def points(self):
        """Where logic ends: the inputs of registers, clock gates and blocks, and the output ports"""
        found = {}
        for name, (master, pins) in self.cells.items():
            if self.opaque(name):
                inputs = {pin: net for pin, net in pins.items() if self.direction(master, pin) == "INPUT"}
                found[("cell", self.key(name))] = (name, inputs)
        for bit, (net, direction) in self.ports.items():
            if direction == "output":
                found[("port", bit)] = (bit, {"": net})
        return found


class Signatures:
    """Structural signatures of nets over registers, blocks, ports and constants: equal numbers mean
    equal logic. Buffers are transparent."""

    def __init__(self, netlist, table):
        self.netlist = netlist
        self.table = table
        self.memo = {}

    def leaf(self, net):
        netlist = self.netlist
        if net.startswith("const:"):
            return ("const", net[6:])
        driver = netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return ("port", driver[1])
        _, name, pin = driver
        master = netlist.cells[name][0]
        if master in TIE:
            return ("const", TIE[master])
        if netlist.opaque(name):
            # A flop is known by its register, a clock gate or a block also by its pin
            return ("q", netlist.key(name), "" if re.search("DFF|SDF", master) else pin)
        return None

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = self.table.setdefault(leaf, len(self.table))
                stack.pop()
                continue
            _, name, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            inputs = sorted((p, n) for p, n in pins.items() if self.netlist.direction(master, p) == "INPUT")
            waiting = [n for _, n in inputs if n not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            if family(master) in ("BUF", "$_BUF_"):
                self.memo[current] = self.memo[inputs[0][1]]
            elif master in SYMMETRIC:
                entry = (master, pin, tuple(sorted(self.memo[n] for _, n in inputs)))
                self.memo[current] = self.table.setdefault(entry, len(self.table))
            else:
                entry = (family(master), pin, tuple((p, self.memo[n]) for p, n in inputs))
                self.memo[current] = self.table.setdefault(entry, len(self.table))
        return self.memo[net]


# The points whose logic changed are found on generic gates of the base and the revision (eco/logic.tcl),
# where RTL that the revision leaves alone keeps its structure. The mapped netlists cannot serve, since
# ABC maps the whole level again: a second synthesis of the unchanged base differed at 787 of 3,773
# register inputs of the top.
def changed_points(base, revision):
    """Points of the revision whose logic differs from the base, and registers added and removed"""
    table = {}
    base_signatures = Signatures(base, table)
    revision_signatures = Signatures(revision, table)
    base_points = base.points()
    revision_points = revision.points()

    def signature(netlist, signatures, point):
        name, inputs = point
        master = netlist.cells[name][0] if name in netlist.cells else ""
        kind = KIND.search(name)
        return (kind.group(0) if kind else master,
                tuple(sorted((pin, signatures.of(net)) for pin, net in inputs.items())))

    changed = []
    for point in sorted(set(base_points) & set(revision_points)):
        if signature(base, base_signatures, base_points[point]) != \
                signature(revision, revision_signatures, revision_points[point]):
            changed.append(point)
    added = sorted(set(revision_points) - set(base_points))
    removed = sorted(set(base_points) - set(revision_points))
    return changed, added, removed


def cone(netlist, nets, stop=lambda net: False):
    """Logic cells behind the nets, down to registers, clock gates, blocks, ports and nets to stop at"""
    cells = []
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        driver = netlist.driver.get(net)
        if driver is None or driver[0] != "cell" or driver[1] in seen or netlist.opaque(driver[1]) or stop(net):
            continue
        name = driver[1]
        seen.add(name)
        cells.append(name)
        master, pins = netlist.cells[name]
        stack += [net for pin, net in pins.items() if netlist.direction(master, pin) == "INPUT"]
    return cells


# FUNCTIONS
def read_functions(paths):
    """Output functions of the Liberty cells, as Python expressions over the input pins"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                if match := re.match(r"\s*cell\s*\(\s*\"?([\w$]+)", line):
                    cell, pin = match.group(1), None
                elif match := re.match(r"\s*pin\s*\(\s*\"?(\w+)", line):
                    pin = match.group(1)
                elif cell and pin and (match := re.match(r'\s*function\s*:\s*"([^"]*)"', line)):
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
    return functions


class Simulation:
    """Random patterns on every leaf, the same for equal leaves of both netlists"""

    def __init__(self, functions, width=4096, seed=1):
        self.functions = functions
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.leaves = {}

    def leaf_value(self, leaf):
        if leaf[0] == "const":
            return self.mask if leaf[1] == "1" else 0
        if leaf not in self.leaves:
            self.leaves[leaf] = self.random.getrandbits(self.mask.bit_length())
        return self.leaves[leaf]

    def run(self, netlist, leaf_of):
        values = {}
        for net in list(netlist.driver) + list(netlist.loads):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                leaf = leaf_of(current)
                if leaf is not None:
                    values[current] = self.leaf_value(leaf)
                    stack.pop()
                    continue
                _, name, pin = netlist.driver[current]
                master, pins = netlist.cells[name]
                inputs = {p: n for p, n in pins.items() if netlist.direction(master, p) == "INPUT"}
                waiting = [n for n in inputs.values() if n not in values]
                if waiting:
                    stack.extend(waiting)
                    continue
                stack.pop()
                function = self.functions.get(master, {}).get(pin)
                if function is None:
                    raise SystemExit(f"no Liberty function for {master} {pin}")
                values[current] = eval(function, {}, {p: values[n] for p, n in inputs.items()}) & self.mask
        return values


def sanitize(name):
    return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", name)


def prove(pairs, netlists, yosys, abc, liberty, folder):
    """Which pairs (revision net, netlist index, net, inverted) are equal, by SAT sweeping in ABC. Both
    sides are cut at their leaves, which become inputs of one miter with an output for each pair. A pair
    whose output the sweep does not reduce to 0 counts as different."""
    lines = []
    inputs = set()
    wires = set()
    written = set()

    def net_name(index, net):
        leaf = netlists[index][1](net)
        if leaf is None:
            return sanitize(f"{index}_{net}")
        if leaf[0] == "const":
            return f"1'b{leaf[1]}"
        name = sanitize("leaf_" + "_".join(leaf))
        inputs.add(name)
        return name

    def write_cone(index, net):
        netlist, leaf_of = netlists[index]
        for name in cone(netlist, [net], lambda n: leaf_of(n) is not None):
            if (index, name) in written:
                continue
            written.add((index, name))
            master, pins = netlist.cells[name]
            connections = []
            for pin, pin_net in sorted(pins.items()):
                wire = net_name(index, pin_net)
                if not wire.startswith("1'b") and wire not in inputs:
                    wires.add(wire)
                connections.append(f".{pin}({wire})")
            lines.append(f"  {master} {sanitize(f'{index}_{name}')} ({', '.join(connections)});")

    for number, (revision_net, index, base_net, inverted) in enumerate(pairs):
        write_cone(0, revision_net)
        write_cone(index, base_net)
        left = net_name(0, revision_net)
        right = net_name(index, base_net)
        lines.append(f"  assign check_{number} = {left} ^ {'~' if inverted else ''}{right};")

    outputs = [f"check_{number}" for number in range(len(pairs))]
    with open(f"{folder}/prove.v", "w") as miter:
        miter.write(f"module miter({', '.join(sorted(inputs) + outputs)});\n")
        miter.writelines(f"  input {name};\n" for name in sorted(inputs))
        miter.writelines(f"  output {name};\n" for name in outputs)
        miter.writelines(f"  wire {name};\n" for name in sorted(wires - inputs))
        miter.write("\n".join(lines) + "\nendmodule\n")
    with open(f"{folder}/prove.ys", "w") as script:
        script.writelines(f"read_liberty -ignore_miss_func {path}\n" for path in liberty)
        script.write(f"read_verilog {folder}/prove.v\nhierarchy -top miter\nflatten\ntechmap\nopt_clean\n"
                     f"aigmap\nwrite_aiger -map {folder}/prove.map {folder}/prove.aig\n")
    steps = [
        [yosys, "-q", "-l", f"{folder}/prove.log", "-s", f"{folder}/prove.ys"],
        [abc, "-c", f"&r {folder}/prove.aig; &fraig -C 10000; &w {folder}/prove_swept.aig"],
    ]
    for step in steps:
        result = subprocess.run(step, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            raise SystemExit(f"{step[0]} failed on the proofs\n{result.stdout[-2000:]}")

    # The outputs of a binary AIGER file are literals, one a line, after the latches
    order = {}
    with open(f"{folder}/prove.map") as mapping:
        for line in mapping:
            words = line.split()
            if words[0] == "output":
                order[int(words[1])] = int(words[3].split("_")[1])
    with open(f"{folder}/prove_swept.aig", "rb") as swept:
        header = swept.readline().split()
        if header[0] != b"aig":
            raise SystemExit("ABC wrote no binary AIGER file")
        latches, count = int(header[3]), int(header[4])
        if count != len(pairs) or len(order) != len(pairs):
            raise SystemExit(f"the swept miter has {count} outputs for {len(pairs)} pairs")
        for _ in range(latches):
            swept.readline()
        literals = [int(swept.readline()) for _ in range(count)]
    proved = [False] * len(pairs)
    for position, literal in enumerate(literals):
        proved[order[position]] = literal == 0
    return proved


def main():
    parser = argparse.ArgumentParser(description="functional patch of a revision for its routed database")
    parser.add_argument("--base-logic", required=True, help="generic netlist of the base RTL")
    parser.add_argument("--revision-logic", required=True, help="generic netlist of the revision's RTL")
    parser.add_argument("--revision", required=True, help="the revision's mapped netlist")
    parser.add_argument("--reuse", nargs="+", required=True,
                        help="NETLIST or NETLIST=PREFIX: mapped netlists whose cells stand in the database, "
                             "under their names with the prefix")
    parser.add_argument("--instances", required=True, help="the database's instances and masters")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rename", nargs="*", default=[],
                        help="NEW=OLD: registers named NEW in the RTL that stand in the database as OLD, "
                             "which the patch renames")
    parser.add_argument("--prefix", required=True, help="prefix of new cells and nets")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    folder = os.path.dirname(os.path.abspath(args.output))

    macros = read_lefs(args.lef)
    stems = [pair.split("=", 1) for pair in args.rename]

    def read(path):
        netlist = Netlist(path, args.top, macros)
        for key in map(register_key, netlist.cells):
            for new, old in stems:
                if key == new or key.startswith(new + "["):
                    netlist.rename[key] = old + key[len(new):]
        return netlist

    base, revision, mapped = read(args.base_logic), read(args.revision_logic), read(args.revision)
    for new, _ in stems:
        if not any(key.startswith(new) for key in map(register_key, revision.cells)):
            raise SystemExit(f"no register {new} in the revision")

    # CHANGED POINTS
    changed, added, removed = changed_points(base, revision)
    points = mapped.points()
    missing = [point for point in changed + added if point not in points]
    if missing:
        raise SystemExit(f"{len(missing)} changed points are not in the mapped netlist, first {missing[0]}")
    for point in added:
        if point[0] != "cell" or not re.match("DFF", mapped.cells[points[point][0]][0]):
            raise SystemExit(f"added point {point} is not a flop")
    added_keys = {point[1] for point in added}

    def skip_buffers(net):
        while True:
            driver = mapped.driver.get(net)
            if driver is None or driver[0] != "cell" or family(mapped.cells[driver[1]][0]) != "BUF":
                return net
            net = mapped.cells[driver[1]][1]["A"]

    roots = []
    for point in changed + added:
        name, inputs = points[point]
        for pin, net in sorted(inputs.items()):
            if pin != "CLK":
                roots.append((point, pin, skip_buffers(net)))
    whole_cone = cone(mapped, [net for _, _, net in roots])

    # LOGIC IN THE DATABASE
    # Nets of the netlists behind the database whose driver still stands there with the same function
    instances = {}
    with open(args.instances) as listing:
        for line in listing:
            name, master = line.split()
            instances[name] = master
    functions = read_functions(args.liberty)
    simulation = Simulation(functions)
    mapped_signatures = Signatures(mapped, {})
    mapped_values = simulation.run(mapped, mapped_signatures.leaf)
    netlists = [(mapped, mapped_signatures.leaf)]
    by_structure = {}
    by_value = {}
    for entry in args.reuse:
        path, _, prefix = entry.partition("=")
        netlist = read(path)
        signatures = Signatures(netlist, mapped_signatures.table)
        netlists.append((netlist, signatures.leaf))
        index = len(netlists) - 1
        values = simulation.run(netlist, signatures.leaf)
        for net, driver in netlist.driver.items():
            if driver[0] != "cell" or netlist.opaque(driver[1]):
                continue
            master = netlist.cells[driver[1]][0]
            placed = instances.get(with_prefix(prefix, driver[1]))
            if master in TIE or placed is None or family(placed) != family(master):
                continue
            found = (index, net, with_prefix(prefix, driver[1]), driver[2])
            by_structure.setdefault(signatures.of(net), found)
            by_value.setdefault(values[net], []).append(found)

    # A changed point keeps its own net where that is still equal
    own = {}
    for index, (netlist, _) in enumerate(netlists[1:], 1):
        prefix = args.reuse[index - 1].partition("=")[2]
        old_points = netlist.points()
        for point, pin, net in roots:
            if point in changed and point in old_points and pin in old_points[point][1]:
                old_net = old_points[point][1][pin]
                driver = netlist.driver.get(old_net)
                if driver and driver[0] == "cell" and with_prefix(prefix, driver[1]) in instances:
                    own.setdefault((point, pin), (index, old_net, with_prefix(prefix, driver[1]), driver[2]))

    # Nets of the cone with a net of equal or inverted function in the database, proved by Yosys
    candidates = [(net, own[(point, pin)], False) for point, pin, net in roots if (point, pin) in own]
    for name in whole_cone:
        master, pins = mapped.cells[name]
        for pin, net in pins.items():
            if mapped.direction(master, pin) != "OUTPUT" or mapped_signatures.of(net) in by_structure:
                continue
            value = mapped_values[net]
            for inverted, key in ((False, value), (True, value ^ simulation.mask)):
                for found in by_value.get(key, [])[:2]:
                    candidates.append((net, found, inverted))
    proved = prove([(net, found[0], found[1], inverted) for net, found, inverted in candidates],
                   netlists, args.yosys, args.abc, args.liberty, folder) if candidates else []
    equal = {}
    for (net, found, inverted), verdict in zip(candidates, proved):
        if verdict and (net not in equal or equal[net][1] and not inverted):
            equal[net] = (found, inverted)
    kept = {(point, pin) for point, pin, net in roots
            if (point, pin) in own and equal.get(net, (None,))[0] == own[(point, pin)]}
    roots = [root for root in roots if root[:2] not in kept]

    def reference(net):
        """A net as the layout script finds it"""
        driver = mapped.driver.get(net)
        if driver is None:
            raise SystemExit(f"net {net} has no driver")
        if driver[0] == "port":
            return ["port", driver[1]]
        _, name, pin = driver
        if mapped.opaque(name):
            key = mapped.key(name)
            if key in added_keys:
                return ["new", local(f"{name}_{pin}")]
            kind = "block" if mapped.macro(mapped.cells[name][0])["class"] == "BLOCK" else "reg"
            return [kind, key if kind == "reg" else name, pin]
        found = by_structure.get(mapped_signatures.of(net))
        if found is not None:
            return ["reuse", found[2], found[3]]
        if net in equal and not equal[net][1]:
            return ["reuse", equal[net][0][2], equal[net][0][3]]
        return ["new", local(net)]

    def inverted(net):
        return net in equal and equal[net][1] and reference(net)[0] == "new"

    def tcl(words):
        return " ".join("{" + str(word) + "}" for word in words)

    def local(name):
        return with_prefix(args.prefix, name)

    cells = cone(mapped, [net for _, _, net in roots], lambda net: reference(net)[0] != "new" or inverted(net))
    inverters = sorted({net for name in cells for net in mapped.cells[name][1].values() if inverted(net)}
                       | {net for _, _, net in roots if inverted(net)})

    # PATCH
    with open(args.output, "w") as patch:
        for name in sorted(cells):
            master, pins = mapped.cells[name]
            connections = " ".join(f"{pin} {{{tcl(reference(net))}}}" for pin, net in sorted(pins.items()))
            patch.write(f"cell {tcl([local(name), master])} {{{connections}}}\n")
        for net in inverters:
            found = equal[net][0]
            patch.write(f"cell {tcl([local(net) + '_inverted', 'INVx1_ASAP7_75t_R'])} "
                        f"{{A {{{tcl(['reuse', found[2], found[3]])}}} Y {{{tcl(reference(net))}}}}}\n")
        for point in added:
            name, _ = points[point]
            master, pins = mapped.cells[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if mapped.direction(master, pin) == "OUTPUT":
                    connections.append(f"{pin} {{{tcl(reference(net))}}}")
                elif pin == "CLK":
                    connections.append(f"{pin} {{{tcl(['clock'] + reference(net))}}}")
                else:
                    connections.append(f"{pin} {{{tcl(reference(skip_buffers(net)))}}}")
            patch.write(f"flop {tcl([name, master])} {{{' '.join(connections)}}}\n")
        for point, pin, net in roots:
            if point in changed:
                if point[0] == "port":
                    target = ["port", point[1]]
                elif re.search("DFF|ICG", mapped.cells[points[point][0]][0]):
                    target = ["reg", point[1], pin]
                else:
                    target = ["block", points[point][0], pin]
                patch.write(f"root {{{tcl(target)}}} {{{tcl(reference(net))}}}\n")
        for point in removed:
            patch.write(f"remove {{{tcl(point)}}}\n")
        # A renamed register takes the revision's name, so that the equivalence check pairs it by name
        for name in sorted(mapped.cells):
            if mapped.opaque(name) and register_key(name) in mapped.rename:
                patch.write(f"rename {tcl([mapped.rename[register_key(name)], name])}\n")

    print(f"cones: {len(changed)} points changed, {len(added)} registers added, {len(removed)} removed, "
          f"{len(kept)} inputs of changed points equal to their own net in the database")
    print(f"cones: {len(whole_cone)} cells in their cones, {len(candidates)} candidates for equal nets, "
          f"{sum(proved)} proved, {len(cells) + len(inverters)} cells to add ({len(inverters)} inverters)")
    for point in changed + added:
        print(f"cones: {'added' if point in added else 'changed'} {point[0]} {point[1]}")
    for point in removed:
        print(f"cones: removed {point[0]} {point[1]}")


if __name__ == "__main__":
    main()
