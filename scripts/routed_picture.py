# Routed layout picture

import argparse
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

# Unit colours by top-level instance prefix, with the dequantizers apart from the rest of the assembly unit
# Synthesis flattens the design, so only registers, macros and wrapper cells keep their unit's prefix.
# Every other logic cell is given the unit of the nearest named cell in the netlist (see attribute_units).
UNITS = [
    ("u_intake", "intake", 0xE6194B),
    ("u_fill", "fill", 0xF58231),
    ("u_stream", "stream", 0xC9A400),
    ("u_directory", "directory", 0x8FBF00),
    ("u_memo", "memo", 0x2E9E44),
    ("g_lane[0]", "lane 0", 0x3050D0),
    ("g_lane[1]", "lane 1", 0x2CB5D9),
    # Lanes 2 and 3 exist only in the three- and four-lane builds
    ("g_lane[2]", "lane 2", 0x7B9BFF),
    ("g_lane[3]", "lane 3", 0x00807A),
    ("u_assemble", "assemble", 0x9124B4),
    ("u_assemble.g_vertex", "dequantizers", 0xC08BE8),
    ("u_regs", "registers", 0xF032E6),
    ("u_reg_bridge", "register bridge", 0x9A6324),
    ("u_pass", "pass-through", 0x101070),
    ("resets", "resets", 0x800000),
]
RESET_PREFIXES = ("u_reset_sync", "u_cfg_reset_sync")
CLOCK_GROUP = ("clock", "clock tree", 0x707070)
SPARE_GROUP = ("spares", "spare cells", 0x000000)
OTHER_GROUP = ("other", "unattributed", 0xC0C0C0)
GROUP_NAMES = {
    "resets": "u_reset_sync, u_cfg_reset_sync and the top-level core_rst_flop",
    "clock": "clkbuf_*, memory_clock_*",
    "spares": "spare_*, the spare cell groups",
    "other": "flow-added cells that no named cell reaches",
}
MACRO_LABELS = {"u_stream": "stream", "u_memo": "memo", "u_directory": "directory"}

# Names that the flow gives to the cells it adds
CLOCK_NAME = re.compile(r"^(clkbuf_|clknet_|memory_clock_)")
SPARE_NAME = re.compile(r"^spare_")
PHYSICAL_NAME = re.compile(r"^(FILLER_|TAP_TAPCELL_|PHY_EDGE_ROW_)")

# Leave clock and scan pins and large nets (resets, enables) out of the walk from named cells, because
# they join every unit to every other
SHARED_PINS = {"CLK", "GCLK", "SE", "SI", "clk"}
LARGEST_NET = 48

ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FW": db.Trans.M45, "FS": db.Trans.M0, "FE": db.Trans.M135,
}


class LayoutError(Exception):
    pass


PROGRESS = "picture"


