# Pass-through band congestion picture

import argparse
import csv
import os
import sys
import time

import klayout.db as db

import routed_picture as common
from routed_picture import LayoutError, report

COLUMNS = ["x_um", "y_um", "horizontal_capacity", "horizontal_usage", "vertical_capacity", "vertical_usage",
           "use_pct"]
LIMIT_PCT = 95.0

# Horizontal use, pale to dark, in steps that narrow towards the limit, and black for overflow
HEAT_BOUNDS = [50, 60, 70, 80, 85, 90, 95, 100]
HEAT = [0xFFFFCC, 0xFFEDA0, 0xFED976, 0xFEB24C, 0xFD8D3C, 0xFC4E2A, 0xE31A1C, 0x800026]
OVERFLOW = 0x000000
HOT = 0x0050FF


def read_gcells(path):
    if not os.path.isfile(path):
        raise LayoutError(f"missing gcell table {path}")
    gcells = []
    with open(path, newline="") as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if header != COLUMNS:
            raise LayoutError(f"{path}: header is {header}, expected {','.join(COLUMNS)}")
        for line_number, row in enumerate(rows, 2):
            if len(row) != len(COLUMNS):
                raise LayoutError(f"{path} line {line_number}: {len(row)} fields, expected {len(COLUMNS)}")
            try:
                x, y = float(row[0]), float(row[1])
                capacity, usage = int(row[2]), int(row[3])
                vertical_capacity, vertical_usage = int(row[4]), int(row[5])
                use = float(row[6])
            except ValueError:
                raise LayoutError(f"{path} line {line_number}: unparsed row {','.join(row)}") from None
            if min(capacity, usage, vertical_capacity, vertical_usage) < 0 or use < 0:
                raise LayoutError(f"{path} line {line_number}: negative figure in {','.join(row)}")
            gcells.append((x, y, capacity, usage, use))
    if not gcells:
        raise LayoutError(f"{path}: no gcells")
    return gcells


def grid_edges(values):
    """Right or top edge of each gcell from the sorted lower-left corners."""
    corners = sorted(set(values))
    if len(corners) < 2:
        raise LayoutError("gcell table has fewer than two gcells in a direction")
    step = min(upper - lower for lower, upper in zip(corners, corners[1:]))
    edges = {lower: upper for lower, upper in zip(corners, corners[1:])}
    edges[corners[-1]] = corners[-1] + step
    return edges, step


def horizontal_use(capacity, usage):
    if capacity == 0:
        return 0.0 if usage == 0 else float("inf")
    return 100.0 * usage / capacity


