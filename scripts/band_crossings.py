# Pass-through band crossings

import argparse
import json
import math
import os
import re
import sys
import time

VERTICAL_LAYERS = ("M3", "M5", "M7")
LAYER_COLUMNS = VERTICAL_LAYERS + ("other",)
PASS_PREFIX = "ray_state_"
LANE_NAME = re.compile(r"^g_lane\[(\d+)\]")
CLOCK_NAME = re.compile(r"^(clkbuf_|clknet_|memory_clock_)")
SPARE_NAME = re.compile(r"^spare_")
PHYSICAL_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

# Pins and net sizes left out of the walk from named cells, as in the layout pictures, because clock,
# scan and large nets (resets, enables) join every unit to every other
SHARED_PINS = {"CLK", "GCLK", "SE", "SI", "clk"}
LARGEST_NET = 48

PROGRESS = "band crossings"
WINDOW_UM = 5.0

# Vertical pieces of one net within this many um of each other in x make one crossing, and may leave
# gaps of up to the second figure in y where a via or jog joins them
JOIN_UM = 5.0
GAP_UM = 0.1


class LayoutError(Exception):
    pass


def report(message):
    print(f"{PROGRESS}: {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


def percentiles(values, shares=(10, 50, 90)):
    if not values:
        return [None for share in shares]
    ordered = sorted(values)
    picked = []
    for share in shares:
        position = (len(ordered) - 1) * share / 100.0
        low = math.floor(position)
        high = min(low + 1, len(ordered) - 1)
        picked.append(ordered[low] + (ordered[high] - ordered[low]) * (position - low))
    return picked


def read_technology(path):
    """Direction, pitch, width and the wide-wire spacing table of each routing layer."""
    if not os.path.isfile(path):
        raise LayoutError(f"missing technology LEF {path}")
    layers = {}
    layer = None
    in_table = False
    with open(path) as lef:
        for line in lef:
            line = line.split("#", 1)[0]
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = {"name": words[1], "table": []}
                in_table = False
                continue
            if layer is None:
                continue
            if words[:2] == ["END", layer["name"]]:
                if layer.get("type") == "ROUTING":
                    layers[layer["name"]] = layer
                layer = None
                continue
            if words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "DIRECTION":
                layer["direction"] = words[1]
            elif words[0] == "PITCH":
                layer["pitch"] = float(words[1])
            elif words[0] == "WIDTH" and len(words) == 3 and words[2] == ";" and not in_table:
                layer["width"] = float(words[1])
            elif words[0] == "SPACING" and len(words) == 3 and not in_table:
                layer["spacing"] = float(words[1])
            elif words[0] == "SPACINGTABLE":
                in_table = True
            elif in_table and words[0] == "WIDTH":
                layer["table"].append((float(words[1]), float(words[2].rstrip(";"))))
                in_table = not line.rstrip().endswith(";")
    for name in VERTICAL_LAYERS:
        entry = layers.get(name)
        if entry is None or not all(key in entry for key in ("direction", "pitch", "width")):
            raise LayoutError(f"{path}: no direction, pitch or width for {name}")
        if entry["direction"] != "VERTICAL":
            raise LayoutError(f"{path}: {name} is {entry['direction']}, not VERTICAL")
    return layers


def spacing_to(layer, width):
    """Spacing that a minimum-width wire keeps from a wire of the given width."""
    spacing = layer.get("spacing", 0.0)
    for lower, value in layer["table"]:
        if width >= lower:
            spacing = max(spacing, value)
    return spacing


def read_sizes(platform):
    sizes = {}
    lef_dir = os.path.join(platform, "lef")
    files = [f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "R", "SL")]
    files += ["fakeram_256x64.lef", "fakeram_256x128.lef"]
    for file_name in files:
        path = os.path.join(lef_dir, file_name)
        if not os.path.isfile(path):
            raise LayoutError(f"missing cell view {path}")
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def transform(orient, dx, dy):
    return {"N": (dx, dy), "S": (-dx, -dy), "W": (-dy, dx), "E": (dy, -dx),
            "FN": (-dx, dy), "FS": (dx, -dy), "FW": (dy, dx), "FE": (-dy, -dx)}[orient]


