#!/usr/bin/env python3
"""Power split by group.

Each combinational cell takes the unit of the sequential cells that it drives,
nearest first: the cells that drive a register, clock gate or macro input
directly are level one, their drivers level two, and so on. A cell takes the
unit that most of its loads at the nearest level carry, the first by name on a
tie. A cell whose fan-out reaches no sequential cell takes, by the same rule,
the unit of the sequential cells that drive it. A cell reached neither way is
left without a unit. The unit of a register, gate or macro is the first part
of its name (g_lane[0], u_memo), and spare cells form their own group.

The clock tree is every buffer and inverter met on the way back from a clock
pin to its port, through clock gates. A register whose way back meets no gate
is clocked every cycle.
"""

import argparse
import collections
import csv
import glob
import gzip
import json
import os
import re
import sys
import tomllib

LIBERTY_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
ENABLE = re.compile(r"\$_S?DFFC?E_")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def opened(path):
    if not os.path.isfile(path):
        fail(f"missing file: {path}")
    return gzip.open(path, "rb") if path.endswith(".gz") else open(path, "rb")


# Read pin directions, clock pins and cell kinds
def read_liberty(paths):
    token = re.compile(rb'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)'
                       rb'|\b(ff|latch)\s*\(|\b(clock_gating_integrated_cell)\b|\bclock\s*:\s*"?(true)')
    cells = {}
    for path in paths:
        with opened(path) as stream:
            text = stream.read()
        cell = pin = None
        for match in token.finditer(text):
            group, name, direction, storage, gate, clock = match.groups()
            if group == b"cell":
                cell = cells.setdefault(name.decode(), {"pins": {}, "clocks": set(), "kind": "logic"})
                pin = None
            elif group and cell is not None:
                pin = name.decode()
            elif direction and pin:
                cell["pins"][pin] = direction.decode()
            elif storage and cell is not None and cell["kind"] != "gate":
                cell["kind"] = "register"
            elif gate and cell is not None:
                cell["kind"] = "gate"
            elif clock and pin:
                cell["clocks"].add(pin)
    return cells


# Take the clock pin's energy per edge from a macro's Liberty, in joules
def macro_clock_energy(path, clock):
    with opened(path) as stream:
        text = stream.read().decode()
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r'voltage_unit\s*:\s*"([\d.]+)(\w*)V"', text)
    if not capacitance or not voltage:
        fail(f"{path}: no capacitance or voltage unit")
    scale = float(capacitance.group(1)) * {"pf": 1e-12, "ff": 1e-15}[capacitance.group(2).lower()]
    scale *= (float(voltage.group(1)) * {"": 1.0, "m": 1e-3}[voltage.group(2)]) ** 2
    block = re.search(r"\bpin\s*\(\s*" + clock + r"\s*\)(.*?)(\bpin\s*\(|\bbus\s*\(|$)", text, re.S)
    if not block:
        fail(f"{path}: no pin {clock}")
    edges = {}
    for edge, values in re.findall(r"(rise_power|fall_power)\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)", block.group(1)):
        numbers = {float(v) for v in re.findall(r"[-+\d.eE]+", values.replace('"', " "))}
        if len(numbers) != 1:
            fail(f"{path}: energy of pin {clock} varies with slew")
        edges[edge] = numbers.pop() * scale
    if set(edges) != {"rise_power", "fall_power"}:
        fail(f"{path}: no rise and fall energy on pin {clock}")
    return edges["rise_power"], edges["fall_power"]


# Read the instance table
def read_table(path):
    rows = {}
    with opened(path) as stream:
        lines = stream.read().decode().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: header is not instance, cell, internal_w, switching_w, leakage_w, total_w")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(f) for f in fields[2:])
        except (ValueError, IndexError):
            fail(f"unparsed line: {path}:{number}: {line[:120]}")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            fail(f"row total: {path}:{number}: {name} total {total:g} W is not its parts' sum")
        if name in rows:
            fail(f"duplicate instance: {path}:{number}: {name}")
        rows[name] = (cell, internal, switching, leakage, total)
    print(f"table: {len(rows)} instances from {path}")
    return rows


