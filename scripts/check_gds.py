"""GDS readback of the hand-off views."""

import argparse
import collections
import fnmatch
import os
import re
import sys

import klayout.db as db

failures = []


def note(message):
    print(f"views-check: gds: {message}", flush=True)


def fail(message):
    failures.append(message)
    note(f"FAIL {message}")


def layer_names(paths):
    """Name each layer from the kit's layer map and layer properties, the map first."""
    names = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
            names.setdefault((int(layer), int(datatype)), name)
        for layer, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+(.*?)</name>", text):
            names.setdefault((int(layer), int(datatype)), " ".join(name.split()))
    return names


def lef_pins(path, top):
    with open(path) as stream:
        text = stream.read()
    macro = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}", text, re.S | re.M)
    if macro is None:
        return None
    return set(re.findall(r"^\s*PIN (\S+)", macro.group(1), re.M))


def netlist_cells(path, top):
    """Count the instances of each cell type in the top module."""
    cells = collections.Counter()
    inside = False
    keywords = {"input", "output", "inout", "wire", "assign", "module", "endmodule"}
    with open(path) as stream:
        for line in stream:
            if line.startswith(f"module {top} ") or line.startswith(f"module {top}("):
                inside = True
            elif line.startswith("endmodule"):
                inside = False
            elif inside:
                match = re.match(r"^\s+([A-Za-z_]\w*)\s+(\\\S+\s|\w+)\s*\(", line)
                if match and match.group(1) not in keywords:
                    cells[match.group(1)] += 1
    return cells


def main():
    parser = argparse.ArgumentParser(description="Read back the hand-off GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", action="append", required=True,
                        help="the kit's KLayout technology or layer properties, which name the layers")
    parser.add_argument("--empty", action="append", default=[], help="cell pattern that may have no layout")
    args = parser.parse_args()

    for path in [args.gds, args.lef, args.netlist] + args.layers:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
    if failures:
        return 1

    # Read the GDS
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        fail(f"{os.path.basename(args.gds)} did not read: {error}")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    note(f"read {os.path.basename(args.gds)}: {layout.cells()} cells, database unit {layout.dbu} um, top cells {', '.join(tops)}")
    top = layout.cell(args.top)
    if top is None or tops != [args.top]:
        fail(f"the only top cell must be {args.top}")
        return 1
    box = top.dbbox()
    note(f"top {args.top}: {box.width():.3f} x {box.height():.3f} um, origin {box.left:.3f} {box.bottom:.3f}")

    # List the layers that hold shapes
    names = layer_names(args.layers)
    named = []
    unnamed = []
    for index in layout.layer_indexes():
        if top.begin_shapes_rec(index).at_end():
            continue
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key in names:
            named.append(f"{info.layer}/{info.datatype} {names[key]}")
        else:
            unnamed.append(f"{info.layer}/{info.datatype} ({top.shapes(index).size()} shapes in the top cell)")
    note(f"{len(named)} layers of the kit's table: {'; '.join(sorted(named, key=lambda name: [int(part) for part in name.split()[0].split('/')]))}")
    if unnamed:
        note(f"{len(unnamed)} layers that the kit's table does not name: {'; '.join(unnamed)}")

    # Check that every cell of the netlist has its layout, or may go without one
    used = netlist_cells(args.netlist, args.top)
    if not used:
        fail(f"no instances of module {args.top} found in {os.path.basename(args.netlist)}")
        return 1
    children = {layout.cell(index).name for index in top.each_child_cell()}
    standard = {name for name in used if re.search(r"_ASAP7_75t_(L|R|SL)$", name)}
    macros = sorted(set(used) - standard)
    note(f"netlist: {sum(used.values())} instances of {len(used)} cell types, {len(standard)} of them standard cells, "
         f"macros {', '.join(f'{name} x {used[name]}' for name in macros)}")
    missing = sorted(name for name in used if name not in children)
    if missing:
        fail(f"{len(missing)} cell types of the netlist are not in the GDS, such as {missing[0]}")
    empty = sorted(name for name in used if name in children and layout.cell(name).is_empty())
    allowed = [name for name in empty if any(fnmatch.fnmatch(name, pattern) for pattern in args.empty)]
    refused = [name for name in empty if name not in allowed]
    present = sorted(name for name in standard if name in children and name not in empty)
    note(f"standard cells: {len(present)} of {len(standard)} types have a layout")
    for name in macros:
        if name in children:
            note(f"macro {name}: present, {'empty' if name in empty else 'with a layout'}")
    if allowed:
        note(f"{len(allowed)} cells left empty as allowed: {', '.join(allowed)}")
    if refused:
        fail(f"{len(refused)} cells have no layout, such as {refused[0]}")
    extra = sorted(children - set(used))
    note(f"{len(extra)} cells in the GDS and not in the netlist: {', '.join(extra[:6])}{' ...' if len(extra) > 6 else ''}")

    # Match the top cell's pin labels with the LEF's pins
    pins = lef_pins(args.lef, args.top)
    if pins is None:
        fail(f"{os.path.basename(args.lef)} has no macro {args.top}")
        return 1
    labels = collections.Counter()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels[shape.text.string] += 1
    unlabelled = sorted(pins - set(labels))
    strays = sorted(set(labels) - pins)
    note(f"labels: {len(labels)} names on the top cell, {len(pins)} pins in the LEF")
    if unlabelled:
        fail(f"{len(unlabelled)} LEF pins have no label in the GDS, such as {unlabelled[0]}")
    if strays:
        fail(f"{len(strays)} labels name no LEF pin, such as {strays[0]}")

    if failures:
        note(f"{len(failures)} failures")
        return 1
    note("read back in full")
    return 0


if __name__ == "__main__":
    sys.exit(main())
