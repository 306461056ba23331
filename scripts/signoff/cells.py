"""Cell classes, spare islands and unit regions for the recovery reports"""

import re

import layout
from netlist import CheckError, is_flop

SRAM = "fakeregfile_128x64"
SCAN_FLOP_PREFIX = "SDF"
HOLD_NAME = re.compile(r"hold\d+$")
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_([^_]+)_(\w+)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
FLAVOUR_ORDER = ["RVT", "LVT", "SLVT", "SRAM", "macro"]

# Spare island mix: cell name, master prefix, input pins tied, output pins left open
SPARE_MIX = {
    "ff0": ("SDFHx1_ASAP7_75t_R", ("D", "SE", "SI"), ("QN",)),
    "ff1": ("SDFHx1_ASAP7_75t_R", ("D", "SE", "SI"), ("QN",)),
    "nand0": ("NAND2", ("A", "B"), ("Y",)),
    "nor0": ("NOR2", ("A", "B"), ("Y",)),
    "inv0": ("INV", ("A",), ("Y",)),
    "inv1": ("INV", ("A",), ("Y",)),
    "buf0": ("BUF", ("A",), ("Y",)),
    "buf1": ("BUF", ("A",), ("Y",)),
    "aoi0": ("AOI22", ("A1", "A2", "B1", "B2"), ("Y",)),
    "oai0": ("OAI22", ("A1", "A2", "B1", "B2"), ("Y",)),
    "xor0": ("XOR2", ("A", "B"), ("Y",)),
    "tiehi": ("TIEHI", (), ("H",)),
    "tielo": ("TIELO", (), ("L",)),
}

# Spare kinds whose reach is reported after a metal fix
SPARE_KINDS = {
    "flip-flop": ("ff0", "ff1"),
    "gate": ("nand0", "nor0", "aoi0", "oai0"),
    "inverter or buffer": ("inv0", "inv1", "buf0", "buf1"),
}
ECO_LIST_COLUMNS = ["kind", "name", "detail", "comment"]
NET_CHANGES = ("new", "joined", "cut", "tie")

CLASS_ORDER = ["flip-flops", "clock cells", "hold cells", "spare cells", "SRAMs", "physical", "logic"]
CLOCK_REPEATERS = ("BUF", "INV", "HB", "CKINV")
CLOCK_GATES = ("ICG",)
SRAM_CLOCK_PINS = ("rclk", "wclk")


def flavour(master):
    if master == SRAM:
        return "macro"
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
    if not match:
        raise CheckError(f"cell {master} has no known threshold flavour")
    return FLAVOURS[match.group(1)]


def is_spare(name):
    return name.startswith(SPARE_PREFIX)


def is_hold(name):
    return bool(HOLD_NAME.match(name))


def net_index(design):
    """Map every (instance, pin) of the DEF to its net."""
    net_of = {}
    for net, members in design["nets"].items():
        for member in members:
            net_of[member] = net
    return net_of


def clock_tree(design, net_of=None):
    """Return the repeaters and clock gates whose fan-out reaches a clock pin.

    The walk starts at the nets of the clk and tck ports and goes forward
    through buffers and inverters (A to Y) and clock gates (CLK to GCLK).
    A walked cell counts when its output net, or a net further down the walk,
    has a register CLK, a clock gate CLK or an SRAM clock pin among its sinks.
    """
    net_of = net_of or net_index(design)
    components = design["components"]
    roots = [net_of.get(("PIN", port)) for port in layout.CLOCK_PORTS]
    if None in roots:
        raise CheckError("a clock port has no net in the layout")

    # Walk forward from the ports
    children = {}
    clocked = set()
    pending = list(roots)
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
            if pin == "CLK" and (is_flop(master) or master.startswith(CLOCK_GATES)):
                clocked.add(net)
            if master == SRAM and pin in SRAM_CLOCK_PINS:
                clocked.add(net)
            if master.startswith(CLOCK_REPEATERS) and pin == "A":
                output = net_of.get((inst, "Y"))
            elif master.startswith(CLOCK_GATES) and pin == "CLK":
                output = net_of.get((inst, "GCLK"))
            else:
                continue
            children.setdefault(net, []).append((inst, output))
            if output:
                pending.append(output)

    # Keep the cells whose output leads to a clock pin
    reaches = {}

    def leads(net, depth=0):
        if net is None:
            return False
        if net in reaches:
            return reaches[net]
        if depth > 200:
            raise CheckError(f"clock walk deeper than 200 cells at {net}")
        reaches[net] = False
        found = net in clocked
        for _, output in children.get(net, []):
            found = leads(output, depth + 1) or found
        reaches[net] = found
        return found

    cells = set()
    for net in roots:
        leads(net)
    for net, pairs in children.items():
        for inst, output in pairs:
            if leads(output):
                cells.add(inst)
    return cells


