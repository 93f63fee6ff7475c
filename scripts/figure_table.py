#!/usr/bin/env python3
"""Print the main figures of whole sign-off runs side by side, as a reStructuredText table.

Each argument is LABEL=FOLDER, a sign-off run's output folder holding report.json. A run whose
report is missing or lacks a figure ends the script with exit 2, naming it.
"""
import json
import sys

FIGURES = [
    ("placed cells", "placed_cells", "{:,.0f}"),
    ("cell area, um2", "cell_area_um2", "{:,.0f}"),
    ("utilization, %", "utilisation_pct", "{:.1f}"),
    ("setup, func, slow, ns", "setup_slack_func_slow_1p08V_125C_ns", "{:+.3f}"),
    ("hold, func, fast, ns", "hold_slack_func_fast_1p32V_m40C_ns", "{:+.3f}"),
    ("setup, shift, slow, ns", "setup_slack_shift_slow_1p08V_125C_ns", "{:+.3f}"),
    ("hold, shift, fast, ns", "hold_slack_shift_fast_1p32V_m40C_ns", "{:+.3f}"),
    ("clk_adc insertion delay, slow, ns", "clock_latency_ns", "{:.3f}"),
    ("clk_adc skew, slow, ns", "clock_skew_ns", "{:.3f}"),
    ("clock pin slew, typical, ps", "clock_slew_ps", "{:.0f}"),
    ("IR drop, worse rail, %", "ir_drop_pct", "{:.2f}"),
    ("power, typical, mW", "power_mw", "{:.1f}"),
    ("wire length, um", "wire_length_um", "{:,.0f}"),
    ("router violations", "router_violations", "{:.0f}"),
    ("DRC violations", "drc_violations", "{:.0f}"),
]


def main():
    if len(sys.argv) < 2 or any("=" not in arg for arg in sys.argv[1:]):
        sys.exit("usage: figure_table.py LABEL=SIGNOFF_FOLDER ...")
    runs = []
    for arg in sys.argv[1:]:
        label, folder = arg.split("=", 1)
        try:
            with open(f"{folder}/report.json") as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            print(f"figure_table: cannot read {folder}/report.json: {error}", file=sys.stderr)
            return 2
        figures = report.get("figures", {})
        missing = [key for _, key, _ in FIGURES if key not in figures]
        if missing:
            print(f"figure_table: {folder} has no {', '.join(missing)}", file=sys.stderr)
            return 2
        runs.append((f"{label} ({report.get('verdict', '?')})", figures))
    rows = [["Figure"] + [label for label, _ in runs]]
    for name, key, form in FIGURES:
        rows.append([name] + [form.format(figures[key]) for _, figures in runs])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)))
    print(rule)
    for row in rows[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
