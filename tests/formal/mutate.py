#!/usr/bin/env python3
"""Mutated copies of the RTL"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import formal_flow as flow  # noqa: E402

# A mutant of one instance among several is written with a MUTANT parameter
# that only that instance sets, so that its hierarchy keeps the original names.
LANE_PARAMETER = [
    ("dfu_lane.sv", r"(parameter int LANES = 2,)", r"\1\n  parameter bit MUTANT = 1'b0,"),
    ("dfu_lane.sv", r"(dfu_accumulate #\(\n\s*\.NB \(NB\))", r"\1,\n    .MUTANT (MUTANT)"),
    ("guillemot_dfu.sv", r"(dfu_lane #\(\n\s*\.LANES \(LANES\))", r"\1,\n      .MUTANT (lane == 0)"),
    ("dfu_accumulate.sv", r"(parameter int NB = 4)", r"\1,\n  parameter bit MUTANT = 1'b0"),
]

MUTATIONS = {
    # bit 4 of the low partial product stuck at 1 in the adder of q_product
    "survivor8": [
        ("dfu_variance.sv", r"(assign q_product = \{\{6\{q_low_8\[20\]\}\}, )q_low_8(\} \+ \{q_high_8, 7'd0\};)",
         r"\1q_low_8[20:5], 1'b1, q_low_8[3:0]\2"),
    ],
    # bit 7, the first bit that the high partial product reaches
    "survivor8_fault": [
        ("dfu_variance.sv", r"(assign q_product = \{\{6\{q_low_8\[20\]\}\}, )q_low_8(\} \+ \{q_high_8, 7'd0\};)",
         r"\1q_low_8[20:8], 1'b1, q_low_8[6:0]\2"),
    ],
    # 'token_valid || stage_valid' stuck at 1 in the data gate enable of lane 0
    "survivor95": LANE_PARAMETER + [
        ("dfu_accumulate.sv", r"\.enable(\s+)\(token_valid \|\| stage_valid \|\| result_valid\)",
         r".enable\1((MUTANT ? 1'b1 : (token_valid || stage_valid)) || result_valid)"),
    ],
    "survivor95_fault": LANE_PARAMETER + [
        ("dfu_accumulate.sv", r"\.enable(\s+)\(token_valid \|\| stage_valid \|\| result_valid\)",
         r".enable\1((MUTANT ? 1'b0 : (token_valid || stage_valid)) || result_valid)"),
    ],
    # the reset of the lane valid bit lost, and forced on for the fault
    "survivor96": [
        ("dfu_ingress.sv", r"if \(rst\) begin(\s*)lane_valid <= 1'b0;", r"if (1'b0) begin\1lane_valid <= 1'b0;"),
    ],
    "survivor96_fault": [
        ("dfu_ingress.sv", r"if \(rst\) begin(\s*)lane_valid <= 1'b0;", r"if (1'b1) begin\1lane_valid <= 1'b0;"),
    ],
}


def module_names(paths):
    names = []
    for path in paths:
        names += re.findall(r"^\s*module\s+(\w+)", open(path).read(), flags=re.MULTILINE)
    return names


def write_mutant(rtl, files, mutation, target, prefix, wrappers=()):
    """Copy the files and the wrappers around them, apply the mutation and give every module the prefix."""
    copies = flow.copy_sources(rtl, files, target)
    for path in wrappers:
        copies += flow.copy_sources(os.path.dirname(path), [os.path.basename(path)], target)
    by_name = {os.path.basename(path): path for path in copies}
    for file_name, pattern, replacement in MUTATIONS[mutation]:
        if file_name not in by_name:
            raise flow.ProofError(f"{mutation}: {file_name} is not among the copied files")
        path = by_name[file_name]
        text = flow.replace_once(open(path).read(), pattern, replacement, f"{mutation}, {file_name}")
        with open(path, "w") as handle:
            handle.write(text)

    names = module_names(copies)
    for path in copies:
        text = open(path).read()
        for name in names:
            text = re.sub(rf"\b{name}\b", prefix + name, text)
        with open(path, "w") as handle:
            handle.write(text)
    return copies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--mutation", required=True, choices=sorted(MUTATIONS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="mutant_")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    for path in write_mutant(args.rtl, args.files, args.mutation, args.out, args.prefix):
        print(path)


if __name__ == "__main__":
    try:
        main()
    except flow.ProofError as error:
        flow.finish("mutate", False, str(error), could_run=False)
