#!/usr/bin/env python3
"""Run the top-level testbench at other clock phases and seeds, and judge every run.

Each run starts from a random state drawn from its seed, with the first edges
of the listed clocks delayed. It passes when the bench exits with status 0
within the time-out, its log shows the delayed first edges, compares vectors
with no mismatch, holds no error and ends with BENCH PASS.
"""

import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from bench_verdict import judge  # noqa: E402

CLOCKS = ("core", "hclk", "lane0", "lane1", "lane2", "lane3")
CASE = re.compile(r"^test (\S+) on case (\S+)$")
EDGES = re.compile(r"^first edges: core (\d+) ps, hclk (\d+) ps, lanes (\d+) (\d+) (\d+) (\d+) ps$")
ERRORS = re.compile(r"%Error|%Fatal|Assertion failed|Segmentation fault|Aborted|terminate called")
REPORT = re.compile(r"^- (S i m u l a t i o n|Verilator: |\S+:\d+: Verilog \$finish)")


def read_runs(path):
    runs = []
    problems = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        delays = {}
        try:
            test, seed = words[0], int(words[1])
            for word in words[2:]:
                clock, ps = word.split("=")
                if clock not in CLOCKS or clock in delays:
                    raise ValueError(clock)
                delays[clock] = int(ps)
        except (IndexError, ValueError):
            problems.append(f"{path}:{number}: unparsed run '{line}'")
            continue
        if any(run[0] == test and run[1] == seed for run in runs):
            problems.append(f"{path}:{number}: {test} seed {seed} listed twice")
        runs.append((test, seed, delays))
    if not runs and not problems:
        problems.append(f"{path}: no run listed")
    return runs, problems


def first_edges(case_folder):
    """the first edges of a case's clocks in ps, as its params.hex gives them"""
    words = []
    for line in open(case_folder / "params.hex"):
        line = line.strip()
        if line and not line.startswith("//"):
            words.append(int(line, 16))
    return {"core": words[5], "hclk": words[7], **{f"lane{k}": words[17 + 4 * k] for k in range(4)}}


def start(bench, test, seed, delays, period_ns, log, timeout_s, extra):
    command = [bench, f"+test={test}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    command += [f"+{clock}_phase_ps={ps}" for clock, ps in delays.items()]
    command += extra + [f"+period_ns={period_ns}"]
    log.with_suffix(".cmd").write_text(shlex.join(command) + "\n")
    began = time.monotonic()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout_s).returncode
            output.write(f"simulator exit {status}\n")
        except subprocess.TimeoutExpired:
            output.write(f"simulator time-out after {timeout_s} s\n")
        except OSError as error:
            output.write(f"simulator did not start: {error.strerror}\n")
    return time.monotonic() - began


def check_run(log, test, delays, case_root):
    problems, _ = judge(str(log), test)
    try:
        lines = open(log, errors="replace").read().splitlines()
    except OSError as error:
        return problems + [f"{log}: {error.strerror}"]
    for line in lines:
        if line.startswith("simulator time-out") or line.startswith("simulator did not start"):
            problems.append(line)
        elif ERRORS.search(line):
            problems.append(line.strip())

    # the bench's own last line, ahead of the simulator's report
    ending = [line for line in lines if line.strip() and not REPORT.match(line) and not line.startswith("simulator ")]
    if not ending or ending[-1] != "BENCH PASS":
        problems.append(f"the bench's last line is '{ending[-1] if ending else ''}', not BENCH PASS")
    if not any(line.startswith("- Verilator: $finish at") for line in lines):
        problems.append("no end of simulation at $finish")

    case = next((match.group(2) for match in map(CASE.match, lines) if match), None)
    edges = next((match for match in map(EDGES.match, lines) if match), None)
    if case is None or edges is None:
        problems.append("no case or first edges in the log")
    else:
        try:
            expected = first_edges(pathlib.Path(case_root) / case)
        except (OSError, ValueError, IndexError) as error:
            problems.append(f"case {case}: params.hex unreadable ({error})")
        else:
            seen = dict(zip(CLOCKS, map(int, edges.groups())))
            for clock in CLOCKS:
                if seen[clock] != expected[clock] + delays.get(clock, 0):
                    problems.append(f"first edge of {clock} at {seen[clock]} ps, "
                                    f"expected {expected[clock]} + {delays.get(clock, 0)} ps")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bench", required=True, help="the built testbench")
    parser.add_argument("--runs", required=True, help="the run list")
    parser.add_argument("--out", required=True, help="folder for the logs")
    parser.add_argument("--period-ns", required=True)
    parser.add_argument("--timeout-s", type=float, required=True, help="time-out of each run")
    parser.add_argument("--case-root", default="tests/cases/")
    args = parser.parse_args()

    runs, problems = read_runs(args.runs)
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"FAIL clock phases: the run list {args.runs} is not readable")
        sys.exit(1)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    extra = [f"+case_root={args.case_root}"] if args.case_root != "tests/cases/" else []
    rows = []
    failed = []
    for test, seed, delays in runs:
        log = out / f"{test}_s{seed}.log"
        log.unlink(missing_ok=True)
        seconds = start(args.bench, test, seed, delays, args.period_ns, log, args.timeout_s, extra)
        problems = check_run(log, test, delays, args.case_root)
        shown = ", ".join(f"{clock} {ps}" for clock, ps in delays.items())
        rows.append((test, seed, shown, f"{seconds:.1f} s", "fail" if problems else "pass"))
        if problems:
            failed.append((test, seed, log, problems))

    widths = [max(len(str(row[i])) for row in rows + [("run", "seed", "delays (ps)", "time", "verdict")])
              for i in range(5)]
    for row in [("run", "seed", "delays (ps)", "time", "verdict")] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    for test, seed, log, problems in failed:
        for problem in problems[:8]:
            print(f"  {problem}")
        print(f"FAIL {test} seed {seed}: {len(problems)} problems in {log}")
    if failed:
        print(f"FAIL clock phases: {len(failed)} of {len(rows)} runs failed")
        sys.exit(1)
    print(f"PASS clock phases: {len(rows)} of {len(rows)} runs pass")


if __name__ == "__main__":
    main()
