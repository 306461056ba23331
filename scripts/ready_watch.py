#!/usr/bin/env python3
"""Input ready through the output bursts of a subframe-major tile"""

import argparse
import os
import re
import shutil
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WRAPPER = os.path.join(PROJECT, "tests", "ready_watch", "ready_watch_tb.sv")
CELL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
CELL_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]


def source_list(source):
    rtl = os.path.join(source, "rtl")
    files = [os.path.join(rtl, "dfu_pkg.sv"),
             os.path.join(rtl, "models", "dfu_fault_pkg.sv"),
             os.path.join(rtl, "models", "fakeregfile_128x64.sv")]
    files += sorted(os.path.join(rtl, name) for name in os.listdir(rtl)
                    if name.endswith(".sv") and name != "dfu_pkg.sv")
    files += [os.path.join(source, "tb", "dfu_tb.sv"), WRAPPER]
    files += [os.path.join(CELL_DIR, name) for name in CELL_MODELS]
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"ready watch: FAIL cannot run: {path} not found")
    return files


def shorten_fifo(source, work):
    """Copy the sources with one FIFO entry and credit fewer, as a stage added in the loop would leave them."""
    copy = os.path.join(work, "short_fifo")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(source, copy)
    package = os.path.join(copy, "rtl", "dfu_pkg.sv")
    text = open(package).read()
    changed, count = re.subn(r"return \(lanes == 2\) \? 12 : 20;", "return (lanes == 2) ? 12 : 19;", text)
    if count != 1:
        sys.exit("ready watch: FAIL cannot run: the FIFO depth was not found in dfu_pkg.sv")
    open(package, "w").write(changed)
    print("ready watch: fault: 19 FIFO entries and credits in place of 20", flush=True)
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="folder with rtl/ and tb/")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--period-ns", default="0.8")
    parser.add_argument("--fault", action="store_true", help="shorten the FIFO by one entry")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    source = shorten_fifo(args.source, work) if args.fault else os.path.abspath(args.source)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(source_list(source)) + "\n")

    # Run the subframe-major test with the wrapper on top
    command = args.simulator.format(files=file_list, top="ready_watch_tb").split()
    command += ["+test=subframe_major", f"+period_ns={args.period_ns}", f"+cases={os.path.join(source, 'tests', 'cases')}/"]
    log_path = os.path.join(work, "ready_watch.log")
    print(f"ready watch: running subframe_major at {args.period_ns} ns, log {log_path}", flush=True)
    with open(log_path, "w") as log:
        code = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, cwd=PROJECT)
    text = open(log_path).read()
    for line in text.splitlines():
        if line.startswith("ready watch:") or line.startswith("FIGURE"):
            print(line)
    bench_passed = "BENCH PASS" in text
    watch_passed = "ready watch: PASS" in text
    if "ready watch: " not in text:
        print("\n".join(text.splitlines()[-10:]))
        sys.exit(f"ready watch: FAIL cannot run: the simulation printed no verdict (exit {code})")
    if args.fault:
        print(f"ready watch: bench {'passed' if bench_passed else 'failed'} on the short FIFO")
    elif not bench_passed:
        print("ready watch: FAIL the bench did not pass")
        sys.exit(1)
    sys.exit(0 if watch_passed else 1)


if __name__ == "__main__":
    main()
