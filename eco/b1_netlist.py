#!/usr/bin/env python3
"""Write the A0 gate netlist with the B1 gates of eco/README.rst added and rewired.

The result is the netlist that the layout ECO must reach, short of placement, so that the gate
list can be proved against the patched RTL before any spare cell is touched.
"""
import argparse
import re
import sys

BANKS = [f"u_hist_s{stage}_l{lane}" for stage in (1, 2, 3) for lane in (0, 1)]
CLIP = [r"\u_lane_cal0.clip_q ", r"\u_lane_cal1.clip_q "]
FRAME_START = r"\u_engine.frame_start "
LOAD_EN = r"\u_gains.gain_load_en "


def instances(text):
    """Every cell instance as (start, end, cell, name, {pin: net})."""
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", match.group(3), re.S))
        yield match.start(), match.end(), match.group(1), match.group(2).strip(), pins


def cell(kind, name, pins):
    body = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
    return f"  {kind} {name} (\n{body}\n  );\n"


def set_pin(block, pin, net):
    return re.sub(rf"\.{pin}\((.*?)\)", lambda match: f".{pin}({net})", block, count=1)


def escaped(name):
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    text = open(args.netlist).read()

    edits = []
    added = []
    wires = []
    found = {}
    for start, end, kind, name, pins in instances(text):
        nets = {pin: net.strip() for pin, net in pins.items()}
        if name == r"\u_gains.gain1[0]$_DFFE_PP0P_":
            found["reset"] = nets["RESET_B"]
            found["clock"] = "clk_adc"
        for output in ("Y", "X"):
            if nets.get(output) == LOAD_EN.strip():
                found["load"] = (start, end, output)
            for bank in BANKS:
                if nets.get(output) == escaped(bank + ".upd_wen").strip():
                    found[bank + ".wen"] = (start, end, kind, nets)
        for bank in BANKS:
            if name == escaped(bank + ".clearing$_DFFE_PP1P_").strip():
                found[bank + ".clearing"] = nets["Q"]
            if name == escaped(bank + ".sat_status$_DFF_PP0_").strip():
                found[bank + ".sat"] = (start, end)

    missing = [key for key in ["reset", "load"] + [b + s for b in BANKS for s in (".wen", ".clearing", ".sat")]
               if key not in found]
    if missing:
        sys.exit(f"b1_netlist: not found in {args.netlist}: {', '.join(missing)}")
    reset = found["reset"]

    # clip blocking
    start, end, output = found["load"]
    edits.append((start, end, lambda block: set_pin(block, output, "b1_load_request")))
    holdoff = [escaped(f"u_gains.holdoff_q[{bit}]") for bit in range(3)]
    seen = escaped("u_gains.clip_seen_q")
    wires += ["b1_load_request"] + [f"b1_clip_{n}" for n in range(1, 16)] + holdoff + [seen]
    gates = [
        ("sg13g2_nor2_1", {"A": holdoff[1], "B": holdoff[2], "Y": "b1_clip_1"}),
        ("sg13g2_or2_1", {"A": FRAME_START, "B": holdoff[0], "X": "b1_clip_2"}),
        ("sg13g2_nor2_1", {"A": "b1_clip_2", "B": "b1_clip_1", "Y": "b1_clip_3"}),
        ("sg13g2_xor2_1", {"A": holdoff[1], "B": holdoff[0], "X": "b1_clip_4"}),
        ("sg13g2_nor2_1", {"A": "b1_clip_4", "B": "b1_clip_1", "Y": "b1_clip_5"}),
        ("sg13g2_or2_1", {"A": FRAME_START, "B": "b1_clip_5", "X": "b1_clip_6"}),
        ("sg13g2_or2_1", {"A": holdoff[1], "B": holdoff[0], "X": "b1_clip_7"}),
        ("sg13g2_and2_1", {"A": holdoff[2], "B": "b1_clip_7", "X": "b1_clip_8"}),
        ("sg13g2_or2_1", {"A": FRAME_START, "B": "b1_clip_8", "X": "b1_clip_9"}),
        ("sg13g2_inv_1", {"A": "b1_clip_2", "Y": "b1_clip_10"}),
        ("sg13g2_nand2_1", {"A": "b1_clip_10", "B": "b1_clip_1", "Y": "b1_clip_11"}),
        ("sg13g2_or2_1", {"A": CLIP[0], "B": CLIP[1], "X": "b1_clip_12"}),
        ("sg13g2_nor2_1", {"A": "b1_clip_12", "B": seen, "Y": "b1_clip_13"}),
        ("sg13g2_nor2_1", {"A": "b1_clip_13", "B": "b1_clip_11", "Y": "b1_clip_14"}),
        ("sg13g2_nand2_1", {"A": FRAME_START, "B": seen, "Y": "b1_clip_15"}),
        ("sg13g2_and2_1", {"A": "b1_load_request", "B": "b1_clip_15", "X": LOAD_EN}),
    ]
    for number, (kind, pins) in enumerate(gates, 1):
        added.append(cell(kind, f"b1_clip_gate_{number}", pins))
    for bit, source in enumerate(("b1_clip_3", "b1_clip_6", "b1_clip_9")):
        added.append(cell("sg13g2_dfrbpq_1", escaped(f"u_gains.holdoff_q[{bit}]$_DFF_PN0_"),
                          {"Q": holdoff[bit], "CLK": found["clock"], "D": source, "RESET_B": reset}))
    added.append(cell("sg13g2_dfrbpq_1", escaped("u_gains.clip_seen_q$_DFF_PN0_"),
                      {"Q": seen, "CLK": found["clock"], "D": "b1_clip_14", "RESET_B": reset}))

    # saturating counts
    for bank in BANKS:
        start, end, kind, nets = found[bank + ".wen"]
        if kind != "sg13g2_nor2b_1":
            sys.exit(f"b1_netlist: {bank}.upd_wen is driven by {kind}, not the NOR2B of the gate list")
        carry = escaped(bank + ".inc_carry")
        valid = escaped(bank + ".upd_valid")
        edits.append((start, end, lambda block, carry=carry, valid=valid:
                      set_pin(set_pin(block, "A", carry), "B_N", valid)))
        start, end = found[bank + ".sat"]
        edits.append((start, end, lambda block, bank=bank: set_pin(block, "D", f"b1_{bank}_sat_next")))
        # The clearing register resets to 1 and is built on a reset flop holding its complement, so
        # its Q is high while the bank is not clearing.
        wires += [f"b1_{bank}_set", f"b1_{bank}_keep", f"b1_{bank}_sat_next"]
        status = escaped(bank + ".sat_status")
        added.append(cell("sg13g2_and2_1", f"b1_{bank}_gate_1", {"A": valid, "B": carry, "X": f"b1_{bank}_set"}))
        added.append(cell("sg13g2_or2_1", f"b1_{bank}_gate_2",
                          {"A": f"b1_{bank}_set", "B": status, "X": f"b1_{bank}_keep"}))
        added.append(cell("sg13g2_and2_1", f"b1_{bank}_gate_3",
                          {"A": f"b1_{bank}_keep", "B": found[bank + ".clearing"], "X": f"b1_{bank}_sat_next"}))

    # apply the edits from the end so that earlier offsets hold
    for start, end, change in sorted(edits, key=lambda edit: edit[0], reverse=True):
        text = text[:start] + change(text[start:end]) + text[end:]
    declared = set(re.findall(r"^\s*wire\s+(\\\S+\s|\w+)", text, re.M))
    declared = {name.strip() for name in declared}
    new_wires = "".join(f"  wire {name};\n" for name in wires if name.strip() not in declared)
    body_end = text.rindex("endmodule")
    first_cell = re.search(r"^\s*sg13g2_", text, re.M).start()
    text = text[:first_cell] + new_wires + text[first_cell:body_end] + "".join(added) + text[body_end:]
    open(args.out, "w").write(text)
    print(f"{len(gates)} gates and 4 flops of clip blocking, {3 * len(BANKS)} gates and {len(BANKS)} "
          f"rewired enables of saturating counts")


if __name__ == "__main__":
    main()
