"""Shared steps of the formal proofs"""

import os
import re
import shutil
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


class ProofError(Exception):
    """A step that could not run, which fails the proof."""


def say(name, text):
    print(f"{name}: {text}", flush=True)


def finish(name, passed, text, could_run=True):
    """Print the verdict and exit: 0 on a pass, 1 on a failed proof, 2 when it could not decide."""
    say(name, f"{'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else (1 if could_run else 2))


def require_files(folder, names):
    paths = []
    for file_name in names:
        path = os.path.join(folder, file_name)
        if not os.path.isfile(path):
            raise ProofError(f"{path} is missing")
        paths.append(os.path.abspath(path))
    return paths


def run_tool(command, log_path, timeout, cwd=None):
    """Run a command with a time limit, its output going to the log as it comes; return its
    exit code (None after the time limit), output and seconds."""
    start = time.time()
    env = dict(os.environ, TMPDIR="/tmp")
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=cwd, env=env, stdout=log, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    with open(log_path) as log:
        output = log.read()
    if code is None:
        output += f"\n(stopped after {timeout} s)\n"
    return code, output, time.time() - start


def run_yosys(script_path, log_path, timeout):
    """Run a Yosys script; return its exit code, its whole log and seconds."""
    if os.path.exists(log_path):
        os.remove(log_path)
    code, output, seconds = run_tool(["yosys", "-q", "-l", log_path, "-s", script_path],
                                     log_path + ".stdout", timeout)
    if code is None:
        raise ProofError(f"yosys stopped after {timeout} s, see {log_path}")
    log = open(log_path).read() if os.path.exists(log_path) else output
    return code, log, seconds


def replace_once(text, pattern, replacement, where):
    """Apply one regular-expression edit that must match exactly once."""
    matches = list(re.finditer(pattern, text, flags=re.MULTILINE))
    if len(matches) != 1:
        raise ProofError(f"{where}: the edit matches {len(matches)} places, not one: {pattern}")
    return text[:matches[0].start()] + matches[0].expand(replacement) + text[matches[0].end():]


def copy_sources(folder, names, target):
    os.makedirs(target, exist_ok=True)
    copies = []
    for path in require_files(folder, names):
        copy = os.path.join(target, os.path.basename(path))
        shutil.copyfile(path, copy)
        copies.append(copy)
    return copies
