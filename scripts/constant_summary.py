#!/usr/bin/env python3
"""Tie cells, buffers on constant nets and tied inputs of a layout, from scripts/constant_cells.tcl.

A table that does not end with its end row, whose end row counts other rows, or that holds a line
that cannot be read is refused with exit code 2. The checks (--no-constant-buffers,
--max-tie-distance, --max-tie-loads) fail with exit code 1 and a FAIL line for each offender.
The spare groups' own tie cells (spare_*) are exempt from the distance and load limits.
"""

import argparse
import math
import statistics
import sys
from collections import Counter


class Refused(Exception):
    pass


def read_table(path):
    ties, buffers, logic, pins = [], [], [], []
    session = end = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            fields = text.split("\t")
            kind = fields[0]
            if end is not None:
                raise Refused(f"line {number} comes after the end row")
            try:
                if kind == "session" and len(fields) == 3:
                    session = fields[1:]
                elif kind == "tie" and len(fields) == 7:
                    if fields[6] not in ("0", "1") or not fields[2].startswith("sg13g2_tie"):
                        raise ValueError
                    ties.append({"name": fields[1], "master": fields[2], "x": float(fields[3]),
                                 "y": float(fields[4]), "loads": int(fields[5]),
                                 "spare": fields[6] == "1"})
                elif kind == "buffer" and len(fields) == 10:
                    if fields[6] not in ("0", "1") or fields[8] not in ("tie", "port", "logic", "none"):
                        raise ValueError
                    buffers.append({"name": fields[1], "master": fields[2], "area": float(fields[3]),
                                    "value": fields[6], "root": fields[7], "class": fields[8],
                                    "depth": int(fields[9])})
                elif kind == "logic" and len(fields) == 5:
                    if fields[3] not in ("0", "1"):
                        raise ValueError
                    logic.append({"name": fields[1], "master": fields[2], "loads": int(fields[4])})
                elif kind == "pin" and len(fields) == 12:
                    if fields[1] not in ("reset", "set", "macro", "other"):
                        raise ValueError
                    pins.append({"kind": fields[1], "pin": fields[2], "master": fields[3],
                                 "value": fields[6], "tie": fields[7], "distance": float(fields[10]),
                                 "buffers": int(fields[11]), "spare": fields[7].startswith("spare_")})
                elif kind == "end" and len(fields) == 5:
                    end = [int(value) for value in fields[1:]]
                else:
                    raise ValueError
            except ValueError:
                raise Refused(f"line {number} cannot be read: {text}")
    if session is None:
        raise Refused("the session row is missing")
    if end is None:
        raise Refused(f"the table has no end row after {len(ties)} ties, {len(buffers)} buffers "
                      f"and {len(pins)} pins")
    held = [len(ties), len(buffers), len(logic), len(pins)]
    if end != held:
        raise Refused(f"the end row counts {end} (ties, buffers, logic, pins), the table holds {held}")
    return session, ties, buffers, logic, pins


def spread(values):
    if not values:
        return "none"
    ordered = sorted(values)
    rank = ordered[max(0, math.ceil(0.95 * len(ordered)) - 1)]
    return (f"min {ordered[0]:.1f}, median {statistics.median(ordered):.1f}, 95th {rank:.1f}, "
            f"max {ordered[-1]:.1f} um")


def histogram(loads):
    bins = [(0, 0), (1, 1), (2, 2), (3, 4), (5, 8), (9, 16), (17, None)]
    parts = []
    for low, high in bins:
        count = sum(1 for value in loads if value >= low and (high is None or value <= high))
        label = f"{low}+" if high is None else (f"{low}" if low == high else f"{low}-{high}")
        parts.append(f"{label}: {count}")
    return ", ".join(parts)


