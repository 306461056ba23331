#!/usr/bin/env python3
"""Distance from every unit to its nearest spare island"""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells  # noqa: E402
import layout  # noqa: E402
import netlist  # noqa: E402

NAME = "spare_distance"
TIE_PINS = {"tiehi": "hi", "tielo": "lo"}


def island_faults(island, members, design, clock_nets):
    """List what is wrong with one island's mix and wiring."""
    faults = []
    missing = sorted(set(cells.SPARE_MIX) - set(members))
    if missing:
        faults.append(f"missing {' '.join(missing)}")
    nets = design["nets"]
    ties = {f"spare_{island}_hi", f"spare_{island}_lo"}
    for cell, (name, component) in sorted(members.items()):
        prefix, inputs, outputs = cells.SPARE_MIX[cell]
        master = component[0]
        if not master.startswith(prefix):
            faults.append(f"{cell} is {master}, not {prefix}")
        pins = design["pins_of"].get(name, {})
        for pin in inputs:
            if pins.get(pin) not in ties:
                faults.append(f"{cell} {pin} on {pins.get(pin, 'no net')}, not a tie net of the island")
        for pin in outputs:
            net = pins.get(pin)
            if cell in TIE_PINS:
                if net != f"spare_{island}_{TIE_PINS[cell]}":
                    faults.append(f"{cell} drives {net or 'no net'}, not spare_{island}_{TIE_PINS[cell]}")
            elif net is not None and len(nets.get(net, [])) > 1:
                faults.append(f"{cell} {pin} is not left open ({len(nets[net]) - 1} more pins on {net})")
        if prefix.startswith(cells.SCAN_FLOP_PREFIX) and pins.get("CLK") not in clock_nets:
            faults.append(f"{cell} CLK on {pins.get('CLK', 'no net')}, not a clock net")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--limit-um", type=float, default=20.0)
    parser.add_argument("--mutate", choices=["one-island", "mix"],
                        help="drop every island but the first, or one gate of the first island")
    args = parser.parse_args()

    print(f"{NAME}: reading {args.def_path}", flush=True)
    design = layout.read_def(args.def_path, nets=True)
    sizes = layout.read_lef_sizes()
    components = design["components"]
    design["pins_of"] = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            design["pins_of"].setdefault(inst, {})[pin] = net

    # Group the spare cells into islands
    islands, malformed = cells.spare_islands(components)
    if args.mutate == "one-island" and islands:
        first = sorted(islands)[0]
        islands = {first: islands[first]}
        print(f"mutation: every island but {first} dropped")
    elif args.mutate == "mix" and islands:
        first = sorted(islands)[0]
        islands[first].pop("nand0", None)
        print(f"mutation: nand0 dropped from island {first}")
    clock_cells = cells.clock_tree(design)
    net_of = cells.net_index(design)
    clock_nets = set(design["clock_nets"])
    clock_nets.update(net_of[(name, pin)] for name in clock_cells for pin in ("Y", "GCLK") if (name, pin) in net_of)
    clock_nets.update(net_of[("PIN", port)] for port in layout.CLOCK_PORTS)

    # Check each island's mix and wiring
    centres = {}
    faulty = {}
    mixes = {}
    for island, members in sorted(islands.items()):
        points = [cells.centre(component, sizes, design["units"]) for _, component in members.values()]
        centres[island] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        mix = " ".join(f"{cell}={members[cell][1][0].split('_ASAP7')[0]}" for cell in sorted(members))
        mixes[mix] = mixes.get(mix, 0) + 1
        faults = island_faults(island, members, design, clock_nets)
        if faults:
            faulty[island] = faults
    print(f"{NAME}: islands {len(islands)}, spare cells {sum(len(m) for m in islands.values())}")
    for mix, count in sorted(mixes.items(), key=lambda item: -item[1]):
        print(f"{NAME}: mix found in {count} of the islands: {mix}")
    for name in malformed:
        print(f"{NAME}: spare cell {name} has no island name or a cell name outside the mix")
    for island, faults in sorted(faulty.items()):
        print(f"{NAME}: island {island}: {'; '.join(faults)}")
    if not islands:
        netlist.finish(NAME, False, "no spare islands in the layout")

    # Give every standard cell its unit and its nearest island
    logic = {name: component for name, component in components.items()
             if not layout.is_physical_only(component[0]) and component[0] != cells.SRAM
             and not cells.is_spare(name)}
    skip = clock_nets | {net for net in design["nets"] if net.startswith("spare_")}
    units, named, joined, other = cells.assign_units(design, logic, skip)
    print(f"{NAME}: {len(logic)} standard cells: {named} named by hierarchy, {joined} given the unit of "
          f"their nearest named neighbour, {other} left as other", flush=True)

    served = {island: 0 for island in centres}
    distances = {}
    for name, component in logic.items():
        x, y = cells.centre(component, sizes, design["units"])
        best, island = min((math.hypot(x - cx, y - cy), island) for island, (cx, cy) in centres.items())
        served[island] += 1
        distances.setdefault(units[name], []).append(best)

    # Report each unit against the limit
    rows = []
    over = []
    for unit in sorted(distances, key=lambda unit: (unit == "other", unit)):
        values = distances[unit]
        worst = max(values)
        judged = unit != "other"
        if judged and worst > args.limit_um:
            over.append(unit)
        state = ("over" if worst > args.limit_um else "ok") if judged else "not judged"
        rows.append([unit, len(values), f"{cells.percentile(values, 95):.1f}", f"{worst:.1f}", state])
    print(cells.rst_table(["Unit", "Cells", "95% (um)", "Max (um)", "State"], rows))
    for island, (cx, cy) in sorted(centres.items()):
        print(f"{NAME}: island {island} at ({cx:.1f}, {cy:.1f}) um: {len(islands[island])} spare cells, "
              f"nearest to {served[island]} cells")

    judged = [value for unit, values in distances.items() if unit != "other" for value in values]
    worst = max(judged) if judged else 0.0
    ok = not over and not faulty and not malformed
    figure = (f"islands {len(islands)}, {len(islands) - len(faulty)} with the full mix and wiring; worst unit distance "
              f"{worst:.1f} um (limit {args.limit_um:.0f} um)")
    if over:
        figure += f", {len(over)} units over: {' '.join(over[:4])}" + (" ..." if len(over) > 4 else "")
    netlist.finish(NAME, ok, figure)


if __name__ == "__main__":
    try:
        main()
    except (netlist.CheckError, OSError) as error:
        netlist.cannot_run(NAME, error)
