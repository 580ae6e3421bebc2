#!/usr/bin/env python3
"""Slip grant latency from the logs of scripts/slip_latency_probe.sv.

The latency of a slip is counted in core cycles from the cycle in which the
lane's slip_req rises to its apply index, at which every lane must drop its
sample. An uncontended slip may take at most six cycles. A slip that waits
behind the grants of other lanes may take one more cycle for each such grant.
"""

import argparse
import re
import sys

LIMIT = 6
NOMINAL = 5

PATTERNS = {
    "request": re.compile(r"^REQUEST lane (\d) cycle (\d+)$"),
    "apply": re.compile(r"^APPLY lane (\d) cycle (\d+) drop ([01]{4})$"),
    "unrequested": re.compile(r"^APPLY_UNREQUESTED lane (\d) cycle (\d+)$"),
    "withdrawn": re.compile(r"^WITHDRAWN lane (\d) request (\d+) cycle (\d+)$"),
    "pending": re.compile(r"^PENDING lane (\d) request (\d+) at cycle (\d+)$"),
    "done": re.compile(r"^SLIP PROBE DONE (\d+) cycles$"),
}


def judge_log(path):
    """Return (slips, errors, withdrawn) of one run."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return [], [f"{path}: {error}"], 0
    events = []
    for line in lines:
        if not re.match(r"^(REQUEST|APPLY|WITHDRAWN|PENDING|SLIP PROBE)", line):
            continue
        for kind, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                events.append((kind, [int(group, 2) if kind == "apply" and index == 2 else int(group)
                                      for index, group in enumerate(match.groups())]))
                break
        else:
            return [], [f"{path}: unparsed line {line!r}"], 0

    errors = []
    if not any(kind == "done" for kind, _ in events):
        errors.append(f"{path}: the probe did not finish")
    applies = [(values[0], values[1]) for kind, values in events if kind == "apply"]
    open_request = {}
    slips = []
    withdrawn = 0
    for kind, values in events:
        if kind == "request":
            open_request[values[0]] = values[1]
        elif kind == "apply":
            lane, cycle, drop = values
            if drop != 0b1111:
                errors.append(f"{path}: lane {lane} applied in cycle {cycle} with drops {drop:04b}, not at all four lanes")
            start = open_request.pop(lane, None)
            if start is None:
                continue
            ahead = sum(1 for other, other_cycle in applies
                        if other != lane and start + NOMINAL <= other_cycle < cycle)
            slips.append((lane, start, cycle, cycle - start, ahead))
        elif kind == "unrequested":
            errors.append(f"{path}: lane {values[0]} applied a slip in cycle {values[1]} with no request")
        elif kind == "withdrawn":
            open_request.pop(values[0], None)
            withdrawn += 1
        elif kind == "pending":
            lane, start, end = values
            if end - start > LIMIT:
                errors.append(f"{path}: lane {lane} request of cycle {start} not applied after {end - start} cycles")
            open_request.pop(lane, None)
    return slips, errors, withdrawn


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    all_errors = []
    worst = None
    total = 0
    for path in args.logs:
        slips, errors, withdrawn = judge_log(path)
        all_errors += errors
        total += len(slips)
        uncontended = [slip for slip in slips if slip[4] == 0]
        contended = [slip for slip in slips if slip[4] > 0]
        histogram = {}
        for slip in slips:
            histogram[slip[3]] = histogram.get(slip[3], 0) + 1
        spread = ", ".join(f"{latency}: {count}" for latency, count in sorted(histogram.items()))
        print(f"{path}: {len(slips)} slips ({len(contended)} behind other grants), {withdrawn} requests withdrawn, "
              f"latencies {{{spread}}}")
        for lane, start, cycle, latency, ahead in slips:
            allowed = LIMIT + ahead
            if latency > allowed:
                all_errors.append(f"{path}: lane {lane} request in cycle {start} applied in cycle {cycle}, "
                                  f"{latency} cycles with {ahead} grants ahead, limit {allowed}")
        for slip in uncontended:
            if worst is None or slip[3] > worst[3]:
                worst = slip
    if total == 0:
        all_errors.append("no slip was applied in any run")
    if worst:
        print(f"worst uncontended latency: {worst[3]} cycles (lane {worst[0]}, request in cycle {worst[1]})")
    if all_errors:
        for error in all_errors[:20]:
            print(f"  {error}")
        print(f"FAIL slip latency: {len(all_errors)} errors")
        sys.exit(1)
    print(f"PASS slip latency: {total} slips, none over {LIMIT} cycles beyond the grants ahead of it")


if __name__ == "__main__":
    main()