def report(message):
    print(f"{PROGRESS}: {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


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
                    sizes[macro] = (float(words[1]), float(words[3]), "BLOCK" if "fakeram" in macro else "CORE")
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def section_count(words, name, line_number):
    if len(words) != 3 or words[2] != ";":
        raise LayoutError(f"line {line_number}: unparsed {name} header")
    return int(words[1])


def read_def(path, sizes):
    """Components, pins and the cell connections of each net."""
    if not os.path.isfile(path):
        raise LayoutError(f"missing layout {path}")
    layout = {"die": None, "dbu": None, "cells": [], "pins": {}, "nets": []}
    counts = {}
    section = None
    pending = ""
    net_pins = None
    skipping = False
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            if section == "NETS":
                if skipping:
                    if line.rstrip().endswith(";"):
                        skipping = False
                    continue
                stripped = line.strip()
                if stripped.startswith("END NETS"):
                    section = None
                    counts["NETS_END"] = True
                    continue
                if stripped.startswith("- "):
                    net_pins = []
                    words = stripped.split()[2:]
                    counts["NETS_SEEN"] = counts.get("NETS_SEEN", 0) + 1
                elif net_pins is None:
                    raise LayoutError(f"line {line_number}: unparsed net line")
                else:
                    words = stripped.split()
                closed = False
                index = 0
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        if index + 3 >= len(words) or words[index + 3] != ")":
                            raise LayoutError(f"line {line_number}: unparsed net connection")
                        net_pins.append((words[index + 1], words[index + 2]))
                        index += 4
                        continue
                    if word in ("+", ";"):
                        closed = True
                        skipping = word == "+" and not stripped.endswith(";")
                        break
                    raise LayoutError(f"line {line_number}: unparsed net line")
                if closed:
                    layout["nets"].append(net_pins)
                    net_pins = None
                continue

            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise LayoutError(f"line {line_number}: unparsed die area")
                    layout["die_dbu"] = numbers
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    counts[section] = section_count(words, section, line_number)
                continue

            if words[:2] == ["END", section]:
                if pending:
                    raise LayoutError(f"line {line_number}: unfinished {section} entry")
                counts[f"{section}_END"] = True
                section = None
                continue
            pending = f"{pending} {line.strip()}" if pending else line.strip()
            if not pending.endswith(";"):
                continue
            entry = pending.split()
            pending = ""
            if entry[0] != "-":
                raise LayoutError(f"line {line_number}: unparsed {section} entry")
            if section == "COMPONENTS":
                add_component(layout, entry, sizes, line_number)
            else:
                add_pin(layout, entry, line_number)

    for section in ("COMPONENTS", "PINS", "NETS"):
        if not counts.get(f"{section}_END"):
            raise LayoutError(f"{path}: no complete {section} section")
    if layout["dbu"] is None or "die_dbu" not in layout:
        raise LayoutError(f"{path}: no units or die area")
    if len(layout["cells"]) != counts["COMPONENTS"]:
        raise LayoutError(f"{path}: {len(layout['cells'])} components read, header says {counts['COMPONENTS']}")
    if len(layout["pins"]) != counts["PINS"]:
        raise LayoutError(f"{path}: {len(layout['pins'])} pins read, header says {counts['PINS']}")
    if counts.get("NETS_SEEN") != counts["NETS"]:
        raise LayoutError(f"{path}: {counts.get('NETS_SEEN')} nets read, header says {counts['NETS']}")
    dbu = layout["dbu"]
    layout["die"] = db.DBox(*[value / dbu for value in layout["die_dbu"]])
    return layout


def add_component(layout, entry, sizes, line_number):
    name, master = entry[1], entry[2]
    if master not in sizes:
        raise LayoutError(f"line {line_number}: no view of cell {master}")
    for status in ("PLACED", "FIXED", "COVER"):
        if status in entry:
            at = entry.index(status)
            break
    else:
        raise LayoutError(f"line {line_number}: component {plain(name)} is not placed")
    if entry[at + 1] != "(" or entry[at + 4] != ")" or entry[at + 5] not in ORIENTATIONS:
        raise LayoutError(f"line {line_number}: unparsed placement of {plain(name)}")
    dbu = layout["dbu"]
    x = int(entry[at + 2]) / dbu
    y = int(entry[at + 3]) / dbu
    width, height, kind = sizes[master]
    if entry[at + 5] in ("W", "E", "FW", "FE"):
        width, height = height, width
    layout["cells"].append((name, master, kind, db.DBox(x, y, x + width, y + height)))


def add_pin(layout, entry, line_number):
    name = entry[1]
    dbu = layout["dbu"]
    shapes = []
    origin = None
    index = 2
    while index < len(entry):
        if entry[index] == "LAYER":
            # Skip an optional MASK or SPACING clause after the layer name
            numbers = []
            scan = index + 2
            while scan < len(entry) and len(numbers) < 4:
                if re.fullmatch(r"-?\d+", entry[scan]):
                    numbers.append(int(entry[scan]))
                scan += 1
            if len(numbers) != 4:
                raise LayoutError(f"line {line_number}: unparsed shape of pin {name}")
            shapes.append(db.Box(*numbers))
            index = scan
            continue
        if entry[index] in ("PLACED", "FIXED", "COVER") and origin is None:
            if entry[index + 1] != "(" or entry[index + 5] not in ORIENTATIONS:
                raise LayoutError(f"line {line_number}: unparsed placement of pin {name}")
            origin = db.Trans(int(entry[index + 2]), int(entry[index + 3])) * ORIENTATIONS[entry[index + 5]]
            index += 6
            continue
        index += 1
    boxes = []
    if origin is not None:
        for shape in shapes:
            box = shape.transformed(origin)
            boxes.append(db.DBox(box.left / dbu, box.bottom / dbu, box.right / dbu, box.top / dbu))
    layout["pins"][name] = boxes


def pass_through_band(layout):
    """Lowest and highest edge of the ray_state pins, which bound the pass-through band."""
    boxes = [box for name, pin_boxes in layout["pins"].items() if name.startswith("ray_state_")
             for box in pin_boxes]
    inputs = sum(1 for name in layout["pins"] if name.startswith("ray_state_in["))
    outputs = sum(1 for name in layout["pins"] if name.startswith("ray_state_out["))
    if not inputs or not outputs or not boxes:
        raise LayoutError("no placed ray_state_in and ray_state_out pins, so no pass-through band")
    low = min(box.bottom for box in boxes)
    high = max(box.top for box in boxes)
    report(f"pass-through band from {inputs} ray_state_in and {outputs} ray_state_out pins, "
           f"y {low:.2f} to {high:.2f} um")
    return low, high


def unit_prefix(name):
    """Group of a named cell, None for a cell that the flow added, or '' for a physical cell."""
    if PHYSICAL_NAME.match(name):
        return ""
    if CLOCK_NAME.match(name):
        return CLOCK_GROUP[0]
    if SPARE_NAME.match(name):
        return SPARE_GROUP[0]
    text = plain(name)
    if "." in text:
        prefix = text.split(".", 1)[0]
        if text.startswith("u_assemble.g_vertex["):
            return "u_assemble.g_vertex"
        if prefix in RESET_PREFIXES:
            return "resets"
        return prefix
    # A flip-flop of the top module itself, such as the core reset flip-flop
    if "$_" in text:
        return "resets"
    return None


def attribute_units(layout):
    """Unit of every logic cell: its prefix, else that of the nearest named cells in the netlist."""
    known = {unit[0] for unit in UNITS} | {CLOCK_GROUP[0], SPARE_GROUP[0]}
    group = {}
    prefixes = {}
    for name, master, kind, box in layout["cells"]:
        prefix = unit_prefix(name)
        if prefix == "":
            continue
        if prefix is not None:
            if prefix not in known:
                raise LayoutError(f"no colour for the instance prefix {prefix} (cell {plain(name)})")
            if kind == "CORE":
                prefixes[prefix] = prefixes.get(prefix, 0) + 1
        group[name] = prefix
    report("named cells by prefix: " + ", ".join(f"{prefix} {count}" for prefix, count in
                                                  sorted(prefixes.items(), key=lambda item: -item[1])))

    # Link the cells that share a small net, through data pins only
    neighbours = {}
    for net in layout["nets"]:
        members = [inst for inst, pin in net if inst != "PIN" and pin not in SHARED_PINS and inst in group]
        if len(members) < 2 or len(members) > LARGEST_NET:
            continue
        for inst in members:
            neighbours.setdefault(inst, set()).update(members)

    # Spread the units outwards one netlist step at a time, by majority of the labelled neighbours
    frontier = [name for name, prefix in group.items()
                if prefix is not None and prefix not in (CLOCK_GROUP[0], SPARE_GROUP[0])]
    step = 0
    while frontier:
        votes = {}
        for name in frontier:
            for other in neighbours.get(name, ()):
                if group[other] is None:
                    votes.setdefault(other, {}).setdefault(group[name], 0)
                    votes[other][group[name]] += 1
        for name, tally in votes.items():
            group[name] = max(sorted(tally), key=lambda prefix: tally[prefix])
        frontier = list(votes)
        step += 1 if votes else 0
    unreached = sum(1 for prefix in group.values() if prefix is None)
    attributed = sum(1 for name in group if unit_prefix(name) is None) - unreached
    report(f"{attributed} unnamed cells given the unit of their nearest named cells in {step} netlist steps, "
           f"{unreached} left unattributed")
    for name, prefix in group.items():
        if prefix is None:
            group[name] = OTHER_GROUP[0]
    return group, prefixes


def tint(colour, share):
    """Colour moved towards white by the given share."""
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    channels = [round(value + (255 - value) * share) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


class Picture:
    """A drawing in microns, one layer per colour, saved through KLayout's viewer."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = []
        self.text_generator = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, hollow=False, width=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, fill, fill if frame is None else frame, hollow, width))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def text(self, layer, string, x, y, height):
        magnification = height / self.text_generator.dheight()
        region = self.text_generator.text(string, self.layout.dbu, magnification)
        region.move(round(x / self.layout.dbu), round(y / self.layout.dbu))
        self.top.shapes(layer).insert(region)

    def text_width(self, string, height):
        magnification = height / self.text_generator.dheight()
        return self.text_generator.text(string, self.layout.dbu, magnification).bbox().width() * self.layout.dbu

    def save(self, path, area, width):
        height = round(width * area.height() / area.width())
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, hollow, line_width in self.layers:
            node = lay.LayerPropertiesNode()
            node.source_layer_index = index
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 1 if hollow else 0
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        if os.path.exists(path):
            os.remove(path)
        view.save_image_with_options(path, width, height, 0, 1, 0, area, False)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise LayoutError(f"the viewer wrote no picture to {path}")
        return height


def unit_layers(picture, share=0.0):
    """One layer for each unit, the clock tree and unattributed logic, with its legend entry."""
    layers = {}
    for prefix, label, colour in UNITS + [CLOCK_GROUP, SPARE_GROUP, OTHER_GROUP]:
        layers[prefix] = (picture.layer(tint(colour, share)), label, colour)
    return layers


def draw_cells(picture, layout, group, layers):
    drawn = {}
    for name, master, kind, box in layout["cells"]:
        if kind != "CORE" or name not in group:
            continue
        picture.box(layers[group[name]][0], box)
        drawn[group[name]] = drawn.get(group[name], 0) + 1
    return drawn


def draw_macros(picture, layout, fill_share, text_height):
    colours = {prefix: colour for prefix, label, colour in UNITS}
    fills = {prefix: picture.layer(tint(colours[prefix], fill_share)) for prefix in MACRO_LABELS}
    outline = picture.layer(0x303030, hollow=True, width=1)
    labels = picture.layer(0x202020)
    count = 0
    for name, master, kind, box in layout["cells"]:
        if kind != "BLOCK":
            continue
        text = plain(name)
        prefix = text.split(".", 1)[0]
        if prefix not in MACRO_LABELS:
            raise LayoutError(f"no unit for memory macro {text}")
        picture.box(fills[prefix], box)
        picture.box(outline, box)
        bank = re.search(r"g_bank\[(\d+)\]", text)
        label = MACRO_LABELS[prefix] + (f" {bank.group(1)}" if bank else "")
        width = picture.text_width(label, text_height)
        picture.text(labels, label, box.center().x - width / 2, box.center().y - text_height / 2, text_height)
        count += 1
    return count, outline


def draw_legend(picture, entries, left, top, columns, column_width, text_height):
    """Swatches with labels in rows below top; returns the lowest y used."""
    text_layer = picture.layer(0x202020)
    frame = picture.layer(0x606060, hollow=True)
    row_height = text_height * 1.8
    for index, (layer, label) in enumerate(entries):
        column = index % columns
        row = index // columns
        x = left + column * column_width
        y = top - (row + 1) * row_height
        swatch = db.DBox(x, y, x + text_height * 1.4, y + text_height * 1.1)
        picture.box(layer, swatch)
        picture.box(frame, swatch)
        picture.text(text_layer, label, x + text_height * 2.0, y, text_height)
    rows = (len(entries) + columns - 1) // columns
    return top - rows * row_height


def draw_scale(picture, x, y, length, text_height):
    """Scale bar with its length in microns, its left end at x and its top at y."""
    bar = picture.layer(0x202020)
    picture.box(bar, db.DBox(x, y - text_height * 0.4, x + length, y))
    picture.text(bar, f"{length:g} UM", x + length + text_height, y - text_height * 0.7, text_height)


def main():
    parser = argparse.ArgumentParser(description="Picture of the routed layout, cells coloured by unit")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--legend", help="also write the colour legend as text to this file")
    args = parser.parse_args()
    start = time.time()

    # Read the cell views and the layout
    sizes = read_sizes(args.platform)
    report(f"reading {args.def_path}")
    layout = read_def(args.def_path, sizes)
    report(f"read {len(layout['cells'])} components, {len(layout['pins'])} pins and {len(layout['nets'])} nets "
           f"in {time.time() - start:.0f} s")
    band_low, band_high = pass_through_band(layout)
    group, named = attribute_units(layout)

    # Draw the die, logic cells, memories and the band
    picture = Picture()
    die = layout["die"]
    die_frame = picture.layer(0x404040, hollow=True, width=1)
    picture.box(die_frame, die)
    layers = unit_layers(picture)
    drawn = draw_cells(picture, layout, group, layers)
    macros, macro_outline = draw_macros(picture, layout, 0.55, 2.2)
    band_layer = picture.layer(0x000000, hollow=True, width=3)
    band = db.DBox(die.left, band_low, die.right, band_high)
    picture.box(band_layer, band)
    report(f"drew {sum(drawn.values())} logic cells, {macros} memory macros and the band "
           f"{band.width():.1f} by {band.height():.1f} um")

    # Write the legend below the die
    text_height = die.width() / 85
    margin = die.width() / 60
    entries = [(layers[prefix][0], label) for prefix, label, colour in UNITS + [CLOCK_GROUP, SPARE_GROUP, OTHER_GROUP]
               if drawn.get(prefix)]
    entries.append((macro_outline, "SRAM macro, tinted by unit"))
    entries.append((band_layer, f"pass-through band (ray_state pins, {band.height():.1f} um)"))
    columns = 4
    column_width = (die.width() - margin) / columns
    bottom = draw_legend(picture, entries, die.left + margin / 2, die.bottom - margin, columns, column_width,
                         text_height)
    draw_scale(picture, die.left + margin / 2 + 2 * column_width, bottom + text_height, 50.0, text_height)
    area = db.DBox(die.left - margin, bottom - margin / 2, die.right + margin, die.top + margin)
    height = picture.save(args.out, area, args.width)
    report(f"wrote {args.out}, {args.width} x {height} px, {os.path.getsize(args.out) // 1024} kB")

    # List the colours for the text under the picture
    lines = []
    for prefix, label, colour in UNITS + [CLOCK_GROUP, SPARE_GROUP, OTHER_GROUP]:
        if drawn.get(prefix):
            lines.append(f"#{colour:06x}  {label:<16} {drawn[prefix]:>6} cells, {named.get(prefix, 0):>5} named  "
                         f"{GROUP_NAMES.get(prefix, prefix)}")
    lines.append(f"black outline  pass-through band, y {band_low:.2f} to {band_high:.2f} um")
    for line in lines:
        report(f"legend {line}")
    if args.legend:
        with open(args.legend, "w") as legend:
            legend.write("\n".join(lines) + "\n")
    report(f"done in {time.time() - start:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except (LayoutError, OSError, ValueError, IndexError) as error:
        print(f"{PROGRESS}: error: {error}", file=sys.stderr)
        sys.exit(1)
