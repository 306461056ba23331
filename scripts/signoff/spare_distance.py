#!/usr/bin/env python3
"""Distance from every unit to its nearest spare island"""

import argparse
import csv
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells  # noqa: E402
import layout  # noqa: E402
import netlist  # noqa: E402

NAME = "spare_distance"
TIE_PINS = {"tiehi": "hi", "tielo": "lo"}


def cell_faults(island, cell, name, component, design, clock_nets):
    """List what is wrong with one idle spare's master and wiring."""
    faults = []
    nets = design["nets"]
    ties = {f"spare_{island}_hi", f"spare_{island}_lo"}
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


def island_faults(island, members, design, clock_nets):
    """List what is wrong with one island's mix and wiring."""
    faults = []
    missing = sorted(set(cells.SPARE_MIX) - set(members))
    if missing:
        faults.append(f"missing {' '.join(missing)}")
    for cell, (name, component) in sorted(members.items()):
        faults += cell_faults(island, cell, name, component, design, clock_nets)
    return faults


def wiring(island, cell, name, design):
    """Describe how a spare is wired into the logic; an idle spare gives an empty list."""
    found = []
    nets = design["nets"]
    ties = {f"spare_{island}_hi", f"spare_{island}_lo"}
    _, inputs, outputs = cells.SPARE_MIX[cell]
    pins = design["pins_of"].get(name, {})
    for pin in inputs:
        if pins.get(pin) is not None and pins[pin] not in ties:
            found.append(f"{pin} on {pins[pin]}")
    for pin in outputs:
        net = pins.get(pin)
        if net is None:
            continue
        if cell in TIE_PINS:
            outside = [inst for inst, _ in nets.get(net, []) if not inst.startswith(f"spare_{island}_")]
            if outside:
                found.append(f"{pin} drives {len(outside)} pins outside the island on {net}")
        elif len(nets.get(net, [])) > 1:
            found.append(f"{pin} drives {len(nets[net]) - 1} pins on {net}")
    return found


def used_faults(island, members, listed, design, clock_nets):
    """List what is wrong with one island after a metal fix that takes the listed spares."""
    faults = []
    missing = sorted(set(cells.SPARE_MIX) - set(members))
    if missing:
        faults.append(f"missing {' '.join(missing)}")
    for cell, (name, component) in sorted(members.items()):
        prefix = cells.SPARE_MIX[cell][0]
        wired = wiring(island, cell, name, design)
        if name not in listed:
            if wired:
                faults.append(f"{cell} is used but not listed ({'; '.join(wired)})")
            else:
                faults += cell_faults(island, cell, name, component, design, clock_nets)
            continue
        master = component[0]
        if master != listed[name][0]:
            faults.append(f"{cell} is listed as {listed[name][0]} and placed as {master}")
        elif not master.startswith(prefix):
            faults.append(f"{cell} is {master}, not {prefix}")
        if not wired:
            faults.append(f"{cell} is listed but still idle")
        pins = design["pins_of"].get(name, {})
        if prefix.startswith(cells.SCAN_FLOP_PREFIX) and pins.get("CLK") not in clock_nets:
            faults.append(f"{cell} CLK on {pins.get('CLK', 'no net')}, not a clock net")
    return faults


def unit_rows(distances, limit_um):
    """Give each unit's row of distances and state, and the units over the limit."""
    rows = []
    over = []
    for unit in sorted(distances, key=lambda unit: (unit == "other", unit)):
        values = distances[unit]
        worst = max(values)
        judged = unit != "other"
        if judged and worst > limit_um:
            over.append(unit)
        state = ("over" if worst > limit_um else "ok") if judged else "not judged"
        rows.append([unit, len(values), f"{cells.percentile(values, 95):.1f}", f"{worst:.1f}", state])
    return rows, over


def nearest(point, centres):
    """Distance to the nearest of the given island centres, and that island."""
    x, y = point
    return min((math.hypot(x - cx, y - cy), island) for island, (cx, cy) in centres.items())


