#!/usr/bin/env python3
"""Metal revision ties and their read path in a gate-level netlist."""

import argparse
import glob
import gzip
import os
import re
import sys

TOP = "mattock_cvd"
BITS = 8
TIES = "u_regs.u_metal_rev"
REGISTER = "u_regs.rdata_held"
DATA_PIN = "D"

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{};:,.=\#])
""", re.S | re.X)

LIBERTY = re.compile(r"""
    ^\s*(?P<group>cell|pin|pg_pin|bus|ff|ff_bank|latch|latch_bank|statetable|memory)\s*\(\s*(?P<name>[^)]*?)\s*\)
  | ^\s*(?P<attribute>direction|function)\s*:\s*"?(?P<value>[^";]*)"?\s*;
""", re.M | re.X)


class CheckError(Exception):
    pass


# Liberty

def default_liberty():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        files += sorted(glob.glob(os.path.join(platform, f"asap7sc7p5t_*_{vt}_SS_*.lib*")))
    files += sorted(glob.glob(os.path.join(platform, "fakeram_*.lib")))
    return files


def read_liberty(paths):
    """Return {cell: {"pins": {pin: direction}, "combinational": bool}}."""
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"Liberty file {path} is missing")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        cell = None
        pin = None
        for match in LIBERTY.finditer(text):
            group = match.group("group")
            label = (match.group("name") or "").strip('"')
            if group == "cell":
                cell = {"pins": {}, "functions": set(), "sequential": False}
                cells[label] = cell
                pin = None
            elif cell is None:
                continue
            elif group == "pg_pin":
                pin = None
            elif group in ("pin", "bus"):
                # Bits of a bus take the bus's direction
                if group == "bus" or pin is None or not label.startswith(pin + "["):
                    pin = label
            elif group:
                cell["sequential"] = True
            elif match.group("attribute") == "direction" and pin is not None:
                cell["pins"].setdefault(pin, match.group("value").strip())
            elif match.group("attribute") == "function" and pin is not None:
                cell["functions"].add(pin)
    for cell in cells.values():
        outputs = [pin for pin, direction in cell["pins"].items() if direction != "input"]
        cell["combinational"] = not cell["sequential"] and all(pin in cell["functions"] for pin in outputs)
    return cells


# Netlist

def tokens(text):
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"line {line}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment", "attribute"):
            yield kind, value, line
        line += value.count("\n")
    if position != len(text):
        raise CheckError(f"line {line}: cannot read {text[position:position + 40]!r}")


class Netlist:
    def __init__(self, path, top):
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.assigns = []
        with open(path) as source:
            self.tokens = list(tokens(source.read()))
        self.index = 0
        self.parse(top)

    # Token access
    def peek(self, offset=0):
        if self.index + offset >= len(self.tokens):
            return ("end", "", self.tokens[-1][2] if self.tokens else 0)
        return self.tokens[self.index + offset]

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise CheckError(f"line {token[2]}: expected {value or 'more text'}, found {token[1]!r}")
        self.index += 1
        return token

    def identifier(self):
        kind, value, line = self.take()
        if kind == "escaped":
            return value[1:]
        if kind != "name":
            raise CheckError(f"line {line}: expected a name, found {value!r}")
        return value

    def integer(self):
        kind, value, line = self.take()
        if kind != "number" or not value.isdigit():
            raise CheckError(f"line {line}: expected a number, found {value!r}")
        return int(value)

    # Statements
    def parse(self, top):
        found = False
        while self.peek()[0] != "end":
            self.take("module")
            name = self.identifier()
            if name == top:
                found = True
                self.module()
            else:
                while self.take()[1] != "endmodule":
                    pass
        if not found:
            raise CheckError(f"no module {top}")

    def module(self):
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    raise CheckError(f"line {self.peek()[2]}: ports declared in the header are not handled")
                self.identifier()
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return
            if kind == "name" and value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration()
            elif kind == "name" and value == "assign":
                self.assign()
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                raise CheckError(f"line {line}: unexpected {value!r}")

    def declaration(self):
        kind = self.take()[1]
        if kind in ("input", "output", "inout") and self.peek()[1] in ("wire", "logic"):
            self.take()
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            self.take(":")
            low = self.integer()
            self.take("]")
            width = (high, low)
        while True:
            name = self.identifier()
            if width is not None or name not in self.widths:
                self.widths[name] = width
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            if self.take()[1] == ";":
                return

    def assign(self):
        self.take("assign")
        while True:
            line = self.peek()[2]
            left = self.expression()
            self.take("=")
            right = self.expression()
            if len(left) != len(right):
                raise CheckError(f"line {line}: assign of {len(right)} bits to {len(left)}")
            self.assigns.extend(zip(left, right))
            if self.take()[1] == ";":
                return

    def instance(self):
        cell = self.identifier()
        if self.peek()[1] == "#":
            raise CheckError(f"line {self.peek()[2]}: parameters of cell {cell} are not handled")
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise CheckError(f"line {self.peek()[2]}: connection by position in {name} is not handled")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise CheckError(f"instance {name} appears twice")
        self.instances[name] = (cell, pins)

    # Connections, as lists of bits, most significant first
    def expression(self):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression()
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value, line)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.integer()
            self.take("]")
            step = -1 if high >= low else 1
            return [(name, bit) for bit in range(high, low + step, step)]
        width = self.widths.get(name)
        if width is None:
            return [(name, None)]
        high, low = width
        step = -1 if high >= low else 1
        return [(name, bit) for bit in range(high, low + step, step)]


def constant_bits(text, line):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        return [("'" + bit, None) for bit in format(int(text), "032b")]
    size, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        if not digits.isdigit():
            raise CheckError(f"line {line}: constant {text} is not handled")
        digits = format(int(digits), "b")
        bits_per_digit = 1
    bits = ""
    for digit in digits:
        if digit in "xz?":
            bits += digit.replace("?", "z") * bits_per_digit
        else:
            bits += format(int(digit, 16), f"0{bits_per_digit}b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [("'" + bit, None) for bit in bits]


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# Connectivity

class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.parent = {}
        for left, right in netlist.assigns:
            self.join(left, right)
        self.drivers = {}
        self.loads = {}
        self.unknown = {}
        for name, (cell, pins) in netlist.instances.items():
            model = cells.get(cell)
            if model is None:
                if any(pins.values()):
                    self.unknown[name] = cell
                continue
            for pin, bits in pins.items():
                direction = model["pins"].get(pin)
                if direction is None:
                    raise CheckError(f"{name} connects pin {pin}, which cell {cell} does not have")
                for bit in bits:
                    net = self.find(bit)
                    if direction == "input":
                        self.loads.setdefault(net, []).append((name, pin))
                    else:
                        self.drivers.setdefault(net, []).append((name, pin))
        for name, kind in netlist.ports.items():
            for bit in netlist_bits(netlist, name):
                net = self.find(bit)
                if kind == "input":
                    self.drivers.setdefault(net, []).append(("port", name))
                else:
                    self.loads.setdefault(net, []).append(("port", name))
        for _, right in netlist.assigns:
            if right[0].startswith("'"):
                self.drivers.setdefault(self.find(right), []).append(("constant", right[0][1:]))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def outputs(self, name):
        cell, pins = self.netlist.instances[name]
        model = self.cells[cell]
        return [(pin, bit) for pin, bits in pins.items() if model["pins"].get(pin) != "input" for bit in bits]

    def path_to(self, start, target, pin):
        """Shortest path of combinational cells from a net to a pin, as a list of (instance, in, out, net)."""
        seen = {start: None}
        frontier = [start]
        while frontier:
            following = []
            for net in frontier:
                for name, load_pin in self.loads.get(net, []):
                    if name in ("port", "constant"):
                        continue
                    if name == target and load_pin == pin:
                        steps = [(name, load_pin, None, None)]
                        while seen[net] is not None:
                            previous, driver, in_pin, out_pin = seen[net]
                            steps.append((driver, in_pin, out_pin, net))
                            net = previous
                        return list(reversed(steps))
                    if name in self.unknown or not self.cells[self.netlist.instances[name][0]]["combinational"]:
                        continue
                    for out_pin, bit in self.outputs(name):
                        following_net = self.find(bit)
                        if following_net not in seen:
                            seen[following_net] = (net, name, load_pin, out_pin)
                            following.append(following_net)
            frontier = following
        return None


def netlist_bits(netlist, name):
    width = netlist.widths.get(name)
    if width is None:
        return [(name, None)]
    high, low = width
    step = -1 if high >= low else 1
    return [(name, bit) for bit in range(high, low + step, step)]


# Checks

def find_register(graph, name):
    """The one flip-flop instance of a register name, with Yosys's or a _reg suffix."""
    pattern = re.compile(re.escape(name) + r"(\$\S*|_reg)?$")
    flops = [instance for instance in graph.netlist.instances if pattern.match(instance)]
    if len(flops) != 1:
        raise CheckError(f"{len(flops)} instances match the register {name}")
    cell = graph.netlist.instances[flops[0]][0]
    model = graph.cells.get(cell)
    if model is None or model["combinational"]:
        raise CheckError(f"{flops[0]} is a {cell}, not a register")
    return flops[0], model


