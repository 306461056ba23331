#!/usr/bin/env python3
"""Fold the clock tree's gate clones back onto their gate, in a copy of a netlist for eqcheck."""

import glob
import gzip
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def net_name(text):
    return text.strip()


def read_functions(paths):
    """{cell: {output pin: Liberty function}} of the libraries that FOLD_LIBS names."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", line)
                if found and cell and pin:
                    functions.setdefault(cell, {})[pin] = found.group(1)
    return functions


def main():
    source, target = sys.argv[1], sys.argv[2]
    mutate = "--mutate" in sys.argv[3:]
    text = open(source).read()

    # Read every instance with its pins, and the driver of every net
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).strip()
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
        instances[name] = (cell, pins, match.span())
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name

    # Trace a net back through buffers, the kit's HB delay cells and inverters to the net that they copy, with the polarity
    def source(net):
        inverted = False
        for _ in range(64):
            if net not in drivers:
                return net, inverted
            cell, pins, _ = instances[drivers[net]]
            if not cell.startswith(("BUF", "HB", "INV")):
                return net, inverted
            inverted ^= cell.startswith("INV")
            net = pins["A"]
        return None, inverted

    # Evaluate a net's cone of logic over every value of its leaves at once, one bit a case
    # The repair may rewrite an enable into another form of the same function, which the
    # trace through buffers does not see. Up to 20 leaves are enumerated, which proves the two
    # cones equal or not over those leaves.
    libraries = os.environ.get("FOLD_LIBS", "").split()
    if not libraries:
        nldm = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
        libraries = sorted(glob.glob(os.path.join(nldm, "asap7sc7p5t_*_SS_nldm_2*.lib*")))
    functions = read_functions(libraries)
    if not functions:
        sys.exit("fold_gates: no cell functions read; set FOLD_LIBS or FLOW_HOME")

    def leaves(net, depth, found, seen):
        if net in seen:
            return
        seen.add(net)
        driver = drivers.get(net)
        cell = instances[driver][0] if driver else None
        if depth == 0 or cell is None or "Y" not in functions.get(cell, {}):
            found.add(net)
            return
        for pin, input_net in instances[driver][1].items():
            if pin != "Y":
                leaves(input_net, depth - 1, found, seen)

    def value(net, bits, mask):
        if net in bits:
            return bits[net]
        driver = drivers[net]
        cell, pins, _ = instances[driver]
        expression = functions[cell]["Y"]
        names = {pin: value(pins[pin], bits, mask) for pin in pins if pin != "Y"}
        python = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"names['{m.group(1)}']", expression)
        python = python.replace("!", "~").replace("*", "&").replace("+", "|")
        bits[net] = eval(python, {"names": names}) & mask
        return bits[net]

    # The cones end at registers and ports; the depth bound only stops a runaway trace
    def same_function(first, second, depth=40):
        found = set()
        leaves(first, depth, found, set())
        leaves(second, depth, found, set())
        if len(found) > 20:
            return False
        mask = (1 << (1 << len(found))) - 1
        bits = {}
        for index, net in enumerate(sorted(found)):
            pattern = 0
            for case in range(1 << len(found)):
                if case >> index & 1:
                    pattern |= 1 << case
            bits[net] = pattern
        try:
            return value(first, dict(bits), mask) == value(second, dict(bits), mask)
        except (KeyError, SyntaxError, NameError):
            return False

    gates = {name: entry for name, entry in instances.items() if entry[0].startswith("ICG")}

    # Give the first clone its test enable as enable, to see the check fail
    if mutate:
        clone = next(name for name in sorted(gates) if re.search(r"_\d+$", name.replace("\\", "")))
        gates[clone][1]["ENA"] = gates[clone][1]["SE"]
        print(f"fold_gates: mutation: {clone} takes its enable from its test enable")
    folds = {}
    for name, (cell, pins, _) in gates.items():
        match = re.match(r"(.*)_(\d+)$", name.replace("\\", ""))
        base = None
        if match:
            for candidate in (match.group(1), "\\" + match.group(1)):
                if candidate in gates and candidate != name:
                    base = candidate
        if base is None:
            continue
        base_pins = gates[base][1]
        for pin in ("ENA", "SE"):
            if source(pins.get(pin)) == source(base_pins.get(pin)):
                continue
            if same_function(pins.get(pin), base_pins.get(pin)):
                print(f"fold_gates: {name} takes {pin} from {source(pins.get(pin))}, its gate {base} from "
                      f"{source(base_pins.get(pin))}, the same function of the same leaves")
                continue
            sys.exit(f"fold_gates: {name} takes {pin} from {source(pins.get(pin))}, "
                     f"its gate {base} from {source(base_pins.get(pin))}")
        if source(pins["CLK"]) != ("clk", False) or source(base_pins["CLK"]) != ("clk", False):
            sys.exit(f"fold_gates: {name} or {base} is not clocked from clk through buffers and inverter pairs")
        folds[name] = (pins["GCLK"], base_pins["GCLK"])

    # Drop each clone and hang its registers on the gate's output
    spans = sorted((instances[name][2] for name in folds), reverse=True)
    for start, end in spans:
        text = text[:start] + text[end:]
    renames = {clone_net: gate_net for clone_net, gate_net in folds.values()}

    def rename(match):
        net = net_name(match.group(2))
        if net not in renames:
            return match.group(0)
        gate_net = renames[net]
        return f".{match.group(1)}({gate_net}{' ' if gate_net.startswith(chr(92)) else ''})"

    text = PIN.sub(rename, text)
    open(target, "w").write(text)
    print(f"fold_gates: {len(folds)} gate clones folded onto {len(set(g for _, g in folds.values()))} gates, "
          f"each with the enable and test enable of its gate, traced or of the same function, and clocked from clk")


if __name__ == "__main__":
    main()