def write_inventory(path, islands, centres, used, listed):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    source = "the layout and the ECO list" if listed else "the layout"
    with open(path, "w", newline="") as handle:
        handle.write(f"# generated by scripts/signoff/spare_distance.py --inventory from {source}\n")
        writer = csv.writer(handle)
        writer.writerow(["island", "cell", "instance", "master", "state", "island_x_um", "island_y_um"])
        for island in sorted(islands):
            cx, cy = centres[island]
            for cell in cells.SPARE_MIX:
                if cell not in islands[island]:
                    continue
                name, component = islands[island][cell]
                writer.writerow([island, cell, name, component[0], "used" if name in used else "left",
                                 f"{cx:.3f}", f"{cy:.3f}"])
    print(f"{NAME}: inventory of {sum(len(m) for m in islands.values())} spare cells written to {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--limit-um", type=float, default=20.0)
    parser.add_argument("--used", metavar="TSV",
                        help="list of the ECO stage (kind, name, detail, comment): judge the layout after a metal fix")
    parser.add_argument("--inventory", metavar="CSV", help="write every spare with its island, master and state")
    parser.add_argument("--mutate", choices=["one-island", "mix", "unlisted-use", "idle-listed"],
                        help="drop every island but the first, or one gate of the first island; with --used, "
                             "drop the first listed spare from the list, or list an idle spare")
    args = parser.parse_args()
    if args.mutate in ("unlisted-use", "idle-listed") and not args.used:
        parser.error(f"--mutate {args.mutate} needs --used")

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

    # Read the list of the metal fix
    listed = None
    if args.used:
        print(f"{NAME}: reading the list of the metal fix {args.used}", flush=True)
        listed, net_rows = cells.read_eco_list(args.used)
        print(f"{NAME}: {len(listed)} spares and {len(net_rows)} net changes listed")
        if args.mutate == "unlisted-use":
            if not listed:
                raise netlist.CheckError("the list names no spare to drop")
            dropped = sorted(listed)[0]
            del listed[dropped]
            print(f"mutation: {dropped} dropped from the list")
        elif args.mutate == "idle-listed":
            idle = [(island, cell) for island in sorted(islands) for cell in cells.SPARE_KINDS["gate"]
                    if cell in islands[island] and islands[island][cell][0] not in listed
                    and not wiring(island, cell, islands[island][cell][0], design)]
            if not idle:
                raise netlist.CheckError("no idle gate left to list")
            name, component = islands[idle[0][0]][idle[0][1]]
            listed[name] = (component[0], "mutation")
            print(f"mutation: idle {name} added to the list")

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
        if listed is None:
            faults = island_faults(island, members, design, clock_nets)
        else:
            faults = used_faults(island, members, listed, design, clock_nets)
        if faults:
            faulty[island] = faults
    print(f"{NAME}: islands {len(islands)}, spare cells {sum(len(m) for m in islands.values())}")
    for mix, count in sorted(mixes.items(), key=lambda item: -item[1]):
        print(f"{NAME}: mix found in {count} of the islands: {mix}")
    for name in malformed:
        print(f"{NAME}: spare cell {name} has no island name or a cell name outside the mix")
    for island, faults in sorted(faulty.items()):
        print(f"{NAME}: island {island}: {'; '.join(faults)}")
    strays = []
    taken = set()
    if listed is not None:
        taken = {name for island, members in islands.items() for cell, (name, _) in members.items()
                 if wiring(island, cell, name, design)}
        spare_names = {name for members in islands.values() for name, _ in members.values()}
        strays = sorted(set(listed) - spare_names)
        for name in strays:
            print(f"{NAME}: listed spare {name} is not a spare cell of the layout")
    if not islands:
        netlist.finish(NAME, False, "no spare islands in the layout")
    if args.inventory:
        write_inventory(args.inventory, islands, centres, taken, listed is not None)

    # Give every standard cell its unit and its nearest island
    logic = {name: component for name, component in components.items()
             if not layout.is_physical_only(component[0]) and component[0] != cells.SRAM
             and not cells.is_spare(name)}
    skip = clock_nets | {net for net in design["nets"] if net.startswith("spare_")}
    units, named, joined, other = cells.assign_units(design, logic, skip)
    print(f"{NAME}: {len(logic)} standard cells: {named} named by hierarchy, {joined} given the unit of "
          f"their nearest named neighbour, {other} left as other", flush=True)
    if listed is not None:
        used_report(args, islands, centres, listed, taken, logic, units, sizes, design, faulty, malformed, strays)
        return

    served = {island: 0 for island in centres}
    distances = {}
    for name, component in logic.items():
        best, island = nearest(cells.centre(component, sizes, design["units"]), centres)
        served[island] += 1
        distances.setdefault(units[name], []).append(best)

    # Report each unit against the limit
    rows, over = unit_rows(distances, args.limit_um)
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


