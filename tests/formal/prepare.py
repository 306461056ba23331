#!/usr/bin/env python3
"""Netlist preparation for the equivalence proofs"""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import formal_flow as flow  # noqa: E402

NAME = "prepare"
GATE_CELL = "ICGx1_ASAP7_75t_R"
GOLD = "u_gold."
MUTANT = "u_mutant."


def binary(value, width=32):
    return format(value, f"0{width}b")


class Netlist:
    """The flat top module of a Yosys JSON netlist, with helpers to add cells."""

    def __init__(self, data, top):
        self.data = data
        self.module = data["modules"][top]
        self.cells = self.module["cells"]
        self.nets = self.module["netnames"]
        self.ports = self.module["ports"]
        used = [bit for net in self.nets.values() for bit in net["bits"] if isinstance(bit, int)]
        used += [bit for cell in self.cells.values() for bits in cell["connections"].values()
                 for bit in bits if isinstance(bit, int)]
        self.next_bit = max(used) + 1
        self.added = 0

    def new_bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add_input(self, name, width):
        bits = self.new_bits(width)
        self.ports[name] = {"direction": "input", "bits": bits}
        self.nets[name] = {"hide_name": 0, "bits": bits, "attributes": {}}
        return bits

    def add_cell(self, kind, name, parameters, connections, directions):
        self.added += 1
        cell_name = f"$formal${name}${self.added}"
        self.cells[cell_name] = {
            "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
            "port_directions": directions, "connections": connections,
        }
        return cell_name

    def unary(self, kind, a, width_out, name):
        y = self.new_bits(width_out)
        self.add_cell(kind, name, {"A_SIGNED": binary(0), "A_WIDTH": binary(len(a)), "Y_WIDTH": binary(width_out)},
                      {"A": a, "Y": y}, {"A": "input", "Y": "output"})
        return y

    def binary_cell(self, kind, a, b, width_out, name):
        y = self.new_bits(width_out)
        self.add_cell(kind, name, {"A_SIGNED": binary(0), "A_WIDTH": binary(len(a)), "B_SIGNED": binary(0),
                                   "B_WIDTH": binary(len(b)), "Y_WIDTH": binary(width_out)},
                      {"A": a, "B": b, "Y": y}, {"A": "input", "B": "input", "Y": "output"})
        return y

    def mux(self, select, when_low, when_high, name):
        y = self.new_bits(len(when_low))
        self.add_cell("$mux", name, {"WIDTH": binary(len(when_low))},
                      {"A": when_low, "B": when_high, "S": select, "Y": y},
                      {"A": "input", "B": "input", "S": "input", "Y": "output"})
        return y

    def buffer(self, a, y, name):
        self.add_cell("$pos", name, {"A_SIGNED": binary(0), "A_WIDTH": binary(len(a)), "Y_WIDTH": binary(len(y))},
                      {"A": a, "Y": y}, {"A": "input", "Y": "output"})


def bit_names(netlist):
    """The public names of each net bit, as (name, index) pairs."""
    names = {}
    for name, net in netlist.nets.items():
        if net.get("hide_name", 0):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index))
    return names


def ungate(netlist, clock):
    """Clock every flip-flop behind a gate from the core clock, with the gate's enable as a load enable."""
    enables = {}
    for name, cell in list(netlist.cells.items()):
        if cell["type"] != GATE_CELL:
            continue
        pins = cell["connections"]
        if pins["CLK"] != [clock]:
            raise flow.ProofError(f"gate {name} is not clocked by the core clock")
        enables[pins["GCLK"][0]] = netlist.binary_cell("$or", pins["ENA"], pins["SE"], 1, "gate_enable")
        del netlist.cells[name]

    gated = 0
    for name, cell in list(netlist.cells.items()):
        if cell["type"] != "$dff":
            continue
        if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            raise flow.ProofError(f"flip-flop {name} takes the falling edge")
        pins = cell["connections"]
        clock_bit = pins["CLK"][0]
        if clock_bit in enables:
            pins["D"] = netlist.mux(enables[clock_bit], pins["Q"], pins["D"], "gated_load")
            pins["CLK"] = [clock]
            gated += 1
        elif clock_bit != clock:
            raise flow.ProofError(f"flip-flop {name} has a clock other than the core clock and its gates")
    return len(enables), gated


