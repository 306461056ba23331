#!/usr/bin/env python3
"""SLVT share of the placed cells"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402
import netlist  # noqa: E402

NAME = "vt_share"
LIMIT_PCT = 32.0
CEILING_PCT = 25.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--mutate", choices=["slvt"], help="count a third of the cells as SLVT")
    args = parser.parse_args()

    print(f"{NAME}: reading {args.def_path}", flush=True)
    design = layout.read_def(args.def_path)

    # Count standard cells by flavour, leaving out taps, fill and decap
    counts = {}
    flops = {}
    spare_flops = {}
    unknown = []
    for name, (master, _, _, _) in design["components"].items():
        if layout.is_physical_only(master) or master == "fakeregfile_128x64":
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
        if not match:
            unknown.append(master)
            continue
        flavour = FLAVOURS[match.group(1)]
        counts[flavour] = counts.get(flavour, 0) + 1
        if netlist.is_flop(master):
            flops[flavour] = flops.get(flavour, 0) + 1
            if name.startswith("spare_"):
                spare_flops[flavour] = spare_flops.get(flavour, 0) + 1
    if unknown:
        raise netlist.CheckError(f"{len(unknown)} cells of no known flavour, such as {unknown[0]}")
    total = sum(counts.values())
    if total == 0:
        raise netlist.CheckError("no standard cells counted")
    if args.mutate:
        counts["SLVT"] = counts.get("SLVT", 0) + total // 3
        counts["RVT"] = counts.get("RVT", 0) - total // 3
        print("mutation: a third of the cells counted as SLVT")

    for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
        if flavour in counts:
            print(f"{NAME}: {flavour} {counts[flavour]} cells, {100.0 * counts[flavour] / total:.1f}%")
    print(f"{NAME}: flip-flops " + ", ".join(f"{flavour} {flops.get(flavour, 0)}" for flavour in ("RVT", "LVT", "SLVT"))
          + (", of which spares " + ", ".join(f"{flavour} {count}" for flavour, count in sorted(spare_flops.items()))
             if spare_flops else ""))
    share = 100.0 * counts.get("SLVT", 0) / total
    if CEILING_PCT < share <= LIMIT_PCT:
        print(f"{NAME}: note: above the working ceiling of {CEILING_PCT:.0f}%")
    netlist.finish(NAME, share <= LIMIT_PCT,
                   f"SLVT {share:.1f}% of {total} cells (limit {LIMIT_PCT:.0f}%)")


if __name__ == "__main__":
    try:
        main()
    except netlist.CheckError as error:
        netlist.cannot_run(NAME, error)
