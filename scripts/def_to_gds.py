#!/usr/bin/env python3
"""Stream a routed DEF to GDS with KLayout and put in the layouts of the cells and macros."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--map", required=True, help="layer map of the kit's flow")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are given in full, since a technology file's relative ones would count from the
    # DEF's folder and vias would be lost with only a warning.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.map_file = args.map
    lefdef.read_lef_with_def = False
    lefdef.produce_pins = True
    lefdef.produce_labels = True
    lefdef.produce_lef_pins = True
    lefdef.produce_via_geometry = True

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"def_to_gds: no cell {args.top} in {args.def_file}")

    # Each cell's abstract from the LEF is replaced by its drawn layout.
    used = {layout.cell(index).name for index in top.called_cells()}
    missing = set(used)
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name not in used or cell.name not in missing:
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            missing.discard(cell.name)
    empty = sorted(name for name in missing if name.startswith(("sg13g2_", "RM_IHPSG13")))
    if empty:
        sys.exit(f"def_to_gds: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

    layout.write(args.out)
    print(f"def_to_gds: wrote {args.out}, {len(used)} cells with their layouts")


if __name__ == "__main__":
    main()
