#!/usr/bin/env python3
"""Judge logs of the main testbench run in the simulator.

Each log must hold exactly one BENCH PASS, no BENCH FAIL and no ERROR line,
the simulator's exit status 0, and every line given with --line.
"""

import argparse
import re
import sys

EXIT = re.compile(r"^simulator exit (\d+)$")


def judge(path, wanted):
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        return [f"{path}: {error.strerror}"]
    problems = []
    passed = 0
    status = None
    for line in lines:
        if line.strip() == "BENCH PASS":
            passed += 1
        elif "BENCH FAIL" in line or " ERROR " in line or re.search(r"[Ee]rror:|[Ff]atal", line):
            problems.append(line.strip())
        match = EXIT.match(line)
        if match:
            if status is not None:
                problems.append("repeated exit line")
            status = int(match.group(1))
    if status is None:
        problems.append("no simulator exit line")
    elif status != 0:
        problems.append(f"simulator exit {status}")
    if passed != 1:
        problems.append(f"{passed} BENCH PASS lines, expected one")
    for text in wanted:
        if not any(text in line for line in lines):
            problems.append(f"no line with '{text}'")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--line", action="append", default=[], help="text that a line of each log must hold")
    arguments = parser.parse_args()

    failed = 0
    for path in arguments.logs:
        problems = judge(path, arguments.line)
        if problems:
            failed += 1
            print(f"FAIL {path}: {len(problems)} problems")
            for problem in problems[:10]:
                print(f"  {problem}")
        else:
            print(f"pass {path}")
    if failed:
        print(f"FAIL bench: {failed} of {len(arguments.logs)} runs failed")
        sys.exit(1)
    print(f"PASS bench: {len(arguments.logs)} runs")


if __name__ == "__main__":
    main()
