#!/usr/bin/env python3
"""Compare two sign-off builds"""

import argparse
import hashlib
import json
import pathlib
import sys

CONFIGS = {
    "guillemot_dfu": "flow",
    "guillemot_dfu_eco": "eco/flow",
    "guillemot_dfu_1g25": "1g25/flow",
    "guillemot_dfu_1g25r": "1g25r/flow",
    "guillemot_dfu_1g25m": "1g25m/flow",
    "guillemot_dfu_2lane": "2lane/flow",
}

# Figures that measure the machine rather than the design
RUN_TIME_SUFFIXES = ("_s", "_seconds")


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def load_report(build, config):
    path = build / "signoff" / config / "report.json"
    if not path.is_file():
        raise FileNotFoundError(f"{path} missing")
    return json.loads(path.read_text())


def compare(reference, candidate):
    differences = []
    for config, flow in CONFIGS.items():
        # Final DEF of each release
        defs = [build / flow / "results" / "6_final.def" for build in (reference, candidate)]
        for path in defs:
            if not path.is_file():
                raise FileNotFoundError(f"{path} missing")
        same_def = digest(defs[0]) == digest(defs[1])
        print(f"compare builds: {config}: final DEF {'identical' if same_def else 'DIFFERS'}")
        if not same_def:
            differences.append(f"{config} DEF")

        # Verdict, checks and figures of sign-off's report
        old, new = load_report(reference, config), load_report(candidate, config)
        if old["verdict"] != new["verdict"]:
            differences.append(f"{config} verdict {old['verdict']} -> {new['verdict']}")
        old_checks = {name: check.get("status") for name, check in old["checks"].items()}
        new_checks = {name: check.get("status") for name, check in new["checks"].items()}
        if old_checks != new_checks:
            differences.append(f"{config} check status")
        keys = sorted(set(old["figures"]) | set(new["figures"]))
        changed = []
        for key in keys:
            if key.endswith(RUN_TIME_SUFFIXES):
                continue
            if old["figures"].get(key) != new["figures"].get(key):
                changed.append(f"{key} {old['figures'].get(key)} -> {new['figures'].get(key)}")
        compared = sum(not key.endswith(RUN_TIME_SUFFIXES) for key in keys)
        print(f"compare builds: {config}: verdict {new['verdict']}, {len(new_checks)} checks, "
              f"{compared} figures compared, {len(changed)} differ")
        for line in changed:
            print(f"compare builds: {config}:   {line}")
        differences += [f"{config} {line}" for line in changed]
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=pathlib.Path, help="build folder of the earlier run")
    parser.add_argument("candidate", type=pathlib.Path, help="build folder of the later run")
    args = parser.parse_args()
    try:
        differences = compare(args.reference, args.candidate)
    except (OSError, KeyError, ValueError) as error:
        print(f"compare builds: FAIL cannot run: {error}")
        return 2
    if differences:
        print(f"compare builds: FAIL {len(differences)} differences")
        return 1
    print("compare builds: PASS every final DEF identical, every verdict, check status and figure the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
