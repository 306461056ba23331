#!/usr/bin/env python3
"""Floorplan and scan check of the placed design."""

import argparse
import glob
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
UTILIZATION_RANGE = (0.50, 0.62)
HALO_UM = 1.0
CHANNEL_MIN_UM = 16.0
M4_PITCH_UM = 0.048
CHAIN_COUNT = 16
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
UNSCANNED = [r"^u_tap", r"rst_sync_stage", r"sync_stage1", r"sync_stage2"]
MUTATIONS = ["pin_order", "orientation", "grid", "halo", "chain", "layer"]


def fail_list():
    failures = []

    def check(ok, message):
        print(("PASS " if ok else "FAIL ") + message)
        if not ok:
            failures.append(message)
    return failures, check


def read_lef_sizes():
    sizes = {}
    files = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    files.append(os.path.join(PLATFORM, "lef", "fakeregfile_128x64.lef"))
    for path in files:
        text = open(path).read()
        for name, width, height in re.findall(
                r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_make_settings(path, settings=None):
    settings = {} if settings is None else settings
    folder = os.path.dirname(os.path.abspath(path))
    for line in open(path):
        # Read an included settings file where it stands, as make does
        # A release's settings file includes the one that it builds on, by its own folder.
        include = re.match(r"\s*-?include\s+(.*)", line)
        if include:
            relative = re.fullmatch(r"\$\(dir \$\(abspath \$\(lastword \$\(MAKEFILE_LIST\)\)\)\)(\S+)",
                                    include.group(1).strip())
            if not relative:
                print(f"check_floorplan: FAIL cannot run: cannot follow '{line.strip()}' in {path}")
                sys.exit(2)
            read_make_settings(os.path.join(folder, relative.group(1)), settings)
            continue
        match = re.match(r"\s*export\s+(\w+)\s*(\??)=\s*(.*)", line)
        if match and not (match.group(2) and match.group(1) in settings):
            settings[match.group(1)] = match.group(3).strip()
    return settings


def read_pin_table(path, name):
    text = open(path).read()
    body = re.search(r"set " + name + r" \{(.*?)\n\}", text, re.S).group(1)
    pins = []
    for entry in re.sub(r"#.*", "", body).split():
        bus = re.match(r"(\w+)\[(\d+):(\d+)\]$", entry)
        if bus:
            base, high, low = bus.group(1), int(bus.group(2)), int(bus.group(3))
            pins += [f"{base}[{bit}]" for bit in range(low, high + 1)]
        else:
            pins.append(entry)
    return pins


def section(text, name):
    start = re.search(r"^" + name + r" \d+ ;", text, re.M)
    if not start:
        return ""
    return text[start.end():text.index("END " + name, start.end())]


def read_def(path):
    text = open(path).read()
    design = {"units": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    units = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
    design["die"] = [float(v) / units for v in die]

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name] = {"master": master, "x": float(x) / units,
                                "y": float(y) / units, "orient": orient}
    design["components"] = components

    pins = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        layer = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"USE (\w+)", entry)
        if name and layer and place:
            pins[name.group(1)] = {"layer": layer.group(1),
                                   "x": float(place.group(2)) / units,
                                   "y": float(place.group(3)) / units,
                                   "use": use.group(1) if use else "SIGNAL"}
    design["pins"] = pins

    nets = {}
    wired_layers = set()
    for entry in section(text, "NETS").split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        head = entry.split("+")[0]
        nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        wired_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
    design["nets"] = nets
    design["wired_layers"] = wired_layers
    return design


def core_box(settings):
    margin = float(settings["CORE_MARGIN_UM"])
    width = float(settings["CORE_WIDTH_UM"])
    height = float(settings["CORE_HEIGHT_UM"])
    return (margin, margin, margin + width, margin + height)


def footprint(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def mutate(design, settings, kind):
    components = design["components"]
    banks = sorted(name for name in components if re.search(r"u_bank_f\d_p\d", name))
    if kind == "pin_order":
        first, second = design["pins"]["s_axis_tdata[0]"], design["pins"]["s_axis_tdata[1]"]
        first["x"], second["x"] = second["x"], first["x"]
    elif kind == "orientation":
        components[banks[0]]["orient"] = "N"
    elif kind == "grid":
        components[banks[0]]["y"] -= 0.024
    elif kind == "halo":
        cell = next(name for name, c in components.items() if c["master"].startswith("SDFH"))
        bank = components[banks[0]]
        components[cell]["x"], components[cell]["y"] = bank["x"] - 0.5, bank["y"]
    elif kind == "chain":
        net = next(name for name, members in design["nets"].items() if ("PIN", "scan_in[3]") in members)
        design["nets"][net] = [m for m in design["nets"][net] if m[1] != "SI"]
    elif kind == "layer":
        settings["MAX_ROUTING_LAYER"] = "M9"
    print(f"mutation: {kind}")


def check_utilization(design, settings, sizes, check, high):
    core = core_box(settings)
    margin = float(settings["CORE_MARGIN_UM"])
    die = design["die"]
    check(abs(die[2] - core[2] - margin) < 1e-3 and abs(die[3] - core[3] - margin) < 1e-3,
          f"die {die[2]:.3f} x {die[3]:.3f} um matches the flow settings")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    # filler and decap cells of a finished layout are not logic
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
                    for c in design["components"].values()
                    if c["master"] in sizes and not c["master"].startswith(("FILLER", "DECAP")))
    utilization = cell_area / core_area
    low = UTILIZATION_RANGE[0]
    check(low <= utilization <= high,
          f"utilization {utilization:.3f} of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core "
          f"(allowed {low} to {high})")
    ratio = (core[2] - core[0]) / (core[3] - core[1])
    check(1.5 <= ratio <= 1.7, f"core aspect ratio {ratio:.2f}, long edge south (allowed 1.5 to 1.7)")


