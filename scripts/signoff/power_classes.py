#!/usr/bin/env python3
"""Virus power and leakage by cell class and threshold flavour"""

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells  # noqa: E402
import layout  # noqa: E402
import netlist  # noqa: E402

NAME = "power_classes"
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Sign-off adds this to each SRAM's own figure (Guillemot-DFU requirements, Targets)
SRAM_MW = 2.0


def read_power(path):
    netlist.require_file(path, "power table")
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise netlist.CheckError(f"{path} does not start with the columns {' '.join(COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise netlist.CheckError(f"{path} line {number} has {len(row)} columns")
            try:
                internal, switching, leakage = (float(value) for value in row[2:5])
            except ValueError:
                raise netlist.CheckError(f"{path} line {number} holds a value that is not a number")
            rows[row[0]] = (row[1], internal + switching, leakage)
    if not rows:
        raise netlist.CheckError(f"{path} holds no instances")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF that the power table was taken on")
    parser.add_argument("--rst", help="write the tables to this file as well")
    parser.add_argument("--csv", help="write the figures to this file as CSV")
    args = parser.parse_args()

    print(f"{NAME}: reading {args.power}", flush=True)
    power = read_power(args.power)
    print(f"{NAME}: reading {args.def_path}", flush=True)
    design = layout.read_def(args.def_path, nets=True)

    # Match the table to the layout
    components = design["components"]
    missing = [name for name in power if name not in components]
    extra = [name for name in components if name not in power]
    if missing or extra:
        example = (missing or extra)[0]
        raise netlist.CheckError(f"power table and layout differ: {len(missing)} instances only in the table, "
                                 f"{len(extra)} only in the layout, such as {example}")
    for name, (master, _, _) in power.items():
        if components[name][0] != master:
            raise netlist.CheckError(f"{name} is {master} in the power table and {components[name][0]} in the layout")

    # Find the clock cells
    clock_cells = cells.clock_tree(design)
    gates = sum(1 for name in clock_cells if components[name][0].startswith(cells.CLOCK_GATES))
    print(f"{NAME}: {len(clock_cells)} clock cells on the trees of "
          f"{' and '.join(layout.CLOCK_PORTS)} ({gates} clock gates)", flush=True)

    # Sum by class and flavour
    figures = {}
    gate_power = 0.0
    for name, (master, dynamic, leakage) in power.items():
        key = (cells.cell_class(name, master, clock_cells), cells.flavour(master))
        count, dynamic_sum, leakage_sum = figures.get(key, (0, 0.0, 0.0))
        figures[key] = (count + 1, dynamic_sum + dynamic * 1e3, leakage_sum + leakage * 1e3)
        if name in clock_cells and master.startswith(cells.CLOCK_GATES):
            gate_power += dynamic * 1e3

    totals = {}
    for (group, _), (count, dynamic, leakage) in figures.items():
        before = totals.get(group, (0, 0.0, 0.0))
        totals[group] = (before[0] + count, before[1] + dynamic, before[2] + leakage)
    all_count = sum(value[0] for value in totals.values())
    all_dynamic = sum(value[1] for value in totals.values())
    all_leakage = sum(value[2] for value in totals.values())

    # Build the tables
    class_rows = [[group, totals[group][0], f"{totals[group][1]:.2f}", f"{totals[group][2]:.4f}"]
                  for group in cells.CLASS_ORDER if group in totals]
    class_rows.append(["total", all_count, f"{all_dynamic:.2f}", f"{all_leakage:.4f}"])
    flavour_rows = []
    csv_rows = []
    for group in cells.CLASS_ORDER:
        for kind in cells.FLAVOUR_ORDER:
            if (group, kind) not in figures:
                continue
            count, dynamic, leakage = figures[(group, kind)]
            flavour_rows.append([group, kind, count, f"{dynamic:.3f}", f"{leakage:.4f}"])
            csv_rows.append([group, kind, count, f"{dynamic:.4f}", f"{leakage:.5f}"])
        if group in totals:
            csv_rows.append([group, "all", totals[group][0], f"{totals[group][1]:.4f}", f"{totals[group][2]:.5f}"])
    csv_rows.append(["total", "all", all_count, f"{all_dynamic:.4f}", f"{all_leakage:.5f}"])

    rvt_flops = figures.get(("flip-flops", "RVT"), (0,))[0]
    srams = totals.get("SRAMs", (0,))[0]
    tree_power = totals.get("clock cells", (0, 0.0))[1] - gate_power
    notes = (f"The clock cells are {gate_power:.2f} mW of clock gates and {tree_power:.2f} mW of buffers and "
             f"inverters. The layout has {rvt_flops} RVT flip-flops. The SRAM rows are the table's own figure, "
             f"and sign-off adds {SRAM_MW:.1f} mW for each of the {srams} SRAMs, so the virus power is "
             f"{all_dynamic + all_leakage + srams * SRAM_MW:.2f} mW.")
    text = "\n\n".join([
        cells.rst_table(["Class", "Cells", "Virus power (mW)", "Leakage (mW)"], class_rows),
        cells.rst_table(["Class", "Flavour", "Cells", "Virus power (mW)", "Leakage (mW)"], flavour_rows),
    ])
    print(text)
    print(f"{NAME}: RVT flip-flops {rvt_flops}")
    print(f"{NAME}: clock cells: gates {gate_power:.2f} mW, buffers and inverters {tree_power:.2f} mW")
    print(f"{NAME}: sign-off adds {SRAM_MW:.1f} mW for each of the {srams} SRAMs to the table's own figure")
    print(f"{NAME}: {all_dynamic:.2f} mW virus power and {all_leakage:.4f} mW leakage in {all_count} cells, "
          f"{all_dynamic + all_leakage + srams * SRAM_MW:.2f} mW with the SRAMs as sign-off counts them")

    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(text + "\n\n" + notes + "\n")
        print(f"{NAME}: tables written to {args.rst}")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["class", "flavour", "cells", "virus_mw", "leakage_mw"])
            writer.writerows(csv_rows)
        print(f"{NAME}: figures written to {args.csv}")


if __name__ == "__main__":
    try:
        main()
    except (netlist.CheckError, OSError) as error:
        netlist.cannot_run(NAME, error)
