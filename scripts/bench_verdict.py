#!/usr/bin/env python3
"""Judge the log of one run of the top-level testbench against the model's vectors.

The log must name the test and case, compare at least one vector with no
mismatch, hold no error, exactly one BENCH PASS and the simulator's exit
status 0.
"""

import argparse
import re
import sys

TEST = re.compile(r"^test (\S+) on case (\S+)$")
VECTORS = re.compile(r"^vectors (\d+), mismatches (\d+), gaps (\d+) in (\d+) cycles, stretches (\d+)$")
EXIT = re.compile(r"^simulator exit (\d+)$")


def judge(path, test):
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        return [f"{path}: {error.strerror}"], None
    problems = []
    named = None
    vectors = None
    status = None
    passes = 0
    for line in lines:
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
    elif vectors[0] == 0 or vectors[1] != 0:
        problems.append(f"{vectors[0]} vectors with {vectors[1]} mismatches")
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
    args = parser.parse_args()

    problems, vectors = judge(args.log, args.test)
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        print(f"FAIL {args.test}: {len(problems)} problems in {args.log}")
        sys.exit(1)
    print(f"PASS {args.test}: {vectors[0]} vectors in {vectors[2]} stretches as the model gives them")


if __name__ == "__main__":
    main()
