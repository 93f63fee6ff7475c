#!/bin/sh
# usage: reset_x.sh [-p PERIOD_NS] WORKDIR SOURCES REVISION [CASE]
# SOURCES is an RTL folder, which must hold every file of design.json, or a file that lists the
# RTL files one a line (build/b1/rtl/files.txt). REVISION is a0 or b1. CASE names a folder of
# tests/cases/reset_x whose sed scripts change a copy of the RTL, each the file of its own name.
# PERIOD_NS is clk_adc's period, 7.2727 unless given.
# Exit 0 when the four-state reset simulation passes, 1 when it reports a fault, 2 when it cannot
# run or ends without a verdict.
set -u
period=7.2727
if [ "${1:-}" = "-p" ]; then
    [ $# -ge 2 ] || { echo "usage: reset_x.sh [-p PERIOD_NS] WORKDIR SOURCES REVISION [CASE]"; exit 2; }
    period=$2
    shift 2
fi
case "$period" in
    ''|*[!0-9.]*|*.*.*) echo "not a period in ns: $period"; exit 2 ;;
esac
if [ $# -lt 3 ] || [ $# -gt 4 ]; then
    echo "usage: reset_x.sh [-p PERIOD_NS] WORKDIR SOURCES REVISION [CASE]"
    exit 2
fi
work=$1
sources=$2
revision=$3
case_name=${4:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

case "$revision" in
    a0) plusargs="" ;;
    b1) plusargs="+rev=b1 -DREV_B1" ;;
    *) echo "unknown revision $revision"; exit 2 ;;
esac
if [ -n "$case_name" ] && [ ! -d "tests/cases/reset_x/$case_name" ]; then
    echo "no case tests/cases/reset_x/$case_name"
    exit 2
fi
mkdir -p "$work" || exit 2
work=$(realpath "$work")

# RTL files in compile order
if [ -d "$sources" ]; then
    for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
        echo "$sources/$(basename "$file")"
    done > "$work/rtl.txt"
elif [ -f "$sources" ]; then
    grep -v '^[[:space:]]*$' "$sources" > "$work/rtl.txt"
else
    echo "no RTL folder or file list $sources"
    exit 2
fi
for file in $(cat "$work/rtl.txt"); do
    [ -f "$file" ] || { echo "missing RTL file $file"; exit 2; }
done

# broken copy
# Every sed script must change its file, so that a case whose pattern no longer matches the RTL
# cannot pass as a design the simulation accepts.
if [ -n "$case_name" ]; then
    rm -rf "$work/rtl"
    mkdir -p "$work/rtl" || exit 2
    for file in $(cat "$work/rtl.txt"); do
        cp "$file" "$work/rtl/" || exit 2
        echo "$work/rtl/$(basename "$file")"
    done > "$work/rtl_case.txt"
    mv "$work/rtl_case.txt" "$work/rtl.txt"
    for script in tests/cases/reset_x/"$case_name"/*.sed; do
        target=$work/rtl/$(basename "$script" .sed).sv
        [ -f "$target" ] || { echo "$script changes no file of $sources"; exit 2; }
        cp "$target" "$target.orig"
        sed -i -f "$script" "$target" || exit 2
        if cmp -s "$target" "$target.orig"; then
            echo "$script did not change $(basename "$target")"
            exit 2
        fi
        diff "$target.orig" "$target" | grep '^[<>]'
        rm -f "$target.orig"
    done
fi

{
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    cat "$work/rtl.txt"
    echo tb/reset_x_tb.sv
} > "$work/files.f"

timeout 600 poppy sim -f "$work/files.f" --top reset_x_tb --seed 1 --threads 1 \
    --timescale 1ns/1ps -DFUNCTIONAL -nospecify $plusargs +period_ns=$period > "$work/sim.log" 2>&1
status=$?

grep -E '^(note|RESET (PASS|FAIL))' "$work/sim.log"
if grep -q '^RESET FAIL' "$work/sim.log"; then
    exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q '^RESET PASS' "$work/sim.log"; then
    tail -20 "$work/sim.log"
    echo "the reset simulation ended without a verdict (exit $status)"
    exit 2
fi
