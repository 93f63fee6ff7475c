#!/usr/bin/env python3
"""Write the outline check's bad case from a placed DEF of C0.

reference.def keeps the header, die area, rows and pins of the DEF, and placed.def is the same with
one pin moved along its edge.
"""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="C0's placed DEF (build/c0/6_place.def)")
    parser.add_argument("folder")
    parser.add_argument("--pin", default="pwdata[3]")
    parser.add_argument("--dx", type=float, default=0.42, help="move in um along x")
    args = parser.parse_args()

    text = open(args.source).read()
    header = re.match(r"(.*?^UNITS DISTANCE MICRONS (\d+) ;\n)", text, re.M | re.S)
    die = re.search(r"^DIEAREA .*;\n", text, re.M)
    rows = "".join(re.findall(r"^ROW .*;\n", text, re.M))
    pins = re.search(r"^PINS \d+ ;\n.*?^END PINS\n", text, re.M | re.S)
    if not header or not die or not rows or not pins:
        sys.exit(f"{args.source} lacks its header, die area, rows or pins")
    kept = header.group(1) + die.group(0) + rows + pins.group(0) + "END DESIGN\n"

    step = round(args.dx * int(header.group(2)))
    pattern = re.compile(rf"(^    - {re.escape(args.pin)} \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) \S+ ;)",
                         re.M | re.S)
    moved, count = pattern.subn(lambda found: f"{found.group(1)}{int(found.group(2)) + step}{found.group(3)}", kept)
    if count != 1:
        sys.exit(f"pin {args.pin} found {count} times")

    folder = Path(args.folder)
    (folder / "reference.def").write_text(kept)
    (folder / "placed.def").write_text(moved)


if __name__ == "__main__":
    main()
