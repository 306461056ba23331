#!/usr/bin/env python3
"""Functional ECO patch from a routed netlist and a resynthesized netlist"""

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

# Each boundary value holds slices of random bits with different biases, so
# that rare states such as a count one step short of its wrap are also met
SLICE = 1024
BIASES = [(1, 0), (1, 0), (1, 0), (2, 1), (2, 0), (3, 1), (3, 0), (5, 1), (5, 0), (8, 1), (8, 0)]
WIDTH = SLICE * len(BIASES)
MASK = (1 << WIDTH) - 1

# Signatures with fewer ones or zeros than this are too biased to identify a net
MIN_WEIGHT = 24

# Names that synthesis gives the cells it maps
AUTO_NAME = re.compile(r"^_\d+_$")

TIE_CELLS = {"TIEHIx1_ASAP7_75t_L": MASK, "TIELOx1_ASAP7_75t_L": 0,
             "TIEHIx1_ASAP7_75t_R": MASK, "TIELOx1_ASAP7_75t_R": 0}


# Read every cell's pins and output functions from the Liberty files
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body))
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", expression)
    return compile(expression.strip(), "<function>", "eval")


# Read a flat structural netlist: instances, their pin nets, ports and assigns
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\[\d+:\d+\]|[(),;.=\[\]{}:]", text)
    ports = {}
    instances = []
    assigns = []
    index = 0

    def name(token):
        return token[1:] if token.startswith("\\") else token

    while index < len(tokens):
        token = tokens[index]
        if token in ("input", "output", "inout", "wire"):
            direction = token
            index += 1
            msb = lsb = None
            if tokens[index].startswith("["):
                msb, lsb = map(int, tokens[index][1:-1].split(":"))
                index += 1
            while tokens[index] != ";":
                if tokens[index] != ",":
                    base = name(tokens[index])
                    if direction != "wire":
                        if msb is None:
                            ports[base] = direction
                        else:
                            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                                ports[f"{base}[{bit}]"] = direction
                index += 1
            index += 1
        elif token == "assign":
            lhs = name(tokens[index + 1])
            rhs = name(tokens[index + 3])
            assigns.append((lhs, rhs))
            index += 5
        elif token in ("module", "endmodule"):
            while token == "module" and tokens[index] != ";":
                index += 1
            index += 1
        elif index + 2 < len(tokens) and tokens[index + 2] == "(":
            master = token
            instance = name(tokens[index + 1])
            index += 3
            pins = {}
            while tokens[index] != ";":
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    index += 3
                    if tokens[index] == ")":
                        index += 1
                        continue
                    pins[pin] = name(tokens[index])
                    index += 2
                else:
                    index += 1
            index += 1
            instances.append((master, instance, pins))
        else:
            index += 1
    return {"ports": ports, "instances": instances, "assigns": assigns}


class Netlist:
    def __init__(self, data, cells, label):
        self.label = label
        self.ports = data["ports"]
        self.instances = {inst: (master, pins) for master, inst, pins in data["instances"]}
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        for lhs, rhs in data["assigns"]:
            self.alias[lhs] = rhs
        for inst, (master, pins) in self.instances.items():
            info = cells.get(master)
            if info is None:
                continue
            for pin, net in pins.items():
                direction = info["pins"].get(pin, ("input", None))[0]
                if direction == "output":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        missing = sorted({master for master, _ in self.instances.values() if master not in cells})
        if missing:
            sys.exit(f"eco patch: {label}: no Liberty for {', '.join(missing[:5])}")

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 10:
            net = self.alias[net]
            seen += 1
        return net

    def is_sequential(self, inst):
        return self.cells[self.instances[inst][0]]["sequential"]


