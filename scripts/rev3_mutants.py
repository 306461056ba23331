#!/usr/bin/env python3
"""Mutants of revision 3's new logic against the bench"""

import argparse
import os
import re
import shutil
import subprocess
import sys

FLAG = "      reserved_seen <= beat_reserved || (reserved_seen && !late_status);\n"
CONFIG = "  assign is_config = accepted && in_user[1:0] == dfu_pkg::BEAT_CONFIG;\n"
STATUS = "  assign is_status = accepted && in_user[1:0] == dfu_pkg::BEAT_STATUS_REQ;\n"
CONFIG_WIDE = ("  assign is_config = accepted && (in_user[1:0] == dfu_pkg::BEAT_CONFIG"
               " || in_user[1:0] == dfu_pkg::BEAT_RESERVED);\n")
STATUS_WIDE = ("  assign is_status = accepted && (in_user[1:0] == dfu_pkg::BEAT_STATUS_REQ"
               " || in_user[1:0] == dfu_pkg::BEAT_RESERVED);\n")

# Each mutant is a list of (file, text, replacement), every text found exactly once
MUTANTS = {
    "clear_wins": [("rtl/dfu_egress.sv", FLAG,
                    "      reserved_seen <= (beat_reserved || reserved_seen) && !late_status;\n")],
    "pair_on_decode": [("rtl/dfu_ingress.sv", CONFIG, CONFIG_WIDE), ("rtl/dfu_ingress.sv", STATUS, STATUS_WIDE)],
    "pair_on_config": [("rtl/dfu_ingress.sv", CONFIG, CONFIG_WIDE)],
    "pair_on_status": [("rtl/dfu_ingress.sv", STATUS, STATUS_WIDE)],
    "late_stage_impure": [
        ("rtl/dfu_egress.sv", "      late_config <= beat_config && !beat_status;\n", "      late_config <= beat_config;\n"),
        ("rtl/dfu_egress.sv", "      late_status <= beat_status && !beat_config;\n", "      late_status <= beat_status;\n")],
    "no_flag_reset": [("rtl/dfu_egress.sv",
                       "    if (rst) begin\n      reserved_seen <= 1'b0;\n    end else begin\n" + FLAG + "    end\n",
                       FLAG.replace("      ", "    ", 1))],
}


def run_bench(source, work, name, period_ns):
    """Run every bench run in a copy of the sources, and return the exit status and the failing runs."""
    log = os.path.join(work, f"{name}.log")
    environment = dict(os.environ, BENCH_BUILD=os.path.join(work, name, "build"), BENCH_PERIOD_NS=period_ns)
    with open(log, "w") as handle:
        status = subprocess.call(["bash", "scripts/run_bench.sh"], cwd=source, env=environment,
                                 stdout=handle, stderr=subprocess.STDOUT)
    text = open(log).read()
    failing = re.findall(r"^run_bench: test=(\S+)\s+FAIL", text, re.M)
    passing = re.findall(r"^run_bench: test=(\S+)\s+PASS", text, re.M)
    return status, failing, passing, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="revision 3's sources (rtl, tb, tests, scripts)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--period-ns", default="0.8")
    args = parser.parse_args()
    source = os.path.abspath(args.source)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # Run the unchanged copy first: every run must pass
    status, failing, passing, log = run_bench(source, work, "unchanged", args.period_ns)
    print(f"rev3 mutants: unchanged sources: {len(passing)} runs pass, {len(failing)} fail (exit {status})", flush=True)
    if status != 0 or failing or not passing:
        print(f"rev3 mutants: FAIL the unchanged bench does not pass, see {log}")
        return 1

    # Each mutant must make some run fail
    survivors = []
    for name, edits in MUTANTS.items():
        copy = os.path.join(work, name, "src")
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(source, copy, ignore=shutil.ignore_patterns("__pycache__"))
        for path, old, new in edits:
            full = os.path.join(copy, path)
            text = open(full).read()
            if text.count(old) != 1:
                print(f"rev3 mutants: FAIL cannot run: {name}: the text to change is in {path} {text.count(old)} times")
                return 2
            open(full, "w").write(text.replace(old, new))
        status, failing, passing, log = run_bench(copy, work, name, args.period_ns)
        killed = status != 0 and bool(failing)
        if not killed:
            survivors.append(name)
        print(f"rev3 mutants: {name:<18} {'killed by ' + ', '.join(failing) if killed else 'SURVIVES'}"
              f" ({len(passing)} runs pass, exit {status}, {log})", flush=True)

    if survivors:
        print(f"rev3 mutants: FAIL {len(survivors)} of {len(MUTANTS)} mutants survive: {' '.join(survivors)}")
        return 1
    print(f"rev3 mutants: PASS all {len(MUTANTS)} mutants of the new logic are killed by the bench")
    return 0


if __name__ == "__main__":
    sys.exit(main())