def describe(graph, path):
    return ", ".join(f"{instance} ({graph.netlist.instances[instance][0]}) {in_pin}->{out_pin}"
                     for instance, in_pin, out_pin, _ in path[:-1])


def check_bit(graph, bit, source=None):
    """Return (tie value or None, problems, report lines) for one bit."""
    netlist = graph.netlist
    problems = []
    lines = []
    loaded = []
    for kind, prefix, value in (("high", "TIEHI", 1), ("low", "TIELO", 0)):
        name = f"{TIES}.g_bit[{bit}].u_{kind}"
        if name not in netlist.instances:
            problems.append(f"bit {bit}: no tie cell {name}")
            continue
        cell, _ = netlist.instances[name]
        if not cell.startswith(prefix) or cell not in graph.cells:
            problems.append(f"bit {bit}: {name} is a {cell}, not a {prefix} cell of the Liberty files")
            continue
        outputs = graph.outputs(name)
        if not outputs:
            lines.append(f"bit {bit}: {name} ({cell}) drives no net")
            continue
        if len(outputs) != 1:
            problems.append(f"bit {bit}: {name} has {len(outputs)} connected outputs, not one")
            continue
        pin, output = outputs[0]
        net = graph.find(output)
        loads = graph.loads.get(net, [])
        drivers = graph.drivers.get(net, [])
        lines.append(f"bit {bit}: {name} ({cell}) {pin} drives {bit_name(output)}, {len(loads)} loads")
        if len(drivers) != 1:
            problems.append(f"bit {bit}: net {bit_name(output)} of {name} has {len(drivers)} drivers")
        if loads:
            loaded.append((name, net, value, loads))
    if problems:
        return None, problems, lines

    try:
        flop, model = find_register(graph, f"{REGISTER}[{bit}]")
        if DATA_PIN not in model["pins"]:
            raise CheckError(f"{flop} has no pin {DATA_PIN}")
        origin = find_register(graph, source)[0] if source else None
    except CheckError as error:
        return None, [f"bit {bit}: {error}"], lines

    # A bit brought out from a register leaves both ties unloaded
    if origin:
        if loaded:
            return None, [f"bit {bit}: {loaded[0][0]} is still loaded, although the bit comes from {source}"], lines
        for pin, output in graph.outputs(origin):
            path = graph.path_to(graph.find(output), flop, DATA_PIN)
            if path is not None:
                lines.append(f"bit {bit}: from {origin}/{pin}, path of {len(path) - 1} cells to {flop}/{DATA_PIN}: "
                             + describe(graph, path))
                return None, [], lines
        return None, [f"bit {bit}: no combinational path from {origin} to {flop}/{DATA_PIN}"], lines

    if len(loaded) != 1:
        what = "both ties are loaded" if loaded else "neither tie is loaded, so the read arm is folded"
        return None, [f"bit {bit}: {what}"], lines
    name, net, value, loads = loaded[0]
    lines.append(f"bit {bit}: net {bit_name(net)} is read by " +
                 ", ".join(f"{load}/{pin} ({netlist.instances[load][0] if load in netlist.instances else load})"
                           for load, pin in loads))

    # Follow the net through combinational cells to the register's data pin
    path = graph.path_to(net, flop, DATA_PIN)
    if path is None:
        return None, [f"bit {bit}: no combinational path from {bit_name(net)} to {flop}/{DATA_PIN}"], lines
    lines.append(f"bit {bit}: path of {len(path) - 1} cells to {flop}/{DATA_PIN}: " + describe(graph, path))
    return value, [], lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate-level Verilog netlist of the top")
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--liberty", action="append", help="Liberty file (repeat); default the kit's SS files")
    parser.add_argument("--expect", help="revision value that the ties must give, such as 0x00")
    parser.add_argument("--status-bit", action="append", default=[], metavar="BIT:REGISTER",
                        help="a bit that a metal change brought out from a register instead of its ties (repeat)")
    args = parser.parse_args()

    sources = {}
    for entry in args.status_bit:
        bit, _, register = entry.partition(":")
        if not bit.isdigit() or int(bit) >= BITS or not register:
            print(f"metal-rev: --status-bit {entry} is not BIT:REGISTER with a bit below {BITS}")
            print("metal-rev: FAIL")
            return 1
        sources[int(bit)] = register

    try:
        liberty = args.liberty or default_liberty()
        if not liberty:
            raise CheckError("no Liberty files found")
        print(f"metal-rev: reading {len(liberty)} Liberty files", flush=True)
        cells = read_liberty(liberty)
        print(f"metal-rev: {len(cells)} cells in the Liberty files", flush=True)

        if not os.path.isfile(args.netlist):
            raise CheckError(f"netlist {args.netlist} is missing")
        print(f"metal-rev: reading {args.netlist}", flush=True)
        netlist = Netlist(args.netlist, args.top)
        graph = Graph(netlist, cells)
        print(f"metal-rev: {len(netlist.instances)} instances, {len(netlist.assigns)} assigned bits", flush=True)
        if graph.unknown:
            name, cell = next(iter(graph.unknown.items()))
            raise CheckError(f"{len(graph.unknown)} connected instances have no Liberty cell, such as {name} ({cell})")
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"metal-rev: {error}")
        print("metal-rev: FAIL")
        return 1

    problems = []
    revision = 0
    for bit in range(BITS):
        value, bit_problems, lines = check_bit(graph, bit, sources.get(bit))
        for line in lines:
            print(f"metal-rev: {line}", flush=True)
        for problem in bit_problems:
            print(f"metal-rev: FAIL {problem}", flush=True)
        problems += bit_problems
        if value:
            revision |= 1 << bit

    if not problems:
        brought_out = "".join(f", bit {bit} from {register}" for bit, register in sorted(sources.items()))
        print(f"metal-rev: the ties read 0x{revision:02x}, revision {revision & 0xf} in bits [3:0] "
              f"and 0x{revision >> 4:x} in bits [7:4]{brought_out}")
        if args.expect is not None and revision != int(args.expect, 0):
            problems.append(f"the ties read 0x{revision:02x}, not {args.expect}")
            print(f"metal-rev: FAIL {problems[-1]}")
    if problems:
        print(f"metal-rev: FAIL, {len(problems)} {'problem' if len(problems) == 1 else 'problems'} in {BITS} bits")
    else:
        print(f"metal-rev: PASS, {BITS} bits checked")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