def used_report(args, islands, centres, listed, taken, logic, units, sizes, design, faulty, malformed, strays):
    """Report the spares used and left, and the reach of what is left, after a metal fix."""
    left = {island: {cell for cell, (name, _) in members.items() if name not in taken}
            for island, members in islands.items()}
    # A metal fix moves no island, so the limit is judged on every island's place
    # as before the fix; what is left of each kind is reported beside it
    counting = dict(centres)
    print(f"{NAME}: the limit is judged on the places of all {len(islands)} islands, which a metal fix keeps; "
          f"the reach of the spares left, by kind, is reported and not judged")
    by_kind = {}
    for kind, members in cells.SPARE_KINDS.items():
        by_kind[kind] = {island: centres[island] for island in islands if left[island] & set(members)}

    # Measure each cell against the counted islands and against each kind
    served = {island: 0 for island in counting}
    distances = {}
    reach = {kind: {} for kind in cells.SPARE_KINDS}
    for name, component in logic.items():
        point = cells.centre(component, sizes, design["units"])
        best, island = nearest(point, counting)
        served[island] += 1
        distances.setdefault(units[name], []).append(best)
        for kind, kind_centres in by_kind.items():
            value = nearest(point, kind_centres)[0] if kind_centres else math.inf
            reach[kind].setdefault(units[name], []).append(value)

    # Report each unit against the limit, with the reach of each kind
    rows, over = unit_rows(distances, args.limit_um)
    for row in rows:
        row += [f"{max(reach[kind][row[0]]):.1f}" for kind in cells.SPARE_KINDS]
    headers = ["Unit", "Cells", "95% (um)", "Max (um)", "State"]
    headers += [f"{kind.capitalize()} (um)" for kind in cells.SPARE_KINDS]
    print(cells.rst_table(headers, rows))

    # List what each island has used and kept
    for island, (cx, cy) in sorted(centres.items()):
        used = [cell for cell in cells.SPARE_MIX if cell in islands[island] and cell not in left[island]]
        kept = [cell for cell in cells.SPARE_MIX if cell in left[island]]
        state = f"nearest to {served[island]} cells"
        held = f"left {len(kept)}: {' '.join(kept)}" if used else f"all {len(kept)} left"
        print(f"{NAME}: island {island} at ({cx:.1f}, {cy:.1f}) um: used {' '.join(used) or 'none'}; {held}; {state}")

    # Give the verdict
    judged = [value for unit, values in distances.items() if unit != "other" for value in values]
    worst = max(judged) if judged else 0.0
    reach_worst = {kind: max((value for unit, values in reach[kind].items() if unit != "other" for value in values),
                             default=0.0) for kind in cells.SPARE_KINDS}
    used_count = sum(len(islands[island]) - len(left[island]) for island in islands)
    used_islands = sum(1 for island in islands if len(left[island]) < len(islands[island]))
    ok = not over and not faulty and not malformed and not strays
    figure = (f"islands {len(islands)}, {len(islands) - len(faulty)} as the list says; {used_count} spares used "
              f"in {used_islands} islands, {len(listed)} listed; worst unit distance {worst:.1f} um (limit {args.limit_um:.0f} um); reach of what is left: "
              + ", ".join(f"{kind} {value:.1f} um" for kind, value in reach_worst.items()))
    if over:
        figure += f"; {len(over)} units over: {' '.join(over[:4])}" + (" ..." if len(over) > 4 else "")
    netlist.finish(NAME, ok, figure)


if __name__ == "__main__":
    try:
        main()
    except (netlist.CheckError, OSError) as error:
        netlist.cannot_run(NAME, error)
