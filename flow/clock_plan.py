#!/usr/bin/env python3
"""Clock tree plan on a lattice of reserved sites."""

import argparse
import math
import sys

import numpy as np

# Lattice pitch: 100 sites of 0.054 um and 20 rows of 0.27 um
# Any 10 x 10 um window then holds at most two lattice columns and two lattice rows, so at most four clock cells, as long as each cell centre stays within 0.4 um of its point.
PITCH_SITES = 100
PITCH_ROWS = 20
MAX_JITTER_UM = 0.35

# Clock pin of a scan flop, and wire on the lower layers, for the leaf load estimate
PIN_FF = 0.49
WIRE_FF_PER_UM = 0.2


def read_input(path):
    data = {"rows": [], "obstacles": [], "domains": {}, "loose": []}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "dbu":
            data["dbu"] = int(fields[1])
        elif kind == "core":
            data["core"] = [int(value) for value in fields[1:5]]
        elif kind == "row":
            data["rows"].append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4]), fields[5]))
        elif kind == "obstacle":
            data["obstacles"].append([int(value) for value in fields[1:5]])
        elif kind == "domain":
            data["domains"][fields[1]] = {"driver": fields[2], "root": fields[3], "sinks": []}
        elif kind == "sink":
            data["domains"][fields[1]]["sinks"].append((fields[2], fields[3], int(fields[4]), int(fields[5])))
        elif kind == "loose":
            data["loose"].append((fields[1], fields[2], int(fields[3]), int(fields[4])))
        else:
            sys.exit(f"clock plan: unknown line '{line.strip()}'")
    return data


