#!/usr/bin/env python3
"""Judge a hand-off SDC by its read-back: a timer session in which sign-off's procedure file cannot
be read has timed the netlist with it and written back the constraints that it holds.

A revision that reads constraint files of its own after each mode's (--rules) must find their
design rules in the SDC and in its read-back at the same values. Every rule prints PASS or FAIL,
and the script exits 1 if any rule fails. A file that cannot be read, a port delay line that cannot
be parsed, or a command of a rules file that is not a design rule on the whole design ends it with
exit 2.
"""
import argparse
import re
import sys

SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "current_design", "current_instance", "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins",
    "get_libs", "get_nets", "get_pins", "get_ports", "group_path", "sdc_version", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive",
    "set_driving_cell", "set_false_path", "set_fanout_load", "set_hierarchy_separator", "set_ideal_latency",
    "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_input_transition", "set_load",
    "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area", "set_max_capacitance",
    "set_max_delay", "set_max_fanout", "set_max_time_borrow", "set_max_transition", "set_min_capacitance",
    "set_min_delay", "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions",
    "set_output_delay", "set_port_fanout_number", "set_propagated_clock", "set_resistance", "set_sense",
    "set_timing_derate", "set_units", "set_wire_load_min_block_size", "set_wire_load_mode",
    "set_wire_load_model", "set_wire_load_selection_group",
}

# The timer keeps a delay in single precision, which is about 1e-6 ns at 20 ns, and writes six
# decimals, so a delay read back may differ from the file in its last digit.
ROUNDING_NS = 1e-5

DELAY = re.compile(
    r"^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{([^}]+)\}\]"
    r"((?: -rise| -fall| -min| -max| -add_delay| -reference_pin \[get_pins \{[^}]+\}\])*)"
    r" \[get_ports \{([^}]+)\}\]$")

DESIGN_RULE = re.compile(r"^(set_max_(?:transition|capacitance|fanout)) (-?[0-9.]+) \[current_design\]$")


def stop(message):
    print(f"ERROR {message}")
    sys.exit(2)


def read_commands(path):
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    commands = []
    for command in re.sub(r"\\\n\s*", " ", text).splitlines():
        command = command.strip()
        if command and not command.startswith("#"):
            commands.append(command)
    return commands


def port_delays(path, commands):
    """{(kind, port, side, edge): (clock, value, reference pin or None)} of the port delays."""
    delays = {}
    for command in commands:
        if not re.match(r"set_(input|output)_delay\b", command):
            continue
        found = DELAY.match(command)
        if not found:
            stop(f"cannot parse in {path}: {command}")
        kind, value, clock, flags, ports = found.groups()
        reference = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", flags)
        words = re.sub(r"-reference_pin \[get_pins \{[^}]+\}\]", "", flags).split()
        sides = [side[1:] for side in ("-min", "-max") if side in words] or ["min", "max"]
        edges = [edge[1:] for edge in ("-rise", "-fall") if edge in words] or ["rise", "fall"]
        for port in ports.split():
            for side in sides:
                for edge in edges:
                    delays[(kind, port, side, edge)] = (clock, float(value), reference and reference.group(1))
    return delays


def design_rules(path, commands, only_rules):
    """{command: value} of the design rules that apply to the whole design."""
    rules = {}
    for command in commands:
        found = DESIGN_RULE.match(" ".join(command.split()))
        if found:
            rules[found.group(1)] = float(found.group(2))
        elif only_rules:
            stop(f"cannot judge in {path}: {command}")
    return rules


