#!/usr/bin/env python3
"""Hold cells on scan links and elsewhere"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells  # noqa: E402
import layout  # noqa: E402
import netlist  # noqa: E402

NAME = "hold_cells"
PASS_THROUGH = ("BUF", "HB", "INV")


def sink_table(instances, assigns):
    sinks = {}
    for master, name, pins in instances:
        passes = master.startswith(PASS_THROUGH) or cells.is_hold(name)
        for pin, net in pins.items():
            if passes and pin == "Y":
                continue

            # Split a bus connection such as the SRAM's address into its nets
            for member in net.strip("{}").split(",") if net.startswith("{") else [net]:
                sinks.setdefault(netlist.strip_name(member), []).append((master, name, pin, pins))
    for port, net in assigns.items():
        sinks.setdefault(net, []).append(("PORT", port, "", {}))
    return sinks


def classify(instances, assigns):
    """Return, for every hold cell, where a path from it leaves the scan links (None if none does),
    and whether one of its paths reaches a scan input."""
    sinks = sink_table(instances, assigns)
    memo = {}

    # Follow a net through buffers, inverters and hold cells to its ends
    def ends(net, depth=0):
        if net in memo:
            return memo[net]
        if depth > 500:
            raise netlist.CheckError(f"buffer chain deeper than 500 cells at {net}")
        if net.startswith("scan_out["):
            memo[net] = (None, True)
            return memo[net]
        memo[net] = ("a loop of buffers", False)
        found = None
        scan = False
        loads = sinks.get(net, [])
        if not loads:
            found = "nothing"
        for master, name, pin, pins in loads:
            if master == "PORT":
                if name.startswith("scan_out["):
                    scan = True
                else:
                    found = found or "another port"
            elif netlist.is_flop(master) and pin == "SI":
                scan = True
            elif (master.startswith(PASS_THROUGH) or cells.is_hold(name)) and pin == "A" and "Y" in pins:
                further, further_scan = ends(pins["Y"], depth + 1)
                found = found or further
                scan = scan or further_scan
            elif netlist.is_flop(master):
                found = found or f"flip-flop {pin}"
            elif master == cells.SRAM:
                found = found or "SRAM"
            else:
                found = found or "logic"
        memo[net] = (found, scan)
        return memo[net]

    result = {}
    for master, name, pins in instances:
        if cells.is_hold(name):
            if "Y" not in pins:
                raise netlist.CheckError(f"hold cell {name} ({master}) has no output Y")
            result[name] = (master, *ends(pins["Y"]))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--max-total", type=int, default=2500)
    parser.add_argument("--max-scan", type=int, default=800)
    parser.add_argument("--mutate", choices=["double"], help="count every hold cell twice")
    args = parser.parse_args()

    print(f"{NAME}: reading {args.netlist}", flush=True)
    instances, assigns = netlist.read_netlist(args.netlist)
    sizes = layout.read_lef_sizes()
    holds = classify(instances, assigns)
    if not any(netlist.is_flop(master) for master, _, _ in instances):
        raise netlist.CheckError(f"{args.netlist} holds no flip-flops")

    # Count and measure each kind
    kinds = {"on scan links": [0, 0.0], "elsewhere": [0, 0.0]}
    masters = {}
    reasons = {}
    shared = 0
    for name, (master, reason, scan) in holds.items():
        if master not in sizes:
            raise netlist.CheckError(f"no LEF size for {master}")
        area = sizes[master][0] * sizes[master][1]
        kind = "on scan links" if reason is None else "elsewhere"
        kinds[kind][0] += 1
        kinds[kind][1] += area
        masters[master] = masters.get(master, 0) + 1
        if reason:
            reasons[reason] = reasons.get(reason, 0) + 1
            shared += scan
    if args.mutate:
        for figures in kinds.values():
            figures[0] *= 2
            figures[1] *= 2
        print("mutation: every hold cell counted twice")

    total = sum(figures[0] for figures in kinds.values())
    area = sum(figures[1] for figures in kinds.values())
    print(f"{NAME}: {len(holds)} hold cells of {len(instances)} cells: "
          + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    for kind, (count, kind_area) in kinds.items():
        print(f"{NAME}: {kind}: {count} cells, {kind_area:.1f} um2")
    if shared:
        print(f"{NAME}: {shared} of the cells elsewhere also reach a scan input, through a branch "
              f"that feeds functional pins too")
    if reasons:
        print(f"{NAME}: elsewhere, a path ends at: "
              + ", ".join(f"{reason} {count}" for reason, count in sorted(reasons.items(), key=lambda item: -item[1])))

    scan = kinds["on scan links"][0]
    ok = total <= args.max_total and scan <= args.max_scan
    netlist.finish(NAME, ok, f"{total} hold cells, {area:.1f} um2 (limit {args.max_total}), "
                   f"{scan} on scan links (limit {args.max_scan})")


if __name__ == "__main__":
    try:
        main()
    except (netlist.CheckError, OSError) as error:
        netlist.cannot_run(NAME, error)
