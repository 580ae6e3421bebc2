#!/usr/bin/env python3
"""Busy power against release 3.0's, scaled to the grade's clock: standard
cells from the idle power reports, SRAMs counted per access, on the same
windows in core cycles and the same corner."""

import argparse
import contextlib
import io
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import idle_power  # noqa: E402

RECOVERY = 0.85
BASE_KEYS = {"corner": 1, "period_ns": 1, "span_ns": 1, "busy_window_ns": 2, "idle_window_ns": 2,
             "cells_busy_mW": 1, "cells_idle_mW": 1, "sram_busy_mW": 1}


def fail(message):
    print(f"FAIL power recovery: {message}", file=sys.__stdout__, flush=True)
    sys.exit(1)


idle_power.fail = fail


def read_base(path):
    base = {}
    for line in idle_power.read_text(path, "the release figures").splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] not in BASE_KEYS or fields[0] in base or len(fields) != BASE_KEYS[fields[0]] + 1:
            fail(f"unparsed line in {path}: {line!r}")
        base[fields[0]] = fields[1:]
    missing = [key for key in BASE_KEYS if key not in base]
    if missing:
        fail(f"no {', '.join(missing)} in {path}")
    try:
        figures = {"corner": base["corner"][0], "period_ns": float(base["period_ns"][0]),
                   "span_ns": int(base["span_ns"][0]),
                   "busy": tuple(int(value) for value in base["busy_window_ns"]),
                   "idle": tuple(int(value) for value in base["idle_window_ns"])}
        for key in ("cells_busy_mW", "cells_idle_mW", "sram_busy_mW"):
            figures[key] = float(base[key][0])
    except ValueError as error:
        fail(f"unparsed figure in {path}: {error}")
    cycles = figures["span_ns"] / figures["period_ns"]
    if figures["period_ns"] <= 0 or abs(cycles - round(cycles)) > 1e-6:
        fail(f"the span of {figures['span_ns']} ns in {path} is not whole cycles of {figures['period_ns']} ns")
    figures["span_cycles"] = round(cycles)
    return figures


def dump_log_window(log, period_ns):
    text = idle_power.read_text(log, "the dump log")
    done = re.findall(r"^POWER PROBE DONE (\d+) to (\d+) ns$", text, re.M)
    if len(done) != 1:
        fail(f"{log} has {len(done)} POWER PROBE DONE lines, expected one")
    check_period(log, text, period_ns)
    return tuple(int(value) for value in done[0])


def check_period(log, text, period_ns):
    driven = re.findall(r"^core period (\d+) ps as driven", text, re.M)
    if len(driven) != 1:
        fail(f"{log} gives the driven core period {len(driven)} times, expected once")
    if int(driven[0]) != round(period_ns * 1000):
        fail(f"{log} was simulated at a core period of {driven[0]} ps, not {period_ns} ns")


def sram_power(path, corner, partitions, banks):
    try:
        count = json.loads(idle_power.read_text(path, "the SRAM count"))
        windows = {name: (count["windows"][name]["start_ns"], count["windows"][name]["end_ns"])
                   for name in ("busy", "idle")}
        judged = count["judged_corner"]
        rows = count["corners"][corner]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        fail(f"no window, judged corner or {corner} section in the SRAM count {path}: {error!r}")
    totals = {}
    for window_name in ("busy", "idle"):
        total = 0.0
        for partition in partitions:
            for bank in banks:
                row = rows.get(window_name, {}).get(partition, {}).get(bank)
                if not isinstance(row, dict):
                    fail(f"no {corner} {window_name} count of {partition}/{bank} in {path}")
                figures = {key: idle_power.number(row.get(key), f"{path} {partition}/{bank} {key}")
                           for key in ("write", "read", "write_other", "read_other", "leakage", "total",
                                       "writes", "reads")}
                if not idle_power.close(figures["total"], sum(figures[key] for key in
                                        ("write", "read", "write_other", "read_other", "leakage"))):
                    fail(f"the {window_name} count of {partition}/{bank} in {path} does not add up")
                if figures["leakage"] <= 0:
                    fail(f"no leakage in the {window_name} count of {partition}/{bank} in {path}")
                if window_name == "busy" and (not figures["writes"] or not figures["reads"]):
                    fail(f"empty busy count of {partition}/{bank} in {path}: "
                         f"{figures['writes']:.0f} writes, {figures['reads']:.0f} reads")
                total += figures["total"]
        totals[window_name] = total
    return judged, windows, totals


