"""GDS merge of a routed DEF with the cells' layouts."""

import argparse
import glob
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' layouts merged in")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lef_dir = os.path.join(platform, "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")]
    lefs += [os.path.join(lef_dir, f"{memory}.lef") for memory in ("fakeram_256x64", "fakeram_256x128")]
    cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))

    # Take the layer map from the platform's technology, with the LEF paths made absolute,
    # because the technology names them relative to the DEF's folder
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    # Leave out the placement blockages and regions, which the layer map puts on layers that no mask takes
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    print(f"gds: reading {args.def_file}")
    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Replace the cells' abstracts by their layouts
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in cell_gds:
        print(f"gds: merging {os.path.basename(path)}")
        layout.read(path)

    # The kit's memories come without a layout, as in its own flow
    empty = sorted(name for name in placed
                   if layout.cell(name) is not None and layout.cell(name).is_empty() and not name.startswith("VIA"))
    missing = [name for name in empty if not name.startswith("fakeram_")]
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout, such as {missing[0]}")
    print(f"gds: {len(empty)} memory cells left empty: {', '.join(empty)}")

    # Keep only the design's own tree
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(args.out)
    print(f"gds: wrote {args.out} with {layout.cells()} cells")


if __name__ == "__main__":
    main()
