#!/usr/bin/env python3
"""Mean core clock insertion delay against a reference layout"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_skew  # noqa: E402
import netlist  # noqa: E402

NAME = "clock_insertion"
TOLERANCE_PS = 10.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef-dir", default="", help="folder with one extracted SPEF a corner")
    parser.add_argument("--spef", default="", help="one SPEF for both corners, where the folder has none")
    parser.add_argument("--work", required=True)
    parser.add_argument("--reference-slow-ps", type=float, help="the reference layout's mean at the slow corner")
    parser.add_argument("--reference-fast-ps", type=float, help="the reference layout's mean at the fast corner")
    parser.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--mutate", choices=["late-root"], help="load the clock's root net with 100 fF")
    args = parser.parse_args()

    netlist.require_file(args.def_path, "layout")
    netlist.require_file(args.sdc, "constraints")
    netlist.require_file(clock_skew.SCRIPT, "arrival script")
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    references = {"slow": args.reference_slow_ps, "fast": args.reference_fast_ps}
    if None in references.values():
        raise netlist.CheckError("give the reference layout's mean at both corners")
    print(f"{NAME}: {args.def_path}, tolerance {args.tolerance_ps:.0f} ps", flush=True)

    # Measure the mean arrival over every register and SRAM clock pin
    figures = clock_skew.corner_arrivals(NAME, args)
    ok = True
    parts = []
    for corner in clock_skew.CORNERS:
        mean = figures[corner]["mean"]
        reference = references[corner]
        difference = mean - reference
        within = abs(difference) <= args.tolerance_ps
        ok = ok and within
        print(f"{NAME}: {corner}: mean {mean:.1f} ps against {reference:.1f} ps, {difference:+.1f} ps", flush=True)
        parts.append(f"{corner} {mean:.1f} ps ({difference:+.1f})")
    netlist.finish(NAME, ok, f"mean clock insertion delay {', '.join(parts)} (within {args.tolerance_ps:.0f} ps)")


if __name__ == "__main__":
    try:
        main()
    except netlist.CheckError as error:
        netlist.cannot_run(NAME, error)
