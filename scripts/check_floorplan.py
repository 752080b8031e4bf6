#!/usr/bin/env python3
"""Floorplan and scan check of the placed design."""

import argparse
import glob
import os
import re
import sys

LEF_PATTERNS = ["asap7sc7p5t_28_*_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef"]
UTILIZATION = (44.0, 48.0)
HALO_UM = 2.0
CHANNEL_UM = 18.0
TOP_SIGNAL_LAYER = "M7"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
NORTH_PORTS = re.compile(r"^(hit_|fill_|reg_|scan_|clk$|cfg_clk$|rst_n$|cfg_rst_n$)")
ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_sizes(platform):
    sizes = {}
    files = [f for pattern in LEF_PATTERNS for f in glob.glob(os.path.join(platform, "lef", pattern))]
    if not files:
        raise SystemExit(f"no cell views under {platform}/lef")
    for path in files:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for x, y, nx, ny, sx, sy in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x0, y0 = int(x) / scale, int(y) / scale
        rows.append((x0, y0, x0 + int(nx) * int(sx) / scale, y0 + 0.27))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = []
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            components.append((name.replace("\\", ""), master, None, None, None))
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        point = (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None
        pins.append((name.group(1), layers, point))
    blockages = []
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (match.group(1).split(";") if match else []):
        if "PLACEMENT" in entry and "PARTIAL" not in entry and "SOFT" not in entry:
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                blockages.append(tuple(int(v) / scale for v in box))
    groups = {}
    match = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.S | re.M)
    for entry in (match.group(1).split(";") if match else []):
        words = entry.split()
        if len(words) > 1 and words[0] == "-":
            members = []
            for word in words[2:]:
                if word.startswith("+"):
                    break
                members.append(word.replace("\\", ""))
            groups[words[1]] = members
    routed_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages,
            "groups": groups, "routed": routed_layers}


