#!/usr/bin/env python3
"""Judge the log of one run of the top-level testbench against the model's vectors.

The log must name the test and case, compare at least one vector with no
mismatch, hold no error, exactly one BENCH PASS and the simulator's exit
status 0. A run that compares no vector (--uncompared) must say so, and
every text given with --line must stand in some line of the log.
"""

import argparse
import re
import sys

TEST = re.compile(r"^test (\S+) on case (\S+)$")
VECTORS = re.compile(r"^vectors (\d+), mismatches (\d+), gaps (\d+) in (\d+) cycles, stretches (\d+)$")
EXIT = re.compile(r"^simulator exit (\d+)$")


def judge(path, test, uncompared=False, wanted=()):
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        return [f"{path}: {error.strerror}"], None
    problems = []
    named = None
    vectors = None
    status = None
    passes = 0
    unchecked = False
    for line in lines:
        if line.startswith("samples near search jumps: not checked, as no vector was compared"):
            unchecked = True
        match = TEST.match(line)
        if match:
            named = match.group(1)
        match = VECTORS.match(line)
        if match:
            vectors = (int(match.group(1)), int(match.group(2)), int(match.group(5)))
        match = EXIT.match(line)
        if match:
            status = int(match.group(1))
        if line == "BENCH PASS":
            passes += 1
        elif line.startswith("BENCH FAIL") or " ERROR " in line:
            problems.append(line.split("] ", 1)[-1])

    if named != test:
        problems.append(f"the log runs test {named}, expected {test}")
    if vectors is None:
        problems.append("no vector count")
    elif uncompared and not unchecked:
        problems.append("the run compared vectors, expected none")
    elif not uncompared and (vectors[0] == 0 or vectors[1] != 0):
        problems.append(f"{vectors[0]} vectors with {vectors[1]} mismatches")
    for text in wanted:
        if not any(text in line for line in lines):
            problems.append(f"no line with '{text}'")
    if status is None:
        problems.append("no exit status of the simulator")
    elif status != 0:
        problems.append(f"simulator exit {status}")
    if passes != 1:
        problems.append(f"{passes} BENCH PASS lines, expected one")
    return problems, vectors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log")
    parser.add_argument("--test", required=True, help="the +test that the run must name")
    parser.add_argument("--uncompared", action="store_true", help="the run compares no vector with the model")
    parser.add_argument("--line", action="append", default=[], help="text that some line of the log must hold")
    args = parser.parse_args()

    problems, vectors = judge(args.log, args.test, args.uncompared, args.line)
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        print(f"FAIL {args.test}: {len(problems)} problems in {args.log}")
        sys.exit(1)
    if args.uncompared:
        print(f"PASS {args.test}: no error, no vector compared")
    else:
        print(f"PASS {args.test}: {vectors[0]} vectors in {vectors[2]} stretches as the model gives them")


if __name__ == "__main__":
    main()
