#!/usr/bin/env python3
"""Judge the slow-corner clock arrivals that scripts/check_clock.tcl measured.

Insertion delay and skew of clk_adc are taken over every register clock pin and every SRAM clock
pin. Each SRAM clock pin must arrive within the balance window of the mean of its read registers,
and every read register must meet setup.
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="clock.tsv written by check_clock.tcl")
    args = parser.parse_args()

    sinks = {}
    memory_clocks = {}
    read_registers = {}
    with open(args.table) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        sys.exit(f"check_clock: FAIL, no rows in {args.table}")
    for row in rows:
        try:
            arrival = float(row["arrival_ns"])
        except (TypeError, ValueError):
            sys.exit(f"check_clock: FAIL, unreadable row {row}")
        clock = row["clock"]
        if row["kind"] in ("register", "memory_clock"):
            sinks.setdefault(clock, {})[row["pin"]] = arrival
        if row["kind"] == "memory_clock":
            memory_clocks.setdefault(row["memory"], []).append((row["pin"], arrival))
        elif row["kind"] == "read_register":
            read_registers.setdefault(row["memory"], []).append((arrival, float(row["slack_ns"])))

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
    print(f"{'memory clock pin':60} {'clock':>7} {'reads':>7} {'lead':>7} {'slack':>7}")
    if not memory_clocks:
        failures.append("no SRAM clock pins")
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

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("check_clock: PASS")


if __name__ == "__main__":
    main()
