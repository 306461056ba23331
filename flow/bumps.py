#!/usr/bin/env python3
"""Bump feed points for sign-off."""

import re
import sys

BUMP_PITCH = 40.0
PAD_SIZE = 16.0
BUMP_LAYER = "M9"


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {"VDD": [], "VSS": []}
    for block in section.split(";"):
        name = re.match(r"\s*(?:SPECIALNETS \d+\s*)?- (\S+)", block)
        if not name or name.group(1) not in straps:
            continue
        pattern = BUMP_LAYER + r" (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)"
        for width, x0, y0, x1, y1 in re.findall(pattern, block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                continue
            straps[name.group(1)].append((float(x0) / units, float(width) / units,
                                          min(float(y0), float(y1)) / units,
                                          max(float(y0), float(y1)) / units))
    return die, straps


def bump_centres(low, high):
    # The die centre lies midway between bumps, as on the package's array
    centre = (low + high) / 2
    positions = []
    step = 0
    while True:
        offsets = [centre - BUMP_PITCH * (step + 0.5), centre + BUMP_PITCH * (step + 0.5)]
        inside = [c for c in offsets if c - PAD_SIZE / 2 >= low and c + PAD_SIZE / 2 <= high]
        if not inside:
            break
        positions += inside
        step += 1
    return sorted(positions)


def main():
    def_path, out_path = sys.argv[1], sys.argv[2]
    die, straps = read_def(def_path)
    columns = bump_centres(die[0], die[2])
    rows = bump_centres(die[1], die[3])
    print(f"bumps: {len(columns)} x {len(rows)} at {BUMP_PITCH:g} um pitch on a "
          f"{die[2] - die[0]:g} x {die[3] - die[1]:g} um die")

    # Join every strap of the bump's own net whose centre line lies under its pad
    sources = {"VDD": [], "VSS": []}
    for row, y in enumerate(rows):
        for column, x in enumerate(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            joins = [(BUMP_LAYER, round(sx, 4), round(y, 4)) for sx, width, low, high in straps[net]
                     if abs(sx - x) <= PAD_SIZE / 2 and low <= y <= high]
            print(f"bumps: {net} bump at ({x:.2f}, {y:.2f}) joins {len(joins)} straps")
            if not joins:
                sys.exit(f"bumps: no {net} strap under the bump at ({x:.2f}, {y:.2f})")
            sources[net] += joins

    with open(out_path, "w") as out:
        out.write("# Bump feed points on M9, one for each strap under a 16 um pad\n[power]\n")
        for net in ("VDD", "VSS"):
            points = ", ".join(f'["{layer}", {px}, {py}]' for layer, px, py in sources[net])
            out.write(f"sources.{net} = [{points}]\n")
    print(f"bumps: {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points in {out_path}")


if __name__ == "__main__":
    main()
