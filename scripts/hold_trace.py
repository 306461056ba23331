#!/usr/bin/env python3
"""Hold cells by path class"""

import argparse
import collections
import csv
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "signoff"))
import cells  # noqa: E402
import hold_cells  # noqa: E402
import layout  # noqa: E402
import netlist  # noqa: E402

NAME = "hold trace"

# Units of the path classes (scripts/path_classes.tcl), first match wins
UNITS = [
    ("accumulate and vote", r"g_lane\[\d+\]\.u_lane\.u_accumulate\."),
    ("lane datapath", r"g_lane\[\d+\]\."),
    ("SRAM", r"u_bank_f\d+_p\d+\."),
    ("ingress and configuration", r"(u_ingress|u_sideband)\."),
    ("output FIFO and egress", r"u_egress\."),
    ("memory test and TAP", r"(u_mbist|u_tap)\."),
    ("reset synchronizer", r"u_reset_sync\."),
    ("spare cells", r"spare_"),
]
PORT_UNITS = [
    ("stream inputs", r"(s_axis_t(data|user)\[|s_axis_t(valid|last)$|m_axis_tready$)"),
    ("stream outputs", r"(m_axis_t(data|user)\[|m_axis_t(valid|last)$|s_axis_tready$)"),
    ("scan ports", r"scan_(in|out)\["),
    ("reset and test controls", r"(rst_n|scan_en|test_mode)$"),
    ("TAP ports", r"(tms|tdi|tdo|trst_n)$"),
]

START_KINDS = ["register", "SRAM output", "input port"]
END_KINDS = ["data", "scan link", "SRAM input", "output port", "reset/enable", "clock gate"]
FLOP_PINS = {"D": "data", "SI": "scan link", "SE": "reset/enable", "RESETN": "reset/enable", "SETN": "reset/enable"}
GATE_PINS = {"ENA": "clock gate", "SE": "clock gate"}
TIES = ("TIEHI", "TIELO")

# Cells walked through logic before a trace gives up
WALK_LIMIT = 20000

CLASS_COLUMNS = ["start unit", "end unit", "end kind", "cells", "area um2", "kinds", "between leaves",
                 "through logic", "end unit registers", "cells per register"]
CELL_COLUMNS = ["cell", "kind", "start kind", "start unit", "start", "end kind", "end unit", "end",
                "leaves", "through logic", "chain", "other ends", "other starts"]


