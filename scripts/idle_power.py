#!/usr/bin/env python3
"""Idle power ratio: standard-cell power with the receive window closed
against full load, from the workload's activity on the placed netlists.

window: print the simulator's dump arguments for one window, a span of at
most --span-ns in the middle of the window that the workload run printed.
judge: add the reports of both levels and fail when idle exceeds 15% of busy.
"""

import argparse
import re
import sys

LIMIT = 0.15
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
FIGURES = {"busy": ("busy_start_ns", "busy_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}


def fail(message):
    print(f"FAIL idle power: {message}")
    sys.exit(1)


def window(args):
    try:
        text = open(args.log).read()
    except OSError as error:
        fail(f"cannot read the workload log {args.log}: {error}")
    figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)$", text, re.M)}
    start_name, end_name = FIGURES[args.window]
    if start_name not in figures or end_name not in figures:
        fail(f"{args.log} has no FIGURE {start_name} or {end_name}")
    start, end = figures[start_name], figures[end_name]
    if end - start < args.span_ns // 2:
        fail(f"the {args.window} window {start} to {end} ns is shorter than half the span")
    middle = (start + end) // 2
    first = max(start, middle - args.span_ns // 2)
    last = min(end, first + args.span_ns)
    print(f"+dump_start_ns={first} +dump_end_ns={last}")


def read_report(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rows = {}
    for name in CELL_GROUPS + ("Macro", "Total"):
        match = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            fail(f"no {name} row in {path}")
        rows[name] = float(match.group(4))
    return rows


def judge(args):
    power = {"busy": 0.0, "idle": 0.0}
    scopes = {"busy": 0, "idle": 0}
    for listing in args.listings:
        try:
            lines = open(listing).read().splitlines()
        except OSError as error:
            fail(f"cannot read {listing}: {error}")
        for line in lines:
            match = re.match(r"^POWER (\w+) (busy|idle) (\S+) (\S+)$", line)
            if not match:
                fail(f"unparsed line in {listing}: {line!r}")
            level, window_name, scope, report = match.groups()
            rows = read_report(report)
            cells = sum(rows[name] for name in CELL_GROUPS)
            power[window_name] += cells
            scopes[window_name] += 1
            print(f"{window_name:4s} {level:4s} {scope:45s} cells {cells * 1e3:8.3f} mW  "
                  f"(macros {rows['Macro'] * 1e3:.3f} mW, not counted)")
    for window_name in power:
        if scopes[window_name] != args.scopes:
            fail(f"{scopes[window_name]} reports for the {window_name} window, expected {args.scopes}")
    if power["busy"] <= 0:
        fail("no busy power")
    ratio = power["idle"] / power["busy"]
    print("estimate from the placed netlists, wires from placement, no extracted parasitics, typical corner")
    print(f"standard-cell power: busy {power['busy'] * 1e3:.3f} mW, idle {power['idle'] * 1e3:.3f} mW, "
          f"ratio {ratio * 100:.1f}%")
    if ratio > LIMIT:
        fail(f"idle is {ratio * 100:.1f}% of full load, over {LIMIT * 100:.0f}%")
    print(f"PASS idle power: {ratio * 100:.1f}% of full load, at most {LIMIT * 100:.0f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    span = commands.add_parser("window")
    span.add_argument("log", help="the log of the workload run")
    span.add_argument("window", choices=sorted(FIGURES))
    span.add_argument("--span-ns", type=int, default=7500)
    result = commands.add_parser("judge")
    result.add_argument("listings", nargs="+", help="the POWER listings that scripts/idle_power.tcl wrote")
    result.add_argument("--scopes", type=int, default=5, help="reports expected for each window")
    args = parser.parse_args()
    if args.command == "window":
        window(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
