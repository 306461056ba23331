#!/usr/bin/env python3
"""Picture of the spare islands over the placed cells"""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "signoff"))
import cells  # noqa: E402
import layout  # noqa: E402
from ir_map import write_png  # noqa: E402

SCALE = 8
BACKGROUND = (0, 0, 0)
CELL = (70, 70, 70)
SRAM = (150, 150, 110)
FLOP = (255, 60, 60)
GATE = (255, 210, 0)
REACH = (0, 200, 255)
USED = (0, 255, 90)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--reach-um", type=float, default=20.0, help="radius drawn round each island centre")
    parser.add_argument("--used", metavar="TSV", help="ECO list of a metal fix: draw the spares it took in green")
    args = parser.parse_args()
    used = set()
    if args.used:
        try:
            used = set(cells.read_eco_list(args.used)[0])
        except (cells.CheckError, OSError) as error:
            sys.exit(f"spare map: {error}")

    print(f"spare map: reading {args.def_path}", flush=True)
    design = layout.read_def(args.def_path)
    sizes = layout.read_lef_sizes()
    units = design["units"]
    left, bottom, right, top = (value / units for value in design["die"])
    width = int(math.ceil((right - left) * SCALE))
    height = int(math.ceil((top - bottom) * SCALE))
    pixels = [[BACKGROUND] * width for _ in range(height)]

    # Fill a box given in microns
    def fill(x0, y0, x1, y1, rgb):
        for row in range(max(0, int((top - y1) * SCALE)), min(height, int(math.ceil((top - y0) * SCALE)))):
            for column in range(max(0, int((x0 - left) * SCALE)), min(width, int(math.ceil((x1 - left) * SCALE)))):
                pixels[row][column] = rgb

    # Draw the cells, then the spares over them
    spares = []
    for name, component in design["components"].items():
        master = component[0]
        if layout.is_physical_only(master):
            continue
        if master not in sizes:
            sys.exit(f"spare map: no LEF size for {master}")
        cell_width, cell_height = sizes[master]
        x, y = component[1] / units, component[2] / units
        if component[3] in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if cells.is_spare(name):
            spares.append((x, y, cell_width, cell_height, master, name))
            continue
        fill(x, y, x + cell_width, y + cell_height, SRAM if master == cells.SRAM else CELL)
    islands, malformed = cells.spare_islands(design["components"])
    if not islands or malformed:
        sys.exit(f"spare map: {len(islands)} islands, {len(malformed)} spare cells outside the mix")
    for x, y, cell_width, cell_height, master, name in spares:
        # Grow each spare to at least 0.5 um so that it shows at this scale, and a used one to 1 um
        grow = max(0.0, ((1.0 if name in used else 0.5) - cell_height) / 2)
        rgb = USED if name in used else FLOP if master.startswith("SDF") else GATE
        fill(x - grow, y - grow, x + cell_width + grow, y + cell_height + grow, rgb)

    # Ring each island centre at the reach
    for island, members in islands.items():
        points = [cells.centre(component, sizes, units) for _, component in members.values()]
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        for step in range(720):
            angle = math.radians(step / 2)
            column = int((cx + args.reach_um * math.cos(angle) - left) * SCALE)
            row = int((top - cy - args.reach_um * math.sin(angle)) * SCALE)
            if 0 <= row < height and 0 <= column < width:
                pixels[row][column] = REACH

    write_png(args.picture, pixels, width, height)
    taken = sum(1 for spare in spares if spare[5] in used)
    if len(used) != taken:
        sys.exit(f"spare map: {len(used)} spares listed as used, {taken} of them in the layout")
    print(f"spare map: {len(islands)} islands, {len(spares)} spare cells, {taken} used, written to {args.picture}")


if __name__ == "__main__":
    main()
