#!/usr/bin/env python3
"""Judge the log of one run of the top-level testbench against the model's vectors.

The log must name the test and case, compare at least one vector with no
mismatch, hold no error, exactly one BENCH PASS and the simulator's exit
status 0. A run that compares no vector (--uncompared) must say so, and
every text given with --line must stand in some line of the log.

With --report, a sign-off report of the design and bench checks alone is
judged instead: verdict SIGNOFF PARTIAL, every check and bench item passed,
the design description read as it stands now, and each core and lane clock
at the given period.
"""

import argparse
import hashlib
import json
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


GRADE_CLOCK = re.compile(r"^clock/(core_clk|lane\d?_clk)$")


def judge_report(path, design, period_ns):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return [f"{path}: {error}"], 0
    problems = []
    if report.get("verdict") != "PARTIAL":
        problems.append(f"verdict {report.get('verdict')}, expected PARTIAL")
    checks = report.get("checks") or {}
    for name in ("design", "bench"):
        if name not in checks:
            problems.append(f"no {name} check")
    for name, check in checks.items():
        if check.get("status") != "pass":
            problems.append(f"check {name}: {check.get('status')}")
    items = (checks.get("bench") or {}).get("items") or []
    for item in items:
        if item.get("status") != "pass":
            problems.append(f"bench item {item.get('name')}: {item.get('status')}, {item.get('text')}")
    runs = sum(1 for item in items if item.get("name", "").startswith("run/"))
    if runs == 0:
        problems.append("no bench run")
    clocks = [item for item in items if GRADE_CLOCK.match(item.get("name", ""))]
    if not clocks:
        problems.append("no core or lane clock item")
    for item in clocks:
        if not item.get("text", "").startswith(f"period_ns is {period_ns:g};"):
            problems.append(f"{item['name']}: {item.get('text')}, expected period_ns {period_ns:g}")
    try:
        with open(design, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        problems.append(f"{design}: {error.strerror}")
    else:
        read = (report.get("inputs") or {}).get(design)
        if read is None:
            problems.append(f"the run did not read {design}")
        elif read != digest:
            problems.append(f"the run read another version of {design}")
    return problems, runs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", nargs="?")
    parser.add_argument("--test", help="the +test that the run must name")
    parser.add_argument("--uncompared", action="store_true", help="the run compares no vector with the model")
    parser.add_argument("--line", action="append", default=[], help="text that some line of the log must hold")
    parser.add_argument("--report", help="a sign-off report.json, judged in place of a log")
    parser.add_argument("--design", help="with --report, the design description that the run must have read")
    parser.add_argument("--period-ns", type=float, help="with --report, the core and lane clock period")
    args = parser.parse_args()

    if args.report:
        if args.log or not args.design or args.period_ns is None:
            parser.error("--report takes --design and --period-ns, and no log")
        problems, runs = judge_report(args.report, args.design, args.period_ns)
        if problems:
            for problem in problems[:20]:
                print(f"  {problem}")
            print(f"FAIL {args.report}: {len(problems)} problems")
            sys.exit(1)
        print(f"PASS {args.report}: design and {runs} bench runs passed at {args.period_ns:g} ns")
        return
    if not args.log or not args.test:
        parser.error("a log and --test are needed")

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
