#!/usr/bin/env python3
"""The scan-enable tree of a layout against its limits, from scripts/check_scan_enable.tcl.

A table without its session or end row, whose end row counts other rows, with a line after the
end row or a line that cannot be read is refused with exit code 2. The checks fail with exit code
1 and a FAIL line for each offender: more buffers and inverters than --max-cells, a pin more than
--max-levels cells from the port, a net slower than --max-transition, a pin whose arrival plus the
tester's --budget passes the --period less --uncertainty and its setup time, a pin that the timer
does not reach, a capture clock of another period, and with --held a tree cell that is not held.
Antenna diodes on the tree are listed but are not scan-enable pins.
"""

import argparse
import sys
from collections import Counter


class Refused(Exception):
    pass


def number(text):
    return None if text == "-" else float(text)


def read_table(path):
    session = end = None
    cells, pins, nets = [], [], []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            fields = text.split("\t")
            kind = fields[0]
            if end is not None:
                raise Refused(f"line {line_number} comes after the end row")
            try:
                if kind == "session" and len(fields) == 4:
                    session = fields[1:]
                elif kind == "net" and len(fields) == 6:
                    nets.append({"name": fields[1], "level": int(fields[2]), "slew": float(fields[3]),
                                 "loads": int(fields[4]), "ports": int(fields[5])})
                elif kind == "cell" and len(fields) == 6:
                    if fields[5] not in ("0", "1"):
                        raise ValueError
                    cells.append({"name": fields[1], "master": fields[2], "level": int(fields[3]),
                                  "net": fields[4], "held": fields[5] == "1"})
                elif kind == "pin" and len(fields) == 9:
                    if fields[4] not in ("0", "1"):
                        raise ValueError
                    pins.append({"name": fields[1], "master": fields[2], "level": int(fields[3]),
                                 "inverted": fields[4] == "1", "slew": float(fields[5]),
                                 "arrival": number(fields[6]), "setup": number(fields[7]),
                                 "period": number(fields[8])})
                elif kind == "end" and len(fields) == 4:
                    end = [int(value) for value in fields[1:]]
                else:
                    raise ValueError
            except ValueError:
                raise Refused(f"line {line_number} cannot be read: {text}")
    if session is None:
        raise Refused("the session row is missing")
    if end is None:
        raise Refused(f"the table has no end row after {len(cells)} cells, {len(pins)} pins and {len(nets)} nets")
    held = [len(cells), len(pins), len(nets)]
    if end != held:
        raise Refused(f"the end row counts {end} (cells, pins, nets), the table holds {held}")
    return session, cells, pins, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("table")
    parser.add_argument("--label", default="")
    parser.add_argument("--max-cells", type=int, required=True)
    parser.add_argument("--max-levels", type=int, required=True)
    parser.add_argument("--max-transition", type=float, required=True, help="ns")
    parser.add_argument("--period", type=float, required=True, help="shift period, ns")
    parser.add_argument("--budget", type=float, required=True, help="the tester's input budget, ns")
    parser.add_argument("--uncertainty", type=float, required=True, help="setup uncertainty, ns")
    parser.add_argument("--held", action="store_true", help="every tree cell must be held")
    args = parser.parse_args()

    try:
        session, cells, pins, nets = read_table(args.table)
    except (Refused, OSError) as error:
        print(f"REFUSED {args.table}: {error}")
        return 2

    diodes = [pin for pin in pins if pin["master"].startswith("sg13g2_antenna")]
    pins = [pin for pin in pins if not pin["master"].startswith("sg13g2_antenna")]
    dangling = [net for net in nets if net["loads"] == 0 and net["ports"] == 0]
    print(f"Scan-enable tree, {args.label or session[2]} ({session[0]} mode, {session[1]})")
    print(f"buffers and inverters: {len(cells)}, {sum(cell['held'] for cell in cells)} held, "
          f"{len(dangling)} driving nothing")
    for master, count in sorted(Counter(cell["master"] for cell in cells).items()):
        print(f"  {master}: {count}")
    levels = Counter(pin["level"] for pin in pins)
    print(f"pins: {len(pins)} ({sum(pin['inverted'] for pin in pins)} of the other polarity), "
          f"{len(diodes)} antenna diodes; by cells from the port: "
          + ", ".join(f"{level}: {count}" for level, count in sorted(levels.items())))
    for master, count in sorted(Counter(pin["master"] + "/" + pin["name"].rsplit("/", 1)[1]
                                        for pin in pins).items()):
        print(f"  {master}: {count}")
    slowest = max(nets, key=lambda net: net["slew"])
    print(f"slowest net: {slowest['name']} {slowest['slew']:.3f} ns (level {slowest['level']}, "
          f"{slowest['loads']} loads)")

    failures = []
    if len(cells) > args.max_cells:
        failures.append(f"cells: {len(cells)} buffers and inverters on the tree, over {args.max_cells}")
    deepest = max((pin["level"] for pin in pins), default=0)
    if deepest > args.max_levels:
        for pin in pins:
            if pin["level"] > args.max_levels:
                failures.append(f"levels: {pin['name']} is {pin['level']} cells from the port, "
                                f"over {args.max_levels}")
    for net in nets:
        if net["slew"] > args.max_transition:
            failures.append(f"transition: {net['name']} {net['slew']:.3f} ns, over {args.max_transition}")
    if args.held:
        for cell in cells:
            if not cell["held"]:
                failures.append(f"held: {cell['master']} {cell['name']} on the tree is not held")

    timed = []
    for pin in pins:
        if pin["arrival"] is None:
            failures.append(f"arrival: {pin['name']} is not reached from scan_en in the timer")
            continue
        if pin["period"] is not None and abs(pin["period"] - args.period) > 1e-3:
            failures.append(f"period: {pin['name']} is captured at {pin['period']:.3f} ns, "
                            f"not the shift period {args.period}")
        setup = pin["setup"] or 0.0
        required = args.period - args.uncertainty - setup
        slack = required - (pin["arrival"] + args.budget)
        timed.append((slack, pin, required))
        if slack < 0:
            failures.append(f"arrival: {pin['name']} at {pin['arrival']:.3f} ns plus {args.budget} ns "
                            f"passes {required:.3f} ns by {-slack:.3f} ns")
    if timed:
        slack, pin, required = min(timed, key=lambda entry: entry[0])
        latest = max(timed, key=lambda entry: entry[1]["arrival"])[1]
        print(f"latest arrival: {latest['name']} {latest['arrival']:.3f} ns from the port; "
              f"least margin {slack:.3f} ns at {pin['name']} ({pin['arrival']:.3f} + {args.budget} "
              f"against {required:.3f} ns)")

    for text in failures:
        print(f"FAIL {text}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
