#!/usr/bin/env python3
"""Writes a sign-off configuration of one level at another speed grade.

The copy keeps the level's configuration and limits, and changes only the
design description: the core and lane clocks take the grade's period, and
every bench run reads the grade's case root in place of its own. It serves the function checks
(design, bench, gatesim, coverage, mutants); its layout files are the
release's."""

import argparse
import json
import os
import re
import sys

GRADE_CLOCKS = re.compile(r"^(core_clk|lane\d?_clk)$")


def fail(message):
    sys.exit(f"grade_config: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config", help="the level's sign-off configuration")
    parser.add_argument("--period", type=float, required=True, help="core and lane clock period, ns")
    parser.add_argument("--case-root", required=True, help="the grade's case root, with a trailing /")
    parser.add_argument("--out", required=True, help="folder for the copies, under the build folder")
    args = parser.parse_args()

    with open(args.config) as handle:
        config = handle.read()
    match = re.search(r'^design = "([^"]+)"$', config, re.M)
    if not match:
        fail(f"{args.config} names no design")
    with open(match.group(1)) as handle:
        design = json.load(handle)
    if not os.path.isdir(args.case_root):
        fail(f"no case root {args.case_root}")

    changed = 0
    for clock in design["clocks"]:
        if GRADE_CLOCKS.match(clock["port"]):
            clock["period_ns"] = args.period
            clock["target_ns"] = args.period
            changed += 1
    if changed == 0 or not GRADE_CLOCKS.match(design["clocks"][0]["port"]):
        fail("the first clock must be a core or lane clock")
    runs = design["bench"]["plusargs"]
    case_root = re.compile(r"\s*\+case_root=\S*")
    if any(len(case_root.findall(run)) > 1 for run in runs):
        fail("a bench run names more than one case root")
    design["bench"]["plusargs"] = [f"{case_root.sub('', run)} +case_root={args.case_root}" for run in runs]

    os.makedirs(args.out, exist_ok=True)
    name = os.path.basename(match.group(1))
    design_path = os.path.join(args.out, name)
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    config = config.replace(match.group(0), f'design = "{design_path}"')
    with open(os.path.join(args.out, os.path.basename(args.config)), "w") as handle:
        handle.write(config)
    print(f"{args.config}: {changed} clocks at {args.period} ns, {len(runs)} runs from {args.case_root}")


if __name__ == "__main__":
    main()