def register_key(names, bits, prefix):
    keys = []
    for bit in bits:
        candidates = sorted(name for name in names.get(bit, []) if name[0].startswith(prefix))
        if not candidates:
            return None
        name, index = candidates[0]
        keys.append((name[len(prefix):], index))
    return keys


def share_power_up(netlist, powerup, held_high):
    """Load the same arbitrary value into each pair of flip-flops at the first edge, or 1 where held high."""
    names = bit_names(netlist)
    flops = {GOLD: [], MUTANT: []}
    for name, cell in netlist.cells.items():
        if cell["type"] != "$dff":
            continue
        q_bits = cell["connections"]["Q"]
        for prefix in flops:
            keys = register_key(names, q_bits, prefix)
            if keys is not None:
                flops[prefix].append((name, keys))
                break
        else:
            owners = {name for bit in q_bits for name, _ in names.get(bit, [])}
            if any(owner.startswith((GOLD, MUTANT)) for owner in owners) or not owners:
                raise flow.ProofError(f"flip-flop {name} has no public name in either design")

    width = sum(len(keys) for _, keys in flops[GOLD])
    state = netlist.add_input("powerup_state", width)
    by_key = {}
    position = 0
    for name, keys in flops[GOLD]:
        value = state[position:position + len(keys)]
        position += len(keys)
        value = ["1" if key[0] in held_high else bit for key, bit in zip(keys, value)]
        by_key.update(zip(keys, value))
        pins = netlist.cells[name]["connections"]
        pins["D"] = netlist.mux([powerup], pins["D"], value, "powerup_load")

    unpaired = []
    for name, keys in flops[MUTANT]:
        missing = [key for key in keys if key not in by_key]
        if missing:
            unpaired.append(f"{missing[0][0]}[{missing[0][1]}]")
            continue
        pins = netlist.cells[name]["connections"]
        pins["D"] = netlist.mux([powerup], pins["D"], [by_key[key] for key in keys], "powerup_load")
    if unpaired:
        raise flow.ProofError(f"{len(unpaired)} mutant flip-flops have no twin, first {unpaired[0]}")
    missing = set(held_high) - {key[0] for key in by_key}
    if missing:
        raise flow.ProofError(f"no flip-flop {sorted(missing)[0]} to hold high")
    return len(flops[GOLD]), width


def abstract_multipliers(netlist):
    """Replace each pair of multipliers by free values: the original's product is any value,
    and the mutant's equals it when both have the same operands and is any value otherwise.
    Every real multiplier behaves so, so the model allows at least what the designs do."""
    names = bit_names(netlist)

    def operand(bits, prefix):
        keys = []
        for bit in bits:
            if isinstance(bit, str):
                keys.append(("constant", bit))
                continue
            key = register_key(names, [bit], prefix)
            if key is None:
                return None
            keys += key
        return tuple(keys)

    found = {GOLD: {}, MUTANT: {}}
    for name, cell in netlist.cells.items():
        if cell["type"] != "$mul":
            continue
        source = os.path.basename(cell.get("attributes", {}).get("src", "").split("|")[0])
        pins = cell["connections"]
        for prefix in (GOLD, MUTANT):
            a_key = operand(pins["A"], prefix)
            b_key = operand(pins["B"], prefix)
            if a_key is not None and b_key is not None:
                key = (source, a_key, b_key)
                if key in found[prefix]:
                    raise flow.ProofError(f"two multipliers at {source} take the same operands")
                found[prefix][key] = name
                break

    # A multiplier whose operands have no name in either design stays as it is.
    paired = [key for key in found[GOLD] if key in found[MUTANT]]
    for key in paired:
        gold_name = found[GOLD][key]
        gold = netlist.cells.pop(gold_name)["connections"]
        mutant = netlist.cells.pop(found[MUTANT][key])["connections"]
        width = len(gold["Y"])
        product = netlist.add_input(f"product.{gold_name}", width)
        other = netlist.add_input(f"product_other.{gold_name}", width)
        same = netlist.binary_cell("$eq", gold["A"] + gold["B"], mutant["A"] + mutant["B"], 1, "same_operands")
        netlist.buffer(product, gold["Y"], "product")
        netlist.buffer(netlist.mux(same, other, product, "mutant_product"), mutant["Y"], "product")
    return len(paired)


