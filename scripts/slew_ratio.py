#!/usr/bin/env python3
"""Ratio of sign-off's transitions to the flow's, net by net, and the repair target that follows.

Reads the flow's table (scripts/flow_slews.tcl) and sign-off's per-net table
(scripts/transitions.tcl) of the same layout. Exit code 1 on a table that ends early, a line that
cannot be read, or nets found in one table only beyond those named with --unmatched.
"""

import argparse
import math
import sys

STAGES = [("extraction", "the flow's extraction"),
          ("placement", "placement estimate"),
          ("global", "global-route estimate")]
FLOORS = (0.3, 0.6)


class TableError(Exception):
    def __init__(self, rule, text):
        super().__init__(text)
        self.rule = rule


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise TableError("table", f"{path}:{line_number}: not a number: {text!r}")


def slew(text, path, line_number):
    return None if text == "-" else number(text, path, line_number)


def flag(text, path, line_number):
    if text not in ("0", "1"):
        raise TableError("table", f"{path}:{line_number}: not a flag: {text!r}")
    return text == "1"


def read_flow(path):
    nets = {}
    end = None
    routed = None
    with open(path) as table:
        for line_number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if end is not None:
                raise TableError("table end", f"{path}:{line_number}: a line after the end row")
            if fields[0] == "session" and len(fields) == 3:
                routed = int(number(fields[2], path, line_number))
            elif fields[0] == "net" and len(fields) == 10:
                name = fields[1]
                if name in nets:
                    raise TableError("table", f"{path}:{line_number}: net {name} twice")
                nets[name] = {
                    "clock": flag(fields[2], path, line_number),
                    "constant": flag(fields[3], path, line_number),
                    "extraction": slew(fields[4], path, line_number),
                    "pin": fields[5],
                    "cell": fields[6],
                    "loads": int(number(fields[7], path, line_number)),
                    "placement": slew(fields[8], path, line_number),
                    "global": slew(fields[9], path, line_number),
                }
            elif fields[0] == "end" and len(fields) == 4:
                end = int(number(fields[1], path, line_number))
            else:
                raise TableError("table", f"{path}:{line_number}: cannot read {line.rstrip()!r}")
    if routed is None:
        raise TableError("table", f"{path}: no session row")
    if end is None:
        raise TableError("table end", f"{path}: no end row, the table is cut")
    if end != len(nets):
        raise TableError("table end", f"{path}: the end row counts {end} nets, the table holds {len(nets)}")
    return nets, routed


def read_signoff(path):
    nets = {}
    end = None
    session = False
    with open(path) as table:
        for line_number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if end is not None:
                raise TableError("table end", f"{path}:{line_number}: a line after the end row")
            kind = fields[0]
            if kind == "session" and len(fields) == 4:
                session = True
            elif (kind == "annotation" and len(fields) == 4) or (kind == "unannotated" and len(fields) == 3) \
                    or (kind == "clock" and len(fields) == 3) or (kind == "worst" and len(fields) == 3):
                pass
            elif kind == "net" and len(fields) == 10:
                name = fields[1]
                if name in nets:
                    raise TableError("table", f"{path}:{line_number}: net {name} twice")
                nets[name] = {
                    "clock": flag(fields[2], path, line_number),
                    "slew": slew(fields[3], path, line_number),
                    "pin": fields[4],
                    "cell": fields[6],
                    "loads": int(number(fields[7], path, line_number)),
                    "constant": flag(fields[9], path, line_number),
                }
            elif kind == "end" and len(fields) == 3:
                end = int(number(fields[1], path, line_number))
            else:
                raise TableError("table", f"{path}:{line_number}: cannot read {line.rstrip()!r}")
    if not session:
        raise TableError("table", f"{path}: no session row")
    if end is None:
        raise TableError("table end", f"{path}: no end row, the table is cut")
    if end != len(nets):
        raise TableError("table end", f"{path}: the end row counts {end} nets, the table holds {len(nets)}")
    return nets


def rank(values, share):
    """Nearest-rank percentile, so that every figure is one net's own ratio."""
    return values[max(0, math.ceil(share * len(values)) - 1)]


def ratios(joined, stage, floor):
    rows = []
    for name, (flow, signoff) in joined.items():
        if signoff["slew"] is None or signoff["slew"] < floor:
            continue
        value = flow[stage]
        if value is None or value <= 0:
            continue
        rows.append((signoff["slew"] / value, name, flow, signoff))
    rows.sort(key=lambda row: row[0])
    return rows


