#!/usr/bin/env python3
"""Routed setup slack against the slack that placement and the clock tree
stage promised, endpoint by endpoint.

Each table holds one line per endpoint, the pin's name, its late slack in ns
and the kind of check (setup, recovery, none), as scripts/slack_correlation.tcl
writes it. At the worst endpoints of the routed table, the routed slack must
not fall below an earlier stage's slack by more than the margin to which the
flow repaired that stage. Recovery checks are judged with setup, because the
flow repairs both to the same margin."""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL slack correlation: {message}")
    sys.exit(1)


def read_slacks(path):
    slacks = {}
    kinds = {}
    period = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "#" and fields[1] == "period":
            period = float(fields[2])
            continue
        if len(fields) != 3 or fields[2] not in ("setup", "recovery", "none"):
            fail(f"{path}:{number}: unparsed line: {line}")
        try:
            slacks[fields[0]] = float(fields[1])
        except ValueError:
            fail(f"{path}:{number}: unparsed slack: {line}")
        kinds[fields[0]] = fields[2]
    if not slacks:
        fail(f"{path}: no endpoints")
    return slacks, kinds, period


def read_margins(path):
    margins = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for stage, share in re.findall(r"^set setup_margin\((\w+)\)\s+([\d.]+)", text, re.M):
        margins[stage] = float(share)
    return margins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="endpoint slacks of the routed design")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=TABLE",
                        help="endpoint slacks of an earlier stage (place, cts)")
    parser.add_argument("--settings", required=True, help="the flow's settings, with setup_margin(STAGE)")
    parser.add_argument("--worst", type=int, default=1000, help="routed endpoints compared")
    parser.add_argument("--missing-share", type=float, default=0.01,
                        help="share of compared endpoints that may be absent from a stage")
    args = parser.parse_args()
    if not args.stage:
        fail("no earlier stage given")

    routed, kinds, period = read_slacks(args.routed)
    if period is None:
        fail(f"{args.routed}: no period line")
    margins = read_margins(args.settings)
    if "place" not in margins:
        fail(f"{args.settings}: no setup_margin(place)")
    worst = sorted(routed, key=lambda pin: (routed[pin], pin))[:args.worst]
    print(f"routed: {len(routed)} endpoints, worst {routed[worst[0]]:.3f} ns, "
          f"comparing the {len(worst)} worst (down to {routed[worst[-1]]:.3f} ns)")
    counts = {kind: sum(kinds[pin] == kind for pin in worst) for kind in ("setup", "recovery", "none")}
    print("routed: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()) + " among them")

    failures = []
    for item in args.stage:
        name, _, path = item.partition("=")
        if not path:
            fail(f"--stage {item}: expected NAME=TABLE")
        slacks, _, _ = read_slacks(path)
        if name in margins:
            share = margins[name]
            source = f"setup_margin({name})"
        else:
            share = margins["place"]
            source = f"setup_margin(place), since the settings give no setup_margin({name})"
        margin = share * period

        missing = [pin for pin in worst if pin not in slacks]
        drops = sorted(((slacks[pin] - routed[pin], pin) for pin in worst if pin in slacks), reverse=True)
        over = [(drop, pin) for drop, pin in drops if drop > margin]
        print(f"{name}: margin {margin:.3f} ns ({share:g} of {period:g} ns, {source})")
        print(f"{name}: {len(drops)} endpoints matched, {len(missing)} absent, {len(over)} beyond the margin")
        for kind in ("setup", "recovery", "none"):
            found = [(drop, pin) for drop, pin in drops if kinds[pin] == kind]
            if found:
                drop, pin = found[0]
                print(f"{name}: worst {kind} degradation {drop:.3f} ns at {pin} "
                      f"({slacks[pin]:.3f} ns at {name}, {routed[pin]:.3f} ns routed)")
        for drop, pin in over[:10]:
            print(f"  {pin} ({kinds[pin]}): {slacks[pin]:.3f} -> {routed[pin]:.3f} ns, {drop:.3f} ns worse")
        for pin in missing[:10]:
            print(f"  {pin}: not an endpoint at {name}")
        if not drops:
            failures.append(f"no endpoint matched at {name}")
        if over:
            failures.append(f"{len(over)} endpoints lose more than {margin:.3f} ns after {name}")
        if len(missing) > args.missing_share * len(worst):
            failures.append(f"{len(missing)} of the {len(worst)} endpoints absent at {name}")

    if failures:
        fail("; ".join(failures))
    print("PASS slack correlation")


if __name__ == "__main__":
    main()
