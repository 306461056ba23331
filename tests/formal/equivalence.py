#!/usr/bin/env python3
"""Sequential equivalence of the RTL and its mutation survivors"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import formal_flow as flow  # noqa: E402
import mutate  # noqa: E402

NAME = "formal_mutants"

# files of each level, the package aside
VARIANCE_FILES = ["dfu_variance.sv", "dfu_reciprocal_rom.sv"]
TOP_FILES = ["dfu_clock_gate.sv", "dfu_reset_sync.sv", "dfu_sram_bank.sv", "dfu_phasor.sv",
             "dfu_reciprocal_rom.sv", "dfu_variance.sv", "dfu_accumulate.sv", "dfu_finalize.sv",
             "dfu_lane.sv", "dfu_config_table.sv", "dfu_ingress.sv", "dfu_sideband.sv",
             "dfu_output_fifo.sv", "dfu_egress.sv", "guillemot_dfu.sv"]

INGRESS_LANE_FILES = ["dfu_clock_gate.sv", "dfu_reset_sync.sv", "dfu_phasor.sv", "dfu_reciprocal_rom.sv",
                      "dfu_variance.sv", "dfu_accumulate.sv", "dfu_finalize.sv", "dfu_lane.sv",
                      "dfu_config_table.sv", "dfu_ingress.sv", "dfu_sideband.sv"]

# Each level lists its RTL files, the wrappers that belong to each design, and the
# models and comparison around both.
LEVELS = {
    "variance": {
        "top": "pair_variance", "files": VARIANCE_FILES, "wrappers": [], "models": ["cells.sv", "pair_variance.sv"],
        "trace": ["front_enable", "back_enable", "q_value", "u_gold.q_low_8", "u_gold.q_high_8",
                  "u_gold.weighted_q", "u_mutant.weighted_q", "trigger"],
    },
    "ingress_lane": {
        "top": "pair_ingress_lane", "files": INGRESS_LANE_FILES, "wrappers": ["ingress_lane.sv"],
        "models": ["cells.sv", "pair_ingress_lane.sv"],
        "trace": ["rst_n", "s_axis_tvalid", "s_axis_tuser", "gold_lane_valid", "mutant_lane_valid",
                  "gold_beat_fused", "gold_front_gate_enable", "mutant_front_gate_enable", "ingress_differ",
                  "sideband_differ",
                  "lane_differ", "pixel_differ", "read_differ", "write_differ", "monitor_differ", "trigger"],
    },
    "top": {
        "top": "pair_top", "files": TOP_FILES, "wrappers": [], "models": ["cells.sv", "cuts.sv", "pair_top.sv"],
        "trace": ["rst_n", "s_axis_tvalid", "s_axis_tuser", "s_axis_tlast", "m_axis_tready",
                  "gold_s_axis_tready", "mutant_s_axis_tready", "gold_m_axis_tvalid", "mutant_m_axis_tvalid",
                  "cut_mismatch", "trigger"],
    },
}

# A proof from reset powers the reset synchronizer up asserted, so that the core
# is in reset from the first cycle; the rest of the state is arbitrary in every proof.
IN_RESET = ["u_reset_sync.rst_sync_stage1", "u_reset_sync.rst_sync_stage2", "u_reset_sync.rst_sync_stage3"]

PROOFS = {
    "survivor8": {"level": "variance", "mutation": "survivor8", "expect": "equivalent"},
    "survivor8_fault": {"level": "variance", "mutation": "survivor8_fault", "expect": "different"},
    "survivor95": {"level": "top", "mutation": "survivor95", "expect": "equivalent", "hold_high": IN_RESET},
    "survivor95_fault": {"level": "top", "mutation": "survivor95_fault", "expect": "different",
                         "hold_high": IN_RESET},
    "survivor96": {"level": "ingress_lane", "mutation": "survivor96", "expect": "equivalent",
                   "abstract_multipliers": True},
    "survivor96_fault": {"level": "ingress_lane", "mutation": "survivor96_fault", "expect": "different",
                         "abstract_multipliers": True},
    # the same mutant with rst_n low for one cycle only, below the specified minimum
    "survivor96_short_reset": {"level": "ingress_lane", "mutation": "survivor96", "expect": "different",
                               "abstract_multipliers": True, "parameters": {"RESET_CYCLES": 1}},
}


def elaborate(work, rtl, level, mutant_files, parameters):
    gold = flow.require_files(rtl, ["dfu_pkg.sv"] + level["files"])
    gold += [os.path.join(flow.HERE, name) for name in level["wrappers"]]
    models = [os.path.join(flow.HERE, name) for name in level["models"]]
    overrides = "".join(f" -G {name}={value}" for name, value in parameters.items())
    script = os.path.join(work, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write(f"read_slang {' '.join(gold + mutant_files + models)} --top {level['top']}{overrides}\n")
        handle.write(f"hierarchy -top {level['top']}\n")
        handle.write("proc\nflatten\nmemory -nomap\nmemory_map\nopt_clean\n")
        handle.write(f"write_json {os.path.join(work, 'pair.json')}\n")
    code, log, seconds = flow.run_yosys(script, os.path.join(work, "elaborate.log"), 900)
    if code != 0:
        print("\n".join(log.splitlines()[-10:]))
        raise flow.ProofError("elaboration failed")
    return seconds


def write_model(work, level):
    """Map the prepared pair to an AIGER model, keeping the names that the trace reads."""
    script = os.path.join(work, "model.ys")
    keep = " ".join(f"w:{name}" for name in level["trace"] + ["gold_*", "mutant_*", "cut_agree.*"])
    with open(script, "w") as handle:
        handle.write(f"read_json {os.path.join(work, 'prepared.json')}\n")
        handle.write(f"hierarchy -top {level['top']}\n")
        # An undefined constant becomes 0 in both designs alike.
        handle.write("setundef -zero\nsetundef -zero -init\ntechmap\nsetundef -zero\ndffunmap\n")
        # Stop on an undriven wire or a combinational loop. The writer's own warning about
        # undriven bits also names every kept wire that carries an input, so it is not read.
        handle.write("check -assert\n")
        handle.write(f"setattr -set keep 1 {keep}\n")
        handle.write("opt_clean -purge\naigmap\n")
        handle.write(f"write_aiger -zinit -map {os.path.join(work, 'model.aim')} {os.path.join(work, 'model.aig')}\n")
        handle.write(f"write_rtlil {os.path.join(work, 'model.il')}\n")
    code, log, seconds = flow.run_yosys(script, os.path.join(work, "model.log"), 1800)
    if code != 0:
        print("\n".join(log.splitlines()[-10:]))
        raise flow.ProofError("writing the model failed")
    return seconds


def constant_false(path):
    """True if the AIGER model has one output, tied to constant 0, and no latch or gate."""
    if not os.path.exists(path):
        return False
    with open(path, "rb") as handle:
        header = handle.readline().split()
        if header[0] != b"aig" or [int(field) for field in header[3:6]] != [0, 1, 0]:
            return False
        return handle.readline().strip() == b"0"


def prove(work, pdr_seconds, timeout):
    """Merge the registers that signal correspondence proves equal, then run property-directed
    reachability on what is left; return the verdict, the frame of a difference and seconds."""
    cex = os.path.join(work, "counterexample.cex")
    if os.path.exists(cex):
        os.remove(cex)
    reduced = os.path.join(work, "reduced.aig")
    commands = (f"read_aiger {os.path.join(work, 'model.aig')}; print_stats; &get; &scorr; &put; dc2; "
                f"print_stats; write_aiger {reduced}; pdr -T {pdr_seconds}; write_cex -a {cex}")
    code, output, seconds = flow.run_tool(["yosys-abc", "-c", commands], os.path.join(work, "prove.log"), timeout)
    for line in output.splitlines():
        if re.search(r"i/o =|Invariant F|Verification of invariant|Property proved|was asserted|[Tt]imeout", line):
            flow.say(NAME, "abc: " + re.sub(r"\x1b\[[0-9;]*m", "", line).strip())
    if code != 0:
        return "undecided", None, seconds
    if constant_false(reduced):
        flow.say(NAME, "signal correspondence alone leaves the mismatch output constant 0")
        return "equivalent", None, seconds
    if "Property proved" in output and "Verification of invariant" in output and "was successful" in output:
        return "equivalent", None, seconds
    frame = re.search(r"was asserted in frame (\d+)", output)
    if frame and os.path.exists(cex):
        return "different", int(frame.group(1)), seconds
    return "undecided", None, seconds


def read_vcd(path):
    """Values of each named signal at each change time."""
    codes, changes, time = {}, {}, 0
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "$var":
                codes.setdefault(parts[3], []).append(parts[4])
            elif parts[0].startswith("#"):
                time = int(parts[0][1:])
            elif parts[0].startswith("b") and len(parts) == 2:
                for name in codes.get(parts[1], []):
                    changes.setdefault(name, []).append((time, parts[0][1:]))
            elif parts[0][0] in "01xz" and len(parts[0]) > 1:
                for name in codes.get(parts[0][1:], []):
                    changes.setdefault(name, []).append((time, parts[0][0]))
    return changes


def value_at(changes, time):
    value = None
    for when, bits in changes:
        if when > time:
            break
        value = bits
    return value


def show(bits):
    if bits is None:
        return "?"
    if len(bits) == 1 or "x" in bits:
        return bits
    return f"{int(bits, 2):x}"


def replay(work, level, frame):
    """Replay the counterexample in the simulator and print the named signals of each cycle."""
    # The proof ran on the reduced model, whose inputs are the model's own; every latch of
    # the model starts at 0, since the arbitrary state arrives through inputs.
    lines = [line for line in open(os.path.join(work, "counterexample.cex")).read().splitlines()
             if line and not line.startswith("#")]
    with open(os.path.join(work, "model.aig"), "rb") as handle:
        latches = int(handle.readline().split()[3])
    witness = os.path.join(work, "counterexample.aiw")
    with open(witness, "w") as handle:
        handle.write("1\nb0\n" + "0" * latches + "\n" + "\n".join(lines[1:]) + "\n.\n")
    script = os.path.join(work, "replay.ys")
    vcd = os.path.join(work, "counterexample.vcd")
    with open(script, "w") as handle:
        handle.write(f"read_rtlil {os.path.join(work, 'model.il')}\n")
        handle.write(f"sim -r {witness} -map {os.path.join(work, 'model.aim')} -clock clk -vcd {vcd}\n")
    code, log, _ = flow.run_yosys(script, os.path.join(work, "replay.log"), 900)
    if code != 0 or not os.path.exists(vcd):
        raise flow.ProofError("the counterexample could not be replayed")

    # stop at the first cycle that differs, which can come before the frame of the proof
    changes = read_vcd(vcd)
    for cycle in range(frame + 1):
        if value_at(changes.get("trigger", []), 10 * cycle + 5) == "1":
            frame = cycle
            break

    # print a cycle when a traced signal changes, and the last one
    rows = []
    for cycle in range(frame + 1):
        values = [f"{name}={show(value_at(changes.get(name, []), 10 * cycle + 5))}"
                  for name in level["trace"] if name in changes]
        if cycle == frame or not rows or values != rows[-1]:
            flow.say(NAME, f"cycle {cycle}: " + " ".join(values))
        rows.append(values)
    final = 10 * frame + 5
    if value_at(changes.get("trigger", []), final) != "1":
        raise flow.ProofError("the replayed counterexample does not reach the difference")
    flow.say(NAME, f"first difference in cycle {frame}, counting the power-up cycle as 0")
    for name in sorted(changes):
        if name.startswith("gold_") and "mutant_" + name[5:] in changes:
            gold = value_at(changes[name], final)
            mutant = value_at(changes["mutant_" + name[5:]], final)
            if gold != mutant:
                bits = [len(gold) - 1 - index for index, pair in enumerate(zip(gold, mutant)) if pair[0] != pair[1]]
                where = f" (bits {', '.join(map(str, bits[:8]))})" if len(gold) > 1 and len(gold) == len(mutant) else ""
                flow.say(NAME, f"cycle {frame}: {name[5:]} original {show(gold)}, mutant {show(mutant)}{where}")
        if name.startswith("cut_agree.") and value_at(changes[name], final) == "0":
            flow.say(NAME, f"cycle {frame}: inputs of cut {name[10:]} differ")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--proof", required=True, choices=sorted(PROOFS))
    parser.add_argument("--pdr-seconds", type=int, default=1200)
    parser.add_argument("--timeout", type=int, default=2400)
    args = parser.parse_args()

    # name the lines after the proof, since several proofs may run at once
    global NAME
    NAME = f"formal_{args.proof}"
    proof = PROOFS[args.proof]
    level = LEVELS[proof["level"]]
    work = os.path.abspath(os.path.join(args.work, args.proof))
    os.makedirs(work, exist_ok=True)
    flow.say(NAME, f"{proof['level']} level, mutation {proof['mutation']}, expected {proof['expect']}")

    mutant_files = mutate.write_mutant(args.rtl, level["files"], proof["mutation"], os.path.join(work, "mutant"),
                                       "mutant_", [os.path.join(flow.HERE, name) for name in level["wrappers"]])
    seconds = elaborate(work, args.rtl, level, mutant_files, proof.get("parameters", {}))
    flow.say(NAME, f"elaborated both designs in {seconds:.0f} s")
    command = [sys.executable, os.path.join(flow.HERE, "prepare.py"), "--top", level["top"]]
    command += [option for name in proof.get("hold_high", []) for option in ("--hold-high", name)]
    if proof.get("abstract_multipliers"):
        command += ["--abstract-multipliers"]
    command += [os.path.join(work, "pair.json"), os.path.join(work, "prepared.json")]
    code, output, _ = flow.run_tool(command, os.path.join(work, "prepare.log"), 900)
    print(output, end="")
    if code != 0:
        raise flow.ProofError("preparing the netlist failed")
    seconds = write_model(work, level)
    flow.say(NAME, f"wrote the model in {seconds:.0f} s")

    verdict, frame, seconds = prove(work, args.pdr_seconds, args.timeout)
    flow.say(NAME, f"{verdict} after {seconds:.0f} s of proof")
    if verdict == "different":
        replay(work, level, frame)
    flow.finish(NAME, verdict == proof["expect"], f"{verdict}, expected {proof['expect']}",
                could_run=verdict != "undecided")


if __name__ == "__main__":
    try:
        main()
    except flow.ProofError as error:
        flow.finish(NAME, False, str(error), could_run=False)
