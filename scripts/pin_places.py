#!/usr/bin/env python3
"""Write the signal pins of a placed DEF as place_pin commands, each at its layer, centre and size,
so that another revision's layout keeps them where they are."""
import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"pin_places: {path} has no UNITS or PINS section")
    scale = int(units.group(1))
    pins = []
    for entry in section.group(1).split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        if "+ SPECIAL" in entry:
            continue
        name = re.match(r"- (\S+) ", entry)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not name or len(layers) != 1 or not placed or placed.group(3) != "N":
            sys.exit(f"pin_places: cannot read the pin {entry[:80]!r}")
        layer, x1, y1, x2, y2 = layers[0]
        x, y = int(placed.group(1)), int(placed.group(2))
        x1, y1, x2, y2 = (int(value) for value in (x1, y1, x2, y2))
        centre = ((x + (x1 + x2) / 2) / scale, (y + (y1 + y2) / 2) / scale)
        size = ((x2 - x1) / scale, (y2 - y1) / scale)
        pins.append((name.group(1), layer, centre, size))
    if not pins:
        sys.exit(f"pin_places: no signal pins in {path}")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF whose pins are kept")
    parser.add_argument("--label", required=True, help="what the DEF is, for the file's first line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    pins = read_pins(args.def_file)
    with open(args.out, "w") as out:
        out.write(f"# written by scripts/pin_places.py from {args.label}, {len(pins)} signal pins\n")
        for name, layer, (x, y), (width, height) in pins:
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                      f"-pin_size {{{width:.3f} {height:.3f}}}\n")
    print(f"pin_places: {len(pins)} pins written to {args.out}")


if __name__ == "__main__":
    main()
