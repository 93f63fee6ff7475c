#!/usr/bin/env python3
"""Copy a flat gate netlist without the named output ports, leaving their drivers unconnected."""
import re
import sys


def strip(text, ports):
    for port in ports:
        name = re.escape(port)
        text = re.sub(r"(module\s+\w+\s*\()([^;]*)(\);)",
                      lambda m: m.group(1) + ",".join(
                          p for p in m.group(2).split(",") if p.strip() != port) + m.group(3),
                      text, count=1, flags=re.S)
        text = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?" + name + r"\s*;\s*\n", "", text, flags=re.M)
        text = re.sub(r"^\s*assign\s+" + name + r"(\[\d+\])?\s*=.*;\s*\n", "", text, flags=re.M)
        text = re.sub(r"\(\s*" + name + r"(\[\d+\])?\s*\)", "()", text)
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: strip_ports.py NETLIST OUTPUT PORT..")
    with open(sys.argv[1]) as source:
        text = source.read()
    with open(sys.argv[2], "w") as out:
        out.write(strip(text, sys.argv[3:]))


if __name__ == "__main__":
    main()
