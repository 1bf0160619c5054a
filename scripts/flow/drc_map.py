#!/usr/bin/env python3
"""Counts the top's detailed-routing markers by floorplan area, layer and rule."""
import argparse
import collections
import re
import sys

MARKER = re.compile(r"^\s*violation type:\s*(.+?)\s*$")
BOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")


def read_setup(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) ([-\d.]+)\s*$", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    return values


def areas(setup, partition_width, partition_height, edge):
    margin = setup["core_margin"]
    left = setup["partition_x"]
    right = left + partition_width
    strip_top = margin + setup["strip_height"]
    bottoms = [strip_top + setup["partition_channel"] + k * (partition_height + setup["partition_channel"])
               for k in range(4)]

    def area(x, y):
        for bottom in bottoms:
            top = bottom + partition_height
            if left <= x <= right and bottom <= y <= top:
                if y < bottom + edge:
                    return "partition south edge"
                if x < left + edge or x > right - edge:
                    return "partition side edge"
                if y > top - edge:
                    return "partition north edge"
                return "over a partition"
        if y < strip_top:
            return "strip"
        if x < left or x > right:
            return "side channel"
        return "channel between partitions"
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="marker report of detailed_route -output_drc")
    parser.add_argument("--setup", default="flow/tcc_top/setup.tcl")
    parser.add_argument("--partition", nargs=2, type=float, default=[160.92, 81.54], metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--edge", type=float, default=2.0, help="width of the band along a partition edge, um")
    args = parser.parse_args()

    area_of = areas(read_setup(args.setup), *args.partition, args.edge)
    by_area = collections.Counter()
    by_area_layer = collections.Counter()
    by_area_rule = collections.Counter()
    rule = None
    count = 0
    with open(args.report) as handle:
        for line in handle:
            match = MARKER.match(line)
            if match:
                rule = match.group(1)
                continue
            match = BOX.match(line)
            if match:
                if rule is None:
                    sys.exit(f"marker box without a type: {line.strip()}")
                x1, y1, x2, y2 = (float(v) for v in match.groups()[:4])
                layer = match.group(5)
                area = area_of((x1 + x2) / 2, (y1 + y2) / 2)
                by_area[area] += 1
                by_area_layer[area, layer] += 1
                by_area_rule[area, rule] += 1
                rule = None
                count += 1
            elif "bbox" in line:
                sys.exit(f"unread marker line: {line.strip()}")
    if count == 0:
        sys.exit(f"no markers read from {args.report}")

    layers = sorted({layer for _, layer in by_area_layer}, key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 0))
    rules = sorted({name for _, name in by_area_rule})
    print(f"markers {count}")
    print(f"{'area':28s} {'count':>6s} " + " ".join(f"{layer:>5s}" for layer in layers))
    for area, total in by_area.most_common():
        print(f"{area:28s} {total:6d} " + " ".join(f"{by_area_layer[area, layer]:5d}" for layer in layers))
    print()
    print(f"{'area':28s} " + " ".join(f"{name[:12]:>12s}" for name in rules))
    for area, _ in by_area.most_common():
        print(f"{area:28s} " + " ".join(f"{by_area_rule[area, name]:12d}" for name in rules))


if __name__ == "__main__":
    main()
