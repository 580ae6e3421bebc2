#!/usr/bin/env python3
"""Judges the report of every timed path between two clocks in one mode."""

import argparse
import re
import sys

LINE = re.compile(r"^(max|min)\s+(\S+)\s+(\S+)\s+(bound|synchronous|other)\s+(-?[\d.]+|INF|-INF)\s+(\S+)\s+(\S+) -> (\S+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--mode", required=True, choices=["func", "shift"])
    args = parser.parse_args()

    failures = []
    try:
        with open(args.report) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL clock crossings {args.mode}: {error}")
    if not lines or not lines[0].startswith("side"):
        sys.exit(f"FAIL clock crossings {args.mode}: {args.report} has no header")
    paths = []
    for line in lines[1:]:
        match = LINE.match(line)
        if not match:
            sys.exit(f"FAIL clock crossings {args.mode}: unparsed line '{line}'")
        paths.append(match.groups())

    bounds = [path for path in paths if path[0] == "max" and path[3] == "bound"]
    timed = [path for path in paths if path[3] != "bound"]
    scan = [path for path in paths if path[5] != "-"]
    if args.mode == "func":
        # every path between the clocks is bounded, and no hold check remains
        if not bounds:
            failures.append("no bounded path between the clocks, so the report found nothing")
        for path in timed:
            failures.append(f"{path[0]} {path[3]} check {path[1]} to {path[2]}: {path[6]} -> {path[7]}")
        for path in paths:
            if path[0] == "min":
                failures.append(f"hold path {path[1]} to {path[2]} not false: {path[6]} -> {path[7]}")
        for path in scan:
            if path[5] != "SCE=0":
                failures.append(f"scan input {path[7]} with {path[5]}, not held low")
        if not scan:
            failures.append("no scan data input among the ends, so the scan path between the clocks was not seen")
    else:
        # the scan path through the lockup latch is timed in full, setup and hold
        for side in ("max", "min"):
            if not any(path[0] == side and path[3] == "synchronous" and path[5] != "-" for path in paths):
                failures.append(f"no synchronous {side} check into a scan data input")
        for path in bounds:
            failures.append(f"bound in mode shift: {path[6]} -> {path[7]}")

    print(f"{len(paths)} ends: {len(bounds)} bounded setup, {len(timed)} synchronous or other, {len(scan)} at scan data inputs")
    for failure in failures:
        print(f"FAIL clock crossings {args.mode}: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS clock crossings {args.mode}")


if __name__ == "__main__":
    main()
