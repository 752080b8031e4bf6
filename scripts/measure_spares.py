#!/usr/bin/env python3
"""Spare cell groups and metal revision ties of a layout."""

import argparse
import csv
import math
import os
import re
import sys
import time

REGIONS = ["intake", "lane0", "lane1", "lane2", "lane3", "memo", "assemble", "dequant", "fill", "regs", "bridge", "stream", "directory"]
MIX = [("nand2", "NAND2x1", 2), ("nor2", "NOR2x1", 2), ("inv", "INVx1", 2), ("buf", "BUFx2", 2),
       ("aoi22", "AOI22x1", 1), ("oai22", "OAI22x1", 1), ("xor2", "XOR2x2", 1), ("ao22", "AO22x1", 1),
       ("ao21", "AO21x1", 1), ("hold", "HB1xp67", 2), ("flop", "SDFHx1", 2), ("tiehi", "TIEHIx1", 1),
       ("tielo", "TIELOx1", 1)]
SPARE_SUFFIX = "_ASAP7_75t_L"
SPARE_NAME = re.compile(r"spare_(%s)_g(\d\d)_(%s)(\d+)\Z" % ("|".join(REGIONS), "|".join(kind for kind, _, _ in MIX)))
KIT_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
SITE = "asap7sc7p5t"
STAGE_EDGE_UM = 20.0
SAMPLE_STEP_UM = 0.5
METAL_REV_PREFIX = "u_regs.u_metal_rev."
METAL_REV_PAIRS = 8
TIE_MASTER = re.compile(r"(TIEHIx1|TIELOx1)_ASAP7_75t_(L|R|SL)\Z")
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "BLOCKAGES",
                    "FILLS", "PINPROPERTIES", "PROPERTYDEFINITIONS", "STYLES", "SLOTS", "BEGINEXT"}
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
EPSILON = 1e-6