def measure(args, base):
    """Cells and SRAMs in mW on release 3.0's windows in core cycles, at the grade's period."""
    if args.corner != base["corner"]:
        fail(f"the judged corner is {args.corner}, release 3.0 was judged at {base['corner']}")

    # Release 3.0's windows were taken at its period. At another period the
    # same cycles are expected, so each edge may move by up to half a cycle
    # from the scaled time, which integer nanoseconds and the midpoint allow.
    period = args.period_ns
    span = idle_power.window_span_ns(base["span_cycles"], period)
    scale = period / base["period_ns"]
    logs = {name: log for name, _, log in args.dump}
    if set(logs) != {"busy", "idle"}:
        fail("a dump of the busy and of the idle window is needed")
    check_period(args.workload, idle_power.read_text(args.workload, "the workload log"), period)
    windows = {}
    for name in ("busy", "idle"):
        sources = {"the dump log": dump_log_window(logs[name], period),
                   "the workload log": idle_power.dump_window(args.workload, name, span)}
        expected = tuple(edge * scale for edge in base[name])
        for source, window in sources.items():
            if window[1] - window[0] != span:
                fail(f"the {name} window in {source} spans {window[1] - window[0]} ns, not {span} ns "
                     f"({base['span_cycles']} cycles of {period} ns)")
            if any(abs(edge - target) > period / 2 for edge, target in zip(window, expected)):
                fail(f"the {name} window in {source} is {window[0]} to {window[1]} ns, not within half a cycle "
                     f"of {expected[0]:.0f} to {expected[1]:.0f} ns (release 3.0's {base[name][0]} to "
                     f"{base[name][1]} ns at {base['period_ns']} ns)")
        if sources["the dump log"] != sources["the workload log"]:
            fail(f"the {name} dump covers {sources['the dump log']}, the workload log gives {sources['the workload log']}")
        windows[name] = sources["the dump log"]
    judged, sram_windows, sram = sram_power(args.sram, args.corner, args.partitions, args.banks)
    if judged != base["corner"]:
        fail(f"the SRAM count judges {judged}, not {base['corner']}")
    for name in ("busy", "idle"):
        if sram_windows[name] != windows[name]:
            fail(f"the SRAM count's {name} window is {sram_windows[name]}, not {windows[name]}")

    # standard cells as the idle power check sums them
    measured = argparse.Namespace(listings=args.listings, dump=args.dump, corners=args.corners,
                                  corner=args.corner, parasitics="extracted", partition=args.partition,
                                  scopes=args.scopes)
    # the idle power check's own table is left out; its checks of the inputs still fail here
    with contextlib.redirect_stdout(io.StringIO()):
        ratios = idle_power.measure(measured)
    cells_busy, cells_idle, _ = (value * 1e3 for value in ratios[args.corner])
    figures = {"cells_busy": cells_busy, "cells_idle": cells_idle,
               "sram_busy": sram["busy"] * 1e3, "sram_idle": sram["idle"] * 1e3,
               "windows": windows, "span_ns": span, "span_cycles": base["span_cycles"]}
    figures["busy"] = cells_busy + figures["sram_busy"]
    figures["idle"] = cells_idle + figures["sram_idle"]
    figures["share"] = figures["idle"] / figures["busy"] * 100
    figures["cells_share"] = cells_idle / cells_busy * 100
    return figures


def verdict(value, bound):
    # figures are compared as given, to 0.001
    return round(value, 3) <= bound + 1e-9


def judge(args):
    base = read_base(args.base)
    figures = measure(args, base)

    # release 3.0's busy power, scaled to the grade's clock
    base_busy = (base["cells_busy_mW"] + base["sram_busy_mW"]) * base["period_ns"] / args.period_ns
    target = RECOVERY * base_busy
    windows = figures["windows"]
    print()
    print(f"power recovery, {args.corner} corner, {args.period_ns} ns, windows {windows['busy'][0]}-{windows['busy'][1]} "
          f"and {windows['idle'][0]}-{windows['idle'][1]} ns ({figures['span_cycles']} cycles, {figures['span_ns']} ns)")
    print(f"{'figure':30s} {'measured':>9s} {'target':>9s} {'3.0':>9s}")
    print(f"{'SRAMs busy, counted':30s} {figures['sram_busy']:9.3f}")
    print(f"{'SRAMs idle, counted':30s} {figures['sram_idle']:9.3f}")
    print(f"{'standard cells busy':30s} {figures['cells_busy']:9.3f}")
    print(f"{'standard cells idle':30s} {figures['cells_idle']:9.3f}")
    ok = verdict(figures["busy"], target)
    print(f"{'busy power, cells and SRAMs':30s} {figures['busy']:9.3f} {target:9.3f} {base_busy:9.3f}  "
          f"{'pass' if ok else 'FAIL'} (mW)")
    if not ok:
        fail(f"busy power, cells and SRAMs {figures['busy']:.3f} mW over {target:.3f} mW, "
             f"{RECOVERY * 100:.0f}% of release 3.0's {base_busy:.3f} mW at {args.period_ns} ns")
    print(f"PASS power recovery: {figures['busy']:.3f} mW busy, at most {RECOVERY * 100:.0f}% of release 3.0's "
          f"{base_busy:.3f} mW at {args.period_ns} ns")


def arguments(parser):
    parser.add_argument("listings", nargs="+", help="the listings of the idle power check")
    parser.add_argument("--base", required=True, help="release 3.0's figures")
    parser.add_argument("--dump", nargs=3, action="append", default=[], metavar=("WINDOW", "VCD", "LOG"))
    parser.add_argument("--workload", required=True, help="the log of the RTL workload run")
    parser.add_argument("--sram", required=True, help="the SRAM count of scripts/sram_power.py")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--period-ns", type=float, required=True, help="the grade's core clock period")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--partition", default="rsmp_lane")
    parser.add_argument("--scopes", type=int, default=5)
    parser.add_argument("--partitions", nargs="+", default=[f"u_lane{lane}" for lane in range(4)])
    parser.add_argument("--banks", nargs="+", default=["u_bank_even.u_macro", "u_bank_odd.u_macro"])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    arguments(parser)
    judge(parser.parse_args())


if __name__ == "__main__":
    main()
