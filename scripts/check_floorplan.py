#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets.

Every rule prints PASS or FAIL with its figures, and the script exits 1 if any rule fails.
A file that cannot be read or parsed ends it with exit 2.
"""
import argparse
import fnmatch
import re
import sys

LAYER_LIMIT = ("Metal1", "Metal5")
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
TOLERANCE = 0.01


class Result:
    def __init__(self):
        self.failed = 0

    def rule(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def stop(message):
    print(f"ERROR {message}")
    sys.exit(2)


def tcl_settings(path):
    settings = {}
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    text = text.replace("\\\n", " ")
    statement = ""
    for line in text.splitlines():
        statement = f"{statement} {line}" if statement else line
        if statement.count("{") != statement.count("}"):
            continue
        found = re.match(r"\s*set\s+(\w+)\s+(.*)$", statement)
        statement = ""
        if not found:
            continue
        value = found.group(2).strip()
        if value.startswith("{") and value.endswith("}"):
            settings[found.group(1)] = value[1:-1].split()
        elif "$" not in value and "[" not in value:
            settings[found.group(1)] = value
    return settings


def number(settings, name):
    if name not in settings:
        stop(f"setting {name} is missing")
    try:
        return float(settings[name])
    except (TypeError, ValueError):
        stop(f"setting {name} is not a number: {settings[name]}")


def read_lef(paths):
    sizes, outputs, layers = {}, {}, []
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            stop(f"cannot read {path}: {error}")
        layer = None
        for found in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            layer = found.group(1)
            if re.search(r"TYPE\s+ROUTING", found.group(2)) and layer not in layers:
                layers.append(layer)
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = found.group(1), found.group(2)
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            outputs[name] = {pin.group(1) for pin in re.finditer(
                r"PIN\s+(\S+)\s+DIRECTION\s+OUTPUT", body)}
    if not sizes:
        stop("no macro sizes in the LEF files")
    return sizes, outputs, layers


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        stop(f"{path} has no units or die area")
    scale = float(units.group(1))
    design["scale"] = scale
    design["die"] = [int(value) / scale for value in die.groups()]

    design["rows"] = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, step = int(row.group(2)), int(row.group(3)), int(row.group(4)), int(row.group(6))
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    design["components"] = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        stop(f"{path} has no components")
    for item in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?",
                          item, re.S)
        if found:
            placed = found.group(3) is not None
            design["components"][unescape(found.group(1))] = {
                "master": found.group(2),
                "placed": placed,
                "x": int(found.group(4)) / scale if placed else None,
                "y": int(found.group(5)) / scale if placed else None,
                "orient": found.group(6),
                "raw": (int(found.group(4)), int(found.group(5))) if placed else None,
            }

    design["pins"] = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for item in section.group(1).split(";"):
            found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", item)
            if not found:
                continue
            layers = re.findall(r"\+ LAYER (\S+)", item)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", item)
            use = re.search(r"\+ USE (\S+)", item)
            design["pins"][unescape(found.group(1))] = {
                "layers": layers,
                "use": use.group(1) if use else "SIGNAL",
                "x": int(place.group(1)) / scale if place else None,
                "y": int(place.group(2)) / scale if place else None,
            }

    design["blockages"] = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for found in re.finditer(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            design["blockages"].append([int(value) / scale for value in found.groups()])

    design["special_layers"] = set()
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+", section.group(1)))

    design["nets"] = {}
    design["wire_layers"] = set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for item in section.group(1).split(";"):
            found = re.search(r"-\s+(\S+)", item)
            if not found:
                continue
            pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)]
            design["nets"][unescape(found.group(1))] = pins
            design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item))
    return design


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def area_inside(box, region):
    width = min(box[2], region[2]) - max(box[0], region[0])
    height = min(box[3], region[3]) - max(box[1], region[1])
    return max(0.0, width) * max(0.0, height)


def close(a, b, tolerance=TOLERANCE):
    return abs(a - b) <= tolerance


def check_outline(result, settings, die_settings, design, core):
    width = design["die"][2] - design["die"][0]
    height = design["die"][3] - design["die"][1]
    expected = (number(die_settings, "die_width"), number(die_settings, "die_height"))
    result.rule("outline", close(width, expected[0]) and close(height, expected[1]),
                f"die {width:.2f} x {height:.2f} um, setting {expected[0]:.2f} x {expected[1]:.2f}")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    result.rule("aspect", abs(aspect - 1.4) <= 0.014, f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
                f"{aspect:.3f}:1 against 1.4:1")


def check_macros(result, settings, design, sizes, core):
    capture_master = settings.get("capture_master")
    histogram_master = settings.get("histogram_master")
    macros = {name: item for name, item in design["components"].items() if item["master"] in (capture_master, histogram_master)}
    capture = {name: item for name, item in macros.items() if item["master"] == capture_master}
    histogram = {name: item for name, item in macros.items() if item["master"] == histogram_master}
    result.rule("macro count", len(capture) == 8 and len(histogram) == 6,
                f"{len(capture)} capture and {len(histogram)} histogram memories, against 8 and 6")
    stray = [name for name in capture if "u_capture" not in name]
    result.rule("capture names", not stray, f"outside u_capture: {stray}" if stray else "all under u_capture")

    unplaced = [name for name, item in macros.items() if not item["placed"]]
    result.rule("macros placed", not unplaced, f"unplaced: {unplaced}" if unplaced else "all fixed in place")
    if unplaced:
        return None
    boxes = {name: box_of(item, sizes) for name, item in macros.items()}

    outside = [name for name, box in boxes.items()
               if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6]
    result.rule("macros inside core", not outside, f"outside: {outside}" if outside else "all inside")
    off_grid = [name for name, item in macros.items() if item["raw"][0] % 5 or item["raw"][1] % 5]
    result.rule("manufacturing grid", not off_grid, f"off the 5 nm grid: {off_grid}" if off_grid else "all on the 5 nm grid")

    gap = number(settings, "macro_gap")
    close_pairs = []
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            dx = max(b[0] - a[2], a[0] - b[2])
            dy = max(b[1] - a[3], a[1] - b[3])
            if max(dx, dy) < gap - TOLERANCE:
                close_pairs.append(f"{first}/{second} {max(dx, dy):.2f} um")
    result.rule("macro spacing", not close_pairs,
                "; ".join(close_pairs) if close_pairs else f"every pair at least {gap:g} um apart")

    order = settings.get("histogram_order", [])
    column = []
    for prefix in order:
        found = [name for name in histogram if name.startswith(prefix + ".")]
        if len(found) != 1:
            result.rule("histogram names", False, f"{len(found)} memories under {prefix}")
            return None
        column.append(found[0])
    channel = number(settings, "histogram_channel")
    problems = []
    for index, name in enumerate(column):
        box, orient = boxes[name], histogram[name]["orient"]
        if not close(box[2], core[2], 0.5):
            problems.append(f"{name} right edge {box[2]:.2f} off the east edge {core[2]:.2f}")
        expected = "N" if index % 2 == 0 else "FS"
        if orient != expected:
            problems.append(f"{name} is {orient}, must be {expected}")
        if index == 0 and not close(box[3], core[3], 0.5):
            problems.append(f"{name} top {box[3]:.2f} off the north edge {core[3]:.2f}")
        if index % 2 == 1:
            space = boxes[column[index - 1]][1] - box[3]
            if not close(space, channel):
                problems.append(f"channel above {name} is {space:.2f} um, not {channel:g}")
    result.rule("histogram column", not problems,
                "; ".join(problems) if problems else f"three pairs against the east and north edges, R0 over MX, "
                f"{channel:g} um channels")

    capture_channel = number(settings, "capture_channel")
    problems = []
    columns = {}
    for name, box in boxes.items():
        if name in capture:
            columns.setdefault(round(box[0], 2), []).append(name)
    if len(columns) != 2 or any(len(members) != 4 for members in columns.values()):
        problems.append(f"columns {sorted(columns)} hold {[len(m) for m in columns.values()]} memories, not 2 x 4")
    else:
        lefts = sorted(columns)
        if not close(lefts[0], core[0], 0.5):
            problems.append(f"west column at {lefts[0]:.2f}, core starts at {core[0]:.2f}")
        rows = []
        for left in lefts:
            members = sorted(columns[left], key=lambda name: -boxes[name][1])
            rows.append([round(boxes[name][1], 2) for name in members])
            if not close(boxes[members[0]][3], core[3], 0.5):
                problems.append(f"column at {left:.2f} ends at {boxes[members[0]][3]:.2f}, below the north edge")
            for index, name in enumerate(members):
                expected = "N" if index % 2 == 0 else "FS"
                if capture[name]["orient"] != expected:
                    problems.append(f"{name} is {capture[name]['orient']}, must be {expected}")
                if index % 2 == 1:
                    space = boxes[members[index - 1]][1] - boxes[name][3]
                    if not close(space, capture_channel):
                        problems.append(f"channel above {name} is {space:.2f} um, not {capture_channel:g}")
        if rows[0] != rows[1]:
            problems.append("the two columns' channels do not line up")
    result.rule("capture array", not problems,
                "; ".join(problems) if problems else f"2 x 4 against the west and north edges, R0 over MX, "
                f"{capture_channel:g} um channels across both columns")

    capture_right = max(boxes[name][2] for name in capture)
    capture_bottom = min(boxes[name][1] for name in capture)
    histogram_left = min(boxes[name][0] for name in histogram)
    histogram_bottom = min(boxes[name][1] for name in histogram)
    return {"boxes": boxes, "capture": capture, "histogram": histogram, "column": column,
            "capture_right": capture_right, "capture_bottom": capture_bottom,
            "histogram_left": histogram_left, "histogram_bottom": histogram_bottom}


def check_keepouts(result, settings, design, sizes, plan):
    halo = number(settings, "macro_halo")
    zones = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in plan["boxes"].values()]
    zones += design["blockages"]
    intruders = []
    for name, item in design["components"].items():
        if item["master"] not in sizes or name in plan["boxes"] or not item["placed"]:
            continue
        box = box_of(item, sizes)
        if any(overlap(box, zone) for zone in zones):
            intruders.append(name)
    result.rule("keep-outs", not intruders,
                f"{len(intruders)} cells in halos or blockages, such as {intruders[:5]}" if intruders
                else f"no cell within {halo:g} um of a macro or in {len(design['blockages'])} blockages")


def check_utilization(result, settings, die_settings, design, sizes, plan, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in plan["boxes"].values())
    planned = number(die_settings, "planned_cell_area")
    start = (planned + macro_area) / core_area
    result.rule("starting utilization", 0.50 <= start <= 0.53 + 0.005,
                f"{100 * start:.1f}% of the core from {planned:.0f} um2 of cells after scan, against 53%")

    cells = []
    for name, item in design["components"].items():
        if name in plan["boxes"] or item["master"] not in sizes or not item["placed"]:
            continue
        if item["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cells.append(box_of(item, sizes))
    placed = sum((box[2] - box[0]) * (box[3] - box[1]) for box in cells)
    result.rule("placed utilization", True,
                f"{100 * (placed + macro_area) / core_area:.1f}% of the core, {placed:.0f} um2 of cells")

    left, bottom, right, top = core
    regions = {
        "south-west block": (left, bottom, plan["capture_right"], plan["capture_bottom"]),
        "south band": (plan["capture_right"], bottom, right, plan["histogram_bottom"]),
        "corridor": (plan["capture_right"], plan["histogram_bottom"], plan["histogram_left"], top),
    }
    boxes = plan["boxes"]
    column = plan["column"]
    for index in range(0, len(column), 2):
        upper, lower = boxes[column[index]], boxes[column[index + 1]]
        regions[f"histogram channel {index // 2 + 1}"] = (upper[0], lower[3], upper[2], upper[1])
    capture_tops = sorted({round(box[1], 2) for name, box in boxes.items() if name in plan["capture"]}, reverse=True)
    capture_height = next(box[3] - box[1] for name, box in boxes.items() if name in plan["capture"])
    for index in range(0, len(capture_tops), 2):
        lower_top = capture_tops[index + 1] + capture_height
        regions[f"capture channel {index // 2 + 1}"] = (left, lower_top, plan["capture_right"], capture_tops[index])

    row_height = sizes[settings.get("site_cell", "sg13g2_inv_1")][1]
    limit = number(settings, "region_density_limit")
    for name, region in regions.items():
        free = 0.0
        for x1, y, x2 in design["rows"]:
            free += area_inside((x1, y, x2, y + row_height), region)
        used = sum(area_inside(box, region) for box in cells)
        density = used / free if free else 0.0
        result.rule(f"utilization {name}", free > 0 and density <= limit,
                    f"{100 * density:.1f}% of {free:.0f} um2 of rows, limit {100 * limit:.0f}%")


def check_pins(result, settings, design):
    width, height = design["die"][2], design["die"][3]
    groups = [
        ("clock and raw codes", "adc_pins", "bottom", settings.get("adc_pin_span")),
        ("corrected samples", "corr_pins", "right", settings.get("corr_pin_span")),
        ("test ports", "test_pins", "left", settings.get("test_pin_span")),
        ("apb", "apb_pins", "top", None),
    ]
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    claimed = set()
    for label, key, edge, span in groups:
        patterns = settings.get(key)
        if not patterns:
            stop(f"setting {key} is missing")
        members = [name for name in signal_pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        claimed.update(members)
        if span is None:
            low, high = settings["apb_range"]
        else:
            low, high = (float(value) for value in span)
        wrong = []
        for name in members:
            pin = signal_pins[name]
            if pin["x"] is None:
                wrong.append(f"{name} unplaced")
                continue
            where = {"bottom": (close(pin["y"], 0, 1), pin["x"]), "top": (close(pin["y"], height, 1), pin["x"]),
                     "left": (close(pin["x"], 0, 1), pin["y"]), "right": (close(pin["x"], width, 1), pin["y"])}[edge]
            if not where[0] or not low <= where[1] <= high:
                wrong.append(f"{name} at ({pin['x']:.1f}, {pin['y']:.1f})")
        result.rule(f"pins {label}", members and not wrong,
                    f"{len(wrong)} of {len(members)} off the {edge} edge {low:.0f}-{high:.0f} um: {wrong[:6]}" if wrong
                    else f"{len(members)} pins on the {edge} edge within {low:.0f}-{high:.0f} um")
    left_over = sorted(set(signal_pins) - claimed)
    result.rule("pins assigned", not left_over, f"in no group: {left_over}" if left_over else "every signal pin has a side")


def check_layers(result, settings, design, layers):
    span = settings.get("signal_layers", "")
    found = re.match(r"(\w+)-(\w+)$", span if isinstance(span, str) else "")
    if not found or found.group(1) not in layers or found.group(2) not in layers:
        result.rule("signal layers", False, f"setting {span!r} names no layer range")
    else:
        low, high = layers.index(found.group(1)), layers.index(found.group(2))
        allowed = layers.index(LAYER_LIMIT[0]), layers.index(LAYER_LIMIT[1])
        result.rule("signal layers", allowed[0] <= low <= high <= allowed[1],
                    f"{span}, within {LAYER_LIMIT[0]}-{LAYER_LIMIT[1]}")
    above = sorted(layer for layer in design["wire_layers"]
                   if layer in layers and layers.index(layer) > layers.index(LAYER_LIMIT[1]))
    pin_layers = sorted({layer for pin in design["pins"].values() if pin["use"] == "SIGNAL" for layer in pin["layers"]
                         if layer in layers and layers.index(layer) > layers.index(LAYER_LIMIT[1])})
    result.rule("signal wires and pins", not above and not pin_layers,
                f"above {LAYER_LIMIT[1]}: wires {above}, pins {pin_layers}" if above or pin_layers
                else f"nothing above {LAYER_LIMIT[1]}")
    supply = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    wrong = {name: sorted(set(pin["layers"])) for name, pin in supply.items() if set(pin["layers"]) != {SUPPLY_LAYER}}
    result.rule("supply pins", len(supply) >= 2 and not wrong,
                f"{sorted(supply)} on {wrong}" if wrong else f"{sorted(supply)} on {SUPPLY_LAYER} only")
    result.rule("chip layer", CHIP_LAYER not in design["special_layers"] and CHIP_LAYER not in design["wire_layers"],
                f"shapes on {CHIP_LAYER}" if CHIP_LAYER in design["special_layers"] else f"nothing on {CHIP_LAYER}")


def check_scan(result, settings, design, outputs):
    twins = settings.get("scan_twins", [])
    if len(twins) % 2 or not twins:
        stop("setting scan_twins must pair plain and scan flops")
    plain = set(twins[0::2])
    scan = set(twins[1::2])
    left = [name for name, item in design["components"].items() if item["master"] in plain]
    flops = [name for name, item in design["components"].items() if item["master"] in scan]
    result.rule("scan flops", flops and not left,
                f"{len(left)} plain flops left, such as {left[:5]}" if left else f"all {len(flops)} flops are scan flops")

    pin_net = {}
    driver = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("use") == "SIGNAL" and not pin.startswith(("scan_out", "corr", "prdata")):
                    driver.setdefault(net, ("PIN", pin))
                continue
            master = design["components"].get(inst, {}).get("master")
            if master and pin in outputs.get(master, OUTPUT_PINS):
                driver[net] = (inst, pin)

    def reaches_scan_enable(net):
        inversions = 0
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return False
            if source == ("PIN", "scan_en"):
                return inversions % 2 == 0
            inst, _pin = source
            master = design["components"][inst]["master"]
            if not master.startswith(("sg13g2_buf", "sg13g2_inv")):
                return False
            if master.startswith("sg13g2_inv"):
                inversions += 1
            net = pin_net.get((inst, "A"))
        return False

    cut = [name for name in flops if not reaches_scan_enable(pin_net.get((name, "SCE")))]
    result.rule("scan enable", not cut,
                f"{len(cut)} SCE pins not on scan_en through buffers, such as {cut[:5]}" if cut
                else "every SCE pin is on scan_en through buffers")

    def source_register(net):
        inversions = 0
        for _ in range(64):
            source = driver.get(net)
            if source is None or source[0] == "PIN":
                return source, inversions
            inst, pin = source
            master = design["components"][inst]["master"]
            if not master.startswith(("sg13g2_buf", "sg13g2_inv")):
                return source, inversions
            inversions += master.startswith("sg13g2_inv")
            net = pin_net.get((inst, "A"))
        return None, inversions

    def holds_itself(name):
        source, inversions = source_register(pin_net.get((name, "SCD")))
        return source == (name, "Q") and inversions % 2 == 0 or source == (name, "Q_N") and inversions % 2 == 1

    looped = [name for name in flops if holds_itself(name)]
    if len(looped) == len(flops):
        print("NOTE chains: not stitched yet, every SCD holds its own Q")
        return
    following = {}
    for name in flops:
        source, _ = source_register(pin_net.get((name, "SCD")))
        following.setdefault(source, []).append(name)
    chains = []
    seen = set()
    for head in sorted(name for name in design["pins"] if name.startswith("scan_in")):
        current, length = ("PIN", head), 0
        while len(following.get(current, [])) == 1 and following[current][0] not in seen:
            flop = following[current][0]
            seen.add(flop)
            length += 1
            current = (flop, "Q")
        chains.append(length)
    missing = len(flops) - len(seen)
    result.rule("scan chains", missing == 0 and all(chains),
                f"{len(chains)} chains of {chains} flops, {missing} flops on none")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--die", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    settings = tcl_settings(args.config)
    die_settings = tcl_settings(args.die)
    sizes, outputs, layers = read_lef(args.lef)
    design = read_def(args.def_file)
    missing = sorted({item["master"] for item in design["components"].values()} - set(sizes))
    if missing:
        stop(f"no LEF size for {missing[:5]}")
    if not design["rows"]:
        stop("no rows in the DEF")
    core = (number(die_settings, "margin_x"), number(die_settings, "margin_y"),
            number(die_settings, "margin_x") + number(die_settings, "core_width"),
            number(die_settings, "margin_y") + number(die_settings, "core_height"))

    result = Result()
    check_outline(result, settings, die_settings, design, core)
    plan = check_macros(result, settings, design, sizes, core)
    if plan:
        margin = number(settings, "apb_pin_margin")
        settings["apb_range"] = (plan["capture_right"] + margin - 1, plan["histogram_left"] - margin + 1)
        check_keepouts(result, settings, design, sizes, plan)
        check_utilization(result, settings, die_settings, design, sizes, plan, core)
        check_pins(result, settings, design)
    check_layers(result, settings, design, layers)
    check_scan(result, settings, design, outputs)

    if result.failed:
        print(f"floorplan check: {result.failed} rules FAIL")
        sys.exit(1)
    print("floorplan check: every rule passes")


if __name__ == "__main__":
    main()
