#!/usr/bin/env python3
"""Wire and via values for the flow's estimates, fitted to sign-off's extraction of a routed layout.

Reads sign-off's slow-corner SPEF, the routed DEF of the same layout and the flow's placement
estimate of it (a SPEF written with the platform's values, which setRC.tcl gives). Each net's
resistance and capacitance in sign-off's SPEF are fitted by least squares to its routed length on
each metal layer and its via count on each cut layer. The placement estimate's wire per um is
fitted on nets of at least --long um of Steiner length, with every pin via at --via ohms, since
long nets are the ones that slew. Prints the table and the Tcl lines of flow/rc.tcl. Exit code 1 on
a file that cannot be read or a net that is missing.
"""

import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


class InputError(Exception):
    pass


def read_spef(path, via_ohms=None):
    """Total resistance (ohm), capacitance (fF) and resistors of via_ohms for every net."""
    names = {}
    nets = {}
    units = {}
    net = None
    section = None
    with open(path) as spef:
        for line_number, line in enumerate(spef, 1):
            if line.startswith(("*C_UNIT", "*R_UNIT")):
                fields = line.split()
                scale = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}.get(fields[2].upper())
                if scale is None:
                    raise InputError(f"{path}:{line_number}: unknown unit {fields[2]}")
                units[fields[0]] = float(fields[1]) * scale
            elif line.startswith("*D_NET"):
                if len(units) != 2:
                    raise InputError(f"{path}: no C_UNIT or R_UNIT before the first net")
                fields = line.split()
                name = names.get(fields[1][1:], fields[1])
                net = nets[name] = [0.0, float(fields[2]) * units["*C_UNIT"], 0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = None
            elif line.startswith("*END"):
                net = section = None
            elif section == "res" and net is not None and line.strip():
                fields = line.split()
                if len(fields) < 4:
                    raise InputError(f"{path}:{line_number}: cannot read {line.rstrip()!r}")
                ohms = float(fields[3]) * units["*R_UNIT"]
                net[0] += ohms
                if via_ohms is not None and abs(ohms - via_ohms) < 1e-9:
                    net[2] += 1
            elif net is None and re.match(r"\*\d+ ", line):
                key, name = line.split()[:2]
                names[key[1:]] = name.replace("\\", "")
    if not nets:
        raise InputError(f"{path}: no nets")
    return nets


def read_def(path):
    """Routed length (um) on each metal layer and via count on each cut layer of every net."""
    nets = {}
    units = None
    inside = False
    text = []
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                stripped = line.strip()
                text = [stripped] if stripped.startswith("- ") else text + [stripped]
                if stripped.endswith(";"):
                    joined = " ".join(text)
                    nets[joined.split()[1].replace("\\", "")] = route(joined, units)
    if units is None or not nets:
        raise InputError(f"{path}: no units or no nets")
    return nets


def route(text, units):
    lengths = dict.fromkeys(LAYERS, 0.0)
    vias = dict.fromkeys(CUTS, 0)
    if "+ ROUTED" not in text:
        return lengths, vias
    for piece in re.split(r"\bNEW\b", text.split("+ ROUTED", 1)[1]):
        tokens = piece.replace(";", " ").split()
        if not tokens:
            continue
        rest = " ".join(tokens[1:]).split("+", 1)[0]
        points = []
        x = y = 0
        for match in POINT.finditer(rest):
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
        if tokens[0] in lengths and "RECT" not in rest:
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                lengths[tokens[0]] += (abs(x1 - x0) + abs(y1 - y0)) / units
        for word in POINT.sub(" ", rest).split():
            match = re.match(r"(Via\d)_", word)
            if match and match.group(1) in vias:
                vias[match.group(1)] += 1
    return lengths, vias


def platform_values(path):
    text = open(path).read()
    signal = re.search(r"set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", text)
    via = re.search(r"set_layer_rc -via Via1 -resistance (\S+)", text)
    if not signal or not via:
        raise InputError(f"{path}: no signal wire values or no Via1 value")
    return float(signal.group(2)) * 1e3, float(via.group(1)) * 1e3


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff", help="sign-off's slow-corner SPEF")
    parser.add_argument("routes", help="routed DEF of the same layout")
    parser.add_argument("placement", help="the flow's placement estimate of it, with the platform's values")
    parser.add_argument("--platform", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--via", type=float, default=20.0, help="resistance of a via, ohms")
    parser.add_argument("--long", type=float, default=200.0, help="least Steiner length of a fitted net, um")
    arguments = parser.parse_args()

    try:
        wire_ff, via_ohms = platform_values(arguments.platform)
        signoff = read_spef(arguments.signoff)
        routes = read_def(arguments.routes)
        placed = read_spef(arguments.placement, via_ohms)
    except (InputError, OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 1
    routed = [name for name in signoff if name in routes and sum(routes[name][0].values()) > 0]
    if not routed:
        print("FAIL input: no routed net of sign-off's SPEF is in the DEF")
        return 1
    # the estimate leaves out nets that the timer holds constant (tie cells and their loads)
    names = sorted(name for name in routed if name in placed)
    if len(names) < 0.8 * len(routed):
        print(f"FAIL input: {len(routed) - len(names)} of {len(routed)} routed nets without a placement estimate")
        return 1

    # per layer and per via, over every routed net
    lengths = np.array([[routes[n][0][layer] for layer in LAYERS] + [routes[n][1][cut] for cut in CUTS]
                        for n in names])
    resistance = np.linalg.lstsq(lengths, np.array([signoff[n][0] for n in names]), rcond=None)[0]
    capacitance = np.linalg.lstsq(lengths[:, :len(LAYERS)], np.array([signoff[n][1] for n in names]),
                                  rcond=None)[0]
    print(f"{len(names)} routed nets, {len(routed) - len(names)} without a placement estimate left out; "
          f"sign-off's slow corner per um of routed length and per via")
    print(f"  {'layer':<8}{'length um':>12}{'ohm/um':>9}{'fF/um':>9}")
    for index, layer in enumerate(LAYERS):
        print(f"  {layer:<8}{lengths[:, index].sum():>12.0f}{resistance[index]:>9.4f}{capacitance[index]:>9.4f}")
    for index, cut in enumerate(CUTS, len(LAYERS)):
        print(f"  {cut:<8}{lengths[:, index].sum():>12.0f}{resistance[index]:>9.2f}")

    # placement estimate: Steiner length from its wire capacitance, each pin via at --via ohms
    steiner = np.array([placed[n][1] / wire_ff for n in names])
    pin_vias = np.array([placed[n][2] for n in names])
    long = steiner >= arguments.long
    per_um = np.linalg.lstsq(steiner[long, None], np.array([signoff[n][0] for n in names])[long]
                             - arguments.via * pin_vias[long], rcond=None)[0][0]
    per_um_ff = np.linalg.lstsq(steiner[long, None], np.array([signoff[n][1] for n in names])[long],
                                rcond=None)[0][0]
    print(f"placement estimate over {long.sum()} nets of {arguments.long:.0f} um or more: "
          f"{per_um:.4f} ohm/um, {per_um_ff:.4f} fF/um")

    print("\nflow/rc.tcl values, kohm and pF per um")
    for index, layer in enumerate(LAYERS):
        print(f"    {layer} {resistance[index] / 1e3:.4E} {capacitance[index] / 1e3:.4E}")
    print(f"set_wire_rc -signal -resistance {per_um / 1e3:.4E} -capacitance {per_um_ff / 1e3:.4E}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
