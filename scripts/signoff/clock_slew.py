#!/usr/bin/env python3
"""Clock-path slew at every clock-tree pin"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_skew  # noqa: E402
import layout  # noqa: E402
import netlist  # noqa: E402

NAME = "clock_slew"
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_pin_slew.tcl")


def sdc_text(path, seen=None):
    """Text of an SDC with every file that it sources, comments removed."""
    seen = seen if seen is not None else set()
    path = os.path.abspath(netlist.require_file(path, "constraints"))
    if path in seen:
        return ""
    seen.add(path)
    text = re.sub(r"#[^\n]*", "", open(path).read())
    folder = os.path.dirname(path)
    folders = {}
    for name, relative in re.findall(
            r"^\s*set\s+(\w+)\s+\[file normalize \[file join \[file dirname \[info script\]\] (\S+)\]\]", text, re.M):
        folders[name] = os.path.normpath(os.path.join(folder, relative))
    parts = [text]
    for target in re.findall(r"^\s*source\s+(.+?)\s*$", text, re.M):
        joined = re.match(r"\[file join \$(\w+) (\S+)\]", target)
        if joined:
            parts.append(sdc_text(os.path.join(folders.get(joined.group(1), folder), joined.group(2)), seen))
        elif re.match(r"^[\w./-]+$", target):
            candidate = target if os.path.isabs(target) else os.path.join(netlist.PROJECT, target)
            parts.append(sdc_text(candidate, seen))
        else:
            raise netlist.CheckError(f"cannot follow 'source {target}' in {path}")
    return "\n".join(parts)


def clock_path_limits(text):
    """The values of every set_max_transition -clock_path, in ps."""
    limits = []
    for command in re.findall(r"set_max_transition\b[^\n]*", text):
        if "-clock_path" not in command:
            continue
        value = re.search(r"set_max_transition\s+(?:-\w+\s+)*?(-?[\d.]+)\b", command)
        if not value:
            raise netlist.CheckError(f"cannot read the value of: {command.strip()}")
        limits.append(float(value.group(1)))
    return limits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc", action="append", required=True, help="one SDC a mode, named by its file")
    parser.add_argument("--spef-dir", default="")
    parser.add_argument("--spef", default="")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    # Find the clock-path slew limits, or say that none is set
    limits = {}
    for path in args.sdc:
        mode = os.path.splitext(os.path.basename(path))[0]
        found = clock_path_limits(sdc_text(path))
        print(f"{NAME}: mode {mode}: {len(found)} clock-path slew limits in {path}", flush=True)
        if found:
            limits[mode] = (path, min(found))
    if not limits:
        print(f"{NAME}: the SDC sets no clock-path slew limit (set_max_transition -clock_path)")
        print(f"{NAME}: PASS not applicable")
        return

    # List the clock-tree nets, from each clock port through repeaters and gates
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    design = layout.read_def(args.def_path, nets=True)
    cells = layout.clock_cells(design)
    tree_nets = set(design["clock_nets"])
    for net, members in design["nets"].items():
        if any(inst in cells for inst, _ in members) or any(
                inst == "PIN" and pin in layout.CLOCK_PORTS for inst, pin in members):
            tree_nets.add(net)
    net_file = os.path.join(args.work, "clock_nets.txt")
    with open(net_file, "w") as handle:
        handle.write("\n".join(sorted(tree_nets)) + "\n")
    print(f"{NAME}: {len(tree_nets)} clock-tree nets, {len(cells)} repeaters and gates", flush=True)

    routed = clock_skew.is_routed(args.def_path)
    failed = []
    worst = {}
    for mode, (path, limit) in sorted(limits.items()):
        for corner in clock_skew.CORNERS:
            spef = clock_skew.find_spef(args.spef_dir, corner) or (args.spef if os.path.isfile(args.spef) else "")
            rules = ""
            if routed and not spef:
                rules = netlist.require_file(os.path.join(netlist.PLATFORM, "rcx_patterns.rules"),
                                             "extraction rules")
            environment = dict(os.environ, CHECK_CORNER=corner, CHECK_DEF=os.path.abspath(args.def_path),
                               CHECK_SDC=os.path.abspath(path), CHECK_SPEF=os.path.abspath(spef) if spef else "",
                               CHECK_RCX=rules, CHECK_WORK=args.work, CHECK_NETS=net_file, PLATFORM_DIR=netlist.PLATFORM)
            log_path = os.path.join(args.work, f"{mode}_{corner}.log")
            print(f"{NAME}: timing mode {mode} at the {corner} corner, log {log_path}", flush=True)
            try:
                result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4", SCRIPT],
                                        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                        env=environment, cwd=netlist.PROJECT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise netlist.CheckError(f"mode {mode} at the {corner} corner ran past {args.timeout} s")
            open(log_path, "w").write(result.stdout)
            match = re.search(r"SLEW pins (\d+) unknown (\d+) worst (\S+) at (\S+)", result.stdout)
            if result.returncode != 0 or not match:
                print("\n".join(result.stdout.splitlines()[-10:]))
                raise netlist.CheckError(f"mode {mode} at the {corner} corner gave no slews")
            pins, unknown, slew, pin = int(match.group(1)), int(match.group(2)), float(match.group(3)), match.group(4)
            if unknown:
                raise netlist.CheckError(f"{unknown} of {pins} clock-tree pins have no slew in mode {mode}")
            over = slew > limit
            print(f"{NAME}: {mode} {corner}: worst {slew:.1f} ps at {pin} of {pins} pins, "
                  f"limit {limit:.1f} ps{' OVER' if over else ''}")
            worst[(mode, corner)] = slew
            if over:
                failed.append(f"{mode} {corner}")

    figures = ", ".join(f"{mode} {corner} {slew:.1f} ps" for (mode, corner), slew in sorted(worst.items()))
    netlist.finish(NAME, not failed, f"worst clock-tree slew {figures}" + (f", over in {failed}" if failed else ""))


if __name__ == "__main__":
    try:
        main()
    except netlist.CheckError as error:
        netlist.cannot_run(NAME, error)
