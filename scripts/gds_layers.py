#!/usr/bin/env python3
# GDS layers changed by a metal fix

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

NAME = "gds_layers"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(FLOW_HOME, "platforms", "asap7"))
WIRING = re.compile(r"(M|V)\d\b")


class CannotRun(Exception):
    pass


def layer_names(platform):
    """Name every GDS layer that the platform's KLayout files know."""
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    technology = os.path.join(platform, "KLayout", "asap7.lyt")
    names = {}
    for path in (properties, technology):
        if not os.path.isfile(path):
            raise CannotRun(f"no layer file {path}")

    # Take the display names of the layer properties first
    for entry in ElementTree.parse(properties).iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        text = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if source and text:
            names.setdefault((int(source[1]), int(source[2])), text)

    # Fill the gaps from the technology's layer maps (the die area has no display name)
    for text in ElementTree.parse(technology).iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", text.text or ""):
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise CannotRun(f"no layer names in {properties} or {technology}")
    return names


def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} not found")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"{path} cannot be read: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        found = " ".join(cell.name for cell in layout.top_cells())
        raise CannotRun(f"{path} has no cell {top_name} (top cells: {found or 'none'})")
    return layout, top


def flat_counts(layout, top):
    """Count the shapes of each layer as the flattened top cell holds them."""
    placed = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        copies = placed.get(index)
        if not copies:
            continue
        for instance in layout.cell(index).each_inst():
            placed[instance.cell_index] = placed.get(instance.cell_index, 0) + copies * instance.size()
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        counts[(info.layer, info.datatype)] = sum(copies * layout.cell(index).shapes(layer).size()
                                                  for index, copies in placed.items())
    return counts


def labels(layout, top, layer):
    if layer is None:
        return set()
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    return {(text.string, text.x, text.y) for text in db.Texts(shapes).each()}


def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer difference of two GDS files of one top cell")
    parser.add_argument("base", help="GDS before the fix (release 1.3)")
    parser.add_argument("fixed", help="GDS after the fix")
    parser.add_argument("--top", default="guillemot_dfu")
    parser.add_argument("--rst", help="write the table of the layers that differ")
    parser.add_argument("--platform", default=PLATFORM, help="platform folder with KLayout/asap7.lyp and .lyt")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=20.0)
    args = parser.parse_args()
    start = time.time()

    names = layer_names(args.platform)
    print(f"{NAME}: {len(names)} layer names from {args.platform}/KLayout", flush=True)

    # Read both files
    layouts = []
    for path in (args.base, args.fixed):
        print(f"{NAME}: reading {path}", flush=True)
        layouts.append(read_gds(path, args.top))
    (base, base_top), (fixed, fixed_top) = layouts
    if abs(base.dbu - fixed.dbu) > 1e-12:
        raise CannotRun(f"database units differ: {base.dbu} and {fixed.dbu} um")
    print(f"{NAME}: read in {time.time() - start:.1f} s", flush=True)

    # Name every layer of either file
    keys = sorted({(info.layer, info.datatype) for layout in (base, fixed)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unnamed:
        print(f"{NAME}: FAIL layers without a name in the platform's layer files: {' '.join(unnamed)}", flush=True)
        return 1

    # Count the flattened shapes
    counts = [flat_counts(layout, top) for layout, top in layouts]
    print(f"{NAME}: {len(keys)} layers, flat shapes {sum(counts[0].values())} and {sum(counts[1].values())}, "
          f"counted in {time.time() - start:.1f} s", flush=True)

    # XOR every layer in tiles, all layers in one pass
    def index(layout, key):
        found = layout.find_layer(*key)
        return found if found is not None else layout.layer(*key)

    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.tile_size(args.tile_um, args.tile_um)
    processor.dbu = base.dbu
    differences = {}
    for number, key in enumerate(keys):
        processor.input(f"base{number}", base_top.begin_shapes_rec(index(base, key)))
        processor.input(f"fixed{number}", fixed_top.begin_shapes_rec(index(fixed, key)))
        differences[key] = db.Region()
        processor.output(f"xor{number}", differences[key])
        processor.queue(f"_output(xor{number}, base{number} ^ fixed{number})")
    xor_start = time.time()
    processor.execute("layer XOR")
    print(f"{NAME}: XOR of {len(keys)} layers on {args.threads} threads in {args.tile_um:g} um tiles took "
          f"{time.time() - xor_start:.1f} s", flush=True)

    # Compare the labels, which the XOR leaves out
    rows = []
    for key in keys:
        difference = differences[key].merged()
        area = difference.area() * base.dbu ** 2
        moved = labels(base, base_top, base.find_layer(*key)) ^ labels(fixed, fixed_top, fixed.find_layer(*key))
        differs = not difference.is_empty() or bool(moved)
        rows.append((key, names[key], counts[0].get(key, 0), counts[1].get(key, 0), differs, area,
                     difference.count(), len(moved)))

    # Report every layer
    print(f"{'Layer':>7}  {'Name':<16} {'Base shapes':>12} {'Fixed shapes':>12}  {'State':<8} {'XOR (um2)':>10} "
          f"{'Pieces':>7} {'Labels':>7}")
    for key, name, before, after, differs, area, pieces, moved in rows:
        print(f"{key[0]:>4}/{key[1]:<3} {name:<16} {before:>12} {after:>12}  {'differs' if differs else 'same':<8} "
              f"{area:>10.4f} {pieces:>7} {moved:>7}")
    changed = [row for row in rows if row[4]]
    others = [row[1] for row in changed if not WIRING.match(row[1])]
    if others:
        print(f"{NAME}: note: layers other than metal and via differ: {', '.join(others)}")

    if args.rst:
        write_rst(args.rst, changed, base.dbu)
        print(f"{NAME}: table of {len(changed)} layers written to {args.rst}")
    print(f"{NAME}: {len(changed)} of {len(keys)} layers differ: {' '.join(row[1] for row in changed) or 'none'} "
          f"({time.time() - start:.1f} s)", flush=True)
    return 0


def write_rst(path, changed, dbu):
    if not changed:
        text = "No GDS layer differs.\n"
    else:
        headers = ["GDS layer", "Name", "Shapes before", "Shapes after", "XOR area (um2)", "Labels changed"]
        table = [[f"{key[0]}/{key[1]}", name, str(before), str(after), f"{area:.4f}", str(moved)]
                 for key, name, before, after, _, area, _, moved in changed]
        widths = [max(len(headers[i]), *(len(row[i]) for row in table)) for i in range(len(headers))]
        rule = " ".join("=" * width for width in widths)
        lines = [rule, " ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
        lines += [" ".join(cell.ljust(w) if i < 2 else cell.rjust(w) for i, (cell, w) in enumerate(zip(row, widths)))
                  for row in table]
        lines.append(rule)
        text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(".. generated by scripts/gds_layers.py from the two GDS files\n\n" + text)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"{NAME}: FAIL cannot run: {error}", flush=True)
        sys.exit(2)
