#!/usr/bin/env python3
"""Current drawn through each bump, from the sign-off IR run."""

import argparse
import csv
import os
import re
import sys

PAD_UM = 16.0


def read_sources(path):
    text = open(path).read()
    sources = {}
    for net, body in re.findall(r"sources\.(\w+)\s*=\s*\[(.*)\]", text):
        points = re.findall(r'\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]', body)
        sources[net] = [(layer, float(x), float(y)) for layer, x, y in points]
    if not sources:
        sys.exit(f"bump currents: no power sources in {path}")
    return sources


def group_bumps(points):
    """Join the strap points under one pad: same row, within the pad's width."""
    bumps = []
    for layer, x, y in sorted(points, key=lambda point: (point[2], point[1])):
        if bumps and bumps[-1]["y"] == y and x - bumps[-1]["points"][0][1] <= PAD_UM:
            bumps[-1]["points"].append((layer, x, y))
        else:
            bumps.append({"y": y, "points": [(layer, x, y)]})
    return bumps


def source_boxes(script, points):
    """The square that sign-off's IR run makes a pin of at each source point, in um."""
    line = next((line for line in open(script) if line.startswith("set ::so::sources")), None)
    if line is None:
        sys.exit(f"bump currents: no source list in {script}")
    boxes = []
    for layer, x0, y0, x1, y1 in re.findall(r'"(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]', line):
        boxes.append((layer, float(x0) / 1000, float(y0) / 1000, float(x1) / 1000, float(y1) / 1000))
    matched = {}
    for point in points:
        layer, x, y = point
        box = next((box for box in boxes if box[0] == layer and box[1] <= x <= box[3] and box[2] <= y <= box[4]), None)
        if box is None:
            sys.exit(f"bump currents: no source square around {point} in {script}")
        matched[point] = box
    return matched


def source_currents(path, boxes):
    """Sum the current of every segment that crosses out of each source square."""
    totals = {point: 0.0 for point in boxes}
    found = {point: 0 for point in boxes}

    def inside(box, layer, x, y):
        return layer == box[0] and box[1] <= x <= box[3] and box[2] <= y <= box[4]

    with open(path) as handle:
        for row in csv.reader(handle):
            if row[0].startswith("Node0"):
                continue
            ends = [(row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5]))]
            for point, box in boxes.items():
                first, second = inside(box, *ends[0]), inside(box, *ends[1])
                if first != second:
                    totals[point] += abs(float(row[6]))
                    found[point] += 1
    missing = [point for point, count in found.items() if count == 0]
    if missing:
        sys.exit(f"bump currents: no segment leaves the source squares at {missing} in {path}")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir-dir", required=True, help="the ir folder of a sign-off run")
    parser.add_argument("--bumps", required=True, help="the bump file with power.sources")
    parser.add_argument("--scale", type=float, default=1.25, help="power factor of the IR limit")
    args = parser.parse_args()

    sources = read_sources(args.bumps)
    print("| Net | Straps joined (x in um, at y) | Current (mA) | At %.2f times (mA) |" % args.scale)
    print("| --- | --- | --- | --- |")
    for net, points in sorted(sources.items()):
        path = os.path.join(args.ir_dir, f"{net}.current.csv")
        if not os.path.exists(path):
            sys.exit(f"bump currents: {path} is missing")
        boxes = source_boxes(os.path.join(args.ir_dir, f"{net}.tcl"), points)
        currents = source_currents(path, boxes)
        total = 0.0
        for bump in group_bumps(points):
            current = sum(currents[point] for point in bump["points"]) * 1000.0
            straps = ", ".join(f"{point[1]:.2f}" for point in bump["points"])
            total += current
            print(f"| {net} | {straps} at {bump['y']:.2f} | {current:.2f} | {current * args.scale:.2f} |")
        print(f"| {net} | all bumps | {total:.2f} | {total * args.scale:.2f} |")


if __name__ == "__main__":
    main()