def check_macros(design, settings, sizes, check):
    core = core_box(settings)
    components = design["components"]
    banks = {}
    for name, component in components.items():
        match = re.search(r"u_bank_f(\d)_p(\d)", name)
        if match and component["master"] == "fakeregfile_128x64":
            banks[(int(match.group(1)), int(match.group(2)))] = (name, component)
    check(len(banks) == 8, f"{len(banks)} SRAM banks found (8 expected)")
    if len(banks) != 8:
        return

    wrong_orient, not_flush, off_grid = [], [], []
    for (freq, position), (name, component) in sorted(banks.items()):
        box = footprint(component, sizes)
        if component["orient"] != ("FN" if freq == 0 else "N"):
            wrong_orient.append(f"({freq}, {position}) {component['orient']}")
        if abs(box[3] - core[3]) > 1e-3:
            not_flush.append(f"({freq}, {position})")
        steps = box[1] / M4_PITCH_UM
        if abs(steps - round(steps)) > 1e-3:
            off_grid.append(f"({freq}, {position}) at y {box[1]:.3f}")
    check(not wrong_orient, f"bank (0, p) mirrored (FN) and bank (1, p) plain (N), wrong: {wrong_orient or 'none'}")
    check(not not_flush, f"banks flush with the north core edge, not flush: {not_flush or 'none'}")
    check(not off_grid, f"bank origins on the {M4_PITCH_UM} um grid in y, off: {off_grid or 'none'}")

    lefts = [footprint(banks[(freq, position)][1], sizes)[0]
             for position in range(4) for freq in (0, 1)]
    check(lefts == sorted(lefts), "pairs run west to east p = 0 to 3, bank (0, p) west of bank (1, p)")
    for position in range(4):
        west = footprint(banks[(0, position)][1], sizes)
        east = footprint(banks[(1, position)][1], sizes)
        check(east[0] - west[2] >= CHANNEL_MIN_UM,
              f"position {position} channel {east[0] - west[2]:.2f} um (at least {CHANNEL_MIN_UM})")

    # Keep cells and other SRAMs out of each halo
    boxes = [footprint(c, sizes) for _, c in banks.values()]
    intruders = 0
    for name, component in components.items():
        if component["master"] not in sizes or component["master"] == "fakeregfile_128x64":
            continue
        box = footprint(component, sizes)
        if any(overlaps(box, (b[0] - HALO_UM, b[1] - HALO_UM, b[2] + HALO_UM, b[3] + HALO_UM)) for b in boxes):
            intruders += 1
    check(intruders == 0, f"{intruders} cells inside the {HALO_UM} um SRAM halos")
    close = sum(1 for i, a in enumerate(boxes) for b in boxes[i + 1:]
                if overlaps(a, (b[0] - 2 * HALO_UM, b[1], b[2] + 2 * HALO_UM, b[3])))
    check(close == 0, f"{close} SRAM pairs closer than two halos")


def neighbour_order():
    """South order of the specification: pixels 0 to 3 from the west end, then the sideband."""
    order = []
    for position in range(4):
        for bus in ("s_axis_tdata", "m_axis_tdata"):
            order += [f"{bus}[{bit}]" for bit in range(48 * position, 48 * position + 48)]
    order += [f"s_axis_tuser[{bit}]" for bit in range(16)] + ["s_axis_tvalid", "s_axis_tlast", "s_axis_tready"]
    order += [f"m_axis_tuser[{bit}]" for bit in range(16)] + ["m_axis_tvalid", "m_axis_tlast", "m_axis_tready"]
    return order


