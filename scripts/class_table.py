#!/usr/bin/env python3
"""Worst slack by path class of one layout at every stage, from the sessions of scripts/trial_timing.tcl.

Setup is tabulated at the slow corner and hold at the fast corner, in functional mode by class and
in both modes as a whole. A stage that was not run prints as not run. A session table that cannot
be read, is cut off or is not the session it is given as fails with exit code 1, and so do
sign-off's sessions when they do not give sign-off's own figures for the layout of the ECO stage.
"""
import argparse
import hashlib
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from survey_summary import ROUNDING_NS, Table, table  # noqa: E402
from trial_summary import check, refine  # noqa: E402

STAGES = {
    "place": "placement",
    "cts": "tree",
    "groute": "global route",
    "route": "detailed route",
    "final": "ECO",
    "signoff": "sign-off",
}
ROUTED = ("route", "final", "signoff")
CLASSES = ("filter", "gradient engine", "correlator", "SRAM read", "register read mux", "histogram update loop",
           "correction lanes", "clock crossings", "capture read mux", "port paths", "clock gating", "reset release",
           "other")
NOT_RUN = "not run"


def worst_by_class(run, side):
    worst = {}
    for end in run.side(side):
        worst[end.path_class] = min(worst.get(end.path_class, end.slack), end.slack)
    return worst


def signoff_results(runs, report_path, layout, corners):
    results = []
    report = json.load(open(report_path))
    figures = report.get("figures", {})
    read = hashlib.sha256(Path(layout).read_bytes()).hexdigest() in report.get("inputs", {}).values()
    results.append(("sign-off layout", read, f"{report_path} {'read' if read else 'did not read'} {layout}"))
    for (stage, mode, corner), run in sorted(runs.items()):
        if stage != "signoff":
            continue
        for side, word in (("max", "setup"), ("min", "hold")):
            key = f"{word}_slack_{mode}_{corners[corner]}_ns"
            found, expected = run.worst.get(side), figures.get(key)
            close = found is not None and expected is not None and abs(found - expected) <= ROUNDING_NS
            results.append(("sign-off figure", close, f"{run.path}: {word} {found} ns, sign-off's {key} {expected}"))
    return results


def cell(value):
    return f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--session", nargs=4, action="append", default=[], metavar=("STAGE", "MODE", "CORNER", "TABLE"))
    parser.add_argument("--not-run", action="append", default=[], choices=STAGES, metavar="STAGE")
    parser.add_argument("--period", type=float, required=True, help="clk_adc period in functional mode, ns")
    parser.add_argument("--shift-period", type=float, required=True, help="clk_adc period in shift mode, ns")
    parser.add_argument("--signoff", help="report.json of the sign-off run whose parasitics the sign-off stage read")
    parser.add_argument("--signoff-layout", help="DEF of the ECO stage, which the sign-off run must have read")
    parser.add_argument("--corners", nargs=2, default=["slow_1p08V_125C", "fast_1p32V_m40C"], metavar=("SLOW", "FAST"))
    parser.add_argument("--label", default="", help="the layout, for the heading")
    arguments = parser.parse_args()

    periods = {"func": arguments.period, "shift": arguments.shift_period}
    for stage, mode, corner, path in arguments.session:
        if stage not in STAGES or mode not in periods or corner not in ("slow", "fast"):
            parser.error(f"{path}: no stage {stage}, mode {mode} or corner {corner}")
        if stage in arguments.not_run:
            parser.error(f"{stage} is given both as run and as not run")
        if stage == "signoff" and not (arguments.signoff and arguments.signoff_layout):
            parser.error("the sign-off stage needs --signoff and --signoff-layout")

    runs = {}
    results = []
    for stage, mode, corner, path in arguments.session:
        try:
            run = Table(path)
        except (OSError, ValueError, UnicodeDecodeError) as error:
            results.append(("table", False, f"cannot read {path}: {error}"))
            continue
        for name, passed, text in check(run, periods[mode], mode, corner, stage in ROUTED):
            results.append((name, passed, text if text.startswith(path) else f"{path}: {text}"))
        runs[(stage, mode, corner)] = run
    ran = {stage for stage, _, _ in runs}
    if "signoff" in ran:
        try:
            results.extend(signoff_results(runs, arguments.signoff, arguments.signoff_layout,
                                           dict(zip(("slow", "fast"), arguments.corners))))
        except (OSError, ValueError, AttributeError) as error:
            results.append(("sign-off figure", False, f"cannot read {arguments.signoff}: {error}"))
    for name, passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    if not all(passed for _, passed, _ in results) or not results:
        return 1

    for run in runs.values():
        for end in run.ends:
            refine(end)

    def value(stage, mode, corner, pick):
        if stage in arguments.not_run or stage not in ran:
            return NOT_RUN
        run = runs.get((stage, mode, corner))
        return "not timed" if run is None else pick(run)

    print()
    print(f"{arguments.label}: clk_adc {arguments.period} ns in functional mode, {arguments.shift_period} ns in shift "
          f"mode, worst slack in ns")

    for word, side, corner, stages in (("setup", "max", "slow", list(STAGES)),
                                       ("hold", "min", "fast", [stage for stage in STAGES if stage != "place"])):
        found = {stage: worst_by_class(run, side) for (stage, mode, where), run in runs.items()
                 if mode == "func" and where == corner}
        names = list(CLASSES) + sorted({name for worst in found.values() for name in worst} - set(CLASSES))
        rows = []
        for name in names:
            rows.append([name] + [value(stage, "func", corner, lambda run: cell(found[stage][name])
                                        if name in found[stage] else "no paths") for stage in stages])
        rows.append(["all endpoints"] + [value(stage, "func", corner, lambda run: cell(run.worst[side]))
                                         for stage in stages])
        print(f"\nfunctional mode, {word} at the {corner} corner, by path class")
        print(table(["class"] + [STAGES[stage] for stage in stages], rows))

    rows = []
    for mode in ("func", "shift"):
        for word, side, corner in (("setup", "max", "slow"), ("hold", "min", "fast")):
            for figure in ("WNS", "TNS", "failing"):
                def pick(run):
                    if figure == "WNS":
                        return cell(run.worst[side])
                    if figure == "TNS":
                        return f"{run.tns[side]:.3f}"
                    return str(sum(end.slack < 0 for end in run.side(side)))
                rows.append([f"{mode} {word} {figure} ({corner})"] + [value(stage, mode, corner, pick)
                                                                      for stage in STAGES])
    print("\nsetup at the slow corner and hold at the fast corner, by mode")
    print(table(["figure"] + list(STAGES.values()), rows))
    print("\nHold is not timed at placement, where the clocks are ideal.")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        # a fault of the script must not read as a table
        print(f"ERROR class_table stopped: {error!r}")
        sys.exit(2)