def parse_component(entry, layout, sizes, line_number):
    name, master = entry[1], entry[2]
    for status in ("PLACED", "FIXED", "COVER"):
        if status in entry:
            at = entry.index(status)
            break
    else:
        if "UNPLACED" in entry:
            raise LayoutError(f"line {line_number}: component {plain(name)} is not placed")
        raise LayoutError(f"line {line_number}: unparsed component {plain(name)}")
    if entry[at + 1] != "(" or entry[at + 4] != ")" or entry[at + 5] not in ORIENTATIONS:
        raise LayoutError(f"line {line_number}: unparsed placement of {plain(name)}")
    if PHYSICAL_MASTER.match(master):
        return
    if master not in sizes:
        raise LayoutError(f"line {line_number}: no view of cell {master}")
    dbu = layout["dbu"]
    width, height = sizes[master]
    if entry[at + 5] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = int(entry[at + 2]) / dbu
    y = int(entry[at + 3]) / dbu
    layout["cells"][name] = (x + width / 2, y + height / 2, master)


def parse_pin(entry, layout, line_number):
    name = entry[1]
    dbu = layout["dbu"]
    shapes = []
    origin = None
    index = 2
    while index < len(entry):
        word = entry[index]
        if word == "LAYER":
            numbers = []
            scan = index + 2
            while scan < len(entry) and len(numbers) < 4:
                if re.fullmatch(r"-?\d+", entry[scan]):
                    numbers.append(int(entry[scan]))
                scan += 1
            if len(numbers) != 4:
                raise LayoutError(f"line {line_number}: unparsed shape of pin {name}")
            shapes.append(numbers)
            index = scan
            continue
        if word in ("PLACED", "FIXED", "COVER"):
            if entry[index + 1] != "(" or entry[index + 4] != ")" or entry[index + 5] not in ORIENTATIONS:
                raise LayoutError(f"line {line_number}: unparsed placement of pin {name}")
            origin = (int(entry[index + 2]), int(entry[index + 3]), entry[index + 5])
            index += 6
            continue
        index += 1
    boxes = []
    if origin is not None:
        x, y, orient = origin
        for x0, y0, x1, y1 in shapes:
            corners = [transform(orient, x0, y0), transform(orient, x1, y1)]
            xs = [x + corner[0] for corner in corners]
            ys = [y + corner[1] for corner in corners]
            boxes.append((min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu))
    layout["pins"][name] = boxes


def parse_special(statement, layout, line_number):
    """Vertical stripes of a supply net, as (layer, x, y0, y1, width) in um."""
    dbu = layout["dbu"]
    parts = re.split(r"\+ ROUTED |\bNEW ", statement)
    for part in parts[1:]:
        words = part.replace("+ SHAPE", "").split()
        if len(words) < 2 or not words[1].isdigit():
            raise LayoutError(f"line {line_number}: unparsed supply wire '{part.strip()[:60]}'")
        layer, width = words[0], int(words[1]) / dbu
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part)
        if not points:
            raise LayoutError(f"line {line_number}: unparsed supply wire '{part.strip()[:60]}'")
        if len(points) != 2 or width == 0:
            continue
        (x0, y0), (x1, y1) = points
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        if x0 == x1:
            low, high = sorted((int(y0), int(y1)))
            layout["stripes"].append((layer, int(x0) / dbu, low / dbu, high / dbu, width))


def net_runs(words, line_number, runs, band):
    """Vertical wire pieces of one routing statement that reach the band, as (layer, x, y0, y1) in dbu."""
    layer = words[0]
    index = 1
    previous = None
    low, high = band
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            fields = words[index + 1:close]
            if len(fields) not in (2, 3):
                raise LayoutError(f"line {line_number}: unparsed wire point")
            if previous is None and "*" in fields:
                raise LayoutError(f"line {line_number}: wire starts at a repeated coordinate")
            x = previous[0] if fields[0] == "*" else int(fields[0])
            y = previous[1] if fields[1] == "*" else int(fields[1])
            if previous is not None and x == previous[0] and y != previous[1]:
                bottom, top = sorted((previous[1], y))
                if top >= low and bottom <= high:
                    runs.append((layer, x, bottom, top))
            previous = (x, y)
            index = close + 1
        elif word == "RECT":
            if words[index + 1] != "(" or words[index + 6] != ")":
                raise LayoutError(f"line {line_number}: unparsed wire patch")
            index += 7
        elif word in ("TAPER", "VIRTUAL"):
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif re.fullmatch(r"[A-Za-z_][\w\[\]]*", word):
            # A via ends the wire at this point
            index += 1
        else:
            raise LayoutError(f"line {line_number}: unparsed wire '{' '.join(words)[:80]}'")