def box_of(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def core_of(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def check_utilization(check, design, sizes, stage):
    core = core_of(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in design["components"]:
        if component[1] in sizes:
            width, height = sizes[component[1]]
            area += width * height
    utilization = 100.0 * area / core_area
    if stage == "floorplan":
        low, high = UTILIZATION
        check.report("utilization", low <= utilization <= high,
                     f"{utilization:.1f}% at the floorplan, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, target 46%")
    else:
        check.report("placed utilization", utilization < 70.0, f"{utilization:.1f}% with taps, scan cells and repair buffers")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    if stage == "floorplan":
        check.report("aspect", 1.4 <= aspect <= 1.6, f"core width over height {aspect:.2f}, target 1.5")


def macro_list(design, sizes):
    macros = []
    for component in design["components"]:
        if component[1].startswith("fakeram"):
            if component[2] is None:
                macros.append((component, None))
            else:
                macros.append((component, box_of(component, sizes)))
    return macros


def check_macros(check, design, sizes):
    core = core_of(design)
    macros = macro_list(design, sizes)
    check.report("memories", len(macros) == 9, f"{len(macros)} memories, expected 9")
    unplaced = [m[0][0] for m in macros if m[1] is None]
    check.report("memories placed", not unplaced, ", ".join(unplaced) or "all placed")
    macros = [m for m in macros if m[1] is not None]

    bad = [f"{c[0]} {ORIENT.get(c[4], c[4])}" for c, _ in macros if c[4] not in ("N", "FN")]
    check.report("orientation", not bad, ", ".join(bad) or "every memory in R0 or MY")

    sides = {"west": 0, "south": 1, "east": 2, "north": 3}

    def offset(box, side):
        return abs(box[sides[side]] - core[sides[side]])

    def flush(box, side):
        return offset(box, side) < 1e-3

    problems = []
    for component, box in macros:
        name, master = component[0], component[1]
        if master == "fakeram_256x128":
            wanted = ["north", "east"]
            if component[4] != "N":
                problems.append(f"{name} faces {'east' if component[4] == 'FN' else 'away'}, pins must face west")
        elif "stream" in name:
            wanted = ["north"]
        elif "memo" in name:
            wanted = ["south"]
        else:
            problems.append(f"{name} belongs to no known unit")
            continue
        for side in wanted:
            if not flush(box, side):
                problems.append(f"{name} is {offset(box, side):.3f} um off the {side} edge")
    stream = sorted((box for c, box in macros if "stream" in c[0]), key=lambda b: b[0])
    memo = sorted((box for c, box in macros if "memo" in c[0]), key=lambda b: b[0])
    if stream and not flush(stream[0], "west"):
        problems.append("no stream bank in the north-west corner")
    if memo and not flush(memo[0], "west"):
        problems.append(f"the west memo bank is {offset(memo[0], 'west'):.3f} um off the south-west corner")
    if memo and not flush(memo[-1], "east"):
        problems.append(f"the east memo bank is {offset(memo[-1], 'east'):.3f} um off the south-east corner")
    check.report("flush", not problems, "; ".join(problems) or "stream banks north, memo banks south-west and south-east, directory north-east")

    # Pin channels in front of every memory's pins
    problems = []
    details = []
    for component, box in macros:
        pins_east = component[4] == "FN"
        front = box[2] if pins_east else box[0]
        gap = (core[2] - front) if pins_east else (front - core[0])
        partner = None
        for other, other_box in macros:
            if other is component or not (box[1] < other_box[3] and other_box[1] < box[3]):
                continue
            distance = other_box[0] - front if pins_east else front - other_box[2]
            if distance >= -1e-6 and distance < gap:
                gap = distance
                partner = other
        if gap < CHANNEL_UM - 1e-3:
            problems.append(f"{component[0]} has {gap:.3f} um in front of its pins")
        if component[1] == "fakeram_256x64":
            facing = partner is not None and (partner[4] == "FN") != pins_east
            if not facing:
                problems.append(f"{component[0]} has no bank facing it")
            else:
                details.append(f"{gap:.3f}")
    check.report("channels", not problems, "; ".join(problems) or f"facing pairs {min(details)} um apart or more, at least {CHANNEL_UM} um")

    # Halos: a hard blockage around each memory, and no cell inside it
    problems = []
    for component, box in macros:
        halo = (max(box[0] - HALO_UM, core[0]), max(box[1] - HALO_UM, core[1]), min(box[2] + HALO_UM, core[2]), min(box[3] + HALO_UM, core[3]))
        covered = any(b[0] <= halo[0] + 1e-3 and b[1] <= halo[1] + 1e-3 and b[2] >= halo[2] - 1e-3 and b[3] >= halo[3] - 1e-3 for b in design["blockages"])
        if not covered:
            problems.append(f"{component[0]} has no {HALO_UM} um placement blockage around it")
        rows = [r for r in design["rows"] if overlaps(r, halo)]
        if rows:
            problems.append(f"{len(rows)} rows enter the halo of {component[0]}")
    cells = [c for c in design["components"] if not c[1].startswith("fakeram") and c[2] is not None and c[1] in sizes]
    intruders = 0
    for component, box in macros:
        halo = (box[0] - HALO_UM, box[1] - HALO_UM, box[2] + HALO_UM, box[3] + HALO_UM)
        for cell in cells:
            if halo[0] - 2 < cell[2] < halo[2] + 2 and halo[1] - 2 < cell[3] < halo[3] + 2 and overlaps(box_of(cell, sizes), halo):
                intruders += 1
    if intruders:
        problems.append(f"{intruders} cells inside memory halos")
    check.report("keep-outs", not problems, "; ".join(problems) or f"every memory has a {HALO_UM} um halo, blocked and free of cells")


def check_pins(check, design, sizes):
    die = design["die"]
    macros = macro_list(design, sizes)
    directory = [box for c, box in macros if c[1] == "fakeram_256x128" and box]
    unplaced = [name for name, layers, point in design["pins"] if point is None]
    check.report("pins placed", not unplaced, f"{len(unplaced)} unplaced, such as {unplaced[0]}" if unplaced else f"{len(design['pins'])} signal pins placed")

    def edge(point):
        distances = {"west": point[0] - die[0], "south": point[1] - die[1], "east": die[2] - point[0], "north": die[3] - point[1]}
        return min(distances, key=distances.get)

    wrong = []
    counts = {}
    for name, layers, point in design["pins"]:
        if point is None:
            continue
        base = name.split("[")[0]
        if NORTH_PORTS.match(base):
            wanted = "north"
        elif base.startswith("tri_"):
            wanted = "south"
        elif base == "ray_state_in":
            wanted = "west"
        elif base == "ray_state_out":
            wanted = "east"
        else:
            wrong.append(f"{name} belongs to no interface")
            continue
        side = edge(point)
        counts[wanted] = counts.get(wanted, 0) + 1
        if side != wanted:
            wrong.append(f"{name} on the {side} edge, wanted {wanted}")
    check.report("pin sides", not wrong, "; ".join(wrong[:5]) + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else "") if wrong
                 else ", ".join(f"{count} {side}" for side, count in sorted(counts.items())))

    ray = [point for name, layers, point in design["pins"] if point and name.startswith("ray_state_")]
    if ray and directory:
        top = max(p[1] for p in ray)
        bottom = min(p[1] for p in ray)
        height = die[3] - die[1]
        ok = top < directory[0][1] and bottom > die[1] + 0.1 * height and top < die[1] + 0.6 * height
        check.report("pass-through band", ok, f"ray_state pins from {bottom:.2f} to {top:.2f} um, directory from {directory[0][1]:.2f} um, die {height:.2f} um tall")
    else:
        check.report("pass-through band", False, "no ray_state pins or no directory")

    # Pass-through stages within 20 um of their edges
    places = {c[0]: c for c in design["components"]}
    problems = []
    counts = []
    for group, side in (("pass_in", "west"), ("pass_out", "east")):
        names = [name for key, group_names in design["groups"].items() if key == group or key.startswith(group + "_")
                 for name in group_names]
        members = [places[name] for name in names if name in places]
        registers = [c for c in members if c[1].startswith("SDF") or c[1].startswith("DFF")]
        counts.append(f"{len(registers)} {side}")
        if len(registers) != len([p for p in design["pins"] if p[0].startswith("ray_state_in")]):
            problems.append(f"{group} holds {len(registers)} registers")
        for component in members:
            if component[2] is None or component[1] not in sizes:
                problems.append(f"{component[0]} is not placed")
                continue
            box = box_of(component, sizes)
            reach = box[2] - die[0] if side == "west" else die[2] - box[0]
            if reach > 20.0:
                problems.append(f"{component[0]} lies {reach:.1f} um from the {side} edge")
    check.report("pass-through stages", not problems,
                 "; ".join(problems[:5]) if problems else f"registers within 20 um of their edges: {', '.join(counts)}")

    layers = sorted({layer for name, pin_layers, point in design["pins"] for layer in pin_layers})
    high = [layer for layer in layers if LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_SIGNAL_LAYER)]
    low = [layer for layer in layers if layer in ("M1", "M2", "M3")]
    check.report("pin layers", not high and not low, f"signal pins on {', '.join(layers)}")


def check_routing_settings(check, design, flow):
    settings = []
    for path in sorted(glob.glob(os.path.join(flow, "*.tcl"))):
        for line in open(path):
            if line.strip().startswith("set_routing_layers"):
                settings.append((os.path.basename(path), line.strip()))
    problems = []
    for path, line in settings:
        for kind, low, high in re.findall(r"-(signal|clock)\s+(M\d)-(M\d)", line):
            if LAYER_ORDER.index(high) > LAYER_ORDER.index(TOP_SIGNAL_LAYER):
                problems.append(f"{path}: {kind} up to {high}")
            if kind == "signal" and low != "M2":
                problems.append(f"{path}: signals from {low}")
    if not settings:
        problems.append("no set_routing_layers in the flow")
    high = [layer for layer in design["routed"] if LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_SIGNAL_LAYER)]
    if high:
        problems.append(f"signal wires on {', '.join(sorted(high))}")
    check.report("routing layers", not problems, "; ".join(problems) or f"signals on M2 to {TOP_SIGNAL_LAYER} in {len(settings)} settings")


def check_scan(check, design):
    plain = [(c[0], c[1]) for c in design["components"] if c[1].startswith("DFF")]
    scan = [c for c in design["components"] if c[1].startswith("SDF")]
    detail = f"{len(scan)} scan flip-flops"
    if plain:
        detail = f"{len(plain)} plain flip-flops, such as {plain[0][0]} ({plain[0][1]}); {detail}"
    check.report("scan flip-flops", not plain and scan, detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placement stage")
    parser.add_argument("--flow", default="flow", help="folder of the flow's stage scripts")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    sizes = read_sizes(args.platform)
    check = Check()
    print(f"reading {args.floorplan}", flush=True)
    floorplan = read_def(args.floorplan)
    check_utilization(check, floorplan, sizes, "floorplan")
    print(f"reading {args.placed}", flush=True)
    placed = read_def(args.placed)
    check_utilization(check, placed, sizes, "placed")
    check_macros(check, placed, sizes)
    check_pins(check, placed, sizes)
    check_routing_settings(check, placed, args.flow)
    check_scan(check, placed)

    print(f"{check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
