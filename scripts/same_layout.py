#!/usr/bin/env python3
"""Fail unless two DEF files hold the same layout, comment lines aside."""

import argparse
import re
import sys


def read_def(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error.strerror}")
    if not any(line.startswith("END DESIGN") for line in lines):
        sys.exit(f"FAIL {path} has no END DESIGN line")
    return lines


def section_count(lines, name):
    for line in lines:
        match = re.match(rf"{name} (\d+) ;", line)
        if match:
            return int(match.group(1))
    return None


def wire_statements(lines):
    # routed segments and vias of the signal nets
    inside = False
    count = 0
    for line in lines:
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        elif inside and re.search(r"\b(ROUTED|NEW)\b", line):
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    before = read_def(args.before)
    after = read_def(args.after)
    figures = []
    for label, counter in (("cells", lambda lines: section_count(lines, "COMPONENTS")),
                           ("nets", lambda lines: section_count(lines, "NETS")),
                           ("wire segments", wire_statements)):
        figures.append((label, counter(before), counter(after)))
    for label, old, new in figures:
        print(f"{label}: {old} before, {new} after")

    if before != after:
        differing = sum(1 for old, new in zip(before, after) if old != new) + abs(len(before) - len(after))
        first = next((index for index, (old, new) in enumerate(zip(before, after)) if old != new),
                     min(len(before), len(after)))
        print(f"FAIL {args.after} differs from {args.before} in {differing} lines, "
              f"first at line {first + 1} of the body")
        return 1
    print(f"PASS {args.after} holds the layout of {args.before}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
