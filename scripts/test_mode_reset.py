#!/usr/bin/env python3
"""Status counts across a short reset with test_mode raised"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "signoff"))
import netlist  # noqa: E402

NAME = "test_mode_reset"
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(PROJECT, "tests", "test_mode_reset", "count_reset_tb.sv")
TOP = "count_reset_tb"
BYPASS = "u_reset_sync.u_rst_bypass"
STAGE3 = "u_reset_sync.rst_sync_stage3"
LOG_PREFIXES = ("reset:", "stream:", "status ", "pulse:", "RESULT")

# Count bits whose reset read the synchronizer's third stage in the netlist of runs/013
EARLY_RESET_BITS = [("u_egress.rejected_count", bit) for bit in (7, 11, 14)] + \
                   [("u_egress.saturated_count", bit) for bit in (6, 9, 11, 14)]
CONE_DEPTH = 3


def rtl_files(rtl):
    """Package, SRAM model and units of an RTL folder, after the kit's cell models that it instantiates."""
    netlist.require_file(os.path.join(rtl, "dfu_pkg.sv"), "RTL package")
    files = netlist.model_files()
    files += [netlist.require_file(os.path.join(rtl, model.replace("rtl/", "", 1)), "SRAM model")
              for model in netlist.SRAM_MODELS]
    files.append(os.path.join(rtl, "dfu_pkg.sv"))
    files += sorted(os.path.join(rtl, name) for name in os.listdir(rtl)
                    if name.endswith(".sv") and name != "dfu_pkg.sv")
    return files


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def output_pins(instances):
    """Map each master to its output pins, from the kit's models."""
    ports = netlist.model_ports(netlist.model_files())
    outputs = {}
    for master in {master for master, _, _ in instances}:
        twin = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", master)
        outputs[master] = {port for port, direction in ports.get(twin, []) if direction == "output"}
    return outputs


def reset_tree(instances, assigns, roots):
    """Nets reached from the roots through buffers and inverters, each marked 1 where inverted."""
    parity = dict(roots)
    grew = True
    while grew:
        grew = False
        for master, _, pins in instances:
            if not master.startswith(("BUF", "INV", "HB")):
                continue
            source, sink = pins.get("A"), pins.get("Y")
            if source in parity and sink not in parity:
                parity[sink] = parity[source] ^ master.startswith("INV")
                grew = True
        for sink, source in assigns.items():
            if source in parity and sink not in parity:
                parity[sink] = parity[source]
                grew = True
    return parity


def named_flop(instances, prefix):
    flops = [name for master, name, _ in instances
             if (name == prefix or name.startswith(prefix + "$")) and netlist.is_flop(master)]
    if len(flops) != 1:
        raise netlist.CheckError(f"{len(flops)} flops named {prefix}")
    return flops[0]


class Graph:
    """Instances by name, output pins by master and the driver of each net."""

    def __init__(self, instances, assigns):
        self.by_name = {name: (master, pins) for master, name, pins in instances}
        self.outputs = output_pins(instances)
        self.driver = {}
        for master, name, pins in instances:
            for pin in self.outputs[master]:
                if pin in pins:
                    self.driver[pins[pin]] = name
        for sink, source in assigns.items():
            if source in self.driver and sink not in self.driver:
                self.driver[sink] = self.driver[source]

    def inputs(self, name):
        master, pins = self.by_name[name]
        return {pin: net for pin, net in pins.items() if pin not in self.outputs[master]}

    def logic_drivers(self, nets):
        cells = {self.driver[net] for net in nets if net in self.driver}
        return {cell for cell in cells if not netlist.is_flop(self.by_name[cell][0])}

    def flop_drivers(self, nets):
        cells = {self.driver[net] for net in nets if net in self.driver}
        return {cell for cell in cells if netlist.is_flop(self.by_name[cell][0])}


def cone_reset_pins(graph, tree, flop):
    """Walk back from a D pin, level by level, to the first cells that read the core reset."""
    level = graph.logic_drivers({graph.inputs(flop).get("D")} - {None})
    seen = set(level)
    for _ in range(CONE_DEPTH):
        hits = [(name, pin, net) for name in sorted(level) for pin, net in graph.inputs(name).items()
                if net in tree]
        if hits:
            return hits
        nets = {net for name in level for net in graph.inputs(name).values()}
        level = graph.logic_drivers(nets) - seen
        seen |= level
    return []


def stage3_taps(graph, instances, assigns):
    """A net of each polarity that carries the synchronizer's third stage, as the bypass reads it."""
    flop = named_flop(instances, STAGE3)
    master, pins = graph.by_name[flop]
    roots = {pins[pin]: int(pin == "QN") for pin in graph.outputs[master] if pin in pins}
    tree = reset_tree(instances, assigns, roots)

    # Find the bypass input by its driver, not by pin name, because timing
    # repair may swap the AO22's interchangeable inputs
    found = sorted((pin, net) for pin, net in graph.inputs(BYPASS).items() if net in tree)
    if len(found) != 1:
        raise netlist.CheckError(f"{len(found)} inputs of {BYPASS} read {flop} through buffers and inverters, "
                                 f"expected one")
    pin, stage3 = found[0]
    print(f"{NAME}: third stage {flop} reaches {BYPASS}.{pin} on {stage3}", flush=True)

    taps = {0: stage3}
    for net, inverted in tree.items():
        taps.setdefault(inverted ^ tree[stage3], net)
    return taps


