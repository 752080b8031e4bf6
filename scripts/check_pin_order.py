#!/usr/bin/env python3
"""Hold the block's pins to the pin plan (specification, Floorplan, pin plan).

Reads a floorplan or layout DEF, or an abstract LEF, and checks that every bus stands in one run on
its edge with no other pin between its bits, bit 0 at the west end of the north and south edges and
at the south end of the west and east edges, the bits in order, every pin on its edge's
layer and on that layer's track grid, each interface's handshake pins together beside its bus, and
the hit fields and the triangle's side fields each in one run in the plan's order. Given two files,
it checks both and that their pins are the same. Any pin or line that it can't read fails it.

Usage: check_pin_order.py FILE [FILE]
"""
import re
import sys
from collections import defaultdict

# Layers and track grids (offset and pitch in um across the edge) of the edges
EDGES = {"north": ("M5", 0.012, 0.048), "south": ("M5", 0.012, 0.048),
         "west": ("M6", 0.016, 0.064), "east": ("M6", 0.016, 0.064)}

# Handshake pins that stand together beside their bus, and field runs in the plan's order
HANDSHAKES = {"fill_tdata": ["fill_tvalid", "fill_tready", "fill_tlast"],
              "tri_data": ["tri_valid", "tri_ready", "tri_error"]}
FIELD_RUNS = {"hit": (["hit_slot", "hit_triangle", "hit_tag"], ["hit_valid", "hit_ready"]),
              "triangle side": (["tri_tag", "tri_triangle", "tri_slot"], [])}
TOLERANCE = 0.0005


def read_def(text):
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not (die and units and section):
        raise ValueError("no DIEAREA, UNITS or PINS section")
    dbu = float(units.group(1))
    size = (int(die.group(3)) / dbu, int(die.group(4)) / dbu)
    pins = {}
    for entry in re.split(r"\n\s*-\s+", "\n" + section.group(2)):
        if not entry.strip():
            continue
        name = entry.split()[0]
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not (layer and place):
            raise ValueError(f"pin {name} has no layer or placement")
        x0, y0, x1, y1 = (int(layer.group(i)) for i in range(2, 6))
        px, py = int(place.group(1)), int(place.group(2))
        if place.group(3) not in ("N", "FN", "S", "FS"):
            raise ValueError(f"pin {name} is turned {place.group(3)}")
        pins[name] = (layer.group(1), (px + (x0 + x1) / 2) / dbu, (py + (y0 + y1) / 2) / dbu)
    if len(pins) != int(section.group(1)) - sum(1 for _ in re.finditer(r"\+ USE (POWER|GROUND)", section.group(2))):
        raise ValueError(f"read {len(pins)} pins of {section.group(1)}")
    return size, pins


def read_lef(text):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ValueError("no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layers = re.findall(r"LAYER (\S+) ;", body)
        rects = re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)
        if len(layers) != 1 or len(rects) != 1:
            raise ValueError(f"pin {name} has {len(layers)} layers and {len(rects)} shapes, not one each")
        x0, y0, x1, y1 = (float(value) for value in rects[0])
        pins[name] = (layers[0], (x0 + x1) / 2, (y0 + y1) / 2)
    declared = len(re.findall(r"^\s*PIN \S+", text, re.M))
    supplies = len(re.findall(r"USE (POWER|GROUND)", text))
    if not pins or len(pins) != declared - supplies:
        raise ValueError(f"read {len(pins)} signal pins of {declared} declared")
    return (float(size.group(1)), float(size.group(2))), pins


def read(path):
    with open(path) as handle:
        text = handle.read()
    if re.search(r"^DESIGN\s", text, re.M):
        return read_def(text)
    if re.search(r"^MACRO\s", text, re.M):
        return read_lef(text)
    raise ValueError("neither a DEF nor a LEF")


