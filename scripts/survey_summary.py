#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

ROUNDING_NS = 0.0005
NEAR_NS = 0.1
RESET_PORTS = ("rst_adc_n", "presetn")
FIELDS = {
    "session": 4,
    "annotation": 3,
    "unannotated": 2,
    "clock": 2,
    "worst": 2,
    "tns": 2,
    "end": 12,
    "ends": 2,
    "end_of_table": 0,
}


class Table:
    def __init__(self, path):
        self.path = path
        self.faults = []
        self.annotation = None
        self.unannotated = []
        self.clocks = {}
        self.worst = {}
        self.tns = {}
        self.ends = []
        self.counts = {}
        self.complete = False
        self.session = None
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                fields = line.rstrip("\n").split("\t")
                kind, values = fields[0], fields[1:]
                if kind not in FIELDS or len(values) != FIELDS[kind]:
                    self.faults.append(f"{path}:{number}: cannot read {line.strip()!r}")
                    continue
                if kind == "session":
                    self.session = dict(zip(("mode", "corner", "parasitics", "clocks"), values))
                elif kind == "annotation":
                    self.annotation = [int(value) for value in values]
                elif kind == "unannotated":
                    self.unannotated.append(values)
                elif kind == "clock":
                    self.clocks[values[0]] = float(values[1])
                elif kind == "worst":
                    self.worst[values[0]] = float(values[1])
                elif kind == "tns":
                    self.tns[values[0]] = float(values[1])
                elif kind == "end":
                    self.ends.append(Endpoint(values))
                elif kind == "ends":
                    self.counts[values[0]] = int(values[1])
                else:
                    self.complete = True

    # An endpoint has a row in each path group that reaches it, and its slack is the worst of them.
    def endpoints(self):
        worst = {}
        for end in self.ends:
            key = (end.side, end.pin)
            if key not in worst or end.slack < worst[key].slack:
                worst[key] = end
        return worst

    def side(self, side):
        return [end for end in self.endpoints().values() if end.side == side]


class Endpoint:
    def __init__(self, values):
        (self.side, self.role, self.kind, slack, self.pin, self.cell, self.start, self.start_cell,
         self.start_clock, self.end_clock, cells, buffers) = values
        self.slack = float(slack)
        self.cells = int(cells)
        self.buffers = int(buffers)
        self.unit = unit(self.pin)
        self.path_class = path_class(self)


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def register(pin):
    name = instance(pin) or pin
    return re.sub(r"(\[\d+\])*(\$_\w+)?$", "", name)


def unit(pin):
    name = instance(pin)
    if name is None:
        return "ports"
    top = name.split(".")[0]
    if top.startswith("u_hist_"):
        return "u_hist_*"
    if top.startswith("u_lane_"):
        return "lanes"
    return top if top.startswith("u_") and "." in name else "top"


def path_class(end):
    start_name = instance(end.start) or end.start
    end_name = instance(end.pin) or end.pin
    if end.kind == "gating" or end.cell.startswith("sg13g2_slgcp"):
        return "clock gating"
    if end.role in ("recovery", "removal") or end.start in RESET_PORTS:
        return "reset release"
    if end.kind == "path_delay" and "-" not in (end.start_clock, end.end_clock) and end.start_clock != end.end_clock:
        return "clock crossings"
    if end.start_cell == "port" or end.cell == "port":
        return "port paths"
    if end.start_cell.startswith("RM_IHPSG13"):
        return "SRAM read"
    if end.unit == "u_hist_*" and start_name.split(".")[0] == end_name.split(".")[0]:
        if end.cell.startswith("RM_IHPSG13") or re.match(r"u_hist_\w+\.(recent|older)_", end_name):
            return "histogram update loop"
    if start_name.startswith("u_capture.pin_") and end_name.startswith("u_capture.replay_"):
        return "capture read mux"
    classes = {"u_hpf": "filter", "lanes": "correction lanes", "u_corr": "correlator", "u_engine": "gradient engine"}
    return classes.get(end.unit, "other")


