"""DEF and LEF reading for the own layout checks."""

import glob
import os
import re

from netlist import PLATFORM, CheckError, require_file

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP", "FILL")
CLOCK_PORTS = ["clk", "tck"]
REPEATERS = ("BUF", "INV", "HB", "CKINV")
GATES = ("ICG",)


def read_lef_sizes():
    files = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    files.append(os.path.join(PLATFORM, "lef", "fakeregfile_128x64.lef"))
    sizes = {}
    for path in files:
        text = open(require_file(path, "LEF")).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    if not sizes:
        raise CheckError("no cell sizes in the kit's LEF files")
    return sizes


def entries(handle, first_line):
    """Yield the ';'-ended entries of a DEF section until its END line."""
    buffer = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END "):
            return
        buffer.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(buffer)
            buffer = []
    raise CheckError(f"section {first_line.split()[0]} has no END")


def read_def(path, nets=False):
    """Read the die, rows, components and (optionally) net connections of a DEF."""
    require_file(path, "layout")
    design = {"components": {}, "nets": {}, "clock_nets": set(), "rows": [], "routed": False}
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                values = [float(v) for v in re.findall(r"-?\d+", stripped)]
                design["die"] = values[:2] + values[-2:]
            elif stripped.startswith("ROW "):
                design["rows"].append(stripped)
            elif stripped.startswith("COMPONENTS "):
                for entry in entries(handle, stripped):
                    match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                     entry)
                    if not match:
                        unplaced = re.match(r"-\s+(\S+)\s+(\S+)", entry)
                        if not unplaced:
                            raise CheckError(f"unread component entry: {entry[:80]}")
                        raise CheckError(f"component {unplaced.group(1)} is not placed")
                    name, master, _, x, y, orient = match.groups()
                    design["components"][name.replace("\\", "")] = (master, int(x), int(y), orient)
            elif stripped.startswith("NETS ") and nets:
                for entry in entries(handle, stripped):
                    name = re.match(r"-\s+(\S+)", entry)
                    if not name:
                        raise CheckError(f"unread net entry: {entry[:80]}")
                    head = entry.split(" + ")[0]
                    members = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                    design["nets"][name.group(1).replace("\\", "")] = members
                    if "+ USE CLOCK" in entry:
                        design["clock_nets"].add(name.group(1).replace("\\", ""))
                    if "ROUTED" in entry:
                        design["routed"] = True
    for key in ("units", "die"):
        if key not in design:
            raise CheckError(f"{path} has no {key.upper()} line")
    if not design["components"]:
        raise CheckError(f"{path} has no components")
    return design


def is_physical_only(master):
    return master.startswith(PHYSICAL_ONLY)


def clock_cells(design):
    """Walk every clock from its port through repeaters and gates, and return those cells."""
    net_of = {}
    for net, members in design["nets"].items():
        for member in members:
            net_of[member] = net
    components = design["components"]

    found = set()
    pending = [net_of[("PIN", port)] for port in CLOCK_PORTS if ("PIN", port) in net_of]
    if len(pending) != len(CLOCK_PORTS):
        raise CheckError("a clock port has no net in the layout")
    pending += sorted(design["clock_nets"])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN" or inst not in components:
                continue
            master = components[inst][0]
            if master.startswith(REPEATERS) and pin == "A":
                output = net_of.get((inst, "Y"))
            elif master.startswith(GATES) and pin == "CLK":
                output = net_of.get((inst, "GCLK"))
            else:
                continue
            found.add(inst)
            if output:
                pending.append(output)
    return found
