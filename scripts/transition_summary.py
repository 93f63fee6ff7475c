#!/usr/bin/env python3
"""Transitions and crosstalk exposure of a signed-off layout, from one timing session.

Reads the net table that scripts/transitions.tcl writes on sign-off's database and SPEF, the
layout's wire lengths from the same session, the SPEF itself for each net's total and coupling
capacitance, and the cell Liberty for its transition limit. It prints:

- the library's transition limit, and the worst transition of a data net and of a clock net;
- every data net slower than the threshold (1.0 ns by default), with its driver and wire;
- the signal nets with the most coupling capacitance, and among the nets within a margin of the
  clock (setup), those with the most coupling capacitance: the nets that a crosstalk analysis of
  the chip would look at first. No step of the flow or of sign-off analyses crosstalk.

It refuses (exit 1, a line starting with FAIL) a table that ends early or does not end, a line it
cannot read, a driver with loads but no parasitics, a routed net that the SPEF does not hold, and a
SPEF or Liberty file that lacks what it reads.
"""

import argparse
import re
import sys


class Refused(Exception):
    pass


def read_table(path):
    """Rows of the session's table: session, annotation, clocks, worst slack and nets."""
    nets = {}
    clocks = []
    session = annotation = worst = end = None
    unannotated = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if end is not None:
                raise Refused(f"table: line {number} comes after the end row")
            if kind == "session" and len(fields) == 4:
                session = fields[1:]
            elif kind == "annotation" and len(fields) == 4:
                annotation = [int(value) for value in fields[1:]]
            elif kind == "unannotated" and len(fields) == 3:
                unannotated.append((fields[1], int(fields[2])))
            elif kind == "clock" and len(fields) == 3:
                clocks.append((fields[1], float(fields[2])))
            elif kind == "worst" and len(fields) == 3 and fields[1] == "max":
                worst = float(fields[2])
            elif kind == "net" and len(fields) == 10:
                name, clock, slew, at, driver, cell, loads, slack, constant = fields[1:]
                if clock not in ("0", "1") or constant not in ("0", "1"):
                    raise Refused(f"table: line {number} cannot be read: {line.rstrip()}")
                try:
                    nets[name] = {
                        "clock": clock == "1",
                        "slew": None if slew == "-" else float(slew),
                        "at": at,
                        "driver": driver,
                        "cell": cell,
                        "loads": int(loads),
                        "slack": None if slack == "-" else float(slack),
                        "constant": constant == "1",
                    }
                except ValueError:
                    raise Refused(f"table: line {number} cannot be read: {line.rstrip()}")
            elif kind == "end" and len(fields) == 3:
                end = (int(fields[1]), int(fields[2]))
            else:
                raise Refused(f"table: line {number} cannot be read: {line.rstrip()}")
    if session is None or annotation is None or worst is None or not clocks:
        raise Refused("table end: the session, annotation, clock or worst slack row is missing")
    if end is None:
        raise Refused(f"table end: the table has no end row after {len(nets)} nets")
    if end[0] != len(nets):
        raise Refused(f"table end: the end row counts {end[0]} nets, the table holds {len(nets)}")
    if unannotated:
        names = ", ".join(f"{name} ({loads} loads)" for name, loads in unannotated[:5])
        raise Refused(f"annotation: {len(unannotated)} drivers with loads have no parasitics: {names}")
    return {"session": session, "annotation": annotation, "clocks": clocks, "worst": worst,
            "nets": nets, "supplies": end[1]}


def read_lengths(path):
    """Routed wire length of each net, um, from the layout's detailed routes."""
    lengths = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:3] != ["tool", "net", "total_wl"]:
            raise Refused(f"lengths: unknown header in {path}")
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != 4 or fields[0] != "drt:":
                raise Refused(f"lengths: line {number} cannot be read: {line.rstrip()}")
            try:
                lengths[unescape(fields[1])] = float(fields[2])
            except ValueError:
                raise Refused(f"lengths: line {number} cannot be read: {line.rstrip()}")
    if not lengths:
        raise Refused(f"lengths: {path} holds no net")
    return lengths


