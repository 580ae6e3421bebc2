#!/usr/bin/env python3
"""Estimates of the ruled nets before and after the routing rule.

Reads the SPEF files and global-route lengths that flow/rules_route.tcl
writes: the routes without the rule, the same routes with the rule assigned,
and the routes made afresh with the rule.
"""

import pathlib
import re
import statistics
import sys


def fail(message):
    print(f"FAIL rules route: {message}")
    sys.exit(1)


def spef_totals(path):
    """{net: (capacitance in pF, resistance in ohm)}"""
    names = {}
    totals = {}
    net = None
    section = None
    if not path.is_file():
        fail(f"missing {path}")
    for line in open(path):
        match = re.match(r"^\*(\d+) (\S+)$", line)
        if match:
            names[match.group(1)] = match.group(2).replace("\\", "")
            continue
        match = re.match(r"^\*D_NET \*(\d+) (\S+)", line)
        if match:
            net = names[match.group(1)]
            totals[net] = [float(match.group(2)), 0.0]
            section = None
            continue
        if line.startswith("*"):
            section = line[1:4]
            continue
        words = line.split()
        if section == "RES" and len(words) == 4 and net:
            totals[net][1] += float(words[3])
    if not totals:
        fail(f"no nets in {path}")
    return totals


def lengths(path):
    """{net: global-route length in um}"""
    found = {}
    if not path.is_file():
        fail(f"missing {path}")
    for line in open(path):
        words = line.split()
        if len(words) > 2 and words[1] != "net":
            found[words[1].replace("\\", "")] = float(words[2])
    return found


def main():
    folder = pathlib.Path(sys.argv[1])
    ruled = [line.strip() for line in open(folder / "nets.txt") if line.strip()]
    plain = spef_totals(folder / "plain_slow.spef")
    assigned = spef_totals(folder / "assigned_slow.spef")
    routed = spef_totals(folder / "ruled_slow.spef")
    plain_length = lengths(folder / "plain.lengths.txt")
    ruled_length = lengths(folder / "ruled.lengths.txt")
    missing = [net for net in ruled if net not in plain or net not in routed]
    if missing:
        fail(f"{len(missing)} listed nets without an estimate, first {missing[0]}")

    # same routes: the rule alone
    changed_c = [net for net in plain if abs(assigned[net][0] - plain[net][0]) > 1e-9]
    changed_r = [net for net in plain if abs(assigned[net][1] - plain[net][1]) > 1e-6]
    print(f"ruled nets listed: {len(ruled)}")
    print(f"same routes, rule assigned: capacitance changed on {len(changed_c)} nets, resistance on {len(changed_r)}")
    if changed_r:
        ratio = [assigned[net][1] / plain[net][1] for net in changed_r if plain[net][1] > 0]
        print(f"  resistance ratio median {statistics.median(ratio):.3f}, range {min(ratio):.3f} to {max(ratio):.3f}")

    # routed afresh
    measured = [net for net in ruled if plain_length.get(net, 0) > 0 and ruled_length.get(net, 0) > 0]
    stretch = [ruled_length[net] / plain_length[net] for net in measured]
    per_length = [1000 * plain[net][0] / plain_length[net] for net in measured]
    per_length_ruled = [1000 * routed[net][0] / ruled_length[net] for net in measured]
    total = sum(routed[net][0] for net in measured) / sum(plain[net][0] for net in measured)
    print(f"routed afresh: global-route length of the ruled nets x{statistics.median(stretch):.3f} median, "
          f"x{statistics.mean(stretch):.3f} mean; their capacitance x{total:.3f} in sum")
    print(f"  capacitance per global-route length, median: {statistics.median(per_length):.4f} fF/um "
          f"without the rule, {statistics.median(per_length_ruled):.4f} fF/um with it")
    print(f"  total global-route length: {sum(plain_length.values()):.0f} um without, {sum(ruled_length.values()):.0f} um with")


if __name__ == "__main__":
    main()