# Read the flat netlist's ports and instances
def read_netlist(path):
    with opened(path) as stream:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", stream.read().decode(), flags=re.S)
    ports, instances = {}, {}
    head = re.compile(r"^(\S+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\s*\.(\w+)\s*\(\s*([^()]*?)\s*\)\s*(,|$)", re.S)
    line = 1
    for statement in re.split(r";", text):
        body = statement.strip()
        start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        if not body or body == "endmodule":
            continue
        word = body.split()[0]
        if word == "module" or word == "wire":
            continue
        if word in ("input", "output", "inout"):
            for name in re.sub(r"\[[^]]*\]", "", body[len(word):]).replace(",", " ").split():
                ports[name] = word
            continue
        match = head.match(body)
        if not match or word in ("assign", "endmodule"):
            fail(f"unparsed line: {path}:{start}: {' '.join(body.split())[:120]}")
        cell, name, pins = match.group(1), match.group(2).lstrip("\\"), {}
        position = 0
        for pin in connection.finditer(match.group(3).strip()):
            if pin.start() != position:
                fail(f"unparsed line: {path}:{start}: connection of {name}")
            position = pin.end()
            nets = [n.strip().lstrip("\\").strip() for n in pin.group(2).strip("{}").split(",")]
            pins[pin.group(1)] = [n for n in nets if n and not re.match(r"\d+'[bh]", n)]
        if position != len(match.group(3).strip()):
            fail(f"unparsed line: {path}:{start}: connection of {name}")
        instances[name] = (cell, pins)
    print(f"netlist: {len(instances)} instances, {len(ports)} ports from {path}")
    return ports, instances


WINDOW_S = None


# Count the toggles of each macro's clock pin in a VCD of the window, over the file's span
def read_vcd_rates(path, wanted):
    scopes, ids, counts, first, last = [], {}, {}, None, None
    with opened(path) as stream:
        for raw in stream:
            line = raw.decode().strip()
            if line.startswith("$timescale") and line.split()[1:3] != ["1", "ps"]:
                fail(f"macro clock rate: {path} has a timescale other than 1 ps: {line}")
            if line.startswith("$scope"):
                scopes.append(line.split()[2])
            elif line.startswith("$upscope"):
                scopes.pop()
            elif line.startswith("$var"):
                words = line.split()
                below = scopes[scopes.index("dut") + 1:] if "dut" in scopes else scopes[1:]
                name = ".".join(below + [words[4]])
                if name in wanted and words[2] == "1":
                    ids[words[3]] = name
                    counts[name] = 0
            elif line.startswith("#"):
                time = int(line[1:])
                first = time if first is None else first
                last = time
            elif line and line[0] in "01xz" and line[1:] in ids:
                counts[ids[line[1:]]] += 1
    if first is None or last is None or last <= first:
        fail(f"macro clock rate: no time span in {path}")
    span_s = (last - first) * 1e-12
    global WINDOW_S
    WINDOW_S = span_s
    for name in wanted:
        if name not in counts:
            fail(f"macro clock rate: no signal for {name} in {path}")
    return {name: count / span_s for name, count in counts.items()}


# Find the toggle rate of each macro's clock pin
def read_rates(path, wanted):
    if path.endswith(".vcd") or path.endswith(".vcd.gz"):
        return read_vcd_rates(path, wanted)
    rates = {}
    entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with opened(path) as stream:
        for line in stream.read().decode().splitlines():
            match = entry.match(line)
            if match:
                name = match.group(1).replace("\\[", "[").replace("\\]", "]")
                if name in wanted:
                    rates[name] = float(match.group(2))
    for name in wanted:
        if name not in rates:
            fail(f"macro clock rate: no activity for {name} in {path}")
    return rates


