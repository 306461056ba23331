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
MUTANT = "u_gate."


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


def selected(patterns, cell_name, prefix, keys):
    """True if a pattern starts the flip-flop's cell path or names one of its registers."""
    # Yosys names a flip-flop after its driver or memory, as in "$driver$u_gate.u_lane.gain_1".
    path = cell_name.split(prefix, 1)[1] if prefix in cell_name else cell_name
    return any(path.startswith(pattern) or any(key[0] == pattern for key in keys) for pattern in patterns)


def share_power_up(netlist, powerup, held_high, independent, unchecked):
    """Load the same arbitrary value into each pair of flip-flops at the first edge, 1 into those
    held high, and a value of its own into each mutant flip-flop that is independent.
    Return the pairs as (key, original bit, mutant bit, left out of the state check)."""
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
    gold_q = {}
    position = 0
    for name, keys in flops[GOLD]:
        value = state[position:position + len(keys)]
        position += len(keys)
        value = ["1" if key[0] in held_high else bit for key, bit in zip(keys, value)]
        by_key.update(zip(keys, value))
        pins = netlist.cells[name]["connections"]
        gold_q.update(zip(keys, pins["Q"]))
        pins["D"] = netlist.mux([powerup], pins["D"], value, "powerup_load")

    unpaired = []
    pairs = []
    own = [(name, keys) for name, keys in flops[MUTANT] if selected(independent, name, MUTANT, keys)]
    own_state = netlist.add_input("powerup_state_mutant", sum(len(keys) for _, keys in own)) if own else []
    position = 0
    for name, keys in flops[MUTANT]:
        missing = [key for key in keys if key not in by_key]
        if missing:
            unpaired.append(f"{missing[0][0]}[{missing[0][1]}]")
            continue
        pins = netlist.cells[name]["connections"]
        alone = (name, keys) in own
        if alone:
            value = own_state[position:position + len(keys)]
            position += len(keys)
        else:
            value = [by_key[key] for key in keys]
        pins["D"] = netlist.mux([powerup], pins["D"], value, "powerup_load")
        left_out = alone or selected(unchecked, name, MUTANT, keys)
        pairs += [(key, gold_q[key], bit, left_out) for key, bit in zip(keys, pins["Q"])]
    if unpaired:
        raise flow.ProofError(f"{len(unpaired)} mutant flip-flops have no twin, first {unpaired[0]}")
    missing = set(held_high) - {key[0] for key in by_key}
    if missing:
        raise flow.ProofError(f"no flip-flop {sorted(missing)[0]} to hold high")
    return len(flops[GOLD]), width, len(own), pairs


def state_check(netlist, pairs, age, powerup):
    """A bit that rises if any flip-flop pair that is not left out differs, when the harness
    age reaches the given value, or after power-up if no age is given."""
    checked = [(gold, mutant) for _, gold, mutant, left_out in pairs if not left_out]
    equal = netlist.binary_cell("$eq", [gold for gold, _ in checked], [mutant for _, mutant in checked], 1,
                                "state_equal")
    if age is None:
        at_age = netlist.unary("$not", [powerup], 1, "state_age")
    else:
        age_bits = netlist.nets["age"]["bits"]
        at_age = netlist.binary_cell("$eq", age_bits, [str((age >> index) & 1) for index in range(len(age_bits))],
                                     1, "state_age")
    differ = netlist.unary("$not", equal, 1, "state_differ")
    mismatch = netlist.binary_cell("$and", at_age, differ, 1, "state_mismatch")
    netlist.nets["state_mismatch"] = {"hide_name": 0, "bits": mismatch, "attributes": {}}
    return mismatch, len(checked)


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


def trigger(netlist, powerup, all_agree, state_mismatch):
    """One output that rises at the first difference of the outputs, the cut inputs or the state."""
    output_mismatch = netlist.ports.pop("output_mismatch")["bits"]
    excused = netlist.binary_cell("$or", all_agree, [powerup], 1, "cut_agree_or_powerup")
    cut_mismatch = netlist.unary("$not", excused, 1, "cut_mismatch")
    netlist.nets["cut_mismatch"] = {"hide_name": 0, "bits": cut_mismatch, "attributes": {}}
    bits = netlist.binary_cell("$or", output_mismatch, cut_mismatch, 1, "output_or_cut")
    bits = netlist.binary_cell("$or", bits, state_mismatch, 1, "trigger")
    netlist.ports["trigger"] = {"direction": "output", "bits": bits}
    netlist.nets["trigger"] = {"hide_name": 0, "bits": bits, "attributes": {}}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--hold-high", action="append", default=[],
                        help="flip-flop of both designs that powers up at 1 instead of an arbitrary value")
    parser.add_argument("--independent", action="append", default=[],
                        help="instance path or register whose mutant flip-flops power up with values of their own")
    parser.add_argument("--unchecked", action="append", default=[],
                        help="instance path or register left out of the state check")
    parser.add_argument("--equal-at-age", type=int,
                        help="check that every other flip-flop pair agrees when the harness age reaches this")
    parser.add_argument("--equal-always", action="store_true",
                        help="check that every other flip-flop pair agrees in every cycle after power-up")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    data = json.load(open(args.source))
    netlist = Netlist(data, args.top)
    clock = netlist.ports["clk"]["bits"][0]
    powerup = netlist.nets["powerup"]["bits"][0]

    gates, gated = ungate(netlist, clock)
    flow.say(NAME, f"{gates} clock gates removed, {gated} flip-flops given their load enables")
    cells, width, own, pairs = share_power_up(netlist, powerup, set(args.hold_high), args.independent,
                                              args.unchecked)
    flow.say(NAME, f"{cells} flip-flop cells of each design start from one arbitrary state of {width} bits")
    for name in args.hold_high:
        flow.say(NAME, f"{name} powers up at 1 in both designs")
    if own:
        flow.say(NAME, f"{own} mutant flip-flop cells power up with values of their own "
                 f"({', '.join(args.independent)})")
    state_mismatch = ["0"]
    if args.equal_at_age is not None or args.equal_always:
        state_mismatch, compared = state_check(netlist, pairs, args.equal_at_age, powerup)
        when = f"at age {args.equal_at_age}" if args.equal_at_age is not None else "in every cycle"
        flow.say(NAME, f"{compared} flip-flop bit pairs must agree {when}")
    checked, all_agree = cut_points(netlist)
    flow.say(NAME, f"{len(checked)} cut cells shared and their inputs compared")
    trigger(netlist, powerup, all_agree, state_mismatch)

    with open(args.target, "w") as handle:
        json.dump(data, handle)


if __name__ == "__main__":
    try:
        main()
    except flow.ProofError as error:
        flow.finish(NAME, False, str(error), could_run=False)