def read_lef_outputs():
    """Output pins of every cell of the kit and of the SRAM."""
    files = glob.glob(os.path.join(netlist.PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    files.append(os.path.join(netlist.PLATFORM, "lef", "fakeregfile_128x64.lef"))
    outputs = {}
    for path in files:
        text = open(netlist.require_file(path, "LEF")).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1\b", text, re.S | re.M):
            pins = re.findall(r"^\s*PIN (\S+)\s.*?DIRECTION (\w+)", body, re.S | re.M)
            outputs[name] = {pin for pin, direction in pins if direction == "OUTPUT"}
    if not outputs:
        raise netlist.CheckError("no pin directions in the kit's LEF files")
    return outputs


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    raise netlist.CheckError(f"no unit for {name}")


def port_unit(port):
    for unit, pattern in PORT_UNITS:
        if re.match(pattern, port):
            return unit
    raise netlist.CheckError(f"no unit for port {port}")


class Connections:
    def __init__(self, design, outputs):
        self.components = design["components"]
        self.nets = design["nets"]
        self.pins_of = collections.defaultdict(dict)
        for net, members in self.nets.items():
            for inst, pin in members:
                if inst != "PIN":
                    self.pins_of[inst][pin] = net

        # Find each net's driver; a port on a net with no cell driver is an input
        self.outputs = {}
        for name, (master, *_) in self.components.items():
            if master not in outputs and not layout.is_physical_only(master):
                raise netlist.CheckError(f"no LEF pins for {master}")
            self.outputs[name] = outputs.get(master, set())
        self.driver = {}
        for net, members in self.nets.items():
            drivers = [(inst, pin) for inst, pin in members if inst != "PIN" and pin in self.outputs.get(inst, ())]
            if not drivers:
                drivers = [(inst, pin) for inst, pin in members if inst == "PIN"]
            if len(drivers) > 1:
                raise netlist.CheckError(f"net {net} has {len(drivers)} drivers")
            if drivers:
                self.driver[net] = drivers[0]

    def master(self, inst):
        return self.components[inst][0]

    def passes(self, inst):
        return self.master(inst).startswith(hold_cells.PASS_THROUGH) or cells.is_hold(inst)

    def sinks(self, net):
        return [member for member in self.nets.get(net, []) if member != self.driver.get(net)]

    def output_nets(self, inst):
        return [self.pins_of[inst][pin] for pin in sorted(self.outputs[inst]) if pin in self.pins_of[inst]]

    def input_nets(self, inst):
        return [net for pin, net in sorted(self.pins_of[inst].items()) if pin not in self.outputs[inst]]

    def clock_net(self, inst):
        return self.pins_of[inst].get("CLK")

    def end(self, inst, pin):
        """Kind and unit of a path end, 'pass' or 'logic' for a cell to walk through."""
        if inst == "PIN":
            if pin.startswith("scan_out["):
                return "scan link", port_unit(pin)
            return "output port", port_unit(pin)
        master = self.master(inst)
        if netlist.is_flop(master):
            if pin not in FLOP_PINS:
                raise netlist.CheckError(f"a path reaches pin {pin} of register {inst}")
            return FLOP_PINS[pin], unit_of(inst)
        if master == cells.SRAM:
            if pin in cells.SRAM_CLOCK_PINS:
                raise netlist.CheckError(f"a path reaches clock pin {pin} of {inst}")
            return "SRAM input", unit_of(inst)
        if master.startswith(layout.GATES):
            if pin not in GATE_PINS:
                raise netlist.CheckError(f"a path reaches pin {pin} of clock gate {inst}")
            return GATE_PINS[pin], unit_of_cell(inst, self)
        if self.passes(inst) and pin == "A":
            return "pass"
        if not self.outputs[inst]:
            raise netlist.CheckError(f"a path reaches {inst} ({master}), which drives nothing")
        return "logic"

    def start(self, net):
        """Kind and unit of the driver of a net, 'pass' or 'logic' for a cell to walk through."""
        if net not in self.driver:
            raise netlist.CheckError(f"net {net} has no driver")
        inst, pin = self.driver[net]
        if inst == "PIN":
            if pin in layout.CLOCK_PORTS:
                raise netlist.CheckError(f"a path starts at clock port {pin}")
            return "input port", port_unit(pin), pin
        master = self.master(inst)
        if netlist.is_flop(master):
            return "register", unit_of(inst), inst
        if master == cells.SRAM:
            return "SRAM output", unit_of(inst), inst
        if master.startswith(TIES):
            return "constant", None, inst
        if master.startswith(layout.GATES):
            raise netlist.CheckError(f"a path starts at clock gate {inst}")
        if self.passes(inst):
            return "pass", None, inst
        return "logic", None, inst


def unit_of_cell(inst, design):
    """Unit of a clock gate: that of the registers it clocks."""
    gated = design.pins_of[inst].get("GCLK")
    units = collections.Counter(unit_of(sink) for sink, pin in design.sinks(gated)
                                if sink != "PIN" and pin == "CLK" and netlist.is_flop(design.master(sink)))
    if not units:
        raise netlist.CheckError(f"clock gate {inst} clocks no register")
    return units.most_common(1)[0][0]


def trace_forward(hold, design):
    """Ends of a hold cell's paths: the one that decides its class, and the others."""
    output = design.pins_of[hold].get("Y")
    if output is None:
        raise netlist.CheckError(f"hold cell {hold} has no output net")
    if not design.sinks(output):
        raise netlist.CheckError(f"hold cell {hold} drives nothing on {output}")

    # Walk buffers, inverters and hold cells
    ends = []
    logic = []
    chain = 1
    level = [output]
    seen = set(level)
    depth = 0
    while level:
        following = []
        for net in level:
            for inst, pin in design.sinks(net):
                found = design.end(inst, pin)
                if found == "pass":
                    chain += cells.is_hold(inst)
                    for further in design.output_nets(inst):
                        if further not in seen:
                            seen.add(further)
                            following.append(further)
                elif found == "logic":
                    logic.append(inst)
                else:
                    ends.append((depth, *found, inst if inst != "PIN" else pin))
        level = following
        depth += 1

    # A cell is on a scan link when none of its paths leave the scan links
    functional = [end for end in ends if end[1] != "scan link"]
    if not functional and not logic:
        return min(ends), ends, False, chain
    if functional:
        return min(functional, key=end_order), ends, False, chain

    # Walk on through logic to the nearest ends
    level = sorted({net for inst in logic for net in design.output_nets(inst)})
    seen.update(level)
    walked = 0
    depth = 1
    while level:
        found_here = []
        following = []
        for net in level:
            for inst, pin in design.sinks(net):
                found = design.end(inst, pin)
                if found in ("pass", "logic"):
                    walked += 1
                    for further in design.output_nets(inst):
                        if further not in seen:
                            seen.add(further)
                            following.append(further)
                else:
                    found_here.append((depth, *found, inst if inst != "PIN" else pin))
        if found_here:
            return min(found_here, key=end_order), ends + found_here, True, chain
        if walked > WALK_LIMIT:
            raise netlist.CheckError(f"hold cell {hold}: no end within {WALK_LIMIT} cells of logic")
        level = following
        depth += 1
    raise netlist.CheckError(f"hold cell {hold}: its logic reaches no register, SRAM or port")


def end_order(end):
    depth, kind, unit, name = end
    return depth, END_KINDS.index(kind), unit, name


def trace_backward(hold, design, ends):
    """Start of a hold cell's path: the nearest start point through buffers, then through logic."""
    net = design.pins_of[hold].get("A")
    if net is None:
        raise netlist.CheckError(f"hold cell {hold} has no input net")

    # Walk back through buffers, inverters and hold cells
    chain = 0
    for _ in range(500):
        kind, unit, inst = design.start(net)
        if kind == "pass":
            chain += cells.is_hold(inst)
            net = design.pins_of[inst].get("A")
            if net is None:
                raise netlist.CheckError(f"{inst} on the path of {hold} has no input net")
            continue
        if kind == "constant":
            raise netlist.CheckError(f"hold cell {hold} is driven by the constant {inst}")
        if kind != "logic":
            return (kind, unit, inst), [], False, chain
        break
    else:
        raise netlist.CheckError(f"hold cell {hold}: buffer chain deeper than 500 cells")

    # Walk back through logic to the nearest start points
    level = sorted(set(design.input_nets(inst)))
    seen = set(level)
    walked = 0
    while level:
        found_here = []
        following = []
        for net in level:
            kind, unit, driver = design.start(net)
            if kind == "constant":
                continue
            if kind in ("pass", "logic"):
                walked += 1
                for further in design.input_nets(driver):
                    if further not in seen:
                        seen.add(further)
                        following.append(further)
            else:
                found_here.append((kind, unit, driver))
        # Skip the end register's own hold loop, which has no skew, while
        # another start lies as near
        others = [start for start in found_here if start[2] not in ends]
        if others:
            found_here = others
        if found_here:
            units = collections.Counter(unit for _, unit, _ in found_here)
            chosen = min(found_here, key=lambda start: (-units[start[1]], START_KINDS.index(start[0]), start[1], start[2]))
            return chosen, found_here, True, chain
        if walked > WALK_LIMIT:
            raise netlist.CheckError(f"hold cell {hold}: no start within {WALK_LIMIT} cells of logic")
        level = sorted(following)
    raise netlist.CheckError(f"hold cell {hold}: its logic has no register, SRAM or port behind it")


def leaves(starts, end, design):
    """Whether the register-to-register paths stay in one clock leaf."""
    registers = [name for kind, _, name in starts if kind == "register"]
    if len(registers) < len(starts) or not netlist.is_flop(design.components.get(end[3], ("",))[0]):
        return ""
    same = {design.clock_net(name) == design.clock_net(end[3]) for name in registers}
    if len(same) > 1:
        return "mixed"
    return "same leaf" if same.pop() else "between leaves"


def short_master(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--csv", required=True, help="one row per path class")
    parser.add_argument("--cells", help="one row per hold cell")
    parser.add_argument("--label", default="", help="release name for the printed lines")
    args = parser.parse_args()

    print(f"{NAME}: reading {args.def_path}", flush=True)
    design = layout.read_def(args.def_path, nets=True)
    sizes = layout.read_lef_sizes()
    wires = Connections(design, read_lef_outputs())
    holds = sorted(name for name in design["components"] if cells.is_hold(name))
    if not holds:
        raise netlist.CheckError(f"{args.def_path} holds no hold cells")

    # Count the registers of each unit
    registers = collections.Counter()
    for name, (master, *_) in design["components"].items():
        if netlist.is_flop(master) and not cells.is_spare(name):
            registers[unit_of(name)] += 1
    print(f"{NAME}: {len(holds)} hold cells, {sum(registers.values())} registers", flush=True)

    # Trace every hold cell
    rows = []
    for hold in holds:
        master = wires.master(hold)
        if master not in sizes:
            raise netlist.CheckError(f"no LEF size for {master}")
        end, ends, forward_logic, forward_chain = trace_forward(hold, wires)
        start, starts, backward_logic, backward_chain = trace_backward(hold, wires, {name for *_, name in ends})
        _, end_kind, end_unit, end_name = end
        others = sorted({f"{kind} {unit}" for _, kind, unit, _ in ends} - {f"{end_kind} {end_unit}"})
        other_starts = sorted({f"{kind} {unit}" for kind, unit, _ in starts} - {f"{start[0]} {start[1]}"})
        rows.append({
            "cell": hold, "kind": short_master(master), "area": sizes[master][0] * sizes[master][1],
            "start kind": start[0], "start unit": start[1], "start": start[2],
            "end kind": end_kind, "end unit": end_unit, "end": end_name,
            "leaves": leaves(starts or [start], end, wires),
            "through logic": ",".join(side for side, walked in (("backward", backward_logic), ("forward", forward_logic))
                                      if walked),
            "chain": forward_chain + backward_chain,
            "other ends": "; ".join(others), "other starts": "; ".join(other_starts),
        })

    # Check the scan split against hold_cells.py
    instances = [(wires.master(name), name, dict(pins)) for name, pins in wires.pins_of.items()]
    assigns = {pin: net for net, members in design["nets"].items() for inst, pin in members
               if inst == "PIN" and wires.driver.get(net) != (inst, pin)}
    scan_check = sum(reason is None for _, reason, _ in hold_cells.classify(instances, assigns).values())
    scan = sum(row["end kind"] == "scan link" for row in rows)
    if scan != scan_check:
        raise netlist.CheckError(f"{scan} hold cells on scan links here, {scan_check} by hold_cells.py")

    # Group by path class
    classes = {}
    for row in rows:
        key = (row["start unit"], row["end unit"], row["end kind"])
        group = classes.setdefault(key, {"cells": 0, "area": 0.0, "kinds": collections.Counter(),
                                         "between": 0, "logic": 0})
        group["cells"] += 1
        group["area"] += row["area"]
        group["kinds"][row["kind"]] += 1
        group["between"] += row["leaves"] == "between leaves"
        group["logic"] += bool(row["through logic"])
    if sum(group["cells"] for group in classes.values()) != len(holds):
        raise netlist.CheckError("the path classes do not add up to the hold cells")

    # Write the tables
    ordered = sorted(classes.items(), key=lambda item: (-item[1]["cells"], item[0]))
    os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(CLASS_COLUMNS)
        for (start_unit, end_unit, end_kind), group in ordered:
            count = registers.get(end_unit, 0)
            per_register = f"{group['cells'] / count:.3f}" if count and end_kind in FLOP_PINS.values() else ""
            writer.writerow([start_unit, end_unit, end_kind, group["cells"], f"{group['area']:.2f}",
                             " ".join(f"{kind}:{number}" for kind, number in sorted(group["kinds"].items())),
                             group["between"], group["logic"], count or "", per_register])
    if args.cells:
        with open(args.cells, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=CELL_COLUMNS, extrasaction="ignore")
            writer.writeheader()
            writer.writerows(rows)

    # Print the summary
    label = f"{args.label}: " if args.label else ""
    area = sum(row["area"] for row in rows)
    total_registers = sum(registers.values())
    print(f"{NAME}: {label}{len(rows)} hold cells, {area:.1f} um2, {len(rows) / total_registers:.3f} per register "
          f"({total_registers} registers)")
    print(f"{NAME}: {label}kinds: " + ", ".join(f"{kind} {number}" for kind, number in
                                                 sorted(collections.Counter(row['kind'] for row in rows).items())))
    print(f"{NAME}: {label}end kinds: " + ", ".join(
        f"{kind} {sum(row['end kind'] == kind for row in rows)}" for kind in END_KINDS))
    print(f"{NAME}: {label}start kinds: " + ", ".join(
        f"{kind} {sum(row['start kind'] == kind for row in rows)}" for kind in START_KINDS))
    print(f"{NAME}: {label}scan links {scan} (hold_cells.py {scan_check}), "
          f"register to register between clock leaves {sum(row['leaves'] == 'between leaves' for row in rows)}, "
          f"in one leaf {sum(row['leaves'] == 'same leaf' for row in rows)}, "
          f"either {sum(row['leaves'] == 'mixed' for row in rows)}")
    print(f"{NAME}: {label}traced through logic {sum(bool(row['through logic']) for row in rows)}, "
          f"with ends of another class too {sum(bool(row['other ends']) for row in rows)}, "
          f"with nearest starts of another class too {sum(bool(row['other starts']) for row in rows)}")
    for (start_unit, end_unit, end_kind), group in ordered:
        count = registers.get(end_unit, 0)
        per_register = f", {group['cells'] / count:.3f} per register" if count and end_kind in FLOP_PINS.values() else ""
        print(f"{NAME}: {label}{start_unit} -> {end_unit} ({end_kind}): {group['cells']} cells, "
              f"{group['area']:.2f} um2{per_register}")
    print(f"{NAME}: {label}every hold cell traced and classified, {len(classes)} classes in {args.csv}")


if __name__ == "__main__":
    try:
        main()
    except (netlist.CheckError, OSError) as error:
        netlist.cannot_run(NAME, error)
