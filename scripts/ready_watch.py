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
TWO_LANE_WRAPPER = os.path.join(PROJECT, "tests", "ready_watch", "ready_watch_two_lanes_tb.sv")
CELL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
CELL_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]


def source_list(source, wrapper=WRAPPER):
    rtl = os.path.join(source, "rtl")
    files = [os.path.join(rtl, "dfu_pkg.sv"),
             os.path.join(rtl, "models", "dfu_fault_pkg.sv"),
             os.path.join(rtl, "models", "fakeregfile_128x64.sv")]
    files += sorted(os.path.join(rtl, name) for name in os.listdir(rtl)
                    if name.endswith(".sv") and name != "dfu_pkg.sv")
    files += [os.path.join(source, "tb", "dfu_tb.sv"), wrapper]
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


def plant_two_lane(source, work, depth, delay):
    """Copy the sources with another two-lane FIFO depth, or with every credit returned late."""
    copy = os.path.join(work, "planted")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(source, copy)

    # Set the two-lane depth, FIFO entries and credits alike
    if depth is not None:
        package = os.path.join(copy, "rtl", "dfu_pkg.sv")
        text = open(package).read()
        changed, count = re.subn(r"return \(lanes == 2\) \? 12 : 20;", f"return (lanes == 2) ? {depth} : 20;", text)
        if count != 1:
            sys.exit("ready watch: FAIL cannot run: the FIFO depth was not found in dfu_pkg.sv")
        open(package, "w").write(changed)
        print(f"ready watch: planted: {depth} FIFO entries and credits in place of 12", flush=True)

    # Delay the credit return into ingress by a reset shift register
    if delay is not None:
        ingress = os.path.join(copy, "rtl", "dfu_ingress.sv")
        text = open(ingress).read()
        credit_use = "assign credits_base = credits + CREDIT_W'(giveback) + CREDIT_W'(credit_return);"
        if text.count(credit_use) != 1:
            sys.exit("ready watch: FAIL cannot run: the credit return was not found in dfu_ingress.sv")
        shifted = f"{{credit_late[{delay - 2}:0], credit_return}}" if delay > 1 else "credit_return"
        late = (f"logic [{delay - 1}:0] credit_late;\n\n"
                f"  always_ff @(posedge clk) begin\n"
                f"    if (rst) begin\n"
                f"      credit_late <= '0;\n"
                f"    end else begin\n"
                f"      credit_late <= {shifted};\n"
                f"    end\n"
                f"  end\n\n"
                f"  assign credits_base = credits + CREDIT_W'(giveback) + CREDIT_W'(credit_late[{delay - 1}]);")
        open(ingress, "w").write(text.replace(credit_use, late))
        print(f"ready watch: planted: every credit returns {delay} cycles late", flush=True)
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="folder with rtl/ and tb/")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--period-ns", default="0.8")
    parser.add_argument("--fault", action="store_true", help="shorten the FIFO by one entry")
    parser.add_argument("--lanes", type=int, choices=[2, 4], default=4,
                        help="2: tready low in exactly the cycle after each transfer")
    parser.add_argument("--fifo-depth", type=int, help="two lanes: FIFO entries and credits in place of 12")
    parser.add_argument("--credit-delay", type=int, help="two lanes: cycles by which every credit returns late")
    args = parser.parse_args()

    two_lane_plant = args.fifo_depth is not None or args.credit_delay is not None
    if args.lanes == 2 and args.fault:
        sys.exit("ready watch: FAIL cannot run: --fault shortens the four-lane FIFO; at two lanes use "
                 "--fifo-depth or --credit-delay")
    if two_lane_plant and args.lanes != 2:
        sys.exit("ready watch: FAIL cannot run: --fifo-depth and --credit-delay need --lanes 2")
    if (args.fifo_depth is not None and args.fifo_depth < 1) or (args.credit_delay is not None and args.credit_delay < 1):
        sys.exit("ready watch: FAIL cannot run: --fifo-depth and --credit-delay take a positive count")

    if args.lanes == 2:
        top_file = os.path.join(args.source, "rtl", "guillemot_dfu.sv")
        if not os.path.isfile(top_file) or not re.search(r"^  parameter int LANES = 2$", open(top_file).read(), re.M):
            sys.exit(f"ready watch: FAIL cannot run: {top_file} does not set LANES to 2")

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    if two_lane_plant:
        source = plant_two_lane(args.source, work, args.fifo_depth, args.credit_delay)
    else:
        source = shorten_fifo(args.source, work) if args.fault else os.path.abspath(args.source)
    wrapper, top = (TWO_LANE_WRAPPER, "ready_watch_two_lanes_tb") if args.lanes == 2 else (WRAPPER, "ready_watch_tb")
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(source_list(source, wrapper)) + "\n")

    # Run the subframe-major test with the wrapper on top
    command = args.simulator.format(files=file_list, top=top).split()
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
    elif two_lane_plant:
        print(f"ready watch: bench {'passed' if bench_passed else 'failed'} on the planted copy")
    elif not bench_passed:
        print("ready watch: FAIL the bench did not pass")
        sys.exit(1)
    sys.exit(0 if watch_passed else 1)


if __name__ == "__main__":
    main()