def find_reset_pins(instances, assigns):
    """Return each pin that the fault moves, with its core reset net and the stage-three net of its polarity."""
    graph = Graph(instances, assigns)
    if BYPASS not in graph.by_name:
        raise netlist.CheckError(f"no instance {BYPASS}")
    core_reset = graph.by_name[BYPASS][1].get("Y")
    if not core_reset:
        raise netlist.CheckError(f"{BYPASS} has no Y connection")
    tree = reset_tree(instances, assigns, {core_reset: 0})
    taps = stage3_taps(graph, instances, assigns)

    hits = []
    for count, bit in EARLY_RESET_BITS:
        prefix = f"{count}[{bit}]"
        found = cone_reset_pins(graph, tree, named_flop(instances, prefix))

        # Take both pins where one gate reads the reset twice
        cells = sorted({name for name, _, _ in found})
        if len(cells) != 1:
            raise netlist.CheckError(f"{len(found)} reset pins on {len(cells)} cells found in the D cone of "
                                     f"{prefix}, expected one cell")
        hits += [(prefix, hit) for hit in found]

    # Keep each pin's polarity, since synthesis may read the reset inverted
    moves = []
    for register, (name, pin, net) in hits:
        if tree[net] not in taps:
            raise netlist.CheckError(f"{name}.{pin} reads the core reset inverted ({net}), "
                                     f"and no inverted stage-three net was found")
        moves.append((register, name, pin, net, taps[tree[net]]))
    return moves


def move_resets(netlist_path, out_path, instances, assigns):
    """Copy the netlist with the seven count bits reset from the synchronizer's third stage."""
    moves = find_reset_pins(instances, assigns)
    text = open(netlist_path).read()
    for register, name, pin, net, stage3 in moves:
        start = re.search(r"\s" + re.escape(verilog_name(name).strip()) + r"\s*\(", text)
        if not start:
            raise netlist.CheckError(f"instance {name} not found in the text")
        end = text.index(");", start.end())
        body, count = re.subn(r"\." + pin + r"\(\s*" + re.escape(verilog_name(net).strip()) + r"\s*\)",
                              f".{pin}({verilog_name(stage3)})", text[start.end():end])
        if count != 1:
            raise netlist.CheckError(f"{name}.{pin} not found in the text")
        text = text[:start.end()] + body + text[end:]
        print(f"{NAME}: fault: {register} reset pin {name}.{pin} moved from {net} to {stage3}", flush=True)
    with open(out_path, "w") as handle:
        handle.write(text)
    return out_path


def main():
    parser = argparse.ArgumentParser()
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--rtl", help="RTL folder with dfu_pkg.sv and models/")
    design.add_argument("--netlist", help="flat gate netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--fault", choices=["early-reset"],
                        help="reset the seven count bits of runs/015 from the third stage, to see the test fail")
    args = parser.parse_args()
    if args.fault and not args.netlist:
        parser.error("--fault needs --netlist")

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # Gather the design files
    if args.rtl:
        rtl = os.path.abspath(args.rtl)
        print(f"{NAME}: RTL {rtl}", flush=True)
        files = rtl_files(rtl)
    else:
        print(f"{NAME}: reading {args.netlist}", flush=True)
        instances, assigns = netlist.read_netlist(args.netlist)
        sim_netlist = args.netlist
        if args.fault:
            sim_netlist = move_resets(args.netlist, os.path.join(work, "early_reset.v"), instances, assigns)
        files = netlist.simulation_files(sim_netlist, work, instances)
        print(f"{NAME}: {len(instances)} instances, four-state, from unknown state", flush=True)
    files.append(netlist.require_file(TESTBENCH, "testbench"))
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    # Run the pulse and read the verdict
    log_path = os.path.join(work, "sim.log")
    print(f"{NAME}: running {TOP}, log {log_path}", flush=True)
    code, log = netlist.run_simulator(args.simulator, file_list, TOP, work, log_path, args.timeout)
    verdict = None
    for line in log.splitlines():
        line = line.strip()
        if line.startswith(LOG_PREFIXES):
            print(f"{NAME}: {line}", flush=True)
        if line.startswith("RESULT "):
            verdict = line
    if verdict is None:
        print("\n".join(log.splitlines()[-15:]))
        raise netlist.CheckError(f"the simulation printed no verdict (exit {code})")

    if verdict.startswith("RESULT PASS") and code == 0:
        netlist.finish(NAME, True, "every status count kept across the pulse")
    if verdict.startswith("RESULT PASS"):
        netlist.finish(NAME, False, f"the simulation passed but exited {code}")
    if args.fault and not verdict.startswith("RESULT FAIL after the pulse"):
        raise netlist.CheckError(f"the fault was not reached: {verdict}")
    netlist.finish(NAME, False, verdict.replace("RESULT FAIL ", "", 1))


if __name__ == "__main__":
    try:
        main()
    except netlist.CheckError as error:
        netlist.cannot_run(NAME, error)