def unescape(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total and coupling capacitance of each net, fF, with the file's capacitance unit applied."""
    names = {}
    nets = {}
    unit = None
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                scale = {"PF": 1e3, "FF": 1.0}.get(fields[2].upper())
                if scale is None:
                    raise Refused(f"spef: unknown capacitance unit: {line.strip()}")
                unit = float(fields[1]) * scale
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif section == "map" and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = unescape(fields[1].strip())
            if line.startswith("*D_NET"):
                fields = line.split()
                key = fields[1]
                current = names.get(key, unescape(key))
                nets[current] = {"total": float(fields[2]), "coupling": 0.0}
                section = "net"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = "net" if current else section
            elif section == "cap" and line[:1].isdigit():
                fields = line.split()
                if len(fields) == 4:
                    nets[current]["coupling"] += float(fields[3])
                elif len(fields) != 3:
                    raise Refused(f"spef: cannot read a capacitance of {current}: {line.strip()}")
    if unit is None:
        raise Refused(f"spef: {path} has no capacitance unit")
    if not nets:
        raise Refused(f"spef: {path} holds no net")
    for values in nets.values():
        values["total"] *= unit
        values["coupling"] *= unit
    return nets


def read_limit(path):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"default_max_transition\s*:\s*([0-9.]+)", text)
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")]+)", text, re.M)
    if not found or not library:
        raise Refused(f"liberty: {path} has no library name or default_max_transition")
    return library.group(1), float(found.group(1))


def signed(value):
    return "untimed" if value is None else f"{value:+.3f} ns"