def split_name(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def check(path):
    """Return the failures and the notes for one file."""
    failures, notes = [], []
    try:
        (width, height), pins = read(path)
    except (OSError, ValueError) as error:
        return [f"{path}: unreadable: {error}"], notes

    # Edge of each pin, and its place along the edge (x on north and south, y on west and east)
    edges = defaultdict(list)
    for name, (layer, x, y) in pins.items():
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(distances, key=distances.get)
        if distances[edge] > 0.1:
            failures.append(f"{name} stands {distances[edge]:.3f} um inside the {edge} edge")
        wanted, offset, pitch = EDGES[edge]
        if layer != wanted:
            failures.append(f"{name} is on {layer}, the {edge} edge's pins on {wanted}")
        along = x if edge in ("north", "south") else y
        steps = (along - offset) / pitch
        if abs(steps - round(steps)) * pitch > TOLERANCE:
            failures.append(f"{name} at {along:.4f} um is off the {wanted} track grid ({offset} + k x {pitch} um)")
        edges[edge].append((along, name))
    order = {}
    for edge, entries in edges.items():
        entries.sort()
        for index, (along, name) in enumerate(entries):
            order[name] = (edge, index, along)

    # Buses: one edge, contiguous, in bit order at one pitch
    buses = defaultdict(dict)
    for name in pins:
        base, bit = split_name(name)
        if bit is not None:
            buses[base][bit] = name
    for base, bits in sorted(buses.items()):
        names = [bits[bit] for bit in sorted(bits)]
        if sorted(bits) != list(range(len(bits))):
            failures.append(f"{base}: bits {sorted(bits)[0]} to {sorted(bits)[-1]} are not 0 to {len(bits) - 1}")
        bus_edges = {order[name][0] for name in names}
        if len(bus_edges) != 1:
            failures.append(f"{base}: on {len(bus_edges)} edges ({', '.join(sorted(bus_edges))})")
            continue
        edge = bus_edges.pop()
        places = [order[name][2] for name in names]
        indices = [order[name][1] for name in names]
        back = sum(1 for a, b in zip(places, places[1:]) if b < a)
        steps = len(names) - 1
        low, high = min(indices), max(indices)
        foreign = [entry[1] for entry in edges[edge][low:high + 1] if split_name(entry[1])[0] != base]
        direction = "west to east" if edge in ("north", "south") else "south to north"
        problems = []
        if back:
            problems.append(f"turns back {back} time{'' if back == 1 else 's'} in {steps} steps")
        if foreign:
            problems.append(f"{len(foreign)} other pins among its bits, such as {foreign[0]}")
        pitches = sorted({round(b - a, 4) for a, b in zip(places, places[1:])})
        if problems:
            failures.append(f"{base}: {', '.join(problems)} (wanted bit 0 first, {direction})")
        else:
            pitch = f"{pitches[0]:.3f} um" if len(pitches) == 1 else f"{pitches[0]:.3f} to {pitches[-1]:.3f} um"
            notes.append(f"{base}: {len(names)} bits on the {edge} edge, {places[0]:.3f} to {places[-1]:.3f} um, "
                         f"{direction} at {pitch}")

    # A run of pins: contiguous on one edge, in the given order
    def run_of(names):
        present = [name for name in names if name in order]
        missing = [name for name in names if name not in order]
        if missing:
            return None, f"no pins {', '.join(missing[:3])}"
        edge_set = {order[name][0] for name in present}
        if len(edge_set) != 1:
            return None, "on more than one edge"
        indices = sorted(order[name][1] for name in present)
        if indices[-1] - indices[0] + 1 != len(indices):
            edge = edge_set.pop()
            between = [entry[1] for entry in edges[edge][indices[0]:indices[-1] + 1] if entry[1] not in present]
            return None, f"{len(between)} other pins between, such as {between[0]}"
        return (edge_set.pop(), indices[0], indices[-1]), None

    def members(prefix):
        return [name for name in pins if split_name(name)[0] == prefix]

    # Handshake pins together, beside their bus
    for bus, handshake in HANDSHAKES.items():
        span, problem = run_of(handshake)
        if problem:
            failures.append(f"{bus} handshake {', '.join(handshake)}: {problem}")
            continue
        whole, problem = run_of(members(bus) + handshake)
        if problem:
            failures.append(f"{bus} with its handshake: {problem}")
        elif span[1] != whole[1] and span[2] != whole[2]:
            failures.append(f"{bus} handshake {', '.join(handshake)}: among the bus's bits, not at an end")
        else:
            notes.append(f"{bus}: handshake {', '.join(handshake)} beside it")

    # Field runs in the plan's order, with their handshake beside them
    for label, (fields, handshake) in FIELD_RUNS.items():
        runs = []
        for field in fields:
            span, problem = run_of(members(field))
            if problem:
                failures.append(f"{label} fields: {field}: {problem}")
                break
            runs.append(span)
        else:
            if any(b[1] != a[2] + 1 or a[0] != b[0] for a, b in zip(runs, runs[1:])):
                failures.append(f"{label} fields: {', '.join(fields)} do not follow each other in that order")
                continue
            names = sum((members(field) for field in fields), [])
            if handshake:
                span, problem = run_of(handshake)
                whole, problem_whole = run_of(names + handshake)
                if problem or problem_whole:
                    failures.append(f"{label} handshake {', '.join(handshake)}: {problem or problem_whole}")
                    continue
                if span[1] != whole[1] and span[2] != whole[2]:
                    failures.append(f"{label} handshake {', '.join(handshake)}: among the fields, not at an end")
                    continue
            notes.append(f"{label} fields: {', '.join(fields)} in one run" +
                         (f", handshake {', '.join(handshake)} beside them" if handshake else ""))
    return failures, notes


def main():
    paths = sys.argv[1:]
    if len(paths) not in (1, 2):
        print(__doc__.strip().splitlines()[-1])
        return 2
    failed = False
    for path in paths:
        failures, notes = check(path)
        for note in notes:
            print(f"pin order: {path}: {note}")
        for failure in failures:
            print(f"pin order: FAIL {path}: {failure}")
        if failures:
            failed = True
        else:
            print(f"pin order: PASS {path}")
    if len(paths) == 2:
        try:
            first, second = (read(path)[1] for path in paths)
        except (OSError, ValueError) as error:
            print(f"pin order: FAIL unreadable: {error}")
            return 1
        differ = sorted(name for name in set(first) | set(second)
                        if name not in first or name not in second or first[name][0] != second[name][0]
                        or abs(first[name][1] - second[name][1]) > TOLERANCE
                        or abs(first[name][2] - second[name][2]) > TOLERANCE)
        if differ:
            failed = True
            print(f"pin order: FAIL the two files' pins differ at {len(differ)} pins, such as {differ[0]}")
        else:
            print(f"pin order: PASS both files have the same {len(first)} pins, in place and layer")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
