#!/usr/bin/env python3
"""Compare the base layers of two GDS files of the same block by XOR.

Every layer that is not a metal, via or text layer is compared, fill and marker datatypes
included. The exit code is 0 when no layer differs, 1 when one does and 2 when the comparison
cannot be made.
"""
import argparse
import sys

import klayout.db as db

# IHP SG13G2 layer numbers of the routing stack and text, which a metal-only change may alter
METAL_LAYERS = {8, 10, 30, 50, 67, 126, 134}
VIA_LAYERS = {19, 29, 49, 66, 125, 133}
TEXT_LAYERS = {63}

# layers that every layout of the block must hold, or the GDS lacks its cells
REQUIRED = {
    (1, 0): "Activ",
    (5, 0): "GatPoly",
    (6, 0): "Cont",
    (14, 0): "pSD",
    (31, 0): "NWell",
}

NAMES = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 14: "pSD", 16: "DigiBnd", 25: "SRAM",
    28: "SalBlock", 31: "NWell", 32: "nBuLay", 44: "ThickGateOx", 46: "PWell", 99: "Recog",
    189: "prBoundary",
}


def fail(message):
    print(f"xor_base_layers: {message}", file=sys.stderr)
    sys.exit(2)


def load(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        fail(f"no top cell {top_name} in {path}")
    return layout, top


def base_layers(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in METAL_LAYERS | VIA_LAYERS | TEXT_LAYERS:
            continue
        found[(info.layer, info.datatype)] = index
    return found


def label(key):
    layer, datatype = key
    return f"{NAMES.get(layer, 'layer')} {layer}/{datatype}"


def moved_copy(path, top_name, out, distance):
    """Write a copy of the layout with its first standard-cell instance moved along x."""
    layout, top = load(path, top_name)
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("sg13g2_") and not name.startswith(("sg13g2_fill", "sg13g2_decap")):
            instance.transform(db.DTrans(distance, 0.0))
            layout.update()
            layout.write(out)
            print(f"xor_base_layers: wrote {out} with {name} moved by {distance} um")
            return
    fail(f"no standard cell in {path}")


def compare(first_path, second_path, top_name, threads):
    first, first_top = load(first_path, top_name)
    second, second_top = load(second_path, top_name)
    if abs(first.dbu - second.dbu) > 1e-12:
        fail(f"database units differ ({first.dbu} and {second.dbu})")

    first_layers = base_layers(first)
    second_layers = base_layers(second)
    store = db.DeepShapeStore()
    store.threads = threads

    differing = 0
    rows = []
    for key in sorted(set(first_layers) | set(second_layers)):
        first_region = db.Region()
        second_region = db.Region()
        if key in first_layers:
            first_region = db.Region(first_top.begin_shapes_rec(first_layers[key]), store)
        if key in second_layers:
            second_region = db.Region(second_top.begin_shapes_rec(second_layers[key]), store)
        count = first_region.count()
        if key in REQUIRED and count == 0:
            fail(f"{label(key)} is empty in {first_path}, so the GDS holds no cell layouts")
        difference = (first_region ^ second_region).merged()
        shapes = difference.count()
        area = difference.area() * first.dbu * first.dbu
        rows.append((key, count, shapes, area))
        if shapes:
            differing += 1

    missing = [REQUIRED[key] for key in REQUIRED if key not in first_layers or key not in second_layers]
    if missing:
        fail(f"no {', '.join(missing)} in one of the layouts")

    print(f"{'layer':<22} {'shapes':>10} {'differing':>10} {'area um2':>12}")
    for key, count, shapes, area in rows:
        print(f"{label(key):<22} {count:>10} {shapes:>10} {area:>12.3f}")
    if differing:
        print(f"FAIL: {differing} base layers differ between {first_path} and {second_path}")
        return 1
    print(f"PASS: {len(rows)} base layers equal")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="GDS of the frozen revision")
    parser.add_argument("second", nargs="?", help="GDS of the changed revision")
    parser.add_argument("--top", default="", help="top cell; default the layout's only top cell")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--moved-copy", metavar="GDS",
                        help="write FIRST with one cell moved to this file and compare nothing")
    parser.add_argument("--distance", type=float, default=0.48, help="move of --moved-copy in um")
    args = parser.parse_args()

    if args.moved_copy:
        moved_copy(args.first, args.top, args.moved_copy, args.distance)
        return 0
    if not args.second:
        parser.error("name both layouts")
    return compare(args.first, args.second, args.top, args.threads)


if __name__ == "__main__":
    sys.exit(main())