# The survey SDC may differ from the signed-off one in the period of clk_adc alone.
def sdc_change(signed_path, survey_path, period):
    clock = re.compile(r"create_clock -name clk_adc -period ([0-9.]+) \[get_ports clk_adc\]")
    # the signed-off SDC may name the period by its variable, which is 7.2727 ns unless a revision sets it
    signed_clock = re.compile(r"create_clock -name clk_adc -period ([0-9.]+|\$::clk_adc_period) \[get_ports clk_adc\]")
    before = open(signed_path).read().splitlines()
    after = open(survey_path).read().splitlines()
    if len(before) != len(after):
        return False, f"{survey_path} has {len(after)} lines, {signed_path} {len(before)}"
    changed = [(old, new) for old, new in zip(before, after) if old != new]
    if len(changed) != 1:
        return False, f"{survey_path} changes {len(changed)} lines of {signed_path}"
    old, new = changed[0]
    found = clock.fullmatch(new)
    if not signed_clock.fullmatch(old) or not found or float(found.group(1)) != period:
        return False, f"{survey_path} changes {old!r} to {new!r}"
    return True, f"{survey_path} changes the period of clk_adc alone"


def check(results, name, passed, text):
    results.append((name, passed, text))


def group(ends, attribute):
    groups = defaultdict(list)
    for end in ends:
        groups[getattr(end, attribute)].append(end)
    rows = []
    for name, members in sorted(groups.items(), key=lambda item: min(end.slack for end in item[1])):
        worst = min(members, key=lambda end: end.slack)
        rows.append((name, len(members), sum(end.slack < 0 for end in members),
                     sum(end.slack < NEAR_NS for end in members), worst.slack,
                     f"{register(worst.start)} to {register(worst.pin)}"))
    return rows


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [headings, *rows]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="report.json of the whole sign-off run")
    parser.add_argument("--signed", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--survey", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--period", type=float, required=True, help="clk_adc period of the survey, ns")
    parser.add_argument("--sdc", nargs=2, required=True, metavar=("SIGNED", "SURVEY"))
    parser.add_argument("--corners", nargs=2, default=["slow_1p08V_125C", "fast_1p32V_m40C"])
    arguments = parser.parse_args()

    try:
        figures = json.load(open(arguments.signoff))["figures"]
        signed = [Table(path) for path in arguments.signed]
        survey = [Table(path) for path in arguments.survey]
        constraints = sdc_change(*arguments.sdc, arguments.period)
    except (OSError, ValueError, KeyError) as error:
        print(f"cannot read the inputs: {error}")
        return 2

    results = []
    slow, fast = arguments.corners
    for run in signed + survey:
        check(results, "table", not run.faults, "; ".join(run.faults) or f"{run.path} read")
        counted = all(run.counts.get(side) == sum(end.side == side for end in run.ends) for side in ("max", "min"))
        check(results, "table end", run.complete and counted,
              f"{run.path}: {'ends' if run.complete else 'cut off'}, endpoint counts {'match' if counted else 'differ'}")
        bare = run.annotation is not None and run.annotation[1] == 0 and not run.unannotated
        check(results, "annotation", bare,
              f"{run.path}: {len(run.unannotated)} unannotated drivers with loads, "
              f"{run.annotation[1] if run.annotation else '?'} partly annotated")

    # the sessions at the signed-off period against sign-off's own figures
    period = figures.get("period_clk_adc_ns")
    for run in signed:
        check(results, "reference period", run.clocks.get("clk_adc") == period,
              f"{run.path}: clk_adc {run.clocks.get('clk_adc')} ns, sign-off {period} ns")
    for name, run, side, key in (("reference setup", signed[0], "max", f"setup_slack_func_{slow}_ns"),
                                 ("reference hold", signed[1], "min", f"hold_slack_func_{fast}_ns")):
        found, expected = run.worst.get(side), figures.get(key)
        close = found is not None and expected is not None and abs(found - expected) <= ROUNDING_NS
        check(results, name, close, f"{run.path}: {found} ns, sign-off {expected} ns")

    # the survey differs in the period of clk_adc alone
    check(results, "survey SDC", *constraints)
    for before, after in zip(signed, survey):
        others = {name: value for name, value in after.clocks.items() if name != "clk_adc"}
        unchanged = others == {name: value for name, value in before.clocks.items() if name != "clk_adc"}
        check(results, "survey period", after.clocks.get("clk_adc") == arguments.period and unchanged,
              f"{after.path}: clk_adc {after.clocks.get('clk_adc')} ns, other clocks {'unchanged' if unchanged else 'changed'}")
        same = Counter((end.side, end.role, end.pin) for end in before.ends) == Counter(
            (end.side, end.role, end.pin) for end in after.ends)
        check(results, "survey endpoints", same, f"{after.path}: {len(after.ends)} endpoints, {len(before.ends)} signed off")

    for name, passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    if not all(passed for _, passed, _ in results):
        return 1

    print()
    rows = []
    for label, before, after in (("slow", signed[0], survey[0]), ("fast", signed[1], survey[1])):
        for side, word in (("max", "setup"), ("min", "hold")):
            rows.append((label, word, f"{before.worst[side]:+.3f}", f"{after.worst[side]:+.3f}",
                         f"{before.tns[side]:.3f}", f"{after.tns[side]:.3f}",
                         sum(end.slack < 0 for end in after.side(side))))
    print(table(("corner", "check", "WNS signed", "WNS survey", "TNS signed", "TNS survey", "failing"), rows))

    # How the period moved each endpoint's slack. A move between the two ends comes from an endpoint
    # whose worst path was a fixed path delay before and a check against clk_adc after.
    step = arguments.period - signed[0].clocks["clk_adc"]
    for label, before, after in (("slow", signed[0], survey[0]), ("fast", signed[1], survey[1])):
        old = before.endpoints()
        moved = defaultdict(list)
        for key, end in after.endpoints().items():
            shift = end.slack - old[key].slack
            bucket = "by the period" if abs(shift - step) <= ROUNDING_NS else "none" if abs(shift) <= ROUNDING_NS else "between"
            moved[(key[0], end.role, bucket)].append(shift)
        print()
        print(table((f"{label}: side", "check", "slack moved", "endpoints", "from ns", "to ns"),
                    [(side, role, bucket, len(shifts), f"{min(shifts):+.3f}", f"{max(shifts):+.3f}")
                     for (side, role, bucket), shifts in sorted(moved.items())]))

    # the fixed path delays of the SDC, which the period does not move
    for label, run in (("slow", survey[0]), ("fast", survey[1])):
        bounds = defaultdict(list)
        for end in run.ends:
            if end.kind == "path_delay":
                bounds[(end.start_clock, end.end_clock, end.start if end.start in RESET_PORTS else "")].append(end)
        print()
        print(table((f"{label}: path delay from", "to", "port", "endpoints", "worst ns", "worst path"),
                    [(*key, len(ends), f"{min(ends, key=lambda end: end.slack).slack:+.3f}",
                      "{} to {}".format(*(register(pin) for pin in (min(ends, key=lambda end: end.slack).start,
                                                                     min(ends, key=lambda end: end.slack).pin))))
                     for key, ends in sorted(bounds.items())]))

    headings = ("", "endpoints", "failing", f"under {NEAR_NS} ns", "worst ns", "worst path")
    for label, run in (("slow", survey[0]), ("fast", survey[1])):
        for side, word in (("max", "setup"), ("min", "hold")):
            ends = run.side(side)
            print(f"\n{label} {word}, by unit of the endpoint")
            print(table(("unit",) + headings[1:], [(*row[:4], f"{row[4]:+.3f}", row[5]) for row in group(ends, "unit")]))
            print(f"\n{label} {word}, by path class")
            print(table(("class",) + headings[1:],
                        [(*row[:4], f"{row[4]:+.3f}", row[5]) for row in group(ends, "path_class")]))

    for label, run in (("slow", survey[0]), ("fast", survey[1])):
        for side, word in (("max", "setup"), ("min", "hold")):
            worst = sorted(run.side(side), key=lambda end: end.slack)[:10]
            print(f"\n{label} {word}, ten worst endpoints")
            print(table(("start", "end", "slack ns", "cells", "buffers", "class"),
                        [(end.start, end.pin, f"{end.slack:+.3f}", end.cells, end.buffers, end.path_class)
                         for end in worst]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