def cut_points(netlist):
    """Give both designs the same outputs of each cut cell; return a bit that is high while its inputs agree."""
    blackboxes = {name for name, module in netlist.data["modules"].items()
                  if module.get("attributes", {}).get("blackbox") and name != GATE_CELL}
    cuts = {}
    for name, cell in netlist.cells.items():
        if cell["type"] not in blackboxes:
            continue
        for prefix in (GOLD, MUTANT):
            if name.startswith(prefix):
                cuts.setdefault(name[len(prefix):], {})[prefix] = name
                break
        else:
            raise flow.ProofError(f"cut cell {name} is in neither design")

    agree = []
    for key, pair in sorted(cuts.items()):
        if set(pair) != {GOLD, MUTANT}:
            raise flow.ProofError(f"cut cell {key} is in one design only")
        gold = netlist.cells[pair[GOLD]]
        mutant = netlist.cells[pair[MUTANT]]
        equal = []
        for port, direction in gold["port_directions"].items():
            gold_bits = gold["connections"][port]
            mutant_bits = mutant["connections"][port]
            if direction == "output":
                shared = netlist.add_input(f"cut.{key}.{port}", len(gold_bits))
                netlist.buffer(shared, gold_bits, "cut_output")
                netlist.buffer(shared, mutant_bits, "cut_output")
            else:
                equal += netlist.binary_cell("$eq", gold_bits, mutant_bits, 1, "cut_input")
        ok = netlist.unary("$reduce_and", equal, 1, "cut_inputs")
        netlist.nets[f"cut_agree.{key}"] = {"hide_name": 0, "bits": ok, "attributes": {}}
        agree += ok
        del netlist.cells[pair[GOLD]]
        del netlist.cells[pair[MUTANT]]
    all_agree = netlist.unary("$reduce_and", agree, 1, "cuts_agree") if agree else ["1"]
    return sorted(cuts), all_agree


def trigger(netlist, powerup, all_agree):
    """One output that rises at the first difference of the outputs or the cut inputs."""
    output_mismatch = netlist.ports.pop("output_mismatch")["bits"]
    excused = netlist.binary_cell("$or", all_agree, [powerup], 1, "cut_agree_or_powerup")
    cut_mismatch = netlist.unary("$not", excused, 1, "cut_mismatch")
    netlist.nets["cut_mismatch"] = {"hide_name": 0, "bits": cut_mismatch, "attributes": {}}
    bits = netlist.binary_cell("$or", output_mismatch, cut_mismatch, 1, "trigger")
    netlist.ports["trigger"] = {"direction": "output", "bits": bits}
    netlist.nets["trigger"] = {"hide_name": 0, "bits": bits, "attributes": {}}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--hold-high", action="append", default=[],
                        help="flip-flop of both designs that powers up at 1 instead of an arbitrary value")
    parser.add_argument("--abstract-multipliers", action="store_true",
                        help="replace each pair of multipliers by free products that agree for equal operands")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    data = json.load(open(args.source))
    netlist = Netlist(data, args.top)
    clock = netlist.ports["clk"]["bits"][0]
    powerup = netlist.nets["powerup"]["bits"][0]

    gates, gated = ungate(netlist, clock)
    flow.say(NAME, f"{gates} clock gates removed, {gated} flip-flops given their load enables")
    cells, width = share_power_up(netlist, powerup, set(args.hold_high))
    flow.say(NAME, f"{cells} flip-flop cells of each design start from one arbitrary state of {width} bits")
    for name in args.hold_high:
        flow.say(NAME, f"{name} powers up at 1 in both designs")
    if args.abstract_multipliers:
        flow.say(NAME, f"{abstract_multipliers(netlist)} pairs of multipliers replaced by free products")
    checked, all_agree = cut_points(netlist)
    flow.say(NAME, f"{len(checked)} cut cells shared and their inputs compared")
    trigger(netlist, powerup, all_agree)

    with open(args.target, "w") as handle:
        json.dump(data, handle)


if __name__ == "__main__":
    try:
        main()
    except flow.ProofError as error:
        flow.finish(NAME, False, str(error), could_run=False)
