#!/usr/bin/env python3
"""Judge the log of tb/rsmp_meet_tb.sv, the requests that meet on one register or lane.

The log must hold each case below exactly once and passed, no error, the
bench's pass line and the simulator's exit status 0.
"""

import argparse
import re
import sys

CASES = [
    "lane_reset_reads",
    "skew_clear",
    "marker_closed",
    "underflow_clear",
    "slips_read",
    "slip_resync",
    "count_clear",
    "strobe_mismatch_clear",
    "sync_clear",
    "ctrl_keeps_arm",
    "ctrl_disarms",
    "ctrl_arms",
    "ctrl_arms_early",
    "last_count_load",
    "last_count_zero",
    "irq_mask_flag_set",
    "irq_mask_status_clear",
    "irq_mask_after_reset",
]

CASE = re.compile(r"^\[\d+\] CASE (\w+) (pass|fail)$")
COUNT = re.compile(r"^CASES (\d+) in (\d+) core cycles$")
EXIT = re.compile(r"^simulator exit (\d+)$")
ERROR_WORDS = re.compile(r"ERROR|BENCH FAIL|[Ee]rror:|[Ff]atal|[Aa]ssertion|watchdog")


def judge(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return [f"{path}: {error}"], {}, None
    errors = []
    seen = {}
    count = None
    status = None
    for line in lines:
        if " CASE " in line:
            match = CASE.match(line)
            if not match:
                errors.append(f"unparsed case line {line!r}")
            elif match.group(1) in seen:
                errors.append(f"case {match.group(1)} twice")
            else:
                seen[match.group(1)] = match.group(2)
        elif line.startswith("CASES "):
            match = COUNT.match(line)
            if not match or count is not None:
                errors.append(f"unparsed or repeated count line {line!r}")
            else:
                count = (int(match.group(1)), int(match.group(2)))
        elif line.startswith("simulator exit "):
            match = EXIT.match(line)
            if not match or status is not None:
                errors.append(f"unparsed or repeated exit line {line!r}")
            else:
                status = int(match.group(1))
        if ERROR_WORDS.search(line):
            errors.append(line.strip())

    if status is None:
        errors.append("no simulator exit line")
    elif status != 0:
        errors.append(f"simulator exit {status}")
    if count is None:
        errors.append("no count line")
    elif count[0] != len(seen):
        errors.append(f"the bench counted {count[0]} cases, the log holds {len(seen)}")
    if sum(1 for line in lines if line.strip() == "BENCH PASS") != 1:
        errors.append("no BENCH PASS line")
    for name in CASES:
        if name not in seen:
            errors.append(f"case {name} missing")
        elif seen[name] != "pass":
            errors.append(f"case {name} failed")
    for name in seen:
        if name not in CASES:
            errors.append(f"case {name} not in the list")
    return errors, seen, count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log")
    args = parser.parse_args()

    errors, seen, count = judge(args.log)
    passed = sum(1 for outcome in seen.values() if outcome == "pass")
    print(f"{args.log}: {passed} of {len(CASES)} cases passed" + (f" in {count[1]} core cycles" if count else ""))
    if errors:
        for error in errors[:30]:
            print(f"  {error}")
        print(f"FAIL requests that meet: {len(errors)} errors")
        sys.exit(1)
    print(f"PASS requests that meet: {len(CASES)} cases, each as the interface gives")


if __name__ == "__main__":
    main()
