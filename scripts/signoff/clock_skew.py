#!/usr/bin/env python3
"""Core clock skew at the slow and fast corners"""

import argparse
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

NAME = "clock_skew"
LIMIT_PS = 80.0
CORNERS = ["slow", "fast"]
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_arrival.tcl")


def find_spef(spef_dir, corner):
    """Pick the extracted SPEF of a corner from the sign-off run folder, if there is one."""
    if not spef_dir or not os.path.isdir(spef_dir):
        return ""
    matches = [path for path in glob.glob(os.path.join(spef_dir, "*.spef"))
               if re.search({"slow": r"(slow|SS|WC|max)", "fast": r"(fast|FF|BC|min)"}[corner],
                            os.path.basename(path))]
    return sorted(matches)[0] if matches else ""


def is_routed(def_path):
    """True where a signal net in the NETS section carries wires."""
    in_nets = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                return False
            elif in_nets and "ROUTED" in line:
                return True
    return False


def corner_arrivals(name, args):
    """Time the core clock at every sink, one session a corner, and return each corner's spread figures."""
    sessions = {}
    routed = is_routed(args.def_path)
    for corner in CORNERS:
        spef = find_spef(args.spef_dir, corner) or (args.spef if os.path.isfile(args.spef) else "")
        rules = ""
        if routed and not spef:
            rules = netlist.require_file(os.path.join(netlist.PLATFORM, "rcx_patterns.rules"), "extraction rules")
        environment = dict(os.environ, CHECK_CORNER=corner, CHECK_DEF=os.path.abspath(args.def_path),
                           CHECK_SDC=os.path.abspath(args.sdc), CHECK_SPEF=os.path.abspath(spef) if spef else "",
                           CHECK_RCX=rules, CHECK_WORK=args.work, CHECK_MUTATE=args.mutate or "", PLATFORM_DIR=netlist.PLATFORM)
        log_path = os.path.join(args.work, f"{corner}.log")
        print(f"{name}: timing the {corner} corner, log {log_path}", flush=True)
        log = open(log_path, "w")
        sessions[corner] = (subprocess.Popen(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2",
                                              SCRIPT], stdout=log, stderr=subprocess.STDOUT,
                                             env=environment, cwd=netlist.PROJECT), log_path)

    figures = {}
    for corner, (process, log_path) in sessions.items():
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            raise netlist.CheckError(f"the {corner} corner ran past {args.timeout} s")
        text = open(log_path).read()
        for line in text.splitlines():
            if line.startswith(("mutation:", "parasitics:", "sinks:", "earliest:", "latest:", "mean:")):
                print(f"{name}: {corner}: {line}")
        match = re.search(r"ARRIVAL corner \w+ sinks (\d+) unreached (\d+) min (\S+) max (\S+) mean (\S+)", text)
        if code != 0 or not match:
            print("\n".join(text.splitlines()[-10:]))
            raise netlist.CheckError(f"the {corner} corner gave no arrivals (exit {code})")
        sinks, unreached = int(match.group(1)), int(match.group(2))
        if unreached:
            raise netlist.CheckError(f"{unreached} of {sinks} sinks have no clock arrival at the {corner} corner")
        figures[corner] = {"sinks": sinks, "min": float(match.group(3)), "max": float(match.group(4)),
                           "mean": float(match.group(5))}
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef-dir", default="", help="folder with one extracted SPEF a corner")
    parser.add_argument("--spef", default="", help="one SPEF for both corners, where the folder has none")
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit-ps", type=float, default=LIMIT_PS)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--mutate", choices=["late-sram"], help="load one SRAM clock net with 200 fF")
    args = parser.parse_args()

    netlist.require_file(args.def_path, "layout")
    netlist.require_file(args.sdc, "constraints")
    netlist.require_file(SCRIPT, "arrival script")
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    print(f"{NAME}: {args.def_path} ({'routed' if is_routed(args.def_path) else 'not routed'}), "
          f"limit {args.limit_ps:.0f} ps", flush=True)

    figures = corner_arrivals(NAME, args)
    spreads = {}
    for corner in CORNERS:
        spreads[corner] = figures[corner]["max"] - figures[corner]["min"]
        print(f"{NAME}: {corner}: spread {spreads[corner]:.1f} ps over {figures[corner]['sinks']} sinks", flush=True)

    worst = max(spreads, key=spreads.get)
    figures = ", ".join(f"{corner} {spreads[corner]:.1f} ps" for corner in CORNERS)
    netlist.finish(NAME, spreads[worst] <= args.limit_ps,
                   f"core clock skew {figures} (limit {args.limit_ps:.0f} ps)")


if __name__ == "__main__":
    try:
        main()
    except netlist.CheckError as error:
        netlist.cannot_run(NAME, error)