def lattice_sites(data, width):
    """Lattice points where a cell of the given width fits, with its origin and orientation."""
    dbu = data["dbu"]
    obstacles = np.array(data["obstacles"] or [[0, 0, 0, 0]], dtype=np.int64)
    rows = sorted(data["rows"], key=lambda row: row[1])
    site = rows[0][3]
    row_height = rows[1][1] - rows[0][1]
    core_x = data["core"][0]
    first_column = core_x + PITCH_SITES * site // 2
    jitters = [0]
    for step in range(1, int(MAX_JITTER_UM * dbu / site) + 1):
        jitters += [step, -step]

    bottom = rows[0][1]
    sites = []
    for x0, y0, count, site_width, orient in rows:
        if (y0 - bottom) // row_height % PITCH_ROWS != PITCH_ROWS // 2:
            continue
        x_end = x0 + count * site_width
        column = first_column
        while column < x_end:
            if column < x0 - MAX_JITTER_UM * dbu:
                column += PITCH_SITES * site
                continue
            for jitter in jitters:
                centre = column + jitter * site
                left = (centre - width // 2 - x0) // site * site + x0
                right = left + width
                if left < x0 or right > x_end:
                    continue
                hit = ((obstacles[:, 0] < right) & (obstacles[:, 2] > left)
                       & (obstacles[:, 1] < y0 + row_height) & (obstacles[:, 3] > y0))
                if not hit.any():
                    sites.append((left, y0, orient, left + width // 2, y0 + row_height // 2))
                    break
            column += PITCH_SITES * site
    return sites


def load_ff(points, dbu):
    """Estimated load of a leaf: its clock pins and a Steiner estimate of its wire."""
    width, height = (points.max(axis=0) - points.min(axis=0)) / dbu
    wire = 0.7 * math.sqrt(len(points) * width * height) + (width + height) / 2
    return len(points) * PIN_FF + wire * WIRE_FF_PER_UM


def bisect(points, indices, capacity, span=None, max_load=None, dbu=1000):
    """Split the points into compact groups of nearly equal size, at most capacity each and,
    given a span or a load, no wider and no heavier."""
    count = len(indices)
    extent = points[indices].max(axis=0) - points[indices].min(axis=0)
    groups = math.ceil(count / capacity)
    if groups <= 1:
        small = span is None or extent.max() <= span
        light = max_load is None or load_ff(points[indices], dbu) <= max_load
        if count < 2 or (small and light):
            return [indices]
        groups = 2
    left_groups = groups // 2
    axis = 0 if extent[0] >= extent[1] else 1
    ordered = indices[np.argsort(points[indices, axis], kind="stable")]
    split = count * left_groups // groups
    return (bisect(points, ordered[:split], math.ceil(split / left_groups), span, max_load, dbu)
            + bisect(points, ordered[split:], math.ceil((count - split) / (groups - left_groups)), span, max_load, dbu))


def assign(centres, site_points, free):
    """Give each centre a free site, nearest pairs first."""
    free_index = np.flatnonzero(free)
    distance = (np.abs(centres[:, None, 0] - site_points[None, free_index, 0])
                + np.abs(centres[:, None, 1] - site_points[None, free_index, 1]))
    order = np.argsort(distance, axis=None, kind="stable")
    chosen = [-1] * len(centres)
    taken = set()
    left = len(centres)
    for flat in order:
        centre, column = divmod(int(flat), len(free_index))
        if chosen[centre] >= 0 or column in taken:
            continue
        chosen[centre] = int(free_index[column])
        taken.add(column)
        free[chosen[centre]] = False
        left -= 1
        if left == 0:
            break
    if left:
        sys.exit(f"clock plan: {left} clock cells found no free lattice site")
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--sinks-per-leaf", type=int, default=48)
    parser.add_argument("--sinks-per-gate", type=int, default=40)
    parser.add_argument("--gate-load", type=float, default=32.0, help="heaviest estimated load of a gate leaf in fF")
    parser.add_argument("--leaf-load", type=float, default=60.0, help="heaviest estimated load of a buffer leaf in fF")
    parser.add_argument("--fewest-sinks", type=int, default=8, help="smallest leaf that stands alone")
    parser.add_argument("--leaf-span", type=float, default=20.0, help="widest leaf cluster in um")
    parser.add_argument("--branch-span", type=float, default=40.0, help="widest branch in um")
    parser.add_argument("--leaves-per-branch", type=int, default=12)
    parser.add_argument("--branches-per-quadrant", type=int, default=8)
    parser.add_argument("--width", type=int, default=1188, help="widest clock cell in database units")
    args = parser.parse_args()

    data = read_input(args.input)
    dbu = data["dbu"]
    sites = lattice_sites(data, args.width)
    site_points = np.array([(site[3], site[4]) for site in sites], dtype=float)
    free = np.ones(len(sites), dtype=bool)
    print(f"clock plan: {len(sites)} lattice sites, pitch {PITCH_SITES * data['rows'][0][3] / dbu:.2f} um "
          f"x {PITCH_ROWS} rows")

    # Cluster each domain's registers into leaves
    leaves = []
    for name, domain in data["domains"].items():
        sinks = domain["sinks"]
        if not sinks:
            continue
        points = np.array([(sink[2], sink[3]) for sink in sinks], dtype=float)
        gated = domain["driver"] != "-"
        capacity = args.sinks_per_gate if gated else args.sinks_per_leaf
        max_load = args.gate_load if gated else args.leaf_load
        groups = bisect(points, np.arange(len(sinks)), capacity, args.leaf_span * dbu, max_load, dbu)

        # Hand the registers of a stray small group to the nearest large one
        # A gate clone or buffer with one or two registers arrives far ahead of the others, and no smaller cell slows it down enough.
        large = [group for group in groups if len(group) >= args.fewest_sinks]
        if large:
            centres = np.array([points[group].mean(axis=0) for group in large])
            for group in groups:
                if len(group) >= args.fewest_sinks:
                    continue
                nearest = int(np.argmin(np.abs(centres - points[group].mean(axis=0)).sum(axis=1)))
                large[nearest] = np.concatenate([large[nearest], group])
            groups = large
        for group in groups:
            leaves.append({"domain": name, "sinks": [sinks[i] for i in group],
                           "centre": points[group].mean(axis=0)})
    total_sinks = sum(len(domain["sinks"]) for domain in data["domains"].values())
    print(f"clock plan: {total_sinks} sinks in {len(data['domains'])} domains, {len(leaves)} leaves "
          f"of at most {args.sinks_per_leaf} registers, {args.sinks_per_gate} behind a gate")

    # Stand the leaves on the nearest free sites
    chosen = assign(np.array([leaf["centre"] for leaf in leaves]), site_points, free)
    for leaf, site in zip(leaves, chosen):
        leaf["site"] = site

    # Group the leaves of the core clock into branches, and the branches into quadrants
    core_leaves = [i for i, leaf in enumerate(leaves) if data["domains"][leaf["domain"]]["root"] == "clk"]
    leaf_points = np.array([site_points[leaves[i]["site"]] for i in core_leaves])
    quadrants = bisect(leaf_points, np.arange(len(core_leaves)), math.ceil(len(core_leaves) / 4))
    branches = []
    quadrant_list = []
    for quadrant in quadrants:
        members = []
        for group in bisect(leaf_points, quadrant, args.leaves_per_branch, args.branch_span * dbu):
            members.append(len(branches))
            branches.append({"leaves": [core_leaves[i] for i in group],
                             "centre": leaf_points[group].mean(axis=0)})
        quadrant_list.append({"branches": members})
    chosen = assign(np.array([branch["centre"] for branch in branches]), site_points, free)
    for branch, site in zip(branches, chosen):
        branch["site"] = site
    for quadrant in quadrant_list:
        quadrant["centre"] = np.mean([site_points[branches[b]["site"]] for b in quadrant["branches"]], axis=0)
    chosen = assign(np.array([quadrant["centre"] for quadrant in quadrant_list]), site_points, free)
    for quadrant, site in zip(quadrant_list, chosen):
        quadrant["site"] = site
    root_centre = np.mean([site_points[quadrant["site"]] for quadrant in quadrant_list], axis=0)
    root_site = assign(np.array([root_centre]), site_points, free)[0]

    # Put the other clock cells on sites too
    loose_sites = assign(np.array([(cell[2], cell[3]) for cell in data["loose"]], dtype=float),
                         site_points, free) if data["loose"] else []

    # Write the plan
    with open(args.output, "w") as plan:
        def cell(name, kind, site, input_net, output_net, domain="-"):
            centre, bottom, orient = sites[site][3], sites[site][1], sites[site][2]
            plan.write(f"cell {name} {kind} {centre} {bottom} {orient} {input_net} {output_net} {domain}\n")

        cell("clock_root", "root", root_site, "clk", "clock_root_net")
        for q, quadrant in enumerate(quadrant_list):
            cell(f"clock_quadrant_{q}", "quadrant", quadrant["site"], "clock_root_net", f"clock_quadrant_{q}_net")
            for b in quadrant["branches"]:
                cell(f"clock_branch_{b}", "branch", branches[b]["site"], f"clock_quadrant_{q}_net",
                     f"clock_branch_{b}_net")
                for i in branches[b]["leaves"]:
                    leaves[i]["input"] = f"clock_branch_{b}_net"
        for i, leaf in enumerate(leaves):
            domain = data["domains"][leaf["domain"]]
            if domain["root"] != "clk":
                leaf["input"] = domain["root"]
            kind = "gate" if domain["driver"] != "-" else "leaf"
            cell(f"clock_leaf_{i}", kind, leaf["site"], leaf["input"], f"clock_leaf_{i}_net", domain["driver"])
            for instance, pin, _, _ in leaf["sinks"]:
                plan.write(f"sink clock_leaf_{i}_net {instance} {pin}\n")
        for (instance, _, _, _), site in zip(data["loose"], loose_sites):
            centre, bottom, orient = sites[site][3], sites[site][1], sites[site][2]
            plan.write(f"move {instance} {centre} {bottom} {orient}\n")
        for index in np.flatnonzero(free):
            plan.write(f"free {sites[index][0]} {sites[index][1]} {sites[index][2]} {sites[index][3]} {sites[index][4]}\n")

    used = len(sites) - int(free.sum())
    print(f"clock plan: {len(leaves)} leaves, {len(branches)} branches, {len(quadrant_list)} quadrants, "
          f"1 root, {len(data['loose'])} other clock cells: {used} of {len(sites)} sites")
    sizes = [len(leaf["sinks"]) for leaf in leaves]
    print(f"clock plan: sinks per leaf {min(sizes)} to {max(sizes)}, mean {np.mean(sizes):.1f}")
    shifts = [abs(site_points[leaf["site"]] - leaf["centre"]).sum() / dbu for leaf in leaves]
    print(f"clock plan: leaf to cluster centre {np.mean(shifts):.1f} um mean, {max(shifts):.1f} um worst")


if __name__ == "__main__":
    main()
