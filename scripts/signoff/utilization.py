#!/usr/bin/env python3
"""Core utilization at freeze and in the layout"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402
import netlist  # noqa: E402

NAME = "utilization"
MACRO = "fakeregfile_128x64"

# The outline was sized for 52% of the synthesized netlist. One step of the
# outline (2.16 um of a 103.68 um core height) moves that by about 2 points,
# so the nearest legal outline lies within 1 point of the target.
FREEZE_PCT = 52.0
FREEZE_TOLERANCE_PCT = 1.0

# Scan adds about 7 points by placement, the planned tree and the SRAM hold
# buffers about 2 more, and 4 points are left for timing repair. A layout
# above this has outgrown the frozen outline.
LAYOUT_LIMIT_PCT = 65.0


def read_settings(path):
    settings = {}
    for line in open(netlist.require_file(path, "flow settings")):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for key in ("CORE_WIDTH_UM", "CORE_HEIGHT_UM", "CORE_MARGIN_UM"):
        if key not in settings:
            raise netlist.CheckError(f"{key} not set in {path}")
    return {key: float(settings[key]) for key in ("CORE_WIDTH_UM", "CORE_HEIGHT_UM", "CORE_MARGIN_UM")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--synth", required=True, help="the synthesized netlist the outline was sized from")
    parser.add_argument("--config", required=True)
    parser.add_argument("--freeze-area", type=float,
                        help="synthesized area of the netlist at RTL freeze in um2, when the RTL has changed since")
    parser.add_argument("--mutate", choices=["grow"], help="add a quarter of the core area in cells")
    args = parser.parse_args()

    settings = read_settings(args.config)
    core_area = settings["CORE_WIDTH_UM"] * settings["CORE_HEIGHT_UM"]
    sizes = layout.read_lef_sizes()
    print(f"{NAME}: core {settings['CORE_WIDTH_UM']:.3f} x {settings['CORE_HEIGHT_UM']:.3f} um, "
          f"{core_area:.0f} um2", flush=True)

    # Measure the synthesized netlist against the freeze target
    print(f"{NAME}: reading {args.synth}", flush=True)
    instances, _ = netlist.read_netlist(args.synth)
    missing = sorted({master for master, _, _ in instances if master not in sizes})
    if missing:
        raise netlist.CheckError(f"no LEF size for {', '.join(missing[:3])}")
    synth_area = sum(sizes[master][0] * sizes[master][1] for master, _, _ in instances)
    freeze = 100.0 * synth_area / core_area
    print(f"{NAME}: synthesized cells and SRAMs {synth_area:.0f} um2, {freeze:.1f}% of the core")
    if args.freeze_area:
        freeze = 100.0 * args.freeze_area / core_area
        print(f"{NAME}: the outline was fixed from {args.freeze_area:.1f} um2 at RTL freeze, {freeze:.1f}% of the core; "
              f"the RTL changes since then do not move it")
    print(f"{NAME}: freeze target {FREEZE_PCT:.0f} +- {FREEZE_TOLERANCE_PCT:.0f}%")

    # Measure the layout: cells, taps and SRAMs, without fill and decap
    print(f"{NAME}: reading {args.def_path}", flush=True)
    design = layout.read_def(args.def_path)
    die = [v / design["units"] for v in design["die"]]
    margin = settings["CORE_MARGIN_UM"]
    if abs(die[2] - die[0] - settings["CORE_WIDTH_UM"] - 2 * margin) > 1e-3 or \
            abs(die[3] - die[1] - settings["CORE_HEIGHT_UM"] - 2 * margin) > 1e-3:
        raise netlist.CheckError(f"die {die} does not match the flow settings")
    areas = {"cells": 0.0, "taps": 0.0, "SRAMs": 0.0}
    for master, _, _, _ in design["components"].values():
        if master not in sizes:
            raise netlist.CheckError(f"no LEF size for {master}")
        if master.startswith("TAPCELL"):
            group = "taps"
        elif layout.is_physical_only(master):
            continue
        elif master == MACRO:
            group = "SRAMs"
        else:
            group = "cells"
        areas[group] += sizes[master][0] * sizes[master][1]
    if args.mutate:
        areas["cells"] += core_area / 4
        print("mutation: a quarter of the core area added to the cells")
    used = sum(areas.values())
    placed = 100.0 * used / core_area
    print(f"{NAME}: layout " + ", ".join(f"{group} {area:.0f} um2" for group, area in areas.items())
          + f", {placed:.1f}% of the core ({placed - 100.0 * synth_area / core_area:+.1f} points over synthesis)")

    ok_freeze = abs(freeze - FREEZE_PCT) <= FREEZE_TOLERANCE_PCT
    ok_layout = placed <= LAYOUT_LIMIT_PCT
    netlist.finish(NAME, ok_freeze and ok_layout,
                   f"utilization {freeze:.1f}% at RTL freeze (target {FREEZE_PCT:.0f} +- {FREEZE_TOLERANCE_PCT:.0f}), "
                   f"{placed:.1f}% in the layout (limit {LAYOUT_LIMIT_PCT:.0f})")


if __name__ == "__main__":
    try:
        main()
    except netlist.CheckError as error:
        netlist.cannot_run(NAME, error)
