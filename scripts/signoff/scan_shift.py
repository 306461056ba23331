#!/usr/bin/env python3
"""Scan shift simulation through every chain"""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

NAME = "scan_shift"
CHAINS = 16
SHIFT_PERIOD_NS = 10
PASS_THROUGH = {"BUF": False, "HB": False, "INV": True}
SPARE_PREFIX = "spare_"
TIE_OUTPUTS = {"TIEHI": "H", "TIELO": "L"}
LITERAL = re.compile(r"\d*'[bhdBHD][0-9a-fA-F]+$")
SPARE_REASON = ("spare flip-flops are left out of the chains because sign-off's equivalence check leaves "
                "a chained register with no RTL partner undecided")


def trace_chains(instances, assigns, chain_count):
    """Follow each chain from scan_in[i] to scan_out[i] and count flops and inversions."""
    sinks = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            sinks.setdefault(net, []).append((master, name, pin, pins))
    for port, net in assigns.items():
        sinks.setdefault(net, []).append(("PORT", port, "", {}))

    def reach(net, inverted, end, seen):
        # Go through buffers and inverters, and keep the branches that end on SI or scan_out
        found = []
        if net in seen:
            return found
        seen.add(net)
        if net == end:
            return [("end", end, None, inverted)]
        for master, name, pin, pins in sinks.get(net, []):
            if master == "PORT" and name == end:
                found.append(("end", name, None, inverted))
            elif netlist.is_flop(master) and pin == "SI":
                output = "QN" if "QN" in pins else "Q"
                found.append(("flop", name, pins.get(output), inverted ^ (output == "QN")))
            else:
                kind = next((k for k in PASS_THROUGH if master.startswith(k)), None)
                if kind and pin == "A" and "Y" in pins:
                    found += reach(pins["Y"], inverted ^ PASS_THROUGH[kind], end, seen)
        return found

    chains = []
    used = set()
    for chain in range(chain_count):
        end = f"scan_out[{chain}]"
        net = f"scan_in[{chain}]"
        flops = []
        inverted = False
        error = None
        while True:
            found = reach(net, inverted, end, set())
            if len(found) != 1:
                error = f"net {net} reaches {len(found)} chain elements"
                break
            kind, name, net, inverted = found[0]
            if kind == "end":
                break
            if name in used:
                error = f"flop {name} already on a chain"
                break
            used.add(name)
            flops.append(name)
            if net is None:
                error = f"{name} drives nothing"
                break
        chains.append({"chain": chain, "length": len(flops), "flops": flops, "invert": int(inverted),
                       "error": error})
    return chains


def constant_nets(instances, assigns):
    """Nets that hold a constant: literals, tie cell outputs, and assigns from either."""
    constants = set()
    for master, _, pins in instances:
        for prefix, pin in TIE_OUTPUTS.items():
            if master.startswith(prefix) and pin in pins:
                constants.add(pins[pin])
    for target, source in assigns.items():
        if is_constant(source, constants):
            constants.add(target)
    return constants


def is_constant(net, constants):
    return net in constants or bool(LITERAL.match(net or ""))


def flops_outside(instances, assigns, chains):
    """Sort the scan flops that no chain reaches into tied spares and faults."""
    chained = {name for chain in chains for name in chain["flops"]}
    constants = constant_nets(instances, assigns)
    spares = []
    faults = []
    for master, name, pins in instances:
        if not master.startswith("SDF") or name in chained:
            continue
        if not name.startswith(SPARE_PREFIX):
            faults.append(f"{name} is in no chain and is not a spare")
            continue
        loose = [pin for pin in ("SE", "SI") if not is_constant(pins.get(pin), constants)]
        if loose:
            faults.append(f"spare {name} has {' and '.join(loose)} on {', '.join(str(pins.get(p)) for p in loose)}, "
                          f"not a constant")
        else:
            spares.append(name)
    return spares, faults


def patterns(chains, seed):
    """Walking one, walking zero and random bits, shifted by the chain index."""
    generator = random.Random(seed)
    result = []
    for chain in chains:
        bits = [1 if i == chain["chain"] % 16 else 0 for i in range(16)]
        bits += [0 if i == (chain["chain"] + 5) % 16 else 1 for i in range(16)]
        bits += [generator.randint(0, 1) for _ in range(64)]
        result.append(bits)
    return result


