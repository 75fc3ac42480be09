"""GDS stream of the routed block on the seven-layer stack."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--layer-map", required=True, help="the seven-layer map of the set-up")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="^$")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the seven-layer map and the given LEFs
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.layer_map = db.LayerMap.from_string(open(args.layer_map).read())
    config.create_other_layers = False
    # LEF paths would count from the DEF's folder, so they are made absolute
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_file}")
    print(f"stream: read {args.def_file}, {layout.cells()} cells")

    # Empty the cells that the kit's GDS will fill, keeping the vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # Merge the cell layouts
    for path in args.gds:
        layout.read(path)
        print(f"stream: merged {path}")

    # Copy the block alone into a new layout
    result = db.Layout()
    result.dbu = layout.dbu
    block = result.create_cell(args.top)
    block.copy_tree(layout.cell(args.top))

    # Refuse cells without a layout, apart from the macros named
    allowed = re.compile(args.allow_empty)
    missing = []
    for cell in result.each_cell():
        if cell.cell_index() == block.cell_index() or cell.name.startswith("VIA"):
            continue
        if cell.is_empty() and not allowed.match(cell.name):
            missing.append(cell.name)
    if missing:
        sys.exit(f"stream: {len(missing)} cells have no layout, for example {', '.join(sorted(missing)[:5])}")

    # Refuse shapes above M7
    for index in result.layer_indexes():
        info = result.get_info(index)
        if info.layer in (75, 80, 85, 90, 95) and not block.begin_shapes_rec(index).at_end():
            sys.exit(f"stream: shapes on GDS layer {info.layer}/{info.datatype}, above the seven-layer stack")

    result.write(args.out)
    print(f"stream: wrote {args.out}")


if __name__ == "__main__":
    main()