def read_def(path, sizes):
    if not os.path.isfile(path):
        raise LayoutError(f"missing layout {path}")
    layout = {"dbu": None, "die": None, "rows": [], "tracks": {}, "cells": {}, "pins": {}, "stripes": [],
              "nets": [], "band": None}
    counts = {}
    done = set()
    section = None
    pending = []
    pending_line = 0
    net = None
    routing = None

    def finish_net():
        if net is not None:
            layout["nets"].append(net)

    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            if section == "NETS":
                words = line.split()
                if not words:
                    continue
                if words[0] == "-":
                    finish_net()
                    net = {"name": words[1], "pins": [], "use": "SIGNAL", "runs": [], "routed": False}
                    routing = None
                    words = words[2:]
                    counts["NETS_SEEN"] = counts.get("NETS_SEEN", 0) + 1
                elif words[:2] == ["END", "NETS"]:
                    finish_net()
                    net = None
                    section = None
                    done.add("NETS")
                    continue
                elif net is None:
                    raise LayoutError(f"line {line_number}: unparsed line in NETS")
                if words and words[0] == "NEW":
                    if routing is None:
                        raise LayoutError(f"line {line_number}: NEW outside a routing statement")
                    rest = words[1:-1] if words[-1] == ";" else words[1:]
                    net_runs(rest, line_number, net["runs"], layout["band_dbu"])
                    continue
                index = 0
                while index < len(words):
                    word = words[index]
                    if word == "(" and routing is None:
                        if index + 3 >= len(words) or words[index + 3] != ")":
                            raise LayoutError(f"line {line_number}: unparsed net connection")
                        net["pins"].append((words[index + 1], words[index + 2]))
                        index += 4
                    elif word == "+" and index + 1 < len(words):
                        keyword = words[index + 1]
                        if keyword == "USE":
                            net["use"] = words[index + 2]
                            index += 3
                        elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                            routing = keyword
                            net["routed"] = True
                            rest = words[index + 2:]
                            if rest and rest[-1] == ";":
                                rest = rest[:-1]
                            net_runs(rest, line_number, net["runs"], layout["band_dbu"])
                            index = len(words)
                        elif keyword in ("SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN"):
                            index += 3
                        else:
                            raise LayoutError(f"line {line_number}: unparsed net attribute {keyword}")
                    elif word == ";":
                        index += 1
                    else:
                        raise LayoutError(f"line {line_number}: unparsed net line")
                continue

            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    layout["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise LayoutError(f"line {line_number}: unparsed die area")
                    layout["die"] = numbers
                elif words[0] == "ROW":
                    if len(words) < 11 or words[6] != "DO" or words[8] != "BY":
                        raise LayoutError(f"line {line_number}: unparsed row")
                    x, y = int(words[3]), int(words[4])
                    columns, step = int(words[7]), int(words[11]) if len(words) > 11 else 0
                    layout["rows"].append((x, y, x + columns * step))
                elif words[0] == "TRACKS":
                    if len(words) < 9 or words[3] != "DO" or words[5] != "STEP" or words[7] != "LAYER":
                        raise LayoutError(f"line {line_number}: unparsed tracks")
                    key = (words[8], words[1])
                    entry = (int(words[2]), int(words[4]), int(words[6]))
                    layout["tracks"].setdefault(key, set()).add(entry)
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    if len(words) != 3 or words[2] != ";":
                        raise LayoutError(f"line {line_number}: unparsed {words[0]} header")
                    if layout["dbu"] is None:
                        raise LayoutError(f"line {line_number}: {words[0]} before the UNITS line")
                    section = words[0]
                    counts[section] = int(words[1])
                    if section == "NETS":
                        if layout["band"] is None:
                            raise LayoutError(f"line {line_number}: NETS before the pass-through pins")
                        dbu = layout["dbu"]
                        layout["band_dbu"] = (round(layout["band"][0] * dbu), round(layout["band"][1] * dbu))
                    report(f"reading {section} ({counts[section]}) from line {line_number}")
                elif words[0] in ("BLOCKAGES", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS"):
                    section = "skip:" + words[0]
                continue

            if section.startswith("skip:"):
                if words[:2] == ["END", section[5:]]:
                    section = None
                continue
            if words[:2] == ["END", section]:
                if pending:
                    raise LayoutError(f"line {line_number}: unfinished {section} entry")
                done.add(section)
                if section == "PINS":
                    layout["band"] = pass_through_band(layout)
                section = None
                continue
            if not pending:
                pending_line = line_number
            pending.append(line.strip())
            if not pending[-1].endswith(";"):
                continue
            statement = " ".join(pending)
            pending = []
            entry = statement.split()
            if entry[0] != "-":
                raise LayoutError(f"line {pending_line}: unparsed {section} entry")
            if section == "COMPONENTS":
                counts["COMPONENTS_SEEN"] = counts.get("COMPONENTS_SEEN", 0) + 1
                parse_component(entry, layout, sizes, pending_line)
            elif section == "PINS":
                parse_pin(entry, layout, pending_line)
            elif section == "SPECIALNETS":
                counts["SPECIALNETS_SEEN"] = counts.get("SPECIALNETS_SEEN", 0) + 1
                if entry[1] in ("VDD", "VSS"):
                    parse_special(statement, layout, pending_line)

    # Check that every section was read whole
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if name not in done:
            raise LayoutError(f"{path}: no complete {name} section")
    if section is not None:
        raise LayoutError(f"{path}: the file ends inside {section}")
    if counts.get("COMPONENTS_SEEN") != counts["COMPONENTS"]:
        raise LayoutError(f"{path}: {counts.get('COMPONENTS_SEEN')} components read, header says {counts['COMPONENTS']}")
    if len(layout["pins"]) != counts["PINS"]:
        raise LayoutError(f"{path}: {len(layout['pins'])} pins read, header says {counts['PINS']}")
    if counts.get("SPECIALNETS_SEEN") != counts["SPECIALNETS"]:
        raise LayoutError(f"{path}: {counts.get('SPECIALNETS_SEEN')} supply nets read, header says "
                          f"{counts['SPECIALNETS']}")
    if counts.get("NETS_SEEN") != counts["NETS"]:
        raise LayoutError(f"{path}: {counts.get('NETS_SEEN')} nets read, header says {counts['NETS']}")
    if layout["die"] is None or not layout["rows"]:
        raise LayoutError(f"{path}: no die area or rows")
    for name in VERTICAL_LAYERS:
        if (name, "X") not in layout["tracks"]:
            raise LayoutError(f"{path}: no X tracks for {name}")
    if not [stripe for stripe in layout["stripes"] if stripe[0] in VERTICAL_LAYERS]:
        raise LayoutError(f"{path}: no vertical VDD or VSS stripes on {', '.join(VERTICAL_LAYERS)}")
    return layout


def pass_through_band(layout):
    """Lowest and highest edge of the ray_state pins, as the layout measurement takes them."""
    boxes = [box for name, pin_boxes in layout["pins"].items() if name.startswith(PASS_PREFIX) for box in pin_boxes]
    inputs = sum(1 for name in layout["pins"] if name.startswith(PASS_PREFIX + "in["))
    outputs = sum(1 for name in layout["pins"] if name.startswith(PASS_PREFIX + "out["))
    if not inputs or not outputs or not boxes:
        raise LayoutError(f"no placed {PASS_PREFIX}in and {PASS_PREFIX}out pins, so no pass-through band")
    low = min(box[1] for box in boxes)
    high = max(box[3] for box in boxes)
    report(f"band from {inputs} {PASS_PREFIX}in and {outputs} {PASS_PREFIX}out pins, y {low:.3f} to {high:.3f} um")
    return low, high


def unit_of(name):
    """Group of a named cell, or None for a cell that the flow or synthesis named."""
    text = plain(name)
    if CLOCK_NAME.match(text):
        return "clock tree"
    if SPARE_NAME.match(text):
        return "spares"
    match = LANE_NAME.match(text)
    if match:
        return f"lane {match.group(1)}"
    if text.startswith("u_assemble.g_vertex["):
        return "u_assemble.g_vertex"
    if "." in text:
        return text.split(".", 1)[0]
    return None


def attribute_cells(layout):
    """Unit of every logic cell: its own prefix, else that of the nearest named cells in the netlist."""
    group = {name: unit_of(name) for name in layout["cells"]}
    neighbours = {}
    for net in layout["nets"]:
        members = [inst for inst, pin in net["pins"] if inst != "PIN" and pin not in SHARED_PINS and inst in group]
        if len(members) < 2 or len(members) > LARGEST_NET:
            continue
        for inst in members:
            neighbours.setdefault(inst, set()).update(members)
    frontier = [name for name, unit in group.items() if unit is not None and unit not in ("clock tree", "spares")]
    steps = 0
    while frontier:
        votes = {}
        for name in frontier:
            for other in neighbours.get(name, ()):
                if group[other] is None:
                    tally = votes.setdefault(other, {})
                    tally[group[name]] = tally.get(group[name], 0) + 1
        for name, tally in votes.items():
            group[name] = max(sorted(tally), key=lambda unit: tally[unit])
        frontier = list(votes)
        steps += 1 if votes else 0
    unreached = sum(1 for unit in group.values() if unit is None)
    report(f"unnamed cells given the unit of their nearest named cells in {steps} netlist steps, "
           f"{unreached} left without a unit")
    return {name: unit or "unattributed" for name, unit in group.items()}


def net_owner(units):
    """Lane of a net from the units of its cells, else its first other unit."""
    lanes = sorted({unit for unit in units if unit.startswith("lane ")})
    if len(lanes) == 1:
        return lanes[0]
    if lanes:
        return "several lanes"
    others = sorted(unit for unit in set(units) if unit)
    return "other: " + (others[0] if others else "unnamed cells")


def find_crossings(layout):
    """Every net that spans the band with one vertical run, or has pins north and south of it."""
    dbu = layout["dbu"]
    low, high = layout["band_dbu"]
    band_low, band_high = layout["band"]
    crossings = []
    for net in layout["nets"]:
        if net["use"] not in ("SIGNAL", "CLOCK"):
            continue

        # Group the vertical pieces by position, and keep each group whose pieces together span the band
        # A crossing often changes layer or jogs a few tracks inside the band, so the pieces of one
        # crossing are joined across layers and nearby tracks, and the crossing is given the layer that
        # carries most of its length in the band.
        pieces = sorted(net["runs"], key=lambda piece: piece[1])
        groups = []
        for piece in pieces:
            if groups and piece[1] - groups[-1][-1][1] <= JOIN_UM * dbu:
                groups[-1].append(piece)
            else:
                groups.append([piece])
        wires = []
        for group in groups:
            spans = sorted((max(bottom, low), min(top, high)) for layer, x, bottom, top in group)
            reach = low
            for bottom, top in spans:
                if bottom > reach + GAP_UM * dbu:
                    break
                reach = max(reach, top)
            if reach < high:
                continue
            lengths = {}
            for layer, x, bottom, top in group:
                name = layer if layer in VERTICAL_LAYERS else "other"
                lengths[name] = lengths.get(name, 0) + min(top, high) - max(bottom, low)
            main = max(sorted(lengths), key=lambda name: lengths[name])
            middle = sum(x * (min(top, high) - max(bottom, low)) for layer, x, bottom, top in group) / \
                max(1, sum(min(top, high) - max(bottom, low) for layer, x, bottom, top in group))
            wires.append((main, middle / dbu, len(lengths) > 1))

        # Place the net's pins north or south of the band
        north = south = False
        for inst, pin in net["pins"]:
            if inst == "PIN":
                boxes = layout["pins"].get(pin, [])
                if not boxes:
                    continue
                y = (boxes[0][1] + boxes[0][3]) / 2
            else:
                cell = layout["cells"].get(inst)
                if cell is None:
                    continue
                y = cell[1]
            north |= y > band_high
            south |= y < band_low
        if not wires and not (north and south):
            continue
        if not wires:
            wires = [("other", None, False)]
        crossings.append({"net": net, "wires": wires, "both_sides": north and south})
    return crossings


def count_crossings(crossings, layout, owner_of):
    """Nets and wires per owner and layer, and the crossing x of each owner."""
    table = {}
    for crossing in crossings:
        owner = owner_of(crossing["net"])
        row = table.setdefault(owner, {"nets": 0, "wires": {layer: 0 for layer in LAYER_COLUMNS},
                                       "net_layers": {layer: 0 for layer in LAYER_COLUMNS}, "x": []})
        row["nets"] += 1
        for layer in sorted({wire[0] for wire in crossing["wires"]}):
            row["net_layers"][layer] += 1
        for layer, x, mixed in crossing["wires"]:
            row["wires"][layer] += 1
            row["mixed"] = row.get("mixed", 0) + mixed
            if x is not None:
                row["x"].append(x)
    return table


def strap_supply(layout, technology, width):
    """Free vertical tracks per layer in the band, per um and over the given width."""
    dbu = layout["dbu"]
    band_low, band_high = layout["band"]
    rows = layout["rows"]
    core_left = min(row[0] for row in rows) / dbu
    core_right = max(row[2] for row in rows) / dbu
    core_width = core_right - core_left
    supply = {}
    for name in VERTICAL_LAYERS:
        layer = technology[name]
        positions = set()
        for start, count, step in layout["tracks"][(name, "X")]:
            positions.update(start + index * step for index in range(count))
        tracks = sorted(position / dbu for position in positions if core_left * dbu <= position <= core_right * dbu)
        stripes = [stripe for stripe in layout["stripes"]
                   if stripe[0] == name and stripe[2] < band_high and stripe[3] > band_low]
        blocked = set()
        for layer_name, x, bottom, top, stripe_width in stripes:
            reach = stripe_width / 2 + spacing_to(layer, stripe_width) + layer["width"] / 2
            blocked.update(track for track in tracks if abs(track - x) < reach - 1e-6)
        per_um = len(tracks) / core_width
        free_per_um = (len(tracks) - len(blocked)) / core_width
        supply[name] = {
            "pitch_um": layer["pitch"], "tracks": len(tracks), "stripes": len(stripes), "strap_tracks": len(blocked),
            "strap_share_pct": 100.0 * len(blocked) / len(tracks), "tracks_per_um": per_um,
            "free_per_um": free_per_um * (1 - layout["reserve"]),
            "free_at_width": free_per_um * (1 - layout["reserve"]) * width,
        }
    return core_left, core_right, supply


def read_reserve(path):
    if not os.path.isfile(path):
        raise LayoutError(f"missing routing stage {path}")
    reserves = []
    with open(path) as script:
        for line in script:
            match = re.match(r"^\s*set_global_routing_layer_adjustment\s+(\S+)\s+([\d.]+)\s*$", line)
            if match:
                reserves.append((match.group(1), float(match.group(2))))
    if len(reserves) != 1:
        raise LayoutError(f"{path}: expected one set_global_routing_layer_adjustment, found {len(reserves)}")
    return reserves[0]


def format_x(values):
    return " ".join("--" if value is None else f"{value:6.1f}" for value in values)


def main():
    parser = argparse.ArgumentParser(description="Nets that cross the pass-through band, per lane and layer, "
                                                 "against the band's vertical tracks")
    parser.add_argument("layout", help="routed DEF")
    parser.add_argument("--width", type=float, help="core width in um for the supply (default: the layout's own)")
    parser.add_argument("--lanes", type=int, default=3, help="lane count of the scaled budget")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--route-script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                               "flow", "route.tcl"),
                        help="routing stage, for the router's capacity reserve")
    parser.add_argument("--json", help="write the figures here")
    args = parser.parse_args()
    start = time.time()

    # Read the technology, the cell sizes and the router's reserve
    technology = read_technology(os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef"))
    sizes = read_sizes(args.platform)
    layers, reserve = read_reserve(args.route_script)
    report(f"router reserve {100 * reserve:.0f}% on {layers}, from {os.path.normpath(args.route_script)}")

    # Read the layout
    report(f"reading {args.layout}")
    layout = read_def(args.layout, sizes)
    layout["reserve"] = reserve
    band_low, band_high = layout["band"]
    report(f"read {len(layout['cells'])} logic cells and macros, {len(layout['nets'])} nets, "
           f"{len(layout['stripes'])} supply stripes in {time.time() - start:.0f} s")

    # Find the lane cells
    lanes = {}
    for name, (x, y, master) in layout["cells"].items():
        unit = unit_of(name)
        if unit and unit.startswith("lane "):
            lanes.setdefault(unit, []).append((x, y))
    if not lanes:
        raise LayoutError("no cells named g_lane[i], so no lane to count")
    lane_names = sorted(lanes, key=lambda unit: int(unit.split()[1]))
    report("named lane cells: " + ", ".join(f"{lane} {len(lanes[lane])}" for lane in lane_names))
    attributed = attribute_cells(layout)

    # Find the crossings
    crossings = find_crossings(layout)
    report(f"{len(crossings)} nets cross the band, {sum(len(item['wires']) for item in crossings)} crossing wires")

    def named_owner(net):
        units = [unit_of(inst) or "" for inst, pin in net["pins"] if inst != "PIN"]
        if net["use"] == "CLOCK":
            return "other: clock nets"
        owner = net_owner(units)
        if owner == "other: unnamed cells" and any(inst == "PIN" for inst, pin in net["pins"]):
            return "other: ports"
        return owner

    def attributed_owner(net):
        if net["use"] == "CLOCK":
            return "other: clock nets"
        return net_owner([attributed.get(inst, "") for inst, pin in net["pins"] if inst != "PIN"])

    tables = {"named": count_crossings(crossings, layout, named_owner),
              "attributed": count_crossings(crossings, layout, attributed_owner)}

    # Work out the supply at the layout's own width and at the requested one
    rows = layout["rows"]
    own_width = (max(row[2] for row in rows) - min(row[0] for row in rows)) / layout["dbu"]
    width = args.width or own_width
    if width <= 0:
        raise LayoutError(f"width {width} um is not positive")
    core_left, core_right, supply = strap_supply(layout, technology, width)
    for name in VERTICAL_LAYERS:
        supply[name]["free_at_own_width"] = supply[name]["free_per_um"] * own_width

    # Print the band and the supply
    print()
    print(f"Layout {args.layout}")
    print(f"Band y {band_low:.3f} to {band_high:.3f} um ({band_high - band_low:.2f} um), "
          f"core x {core_left:.3f} to {core_right:.3f} um ({own_width:.3f} um)")
    print()
    print(f"Vertical track supply in the band, less straps and the {100 * reserve:.0f}% reserve")
    print(f"{'layer':6} {'pitch':>6} {'tracks':>7} {'straps':>7} {'strap':>7} {'strap':>6} {'free':>8} "
          f"{'free at':>9} {'free at':>9}")
    print(f"{'':6} {'um':>6} {'':>7} {'':>7} {'tracks':>7} {'share':>6} {'per um':>8} "
          f"{own_width:>7.2f}um {width:>7.2f}um")
    for name in VERTICAL_LAYERS:
        entry = supply[name]
        print(f"{name:6} {entry['pitch_um']:6.3f} {entry['tracks']:7d} {entry['stripes']:7d} {entry['strap_tracks']:7d} "
              f"{entry['strap_share_pct']:5.1f}% {entry['free_per_um']:8.2f} {entry['free_at_own_width']:9.0f} "
              f"{entry['free_at_width']:9.0f}")

    # Print the crossings per owner and layer, for both ways of giving a net its lane
    for mode, title in (("named", "a pin on a cell named g_lane[i]"),
                        ("attributed", "a pin on a cell of lane i, unnamed cells given their nearest named unit")):
        table = tables[mode]
        print()
        print(f"Crossings by {title}")
        print(f"{'owner':34} {'nets':>6} " + " ".join(f"{layer:>6}" for layer in LAYER_COLUMNS) +
              f" {'wires':>6}   x p10 p50 p90 (um)")
        order = [lane for lane in lane_names if lane in table] + sorted(key for key in table if key not in lane_names)
        for owner in order:
            row = table[owner]
            wires = sum(row["wires"].values())
            print(f"{owner:34} {row['nets']:6d} " + " ".join(f"{row['wires'][layer]:6d}" for layer in LAYER_COLUMNS) +
                  f" {wires:6d}   {format_x(percentiles(row['x']))}")
        total = {layer: sum(row["wires"][layer] for row in table.values()) for layer in LAYER_COLUMNS}
        print(f"{'total':34} {sum(row['nets'] for row in table.values()):6d} " +
              " ".join(f"{total[layer]:6d}" for layer in LAYER_COLUMNS) + f" {sum(total.values()):6d}")
        mixed = sum(row.get("mixed", 0) for row in table.values())
        print(f"{mixed} of the crossing wires change layer inside the band, and count on the layer that "
              f"carries most of their length there")

    # Print where the lane cells stand
    print()
    print("Lane cells, x and y p10 p50 p90 (um)")
    lane_cells = {}
    for lane in lane_names:
        named_x = percentiles([x for x, y in lanes[lane]])
        named_y = percentiles([y for x, y in lanes[lane]])
        members = [layout["cells"][name] for name, unit in attributed.items() if unit == lane]
        all_x = percentiles([cell[0] for cell in members])
        all_y = percentiles([cell[1] for cell in members])
        lane_cells[lane] = {"named": len(lanes[lane]), "named_x": named_x, "named_y": named_y,
                            "attributed": len(members), "attributed_x": all_x, "attributed_y": all_y}
        print(f"{lane:8} named {len(lanes[lane]):6d}  x {format_x(named_x)}  y {format_x(named_y)}")
        print(f"{'':8} all   {len(members):6d}  x {format_x(all_x)}  y {format_x(all_y)}")

    # Find the densest stretch of crossings on each layer
    print()
    print(f"Densest {WINDOW_UM:g} um of crossing wires, all owners, against the free tracks there")
    windows = {}
    for name in VERTICAL_LAYERS:
        xs = sorted(x for crossing in crossings for layer, x, mixed in crossing["wires"] if layer == name and x is not None)
        best = (0, core_left)
        first = 0
        for last, x in enumerate(xs):
            while xs[first] < x - WINDOW_UM:
                first += 1
            if last - first + 1 > best[0]:
                best = (last - first + 1, x - WINDOW_UM)
        free = supply[name]["free_per_um"] * WINDOW_UM
        windows[name] = {"wires": best[0], "x_um": [best[1], best[1] + WINDOW_UM], "free": free,
                         "use_pct": 100.0 * best[0] / free}
        print(f"{name:6} {best[0]:4d} wires in x {best[1]:6.1f} to {best[1] + WINDOW_UM:6.1f} um, "
              f"{free:5.1f} tracks free, {100.0 * best[0] / free:5.1f}%")

    # Scale to the lane count and set against the supply
    budgets = {}
    for mode in ("named", "attributed"):
        table = tables[mode]
        lane_rows = [table[lane] for lane in lane_names if lane in table]
        if not lane_rows:
            raise LayoutError(f"no net of a lane crosses the band ({mode} lane cells)")
        budget = {}
        for name in LAYER_COLUMNS:
            per_lane = [row["wires"][name] for row in lane_rows]
            shared = sum(row["wires"][name] for owner, row in table.items() if owner not in lane_names)
            mean = sum(per_lane) / len(lane_names)
            scaled = mean * args.lanes + shared
            free = supply[name]["free_at_width"] if name in supply else None
            budget[name] = {"per_lane": per_lane, "mean_lane": mean, "worst_lane": max(per_lane), "shared": shared,
                            "scaled": scaled, "scaled_worst": max(per_lane) * args.lanes + shared, "free": free}
            if free:
                per_um = supply[name]["free_per_um"]
                budget[name]["use_pct"] = 100.0 * scaled / free
                budget[name]["use_worst_pct"] = 100.0 * budget[name]["scaled_worst"] / free
                budget[name]["lane_span_um"] = max(per_lane) / per_um
                left_per_um = per_um - shared / width
                budget[name]["lane_span_after_shared_um"] = max(per_lane) / left_per_um if left_per_um > 0 else None
        budgets[mode] = budget

        print()
        print(f"Budget at {args.lanes} lanes and {width:.2f} um ({mode} lanes): {args.lanes} x the mean lane's "
              f"crossing wires, plus the other crossings unchanged")
        print(f"{'layer':6} " + " ".join(f"{lane:>7}" for lane in lane_names) +
              f" {'other':>7} {'scaled':>7} {'free':>7} {'use':>7} {'worst':>7} {'lane':>8} {'lane span':>10}")
        print(f"{'':6} " + " ".join(f"{'':>7}" for lane in lane_names) +
              f" {'':>7} {'wires':>7} {'tracks':>7} {'':>7} {'lane use':>7} {'span um':>8} {'w/ other':>10}")
        for name in LAYER_COLUMNS:
            entry = budget[name]
            cells = " ".join(f"{count:7d}" for count in entry["per_lane"])
            if entry["free"]:
                after = entry["lane_span_after_shared_um"]
                print(f"{name:6} {cells} {entry['shared']:7d} {entry['scaled']:7.0f} {entry['free']:7.0f} "
                      f"{entry['use_pct']:6.1f}% {entry['use_worst_pct']:6.1f}% {entry['lane_span_um']:8.1f} "
                      f"{'full' if after is None else f'{after:.1f}':>10}")
            else:
                print(f"{name:6} {cells} {entry['shared']:7d} {entry['scaled']:7.0f} {'--':>7} {'--':>7} {'--':>7} "
                      f"{'--':>8} {'--':>10}")

    # Write the figures
    if args.json:
        figures = {
            "layout": os.path.abspath(args.layout), "band_um": [band_low, band_high],
            "core_x_um": [core_left, core_right], "width_um": width, "lanes": args.lanes, "reserve": reserve,
            "supply": supply, "lane_cells": lane_cells, "budget": budgets, "densest_window": windows,
            "crossings": {mode: {owner: {"nets": row["nets"], "wires": row["wires"], "net_layers": row["net_layers"],
                                         "x_p10_p50_p90": percentiles(row["x"])}
                                 for owner, row in table.items()} for mode, table in tables.items()},
        }
        with open(args.json, "w") as output:
            json.dump(figures, output, indent=1)
        report(f"wrote {args.json}")
    report(f"done in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LayoutError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"{PROGRESS}: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
