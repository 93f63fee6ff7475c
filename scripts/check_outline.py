#!/usr/bin/env python3
"""Hold a revision's placed DEF to the die, rows and pins of a reference DEF.

Every rule prints PASS or FAIL, and every pin that differs from the reference gets a FAIL line of
its own. The script exits 1 if a rule fails, and 2 if a file or a statement in it cannot be read.
"""
import argparse
import re
import sys

TOLERANCE_UM = 0.0005
SHOWN_PINS = 40

# each orientation as the image of a point (x, y) about the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def section(text, name, path):
    found = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\b", text, re.M | re.S)
    if not found:
        raise Unreadable(f"{path} has no {name} section")
    return int(found.group(1)), found.group(2)


def tokens_of(statement):
    return re.findall(r"\(|\)|[^\s()]+", statement)


def point(tokens, index, scale, where):
    found = tokens[index:index + 4]
    if len(found) != 4 or found[0] != "(" or found[3] != ")" or not all(
            re.fullmatch(r"-?\d+", value) for value in found[1:3]):
        raise Unreadable(f"{where}: no point at {' '.join(found)!r}")
    return (int(found[1]) / scale, int(found[2]) / scale), index + 4


def read_pin(statement, scale, where):
    tokens = tokens_of(statement)
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unreadable(f"{where}: cannot read {statement.strip()[:80]!r}")
    pin = {"name": tokens[1].replace("\\", ""), "net": None, "direction": None, "use": "SIGNAL",
           "special": False}
    ports = [{"shapes": [], "place": None}]
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise Unreadable(f"{where}: pin {pin['name']}: unexpected {tokens[index]!r}")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword == "NET":
            pin["net"] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
        elif keyword == "LAYER":
            layer = tokens[index]
            index += 1
            while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            low, index = point(tokens, index, scale, where)
            high, index = point(tokens, index, scale, where)
            ports[-1]["shapes"].append((layer, low, high))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            origin, index = point(tokens, index, scale, where)
            orient = tokens[index] if index < len(tokens) else ""
            if orient not in ORIENTATIONS:
                raise Unreadable(f"{where}: pin {pin['name']}: orientation {orient!r}")
            ports[-1]["place"] = (origin, orient)
            index += 1
        else:
            raise Unreadable(f"{where}: pin {pin['name']}: cannot read + {keyword}")

    shapes = []
    for port in ports:
        if port["shapes"] and not port["place"]:
            raise Unreadable(f"{where}: pin {pin['name']} has shapes but no place")
        if not port["place"]:
            continue
        (x, y), orient = port["place"]
        turn = ORIENTATIONS[orient]
        for layer, low, high in port["shapes"]:
            corners = [turn(*low), turn(*high)]
            xs = sorted(x + corner[0] for corner in corners)
            ys = sorted(y + corner[1] for corner in corners)
            shapes.append((layer, round(xs[0], 4), round(ys[0], 4), round(xs[1], 4), round(ys[1], 4)))
    pin["shapes"] = sorted(shapes)
    return pin


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}") from None
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path} has no units or die area")
    scale = float(units.group(1))
    corners = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    if len(corners) == 2:
        (x1, y1), (x2, y2) = corners
        corners = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]

    rows = []
    pattern = re.compile(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;")
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("ROW "):
            continue
        found = pattern.fullmatch(line.strip())
        if not found:
            raise Unreadable(f"{path}:{number}: cannot read {line.strip()!r}")
        _, site, x, y, orient, across, up, step_x, step_y = found.groups()
        if int(up) != 1:
            raise Unreadable(f"{path}:{number}: a row of {up} sites in height")
        rows.append((site, int(x) / scale, int(y) / scale, orient, int(across), int(step_x) / scale))
    if not rows:
        raise Unreadable(f"{path} has no rows")

    count, body = section(text, "PINS", path)
    pins = {}
    statements = [item for item in body.split(";") if item.strip()]
    for statement in statements:
        pin = read_pin(statement, scale, path)
        if pin["name"] in pins:
            raise Unreadable(f"{path}: pin {pin['name']} is listed twice")
        pins[pin["name"]] = pin
    if len(pins) != count:
        raise Unreadable(f"{path}: PINS says {count} pins and holds {len(pins)}")
    return {"path": path, "die": corners, "rows": rows, "pins": pins}


def box_of(corners):
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def edges(pin, die):
    left, bottom, right, top = box_of(die)
    found = set()
    for _, x1, y1, x2, y2 in pin["shapes"]:
        if x1 <= left + TOLERANCE_UM:
            found.add("west")
        if x2 >= right - TOLERANCE_UM:
            found.add("east")
        if y1 <= bottom + TOLERANCE_UM:
            found.add("south")
        if y2 >= top - TOLERANCE_UM:
            found.add("north")
    return "/".join(sorted(found)) or "inside"


def same_number(a, b):
    return abs(a - b) <= TOLERANCE_UM


def same_shapes(a, b):
    return len(a) == len(b) and all(
        first[0] == second[0] and all(same_number(p, q) for p, q in zip(first[1:], second[1:]))
        for first, second in zip(a, b))


def describe(pin, die):
    shapes = pin["shapes"]
    if not shapes:
        return "no shape"
    layers = sorted({shape[0] for shape in shapes})
    first = shapes[0]
    more = f" and {len(shapes) - 1} more shapes" if len(shapes) > 1 else ""
    return (f"{edges(pin, die)} edge, {'/'.join(layers)} ({first[1]:.3f}, {first[2]:.3f})-"
            f"({first[3]:.3f}, {first[4]:.3f}){more}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the revision's placed DEF")
    parser.add_argument("--reference", required=True, help="the placed DEF whose outline and pins it keeps")
    args = parser.parse_args()

    try:
        reference = read_def(args.reference)
        design = read_def(args.def_file)
    except Unreadable as error:
        print(f"ERROR {error}")
        return 2

    failed = 0
    rules = 0

    def rule(name, ok, detail):
        nonlocal failed, rules
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failed += not ok
        rules += 1

    # die
    same_die = len(design["die"]) == len(reference["die"]) and all(
        same_number(a, b) for corner, other in zip(design["die"], reference["die"]) for a, b in zip(corner, other))
    left, bottom, right, top = box_of(design["die"])
    ref_left, ref_bottom, ref_right, ref_top = box_of(reference["die"])
    rule("die", same_die, f"{right - left:.3f} x {top - bottom:.3f} um, reference {ref_right - ref_left:.3f} x "
         f"{ref_top - ref_bottom:.3f} um" + ("" if same_die else f", corners {design['die']} against {reference['die']}"))

    # rows, which the macros cut into segments: the core is their grid
    def grid(layout):
        rows = layout["rows"]
        steps = {row[5] for row in rows}
        if len(steps) != 1:
            raise Unreadable(f"{layout['path']}: rows with site steps {sorted(steps)}")
        step = steps.pop()
        left = min(row[1] for row in rows)
        right = max(row[1] + row[4] * step for row in rows)
        lines = {}
        off_grid = []
        for site, x, y, orient, _, _ in rows:
            lines.setdefault(round(y, 4), set()).add((site, orient))
            if abs((x - left) / step - round((x - left) / step)) > TOLERANCE_UM / step:
                off_grid.append(f"{x:.3f}, {y:.3f}")
        return {"step": step, "left": left, "bottom": min(lines), "top": max(lines),
                "sites": round((right - left) / step), "lines": lines, "segments": len(rows), "off_grid": off_grid}

    try:
        core, ref_core = grid(design), grid(reference)
    except Unreadable as error:
        print(f"ERROR {error}")
        return 2
    site_names = sorted({site for kinds in core["lines"].values() for site, _ in kinds})
    rule("core rows", len(core["lines"]) == len(ref_core["lines"]) and core["lines"] == ref_core["lines"],
         f"{len(core['lines'])} rows from y {core['bottom']:.3f} to {core['top']:.3f} um, reference "
         f"{len(ref_core['lines'])} from {ref_core['bottom']:.3f} to {ref_core['top']:.3f} um"
         + ("" if core["lines"] == ref_core["lines"] else ", a row's place, site or orientation differs"))
    same_sites = (core["sites"], core["step"]) == (ref_core["sites"], ref_core["step"]) and same_number(
        core["left"], ref_core["left"])
    rule("sites per row", same_sites and not core["off_grid"],
         f"{core['sites']} {'/'.join(site_names)} sites of {core['step']:.3f} um from x {core['left']:.3f} um, "
         f"reference {ref_core['sites']} of {ref_core['step']:.3f} um from x {ref_core['left']:.3f} um, "
         f"{core['segments']} row segments"
         + (f", off the site grid at {core['off_grid'][:5]}" if core["off_grid"] else ""))

    # pins
    pins, ref_pins = design["pins"], reference["pins"]
    missing = sorted(set(ref_pins) - set(pins))
    added = sorted(set(pins) - set(ref_pins))
    rule("pin names", not missing and not added,
         f"{len(pins)} pins, reference {len(ref_pins)}"
         + (f", missing {missing[:SHOWN_PINS]}" if missing else "") + (f", added {added[:SHOWN_PINS]}" if added else ""))
    differing = []
    for name in sorted(set(pins) & set(ref_pins)):
        pin, ref_pin = pins[name], ref_pins[name]
        problems = []
        if (pin["direction"], pin["use"], pin["special"]) != (ref_pin["direction"], ref_pin["use"], ref_pin["special"]):
            problems.append(f"{pin['direction']} {pin['use']}, reference {ref_pin['direction']} {ref_pin['use']}")
        if not same_shapes(pin["shapes"], ref_pin["shapes"]):
            problems.append(f"{describe(pin, design['die'])}, reference {describe(ref_pin, reference['die'])}")
        if problems:
            differing.append((name, "; ".join(problems)))
    for name, text in differing[:SHOWN_PINS]:
        print(f"FAIL pin {name}: {text}")
    if len(differing) > SHOWN_PINS:
        print(f"FAIL pin: {len(differing) - SHOWN_PINS} more pins differ")
    signal = [pin for pin in pins.values() if pin["use"] == "SIGNAL"]
    sides = {}
    for pin in signal:
        side = edges(pin, design["die"])
        sides[side] = sides.get(side, 0) + 1
    rule("pin shapes", not differing,
         f"{len(differing)} of {len(set(pins) & set(ref_pins))} pins differ in edge, layer, shape or direction"
         if differing else f"every pin as in the reference, signal pins by edge "
         f"{', '.join(f'{side} {number}' for side, number in sorted(sides.items()))}")

    if failed:
        print(f"outline check: {failed} of {rules} rules fail against {args.reference}")
        return 1
    print(f"outline check: die, rows and pins as in {args.reference}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        # a fault of the script must not read as a failed rule
        print(f"ERROR check_outline stopped: {error!r}")
        sys.exit(2)