# Evaluate every net on random register states, inputs and macro outputs
def simulate(netlist, seed_values, constants):
    values = {}
    functions = {}

    def boundary(key):
        if key not in seed_values:
            seed_values[key] = biased_bits()
        return seed_values[key]

    def output_value(inst, pin):
        master, pins = netlist.instances[inst]
        info = netlist.cells[master]
        if master in TIE_CELLS:
            return TIE_CELLS[master]
        if info["sequential"]:
            if master.startswith("ICG"):
                return boundary(("clock", inst))
            if pin == "QN":
                return ~boundary(("state", inst)) & MASK
            if pin == "Q":
                return boundary(("state", inst))
            return boundary(("macro", inst, pin))
        function = info["pins"][pin][1]
        if function is None:
            return boundary(("macro", inst, pin))
        key = (master, pin)
        if key not in functions:
            functions[key] = compile_function(function, None)
        return functions[key], pins

    def net_value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            resolved = netlist.resolve(current)
            if resolved != current:
                if resolved in values:
                    values[current] = values[resolved]
                    stack.pop()
                else:
                    stack.append(resolved)
                continue
            if current in ("1'b0", "1'h0"):
                values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                values[current] = MASK
                stack.pop()
                continue
            if current in constants:
                values[current] = constants[current]
                stack.pop()
                continue
            if current in netlist.ports and netlist.ports[current] == "input":
                values[current] = boundary(("port", current))
                stack.pop()
                continue
            if current not in netlist.driver:
                values[current] = 0
                stack.pop()
                continue
            inst, pin = netlist.driver[current]
            result = output_value(inst, pin)
            if isinstance(result, int):
                values[current] = result
                stack.pop()
                continue
            code, pins = result
            master = netlist.instances[inst][0]
            needed = [p for p, (d, _) in netlist.cells[master]["pins"].items() if d != "output"]
            pending = [pins[p] for p in needed if p in pins and pins[p] not in values]
            if pending:
                stack.extend(pending)
                continue
            local = {p: values[pins[p]] if p in pins else 0 for p in needed}
            values[current] = eval(code, {}, {"v": local}) & MASK
            stack.pop()
        return values[net]

    return net_value, values


def biased_bits():
    value = 0
    for index, (terms, invert) in enumerate(BIASES):
        bits = (1 << SLICE) - 1
        for _ in range(terms):
            bits &= random.getrandbits(SLICE)
        if invert:
            bits ^= (1 << SLICE) - 1
        value |= bits << (index * SLICE)
    return value