def unit_of(name):
    if name.startswith("spare_"):
        return "spare"
    return name.split(".")[0] if "." in name else "top"


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off instance table split by group")
    parser.add_argument("table")
    parser.add_argument("netlist")
    parser.add_argument("--limits", default="signoff/mattock_cvd.limits.toml")
    parser.add_argument("--activity", help="activity that the table was made with (default: the one its power.tcl read)")
    parser.add_argument("--report", help="sign-off report.json to compare the totals with")
    parser.add_argument("--liberty", default=LIBERTY_DIR)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the limits' macro allowance
    with opened(arguments.limits) as stream:
        try:
            allowance = tomllib.load(stream)["power"]["macro_mw"]
        except (KeyError, tomllib.TOMLDecodeError) as error:
            fail(f"{arguments.limits}: no [power] macro_mw ({error})")

    # Find the activity that the table was made with
    activity = arguments.activity
    if not activity:
        script = os.path.join(os.path.dirname(arguments.table), "power.tcl")
        if os.path.isfile(script):
            found = re.search(r'set ::so::annotate "([^"]+)"', open(script).read())
            activity = found.group(1) if found else None
    if not activity:
        fail("macro clock rate: no --activity and no power.tcl beside the table naming one")
    if not os.path.isfile(activity):
        fail(f"missing file: {activity}")
    print(f"activity: {activity}")

    # Read the table, the netlist and the cell models
    rows = read_table(arguments.table)
    ports, instances = read_netlist(arguments.netlist)
    paths = sorted(glob.glob(os.path.join(arguments.liberty, "asap7sc7p5t_*_[RLS]*VT_TT_*.lib*")))
    macro_libs = {cell: os.path.join(arguments.liberty, cell + ".lib") for cell in allowance}
    library = read_liberty(paths + list(macro_libs.values()))
    print(f"liberty: {len(library)} cells from {len(paths) + len(macro_libs)} files")

    # Match the table with the netlist
    for name in rows:
        if name not in instances:
            fail(f"instance not in netlist: {name}")
        if rows[name][0] != instances[name][0]:
            fail(f"cell differs: {name} is {rows[name][0]} in the table, {instances[name][0]} in the netlist")
    missing = [n for n in instances if n not in rows and not PHYSICAL.match(instances[n][0])]
    if missing:
        fail(f"instance not in table: {len(missing)} netlist instances, first {missing[0]}")
    for name, (cell, pins) in instances.items():
        if cell.startswith("fakeram") and cell not in allowance:
            fail(f"no macro allowance for {cell} ({name}) in {arguments.limits}")
        if pins and cell not in library:
            fail(f"no Liberty for {cell} ({name})")

    # Connect drivers and loads
    driver, loads = {}, collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            direction = library[cell]["pins"].get(pin)
            if direction is None:
                fail(f"pin {pin} of {cell} not in Liberty ({name})")
            for net in nets:
                if direction == "output":
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    def kind(name):
        cell = instances[name][0]
        if cell in allowance:
            return "macro"
        if PHYSICAL.match(cell):
            return "physical"
        if name.startswith("spare_"):
            return "spare"
        return library[cell]["kind"]

    kinds = {name: kind(name) for name in instances}
    sequential = {n for n, k in kinds.items() if k in ("register", "gate", "macro")}

    # Trace every clock pin back to its port
    root = {}
    tree = set()

    def trace(net):
        chain = []
        while net not in root:
            chain.append(net)
            source = driver.get(net)
            if source is None:
                root[net] = (net.split("[")[0] if ports.get(net.split("[")[0]) == "input" else None, False)
                break
            name, _ = source
            cell = instances[name][0]
            if kinds[name] == "gate":
                clock = next(iter(library[cell]["clocks"]))
                origin, _ = trace(instances[name][1][clock][0])
                root[net] = (origin, True)
                break
            if kinds[name] == "logic" and BUFFER.match(cell):
                tree.add(name)
                net = next(nets[0] for pin, nets in instances[name][1].items() if library[cell]["pins"][pin] == "input")
                continue
            root[net] = (None, False)
            break
        for step in chain:
            root[step] = root[net]
        return root[net]

    clocked = {}
    for name in sequential | {n for n, k in kinds.items() if k == "spare" and library[instances[n][0]]["kind"] == "register"}:
        cell, pins = instances[name]
        for pin in library[cell]["clocks"]:
            if pins.get(pin):
                clocked[name] = trace(pins[pin][0])
    print(f"clock tree: {len(tree)} buffers and inverters, {len(clocked)} clock sinks")

    # Attribute combinational cells by level, loads first, then drivers
    logic = {n for n, k in kinds.items() if k == "logic" and n not in tree}
    label = {n: unit_of(n) for n in sequential}

    def spread(backward):
        found, frontier = {}, list(sequential)
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name in frontier:
                unit = label.get(name) or found.get(name)
                cell, pins = instances[name]
                for pin, nets in pins.items():
                    is_input = library[cell]["pins"][pin] != "output"
                    if is_input != backward or pin in library[cell]["clocks"]:
                        continue
                    for net in nets:
                        neighbours = [driver[net]] if backward and net in driver else [] if backward else loads[net]
                        for other, _ in neighbours:
                            if other in logic and other not in found:
                                votes[other][unit] += 1
            for name, counter in votes.items():
                found[name] = min(counter.items(), key=lambda item: (-item[1], item[0]))[0]
            frontier = list(votes)
        return found

    by_load = spread(True)
    by_driver = spread(False)
    units = {n: by_load.get(n) or by_driver.get(n) for n in logic}
    orphans = sum(1 for u in units.values() if u is None)
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "without_unit.txt"), "w") as stream:
        stream.writelines(f"{n}\t{instances[n][0]}\n" for n in sorted(units) if units[n] is None)
    print(f"combinational: {len(logic)} cells, {len(by_load)} by load, "
          f"{len(logic) - len(by_load) - orphans} by driver, {orphans} without a unit")

    # Sum each group
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    macros = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
    registers = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0])
    wanted = {}
    for name, (cell, internal, switching, leakage, total) in rows.items():
        if kinds[name] == "macro":
            clock = next(iter(library[cell]["clocks"]))
            wanted[f"{name}.{clock}"] = (name, cell, clock)
            continue
        unit = units.get(name) if name in logic else unit_of(name)
        if kinds[name] == "physical":
            group = "filler, tap and decap"
        elif kinds[name] == "spare":
            group = "spare cells"
        elif name in tree:
            group = "clock tree buffers and inverters"
        elif kinds[name] == "gate":
            group = "clock gates"
        elif unit == "u_pass":
            group = "pass-through u_pass"
        elif kinds[name] == "register":
            group = f"registers {unit}"
        else:
            group = f"combinational {unit or 'without a unit'}"
        for key in [group] + ([f"{group.split()[0]} g_lane[*]"] if unit and unit.startswith("g_lane[") and group.startswith(("reg", "comb")) else []):
            entry = groups[key]
            entry[0] += 1
            for index, value in enumerate((internal, switching, leakage, total), 1):
                entry[index] += value * 1e3
        if name in clocked and kinds[name] not in ("macro", "gate"):
            origin, gated = clocked[name]
            column = 4 if gated else 0 if origin else None
            if column is None:
                fail(f"register clock: {name} reaches no clock port through buffers and gates")
            for key in [unit] + (["g_lane[*]"] if unit.startswith("g_lane[") else []):
                entry = registers[key]
                entry[column] += 1
                entry[column + 1] += total * 1e3
                if column == 0 and ENABLE.search(name):
                    entry[2] += 1
                    entry[3] += total * 1e3

    # Split each macro's power with its clock pin's rate
    rates = read_rates(activity, wanted)
    energy = {cell: macro_clock_energy(macro_libs[cell], next(iter(library[cell]["clocks"]))) for cell in allowance}
    for key, (name, cell, clock) in wanted.items():
        _, internal, switching, leakage, total = rows[name]
        rise, fall = energy[cell]
        clock_power = rates[key] / 2 * (rise + fall)
        # A rate counted in a window of whole cycles may carry an edge more than the power tool's average
        slack = internal * 1e-6
        if WINDOW_S:
            slack = max(internal * 1e-3, 2 * (rise + fall) / 2 / WINDOW_S)
        if clock_power > internal + slack:
            fail(f"macro clock rate: {name} clock power {clock_power * 1e3:.4f} mW exceeds its internal power")
        clock_power = min(clock_power, internal)
        entry = macros[cell]
        entry[0] += 1
        for index, value in enumerate((allowance[cell] * 1e-3, clock_power, internal - clock_power, switching, leakage,
                                       allowance[cell] * 1e-3 + total), 1):
            entry[index] += value * 1e3

    # Check the totals
    cells_total = sum(r[4] for n, r in rows.items() if kinds[n] != "macro") * 1e3
    grouped = sum(v[4] for k, v in groups.items() if not k.endswith("g_lane[*]"))
    macro_total = sum(v[6] for v in macros.values())
    if abs(grouped - cells_total) > 1e-6 * max(cells_total, 1e-3):
        fail(f"totals: groups add to {grouped:.6f} mW, the table's standard cells to {cells_total:.6f} mW")
    checks = [f"standard cells {cells_total:.4f} mW, the table's non-macro sum"]
    if arguments.report:
        with opened(arguments.report) as stream:
            figures = json.load(stream).get("figures", {})
        if "power_mw" not in figures or "macro_power_mw" not in figures:
            fail(f"{arguments.report}: no power_mw or macro_power_mw")
        for label_text, ours, theirs in (
                ("standard cells", cells_total, figures["power_mw"] - figures["macro_power_mw"]),
                ("macros", macro_total, figures["macro_power_mw"])):
            if abs(ours - theirs) > 0.005 * abs(theirs):
                fail(f"totals: {label_text} {ours:.4f} mW against {theirs:.4f} mW in {arguments.report}, over 0.5%")
            checks.append(f"{label_text} {ours:.4f} mW against {theirs:.4f} mW in the report "
                          f"({(ours - theirs) / theirs * 100:+.4f}%)")
        clock_total = sum(groups[k][4] for k in ("clock tree buffers and inverters", "clock gates"))
        print(f"clock tree and gates {clock_total:.4f} mW, the report's clock_power_mw "
              f"{figures.get('clock_power_mw', float('nan')):.4f} mW")

    # Write the tables
    os.makedirs(arguments.out, exist_ok=True)
    macro_rows = [[cell, v[0]] + [f"{x:.4f}" for x in v[1:]] for cell, v in sorted(macros.items())]
    macro_rows.append(["all macros", sum(v[0] for v in macros.values())]
                      + [f"{sum(v[i] for v in macros.values()):.4f}" for i in range(1, 7)])
    order = ["clock tree buffers and inverters", "clock gates"]
    order += sorted(k for k in groups if k.startswith("registers"))
    order += ["pass-through u_pass"] + sorted(k for k in groups if k.startswith("combinational") and "without" not in k)
    order += ["combinational without a unit", "spare cells", "filler, tap and decap"]
    cell_rows = [[k, groups[k][0]] + [f"{x:.4f}" for x in groups[k][1:]] for k in order if k in groups]
    count = sum(v[0] for k, v in groups.items() if not k.endswith("g_lane[*]"))
    cell_rows.append(["all standard cells", count] + [f"{sum(v[i] for k, v in groups.items() if not k.endswith('g_lane[*]')):.4f}"
                                                       for i in range(1, 5)])
    register_rows = [[unit] + [f"{x:.4f}" if i % 2 else x for i, x in enumerate(v)] for unit, v in sorted(registers.items())]

    # Gather the memories' own clock path: their gates, and the buffers that the flow puts at their pins
    memory_clock = {"memory gates": [0, 0.0], "buffers at the memory pins": [0, 0.0],
                    "memory model's clock charge": [0, 0.0]}
    for name, row in rows.items():
        if kinds[name] == "macro":
            continue
        if re.search(r"u_sram\.u_gate\.", name):
            key = "memory gates"
        elif re.match(r"memory_(clock|delay)_\d+$", name):
            key = "buffers at the memory pins"
        else:
            continue
        memory_clock[key][0] += 1
        memory_clock[key][1] += row[4] * 1e3
    memory_clock["memory model's clock charge"] = [sum(v[0] for v in macros.values()),
                                                   sum(v[2] for v in macros.values())]
    memory_rows = [[key, count, f"{power:.4f}"] for key, (count, power) in memory_clock.items()]
    tables = [
        ("Macros (mW)", ["macro", "count", "allowance", "clock", "access", "switching", "leakage", "total"], macro_rows),
        ("Standard cells (mW)", ["group", "cells", "internal", "switching", "leakage", "total"], cell_rows),
        ("Registers by clock (mW)", ["unit", "every cycle", "mW", "with enable", "mW", "gated", "mW"], register_rows),
        ("Memory clock path (mW)", ["part", "cells", "total"], memory_rows),
    ]
    with open(os.path.join(arguments.out, "power_split.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        for title, header, body in tables:
            writer.writerow([title] + header)
            writer.writerows([[title] + row for row in body])
    with open(os.path.join(arguments.out, "power_split.rst"), "w") as stream:
        stream.write(f"Power split of {arguments.table}\n\n")
        for title, header, body in tables:
            widths = [max(len(str(x)) for x in column) for column in zip(header, *body)]
            rule = " ".join("=" * w for w in widths)
            lines = [rule, " ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
            lines += [" ".join(str(x).ljust(w) for x, w in zip(row, widths)) for row in body] + [rule]
            text = f"{title}\n{'-' * len(title)}\n\n" + "\n".join(line.rstrip() for line in lines) + "\n\n"
            stream.write(text)
            print("\n" + text, end="")
        stream.write("A register with enable is clocked every cycle and was mapped from an enable flip-flop "
                     "($_DFFE_ in its name), so it loads under an enable.\n"
                     f"Combinational cells without a unit: {orphans} of {len(logic)} (without_unit.txt).\n")
    print(f"combinational cells without a unit: {orphans} of {len(logic)}")
    for line in checks:
        print(f"PASS totals: {line}")
    print(f"written: {arguments.out}/power_split.csv, power_split.rst")


if __name__ == "__main__":
    main()
