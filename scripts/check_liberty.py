#!/usr/bin/env python3
"""Hold a block's Liberty model to static timing of its flat netlist at the same corner and SDC.

For every port the model's setup, hold and clock-to-output tables are read at the port's slew
and load, combined with the port's arrival, capture window and required time from the flat run,
and the resulting slack is compared with the flat slack. Every rule prints PASS or FAIL, and the
script exits 1 if any rule fails. A file that cannot be read or parsed ends it with exit 2.
"""
import argparse
import bisect
import re
import sys

# The model's tables are linear between their points, and the two timers reduce the port nets'
# parasitics each in their own way, which parts them by up to 8 ps at the slow corner. The bound
# is a fifth of the 50 ps hold uncertainty.
TOLERANCE_NS = 0.010


def stop(message):
    print(f"ERROR {message}")
    sys.exit(2)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\s*\n)|([^\s{}();:,"]+))', re.S)


def tokens(text, path):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            stop(f"{path}: cannot read near '{text[position:position + 40]}'")
        position = match.end()
        comment, string, mark, _, word = match.groups()
        if string is not None:
            found.append(("word", string[1:-1]))
        elif mark is not None:
            found.append(("mark", mark))
        elif word is not None:
            found.append(("word", word))
    return found


def parse(text, path):
    items = tokens(text, path)
    at = 0

    def expect(mark):
        nonlocal at
        if at >= len(items) or items[at] != ("mark", mark):
            got = items[at][1] if at < len(items) else "the end"
            stop(f"{path}: expected '{mark}' but found '{got}'")
        at += 1

    def arguments():
        nonlocal at
        expect("(")
        values = []
        while items[at] != ("mark", ")"):
            if items[at] == ("mark", ","):
                at += 1
                continue
            values.append(items[at][1])
            at += 1
        at += 1
        return values

    def body(group):
        nonlocal at
        while at < len(items) and items[at] != ("mark", "}"):
            kind, name = items[at]
            if kind != "word":
                stop(f"{path}: unexpected '{name}'")
            at += 1
            if items[at] == ("mark", ":"):
                at += 1
                value = []
                while items[at] != ("mark", ";"):
                    value.append(items[at][1])
                    at += 1
                at += 1
                group.attributes[name] = " ".join(value)
            elif items[at] == ("mark", "("):
                values = arguments()
                if at < len(items) and items[at] == ("mark", "{"):
                    at += 1
                    child = Group(name, values)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if at < len(items) and items[at] == ("mark", ";"):
                        at += 1
                    group.complex[name] = values
            else:
                stop(f"{path}: cannot read the statement {name}")

    root = Group("root", [])
    body(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        stop(f"{path} holds {len(libraries)} libraries, not one")
    return libraries[0]


def numbers(values):
    return [float(value) for item in values for value in item.split(",") if value.strip()]


class Table:
    def __init__(self, group, templates, path):
        template = templates.get(group.args[0] if group.args else "scalar", {})
        self.variables = [template.get(f"variable_{axis}") for axis in (1, 2)]
        self.axes = []
        for axis in (1, 2):
            key = f"index_{axis}"
            values = group.complex.get(key) or template.get(key)
            if values is not None:
                self.axes.append(numbers(values))
        rows = [numbers([row]) for row in group.complex.get("values", [])]
        if not rows:
            stop(f"{path}: a table of {group.kind} has no values")
        self.rows = rows

    def at(self, inputs):
        if not self.axes:
            return self.rows[0][0]
        if len(self.axes) == 1:
            line = self.rows[0] if len(self.rows) == 1 else [row[0] for row in self.rows]
            return interpolate(self.axes[0], line, inputs[self.variables[0]])
        first = inputs[self.variables[0]]
        second = inputs[self.variables[1]]
        column = [interpolate(self.axes[1], row, second) for row in self.rows]
        return interpolate(self.axes[0], column, first)


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    x0, x1 = axis[upper - 1], axis[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (point - x0) * (y1 - y0) / (x1 - x0)


def read_model(path):
    library = parse(read_text(path), path)
    templates = {}
    for group in library.children("lu_table_template"):
        entry = dict(group.attributes)
        entry.update(group.complex)
        templates[group.args[0]] = entry
    cells = library.children("cell")
    if len(cells) != 1:
        stop(f"{path} holds {len(cells)} cells, not one")
    pins = {}
    for group in cells[0].groups:
        members = group.children("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
        for pin in members:
            arcs = []
            # The model marks its early clock-to-output arcs with an sdf_cond.
            for timing in pin.children("timing"):
                tables = {table.kind: Table(table, templates, path) for table in timing.groups}
                arcs.append({
                    "type": timing.attributes.get("timing_type", "combinational"),
                    "related": timing.attributes.get("related_pin", ""),
                    "early": "sdf_cond" in timing.attributes,
                    "tables": tables,
                })
            pins[pin.args[0]] = {
                "direction": pin.attributes.get("direction"),
                "capacitance": float(pin.attributes.get("capacitance", 0)),
                "clock": pin.attributes.get("clock") == "true",
                "arcs": arcs,
            }
    return pins


def read_flat(path):
    ports, clocks, ended = {}, {}, False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("\t")
        if words[0] == "port":
            if len(words) == 5 and words[4] == "none":
                ports[(words[1], words[3])] = {"direction": words[2], "kind": "none"}
            elif len(words) == 13:
                name, direction, side, kind, capture, launch = words[1:7]
                try:
                    values = [float(value) for value in words[7:13]]
                except ValueError:
                    stop(f"{path}:{number}: a port row holds a word where a number belongs")
                ports[(name, side)] = dict(zip(
                    ("direction", "kind", "capture", "launch", "slack", "arrival", "window", "required", "slew", "load"),
                    [direction, kind, capture, launch] + values))
            else:
                stop(f"{path}:{number}: cannot read the port row")
        elif words[0] == "clock":
            clocks[words[1]] = {"period": float(words[2]), "slew": float(words[3])}
        elif words[0] == "end":
            ended = True
    if not ended:
        stop(f"{path} ends before its last row, so the flat run did not finish")
    if not ports:
        stop(f"{path} has no port rows")
    return ports, clocks


def read_derates(path):
    derates = {}
    for line in read_text(path).splitlines():
        words = line.split("#")[0].split()
        if not words or words[0] != "set_timing_derate":
            continue
        side = "early" if "-early" in words else "late" if "-late" in words else None
        value = next((float(word) for word in words[1:] if re.fullmatch(r"[0-9.]+", word)), None)
        if side is None or value is None or len(words) != 4:
            stop(f"{path}: cannot read '{line.strip()}'")
        derates.setdefault(words[3], {})[side] = value
    cell = derates.get("-cell_delay", {"early": 1.0, "late": 1.0})
    if derates.get("-net_delay", cell) != cell:
        stop(f"{path}: cell and net derates differ, which one model arc cannot carry")
    return cell.get("early", 1.0), cell.get("late", 1.0)


def predicted(pin, flat, side, clock_slew, derates):
    """The slack that the model gives for the flat run's arrival, window and required time."""
    direction = flat["direction"]
    if direction == "input":
        wanted = "setup_rising" if side == "max" else "hold_rising"
        arcs = [arc for arc in pin["arcs"] if arc["type"] == wanted and arc["related"] == flat["capture"]]
        if not arcs:
            return None
        inputs = {"related_pin_transition": clock_slew, "constrained_pin_transition": flat["slew"]}
        check = max(table.at(inputs) for arc in arcs for kind, table in arc["tables"].items()
                    if kind in ("rise_constraint", "fall_constraint"))
        if side == "max":
            return flat["window"] - check - flat["arrival"]
        return flat["arrival"] - flat["window"] - check
    early = side == "min"
    arcs = [arc for arc in pin["arcs"] if arc["type"] == "rising_edge" and arc["related"] == flat["launch"]
            and arc["early"] == early]
    if not arcs:
        return None
    inputs = {"input_net_transition": clock_slew, "total_output_net_capacitance": flat["load"] + pin["capacitance"]}
    delays = [table.at(inputs) for arc in arcs for kind, table in arc["tables"].items()
              if kind in ("cell_rise", "cell_fall")]
    if side == "max":
        return flat["required"] - max(delays) * derates[1]
    return min(delays) * derates[0] - flat["required"]


def has_arcs(pin, direction, side):
    if direction == "input":
        wanted = "setup_rising" if side == "max" else "hold_rising"
        return any(arc["type"] == wanted for arc in pin["arcs"])
    return any(arc["type"] == "rising_edge" and arc["early"] == (side == "min") for arc in pin["arcs"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--flat", required=True, help="port table of the flat static timing run")
    parser.add_argument("--sdc", required=True, help="the SDC of the model and the flat run, for its derates")
    parser.add_argument("--period", nargs=2, metavar=("CLOCK", "NS"),
                        help="a clock period that the flat run must have")
    args = parser.parse_args()

    pins = read_model(args.liberty)
    ports, clocks = read_flat(args.flat)
    derates = read_derates(args.sdc)
    failed = 0

    def rule(name, ok, detail):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failed += 0 if ok else 1

    names = {name for name, _ in ports}
    missing = sorted(names - set(pins))
    extra = sorted(set(pins) - names)
    rule("ports", not missing and not extra,
         f"{len(pins)} pins in the model, {len(names)} ports in the netlist"
         + (f", not in the model: {', '.join(missing[:5])}" if missing else "")
         + (f", not in the netlist: {', '.join(extra[:5])}" if extra else ""))

    clock_pins = sorted(name for name, pin in pins.items() if pin["clock"])
    rule("clocks", clock_pins == sorted(clocks), f"model clock pins {', '.join(clock_pins)}, flat clocks "
         + ", ".join(sorted(clocks)))
    if args.period:
        clock, period = args.period[0], float(args.period[1])
        found = clocks.get(clock, {}).get("period")
        rule("clock period", found is not None and abs(found - period) < 1e-6,
             f"{clock} at {found:g} ns in the flat run, {period:g} ns required" if found is not None else
             f"no clock {clock} in the flat run, {period:g} ns required")
    for name in clock_pins:
        trees = {arc["type"]: arc["tables"] for arc in pins[name]["arcs"] if arc["type"].endswith("clock_tree_path")}
        slew = clocks.get(name, {}).get("slew", 0.0)
        delays = {kind: max(table.at({"input_net_transition": slew}) for table in tables.values())
                  for kind, tables in trees.items()}
        print(f"INFO {name} insertion delay in the model: "
              + ", ".join(f"{kind.split('_')[0]} {value:.3f} ns" for kind, value in sorted(delays.items())))

    compared, skipped, unmatched, worst = 0, [], [], []
    for (name, side), flat in sorted(ports.items()):
        pin = pins.get(name)
        if pin is None:
            continue
        if flat["kind"] == "none":
            if has_arcs(pin, flat["direction"], side):
                unmatched.append(f"{name} {side} has a model arc but no constrained flat path")
            continue
        if flat["kind"] == "path_delay":
            skipped.append(f"{name} {side}")
            continue
        clock = flat["capture"] if flat["direction"] == "input" else flat["launch"]
        if clock not in clocks:
            unmatched.append(f"{name} {side} is timed against {clock}, which is no clock of the flat run")
            continue
        slack = predicted(pin, flat, side, clocks[clock]["slew"], derates)
        if slack is None:
            unmatched.append(f"{name} {side} has a flat path on {clock} but no model arc")
            continue
        compared += 1
        worst.append((abs(slack - flat["slack"]), name, side, slack, flat["slack"]))

    rule("arcs", not unmatched, f"{compared} port checks have a model arc and a flat path"
         + (f"; {'; '.join(unmatched[:5])}" if unmatched else ""))
    if skipped:
        print(f"INFO bounded by a path delay in the SDC, not modelled as a check: {', '.join(skipped)}")

    worst.sort(reverse=True)
    beyond = [item for item in worst if item[0] > TOLERANCE_NS]
    for difference, name, side, model, flat in worst[:5]:
        print(f"INFO {name} {'setup' if side == 'max' else 'hold'}: model {model:.4f} ns, flat {flat:.4f} ns, "
              f"apart {1000 * difference:.1f} ps")
    largest = 1000 * worst[0][0] if worst else 0.0
    rule("slack at the ports", compared > 0 and not beyond,
         f"largest difference {largest:.1f} ps over {compared} checks, tolerance {1000 * TOLERANCE_NS:.0f} ps"
         + (f"; beyond it: {', '.join(f'{name} {side}' for _, name, side, _, _ in beyond[:5])}" if beyond else ""))

    for side, word in (("max", "setup"), ("min", "hold")):
        flat_worst = min((flat["slack"] for (name, s), flat in ports.items() if s == side and flat["kind"] in
                          ("check", "output")), default=None)
        model_worst = min((model for _, name, s, model, _ in worst if s == side), default=None)
        if flat_worst is not None and model_worst is not None:
            print(f"INFO worst {word} slack at the ports: model {model_worst:.4f} ns, flat {flat_worst:.4f} ns")

    if failed:
        print(f"{failed} rules failed")
        sys.exit(1)
    print("the model agrees with the flat timing at every port")


if __name__ == "__main__":
    main()
