#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys

CHAINS = 9
TOP = "mattock_cvd"
SCAN_CELL = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
BUFFER_CELL = re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_(L|R|SL)$")
INVERTER_CELL = re.compile(r"^(INVx\d+|INVxp\d+|CKINVDCx\d+)_ASAP7_75t_(L|R|SL)$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_names(expression):
    """Bits of a connection: a net, a bit, a constant or a concatenation of them."""
    expression = expression.strip()
    if expression == "":
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise NetlistError(f"unparsed concatenation {expression[:60]}")
        names = []
        for part in split_top(expression[1:-1]):
            names.extend(net_names(part))
        return names
    if re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+", expression):
        return ["<const>"]
    match = re.fullmatch(rf"({IDENTIFIER})\s*(\[\s*\d+\s*\])?", expression)
    if not match:
        raise NetlistError(f"unparsed connection {expression[:60]}")
    name = match.group(1).lstrip("\\")
    if match.group(2):
        name += "[" + match.group(2).strip("[] ") + "]"
    return [name]


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [p for p in parts if p.strip()]


def read_netlist(path):
    """Return (ports, instances, assigns) of the top module."""
    text = strip_comments(open(path).read())
    match = re.search(rf"\bmodule\s+{TOP}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise NetlistError(f"no module {TOP} in {path}")
    body = match.group(1)
    header_end = body.index(";")
    ports = {}
    instances = []
    assigns = []
    for statement in body[header_end + 1:].split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        declaration = re.fullmatch(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            if kind == "wire":
                continue
            for name in names.split(","):
                name = name.strip().lstrip("\\")
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = kind
            continue
        assign = re.fullmatch(r"assign\s+(.*?)\s*=\s*(.*)", statement)
        if assign:
            left, right = net_names(assign.group(1)), net_names(assign.group(2))
            if len(left) != len(right):
                raise NetlistError(f"assign of unequal widths: {statement[:80]}")
            assigns.extend(zip(left, right))
            continue
        instance = re.fullmatch(rf"(\w+)\s+({IDENTIFIER})\s*\((.*)\)", statement)
        if not instance:
            raise NetlistError(f"unparsed statement: {statement[:80]}")
        master, name, connections = instance.groups()
        pins = {}
        for connection in split_top(connections):
            pin = re.fullmatch(r"\s*\.(\w+)\s*\((.*)\)\s*", connection, re.S)
            if not pin:
                raise NetlistError(f"unparsed connection in {name}: {connection[:60]}")
            pins[pin.group(1)] = net_names(pin.group(2))
        instances.append((master, name.lstrip("\\"), pins))
    return ports, instances, assigns


def trace_chains(ports, instances, assigns):
    """Follow each scan_in through SI to QN, buffers and inverters to a scan_out."""
    loads = {}
    scan_cells = {}
    for master, name, pins in instances:
        if SCAN_CELL.match(master):
            scan_cells[name] = pins
            for net in pins.get("SI", []):
                loads.setdefault(net, []).append(("scan", name))
        elif BUFFER_CELL.match(master) or INVERTER_CELL.match(master):
            invert = 1 if INVERTER_CELL.match(master) else 0
            for net in pins.get("A", []):
                loads.setdefault(net, []).append(("gate", (name, pins.get("Y", []), invert)))
    for left, right in assigns:
        loads.setdefault(right, []).append(("gate", (f"assign {left}", [left], 0)))

    chains = []
    seen = set()
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        if ports.get(start) != "input" or ports.get(end) != "output":
            raise NetlistError(f"chain {chain}: ports {start} and {end} are missing")
        net, parity, cells, gates = start, 0, [], 0
        while True:
            # Collect the next scan cell or output port, through buffers and inverters
            targets = []
            frontier = [(net, 0, 0)]
            visited = set()
            while frontier:
                current, inversions, depth = frontier.pop()
                if current in visited:
                    raise NetlistError(f"chain {chain}: loop through net {current}")
                visited.add(current)
                if current.startswith("scan_out[") and ports.get(current) == "output":
                    targets.append(("port", current, inversions, depth))
                for kind, item in loads.get(current, []):
                    if kind == "scan":
                        targets.append(("scan", item, inversions, depth))
                    else:
                        gate, outputs, invert = item
                        if len(outputs) != 1:
                            raise NetlistError(f"chain {chain}: {gate} has no single output")
                        frontier.append((outputs[0], inversions + invert, depth + 1))
            if len(targets) != 1:
                found = ", ".join(t[1] for t in targets) or "nothing"
                raise NetlistError(f"chain {chain}: net {net} after {len(cells)} flip-flops reaches {found}")
            kind, target, inversions, depth = targets[0]
            parity += inversions
            gates += depth
            if kind == "port":
                if target != end:
                    raise NetlistError(f"chain {chain} ends at {target}")
                break
            if target in seen:
                raise NetlistError(f"chain {chain}: {target} is on another chain or twice on this one")
            seen.add(target)
            cells.append(target)
            parity += 1
            outputs = scan_cells[target].get("QN", [])
            if len(outputs) != 1 or outputs[0] == "<const>":
                raise NetlistError(f"chain {chain}: {target} has no QN net")
            net = outputs[0]
        chains.append({"length": len(cells), "inversions": parity, "first": cells[0] if cells else None,
                       "last": cells[-1] if cells else None, "gates": gates})
    unchained = sorted(set(scan_cells) - seen)
    return chains, unchained, len(scan_cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="stitched netlist (default: the routed one, else the stitched one)")
    parser.add_argument("--flow", default="build/flow", help="flow results folder")
    parser.add_argument("--out", default="build/own-checks/scan", help="work folder")
    parser.add_argument("--sim", required=True, help="simulator hook command")
    parser.add_argument("--cells", required=True, help="file list of the cell models")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()

    failures = 0

    # Pick the netlist
    netlist = args.netlist
    if netlist is None:
        for stage in ("8_route.v", "6_stitch.v"):
            candidate = os.path.join(args.flow, stage)
            if os.path.isfile(candidate):
                netlist = candidate
                break
    if netlist is None or not os.path.isfile(netlist):
        print(f"FAIL scan netlist: no {netlist or 'build/flow/8_route.v or 6_stitch.v'}")
        return 1
    print(f"scan shift: reading {netlist}", flush=True)

    # Trace the chains
    try:
        ports, instances, assigns = read_netlist(netlist)
        print(f"scan shift: {len(instances)} instances, {len(assigns)} assigns", flush=True)
        chains, unchained, scan_count = trace_chains(ports, instances, assigns)
    except (NetlistError, OSError) as error:
        print(f"FAIL scan chains: {error}")
        return 1
    for index, chain in enumerate(chains):
        print(f"scan shift: chain {index}: {chain['length']} flip-flops, {chain['inversions']} inversions "
              f"(with {chain['gates']} buffers and inverters between them), {chain['first']} to {chain['last']}")
    if unchained:
        print(f"FAIL scan coverage: {len(unchained)} of {scan_count} scan flip-flops are on no chain, such as {unchained[0]}")
        failures += 1
    else:
        print(f"PASS scan coverage: all {scan_count} scan flip-flops are on a chain")

    # Write the file list and run the shift
    os.makedirs(args.out, exist_ok=True)
    try:
        models = [line.strip() for line in open(args.cells) if line.strip()]
    except OSError as error:
        print(f"FAIL scan models: {error}")
        return 1
    # Watch every memory's clock pin, since scan_en is high throughout and no memory may be clocked
    memories = [name for master, name, _ in instances if master.startswith("fakeram_")]
    if not memories:
        print("FAIL scan memories: no memory in the netlist")
        return 1
    monitor = os.path.join(args.out, "scan_shift_top.sv")
    with open(monitor, "w") as out:
        out.write("// Generated by scripts/scan_shift_sim.py: the shift testbench with a count of memory clock edges\n")
        out.write("`timescale 1ns/1ps\nmodule scan_shift_top;\n  scan_shift_tb bench ();\n")
        out.write(f'  initial $display("scan shift: watching the clock pins of {len(memories)} memories");\n')
        for name in memories:
            out.write(f"  always @(posedge bench.dut.\\{name} .clk)\n")
            out.write(f'    $display("scan shift: memory clock edge at {name}, %0t", $time);\n')
        out.write("endmodule\n")
    files = os.path.join(args.out, "scan_shift.f")
    with open(files, "w") as out:
        out.write("\n".join(models + [os.path.abspath(netlist), os.path.abspath("tb/scan_shift_tb.sv"),
                                      os.path.abspath(monitor)]) + "\n")
    plusargs = []
    for index, chain in enumerate(chains):
        plusargs += [f"+length{index}={chain['length']}", f"+invert{index}={chain['inversions'] % 2}"]
    log = os.path.join(args.out, "scan_shift.log")
    command = shlex.split(args.sim) + ["--top", "scan_shift_top", "--files", files, "--log", log, "--netlist",
                                       "--timeout", str(args.timeout)] + plusargs
    print(f"scan shift: simulating, log in {log}", flush=True)
    try:
        status = subprocess.run(command, timeout=args.timeout + 60).returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL scan shift: no result after {args.timeout} s")
        return 1
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        print(f"FAIL scan shift: {error}")
        return 1

    # Read the result of every chain
    results = {}
    for line in lines:
        match = re.match(r"^(PASS|FAIL) chain (\d+): (.*)$", line)
        if match:
            results[int(match.group(2))] = (match.group(1), match.group(3))
    for index in range(CHAINS):
        verdict, detail = results.get(index, ("FAIL", "no result in the log"))
        print(f"{verdict} scan chain {index}: {detail}")
        failures += verdict != "PASS"
    # Count the memory clock edges during shift
    watching = [line for line in lines if line.startswith("scan shift: watching the clock pins of ")]
    edges = [line for line in lines if line.startswith("scan shift: memory clock edge at ")]
    if watching != [f"scan shift: watching the clock pins of {len(memories)} memories"]:
        print("FAIL scan memory clocks: the monitor did not report in the log")
        failures += 1
    elif edges:
        pins = sorted({line.split(" at ")[1].split(",")[0] for line in edges})
        print(f"FAIL scan memory clocks: {len(edges)} clock edges at {len(pins)} memories during shift, "
              f"the first: {edges[0][len('scan shift: '):]}")
        failures += 1
    else:
        print(f"PASS scan memory clocks: no clock edge at any of the {len(memories)} memories during shift")
    if status != 0 or "SCAN SHIFT PASS" not in lines:
        errors = [line for line in lines if line.startswith("ERROR")]
        tail = errors[:2] + [line for line in lines if "FAIL" in line][:3] or lines[-5:]
        if errors:
            print(f"FAIL scan shift: {len(errors)} errors reported by the simulation, the first: {errors[0]}")
        print(f"FAIL scan shift: the simulation exited with {status}: " + " | ".join(tail))
        failures += 1
    print(f"scan shift: {'FAIL' if failures else 'PASS'}, {failures} failed items")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