class LayoutError(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def note(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def judge(self, name, passed, detail):
        self.note(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failures += not passed


def read_kit(flow_home):
    """Size, class and site of every cell in the kit's cell views."""
    cells = {}
    site = None
    for file_name in KIT_LEFS:
        path = os.path.join(flow_home, "platforms", "asap7", "lef", file_name)
        if not os.path.isfile(path):
            raise LayoutError(f"missing cell view {path}")
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]*?)\s*;", body, re.M)
            if not size or not kind:
                raise LayoutError(f"{path}: no SIZE or CLASS in MACRO {name}")
            cells[name] = (float(size.group(1)), float(size.group(2)), kind.group(1).split())
        match = re.search(r"^SITE %s\s*\n.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % SITE, text, re.S | re.M)
        if match:
            site = (float(match.group(1)), float(match.group(2)))
    if site is None:
        raise LayoutError(f"no SITE {SITE} in the cell views")
    return cells, site


def statements(handle, end_word, line_number):
    """The statements of a DEF section as word lists, up to its END line."""
    words = []
    for line in handle:
        line_number[0] += 1
        split = line.replace(";", " ; ").split()
        if not split:
            continue
        if split[0] == "END":
            if words or split[1:2] != [end_word]:
                raise LayoutError(f"line {line_number[0]}: '{line.strip()}' inside {end_word}, or a statement "
                                  f"before it has no ';'")
            return
        if split[0] == "-" and words:
            raise LayoutError(f"line {line_number[0]}: statement before it has no ';'")
        words.extend(split)
        while ";" in words:
            end = words.index(";")
            yield words[:end]
            words = words[end + 1:]
    raise LayoutError(f"file ends inside {end_word}")


def parse_point(words, index, scale):
    if words[index] != "(" or words[index + 3] != ")":
        raise ValueError(f"expected a point at '{' '.join(words[index:index + 4])}'")
    return float(words[index + 1]) / scale, float(words[index + 2]) / scale


def parse_component(words, scale):
    if len(words) < 3 or words[0] != "-":
        raise ValueError("not a component")
    name, master = words[1].replace("\\", ""), words[2]
    status, point, orient = "UNPLACED", None, None
    for index, word in enumerate(words):
        if word == "+" and words[index + 1] in ("PLACED", "FIXED", "FIRM", "COVER"):
            status = words[index + 1]
            point = parse_point(words, index + 2, scale)
            orient = words[index + 6]
            if orient not in ORIENTATIONS:
                raise ValueError(f"orientation {orient}")
    return {"name": name, "master": master, "status": status, "point": point, "orient": orient}


def parse_pin(words, scale):
    """A pin's name and the boxes of its ports in um, or None for a port without placement."""
    if len(words) < 2 or words[0] != "-":
        raise ValueError("not a pin")
    name = words[1].replace("\\", "")
    ports = [{"shapes": [], "place": None}]
    index = 2
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        keyword = words[index + 1]
        index += 2
        if keyword == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
        elif keyword == "LAYER":
            index += 1
            while words[index] != "(":
                index += 2 if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
            low, high = parse_point(words, index, scale), parse_point(words, index + 4, scale)
            ports[-1]["shapes"].append([low, high])
            index += 8
        elif keyword == "POLYGON":
            points = []
            index += 1
            while index < len(words) and words[index] != "+":
                if words[index] == "(":
                    x = points[-1][0] if words[index + 1] == "*" else float(words[index + 1]) / scale
                    y = points[-1][1] if words[index + 2] == "*" else float(words[index + 2]) / scale
                    points.append((x, y))
                    index += 4
                else:
                    index += 1
            ports[-1]["shapes"].append(points)
        elif keyword in ("PLACED", "FIXED", "COVER"):
            ports[-1]["place"] = (parse_point(words, index, scale), words[index + 4])
            index += 5
    boxes = []
    for port in ports:
        if not port["shapes"]:
            continue
        if port["place"] is None:
            boxes.append(None)
            continue
        (origin_x, origin_y), orient = port["place"]
        if orient not in ORIENTATIONS:
            raise ValueError(f"orientation {orient}")
        turned = [ORIENTATIONS[orient](x, y) for shape in port["shapes"] for x, y in shape]
        xs = [origin_x + x for x, _ in turned]
        ys = [origin_y + y for _, y in turned]
        boxes.append((min(xs), min(ys), max(xs), max(ys)))
    return name, boxes


def read_def(path, site):
    layout = {"scale": None, "die": None, "rows": [], "components": [], "pins": {}}
    declared = {}
    ended = False
    line_number = [0]
    with open(path) as handle:
        for line in handle:
            line_number[0] += 1
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            try:
                if keyword == "UNITS":
                    layout["scale"] = float(words[3])
                elif keyword == "DIEAREA":
                    low, high = parse_point(words, 1, layout["scale"]), parse_point(words, 5, layout["scale"])
                    layout["die"] = (low[0], low[1], high[0], high[1])
                elif keyword == "ROW":
                    layout["rows"].extend(parse_row(words, layout["scale"], site))
                elif keyword in ("COMPONENTS", "PINS"):
                    declared[keyword] = int(words[1])
                    parse = parse_component if keyword == "COMPONENTS" else parse_pin
                    for statement in statements(handle, keyword, line_number):
                        try:
                            item = parse(statement, layout["scale"])
                        except (ValueError, IndexError, TypeError) as error:
                            raise LayoutError(f"line {line_number[0]}: unparsed {keyword.lower()[:-1]} "
                                              f"'{' '.join(statement)[:120]}' ({error})") from None
                        if keyword == "COMPONENTS":
                            layout["components"].append(item)
                        else:
                            layout["pins"][item[0]] = item[1]
                elif keyword in SKIPPED_SECTIONS:
                    closing = "ENDEXT" if keyword == "BEGINEXT" else f"END {keyword}"
                    for skipped in handle:
                        line_number[0] += 1
                        if skipped.startswith(closing) or skipped.lstrip().startswith(closing):
                            break
                    else:
                        raise LayoutError(f"file ends inside {keyword}")
                elif keyword == "END" and words[1:2] == ["DESIGN"]:
                    ended = True
            except (ValueError, IndexError, TypeError) as error:
                raise LayoutError(f"line {line_number[0]}: unparsed '{line.strip()[:120]}' ({error})") from None
    if not ended:
        raise LayoutError("no END DESIGN, the file is cut short")
    if layout["scale"] is None or layout["die"] is None:
        raise LayoutError("no UNITS DISTANCE MICRONS or DIEAREA")
    if not layout["rows"]:
        raise LayoutError("no ROW")
    for keyword, found in (("COMPONENTS", len(layout["components"])), ("PINS", len(layout["pins"]))):
        if declared.get(keyword) != found:
            raise LayoutError(f"{keyword} declares {declared.get(keyword)} and holds {found}")
    return layout


def parse_row(words, scale, site):
    """ROW name site x y orient DO n BY m STEP sx sy, as one box per row of sites."""
    if len(words) < 6:
        raise ValueError("short ROW")
    name, x, y = words[1], float(words[3]) / scale, float(words[4]) / scale
    if words[2] != SITE:
        raise ValueError(f"site {words[2]}, expected {SITE}")
    columns, lines, step_x, step_y = 1, 1, 0.0, 0.0
    if len(words) > 6 and words[6] == "DO":
        columns, lines = int(words[7]), int(words[9])
        if len(words) > 10 and words[10] == "STEP":
            step_x, step_y = float(words[11]) / scale, float(words[12]) / scale
    width = columns * (step_x if columns > 1 else site[0])
    if columns > 1 and step_x <= 0 or lines > 1 and step_y <= 0:
        raise ValueError("ROW without a usable STEP")
    return [(name, x, y + line * step_y, x + width, y + line * step_y + site[1]) for line in range(lines)]


def cell_box(component, cells):
    width, height, _ = cells[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["point"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def parent(name):
    return name[:max(name.rfind("."), name.rfind("/"))]


def farthest_row_point(rows, band, groups):
    """Sampled row point farthest from its nearest group's box, with that distance, row and group."""
    worst = (-1.0, None, None, None)
    samples = 0
    boxes = list(groups.items())
    for name, x0, y0, x1, y1 in rows:
        y = 0.5 * (y0 + y1)
        pieces = [(x0, x1)]
        if band[1] <= y <= band[3]:
            pieces = [(low, high) for low, high in ((x0, min(x1, band[0])), (max(x0, band[2]), x1)) if high >= low]

        # Sort the groups by their height offset, so that the search stops at the first one beyond the best
        order = sorted(((max(0.0, box[1] - y, y - box[3]), number, box) for number, box in boxes))
        for low, high in pieces:
            count = max(1, int(math.floor((high - low) / SAMPLE_STEP_UM)))
            points = [low + index * SAMPLE_STEP_UM for index in range(count + 1) if low + index * SAMPLE_STEP_UM < high]
            points.append(high)
            for x in points:
                best, nearest = math.inf, None
                for dy, number, box in order:
                    if dy >= best:
                        break
                    dx = max(0.0, box[0] - x, x - box[2])
                    distance = math.hypot(dx, dy)
                    if distance < best:
                        best, nearest = distance, number
                samples += 1
                if best > worst[0]:
                    worst = (best, (x, y), name, nearest)
    return worst, samples


def main():
    parser = argparse.ArgumentParser(description="Spare cell groups and metal revision ties of a layout")
    parser.add_argument("--def", dest="layout", required=True, help="layout to measure")
    parser.add_argument("--out", default="build/own-checks/spares", help="report folder")
    parser.add_argument("--reach-um", type=float, default=25.0, help="largest distance from a row point to a group")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()
    report = Report()
    os.makedirs(args.out, exist_ok=True)
    start = time.time()
    try:
        status = measure(args, report, start)
    except LayoutError as error:
        report.judge("spares", False, f"{args.layout}: {error}")
        status = 1
    report.note(f"spares: {'FAIL' if status or report.failures else 'PASS'}")
    with open(os.path.join(args.out, "spares.txt"), "w") as output:
        output.write("\n".join(report.lines) + "\n")
    return 1 if status or report.failures else 0


def measure(args, report, start):
    # Read the kit and the layout
    if not os.path.isfile(args.layout):
        raise LayoutError("no such file")
    cells, site = read_kit(args.flow_home)
    report.note(f"spares: {len(cells)} kit cells, site {SITE} {site[0]:g} x {site[1]:g} um")
    report.note(f"spares: reading {args.layout}")
    layout = read_def(args.layout, site)
    components = layout["components"]
    rows = layout["rows"]
    report.note(f"spares: {len(components)} components, {len(rows)} rows, {len(layout['pins'])} pins "
                f"in {time.time() - start:.1f} s")

    # Find the pass-through band
    core = (min(r[1] for r in rows), min(r[2] for r in rows), max(r[3] for r in rows), max(r[4] for r in rows))
    ray_pins = {name: boxes for name, boxes in layout["pins"].items() if name.startswith("ray_state_")}
    if not ray_pins:
        raise LayoutError("no ray_state_* pins, so the pass-through band is unknown")
    unplaced = [name for name, boxes in ray_pins.items() if not boxes or None in boxes]
    if unplaced:
        raise LayoutError(f"{len(unplaced)} ray_state_* pins without a placed shape, {unplaced[0]} first")
    pin_boxes = [box for boxes in ray_pins.values() for box in boxes]
    middle = 0.5 * (layout["die"][0] + layout["die"][2])
    west = sum(1 for boxes in ray_pins.values() if boxes[0][2] < middle)
    band = (core[0] + STAGE_EDGE_UM, min(b[1] for b in pin_boxes), core[2] - STAGE_EDGE_UM, max(b[3] for b in pin_boxes))
    report.note(f"spares: core x {core[0]:.3f} to {core[2]:.3f} um, y {core[1]:.3f} to {core[3]:.3f} um")
    report.note(f"spares: pass-through band x {band[0]:.2f} to {band[2]:.2f} um, y {band[1]:.2f} to {band[3]:.2f} um, "
                f"from {len(ray_pins)} ray_state pins ({west} west, {len(ray_pins) - west} east) and "
                f"{STAGE_EDGE_UM:g} um in from the core's sides")

    # Count the layout's cells
    def is_cell(component):
        kit = cells.get(component["master"])
        if kit is None:
            return False
        kind = kit[2]
        return kind[0] == "CORE" and kind[1:2] not in (["SPACER"], ["WELLTAP"]) and not any(
            word.startswith("ENDCAP") for word in kind) and not component["master"].startswith(("FILLER", "TAPCELL"))

    logic = sum(1 for component in components if is_cell(component))
    macros = sum(1 for component in components if component["master"].startswith("fakeram"))
    physical = sum(1 for component in components if component["master"] in cells and not is_cell(component))
    other = len(components) - logic - macros - physical
    report.note("spares: cells are the kit's CORE cells less fillers and decaps (CORE SPACER), taps (CORE WELLTAP) "
                "and end caps (ENDCAP), and not the memories (fakeram*)")
    report.note(f"spares: {logic} cells, {macros} memories, {physical} fillers, decaps, taps and end caps"
                + (f", {other} components of no kit cell or memory" if other else ""))

    # Sort the spare cells into groups
    groups = {}
    misnamed = []
    regions_of = {}
    for component in components:
        if not component["name"].startswith("spare_"):
            continue
        match = SPARE_NAME.match(component["name"])
        if not match:
            misnamed.append(component["name"])
            continue
        region, number, kind, index = match.groups()
        component["kind"], component["index"] = kind, int(index)
        groups.setdefault((region, number), []).append(component)
        regions_of.setdefault(number, set()).add(region)
    spares = [c for members in groups.values() for c in members]
    if misnamed:
        report.judge("spare names", False, f"{len(misnamed)} spare_* cells outside spare_<region>_g<NN>_<kind><i>: "
                                           + ", ".join(misnamed[:5]))
    shared = sorted(number for number, regions in regions_of.items() if len(regions) > 1)
    if shared:
        report.judge("spare group numbers", False, "numbers used in more than one region: " + ", ".join(
            f"g{number} ({' '.join(sorted(regions_of[number]))})" for number in shared[:5]))
    share = 100.0 * len(spares) / logic if logic else 0.0
    numbers = sorted(regions_of)
    report.judge("spare groups", bool(spares),
                 f"{len(groups)} groups (g{numbers[0]} to g{numbers[-1]}), {len(spares)} spare cells, {share:.2f}% of "
                 f"{logic} cells" if spares else f"no spare_* cell among {len(components)} components")
    if not spares:
        return 1

    # Check each group's mix
    wanted = "".join(f", {count} {master}" for _, master, count in MIX)[2:]
    problems = []
    for (region, number), members in sorted(groups.items(), key=lambda item: item[0][1]):
        label = f"spare_{region}_g{number}"
        for kind, master, count in MIX:
            found = [c for c in members if c["kind"] == kind]
            indices = sorted(c["index"] for c in found)
            masters = sorted({c["master"] for c in found} - {master + SPARE_SUFFIX})
            if not found:
                problems.append(f"{label} has no {kind}")
            elif indices != list(range(count)):
                problems.append(f"{label} has {kind} {' '.join(map(str, indices))}, expected {count}")
            if masters:
                problems.append(f"{label} {kind} is {' '.join(masters)}, expected {master + SPARE_SUFFIX}")
    per_group = sum(count for _, _, count in MIX)
    if problems:
        detail = "; ".join(problems[:6]) + (f" and {len(problems) - 6} more" if len(problems) > 6 else "")
    else:
        detail = f"every group holds its {per_group} cells ({wanted}, all {SPARE_SUFFIX[1:]})"
    report.judge("spare mix", not problems, detail)

    # Check the placement status
    loose = [c for c in spares if c["status"] != "FIXED"]
    report.judge("spare fixed", not loose, f"{len(loose)} spare cells not FIXED: " + ", ".join(
        f"{c['name']} {c['status']}" for c in loose[:5]) if loose else f"all {len(spares)} spare cells FIXED")

    # Keep every spare out of the band
    unsized = [c for c in spares if c["point"] is not None and c["master"] not in cells]
    if unsized:
        report.judge("spare sizes", False, f"{len(unsized)} spare cells of no kit cell: {unsized[0]['name']} "
                                           f"{unsized[0]['master']}")
    placed = [c for c in spares if c["point"] is not None and c["master"] in cells]
    for component in placed:
        component["box"] = cell_box(component, cells)
    inside = [c for c in placed if overlaps(c["box"], band)]
    if inside:
        detail = f"{len(inside)} spare cells overlap the band: " + ", ".join(
            f"{c['name']} at ({c['box'][0]:.3f}, {c['box'][1]:.3f})" for c in inside[:5])
    elif placed:
        clearance = min(max(band[1] - c["box"][3], c["box"][1] - band[3], band[0] - c["box"][2], c["box"][0] - band[2])
                        for c in placed)
        detail = f"no spare cell overlaps the band, the nearest is {clearance:.2f} um clear of it"
    else:
        detail = "no placed spare cell"
    report.judge("spare band", not inside, detail)

    # Measure the group extents
    boxes = {}
    for (region, number), members in groups.items():
        members = [c for c in members if "box" in c]
        if members:
            boxes[f"g{number}"] = (min(c["box"][0] for c in members), min(c["box"][1] for c in members),
                                   max(c["box"][2] for c in members), max(c["box"][3] for c in members))
    if boxes:
        widest = max(boxes.items(), key=lambda item: item[1][2] - item[1][0])
        tallest = max(boxes.items(), key=lambda item: item[1][3] - item[1][1])
        report.note(f"spares: group extent up to {widest[1][2] - widest[1][0]:.2f} um wide ({widest[0]}) and "
                    f"{round((tallest[1][3] - tallest[1][1]) / site[1])} rows tall ({tallest[0]}), report only")

    # Measure the reach over every row point outside the band
    clock = time.time()
    (distance, point, row, nearest), samples = (math.inf, None, None, None), 0
    if boxes:
        (distance, point, row, nearest), samples = farthest_row_point(rows, band, boxes)
    report.note(f"spares: {samples} row points sampled every {SAMPLE_STEP_UM:g} um and at the row ends, "
                f"{len(boxes)} placed groups, in {time.time() - clock:.1f} s")
    if point is None:
        report.judge("spare reach", False, "no placed group")
    else:
        report.judge("spare reach", distance <= args.reach_um,
                     f"farthest row point {distance:.1f} um from a group at ({point[0]:.2f}, {point[1]:.3f}) in {row}, "
                     f"nearest {nearest}, at most {args.reach_um:g} um")

    # Count groups and cells per region
    table = os.path.join(args.out, "spare_groups.csv")
    with open(table, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["region", "groups", "cells"])
        report.note(f"spares: {'region':<10} {'groups':>6} {'cells':>6}")
        for region in REGIONS:
            found = [members for (name, _), members in groups.items() if name == region]
            # Lanes 2 and 3 exist only in the wider derivatives
            if not found and region in ("lane2", "lane3"):
                continue
            writer.writerow([region, len(found), sum(len(members) for members in found)])
            report.note(f"spares: {region:<10} {len(found):>6} {sum(len(members) for members in found):>6}")
    report.note(f"spares: {'total':<10} {len(groups):>6} {len(spares):>6}, table in {table}")

    # Check the metal revision tie pairs
    ties = [c for c in components if c["name"].startswith(METAL_REV_PREFIX) and TIE_MASTER.match(c["master"])]
    if not any(c["name"].startswith(METAL_REV_PREFIX) for c in components):
        report.judge("metal revision ties", False, f"no component under {METAL_REV_PREFIX}")
        return 0
    pairs = {}
    for component in ties:
        pairs.setdefault(parent(component["name"]), []).append(component)
    problems = []
    gaps = []
    for key, members in sorted(pairs.items()):
        kinds = sorted(TIE_MASTER.match(c["master"]).group(1) for c in members)
        if kinds != ["TIEHIx1", "TIELOx1"]:
            problems.append(f"{key} holds {' '.join(kinds)}")
            continue
        if any(c["point"] is None for c in members):
            problems.append(f"{key} is not placed")
            continue
        high, low = (cell_box(c, cells) for c in members)
        gap = max(high[0], low[0]) - min(high[2], low[2])
        if abs(high[1] - low[1]) > EPSILON:
            problems.append(f"{key} is in two rows, y {high[1]:.3f} and {low[1]:.3f}")
        elif gap < -EPSILON:
            problems.append(f"{key} overlaps by {-gap:.3f} um")
        elif gap > site[0] + EPSILON:
            problems.append(f"{key} is {gap:.3f} um apart")
        else:
            gaps.append(gap)
    if len(pairs) != METAL_REV_PAIRS:
        problems.insert(0, f"{len(pairs)} pairs of {len(ties)} ties, expected {METAL_REV_PAIRS}")
    report.judge("metal revision ties", not problems, "; ".join(problems[:5]) if problems else
                 f"{len(pairs)} TIEHI and TIELO pairs under {METAL_REV_PREFIX}, each in one row, "
                 f"{max(gaps):.3f} um apart at most, within one site")
    report.note(f"spares: done in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