def number(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("table")
    parser.add_argument("--lengths", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--threshold", type=float, default=1.0)
    parser.add_argument("--margin", type=float, default=1.0,
                        help="setup slack, ns, within which a net counts as near the clock")
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--net", action="append", default=[], help="a net to report by name")
    parser.add_argument("--limit", type=float,
                        help="design rule, ns: every timed net, clock, data or constant, at or under it")
    args = parser.parse_args()

    try:
        table = read_table(args.table)
        lengths = read_lengths(args.lengths)
        caps = read_spef(args.spef)
        library, limit = read_limit(args.liberty)
        nets = table["nets"]
        missing = [name for name in nets if lengths.get(name, 0) > 0 and name not in caps]
        if missing:
            raise Refused(f"spef: {len(missing)} routed nets are not in the SPEF, "
                          f"{', '.join(missing[:5])}")
        for name in args.net:
            if name not in nets:
                raise Refused(f"net: {name} is not in the table")
    except (Refused, OSError) as error:
        print(f"FAIL {error}")
        return 1

    def facts(name):
        net = nets[name]
        cap = caps.get(name, {"total": None, "coupling": None})
        return {**net, "name": name, "length": lengths.get(name), **cap}

    timed = [facts(name) for name in nets if nets[name]["slew"] is not None]
    clock = [net for net in timed if net["clock"]]
    data = [net for net in timed if not net["clock"] and not net["constant"]]
    constant = [net for net in timed if not net["clock"] and net["constant"]]
    untimed = len(nets) - len(timed)
    if not data or not clock:
        print("FAIL table: no data net or no clock net has a transition")
        return 1

    print(f"Transitions and crosstalk exposure, {args.label}")
    print(f"session: functional mode, {table['session'][1]} with {table['session'][2]}")
    print("clocks: " + ", ".join(f"{name} {period:.4f} ns" for name, period in table["clocks"])
          + f"; worst setup slack {table['worst']:+.3f} ns")
    unannotated, partial, dangling = table["annotation"]
    print(f"nets: {len(nets)} ({len(clock)} clock, {len(data)} data, {len(constant)} constant in the mode,"
          f" {untimed} without a timed pin), {table['supplies']} supply nets left out; "
          f"{dangling} drivers without loads have no parasitics, {partial} partially annotated")
    print(f"library limit: default_max_transition {limit:.4f} ns ({library})")

    def line(net):
        return (f"{net['slew']:.3f} ns  {net['name']}  driver {net['driver']} ({net['cell']}), "
                f"{net['loads']} loads, wire {number(net['length'])} um, "
                f"{number(net['total'])} fF, setup slack {signed(net['slack'])}")

    worst_data = max(data, key=lambda net: net["slew"])
    worst_clock = max(clock, key=lambda net: net["slew"])
    print(f"worst data transition: {line(worst_data)}, at {worst_data['at']}")
    print(f"worst clock transition: {worst_clock['slew']:.3f} ns  {worst_clock['name']}  driver "
          f"{worst_clock['driver']} ({worst_clock['cell']}), at {worst_clock['at']}")
    if constant:
        worst_constant = max(constant, key=lambda net: net["slew"])
        print(f"worst transition of a constant net: {line(worst_constant)}, at {worst_constant['at']}")
    over_limit = [net for net in timed if net["slew"] > limit]
    slow = sorted((net for net in data if net["slew"] > args.threshold), key=lambda net: -net["slew"])
    slow_clock = [net for net in clock if net["slew"] > args.threshold]
    slow_constant = sorted((net for net in constant if net["slew"] > args.threshold),
                           key=lambda net: -net["slew"])
    print(f"nets above the library limit: {len(over_limit)}")
    print(f"nets above {args.threshold:.1f} ns: {len(slow)} data, {len(slow_clock)} clock, "
          f"{len(slow_constant)} constant")
    for net in slow:
        print(f"  data      {line(net)}")
    for net in slow_clock:
        print(f"  clock     {line(net)}")
    for net in slow_constant:
        print(f"  constant  {line(net)}")

    signal = [net for net in data if net["coupling"] is not None]
    print(f"\nsignal nets with the most coupling capacitance (of {len(signal)} with parasitics)")
    print(f"  {'coupling fF':>11}  {'share':>5}  {'wire um':>8}  {'slew ns':>7}  {'slack':>10}  net (driver cell)")

    def exposure(net):
        share = net["coupling"] / net["total"] if net["total"] else 0.0
        return (f"  {net['coupling']:11.1f}  {share:5.0%}  {number(net['length']):>8}  "
                f"{net['slew']:7.3f}  {signed(net['slack']):>10}  {net['name']} ({net['cell']})")

    for net in sorted(signal, key=lambda net: -net["coupling"])[:args.top]:
        print(exposure(net))
    near = [net for net in signal if net["slack"] is not None and net["slack"] < args.margin]
    print(f"\nnets within {args.margin:.1f} ns of the clock (setup) with the most coupling capacitance "
          f"(of {len(near)})")
    print(f"  {'coupling fF':>11}  {'share':>5}  {'wire um':>8}  {'slew ns':>7}  {'slack':>10}  net (driver cell)")
    for net in sorted(near, key=lambda net: -net["coupling"])[:args.top]:
        print(exposure(net))
    if args.net:
        print("\nnets named")
        for name in args.net:
            net = facts(name)
            coupling = "-" if net["coupling"] is None else f"{net['coupling']:.1f}"
            print(f"  {name}: slew {number(net['slew'], 3)} ns, wire {number(net['length'])} um, "
                  f"{number(net['total'])} fF of which {coupling} fF coupling, setup slack "
                  f"{signed(net['slack'])}, driver {net['driver']} ({net['cell']})")
    if args.limit is not None:
        broken = sorted((net for net in timed if net["slew"] > args.limit), key=lambda net: -net["slew"])
        print(f"\ndesign rule {args.limit:.3f} ns: {len(broken)} nets above it, of {len(timed)} timed")
        for net in broken:
            print(f"FAIL rule: {line(net)}")
        if broken:
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
