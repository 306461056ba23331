#!/usr/bin/env python3
"""Fold the clock tree's gate clones back onto their gate, in a copy of a netlist for eqcheck."""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def net_name(text):
    return text.strip()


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

    # Trace a net back through buffers and inverters to the net that they copy, with the polarity
    def source(net):
        inverted = False
        for _ in range(64):
            if net not in drivers:
                return net, inverted
            cell, pins, _ = instances[drivers[net]]
            if not cell.startswith(("BUF", "INV")):
                return net, inverted
            inverted ^= cell.startswith("INV")
            net = pins["A"]
        return None, inverted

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
            if source(pins.get(pin)) != source(base_pins.get(pin)):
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
          f"each with the enable and test enable of its gate and clocked from clk, through buffers and inverter pairs")


if __name__ == "__main__":
    main()