def read_ports(path):
    text = open(path).read()
    header = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*?)(\bwire\b|\bassign\b|\w+\s+\\?\S+\s*\()", text, re.S)
    if not header:
        raise netlist.CheckError(f"no port declarations in {path}")
    ports = re.findall(r"\b(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", header.group(1))
    if not ports:
        raise netlist.CheckError(f"no ports in {path}")
    return ports


def write_testbench(path, ports, chains, bits):
    length = len(bits[0])
    cycles = max(c["length"] for c in chains) + length + 4
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width + ' ' if width else ''}{name};")
    lines += [
        "",
        "  guillemot_dfu dut (.*);",
        "",
        f"  localparam int CHAINS = {CHAINS};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int BITS = {length};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(c['length']) for c in chains)}}};",
        f"  localparam bit INVERT [CHAINS] = '{{{', '.join(str(c['invert']) for c in chains)}}};",
    ]
    for index, pattern in enumerate(bits):
        text = "".join(str(b) for b in reversed(pattern))
        lines.append(f"  localparam bit [BITS-1:0] PATTERN_{index} = {length}'b{text};")
    lines.append("  bit [BITS-1:0] pattern [CHAINS];")
    lines.append("  int matched [CHAINS];")
    lines.append("  int errors [CHAINS];")
    lines += [
        "",
        "  initial begin",
    ]
    for index in range(CHAINS):
        lines.append(f"    pattern[{index}] = PATTERN_{index};")
    lines += [
        "",
        "    // hold the design in shift with every input but the chains at rest",
        "    clk = 0;",
    ]
    for direction, width, name in ports:
        if direction == "input" and name not in ("clk",):
            lines.append(f"    {name} = '0;")
    lines += [
        "    rst_n = 1;",
        "    test_mode = 1;",
        "    scan_en = 1;",
        "",
        "    // drive at the falling edge, compare what the last rising edge shifted out",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        f"      #({SHIFT_PERIOD_NS / 2});",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        int bit_index;",
        "        bit_index = cycle - LENGTH[chain];",
        "        if (bit_index >= 0 && bit_index < BITS) begin",
        "          if (scan_out[chain] === (pattern[chain][bit_index] ^ INVERT[chain])) begin",
        "            matched[chain]++;",
        "          end else begin",
        "            if (errors[chain] == 0) begin",
        "              $display(\"chain %0d: bit %0d out at shift %0d is %b, expected %b\",",
        "                       chain, bit_index, cycle, scan_out[chain], pattern[chain][bit_index] ^ INVERT[chain]);",
        "            end",
        "            errors[chain]++;",
        "          end",
        "        end",
        "        scan_in[chain] = (cycle < BITS) ? pattern[chain][cycle] : 1'b0;",
        "      end",
        f"      #({SHIFT_PERIOD_NS / 2}) clk = 1;",
        f"      #({SHIFT_PERIOD_NS / 2}) clk = 0;",
        "      if (cycle % 200 == 0) $display(\"shift %0d of %0d\", cycle, CYCLES);",
        "    end",
        "",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"CHAIN %0d length %0d invert %0d matched %0d errors %0d\",",
        "               chain, LENGTH[chain], INVERT[chain], matched[chain], errors[chain]);",
        "    end",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return cycles


def break_scan_enable(instances, chains, netlist_path, out_path):
    """Tie SE low on one flop in the middle of chain 5, in a copy of the netlist."""
    chain = chains[5]
    text = open(netlist_path).read()
    target_name = chain["flops"][len(chain["flops"]) // 2]
    pattern = re.compile(r"(\\?" + re.escape(target_name) + r"\s*\((?:[^;])*?\.SE\()([^)]*)\)", re.S)
    text, count = pattern.subn(r"\g<1>1'b0)", text, count=1)
    if count != 1:
        raise netlist.CheckError(f"could not tie SE of {target_name}")
    with open(out_path, "w") as handle:
        handle.write(text)
    print(f"mutation: SE of {target_name} in chain {chain['chain']} tied low")
    return out_path


def free_spare_enable(instances, chains, netlist_path, out_path):
    """Put the SE of the first spare flop outside the chains on scan_en, in a copy of the netlist."""
    chained = {name for chain in chains for name in chain["flops"]}
    spares = sorted(name for master, name, _ in instances
                    if master.startswith("SDF") and name.startswith(SPARE_PREFIX) and name not in chained)
    if not spares:
        raise netlist.CheckError("no spare flop outside the chains to mutate")
    text = open(netlist_path).read()
    pattern = re.compile(r"(\\?" + re.escape(spares[0]) + r"\s*\((?:[^;])*?\.SE\()([^)]*)\)", re.S)
    text, count = pattern.subn(r"\g<1>scan_en)", text, count=1)
    if count != 1:
        raise netlist.CheckError(f"could not move SE of {spares[0]}")
    with open(out_path, "w") as handle:
        handle.write(text)
    print(f"mutation: SE of spare {spares[0]} moved onto scan_en")
    return out_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", default=os.environ.get("SIM_FOUR_STATE", ""))
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mutate", choices=["scan-enable", "spare-enable"],
                        help="tie one chained flop's scan enable low, or put one spare flop's on scan_en")
    args = parser.parse_args()

    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    print(f"{NAME}: reading {args.netlist}", flush=True)
    instances, assigns = netlist.read_netlist(args.netlist)
    chains = trace_chains(instances, assigns, CHAINS)
    broken = [c for c in chains if c["error"]]
    for chain in chains:
        state = chain["error"] or ("inverting" if chain["invert"] else "not inverting")
        print(f"{NAME}: chain {chain['chain']}: {chain['length']} flops, {state}", flush=True)
    if broken:
        netlist.finish(NAME, False, f"{len(broken)} chains could not be traced in the netlist")

    sim_netlist = args.netlist
    if args.mutate == "scan-enable":
        sim_netlist = break_scan_enable(instances, chains, args.netlist, os.path.join(args.work, "mutated.v"))
    elif args.mutate == "spare-enable":
        sim_netlist = free_spare_enable(instances, chains, args.netlist, os.path.join(args.work, "mutated.v"))
        instances, assigns = netlist.read_netlist(sim_netlist)

    # Account for every scan flop that is in no chain
    spares, faults = flops_outside(instances, assigns, chains)
    if spares:
        print(f"{NAME}: {len(spares)} spare flops left out of the chains, SE and SI tied to a constant", flush=True)
        print(f"{NAME}: {SPARE_REASON}", flush=True)
    for fault in faults[:10]:
        print(f"{NAME}: {fault}")
    if faults:
        netlist.finish(NAME, False, f"{len(faults)} scan flops outside the chains are not tied spares")

    ports = read_ports(args.netlist)
    bits = patterns(chains, args.seed)
    testbench = os.path.join(args.work, "scan_shift_tb.sv")
    cycles = write_testbench(testbench, ports, chains, bits)
    files = netlist.simulation_files(sim_netlist, args.work, instances)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files + [testbench]) + "\n")
    print(f"{NAME}: {cycles} shift cycles, {len(bits[0])} pattern bits a chain", flush=True)

    code, log = netlist.run_simulator(args.simulator, file_list, "scan_shift_tb", args.work,
                                      os.path.join(args.work, "sim.log"), args.timeout)
    results = {}
    for line in log.splitlines():
        match = re.match(r"CHAIN (\d+) length (\d+) invert (\d) matched (\d+) errors (\d+)", line.strip())
        if match:
            results[int(match.group(1))] = [int(v) for v in match.groups()[1:]]
        elif line.startswith("chain "):
            print(f"{NAME}: {line.strip()}")
    if code != 0 or "SHIFT DONE" not in log or len(results) != CHAINS:
        tail = "\n".join(log.splitlines()[-15:])
        print(tail)
        netlist.finish(NAME, False, f"simulation ended with code {code} and {len(results)} of {CHAINS} chain results")

    failed = []
    for chain in range(CHAINS):
        length, invert, matched, errors = results[chain]
        ok = errors == 0 and matched == len(bits[0])
        print(f"{NAME}: chain {chain}: length {length}, {'inverting' if invert else 'not inverting'}, "
              f"{matched} of {len(bits[0])} bits out, {'ok' if ok else 'WRONG'}")
        if not ok:
            failed.append(chain)
    lengths = [c["length"] for c in chains]
    netlist.finish(NAME, not failed, f"{CHAINS - len(failed)} of {CHAINS} chains shift {len(bits[0])} bits "
                   f"through {sum(lengths)} flops (lengths {min(lengths)} to {max(lengths)})"
                   + (f", {len(spares)} spare flops outside" if spares else "")
                   + (f", failing chains {failed}" if failed else ""))


if __name__ == "__main__":
    try:
        main()
    except netlist.CheckError as error:
        netlist.cannot_run(NAME, error)
