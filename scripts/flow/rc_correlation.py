#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance of a routed level, from its
extraction, for the flow's estimates at global route.

Reads the routed DEF (wire length of each signal net on each layer) and the
SPEF extracted from it (each net's total capacitance, ground and coupling,
and the sum of its resistors). A net whose routed wire lies at least
--share of its length on one layer, and is at least --min-length long,
gives that layer one sample of capacitance and resistance per micron; each
layer takes the median of its samples. Vias count into a net's resistance,
so the resistance per micron is a little high on short nets.

Writes a Tcl file of set_layer_rc commands in the flow's units (kohm/um and
fF/um, as the kit's setRC.tcl), with the sample count and the kit's figure
beside each, and prints the table.
"""
import argparse
import re
import statistics
import sys

KIT_RC = {  # the kit's setRC.tcl: resistance kohm/um, capacitance fF/um
    "M2": (4.62311e-02, 1.84542e-01),
    "M3": (3.63251e-02, 1.53955e-01),
    "M4": (2.03083e-02, 1.89434e-01),
    "M5": (1.93005e-02, 1.71593e-01),
    "M6": (1.18619e-02, 1.76146e-01),
    "M7": (1.25311e-02, 1.47030e-01),
}


def clean(name):
    return name.replace("\\", "")


def def_lengths(path):
    """Routed length in microns of each net on each layer."""
    lengths = {}
    units = None
    in_nets = False
    net = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                continue
            if not in_nets:
                if re.match(r"^NETS \d+", line):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                net = clean(stripped.split()[1])
                lengths[net] = {}
                continue
            if net is None:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", stripped)
            if not match:
                continue
            layer, rest = match.group(1), match.group(2)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            previous = None
            for x, y in points:
                if previous is None:
                    current = (float(x), float(y))
                else:
                    current = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                    step = abs(current[0] - previous[0]) + abs(current[1] - previous[1])
                    lengths[net][layer] = lengths[net].get(layer, 0.0) + step / units
                previous = current
    if units is None or not in_nets:
        sys.exit(f"{path}: no UNITS or NETS section")
    return lengths


def spef_totals(path):
    """Total capacitance (pF) and resistance (ohm) of each net."""
    names = {}
    totals = {}
    cap_unit = res_unit = None
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                key = fields[1]
                net = clean(names.get(key, key))
                totals[net] = [float(fields[2]) * cap_unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif net is not None and section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    totals[net][1] += float(fields[3]) * res_unit
            elif line.startswith("*") and net is None and section is None:
                fields = line.split(None, 1)
                if len(fields) == 2 and re.match(r"^\*\d+$", fields[0]):
                    names[fields[0]] = fields[1].strip()
    if cap_unit is None or res_unit is None:
        sys.exit(f"{path}: no *C_UNIT or *R_UNIT")
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--tcl", required=True, help="set_layer_rc commands to write")
    parser.add_argument("--note", default="", help="which run the DEF and SPEF come from")
    parser.add_argument("--share", type=float, default=0.9)
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--min-samples", type=int, default=30)
    args = parser.parse_args()

    lengths = def_lengths(args.def_file)
    totals = spef_totals(args.spef_file)
    samples = {layer: ([], []) for layer in KIT_RC}
    matched = 0
    for net, by_layer in lengths.items():
        total_length = sum(by_layer.values())
        if total_length < args.min_length or net not in totals:
            continue
        matched += 1
        layer, length = max(by_layer.items(), key=lambda item: item[1])
        if layer not in KIT_RC or length < args.share * total_length:
            continue
        cap, res = totals[net]
        samples[layer][0].append(cap * 1e3 / total_length)
        samples[layer][1].append(res / total_length / 1e3)
    if matched == 0:
        sys.exit("no routed net of the DEF is in the SPEF")

    lines = [
        "# GENERATED by scripts/flow/rc_correlation.py from a routed DEF and its",
        f"# extraction: {args.def_file} {args.spef_file} {args.note}".rstrip(),
        f"# (nets with at least {args.share:.0%} of their wire on one layer and at",
        f"# least {args.min_length:g} um long; median per layer). Do not edit.",
    ]
    print(f"{'layer':6} {'nets':>6} {'kohm/um':>10} {'kit':>10} {'fF/um':>10} {'kit':>10}")
    for layer, (caps, ress) in samples.items():
        kit_res, kit_cap = KIT_RC[layer]
        if len(caps) < args.min_samples:
            print(f"{layer:6} {len(caps):6}  too few nets: the kit's figures stand")
            lines.append(f"# {layer}: {len(caps)} nets, too few; the kit's figures stand")
            continue
        cap = statistics.median(caps)
        res = statistics.median(ress)
        print(f"{layer:6} {len(caps):6} {res:10.4e} {kit_res:10.4e} {cap:10.4e} {kit_cap:10.4e}")
        lines.append(f"# {layer}: {len(caps)} nets; kit {kit_res:.4e} kohm/um, {kit_cap:.4e} fF/um")
        lines.append(f"set_layer_rc -layer {layer} -resistance {res:.5e} -capacitance {cap:.5e}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