def ports_of(commands, command_name):
    names = set()
    for command in commands:
        if command.split()[0] == command_name:
            for group in re.findall(r"\[get_ports \{([^}]+)\}\]", command):
                names.update(group.split())
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the hand-off SDC")
    parser.add_argument("--read", required=True, help="the constraints that the read-back session wrote back")
    parser.add_argument("--table", required=True, help="table of the read-back session, scripts/handoff_sta.tcl")
    parser.add_argument("--rules", nargs="+", default=[],
                        help="constraint files that the revision reads after the mode's own")
    args = parser.parse_args()

    try:
        rows = [line.split("\t") for line in open(args.table).read().splitlines()]
    except OSError as error:
        stop(f"cannot read {args.table}: {error}")
    if not rows or rows[-1] != ["end"]:
        stop(f"{args.table} stops before its end")
    handed = read_commands(args.sdc)
    held = read_commands(args.read)
    wanted = {}
    for path in args.rules:
        wanted.update(design_rules(path, read_commands(path), True))
    if args.rules and not wanted:
        stop(f"no design rule in {', '.join(args.rules)}")
    failed = 0

    def rule(name, ok, detail):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failed += 0 if ok else 1

    hidden = [row[1] for row in rows if row[0] == "hidden"]
    rule("hidden", bool(hidden),
         f"{hidden[0]} could not be read in the session" if hidden else "the session did not hide sign-off's procedures")

    foreign = sorted({command.split()[0] for command in handed} - SDC_COMMANDS)
    rule("commands", not foreign,
         f"{len(handed)} commands, all of them SDC" if not foreign else "not SDC: " + ", ".join(foreign))

    written = port_delays(args.sdc, handed)
    delays = port_delays(args.read, held)
    referenced = sorted({key[1] for key, value in written.items() if value[2]})
    rule("resolved", not referenced,
         f"{len({key[:3] for key in written})} port delays, none against a reference pin" if not referenced else
         f"{len(referenced)} port{'s' if len(referenced) > 1 else ''} still timed against a reference pin, such as " + ", ".join(referenced[:5]))

    ports = {row[1]: row[2] for row in rows if row[0] == "port"}
    if not ports:
        stop(f"{args.table} has no port rows")
    clocks = ports_of(held, "create_clock")
    constants = ports_of(held, "set_case_analysis")
    missing = []
    budgeted = 0
    for port, direction in sorted(ports.items()):
        if port in clocks or port in constants:
            continue
        budgeted += 1
        for side in ("min", "max"):
            for edge in ("rise", "fall"):
                if (direction, port, side, edge) not in delays:
                    missing.append(f"{port} {direction} -{side} ({edge})")
    rule("budgets", not missing,
         f"{budgeted} ports with -min and -max delays, besides clocks {', '.join(sorted(clocks))} and "
         f"constants {', '.join(sorted(constants)) or 'none'}" if not missing else
         f"{len(missing)} delays missing, such as " + ", ".join(missing[:5]))

    changed = [key for key in set(written) | set(delays)
               if key not in written or key not in delays
               or written[key][0] != delays[key][0] or abs(written[key][1] - delays[key][1]) > ROUNDING_NS]
    rule("as written", not changed,
         f"the timer holds each of the {len({key[:3] for key in delays})} port delays as written" if not changed else
         f"{len(changed)} port delays differ from the file, such as "
         + ", ".join(" ".join(key) for key in sorted(changed)[:3]))

    if wanted:
        in_file = design_rules(args.sdc, handed, False)
        in_timer = design_rules(args.read, held, False)
        wrong = []
        for name, value in sorted(wanted.items()):
            for where, found in (("the file", in_file), ("the timer", in_timer)):
                if name not in found:
                    wrong.append(f"{name} {value:g} missing from {where}")
                elif abs(found[name] - value) > ROUNDING_NS:
                    wrong.append(f"{name} {found[name]:g} in {where}, {value:g} required")
        rule("design rules", not wrong,
             ", ".join(f"{name} {value:g}" for name, value in sorted(wanted.items()))
             + f" on the design as {', '.join(args.rules)} sets it, in the file and held by the timer"
             if not wrong else "; ".join(wrong))

    if failed:
        print(f"{failed} rules failed")
        sys.exit(1)
    print("the SDC stands alone and gives every port its budget")


if __name__ == "__main__":
    main()
