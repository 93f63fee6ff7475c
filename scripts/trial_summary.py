#!/usr/bin/env python3
"""Slack by path class of one timer session of a layout (scripts/trial_timing.tcl), in one mode at one corner.

The classes are those of run c0-150, taken from scripts/survey_summary.py. A table that is cut off,
holds a line that cannot be read, was timed at another clk_adc period, in another mode or at another
corner, or, on routed wires, leaves a loaded driver without parasitics fails with exit code 1.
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


# Each rule with its result, for this summary and the table of all stages.
def check(run, period, mode, corner, annotated):
    results = []
    results.append(("table", not run.faults, "; ".join(run.faults[:5]) or f"{run.path} read"))
    counted = {side: sum(end.side == side for end in run.ends) for side in ("max", "min")}
    same = all(run.counts.get(side) == counted[side] for side in counted)
    results.append(("table end", run.complete and same and counted["max"] > 0,
                    f"{'ends' if run.complete else 'cut off'}, {counted['max']} setup and {counted['min']} hold "
                    f"rows against counts {run.counts.get('max')} and {run.counts.get('min')}"))
    results.append(("period", run.clocks.get("clk_adc") == period,
                    f"clk_adc {run.clocks.get('clk_adc')} ns, expected {period} ns"))
    session = run.session or {}
    results.append(("session", session.get("mode") == mode and session.get("corner") == corner,
                    f"{session.get('mode')} mode at the {session.get('corner')} corner, expected {mode} "
                    f"at {corner}"))
    if annotated:
        partial = run.annotation[1] if run.annotation else None
        results.append(("annotation", partial == 0 and not run.unannotated,
                        f"{len(run.unannotated)} loaded drivers without parasitics, {partial} partly annotated"
                        + "".join(f"; {name} ({loads} loads)" for name, loads in run.unannotated[:3])))
    results.append(("summary", all(side in run.worst and side in run.tns for side in ("max", "min")),
                    f"worst setup {run.worst.get('max')} ns, hold {run.worst.get('min')} ns"))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="endpoint table of scripts/trial_timing.tcl")
    parser.add_argument("--period", type=float, required=True, help="clk_adc period of the session, ns")
    parser.add_argument("--mode", choices=("func", "shift"), default="func")
    parser.add_argument("--corner", choices=("slow", "fast"), default="slow")
    parser.add_argument("--annotated", action="store_true",
                        help="the session read extracted parasitics, so every loaded driver must carry them")
    parser.add_argument("--label", default="", help="what was timed, for the heading")
    arguments = parser.parse_args()

    try:
        run = Table(arguments.table)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"cannot read {arguments.table}: {error}")
        return 2

    results = check(run, arguments.period, arguments.mode, arguments.corner, arguments.annotated)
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
    print(f"{arguments.label or run.path}: {arguments.mode} mode, clk_adc {period} ns, {arguments.corner} corner")
    print(f"setup WNS {run.worst['max']:+.3f} ns, TNS {run.tns['max']:.3f} ns, "
          f"{sum(end.slack < 0 for end in setup)} of {len(setup)} endpoints failing")
    print(f"hold WNS {run.worst['min']:+.3f} ns, TNS {run.tns['min']:.3f} ns, "
          f"{sum(end.slack < 0 for end in hold)} of {len(hold)} endpoints failing")

    # Setup is judged at the slow corner, and a period is moved in functional mode alone.
    if arguments.corner == "slow":
        members = {}
        for end in setup:
            members.setdefault(end.path_class, []).append(end)
        headings = ("class", "endpoints", "failing", f"under {NEAR_NS} ns", "worst ns")
        if arguments.mode == "func":
            headings += ("shortest period",)
        rows = []
        for name, count, failing, near, worst, path in group(setup, "path_class"):
            row = (name, count, failing, near, f"{worst:+.3f}")
            if arguments.mode == "func":
                row += (shortest_period(members[name], period),)
            rows.append(row + (path,))
        print("\nsetup by path class")
        print(table(headings + ("worst path",), rows))

    side, word = ("max", "setup") if arguments.corner == "slow" else ("min", "hold")
    print(f"\n{word}, {WORST_PATHS} worst endpoints (depth: cells after the launch, buffers and inverters "
          f"in brackets)")
    worst = sorted(run.side(side), key=lambda end: end.slack)[:WORST_PATHS]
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
