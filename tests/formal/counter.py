#!/usr/bin/env python3
"""Proof of the 32-bit status counts"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import formal_flow as flow  # noqa: E402

NAME = "formal_counter"
SOURCES = ["dfu_pkg.sv", "dfu_clock_gate.sv", "dfu_output_fifo.sv", "dfu_egress.sv"]
COUNTS = ["rejected", "saturated"]
LANES = 4
SHOWN = ["rst", "lane_out_valid", "lane_out_rejected", "lane_out_saturated"] + [
    signal for count in COUNTS for signal in (
        f"u_count_check.{count}_before", f"u_count_check.{count}_step",
        f"{count}_count", f"u_count_check.{count}_expected")]


def zero_carry(sources, count):
    """Rewrite the high half's update of one count to carry when the new low half is zero."""
    path = next(p for p in sources if p.endswith("dfu_egress.sv"))
    text = open(path).read()
    pattern = rf"(\b{count}_count <= \{{)(.+)(, {count}_sum\[15:0\]\}};)"
    high = f"{count}_count[31:16] + 16'(({count}_sum[15:0] == 16'd0) && ({count}_step != '0))"
    text = flow.replace_once(text, pattern, rf"\g<1>{high}\g<3>", path)
    with open(path, "w") as handle:
        handle.write(text)
    line = next(line.strip() for line in text.splitlines() if f"{count}_count <= {{{high}" in line)
    flow.say(NAME, f"fault: {line}")


def write_script(work, sources):
    script = os.path.join(work, "counter.ys")
    files = " ".join(sources + [os.path.join(flow.HERE, "cells.sv"), os.path.join(flow.HERE, "count_check.sv")])
    with open(script, "w") as handle:
        handle.write(f"read_slang {files} --top dfu_egress -G LANES={LANES}\n")
        handle.write("hierarchy -top dfu_egress\n")
        handle.write("proc\nflatten\nchformal -lower\nopt_clean\n")
        # The solver steps every flip-flop on one clock, which is exact only if no
        # gated flip-flop feeds the checks.
        handle.write("select -set cone t:$assert %ci*\n")
        handle.write("select -assert-any @cone w:rejected_count w:saturated_count %u %i\n")
        handle.write("select -assert-none @cone t:ICGx1_ASAP7_75t_R %i\n")
        handle.write("cutpoint -blackbox\n")
        handle.write("sat -tempinduct -prove-asserts -verify -maxsteps 8 "
                     + " ".join(f"-show {signal}" for signal in SHOWN)
                     + f" -dump_vcd {os.path.join(work, 'counterexample.vcd')}\n")
    return script


def read_trace(output):
    """Values of the shown signals at each step of the counterexample, in hex."""
    trace = {}
    for line in output.splitlines():
        match = re.match(r"^\s*(init|\d+)\s+\\(\S+)\s+\S+\s+([0-9a-fA-Fx-]+)\s+[01x-]+\s*$", line)
        if match:
            trace.setdefault(match.group(1), {})[match.group(2)] = match.group(3)
    return trace


def report_counterexample(output):
    trace = read_trace(output)
    steps = sorted((step for step in trace if step != "init"), key=int)
    if not steps:
        return None
    last = trace[steps[-1]]
    failed = []
    for count in COUNTS:
        result = last.get(f"{count}_count")
        expected = last.get(f"u_count_check.{count}_expected")
        if result is None or expected is None:
            continue
        before = last.get(f"u_count_check.{count}_before", "?")
        step = last.get(f"u_count_check.{count}_step", "?")
        flow.say(NAME, f"step {steps[-1]}: {count} count 0x{int(before, 16):08x} + {int(step, 16)} "
                 f"gave 0x{int(result, 16):08x}, expected 0x{int(expected, 16):08x}")
        if int(result, 16) != int(expected, 16):
            failed.append(count)
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--fault", choices=COUNTS,
                        help="give this count the zero-based carry; passes if the proof fails")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    flow.say(NAME, f"dfu_egress of {os.path.abspath(args.rtl)}, LANES={LANES}")
    if args.fault:
        sources = flow.copy_sources(args.rtl, SOURCES, os.path.join(work, "rtl"))
        zero_carry(sources, args.fault)
    else:
        sources = flow.require_files(args.rtl, SOURCES)

    script = write_script(work, sources)
    flow.say(NAME, "proving count + step modulo 2^32 from any count, step 0 to 4, and zero after reset")
    code, output, seconds = flow.run_yosys(script, os.path.join(work, "counter.log"), args.timeout)
    proved = code == 0 and "Induction step proven: SUCCESS!" in output
    refuted = "model found for base case: FAIL!" in output
    flow.say(NAME, f"solver finished in {seconds:.1f} s")

    if proved:
        flow.say(NAME, "both counts proved for every state and step")
    elif refuted:
        failed = report_counterexample(output)
        flow.say(NAME, f"counterexample in {os.path.join(work, 'counterexample.vcd')}")
    else:
        print("\n".join(output.splitlines()[-15:]))

    if args.fault:
        caught = refuted and failed is not None and args.fault in failed
        flow.finish(NAME, caught, f"the zero-based carry of the {args.fault} count was "
                    + ("caught" if caught else "not caught"), could_run=proved or refuted)
    flow.finish(NAME, proved, "32-bit counts proved" if proved else
                ("counterexample found" if refuted else "proof undecided or not run"), could_run=proved or refuted)


if __name__ == "__main__":
    try:
        main()
    except flow.ProofError as error:
        flow.finish(NAME, False, str(error), could_run=False)
