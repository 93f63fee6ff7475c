#!/usr/bin/env python3
"""Hold a revision's LEF abstract to the abstract of the revision whose place it takes: the same
size, origin and symmetry, and every pin with the same name, direction, use, layers and shapes at
the same positions.

Every rule prints PASS or FAIL, and the script exits 1 if any rule fails. A file that cannot be
read or parsed ends it with exit 2.
"""
import argparse
import re
import sys


def stop(message):
    print(f"ERROR {message}")
    sys.exit(2)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


def read_rects(text, units, path, where):
    shapes, layer = [], None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [word for word in words[1:] if word != "MASK"]
            if words[1:2] == ["MASK"]:
                values = values[1:]
            if len(values) != 4 or layer is None:
                stop(f"{path}: cannot read '{statement.strip()}' in {where}")
            try:
                x1, y1, x2, y2 = (round(float(value) * units) for value in values)
            except ValueError:
                stop(f"{path}: cannot read '{statement.strip()}' in {where}")
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif words[0] not in ("WIDTH", "SPACING", "DESIGNRULEWIDTH", "CLASS"):
            stop(f"{path}: cannot read '{statement.strip()}' in {where}")
    return sorted(shapes)


def read_lef(path):
    text = read_text(path)
    units = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    units = int(units.group(1)) if units else 1000
    macros = re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        stop(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        stop(f"{path}: macro {name} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    symmetry = re.search(r"^\s*SYMMETRY\b([^;]*);", body, re.M)
    macro = {
        "name": name,
        "units": units,
        "size": tuple(round(float(value) * units) for value in size.groups()),
        "origin": tuple(round(float(value) * units) for value in origin.groups()) if origin else (0, 0),
        "symmetry": sorted(symmetry.group(1).split()) if symmetry else [],
        "pins": {},
    }
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pin = pin.replace("\\", "")
        if pin in macro["pins"]:
            stop(f"{path}: pin {pin} is listed twice")
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        ports = re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.M | re.S)
        if not ports:
            stop(f"{path}: pin {pin} has no port")
        shapes = []
        for port in ports:
            shapes += read_rects(port, units, path, f"pin {pin}")
        macro["pins"][pin] = {
            "direction": direction.group(1) if direction else "none",
            "use": use.group(1) if use else "none",
            "shapes": sorted(shapes),
        }
    if not macro["pins"]:
        stop(f"{path}: macro {name} has no pins")
    return macro


def micron(value, units):
    return f"{value / units:g}"


def describe(shapes, units, count=2):
    listed = [f"{layer} ({micron(x1, units)}, {micron(y1, units)}) to ({micron(x2, units)}, {micron(y2, units)})"
              for layer, x1, y1, x2, y2 in shapes[:count]]
    return ", ".join(listed) + (f" and {len(shapes) - count} more" if len(shapes) > count else "")


def offset(shapes, reference):
    """The one shift that takes every reference shape onto the new one, if there is one."""
    if len(shapes) != len(reference) or not shapes:
        return None
    shifts = {(new[0] == old[0], new[1] - old[1], new[2] - old[2], new[3] - old[3], new[4] - old[4])
              for new, old in zip(shapes, reference)}
    if len(shifts) != 1:
        return None
    same_layer, dx, dy, dx2, dy2 = shifts.pop()
    return (dx, dy) if same_layer and (dx, dy) == (dx2, dy2) else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the abstract to check")
    parser.add_argument("--reference", required=True, help="the abstract whose place it takes")
    args = parser.parse_args()

    reference = read_lef(args.reference)
    lef = read_lef(args.lef)
    units = reference["units"]
    if lef["units"] != units:
        stop(f"{args.lef} has {lef['units']} database units a micron, {args.reference} {units}")
    failed = 0

    def rule(name, ok, detail):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failed += 0 if ok else 1

    def outline(macro):
        width, height = macro["size"]
        return (f"{micron(width, units)} x {micron(height, units)} um at origin "
                f"({micron(macro['origin'][0], units)}, {micron(macro['origin'][1], units)}), "
                f"SYMMETRY {' '.join(macro['symmetry']) or 'none'}")

    same = all(lef[key] == reference[key] for key in ("name", "size", "origin", "symmetry"))
    rule("outline", same, f"{lef['name']} {outline(lef)}" + ("" if same else
         f", reference {reference['name']} {outline(reference)}"))

    missing = sorted(set(reference["pins"]) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(reference["pins"]))
    rule("pin names", not missing and not extra,
         f"{len(lef['pins'])} pins, {len(reference['pins'])} in the reference"
         + (f", missing {', '.join(missing[:5])}" if missing else "")
         + (f", not in the reference {', '.join(extra[:5])}" if extra else ""))

    common = sorted(set(lef["pins"]) & set(reference["pins"]))
    kinds = []
    for name in common:
        pin, old = lef["pins"][name], reference["pins"][name]
        if (pin["direction"], pin["use"]) != (old["direction"], old["use"]):
            kinds.append(f"{name} {pin['direction']} {pin['use']}, reference {old['direction']} {old['use']}")
    rule("pin directions and uses", not kinds,
         f"{len(common) - len(kinds)} of {len(common)} pins alike" + (": " + "; ".join(kinds[:4]) if kinds else ""))

    moved = []
    for name in common:
        shapes, old = lef["pins"][name]["shapes"], reference["pins"][name]["shapes"]
        if shapes == old:
            continue
        shift = offset(shapes, old)
        if shift:
            moved.append(f"{name} moved by ({micron(shift[0], units)}, {micron(shift[1], units)}) um "
                         f"on {shapes[0][0]}")
        else:
            moved.append(f"{name} {describe(shapes, units)}, reference {describe(old, units)}")
    count = sum(len(reference["pins"][name]["shapes"]) for name in common)
    rule("pin shapes", not moved,
         f"{len(common) - len(moved)} of {len(common)} pins on the same layers at the same positions "
         f"({count} rectangles in the reference)" + (": " + "; ".join(moved[:4]) if moved else ""))

    if failed:
        print(f"{failed} rules failed")
        sys.exit(1)
    print("the abstract has the outline and pins of the reference")


if __name__ == "__main__":
    main()
