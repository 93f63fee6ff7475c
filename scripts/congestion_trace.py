#!/usr/bin/env python3
"""Place the global router's congested gcell edges in the floorplan's regions, and trace one box to
its nets and cells.

Each edge of the congestion report is named by the region that holds its centre: a region of the
floorplan check, a placement blockage between macros, a macro, or the core margin. For the box
given (or the first edge of the report) the nets through it are counted by unit and the cells in it
by kind. The region densities of the layout are printed beside the floorplan check's limit. A report
or layout that cannot be read ends the script with exit 2.
"""
import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402

EDGE = re.compile(r"violation type: (\w+) congestion\n\tsrcs: (.*)\n\tcomment: capacity:(\d+) usage:(\d+)[^\n]*\n"
                  r"\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
KINDS = (("hold", "hold buffers"), ("clkbuf", "clock tree"), ("clock_", "clock tree"), ("spare", "spare cells"),
         ("scan_en", "scan enable tree"), ("rebuffer", "repair buffers"), ("split", "repair buffers"),
         ("fanout", "repair buffers"), ("load_slew", "repair buffers"), ("max_cap", "repair buffers"),
         ("input", "port buffers"), ("output", "port buffers"))


class Quiet(floorplan.Result):
    def rule(self, name, ok, detail):
        if not ok:
            self.failed += 1


def read_edges(path):
    try:
        text = open(path).read()
    except OSError as error:
        floorplan.stop(f"cannot read {path}: {error}")
    edges = []
    for found in EDGE.finditer(text):
        kind, sources, capacity, usage = found.group(1), found.group(2), int(found.group(3)), int(found.group(4))
        box = tuple(float(value) for value in found.groups()[4:8])
        nets = [floorplan.unescape(name) for name in re.findall(r"net:(\S+)", sources)]
        edges.append({"kind": kind, "nets": nets, "capacity": capacity, "usage": usage, "box": box})
    if text.count("violation type:") != len(edges):
        floorplan.stop(f"{path}: {text.count('violation type:')} entries, {len(edges)} read")
    return edges


def unit(name):
    found = re.match(r"(u_[a-z0-9_]+)\.", name)
    return found.group(1) if found else None


def cell_kind(name):
    for prefix, kind in KINDS:
        if name.startswith(prefix):
            return kind
    return unit(name) or "flattened logic"


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", required=True, help="congestion report, may repeat")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--die", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--box", nargs=4, type=float, help="x1 y1 x2 y2 um to trace; the first edge if not given")
    args = parser.parse_args()

    settings = floorplan.tcl_settings(args.config)
    die_settings = floorplan.tcl_settings(args.die)
    sizes, _, _, _, sites = floorplan.read_lef(args.lef)
    design = floorplan.read_def(args.def_file)
    height = floorplan.row_height(design, sites)
    core = (floorplan.number(die_settings, "margin_x"), floorplan.number(die_settings, "margin_y"),
            floorplan.number(die_settings, "margin_x") + floorplan.number(die_settings, "core_width"),
            floorplan.number(die_settings, "margin_y") + floorplan.number(die_settings, "core_height"))
    plan = floorplan.check_macros(Quiet(), settings, design, sizes, core, height)
    if not plan:
        floorplan.stop(f"{args.def_file}: the macros do not form the planned column and array")
    regions = floorplan.floorplan_regions(plan, core)

    def region_of(point):
        for name, box in regions.items():
            if inside(point, box):
                return name
        for box in design["blockages"]:
            if inside(point, box):
                return f"placement blockage {box[0]:.0f}-{box[2]:.0f} x {box[1]:.0f}-{box[3]:.0f} um"
        for name, box in plan["boxes"].items():
            if inside(point, box):
                return f"over {name.split('.')[0]} memory"
        if not inside(point, core):
            return "core margin"
        return "beside a macro"

    # congested edges by region
    for path in args.report:
        edges = read_edges(path)
        print(f"{path}: {len(edges)} gcell edges over the router's adjusted capacity")
        by_region = collections.defaultdict(list)
        for edge in edges:
            box = edge["box"]
            by_region[region_of(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))].append(edge)
        for name, items in sorted(by_region.items(), key=lambda item: -len(item[1])):
            kinds = collections.Counter(edge["kind"].lower() for edge in items)
            span = (min(e["box"][0] for e in items), min(e["box"][1] for e in items),
                    max(e["box"][2] for e in items), max(e["box"][3] for e in items))
            print(f"  {name}: {len(items)} edges ({', '.join(f'{n} {k}' for k, n in kinds.items())}), "
                  f"({span[0]:.1f}, {span[1]:.1f}) to ({span[2]:.1f}, {span[3]:.1f}) um")

    # one box traced to its nets and cells
    first = read_edges(args.report[0])
    if args.box:
        box = tuple(args.box)
    elif first:
        box = first[0]["box"]
    else:
        box = None
    if box:
        nets = set()
        final_nets = set()
        for index, path in enumerate(args.report):
            for edge in read_edges(path):
                if floorplan.overlap(edge["box"], box) or edge["box"] == box:
                    nets.update(edge["nets"])
                    if index == len(args.report) - 1:
                        final_nets.update(edge["nets"])
        print(f"\nbox ({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f}) um in {region_of(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))}")

        # The last report is of the layout in the DEF. An earlier one can name nets that the
        # stage's repairs removed since, and those are counted apart.
        removed = sorted(net for net in nets - final_nets if net not in design["nets"])
        for net in sorted(final_nets):
            if net not in design["nets"]:
                floorplan.stop(f"net {net} of the last report is not in {args.def_file}")
        nets -= set(removed)
        if removed:
            print(f"  {len(removed)} nets of the earlier reports removed by the repairs since: "
                  f"{', '.join(removed[:8])}{' and more' if len(removed) > 8 else ''}")
        units = collections.Counter()
        for net in nets:
            pins = design["nets"][net]
            owners = {unit(inst) or ("ports" if inst == "PIN" else None) for inst, _ in pins} - {None}
            units[" and ".join(sorted(owners)) if owners else "flattened logic only"] += 1
        print(f"  {len(nets)} nets through it, by the units of their pins:")
        for name, count in units.most_common():
            print(f"    {count:4d}  {name}")
        named = sorted(net for net in nets if unit(net))
        if named:
            print(f"  named nets: {', '.join(named)}")
        area = collections.Counter()
        for name, item in design["components"].items():
            if not item["placed"] or item["master"] not in sizes or item["master"].startswith(floorplan.FILL_PREFIXES):
                continue
            cell = floorplan.box_of(item, sizes)
            share = floorplan.area_inside(cell, box)
            if share > 0 and name not in plan["boxes"]:
                area[cell_kind(name)] += share
        span = (box[2] - box[0]) * (box[3] - box[1])
        print(f"  cells in it: {sum(area.values()):.0f} um2 of {span:.0f} um2, by kind:")
        for name, value in area.most_common():
            print(f"    {value:7.0f} um2  {name}")

    # density of each region beside the floorplan check's limit
    limit = floorplan.number(settings, "region_density_limit")
    cells = [floorplan.box_of(item, sizes) for name, item in design["components"].items()
             if item["placed"] and item["master"] in sizes and name not in plan["boxes"]
             and not item["master"].startswith(floorplan.FILL_PREFIXES)]
    print(f"\nregion densities of {args.def_file}, the floorplan check's limit {100 * limit:.0f}%:")
    for name, region in regions.items():
        free = sum(floorplan.area_inside((x1, y, x2, y + height), region) for x1, y, x2 in design["rows"])
        used = sum(floorplan.area_inside(cell, region) for cell in cells)
        density = used / free if free else 0.0
        print(f"  {name:20s} {100 * density:5.1f}%{'  above the limit' if density > limit else ''}")


if __name__ == "__main__":
    main()
