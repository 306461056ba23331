"""Gate netlist reading and cell models for the own sign-off checks."""

import glob
import os
import re
import shutil
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
MODEL_DIR = os.path.join(PLATFORM, "verilog", "stdcell")
PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SRAM_MODELS = ["rtl/models/dfu_fault_pkg.sv", "rtl/models/fakeregfile_128x64.sv"]
FLAVOURS = ("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_SRAM")
FLOP_PREFIXES = ("SDF", "DFF")
FLOP_SUFFIX = "_delayed"


class CheckError(Exception):
    """A check that cannot run."""


def require_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} {path} not found")
    return path


def strip_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Return the instances (master, name, pins) and the assigns of a flat netlist."""
    require_file(path, "netlist")
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule", text, re.S)
    if not body:
        raise CheckError(f"{path} holds no module")

    instances = []
    assigns = {}
    unread = 0
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|reg)\b", statement):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                unread += 1
                continue
            assigns[strip_name(match.group(1))] = strip_name(match.group(2))
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            unread += 1
            continue
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", connections, re.S):
            pins[pin] = strip_name(net) if not net.startswith("{") else net
        instances.append((master, strip_name(name), pins))
    if unread:
        raise CheckError(f"{unread} statements of {path} could not be read")
    return instances, assigns


def model_files():
    """Return the kit's RVT cell models, without the flop stand-ins that repeat them."""
    files = sorted(glob.glob(os.path.join(MODEL_DIR, "asap7sc7p5t_*_RVT_*.v")))
    files.append(os.path.join(MODEL_DIR, "empty.v"))
    for path in files:
        require_file(path, "cell model")
    if len(files) < 6:
        raise CheckError(f"cell models missing in {MODEL_DIR}")
    return files


def model_ports(files):
    """Map each RVT model to its ports and their directions."""
    ports = {}
    for path in files:
        text = open(path).read()
        for name, header, body in re.findall(r"module\s+(\w+)\s*(\([^)]*\))?\s*;(.*?)endmodule", text, re.S):
            directions = {}
            for direction, names in re.findall(r"\b(input|output)\s+([^;]+);", body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            order = [p.strip() for p in header.strip("()").split(",") if p.strip()] if header else []
            ports[name] = [(port, directions.get(port, "input")) for port in order]
    return ports


def is_flop(master):
    return master.startswith(FLOP_PREFIXES)


def write_flavour_models(masters, out_path):
    """Write a module for every master that has no model of its own name."""
    files = model_files()
    ports = model_ports(files)
    lines = ["// Cell wrappers for the gate simulations", "", "`timescale 1ns/1ps", ""]
    missing = []
    for master in sorted(masters):
        if not master.endswith(FLAVOURS) and not master.endswith("_ASAP7_75t_R"):
            continue
        twin = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", master)
        if twin not in ports:
            missing.append(master)
            continue
        if master == twin and not is_flop(master):
            continue
        names = [port for port, _ in ports[twin]]
        outputs = [port for port, direction in ports[twin] if direction == "output"]

        # Delay flop outputs by 10 ps, because clock buffers and gates
        # take no time here and a later flop would see the new value.
        name = master + FLOP_SUFFIX if is_flop(master) else master
        lines.append(f"module {name} ({', '.join(names)});")
        for port, direction in ports[twin]:
            lines.append(f"  {direction} {port};")
        if is_flop(master):
            for port in outputs:
                lines.append(f"  wire {port}_cell;")
            connections = ", ".join(f".{port}({port}_cell)" if port in outputs else f".{port}({port})"
                                    for port in names)
            lines.append(f"  {twin} model ({connections});")
            for port in outputs:
                lines.append(f"  assign #0.01 {port} = {port}_cell;")
        else:
            connections = ", ".join(f".{port}({port})" for port in names)
            lines.append(f"  {twin} model ({connections});")
        lines.append("endmodule")
        lines.append("")
    if missing:
        raise CheckError(f"no cell model for {', '.join(missing)}")
    os.makedirs(os.path.dirname(out_path), exist_ok=True)
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines))
    return files + [out_path]


def simulation_files(netlist_path, work_dir, instances):
    """Cell models, wrappers, SRAM model and a copy of the netlist, in compile order."""
    masters = {master for master, _, _ in instances}
    files = write_flavour_models(masters, os.path.join(work_dir, "cell_wrappers.v"))
    for model in SRAM_MODELS:
        files.append(require_file(os.path.join(PROJECT, model), "SRAM model"))

    # Point every flop at its delayed wrapper
    text = open(netlist_path).read()
    text, count = re.subn(r"^(\s*)((?:" + "|".join(FLOP_PREFIXES) + r")\w*_ASAP7_75t_\w+)(\s)",
                          r"\1\2" + FLOP_SUFFIX + r"\3", text, flags=re.M)
    if count == 0:
        raise CheckError(f"no flops found in {netlist_path}")
    copy = os.path.join(work_dir, "netlist.v")
    with open(copy, "w") as handle:
        handle.write(text)
    files.append(copy)
    return files


def run_simulator(command, file_list, top, work_dir, log_path, timeout_s):
    """Run the simulator command on a file list and return its exit code and log text."""
    if not command:
        raise CheckError("no simulator command given (SIM_FOUR_STATE from tools/sim.mk)")
    words = command.split()
    if shutil.which(words[0]) is None:
        raise CheckError(f"simulator {words[0]} not found")
    words = [w.replace("{files}", file_list).replace("{top}", top).replace("{work}", work_dir) for w in words]
    print(f"running: {' '.join(words)}", flush=True)
    try:
        result = subprocess.run(words, cwd=work_dir, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout_s)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation ran past {timeout_s} s")
    with open(log_path, "w") as handle:
        handle.write(result.stdout)
    return result.returncode, result.stdout


def finish(name, ok, figure):
    print(f"{name}: {'PASS' if ok else 'FAIL'} {figure}", flush=True)
    sys.exit(0 if ok else 1)


def cannot_run(name, error):
    print(f"{name}: FAIL cannot run: {error}", flush=True)
    sys.exit(2)
