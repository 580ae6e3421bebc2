#!/usr/bin/env python3
"""Cases with shifted lane clock phases, and the verdict of the runs with the
bench model of the synchronizer that takes up each change one edge late at
random."""

import argparse
import copy
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import expect  # noqa: E402
import stimulus  # noqa: E402

SYNC_LINE = re.compile(r"^SYNC (\S+) changes (\d+) delayed (\d+)$")
EXIT_LINE = re.compile(r"^simulator exit (\d+)$")


def make_cases(names, shifts, out, case_root):
    """Every lane clock of each case moved later by each shift, with the
    stimulus and the model's expectation made again for it."""
    os.makedirs(out, exist_ok=True)
    for name in names:
        with open(os.path.join(case_root, name, "case.json")) as handle:
            original = json.load(handle)
        for shift in shifts:
            case = copy.deepcopy(original)
            for clock in case["clocks"]["lane_clk"]:
                clock["first_edge_ps"] += shift
            case["name"] = f"{name}_{shift}"
            folder = os.path.join(out, case["name"])
            os.makedirs(folder, exist_ok=True)
            with open(os.path.join(folder, "case.json"), "w") as handle:
                json.dump(case, handle, indent=2)
                handle.write("\n")
            stimulus.generate(folder)
            expect.generate(folder)
            print(f"case {case['name']}: lane clocks {shift} ps later")


def judge_log(path, jitter):
    """Problems of one run, an empty list when it passed."""
    if not os.path.exists(path):
        return ["no log"], 0, 0
    problems = []
    passed = failed = 0
    exit_code = None
    changes = delayed = 0
    syncs = 0
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                passed += 1
            elif line.startswith("BENCH FAIL"):
                failed += 1
                problems.append(line)
            elif line.startswith("[") and " ERROR " in line:
                problems.append(line.split("] ", 1)[-1])
            match = EXIT_LINE.match(line)
            if match:
                exit_code = int(match.group(1))
            match = SYNC_LINE.match(line)
            if match:
                syncs += 1
                changes += int(match.group(2))
                delayed += int(match.group(3))
    if exit_code is None:
        problems.append("no exit status of the simulator")
    elif exit_code != 0:
        problems.append(f"simulator exit {exit_code}")
    if passed != 1 or failed:
        problems.append(f"{passed} BENCH PASS and {failed} BENCH FAIL lines, expected one pass")
    if syncs == 0:
        problems.append("no SYNC line, the synchronizer model did not run")
    elif changes == 0:
        problems.append("no synchronizer input changed")
    elif jitter and delayed == 0:
        problems.append("the synchronizer model delayed no change")
    elif not jitter and delayed:
        problems.append(f"the synchronizer model delayed {delayed} changes with the delay off")
    return problems, changes, delayed


def judge(logs, jitter):
    failures = 0
    for path in logs:
        name = os.path.splitext(os.path.basename(path))[0]
        problems, changes, delayed = judge_log(path, jitter)
        if problems:
            failures += 1
            print(f"FAIL {name}: {problems[0]}")
            for problem in problems[1:6]:
                print(f"  {problem}")
        else:
            print(f"pass {name}: {delayed} of {changes} synchronizer changes taken one edge late")
    print(f"{len(logs) - failures} of {len(logs)} runs passed")
    if failures:
        print(f"FAIL sync jitter: {failures} runs failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cases = commands.add_parser("cases", help="write the shifted cases")
    cases.add_argument("--case", nargs="+", required=True)
    cases.add_argument("--shift-ps", nargs="+", type=int, required=True)
    cases.add_argument("--out", required=True)
    cases.add_argument("--case-root", default=os.path.join(ROOT, "tests", "cases"),
                       help="folder of the cases to shift (default tests/cases)")
    verdict = commands.add_parser("judge", help="judge the run logs")
    verdict.add_argument("logs", nargs="+")
    verdict.add_argument("--no-jitter", action="store_true", help="the model was run with the delay off")
    arguments = parser.parse_args()
    if arguments.command == "cases":
        make_cases(arguments.case, arguments.shift_ps, arguments.out, arguments.case_root)
        return 0
    return judge(arguments.logs, not arguments.no_jitter)


if __name__ == "__main__":
    sys.exit(main())