def cell_class(name, master, clock_cells):
    if is_spare(name):
        return "spare cells"
    if master == SRAM:
        return "SRAMs"
    if layout.is_physical_only(master):
        return "physical"
    if is_hold(name):
        return "hold cells"
    if name in clock_cells:
        return "clock cells"
    if is_flop(master):
        return "flip-flops"
    return "logic"


def centre(component, sizes, units):
    """Cell centre in microns from its origin, size and orientation."""
    master, x, y, orient = component
    if master not in sizes:
        raise CheckError(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def spare_islands(components):
    """Group the spare cells by island; names that do not parse are returned apart."""
    islands = {}
    malformed = []
    for name, component in components.items():
        if not is_spare(name):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in SPARE_MIX:
            malformed.append(name)
            continue
        islands.setdefault(match.group(1), {})[match.group(2)] = (name, component)
    return islands, sorted(malformed)


def unit_of(name):
    """Unit region of a hierarchical cell name, or None for a cell at the top."""
    kept = []
    for part in name.split(".")[:-1]:
        unit = (part.startswith("u_") and not part.endswith(("_gate", "_sync")) and part != "u_macro") \
            or re.match(r"g_lane\[\d+\]$", part)
        if not unit:
            # A wrapper at the top is a region of its own
            if not kept:
                kept.append(part)
            break
        kept.append(part)
    return ".".join(kept) if kept else None


def assign_units(design, names, skip_nets, fanout_limit=40):
    """Give every cell a unit: its own hierarchy, or else that of its nearest named neighbour.

    Neighbours are cells on a shared net of at most fanout_limit pins, outside
    skip_nets. Each round gives a cell the unit that most of its neighbours
    already have, so it goes to the unit that is fewest nets away. Cells that
    no round reaches are put in "other".
    """
    units = {name: unit_of(name) for name in names}
    nets_of = {}
    for net, members in design["nets"].items():
        if net in skip_nets or len(members) > fanout_limit:
            continue
        names = [inst for inst, _ in members if inst in units]
        for inst in names:
            nets_of.setdefault(inst, []).append(names)

    pending = {name for name, unit in units.items() if unit is None}
    named = len(units) - len(pending)
    while pending:
        found = {}
        for name in pending:
            votes = {}
            for members in nets_of.get(name, []):
                for other in members:
                    if units.get(other):
                        votes[units[other]] = votes.get(units[other], 0) + 1
            if votes:
                found[name] = min(votes, key=lambda unit: (-votes[unit], unit))
        if not found:
            break
        units.update(found)
        pending -= set(found)
    for name in pending:
        units[name] = "other"
    return units, named, len(units) - named - len(pending), len(pending)


def percentile(values, share):
    """Nearest-rank percentile of a list of numbers."""
    ordered = sorted(values)
    index = max(0, -(-len(ordered) * share // 100) - 1)
    return ordered[int(index)]


def rst_table(headers, rows):
    """A simple reStructuredText table with numbers set right."""
    text = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(headers[i]), *(len(row[i]) for row in text)) if text else len(headers[i])
              for i in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in text:
        cells = [cell.rjust(width) if re.match(r"[-+]?[\d.,]+%?$", cell) else cell.ljust(width)
                 for cell, width in zip(row, widths)]
        lines.append(" ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def read_eco_list(path):
    """Read the ECO stage's list of what it changed: spares by name, and net rows; register rows are checked only."""
    spares = {}
    nets = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ECO_LIST_COLUMNS:
        raise CheckError(f"{path} does not start with the header {' '.join(ECO_LIST_COLUMNS)} (tab-separated)")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(ECO_LIST_COLUMNS) or not all(field.strip() for field in fields):
            raise CheckError(f"{path} line {number}: expected four filled columns, found {line!r}")
        kind, name, detail, comment = (field.strip() for field in fields)
        if kind == "spare":
            if not is_spare(name):
                raise CheckError(f"{path} line {number}: {name} does not carry the prefix {SPARE_PREFIX}")
            if name in spares:
                raise CheckError(f"{path} line {number}: spare {name} is listed twice")
            spares[name] = (detail, comment)
        elif kind == "register":
            if not is_spare(name):
                raise CheckError(f"{path} line {number}: register row {name} is not a spare")
        elif kind == "net":
            if detail not in NET_CHANGES:
                raise CheckError(f"{path} line {number}: net change {detail!r} is not one of {', '.join(NET_CHANGES)}")
            nets.append((name, detail, comment))
        else:
            raise CheckError(f"{path} line {number}: kind {kind!r} is not spare, register or net")
    return spares, nets
