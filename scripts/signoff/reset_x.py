#!/usr/bin/env python3
"""Four-state check of the control outputs after reset"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

NAME = "reset_x"
TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_x_tb.sv")
EXPECTED_OUTPUT_BEATS = 6


def open_tdo(netlist_path, out_path):
    """Cut the wire from the tdo flop to its port, in a copy of the netlist."""
    text = open(netlist_path).read()
    text, count = re.subn(r"(\.\w+\()tdo(\))", r"\1tdo_open\2", text, count=1)
    if count != 1:
        raise netlist.CheckError("no cell pin drives tdo")
    text = text.replace("input clk;", "input clk;\n wire tdo_open;", 1)
    with open(out_path, "w") as handle:
        handle.write(text)
    print("mutation: tdo driver cut from its port")
    return out_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", default=os.environ.get("SIM_FOUR_STATE", ""))
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--mutate", choices=["open-tdo"], help="cut the tdo driver to see the check fail")
    args = parser.parse_args()

    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    print(f"{NAME}: reading {args.netlist}", flush=True)
    instances, _ = netlist.read_netlist(args.netlist)
    sim_netlist = args.netlist
    if args.mutate:
        sim_netlist = open_tdo(args.netlist, os.path.join(args.work, "mutated.v"))

    files = netlist.simulation_files(sim_netlist, args.work, instances)
    files.append(netlist.require_file(TESTBENCH, "testbench"))
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    print(f"{NAME}: {len(instances)} instances, four-state, from unknown state", flush=True)

    code, log = netlist.run_simulator(args.simulator, file_list, "reset_x_tb", args.work,
                                      os.path.join(args.work, "sim.log"), args.timeout)
    result = None
    for line in log.splitlines():
        line = line.strip()
        if line.startswith(("before reset:", "reset:", "checking", "tap:", "idle:", "stream:", "unknown at")):
            print(f"{NAME}: {line}")
        match = re.match(r"RESULT samples (\d+) unknown (\d+) output_beats (\d+) accepted (\d+)", line)
        if match:
            result = [int(v) for v in match.groups()]
        elif line.startswith("RESULT"):
            print(f"{NAME}: {line}")
    if code != 0 or result is None:
        print("\n".join(log.splitlines()[-15:]))
        netlist.finish(NAME, False, f"simulation ended with code {code} and no result line")

    samples, unknown, output_beats, accepted = result
    if output_beats < EXPECTED_OUTPUT_BEATS:
        netlist.finish(NAME, False, f"the stream gave {output_beats} output beats of {EXPECTED_OUTPUT_BEATS}, "
                       "so the run did not reach its traffic")
    netlist.finish(NAME, unknown == 0,
                   f"{unknown} of {samples} samples with an unknown control output "
                   f"({accepted} beats in, {output_beats} out)")


if __name__ == "__main__":
    try:
        main()
    except netlist.CheckError as error:
        netlist.cannot_run(NAME, error)
