#!/usr/bin/env python3
"""Judge the logs of tb/rsmp_reset_tb.sv, one log for each random start state.

Every log must hold each case of the reset-crossing table exactly once, the
read outcomes of the table, a read of the nominal length, no error, the
bench's pass line and the simulator's exit status 0. The start states of the
runs must differ, or the random start was not in effect.
"""

import argparse
import re
import sys

READ_CYCLES = 7
# a read's acknowledge leaves the core half in cycle 3 at both grades, so core_rst_n from cycle 4 on ends it OKAY
CORE_RESET_OKAY_FROM = 4
MARKER_CYCLES = 8
WINDOW_CYCLES = 10
LANE_RESETS = [f"lane{lane}_rst_n" for lane in range(4)]

CASE = re.compile(r"^\[\d+\] CASE (\w+) (\w+) (\d) (\d+) (\w+)$")
# line kind: its first word and its whole form
PATTERNS = {
    "seed": ("seed ", re.compile(r"^seed (\d+): hclk first edge (\d+) ps, lane first edges (\d+) (\d+) (\d+) (\d+) ps$")),
    "start": ("START ", re.compile(r"^START hrdata ([0-9a-f]{8}) out_data ([0-9a-f]{24})$")),
    "read": ("READ_CYCLES ", re.compile(r"^READ_CYCLES (\d+)$")),
    "cases": ("CASES ", re.compile(r"^CASES (\d+) in (\d+) core cycles$")),
    "exit": ("simulator exit ", re.compile(r"^simulator exit (\d+)$")),
}
ERROR_WORDS = re.compile(r"ERROR|BENCH FAIL|[Ee]rror:|[Ff]atal|[Aa]ssertion|watchdog")


def read_outcome(reset, cycle):
    """Outcome of a read with the reset asserted in the given cycle (0 is the address phase)."""
    if reset in LANE_RESETS:
        return "OKAY"
    if reset == "core_rst_n":
        return "ERROR" if cycle < CORE_RESET_OKAY_FROM else "OKAY"
    return "RESET" if cycle < READ_CYCLES else "OKAY"


def expected_cases():
    cases = {("start", "all", 0, 0): "ERROR"}
    read_resets = [("hresetn", 0)] + [(name, lane) for lane, name in enumerate(LANE_RESETS)] + \
        [("core_rst_n", 0), ("all", 0)]
    for reset, lane in read_resets:
        for cycle in range(READ_CYCLES + 1):
            cases[("read", reset, lane, cycle)] = read_outcome(reset, cycle)
    for reset in ["hresetn", "core_rst_n", "lane", "all"]:
        for lane in range(4):
            name = LANE_RESETS[lane] if reset == "lane" else reset
            for cycle in range(MARKER_CYCLES):
                cases[("marker", name, lane, cycle)] = "done"
    for transfer in ["window_close", "window_open"]:
        resets = [("hresetn", 0), ("core_rst_n", 0), ("all", 0)] + \
            [(name, lane) for lane, name in enumerate(LANE_RESETS)]
        for reset, lane in resets:
            for cycle in range(WINDOW_CYCLES):
                cases[(transfer, reset, lane, cycle)] = "done"
    return cases


def judge_log(path, expected):
    """Return (seed, start state, cases seen, core cycles, errors) of one log."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return None, None, 0, 0, [f"{path}: {error}"]
    errors = []
    found = {}
    seen = {}
    for line in lines:
        if " CASE " in line:
            match = CASE.match(line)
            if not match:
                errors.append(f"{path}: unparsed case line {line!r}")
                continue
            transfer, reset, lane, cycle, outcome = match.groups()
            key = (transfer, reset, int(lane), int(cycle))
            if key in seen:
                errors.append(f"{path}: case {' '.join(map(str, key))} twice")
            seen[key] = outcome
            continue
        for kind, (word, pattern) in PATTERNS.items():
            if line.startswith(word):
                match = pattern.match(line)
                if not match:
                    errors.append(f"{path}: unparsed {kind} line {line!r}")
                elif kind in found:
                    errors.append(f"{path}: {kind} line twice")
                else:
                    found[kind] = match.groups()
                break
        if ERROR_WORDS.search(line):
            errors.append(f"{path}: {line.strip()}")

    for kind in PATTERNS:
        if kind not in found:
            errors.append(f"{path}: no {kind} line")
    if "exit" in found and found["exit"][0] != "0":
        errors.append(f"{path}: simulator exit {found['exit'][0]}")
    if "read" in found and int(found["read"][0]) != READ_CYCLES:
        errors.append(f"{path}: an undisturbed read took {found['read'][0]} cycles, {READ_CYCLES} expected")
    if "cases" in found and int(found["cases"][0]) != len(seen):
        errors.append(f"{path}: the bench counted {found['cases'][0]} cases, the log holds {len(seen)}")
    passes = [line for line in lines if line.strip() == "BENCH PASS"]
    if len(passes) != 1:
        errors.append(f"{path}: no BENCH PASS line")

    missing = [key for key in expected if key not in seen]
    extra = [key for key in seen if key not in expected]
    wrong = [key for key in expected if key in seen and seen[key] != expected[key]]
    for key in missing[:5]:
        errors.append(f"{path}: case {' '.join(map(str, key))} missing")
    for key in extra[:5]:
        errors.append(f"{path}: case {' '.join(map(str, key))} not in the table")
    for key in wrong[:5]:
        errors.append(f"{path}: case {' '.join(map(str, key))} ended {seen[key]}, the table gives {expected[key]}")
    if len(missing) > 5 or len(extra) > 5 or len(wrong) > 5:
        errors.append(f"{path}: {len(missing)} cases missing, {len(extra)} extra, {len(wrong)} with another outcome")

    seed = int(found["seed"][0]) if "seed" in found else None
    start = found.get("start")
    cycles = int(found["cases"][1]) if "cases" in found else 0
    return seed, start, len(seen), cycles, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    expected = expected_cases()
    all_errors = []
    seeds = {}
    total = 0
    for path in args.logs:
        seed, start, count, cycles, errors = judge_log(path, expected)
        all_errors += errors
        total += count
        print(f"{path}: seed {seed}, {count} of {len(expected)} cases in {cycles} core cycles, "
              f"{'pass' if not errors else f'{len(errors)} errors'}")
        if seed is not None:
            if seed in seeds:
                all_errors.append(f"{path}: seed {seed} also in {seeds[seed][0]}")
            for other, (other_path, other_start) in seeds.items():
                if start is not None and start == other_start:
                    all_errors.append(f"{path}: start state equal to that of {other_path}, so not random")
            seeds[seed] = (path, start)
    if len(args.logs) < 2:
        all_errors.append("fewer than two seeds, so the random start cannot be told from a fixed one")

    if all_errors:
        for error in all_errors[:30]:
            print(f"  {error}")
        print(f"FAIL reset crossings: {len(all_errors)} errors")
        sys.exit(1)
    print(f"PASS reset crossings: {total} cases from {len(args.logs)} random start states, each as the table gives")


if __name__ == "__main__":
    main()
