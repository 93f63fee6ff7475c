#!/usr/bin/env python3
"""Judge the slow-corner clock arrivals that scripts/check_clock.tcl measured.

Insertion delay and skew of clk_adc are taken over every register clock pin and every SRAM clock
pin. Each SRAM clock pin must arrive within the balance window of the mean of its read registers,
and every read register must meet setup. With --early-read, each read clock (A_CLK) must instead
lead the mean of its read registers by the given window, and each write clock of a two-port SRAM
(B_CLK) must be balanced with the registers that drive its port B.
"""
import argparse
import csv
import statistics
import sys

LIMIT_INSERTION = 3.0
LIMIT_SKEW = 0.6
PLAN_INSERTION = 2.5
PLAN_SKEW = 0.4
BALANCE_WINDOW = 0.1
KINDS = ("register", "memory_clock", "read_register", "update_register")


def number(text, row):
    try:
        return float(text)
    except (TypeError, ValueError):
        sys.exit(f"check_clock: FAIL, unreadable row {row}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="clock.tsv written by check_clock.tcl")
    parser.add_argument("--early-read", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        help="lead of each A_CLK on the mean of its read registers, ns")
    args = parser.parse_args()

    sinks = {}
    memory_clocks = {}
    port_slack = {}
    read_registers = {}
    update_registers = {}
    with open(args.table) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        sys.exit(f"check_clock: FAIL, no rows in {args.table}")
    for row in rows:
        if row.get("kind") not in KINDS or None in row or None in row.values():
            sys.exit(f"check_clock: FAIL, unreadable row {row}")
        arrival = number(row["arrival_ns"], row)
        clock = row["clock"]
        if row["kind"] in ("register", "memory_clock"):
            sinks.setdefault(clock, {})[row["pin"]] = arrival
        if row["kind"] == "memory_clock":
            memory_clocks.setdefault(row["memory"], []).append((row["pin"], arrival))
            if row["slack_ns"]:
                port_slack[row["pin"]] = number(row["slack_ns"], row)
        elif row["kind"] == "read_register":
            read_registers.setdefault(row["memory"], []).append((arrival, number(row["slack_ns"], row)))
        elif row["kind"] == "update_register":
            update_registers.setdefault(row["memory"], []).append((clock, arrival))

    failures = []
    print(f"{'clock':8} {'sinks':>6} {'insertion':>10} {'skew':>6}   (slow corner, ns)")
    for clock in sorted(sinks):
        values = sinks[clock].values()
        insertion = max(values)
        skew = max(values) - min(values)
        print(f"{clock:8} {len(values):6d} {insertion:10.3f} {skew:6.3f}")
        if clock == "clk_adc":
            if insertion > LIMIT_INSERTION:
                failures.append(f"clk_adc insertion delay {insertion:.3f} ns over {LIMIT_INSERTION}")
            if skew > LIMIT_SKEW:
                failures.append(f"clk_adc skew {skew:.3f} ns over {LIMIT_SKEW}")
            if insertion > PLAN_INSERTION or skew > PLAN_SKEW:
                print(f"note: clk_adc misses the plan's {PLAN_INSERTION} ns insertion or {PLAN_SKEW} ns skew")
    if "clk_adc" not in sinks:
        failures.append("no clk_adc sinks")

    print()
    if not memory_clocks:
        failures.append("no SRAM clock pins")
    if args.early_read:
        early_read(args.early_read, memory_clocks, read_registers, update_registers, port_slack, failures)
    else:
        balanced(memory_clocks, read_registers, failures)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("check_clock: PASS")


def balanced(memory_clocks, read_registers, failures):
    print(f"{'memory clock pin':60} {'clock':>7} {'reads':>7} {'lead':>7} {'slack':>7}")
    for memory in sorted(memory_clocks):
        reads = read_registers.get(memory, [])
        for pin, arrival in memory_clocks[memory]:
            if not reads:
                if pin.endswith("A_CLK"):
                    failures.append(f"{pin} has no read registers")
                print(f"{pin:60} {arrival:7.3f} {'':>7} {'':>7} {'':>7}")
                continue
            mean = statistics.mean(value for value, _ in reads)
            slack = min(value for _, value in reads)
            lead = mean - arrival
            print(f"{pin:60} {arrival:7.3f} {mean:7.3f} {lead:7.3f} {slack:7.3f}")
            if pin.endswith("A_CLK") and abs(lead) > BALANCE_WINDOW:
                failures.append(f"{pin} is {lead:.3f} ns off its read registers")
            if slack < 0:
                failures.append(f"read path of {memory} misses setup by {-slack:.3f} ns")


# The lead is the registers' arrival less the pin's, so a pin that comes first has a positive lead.
def early_read(window, memory_clocks, read_registers, update_registers, port_slack, failures):
    low, high = window
    print(f"read clocks {low:.2f} to {high:.2f} ns ahead of their read registers, write clocks within "
          f"{BALANCE_WINDOW} ns of the registers that drive port B")
    print(f"{'memory clock pin':52} {'clock':>6} {'against':>8} {'regs':>5} {'mean':>6} {'lead':>6} "
          f"{'first':>6} {'last':>6} {'port':>7} {'read':>7}")
    for memory in sorted(memory_clocks):
        reads = read_registers.get(memory, [])
        for pin, arrival in memory_clocks[memory]:
            port = f"{port_slack[pin]:7.3f}" if pin in port_slack else f"{'':>7}"
            if pin.endswith("A_CLK"):
                label, times = "reads", [value for value, _ in reads]
            elif pin.endswith("B_CLK"):
                label = "update"
                times = [value for clock, value in update_registers.get(memory, []) if clock == "clk_adc"]
            else:
                failures.append(f"{pin} is neither a read nor a write clock")
                continue
            if not times:
                print(f"{pin:52} {arrival:6.3f} {label:>8} {0:5d}")
                failures.append(f"{pin} has no {'read' if label == 'reads' else 'update'} registers")
                continue
            mean = statistics.mean(times)
            lead = mean - arrival
            read_slack = f"{min(value for _, value in reads):7.3f}" if label == "reads" and reads else f"{'':>7}"
            print(f"{pin:52} {arrival:6.3f} {label:>8} {len(times):5d} {mean:6.3f} {lead:6.3f} "
                  f"{min(times) - arrival:6.3f} {max(times) - arrival:6.3f} {port} {read_slack}")
            if label == "reads" and not low - 1e-9 <= lead <= high + 1e-9:
                failures.append(f"{pin} leads its read registers by {lead:.3f} ns, outside {low:.2f} to {high:.2f}")
            if label == "update" and abs(lead) > BALANCE_WINDOW:
                failures.append(f"{pin} is {lead:.3f} ns off the registers that drive port B")
        if reads and min(value for _, value in reads) < 0:
            failures.append(f"read path of {memory} misses setup by {-min(value for _, value in reads):.3f} ns")


if __name__ == "__main__":
    main()
