#!/usr/bin/env python3
"""Slack by path class of one timer session of a layout before routing (scripts/trial_timing.tcl).

The classes are those of run c0-150, taken from scripts/survey_summary.py. A table that is cut off,
holds a line that cannot be read or was timed at another clk_adc period fails with exit code 1.
"""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from survey_summary import NEAR_NS, Table, group, register, table  # noqa: E402

WORST_PATHS = 10


# The specification's table of D0 names the worst class of c0-150's other paths, the bank and
# status sources into the register read data, on its own.
def refine(end):
    if end.path_class == "other" and register(end.pin) == "u_regs.data_q":
        end.path_class = "register read mux"


# Every bound of the SDC between the clocks and from the resets is one clk_adc period, so such a
# path moves with the period as a clk_adc path does. Paths of pclk alone do not.
def moves_with_period(end):
    return end.kind == "path_delay" or end.start_clock == end.end_clock == "clk_adc"


def shortest_period(ends, period):
    moving = [end for end in ends if moves_with_period(end)]
    if not moving:
        return "pclk only"
    return f"{period - min(end.slack for end in moving):.3f} ns"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="endpoint table of scripts/trial_timing.tcl")
    parser.add_argument("--period", type=float, required=True, help="clk_adc period of the session, ns")
    parser.add_argument("--label", default="", help="what was timed, for the heading")
    arguments = parser.parse_args()

    try:
        run = Table(arguments.table)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"cannot read {arguments.table}: {error}")
        return 2

    results = []
    results.append(("table", not run.faults, "; ".join(run.faults[:5]) or f"{run.path} read"))
    counted = {side: sum(end.side == side for end in run.ends) for side in ("max", "min")}
    same = all(run.counts.get(side) == counted[side] for side in counted)
    results.append(("table end", run.complete and same and counted["max"] > 0,
                    f"{'ends' if run.complete else 'cut off'}, {counted['max']} setup and {counted['min']} hold "
                    f"rows against counts {run.counts.get('max')} and {run.counts.get('min')}"))
    results.append(("period", run.clocks.get("clk_adc") == arguments.period,
                    f"clk_adc {run.clocks.get('clk_adc')} ns, expected {arguments.period} ns"))
    results.append(("summary", "max" in run.worst and "min" in run.worst and "max" in run.tns,
                    f"worst setup {run.worst.get('max')} ns, hold {run.worst.get('min')} ns"))
    for name, passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    if not all(passed for _, passed, _ in results):
        return 1

    period = arguments.period
    for end in run.ends:
        refine(end)
    setup = run.side("max")
    hold = run.side("min")
    print()
    print(f"{arguments.label or run.path}: clk_adc {period} ns, slow corner")
    print(f"setup WNS {run.worst['max']:+.3f} ns, TNS {run.tns['max']:.3f} ns, "
          f"{sum(end.slack < 0 for end in setup)} of {len(setup)} endpoints failing")
    print(f"hold WNS {run.worst['min']:+.3f} ns, TNS {run.tns['min']:.3f} ns, "
          f"{sum(end.slack < 0 for end in hold)} of {len(hold)} endpoints failing")

    print("\nsetup by path class")
    members = {}
    for end in setup:
        members.setdefault(end.path_class, []).append(end)
    rows = [(name, count, failing, near, f"{worst:+.3f}", shortest_period(members[name], period), path)
            for name, count, failing, near, worst, path in group(setup, "path_class")]
    print(table(("class", "endpoints", "failing", f"under {NEAR_NS} ns", "worst ns", "shortest period",
                 "worst path"), rows))

    print(f"\nsetup, {WORST_PATHS} worst endpoints (depth: cells after the launch, buffers and inverters "
          f"in brackets)")
    worst = sorted(setup, key=lambda end: end.slack)[:WORST_PATHS]
    print(table(("rank", "start", "end", "class", "slack ns", "depth"),
                [(rank, end.start, end.pin, end.path_class, f"{end.slack:+.3f}", f"{end.cells} ({end.buffers})")
                 for rank, end in enumerate(worst, 1)]))

    print("\nhold by path class")
    print(table(("class", "endpoints", "failing", f"under {NEAR_NS} ns", "worst ns", "worst path"),
                [(name, count, failing, near, f"{worst:+.3f}", path)
                 for name, count, failing, near, worst, path in group(hold, "path_class")]))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        # a fault of the script must not read as a refused table
        print(f"ERROR trial_summary stopped: {error!r}")
        sys.exit(2)
