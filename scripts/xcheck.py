#!/usr/bin/env python3
"""Fail when a control output of rsmp_top is unknown after reset, from a
value change dump of a four-state simulation."""

import argparse
import re
import sys

OUTPUTS = ("out_valid", "out_epoch", "hreadyout", "hresp", "irq")
RESETS = ("core_rst_n", "hresetn")


def fail(message):
    print(f"FAIL xcheck: {message}")
    sys.exit(1)


def read_vcd(path, names):
    """Return the time scale in ps and, for each wanted one-bit signal, its list of (time, value)."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header, _, body = text.partition("$enddefinitions")
    if not body:
        fail(f"{path} has no $enddefinitions")
    units = {"s": 10**12, "ms": 10**9, "us": 10**6, "ns": 10**3, "ps": 1, "fs": 10**-3}
    scale = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", header)
    if not scale:
        fail(f"{path} has no $timescale")
    step_ps = int(scale.group(1)) * units[scale.group(2)]
    codes = {}
    for match in re.finditer(r"\$var\s+\w+\s+(\d+)\s+(\S+)\s+(\w+)(?:\s*\[[^\]]*\])?\s+\$end", header):
        width, code, name = int(match.group(1)), match.group(2), match.group(3)
        if name in names and width == 1:
            codes.setdefault(code, []).append(name)
    found = {name for group in codes.values() for name in group}
    missing = [name for name in names if name not in found]
    if missing:
        fail(f"{path} has no one-bit signal {', '.join(missing)}")
    changes = {name: [] for name in names}
    time = 0
    for line in body.split("\n")[1:]:
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        if line[0] == "#":
            time = int(line[1:]) * step_ps
        elif line[0] in "01xzXZ" and line[1:] in codes:
            for name in codes[line[1:]]:
                changes[name].append((time, line[0].lower()))
        elif line[0] in "bBrR":
            continue
        elif line[1:] not in codes:
            continue
        else:
            fail(f"unparsed line in {path}: {line!r}")
    return changes, time


def released(changes):
    """Time at which the reset rises after having been low, or None."""
    seen_low = False
    for time, value in changes:
        if value == "0":
            seen_low = True
        elif value == "1" and seen_low:
            return time
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("vcd")
    args = parser.parse_args()

    changes, end = read_vcd(args.vcd, OUTPUTS + RESETS)
    releases = {}
    for name in RESETS:
        releases[name] = released(changes[name])
        if releases[name] is None:
            fail(f"{name} is never released after being asserted")
    start = max(releases.values())
    print(f"resets released: " + ", ".join(f"{name} at {releases[name] / 1000:.1f} ns" for name in RESETS))
    if end <= start:
        fail(f"the dump ends at {end / 1000:.1f} ns, before the resets are released")

    errors = 0
    for name in OUTPUTS:
        value = "x"
        unknown_after = []
        for time, new in changes[name]:
            if time <= start:
                value = new
            elif new in "xz":
                unknown_after.append(time)
        if value in "xz":
            unknown_after.insert(0, start)
        if unknown_after:
            errors += 1
            print(f"{name:10s} unknown at {unknown_after[0] / 1000:.1f} ns and {len(unknown_after) - 1} more times")
        else:
            print(f"{name:10s} known from release to {end / 1000:.1f} ns")
    if errors:
        fail(f"{errors} control outputs unknown after reset")
    print(f"PASS xcheck: no control output unknown from {start / 1000:.1f} to {end / 1000:.1f} ns")


if __name__ == "__main__":
    main()
