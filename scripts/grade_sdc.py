#!/usr/bin/env python3
"""Writes a speed grade's copy of a constraints file with that grade's periods."""

import argparse
import re
import sys

PERIOD_LINES = ("core_period", "lane_period")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("period", help="core and lane clock period in ns")
    parser.add_argument("--append", help="lines added at the end, for a trial")
    args = parser.parse_args()

    try:
        period = float(args.period)
    except ValueError:
        sys.exit(f"grade_sdc: period '{args.period}' is not a number")
    if not 1.0 <= period <= 40.0:
        sys.exit(f"grade_sdc: period {period} ns is out of range")

    with open(args.source) as handle:
        text = handle.read()

    # A functional mode's file sets both periods once, and a shift mode's
    # file sets neither, since the tester's clock serves every grade.
    found = {}
    for name in PERIOD_LINES:
        pattern = re.compile(rf"^set {name} \S+$", re.M)
        found[name] = len(pattern.findall(text))
        text = pattern.sub(f"set {name} {args.period}", text)
    counts = set(found.values())
    if counts == {0}:
        if re.search(r"-period\s+[\d.]+\s", text) and ".shift." not in args.source:
            sys.exit(f"grade_sdc: {args.source} sets no period variable but has a literal period")
    elif counts != {1}:
        sys.exit(f"grade_sdc: {args.source} must set each of {', '.join(PERIOD_LINES)} once, found {found}")

    if args.append:
        with open(args.append) as handle:
            text += handle.read()

    try:
        with open(args.target) as handle:
            if handle.read() == text:
                return
    except FileNotFoundError:
        pass
    with open(args.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