def pin_lines(label, rows):
    through = sum(1 for row in rows if row["buffers"])
    spare = sum(1 for row in rows if row["spare"])
    roots = len({row["tie"] for row in rows if not row["spare"]})
    yield (f"{label}: {len(rows)} ({spare} from spare ties, the rest from {roots} other ties), "
           f"{through} through buffers (at most {max((row['buffers'] for row in rows), default=0)})")
    plain = [row["distance"] for row in rows if not row["spare"]]
    if plain:
        yield f"  distance to the tie, other ties: {spread(plain)}"
    if spare:
        yield f"  distance to the tie, spare ties: {spread([row['distance'] for row in rows if row['spare']])}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("table")
    parser.add_argument("--label", default="")
    parser.add_argument("--no-constant-buffers", action="store_true",
                        help="fail on any buffer, inverter or delay cell on a tie-rooted net")
    parser.add_argument("--max-tie-distance", type=float, help="um from a tied input to its tie")
    parser.add_argument("--max-tie-loads", type=int, help="inputs on one tie cell")
    args = parser.parse_args()

    try:
        session, ties, buffers, logic, pins = read_table(args.table)
    except (Refused, OSError) as error:
        print(f"REFUSED {args.table}: {error}")
        return 2

    print(f"Constant nets, {args.label or session[1]} ({session[0]} mode)")

    high = [tie for tie in ties if tie["master"] == "sg13g2_tiehi"]
    spare = [tie for tie in ties if tie["spare"]]
    print(f"tie cells: {len(ties)} ({len(high)} high, {len(ties) - len(high)} low), "
          f"{len(spare)} in spare groups, {len(ties) - len(spare)} other")
    for label, group in (("other", [t for t in ties if not t["spare"]]), ("spare", spare)):
        if group:
            loads = [tie["loads"] for tie in group]
            print(f"  loads per tie, {label}: max {max(loads)}, total {sum(loads)}; {histogram(loads)}")

    tied = [row for row in buffers if row["class"] == "tie"]
    area = sum(row["area"] for row in tied)
    print(f"buffers on tie-rooted constant nets: {len(tied)}, {area:.1f} um2")
    for master, count in sorted(Counter(row["master"] for row in tied).items()):
        print(f"  {master}: {count}")
    if tied:
        deepest = max(tied, key=lambda row: row["depth"])
        print(f"  deepest chain: {deepest['depth']} cells to {deepest['name']} from {deepest['root']}")

    moded = [row for row in buffers if row["class"] == "port"]
    print(f"buffers constant only by case analysis (port roots): {len(moded)}, "
          f"{sum(row['area'] for row in moded):.1f} um2")
    for port, count in sorted(Counter(row["root"] for row in moded).items()):
        depth = max(row["depth"] for row in moded if row["root"] == port)
        print(f"  {port}: {count}, deepest chain {depth}")
    others = [row for row in buffers if row["class"] in ("logic", "none")]
    print(f"buffers on constant nets rooted in logic or undriven: {len(others)}; "
          f"other cells with a constant output: {len(logic)}")

    for label, kinds in (("flops with a tied reset", ("reset",)), ("flops with a tied set", ("set",)),
                         ("SRAM pins tied", ("macro",)), ("other tied inputs", ("other",))):
        for text in pin_lines(label, [row for row in pins if row["kind"] in kinds]):
            print(text)

    failures = []
    if args.no_constant_buffers:
        for row in tied:
            failures.append(f"{row['master']} {row['name']} on the constant net of {row['root']} "
                            f"(depth {row['depth']})")
    if args.max_tie_distance is not None:
        for row in pins:
            if not row["spare"] and row["distance"] > args.max_tie_distance:
                failures.append(f"{row['pin']} is {row['distance']:.1f} um from its tie {row['tie']}")
    if args.max_tie_loads is not None:
        for tie in ties:
            if not tie["spare"] and tie["loads"] > args.max_tie_loads:
                failures.append(f"tie {tie['name']} drives {tie['loads']} inputs")
    for text in failures:
        print(f"FAIL {text}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