def weight_ok(signature):
    ones = bin(signature).count("1")
    return MIN_WEIGHT <= ones <= WIDTH - MIN_WEIGHT


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="patch as JSON")
    parser.add_argument("--tcl", required=True, help="patch as layout commands")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    random.seed(args.seed)
    cells = read_liberty(args.liberty)
    print(f"eco patch: {len(cells)} cells read from Liberty")
    routed = Netlist(read_netlist(args.routed), cells, "routed")
    patched = Netlist(read_netlist(args.patched), cells, "patched")
    print(f"eco patch: routed netlist {len(routed.instances)} instances, patched {len(patched.instances)}")

    # Hold scan_en low, as the equivalence proofs do
    # test_mode stays free: the core reset equals the reset synchronizer's last stage only while test_mode is low,
    # and with it held the match took that stage for the reset of seven count bits (runs/015).
    constants = {"scan_en": 0}
    seeds = {}
    routed_value, _ = simulate(routed, seeds, constants)
    patched_value, _ = simulate(patched, seeds, constants)

    # Registers and macros are matched by instance name
    routed_sequential = {i for i in routed.instances if routed.is_sequential(i)}
    patched_sequential = {i for i in patched.instances if patched.is_sequential(i)}
    added = sorted(i for i in patched_sequential - routed_sequential if not patched.instances[i][0].startswith("ICG"))
    lost = sorted(i for i in patched_sequential - routed_sequential if patched.instances[i][0].startswith("ICG"))
    dropped = sorted(i for i in routed_sequential - patched_sequential
                     if not routed.instances[i][0].startswith("ICG"))
    print(f"eco patch: {len(added)} registers added, {len(dropped)} routed registers absent from the patched netlist")
    if dropped:
        sys.exit(f"eco patch: registers removed by the patch are not handled: {dropped[:5]}")
    if lost:
        sys.exit(f"eco patch: clock gates of the patched netlist missing from the layout: {lost[:5]}")

    # Index every routed net by its signature
    by_signature = {}
    for net in list(routed.driver) + [p for p, d in routed.ports.items() if d == "input"]:
        inst_pin = routed.driver.get(net)
        if inst_pin and routed.instances[inst_pin[0]][0].startswith("ICG"):
            continue
        signature = routed_value(net)
        if not weight_ok(signature):
            continue
        previous = by_signature.get(signature)
        # Prefer the net nearest the logic, ahead of repair and hold buffers
        if previous is None or (is_buffer(routed, previous) and not is_buffer(routed, net)):
            by_signature[signature] = net

    # Find every data pin whose function changed
    targets = []
    for inst in sorted(patched_sequential & routed_sequential):
        master, pins = patched.instances[inst]
        routed_pins = routed.instances[inst][1]
        for pin, net in pins.items():
            direction = cells[master]["pins"].get(pin, ("input", None))[0]
            if direction == "output" or pin in ("CLK", "CLKN", "SE", "SI"):
                continue
            if master.startswith("ICG") and pin != "ENA":
                continue
            if pin not in routed_pins:
                sys.exit(f"eco patch: {inst}/{pin} has no net in the routed netlist")
            if patched_value(net) != routed_value(routed_pins[pin]):
                targets.append((inst, pin, net))
    for port, direction in sorted(patched.ports.items()):
        if direction == "output" and port not in ("scan_out",) and not port.startswith("scan_out"):
            if patched_value(port) != routed_value(port):
                targets.append(("port", port, port))
    print(f"eco patch: {len(targets)} data pins change function")

    # Copy the cone of each changed pin until it meets a routed net of the same function
    new_cells = []
    created = {}
    reused = {}
    counter = [0]

    def reference(net):
        net = patched.resolve(net)
        if net in ("1'b0", "1'h0"):
            return {"tie": 0}
        if net in ("1'b1", "1'h1"):
            return {"tie": 1}
        if net in created:
            return created[net]
        # A cell that the RTL instantiates by name is copied as it stands, because
        # the RTL placed it to fix the structure that a routed net of the same
        # function may not have
        if (net in patched.driver and not AUTO_NAME.match(patched.driver[net][0])
                and not patched.is_sequential(patched.driver[net][0])):
            return copy_cell(net)
        signature = patched_value(net)
        if signature in by_signature:
            reused[net] = by_signature[signature]
            return {"net": by_signature[signature]}
        if weight_ok(signature) and (~signature & MASK) in by_signature:
            counter[0] += 1
            name = f"eco_inv_{counter[0]}"
            output = f"{name}_net"
            new_cells.append({"name": name, "master": "INVx1_ASAP7_75t_L",
                              "pins": {"A": {"net": by_signature[~signature & MASK]}, "Y": {"new": output}}})
            created[net] = {"new": output}
            return created[net]
        if net in patched.ports:
            return {"net": net}
        return copy_cell(net)

    def copy_cell(net):
        if net not in patched.driver:
            sys.exit(f"eco patch: net {net} of the patched netlist has no driver")
        inst, pin = patched.driver[net]
        master = patched.instances[inst][0]
        if cells[master]["sequential"]:
            if inst in added:
                created[net] = {"new": f"eco_register_{added.index(inst)}_{pin}"}
                return created[net]
            sys.exit(f"eco patch: register {inst} output {pin} matches no routed net")
        counter[0] += 1
        name = f"eco_cell_{counter[0]}"
        net_base = name
        if not AUTO_NAME.match(inst):
            name = inst.replace("[", "\\[").replace("]", "\\]")
        pins = {}
        created_outputs = {}
        for out_pin, (direction, _) in cells[master]["pins"].items():
            if direction == "output":
                out_net = patched.instances[inst][1].get(out_pin)
                if out_net is not None:
                    created_outputs[out_pin] = f"{net_base}_{out_pin}"
                    created[patched.resolve(out_net)] = {"new": created_outputs[out_pin]}
        for in_pin, in_net in patched.instances[inst][1].items():
            if cells[master]["pins"].get(in_pin, ("input", None))[0] != "output":
                pins[in_pin] = reference(in_net)
        for out_pin, out_net in created_outputs.items():
            pins[out_pin] = {"new": out_net}
        new_cells.append({"name": name, "master": master, "pins": pins, "from": inst})
        return created[net]

    reconnects = []
    for inst, pin, net in targets:
        reconnects.append({"inst": inst, "pin": pin, "to": reference(net)})

    # New registers, with their data cones
    registers = []
    for inst in added:
        master, pins = patched.instances[inst]
        entry = {"name": inst, "master": master, "pins": {}}
        for pin, net in pins.items():
            direction = cells[master]["pins"].get(pin, ("input", None))[0]
            if direction == "output":
                key = patched.resolve(net)
                entry["pins"][pin] = created.get(key, {"new": f"eco_register_{added.index(inst)}_{pin}"})
            elif pin == "CLK":
                entry["clock_like"] = None
            else:
                entry["pins"][pin] = reference(net)
        registers.append(entry)

    # Name the routed register whose clock each new register shares, by the name of its bus
    for entry in registers:
        bus = re.sub(r"\[\d+\].*$", "", entry["name"])
        peers = sorted(i for i in routed_sequential if i.startswith(bus + "[") and not routed.instances[i][0].startswith("ICG"))
        if not peers:
            sys.exit(f"eco patch: no routed register of {bus} to take the clock from")
        entry["clock_like"] = peers

    patch = {"cells": new_cells, "registers": registers, "reconnects": reconnects,
             "reused": len(set(reused.values()))}
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
    write_tcl(args.tcl, patch)
    masters = defaultdict(int)
    for cell in new_cells:
        masters[cell["master"]] += 1
    print(f"eco patch: {len(targets)} pins reconnected, {len(new_cells)} new logic cells, "
          f"{len(registers)} new registers, {patch['reused']} routed nets reused")
    for inst, pin, _ in targets:
        print(f"eco patch: changed {inst}/{pin}")
    print("eco patch: cells " + ", ".join(f"{m} {n}" for m, n in sorted(masters.items())))


