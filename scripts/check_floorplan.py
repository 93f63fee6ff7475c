#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets.

Every rule prints PASS or FAIL with its figures, and the script exits 1 if any rule fails.
A file that cannot be read or parsed ends it with exit 2.
"""
import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

LAYER_LIMIT = ("Metal1", "Metal5")
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
TOLERANCE = 0.01
GRID_TOLERANCE = 0.0025
FILL_PREFIXES = ("sg13g2_fill", "sg13g2_decap")
FILL_CLASSES = ("SPACER", "WELLTAP")
REPOSITORY = Path(__file__).resolve().parent.parent

# the target where the settings carry no start_utilization, as A0's predate it
A0_START_UTILIZATION = 0.53
START_BELOW = 0.03
START_ABOVE = 0.005
APB_GAP = (1.5, 3.0)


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


def tcl_settings(path, settings=None, sourcing=()):
    settings = {} if settings is None else settings
    if Path(path).resolve() in sourcing:
        stop(f"{path} is sourced again from within itself")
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
        sourced = re.match(r"\s*source\s+(\S+)\s*$", statement)
        statement = ""
        if sourced:
            name = sourced.group(1)
            if "$" in name or "[" in name:
                stop(f"{path} sources {name}, which names no file")
            tcl_settings(str(REPOSITORY / name), settings, sourcing + (Path(path).resolve(),))
            continue
        if not found:
            continue
        value = found.group(2).strip()
        if value.startswith("{") and value.endswith("}"):
            settings[found.group(1)] = value[1:-1].split()
        elif "$" not in value and "[" not in value:
            settings[found.group(1)] = value
        else:
            # a computed value hides whatever an earlier file set, so that no stale figure is used
            settings.pop(found.group(1), None)
    return settings


def number(settings, name):
    if name not in settings:
        stop(f"setting {name} is missing")
    try:
        return float(settings[name])
    except (TypeError, ValueError):
        stop(f"setting {name} is not a number: {settings[name]}")


def flag(settings, name):
    return name in settings and number(settings, name) != 0


def read_lef(paths):
    sizes, outputs, layers, classes, sites = {}, {}, [], {}, {}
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
        for found in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", found.group(2))
            if size:
                sites[found.group(1)] = (float(size.group(1)), float(size.group(2)))
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = found.group(1), found.group(2)
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            classes[name] = kind.group(1).split() if kind else []
            outputs[name] = {pin.group(1) for pin in re.finditer(
                r"PIN\s+(\S+)\s+DIRECTION\s+OUTPUT", body)}
    if not sizes:
        stop("no macro sizes in the LEF files")
    return sizes, outputs, layers, classes, sites


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    design = {}
    name = re.search(r"^DESIGN (\S+) ;", text, re.M)
    design["name"] = name.group(1) if name else None
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        stop(f"{path} has no units or die area")
    scale = float(units.group(1))
    design["scale"] = scale
    design["die"] = [int(value) / scale for value in die.groups()]

    design["rows"] = []
    design["row_sites"] = set()
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, step = int(row.group(2)), int(row.group(3)), int(row.group(4)), int(row.group(6))
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
        design["row_sites"].add(row.group(1))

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


def row_height(design, sites):
    heights = {sites[name][1] for name in design["row_sites"] if name in sites}
    if len(heights) > 1:
        stop(f"the rows use sites of different heights: {sorted(heights)}")
    if heights:
        return heights.pop()
    origins = sorted({y for _, y, _ in design["rows"]})
    steps = [upper - lower for lower, upper in zip(origins, origins[1:]) if upper - lower > 1e-6]
    if not steps:
        stop(f"no LEF site {sorted(design['row_sites'])} and too few rows to measure their height")
    return min(steps)


def rows_from_bottom(y, core, height):
    return (y - core[1]) / height


def free_rows(low, high, core, height):
    first = math.ceil(rows_from_bottom(low, core, height) - 1e-6)
    last = math.floor(rows_from_bottom(high, core, height) + 1e-6) - 1
    return max(0, last - first + 1)


def check_outline(result, settings, die_settings, design, core):
    width = design["die"][2] - design["die"][0]
    height = design["die"][3] - design["die"][1]
    expected = (number(die_settings, "die_width"), number(die_settings, "die_height"))
    result.rule("outline", close(width, expected[0]) and close(height, expected[1]),
                f"die {width:.2f} x {height:.2f} um, setting {expected[0]:.2f} x {expected[1]:.2f}")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    result.rule("aspect", abs(aspect - 1.4) <= 0.014, f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
                f"{aspect:.3f}:1 against 1.4:1")


def check_macros(result, settings, design, sizes, core, height):
    on_rows = flag(settings, "channel_faces_on_rows")

    # with the channel faces on rows, the top macro of a column stands on the row boundary under
    # the north edge, so it may sit up to one row short of it
    def under_north_edge(top):
        if on_rows:
            return -1e-6 <= core[3] - top < height - 1e-6
        return close(top, core[3], 0.5)

    def north_text(tops):
        if not on_rows:
            return ""
        depths = sorted({f"{core[3] - top:.2f}" for top in tops})
        return f", top {' and '.join(depths)} um under the north edge, less than a row of {height:g} um"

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
        if index == 0 and not under_north_edge(box[3]):
            problems.append(f"{name} top {box[3]:.2f} off the north edge {core[3]:.2f}")
        if index % 2 == 1:
            space = boxes[column[index - 1]][1] - box[3]
            if not close(space, channel):
                problems.append(f"channel above {name} is {space:.2f} um, not {channel:g}")
    result.rule("histogram column", not problems,
                "; ".join(problems) if problems else f"three pairs against the east and north edges, R0 over MX, "
                f"{channel:g} um channels{north_text([boxes[column[0]][3]])}")

    capture_channel = number(settings, "capture_channel")
    problems = []
    columns = {}
    capture_columns = []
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
            capture_columns.append(members)
            rows.append([round(boxes[name][1], 2) for name in members])
            if not under_north_edge(boxes[members[0]][3]):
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
                f"{capture_channel:g} um channels across both columns"
                f"{north_text([boxes[members[0]][3] for members in capture_columns])}")

    capture_right = max(boxes[name][2] for name in capture)
    capture_bottom = min(boxes[name][1] for name in capture)
    histogram_left = min(boxes[name][0] for name in histogram)
    histogram_bottom = min(boxes[name][1] for name in histogram)
    return {"boxes": boxes, "capture": capture, "histogram": histogram, "column": column,
            "capture_columns": capture_columns,
            "capture_right": capture_right, "capture_bottom": capture_bottom,
            "histogram_left": histogram_left, "histogram_bottom": histogram_bottom}


def check_channels(result, settings, plan, core, height):
    halo = number(settings, "macro_halo")
    boxes = plan["boxes"]
    channels = []
    column = plan["column"]
    for index in range(0, len(column) - 1, 2):
        channels.append(("histogram", f"histogram channel {index // 2 + 1}", column[index], column[index + 1]))
    for position, members in enumerate(plan["capture_columns"]):
        for index in range(0, len(members) - 1, 2):
            channels.append(("capture", f"capture column {position + 1} channel {index // 2 + 1}",
                             members[index], members[index + 1]))

    problems = []
    counts = {"histogram": [], "capture": []}
    for kind, label, upper, lower in channels:
        top, bottom = boxes[upper][1], boxes[lower][3]
        for face, y in (("upper", top), ("lower", bottom)):
            offset = rows_from_bottom(y, core, height)
            offset = abs(offset - round(offset)) * height
            if offset > GRID_TOLERANCE:
                problems.append(f"{label} {face} face at {y:.3f} um is {offset:.3f} um off the row grid")
        rows = (top - bottom) / height
        if abs(rows - round(rows)) * height > GRID_TOLERANCE:
            problems.append(f"{label} holds {rows:.2f} rows")
        counts[kind].append(f"{round(rows)} ({free_rows(bottom + halo, top - halo, core, height)})")
    if not channels:
        problems.append("no channel between the macro pairs")
    summary = (f"rows of {height:g} um from {core[1]:.2f} um, whole rows (free after the {halo:g} um keep-outs): "
               f"histogram {', '.join(counts['histogram'])}, capture {', '.join(counts['capture'])}")
    result.rule("channel faces", not problems, "; ".join(problems + [summary]) if problems else
                f"{len(channels)} channels with both faces on the row grid, {summary}")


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


def cell_area_after_scan(settings, scan_design, sizes, classes):
    macros = (settings.get("capture_master"), settings.get("histogram_master"))
    area = 0.0
    for item in scan_design["components"].values():
        master = item["master"]
        kind = classes.get(master, [])
        if master in macros or "BLOCK" in kind or any(name in kind for name in FILL_CLASSES):
            continue
        if master.startswith(FILL_PREFIXES):
            continue
        area += sizes[master][0] * sizes[master][1]
    return area


def floorplan_regions(plan, core):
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
    return regions


def check_utilization(result, settings, die_settings, design, scan_design, sizes, classes, plan, core, height):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in plan["boxes"].values())
    planned_area = number(die_settings, "planned_cell_area")
    planned = (planned_area + macro_area) / core_area
    cell_area = cell_area_after_scan(settings, scan_design, sizes, classes)
    start = (cell_area + macro_area) / core_area
    target = number(settings, "start_utilization") if "start_utilization" in settings else A0_START_UTILIZATION
    low, high = target - START_BELOW, target + START_ABOVE
    result.rule("starting utilization", low - 1e-9 <= start <= high + 1e-9,
                f"{100 * start:.1f}% of the core from {cell_area:.0f} um2 of cells after scan, planned "
                f"{100 * planned:.1f}% from {planned_area:.0f} um2, target {100 * target:g}% "
                f"({100 * low:.1f} to {100 * high:.1f}%)")

    cells = []
    for name, item in design["components"].items():
        if name in plan["boxes"] or item["master"] not in sizes or not item["placed"]:
            continue
        if item["master"].startswith(FILL_PREFIXES):
            continue
        cells.append(box_of(item, sizes))
    placed = sum((box[2] - box[0]) * (box[3] - box[1]) for box in cells)
    result.rule("placed utilization", True,
                f"{100 * (placed + macro_area) / core_area:.1f}% of the core, {placed:.0f} um2 of cells")

    regions = floorplan_regions(plan, core)

    limit = number(settings, "region_density_limit")
    for name, region in regions.items():
        free = 0.0
        rows = set()
        for x1, y, x2 in design["rows"]:
            inside = area_inside((x1, y, x2, y + height), region)
            if inside > 0:
                free += inside
                rows.add(round(y, 3))
        used = sum(area_inside(box, region) for box in cells)
        density = used / free if free else 0.0
        result.rule(f"utilization {name}", free > 0 and density <= limit,
                    f"{100 * density:.1f}% of {len(rows)} rows, {free:.0f} um2, limit {100 * limit:.0f}%")


def pin_group(settings, signal_pins, key):
    patterns = settings.get(key)
    if not patterns:
        stop(f"setting {key} is missing")
    return [name for name in signal_pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]


def check_pins(result, settings, design, plan):
    width, height = design["die"][2], design["die"][3]
    groups = [
        ("clock and raw codes", "adc_pins", "bottom", settings.get("adc_pin_span"), None),
        ("corrected samples", "corr_pins", "right", settings.get("corr_pin_span"),
         ("the histogram column", plan["histogram_bottom"])),
        ("test ports", "test_pins", "left", settings.get("test_pin_span"),
         ("the capture array", plan["capture_bottom"])),
        ("apb", "apb_pins", "top", None, None),
    ]
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    claimed = set()
    for label, key, edge, span, ceiling in groups:
        members = pin_group(settings, signal_pins, key)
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
            below = ceiling is None or where[1] < ceiling[1]
            if not where[0] or not low <= where[1] <= high or not below:
                wrong.append(f"{name} at ({pin['x']:.1f}, {pin['y']:.1f})")
        under = f" under {ceiling[0]} at {ceiling[1]:.2f} um" if ceiling else ""
        result.rule(f"pins {label}", members and not wrong,
                    f"{len(wrong)} of {len(members)} off the {edge} edge {low:.0f}-{high:.0f} um{under}: {wrong[:6]}"
                    if wrong else f"{len(members)} pins on the {edge} edge within {low:.0f}-{high:.0f} um{under}")
    left_over = sorted(set(signal_pins) - claimed)
    result.rule("pins assigned", not left_over, f"in no group: {left_over}" if left_over else "every signal pin has a side")


def check_apb_spacing(result, settings, design, plan):
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    members = sorted((signal_pins[name]["x"], name) for name in pin_group(settings, signal_pins, "apb_pins")
                     if signal_pins[name]["x"] is not None)
    margin = number(settings, "apb_pin_margin")
    start, end = plan["capture_right"] + margin, plan["histogram_left"] - margin
    if len(members) < 2:
        result.rule("pins apb spacing", False, f"{len(members)} placed APB pins, too few to space")
        return
    layers = sorted({layer for _, name in members for layer in signal_pins[name]["layers"]})
    places = [x for x, _ in members]
    gaps = [upper - lower for lower, upper in zip(places, places[1:])]
    low, high = APB_GAP
    narrow = [f"{members[index][1]}/{members[index + 1][1]} {gap:.2f} um" for index, gap in enumerate(gaps)
              if gap < low - 1e-6]
    wide = [f"{members[index][1]}/{members[index + 1][1]} {gap:.2f} um" for index, gap in enumerate(gaps)
            if gap > high + 1e-6]
    ends = (places[0] - start, end - places[-1])

    problems = []
    if len(layers) != 1:
        problems.append(f"on {len(layers)} layers {layers}")
    if narrow:
        problems.append(f"{len(narrow)} gaps under {low:g} um, such as {narrow[:3]}")
    if wide:
        problems.append(f"{len(wide)} gaps over {high:g} um, such as {wide[:3]}")
    if max(ends) > high + 1e-6:
        problems.append(f"{ends[0]:.2f} and {ends[1]:.2f} um of the span left free at its ends")
    summary = (f"{len(places)} pins on {'/'.join(layers)} over {start:.2f}-{end:.2f} um, gaps {min(gaps):.2f} to "
               f"{max(gaps):.2f} um (spread {max(gaps) - min(gaps):.2f}, mean {sum(gaps) / len(gaps):.3f}), "
               f"limits {low:g} and {high:g} um")
    result.rule("pins apb spacing", not problems, "; ".join(problems + [summary]) if problems else summary)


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
            if not master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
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
            if not master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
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
    parser.add_argument("--scan-def", required=True, help="the DEF written after the scan swap, before placement")
    parser.add_argument("--die", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    settings = tcl_settings(args.config)
    die_settings = tcl_settings(args.die)
    sizes, outputs, layers, classes, sites = read_lef(args.lef)
    design = read_def(args.def_file)
    scan_design = read_def(args.scan_def)
    for path, layout in ((args.def_file, design), (args.scan_def, scan_design)):
        missing = sorted({item["master"] for item in layout["components"].values()} - set(sizes))
        if missing:
            stop(f"no LEF size for {missing[:5]} of {path}")
    if (scan_design["name"], scan_design["die"]) != (design["name"], design["die"]):
        stop(f"{args.scan_def} holds {scan_design['name']} in {scan_design['die']}, "
             f"not {design['name']} in {design['die']} as {args.def_file}")
    if not design["rows"]:
        stop("no rows in the DEF")
    height = row_height(design, sites)
    core = (number(die_settings, "margin_x"), number(die_settings, "margin_y"),
            number(die_settings, "margin_x") + number(die_settings, "core_width"),
            number(die_settings, "margin_y") + number(die_settings, "core_height"))

    result = Result()
    check_outline(result, settings, die_settings, design, core)
    plan = check_macros(result, settings, design, sizes, core, height)
    if plan:
        if flag(settings, "channel_faces_on_rows"):
            check_channels(result, settings, plan, core, height)
        margin = number(settings, "apb_pin_margin")
        settings["apb_range"] = (plan["capture_right"] + margin - 1, plan["histogram_left"] - margin + 1)
        check_keepouts(result, settings, design, sizes, plan)
        check_utilization(result, settings, die_settings, design, scan_design, sizes, classes, plan, core, height)
        check_pins(result, settings, design, plan)
        if flag(settings, "apb_pins_even"):
            check_apb_spacing(result, settings, design, plan)
    check_layers(result, settings, design, layers)
    check_scan(result, settings, design, outputs)

    if result.failed:
        print(f"floorplan check: {result.failed} rules FAIL")
        sys.exit(1)
    print("floorplan check: every rule passes")


if __name__ == "__main__":
    main()
