#!/usr/bin/env python3
# GDS merge of two blocks

import argparse
import collections
import os
import sys

import klayout.db as db

failures = []


def note(message):
    print(f"merge: {message}", flush=True)


def fail(message):
    failures.append(message)
    note(f"FAIL {message}")


# Sort a cell name into the class that a DEF-to-GDS stream gives it
def cell_class(name, tops):
    if name in tops:
        return "top cells"
    if name.startswith("VIA"):
        return "via cells"
    if name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")):
        return "standard cells"
    if name.startswith("fakeram_"):
        return "memory macros"
    return "other cells"


# The cell's own content, without its children's: shapes by layer, then instances by child name
def content(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        found = sorted(f"{shape} {shape.properties() or ''}" for shape in cell.shapes(index).each())
        if found:
            info = layout.get_info(index)
            shapes[f"{info.layer}/{info.datatype}"] = found
    instances = sorted(
        f"{layout.cell(instance.cell_index).name} {instance.dcplx_trans} "
        f"{instance.a if instance.is_regular_array() else ''} {instance.na} {instance.b if instance.is_regular_array() else ''} {instance.nb}"
        for instance in cell.each_inst())
    return shapes, instances


def first_difference(first, second):
    shapes_a, instances_a = first
    shapes_b, instances_b = second
    for layer in sorted(set(shapes_a) | set(shapes_b)):
        a, b = shapes_a.get(layer, []), shapes_b.get(layer, [])
        if a != b:
            return f"layer {layer} holds {len(a)} and {len(b)} shapes, first unmatched " \
                   f"{next(iter(sorted(set(a) ^ set(b))), 'none (repeated shapes)')}"
    if instances_a != instances_b:
        return f"{len(instances_a)} and {len(instances_b)} instances, first unmatched " \
               f"{next(iter(sorted(set(instances_a) ^ set(instances_b))), 'none (repeated instances)')}"
    return None


# Count the top cell's own shapes by layer and its instances, to compare before and after the merge
def summary(layout, cell):
    counts = collections.Counter()
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[f"{info.layer}/{info.datatype}"] = size
    return counts, cell.child_instances()


def read(path, top):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
        return None
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    note(f"read {path}: {layout.cells()} cells, database unit {layout.dbu} um, top cells {', '.join(tops)}")
    if tops != [top]:
        fail(f"{os.path.basename(path)} must have the one top cell {top}")
        return None
    return layout


def main():
    parser = argparse.ArgumentParser(description="Merge the GDS of two blocks into one library and fail where a "
                                                 "cell name that both hold has different content")
    parser.add_argument("--gds", action="append", required=True, help="GDS of a block, given twice")
    parser.add_argument("--top", action="append", required=True, help="its top cell, given twice in the same order")
    parser.add_argument("--out", required=True)
    parser.add_argument("--move-shape", metavar="CELL",
                        help="move one shape of CELL in the second block by one database unit before the comparison, "
                             "which must then fail")
    args = parser.parse_args()
    if len(args.gds) != 2 or len(args.top) != 2:
        sys.exit("merge: give --gds and --top twice")
    tops = set(args.top)

    # Read each block alone
    layouts = [read(path, top) for path, top in zip(args.gds, args.top)]
    if None in layouts:
        return 1
    first, second = layouts
    if first.dbu != second.dbu:
        fail(f"database units differ: {first.dbu} and {second.dbu} um")
        return 1

    # Alter the second block on request
    if args.move_shape:
        cell = second.cell(args.move_shape)
        moved = False
        if cell is not None:
            for index in second.layer_indexes():
                for shape in cell.shapes(index).each():
                    shape.transform(db.Trans(1, 0))
                    moved = True
                    break
                if moved:
                    break
        if not moved:
            fail(f"no shape to move in cell {args.move_shape} of {args.gds[1]}")
            return 1
        note(f"moved one shape of {args.move_shape} in {os.path.basename(args.gds[1])} by one database unit")

    # Compare every cell name that both hold
    names = [{cell.name for cell in layout.each_cell()} for layout in layouts]
    shared = sorted(names[0] & names[1])
    identical = collections.Counter()
    collisions = collections.Counter()
    for name in shared:
        kind = cell_class(name, tops)
        if name in tops:
            collisions[kind] += 1
            continue
        difference = first_difference(content(first, first.cell(name)), content(second, second.cell(name)))
        if difference:
            collisions[kind] += 1
            fail(f"collision: {kind[:-1]} {name} differs, {difference}")
        else:
            identical[kind] += 1
    for kind in sorted(set(identical) | set(collisions)):
        note(f"shared {kind}: {identical[kind] + collisions[kind]}, identical {identical[kind]}, different {collisions[kind]}")
    for index, layout in enumerate(layouts):
        own = sorted(names[index] - names[1 - index])
        note(f"only in {os.path.basename(args.gds[index])}: {len(own)} cells, {', '.join(own[:6])}{' ...' if len(own) > 6 else ''}")
    for top in sorted(tops):
        if all(top in layout_names for layout_names in names):
            fail(f"the top cell {top} is in both blocks, so the merge would keep one of them")
    if failures:
        note(f"{len(failures)} failures, no merge written")
        return 1
    expected = [summary(layout, layout.cell(top)) for layout, top in zip(layouts, args.top)]
    expected_cells = len(names[0] | names[1])
    del layouts, first, second

    # Merge: the second block's copies of the shared cells are skipped, having been found equal
    merged = db.Layout()
    merged.read(args.gds[0])
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    merged.read(args.gds[1], options)
    merged.write(args.out)
    note(f"wrote {args.out}")

    # Read the merge back: both tops, each with its own content, and one copy of every shared cell
    merged = db.Layout()
    merged.read(args.out)
    merged_tops = sorted(cell.name for cell in merged.top_cells())
    note(f"read back {args.out}: {merged.cells()} cells, top cells {', '.join(merged_tops)}")
    if merged_tops != sorted(args.top):
        fail(f"the merge has the top cells {merged_tops}, not {sorted(args.top)}")
    if merged.cells() != expected_cells:
        fail(f"the merge has {merged.cells()} cells, not the {expected_cells} names of both blocks")
    for top, (layers, instances) in zip(args.top, expected):
        cell = merged.cell(top)
        if cell is None:
            continue
        merged_layers, merged_instances = summary(merged, cell)
        if merged_layers != layers or merged_instances != instances:
            fail(f"top {top} in the merge has {sum(merged_layers.values())} shapes and {merged_instances} instances, "
                 f"its block {sum(layers.values())} and {instances}")
        else:
            note(f"top {top}: {sum(layers.values())} shapes on {len(layers)} layers and {instances} instances, as in its block")
    if failures:
        note(f"{len(failures)} failures")
        return 1
    note("PASS both blocks stand in one library without a name collision")
    return 0


if __name__ == "__main__":
    sys.exit(main())
