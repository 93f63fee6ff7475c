#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of a stitched netlist and compare.

The chain lengths come from the stitching record. Each chain must return its input delayed by
exactly its recorded length, with no unknown bit. The simulator command is given with --simulator,
where {files} stands for the file list and {top} for the testbench module.
"""
import argparse
import csv
import os
import re
import shlex
import subprocess
import sys

EXTRA_CYCLES = 64


def chain_lengths(path):
    lengths = {}
    clocks = {}
    with open(path) as record:
        for row in csv.DictReader(record, delimiter="\t"):
            chain = int(row["chain"])
            lengths[chain] = lengths.get(chain, 0) + 1
            clocks[chain] = row["clock"]
    if not lengths:
        sys.exit(f"scan_shift_sim: no chains in {path}")
    return lengths, clocks


def top_ports(netlist, top):
    text = open(netlist).read()
    found = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not found:
        sys.exit(f"scan_shift_sim: no module {top} in {netlist}")
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
            found.group(2), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width or "")
    if not ports:
        sys.exit(f"scan_shift_sim: no port declarations in {top}")
    return ports


def testbench(top, ports, lengths, clocks):
    chains = sorted(lengths)
    longest = max(lengths.values())
    cycles = longest + EXTRA_CYCLES
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    held = {"test_mode": "1'b1", "scan_en": "1'b1", "rst_adc_n": "1'b1", "presetn": "1'b1"}
    for name, (direction, width) in ports.items():
        lines.append(f"  wire {width} {name};")
    lines.append("  reg clk_adc_drive = 1'b0;")
    lines.append("  reg pclk_drive = 1'b0;")
    lines.append(f"  reg [{max(chains)}:0] scan_in_drive = '0;")
    lines.append("  assign clk_adc = clk_adc_drive;")
    lines.append("  assign pclk = pclk_drive;")
    lines.append("  assign scan_in = scan_in_drive;")
    for name, value in held.items():
        if name not in ports:
            sys.exit(f"scan_shift_sim: the netlist has no port {name}")
        lines.append(f"  assign {name} = {value};")
    connections = ", ".join(f".{name}({name})" for name in ports)
    lines.append(f"  {top} dut ({connections});")
    lines.append("")
    lines.append(f"  reg sent [0:{max(chains)}][0:{cycles}];")
    lines.append(f"  integer errors [0:{max(chains)}];")
    lines.append("  integer unknown;")
    lines.append("  integer cycle;")
    lines.append("  integer chain;")
    lines.append("  reg [31:0] lfsr;")
    lines.append("  initial begin")
    lines.append("    lfsr = 32'h1d872b41;")
    lines.append("    unknown = 0;")
    lines.append(f"    for (chain = 0; chain <= {max(chains)}; chain = chain + 1) errors[chain] = 0;")
    lines.append(f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      for (chain = 0; chain <= {max(chains)}; chain = chain + 1) begin")
    lines.append("        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};")
    lines.append("        sent[chain][cycle] = lfsr[0];")
    lines.append("        scan_in_drive[chain] = lfsr[0];")
    lines.append("      end")
    lines.append("      #10 clk_adc_drive = 1'b1; pclk_drive = 1'b1;")
    lines.append("      #20 clk_adc_drive = 1'b0; pclk_drive = 1'b0;")
    lines.append("      #5;")
    for chain in chains:
        length = lengths[chain]
        lines.append(f"      if (cycle >= {length}) begin")
        lines.append(f"        if (scan_out[{chain}] !== 1'b0 && scan_out[{chain}] !== 1'b1) unknown = unknown + 1;")
        lines.append(f"        if (scan_out[{chain}] !== sent[{chain}][cycle - {length} + 1]) "
                     f"errors[{chain}] = errors[{chain}] + 1;")
        lines.append("      end")
    lines.append("      #5;")
    lines.append("    end")
    for chain in chains:
        lines.append(f"    $display(\"chain {chain} on {clocks[chain]}: {lengths[chain]} flops, "
                     f"%0d bits wrong or unknown\", errors[{chain}]);")
    total = " + ".join(f"errors[{chain}]" for chain in chains)
    lines.append(f"    if (({total}) != 0 || unknown != 0) begin")
    lines.append("      $display(\"SCAN SHIFT FAIL: %0d unknown bits\", unknown);")
    lines.append("      $error(\"scan shift mismatch\");")
    lines.append("      $fatal(1);")
    lines.append("    end")
    lines.append("    $display(\"SCAN SHIFT PASS\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chains.tsv written by the stitching stage")
    parser.add_argument("--top", default="adccal")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lengths, clocks = chain_lengths(args.chains)
    ports = top_ports(args.netlist, args.top)
    for name in ("scan_in", "scan_out", "clk_adc", "pclk"):
        if name not in ports:
            sys.exit(f"scan_shift_sim: the netlist has no port {name}")

    os.makedirs(args.out, exist_ok=True)
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    with open(bench, "w") as out:
        out.write(testbench(args.top, ports, lengths, clocks))
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as out:
        for path in args.models + [os.path.abspath(args.netlist), os.path.abspath(bench)]:
            out.write(path + "\n")

    command = shlex.split(args.simulator.format(files=files, top="scan_shift_tb"))
    log = os.path.join(args.out, "scan_shift.log")
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            sys.exit("scan_shift_sim: FAIL, the simulation timed out")
    text = open(log).read()
    for line in text.splitlines():
        if line.startswith("chain ") or "SCAN SHIFT" in line:
            print(line)
    if result.returncode != 0 or "SCAN SHIFT PASS" not in text:
        sys.exit(f"scan_shift_sim: FAIL (exit {result.returncode}), see {log}")
    print(f"scan_shift_sim: {len(lengths)} chains shift correctly")


if __name__ == "__main__":
    main()
