#!/usr/bin/env python3
"""Scan link wire and clock leaves along the chains"""

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells  # noqa: E402
import layout  # noqa: E402
import netlist  # noqa: E402
import scan_shift  # noqa: E402

NAME = "scan_links"


def instances_of(design):
    """Turn the DEF's nets into netlist-style instances and port assigns."""
    pins = {}
    assigns = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                assigns[pin] = net
            else:
                pins.setdefault(inst, {})[pin] = net
    components = design["components"]
    instances = [(components[name][0], name, connections) for name, connections in pins.items()
                 if name in components]

    # Let each chain start from a net named after its scan_in port
    renamed = {}
    for chain in range(scan_shift.CHAINS):
        port = f"scan_in[{chain}]"
        if port not in assigns:
            raise netlist.CheckError(f"port {port} has no net in the layout")
        if assigns[port] != port:
            renamed[assigns[port]] = port
    if renamed:
        for _, _, connections in instances:
            for pin, net in connections.items():
                connections[pin] = renamed.get(net, net)
    return instances, assigns


def link_cells(start, target, connections, masters, sinks):
    """Return the buffers and hold cells between a QN net and the SI of target."""
    pending = [(start, [])]
    seen = set()
    while pending:
        net, path = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in sinks.get(net, []):
            if inst == target and pin == "SI":
                return path
            if masters[inst].startswith(tuple(scan_shift.PASS_THROUGH)) and pin == "A" \
                    and "Y" in connections[inst]:
                pending.append((connections[inst]["Y"], path + [inst]))
    raise netlist.CheckError(f"no path from {start} to the SI of {target}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--rst", help="write the chain table and totals to this file as well")
    parser.add_argument("--csv", help="write one row a chain and a total row to this file")
    args = parser.parse_args()

    print(f"{NAME}: reading {args.def_path}", flush=True)
    design = layout.read_def(args.def_path, nets=True)
    sizes = layout.read_lef_sizes()
    units = design["units"]
    components = design["components"]
    instances, assigns = instances_of(design)

    # Trace the chains as the shift check does
    chains = scan_shift.trace_chains(instances, assigns, scan_shift.CHAINS)
    broken = [chain for chain in chains if chain["error"]]
    if broken:
        raise netlist.CheckError(f"chain {broken[0]['chain']} could not be traced: {broken[0]['error']}")
    print(f"{NAME}: {len(chains)} chains traced, {sum(c['length'] for c in chains)} flip-flops", flush=True)

    connections = {name: pins for _, name, pins in instances}
    masters = {name: master for master, name, _ in instances}
    sinks = {}
    for name, pins in connections.items():
        for pin, net in pins.items():
            sinks.setdefault(net, []).append((name, pin))

    def where(name):
        return cells.centre(components[name], sizes, units)

    # Measure every link between consecutive flip-flops
    rows = []
    totals = {"flops": 0, "links": 0, "direct": 0.0, "routed": 0.0, "crossing": 0, "holds": 0, "buffers": 0}
    for chain in chains:
        flops = chain["flops"]
        figures = {"flops": len(flops), "links": max(0, len(flops) - 1), "direct": 0.0, "routed": 0.0,
                   "crossing": 0, "holds": 0, "buffers": 0}
        for launch, capture in zip(flops, flops[1:]):
            output = connections[launch].get("QN") or connections[launch].get("Q")
            between = link_cells(output, capture, connections, masters, sinks)
            points = [where(name) for name in [launch] + between + [capture]]
            figures["direct"] += abs(points[0][0] - points[-1][0]) + abs(points[0][1] - points[-1][1])
            figures["routed"] += sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
            if connections[launch].get("CLK") != connections[capture].get("CLK"):
                figures["crossing"] += 1
            figures["holds"] += sum(1 for name in between if cells.is_hold(name))
            figures["buffers"] += sum(1 for name in between if not cells.is_hold(name))
        for key in totals:
            totals[key] += figures[key]
        rows.append([chain["chain"], figures["flops"], figures["links"], f"{figures['direct']:.1f}",
                     f"{figures['routed']:.1f}", figures["crossing"], figures["holds"], figures["buffers"]])
        print(f"{NAME}: chain {chain['chain']}: {figures['flops']} flip-flops, {figures['direct']:.1f} um of links, "
              f"{figures['crossing']} links between leaves", flush=True)

    leaves = {connections[name].get("CLK") for chain in chains for name in chain["flops"]}
    headers = ["Chain", "Flip-flops", "Links", "Link wire (um)", "Through cells (um)", "Between leaves",
               "Hold cells", "Buffers"]
    total_row = ["total", totals["flops"], totals["links"], f"{totals['direct']:.1f}", f"{totals['routed']:.1f}",
                 totals["crossing"], totals["holds"], totals["buffers"]]
    lengths = [chain["length"] for chain in chains]
    summary = (f"{totals['links']} links, {totals['direct']:.1f} um of scan link wire flip-flop to flip-flop, "
               f"{totals['routed']:.1f} um through the cells on the links, {totals['crossing']} links between "
               f"clock leaves ({len(leaves)} leaves), chain lengths {min(lengths)} to {max(lengths)}")
    text = cells.rst_table(headers, rows + [total_row])
    print(text)
    print(f"{NAME}: {summary}")

    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(text + "\n\n" + summary[0].upper() + summary[1:] + ".\n")
        print(f"{NAME}: table written to {args.rst}")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["chain", "flops", "links", "link_wire_um", "through_cells_um", "between_leaves",
                             "hold_cells", "buffers"])
            writer.writerows(rows + [total_row])
        print(f"{NAME}: figures written to {args.csv}")


if __name__ == "__main__":
    try:
        main()
    except (netlist.CheckError, OSError) as error:
        netlist.cannot_run(NAME, error)