def print_stage(label, joined, stage, floors, out):
    print(f"\n{label}, ratio sign-off / {dict(STAGES)[stage]}", file=out)
    print(f"  {'sign-off slew':<16}{'nets':>7}{'median':>9}{'90th':>9}{'99th':>9}{'maximum':>9}", file=out)
    for floor in floors:
        rows = ratios(joined, stage, floor)
        if not rows:
            print(f"  {'>= %.1f ns' % floor:<16}{0:>7}", file=out)
            continue
        values = [row[0] for row in rows]
        print(f"  {'>= %.1f ns' % floor:<16}{len(values):>7}{rank(values, 0.5):>9.3f}{rank(values, 0.9):>9.3f}"
              f"{rank(values, 0.99):>9.3f}{values[-1]:>9.3f}", file=out)
    rows = ratios(joined, stage, floors[0])
    if rows:
        print(f"  largest ratios, sign-off slew >= {floors[0]:.1f} ns:", file=out)
        print(f"    {'net':<40}{'driver cell':<24}{'loads':>6}{'flow ns':>9}{'sign-off ns':>12}{'ratio':>8}",
              file=out)
        for value, name, flow, signoff in reversed(rows[-10:]):
            print(f"    {name:<40}{flow['cell']:<24}{flow['loads']:>6}{flow[stage]:>9.3f}{signoff['slew']:>12.3f}"
                  f"{value:>8.3f}", file=out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flow", help="the flow's table (scripts/flow_slews.tcl)")
    parser.add_argument("signoff", help="sign-off's table (scripts/transitions.tcl)")
    parser.add_argument("--label", required=True)
    parser.add_argument("--limit", type=float, default=1.0, help="transition limit L, ns")
    parser.add_argument("--floor", type=float, default=0.6,
                        help="sign-off slew, ns, from which nets set the ratio R")
    parser.add_argument("--unmatched", action="append", default=[], metavar="NET",
                        help="a net that may stand in one table only")
    parser.add_argument("--exclude", action="append", default=[], metavar="NET",
                        help="a data net left out of R, whose reason the notes give")
    parser.add_argument("--most-unmatched", type=int, default=5,
                        help="most nets that --unmatched may name")
    arguments = parser.parse_args()
    out = sys.stdout

    try:
        if len(arguments.unmatched) > arguments.most_unmatched:
            raise TableError("unmatched", f"{len(arguments.unmatched)} nets named as unmatched, "
                             f"more than {arguments.most_unmatched}")
        flow, routed = read_flow(arguments.flow)
        signoff = read_signoff(arguments.signoff)
        only_flow = sorted(set(flow) - set(signoff))
        only_signoff = sorted(set(signoff) - set(flow))
        allowed = set(arguments.unmatched)
        stray = [name for name in only_flow + only_signoff if name not in allowed]
        if stray:
            raise TableError("unmatched", f"{len(only_flow)} nets in the flow's table only and {len(only_signoff)} "
                             f"in sign-off's only, {len(stray)} not named: {' '.join(stray[:10])}")
        for name in arguments.exclude:
            if name not in flow or name not in signoff:
                raise TableError("unmatched", f"excluded net {name} is not in both tables")
    except TableError as error:
        print(f"FAIL {error.rule}: {error}", file=out)
        return 1
    except OSError as error:
        print(f"FAIL table: {error}", file=out)
        return 1

    names = sorted(set(flow) & set(signoff))
    data = {}
    clock = {}
    disagree = []
    for name in names:
        pair = (flow[name], signoff[name])
        if flow[name]["clock"] != signoff[name]["clock"] or flow[name]["constant"] != signoff[name]["constant"]:
            disagree.append(name)
        if signoff[name]["clock"]:
            clock[name] = pair
        elif not signoff[name]["constant"]:
            data[name] = pair
    constants = len(names) - len(data) - len(clock)

    stages = [stage for stage, _ in STAGES if stage != "global" or routed]
    print(f"{arguments.label}: {len(names)} nets in both tables ({len(data)} data, {len(clock)} clock, "
          f"{constants} constant), {len(only_flow) + len(only_signoff)} named nets in one table only", file=out)
    print(f"  clock or constant flag differs between the tables on {len(disagree)} nets "
          f"(sign-off's flag is taken){': ' + ' '.join(disagree[:10]) if disagree else ''}", file=out)
    if not routed:
        print("  the database keeps no global routes, so there is no global-route estimate", file=out)

    for stage in stages:
        print_stage(f"{arguments.label} data nets", data, stage, FLOORS, out)
    # clock nets are kept well under 0.3 ns, so their ratios are also given over every net
    for stage in stages:
        print_stage(f"{arguments.label} clock nets", clock, stage, (0.0,) + FLOORS, out)

    print(f"\n{arguments.label} repair target for limit {arguments.limit:.3f} ns, R the largest data-net ratio "
          f"with sign-off slew >= {arguments.floor:.1f} ns", file=out)
    if arguments.exclude:
        print(f"  left out of R: {' '.join(arguments.exclude)}", file=out)
    kept = {name: pair for name, pair in data.items() if name not in arguments.exclude}
    print(f"  {'stage':<30}{'nets':>6}{'R':>8}{'target ns':>11}{'margin %':>10}  net", file=out)
    for stage in stages:
        rows = ratios(kept, stage, arguments.floor)
        if not rows:
            print(f"  {dict(STAGES)[stage]:<30}{0:>6}  no net", file=out)
            continue
        value, name = rows[-1][0], rows[-1][1]
        margin = math.ceil(round(100 * (1 - 1 / value), 6)) if value > 1 else 0
        print(f"  {dict(STAGES)[stage]:<30}{len(rows):>6}{value:>8.3f}{arguments.limit / value:>11.3f}{margin:>10d}"
              f"  {name}", file=out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
