#!/usr/bin/env python3
"""Judge a static timing run of a netlist with its SPEF and SDC: it must finish without errors or
unexpected warnings, and every net that drives a load must carry parasitics.

Every rule prints PASS or FAIL, and the script exits 1 if any rule fails. A file that cannot be
read ends it with exit 2.
"""
import argparse
import re
import sys


def stop(message):
    print(f"ERROR {message}")
    sys.exit(2)


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="table written by scripts/handoff_sta.tcl")
    parser.add_argument("--log", required=True, help="the timer's log of the same run")
    parser.add_argument("--period", nargs=2, metavar=("CLOCK", "NS"), help="a clock period that the run must have")
    args = parser.parse_args()

    rows = [line.split("\t") for line in read_lines(args.table)]
    log = read_lines(args.log)
    failed = 0

    def rule(name, ok, detail):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failed += 0 if ok else 1

    errors = [line.strip() for line in log if re.match(r"\s*(Error|\[ERROR)", line)]
    ended = bool(rows) and rows[-1] == ["end"]
    if not ended:
        errors.append("the table stops before its end")
    rule("run", not errors, "the run read every file and finished" if not errors else "; ".join(errors[:3]))

    warnings = {}
    for line in log:
        found = re.match(r"\s*Warning:?\s*(\d+)?", line)
        if found:
            warnings.setdefault(found.group(1) or line.strip(), line.strip())
    rule("warnings", not warnings, "none" if not warnings else "; ".join(list(warnings.values())[:4]))

    unannotated = [row for row in rows if row[0] == "unannotated"]
    counts = {row[0]: row[1] for row in rows if row[0] in ("dangling", "partial")}
    if len(counts) != 2:
        stop(f"{args.table} has no annotation rows")
    partial = int(counts["partial"])
    rule("parasitics", not unannotated and partial == 0,
         f"every driver with a load is annotated, {counts['dangling']} drivers without loads have no wire"
         if not unannotated and partial == 0 else
         f"{len(unannotated)} unannotated and {partial} partly annotated drivers with loads, such as "
         + ", ".join(row[1] for row in unannotated[:5]))

    if args.period:
        clock, period = args.period[0], float(args.period[1])
        periods = [float(row[2]) for row in rows if row[0] == "clock" and len(row) == 4 and row[1] == clock]
        rule("clock period", len(periods) == 1 and abs(periods[0] - period) < 1e-6,
             f"{clock} at {periods[0]:g} ns, {period:g} ns required" if len(periods) == 1 else
             f"{len(periods)} rows for {clock} in the table, one at {period:g} ns required")

    figures = {(row[0], row[1]): float(row[2]) for row in rows if row[0] in ("worst", "tns") and len(row) == 3}
    if len(figures) != 4:
        stop(f"{args.table} lacks the worst slack or TNS rows")
    print(f"INFO worst setup slack {figures[('worst', 'max')]:.4f} ns, TNS {figures[('tns', 'max')]:.4f} ns")
    print(f"INFO worst hold slack {figures[('worst', 'min')]:.4f} ns, TNS {figures[('tns', 'min')]:.4f} ns")
    if failed:
        print(f"{failed} rules failed")
        sys.exit(1)
    print("the netlist, SPEF and SDC time cleanly together")


if __name__ == "__main__":
    main()