def check_pins(design, south_order, west_order, check):
    pins = design["pins"]
    die = design["die"]
    south = [name for name in pins if name.startswith(("s_axis_", "m_axis_"))]
    off_south = [name for name in south if abs(pins[name]["y"] - die[1]) > 0.5 or pins[name]["layer"] != "M5"]
    check(len(south) == len(south_order) and not off_south,
          f"{len(south)} stream pins, {len(off_south)} not on the south edge on M5")
    placed_order = sorted(south, key=lambda name: pins[name]["x"])
    expected = neighbour_order()
    check(south_order == expected, "pin table in the specification's south order")
    misplaced = sum(1 for placed, wanted in zip(placed_order, expected) if placed != wanted)
    check(placed_order == expected,
          f"south pins in the specification's order from the west end, {misplaced} on another position")

    missing = [name for name in west_order if name not in pins]
    off_west = [name for name in west_order if name in pins and abs(pins[name]["x"] - die[0]) > 0.5]
    check(not missing and not off_west,
          f"{len(west_order)} clock, reset, TAP and test pins, {len(missing)} missing, {len(off_west)} off the west edge")
    if "clk" in pins:
        middle = (die[1] + die[3]) / 2
        check(abs(pins["clk"]["y"] - middle) < 1.0, f"clk at y {pins['clk']['y']:.2f} um, die middle {middle:.2f}")


def check_layers(design, settings, check):
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER")
    check(top == "M7" and bottom in SIGNAL_LAYERS,
          f"signal routing layers {bottom} to {top} (M1 to M7 allowed)")
    high_pins = [n for n, p in design["pins"].items() if p["use"] == "SIGNAL" and p["layer"] not in SIGNAL_LAYERS]
    high_wires = design["wired_layers"] - set(SIGNAL_LAYERS)
    check(not high_pins and not high_wires,
          f"{len(high_pins)} signal pins above M7, signal wires on {', '.join(sorted(high_wires)) or 'no layer'} above M7")


def check_chains(design, check):
    components = design["components"]
    loads = {}
    net_of = {}
    for net, members in design["nets"].items():
        loads[net] = members
        for member in members:
            net_of[member] = net

    def reach(net, seen=None):
        # Follow buffers and inverters that repair or port buffering put in the chain
        seen = seen if seen is not None else set()
        found = []
        if net in seen:
            return found
        seen.add(net)
        for inst, pin in loads.get(net, []):
            if inst == "PIN" and pin.startswith("scan_out["):
                found.append(("PIN", pin))
            elif pin == "SI":
                found.append((inst, pin))
            elif pin == "A" and components.get(inst, {}).get("master", "").startswith(("BUF", "HB", "INV")):
                found += reach(net_of.get((inst, "Y")), seen)
        return found

    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    chained = set()
    lengths = []
    broken = []
    for chain in range(CHAIN_COUNT):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        while net is not None:
            found = reach(net)
            if ("PIN", f"scan_out[{chain}]") in found:
                break
            flops = [inst for inst, pin in found if pin == "SI"]
            if len(flops) != 1 or flops[0] in chained:
                broken.append(chain)
                break
            chained.add(flops[0])
            length += 1
            net = net_of.get((flops[0], "QN"))
        if net is None:
            broken.append(chain)
        lengths.append(length)

    check(not broken, f"{CHAIN_COUNT} chains from scan_in[i] to scan_out[i], broken: {broken or 'none'}")
    if lengths:
        check(max(lengths) - min(lengths) <= 1,
              f"chain lengths {min(lengths)} to {max(lengths)} flops")
    # Spare flip-flops stay out of the chains with SI and SE on their island's low tie
    spares = {name for name in scan_flops - chained if name.startswith("spare_")
              and all(net_of.get((name, pin), "").startswith("spare_") and net_of.get((name, pin), "").endswith("_lo")
                      for pin in ("SI", "SE"))}
    note = f", {len(spares)} spare flops outside with SI and SE tied low" if spares else ""
    check(chained == scan_flops - spares, f"{len(chained)} of {len(scan_flops) - len(spares)} scan flops on a chain{note}")
    unscanned = [name for name in chained if any(re.search(p, name) for p in UNSCANNED)]
    check(not unscanned, f"{len(unscanned)} TAP or synchronizer flops on a chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--mutate", choices=MUTATIONS, help="break one rule on purpose to see the check fail")
    # the finished layout adds the clock tree and hold buffers: 65% is the limit that
    # scripts/signoff/utilization.py derives for it
    parser.add_argument("--max-utilization", type=float, default=UTILIZATION_RANGE[1],
                        help="upper bound on the cell share of the core")
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.def_path}")
    sizes = read_lef_sizes()
    settings = read_make_settings(args.config)
    design = read_def(args.def_path)
    south_order = read_pin_table(args.pins, "south_order")
    west_order = read_pin_table(args.pins, "west_order")
    if args.mutate:
        mutate(design, settings, args.mutate)

    failures, check = fail_list()
    check_utilization(design, settings, sizes, check, args.max_utilization)
    check_macros(design, settings, sizes, check)
    check_pins(design, south_order, west_order, check)
    check_layers(design, settings, check)
    check_chains(design, check)

    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} checks failed")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