def tcl_pins(pins):
    words = []
    for pin, ref in sorted(pins.items()):
        kind, value = next(iter(ref.items()))
        words.append(f"{pin} {{{kind} {{{value}}}}}")
    return "{" + " ".join(words) + "}"


# Write the patch as calls of the procedures in flow/eco.tcl
def write_tcl(path, patch):
    scan_twin = re.compile(r"^DFFHQNx([123])_ASAP7_75t_\w+$")
    with open(path, "w") as handle:
        handle.write("# Generated by flow/eco_patch.py from the routed and the patched netlists\n")
        for cell in patch["cells"]:
            handle.write(f"eco_cell {{{cell['name']}}} {cell['master']} {tcl_pins(cell['pins'])}\n")
        for entry in patch["registers"]:
            match = scan_twin.match(entry["master"])
            if not match:
                sys.exit(f"eco patch: no scan twin for {entry['master']} of {entry['name']}")
            master = f"SDFHx{match.group(1)}_ASAP7_75t_L"
            peers = " ".join(f"{{{peer}}}" for peer in entry["clock_like"])
            # The database keeps brackets inside a register's name escaped
            name = entry["name"].replace("[", "\\[").replace("]", "\\]")
            handle.write(f"eco_register {{{name}}} {master} {tcl_pins(entry['pins'])} {{{peers}}}\n")
        for change in patch["reconnects"]:
            kind, value = next(iter(change["to"].items()))
            handle.write(f"eco_reconnect {{{change['inst']}}} {change['pin']} {{{kind} {{{value}}}}}\n")


def is_buffer(netlist, net):
    inst_pin = netlist.driver.get(net)
    if inst_pin is None:
        return False
    master = netlist.instances[inst_pin[0]][0]
    return master.startswith(("BUF", "HB"))


if __name__ == "__main__":
    main()