def main():
    common.PROGRESS = "band picture"
    parser = argparse.ArgumentParser(description="Picture of global-routing congestion in the pass-through band")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gcells", required=True, help="gcell table of the crossing region")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()
    start = time.time()

    # Read the gcell table first, so that a faulty table stops the run before the longer DEF read
    gcells = read_gcells(args.gcells)
    x_edges, x_step = grid_edges([gcell[0] for gcell in gcells])
    y_edges, y_step = grid_edges([gcell[1] for gcell in gcells])
    report(f"read {len(gcells)} gcells of {x_step:.2f} by {y_step:.2f} um from {args.gcells}")

    # Read the layout and find the band from its pins
    sizes = common.read_sizes(args.platform)
    report(f"reading {args.def_path}")
    layout = common.read_def(args.def_path, sizes)
    band_low, band_high = common.pass_through_band(layout)
    die = layout["die"]
    table_low = min(y_edges)
    table_high = max(y_edges.values())
    if table_low > band_low + y_step or table_high < band_high - y_step or \
            min(x_edges) < die.left or max(x_edges.values()) > die.right + x_step:
        raise LayoutError(f"gcell table spans y {table_low:.2f} to {table_high:.2f} um, which does not match "
                          f"the band of this layout, y {band_low:.2f} to {band_high:.2f} um")
    group = common.attribute_units(layout)[0]

    # Lay out two panels of the band, congestion above and cells below
    pad = 3.0
    gap = 6.0
    heat_area = db.DBox(die.left, band_low - pad, die.right, band_high + pad)
    shift = heat_area.height() + gap
    cell_area = heat_area.moved(0, -shift)
    picture = common.Picture()
    text_height = 1.6

    # Draw the heat map of horizontal use and mark the hot gcells in both panels
    heat_layers = [picture.layer(colour) for colour in HEAT]
    overflow_layer = picture.layer(OVERFLOW)
    hot = []
    horizontal_over = 0
    peak = 0.0
    for x, y, capacity, usage, use in gcells:
        box = db.DBox(x, y, x_edges[x], y_edges[y])
        share = horizontal_use(capacity, usage)
        peak = max(peak, share)
        if share > 100.0:
            picture.box(overflow_layer, box)
        else:
            step = next(index for index, bound in enumerate(HEAT_BOUNDS) if share < bound or bound == 100)
            picture.box(heat_layers[step], box)
        if share > LIMIT_PCT:
            horizontal_over += 1
        if use > LIMIT_PCT:
            hot.append((x, y, box, share, use))
    report(f"horizontal use peaks at {peak:.1f}%, {horizontal_over} gcells over {LIMIT_PCT:.0f}% horizontally, "
           f"{len(hot)} over {LIMIT_PCT:.0f}% in the busier direction")

    # Draw the faint cells, memories and outlines of the lower panel
    unit_layers = common.unit_layers(picture, share=0.45)
    macro_fill = picture.layer(0xEEEEEE)
    outline = picture.layer(0x303030, hollow=True)
    band_layer = picture.layer(0x000000, hollow=True, width=2)
    hot_layer = picture.layer(HOT, hollow=True, width=3)
    drawn = {}
    for name, master, kind, box in layout["cells"]:
        if not box.overlaps(heat_area):
            continue
        clipped = box & heat_area
        if kind == "BLOCK":
            picture.box(outline, clipped)
            picture.box(macro_fill, clipped.moved(0, -shift))
            picture.box(outline, clipped.moved(0, -shift))
        elif name in group:
            picture.box(unit_layers[group[name]][0], clipped.moved(0, -shift))
            drawn[group[name]] = drawn.get(group[name], 0) + 1
    for area in (heat_area, cell_area):
        picture.box(outline, area)
        lift = area.bottom - heat_area.bottom
        picture.box(band_layer, db.DBox(die.left, band_low + lift, die.right, band_high + lift))
    mark = 1.5 * max(x_step, y_step)
    for x, y, box, share, use in hot:
        for lift in (0.0, -shift):
            picture.box(hot_layer, box.enlarged(mark, mark).moved(0, lift))

    # Name the units under each hot gcell in the log
    for x, y, box, share, use in hot:
        tally = {}
        for name, master, kind, cell in layout["cells"]:
            if kind == "CORE" and name in group and cell.overlaps(box):
                label = unit_layers[group[name]][1]
                tally[label] = tally.get(label, 0) + 1
        units = ", ".join(f"{label} {count}" for label, count in sorted(tally.items(), key=lambda item: -item[1]))
        report(f"hot gcell at {x:.2f} {y:.2f} um: use {use:.1f}%, horizontal {share:.1f}%, cells: {units or 'none'}")

    # Write the titles and the legend
    text_layer = picture.layer(0x202020)
    picture.text(text_layer, f"HORIZONTAL GCELL USE IN THE PASS-THROUGH BAND, BLUE FRAMES OVER {LIMIT_PCT:.0f}%",
                 heat_area.left, heat_area.top + 0.8, text_height)
    picture.text(text_layer, "CELLS BY UNIT", cell_area.left, cell_area.top + 0.8, text_height)
    legend_top = cell_area.bottom - 2.0
    swatch = text_height * 3.5
    for index, layer in enumerate(heat_layers + [overflow_layer]):
        x = die.left + index * swatch
        picture.box(layer, db.DBox(x, legend_top - swatch / 2, x + swatch, legend_top))
        picture.box(outline, db.DBox(x, legend_top - swatch / 2, x + swatch, legend_top))
    scale_right = die.left + (len(HEAT) + 1) * swatch
    for index, bound in enumerate(HEAT_BOUNDS):
        label = f"{bound}%" if bound == 100 else str(bound)
        width = picture.text_width(label, text_height)
        picture.text(text_layer, label, die.left + (index + 1) * swatch - width / 2,
                     legend_top - swatch / 2 - text_height * 1.5, text_height)
    picture.text(text_layer, "OVERFLOW", scale_right + 1.0, legend_top - swatch / 2, text_height)
    hot_swatch = db.DBox(scale_right + 18.0, legend_top - swatch / 2, scale_right + 18.0 + swatch, legend_top)
    picture.box(hot_layer, hot_swatch)
    picture.text(text_layer, f"GCELL OVER {LIMIT_PCT:.0f}% ({len(hot)})", hot_swatch.right + 1.0, hot_swatch.bottom,
                 text_height)
    entries = [(unit_layers[prefix][0], label) for prefix, label, colour in
               common.UNITS + [common.CLOCK_GROUP, common.SPARE_GROUP, common.OTHER_GROUP] if drawn.get(prefix)]
    bottom = common.draw_legend(picture, entries, die.left, legend_top - swatch, 6, die.width() / 6, text_height)
    common.draw_scale(picture, hot_swatch.right + 40.0, legend_top - swatch / 4, 20.0, text_height)

    # Save the picture
    area = db.DBox(die.left - 2.0, bottom - 2.0, die.right + 2.0, heat_area.top + text_height + 2.0)
    height = picture.save(args.out, area, args.width)
    report(f"wrote {args.out}, {args.width} x {height} px, {os.path.getsize(args.out) // 1024} kB")
    report(f"done in {time.time() - start:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except (LayoutError, OSError, ValueError, IndexError) as error:
        print(f"{common.PROGRESS}: error: {error}", file=sys.stderr)
        sys.exit(1)
