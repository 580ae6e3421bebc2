#!/usr/bin/env python3
"""Busy and idle power against release 3.0: standard cells from the idle
power reports, SRAMs counted per access, on the same windows and corner."""

import argparse
import contextlib
import io
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import idle_power  # noqa: E402

SHARE_LIMIT = 0.15
RECOVERY = 0.85
BASE_KEYS = {"corner": 1, "span_ns": 1, "busy_window_ns": 2, "idle_window_ns": 2,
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
        figures = {"corner": base["corner"][0], "span_ns": int(base["span_ns"][0]),
                   "busy": tuple(int(value) for value in base["busy_window_ns"]),
                   "idle": tuple(int(value) for value in base["idle_window_ns"])}
        for key in ("cells_busy_mW", "cells_idle_mW", "sram_busy_mW"):
            figures[key] = float(base[key][0])
    except ValueError as error:
        fail(f"unparsed figure in {path}: {error}")
    return figures


def dump_log_window(log):
    text = idle_power.read_text(log, "the dump log")
    done = re.findall(r"^POWER PROBE DONE (\d+) to (\d+) ns$", text, re.M)
    if len(done) != 1:
        fail(f"{log} has {len(done)} POWER PROBE DONE lines, expected one")
    return tuple(int(value) for value in done[0])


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


def judge(args):
    base = read_base(args.base)

    # the measurement must be release 3.0's
    if args.corner != base["corner"]:
        fail(f"the judged corner is {args.corner}, release 3.0 was judged at {base['corner']}")
    if args.span_ns != base["span_ns"]:
        fail(f"the span is {args.span_ns} ns, release 3.0's is {base['span_ns']} ns")
    logs = {name: log for name, _, log in args.dump}
    if set(logs) != {"busy", "idle"}:
        fail("a dump of the busy and of the idle window is needed")
    for name in ("busy", "idle"):
        sources = {"the dump log": dump_log_window(logs[name]),
                   "the workload log": idle_power.dump_window(args.workload, name, base["span_ns"])}
        for source, window in sources.items():
            if window != base[name]:
                fail(f"the {name} window in {source} is {window[0]} to {window[1]} ns, "
                     f"release 3.0's is {base[name][0]} to {base[name][1]} ns")
            if window[1] - window[0] != base["span_ns"]:
                fail(f"the {name} window in {source} spans {window[1] - window[0]} ns, not {base['span_ns']} ns")
    judged, sram_windows, sram = sram_power(args.sram, args.corner, args.partitions, args.banks)
    if judged != base["corner"]:
        fail(f"the SRAM count judges {judged}, not {base['corner']}")
    for name in ("busy", "idle"):
        if sram_windows[name] != base[name]:
            fail(f"the SRAM count's {name} window is {sram_windows[name]}, not {base[name]}")

    # standard cells as the idle power check sums them
    measured = argparse.Namespace(listings=args.listings, dump=args.dump, corners=args.corners,
                                  corner=args.corner, parasitics="extracted", partition=args.partition,
                                  scopes=args.scopes)
    # the idle power check's own table is left out; its checks of the inputs still fail here
    with contextlib.redirect_stdout(io.StringIO()):
        ratios = idle_power.measure(measured)
    cells_busy, cells_idle, _ = (value * 1e3 for value in ratios[args.corner])
    sram_busy, sram_idle = sram["busy"] * 1e3, sram["idle"] * 1e3

    busy = cells_busy + sram_busy
    idle = cells_idle + sram_idle
    base_busy = base["cells_busy_mW"] + base["sram_busy_mW"]
    rows = [
        ("busy power, cells and SRAMs", busy, RECOVERY * base_busy, base_busy, "mW"),
        ("standard cells busy", cells_busy, base["cells_busy_mW"], base["cells_busy_mW"], "mW"),
        ("standard cells idle", cells_idle, base["cells_idle_mW"], base["cells_idle_mW"], "mW"),
        ("idle share, cells and SRAMs", idle / busy * 100, SHARE_LIMIT * 100, None, "%"),
        ("idle share, standard cells", cells_idle / cells_busy * 100, SHARE_LIMIT * 100, None, "%"),
    ]
    print()
    print(f"power recovery, {args.corner} corner, windows {base['busy'][0]}-{base['busy'][1]} and "
          f"{base['idle'][0]}-{base['idle'][1]} ns ({base['span_ns']} ns)")
    print(f"{'figure':30s} {'measured':>9s} {'bound':>9s} {'3.0':>9s}  verdict")
    print(f"{'SRAMs busy, counted':30s} {sram_busy:9.3f} {'':>9s} {base['sram_busy_mW']:9.3f}  mW")
    print(f"{'SRAMs idle, counted':30s} {sram_idle:9.3f} {'':>9s} {'':>9s}  mW")
    failures = []
    for name, value, bound, reference, unit in rows:
        # the figures of release 3.0 are given to 0.001 mW
        ok = round(value, 3) <= bound + 1e-9
        shown = f"{reference:9.3f}" if reference is not None else f"{'':>9s}"
        print(f"{name:30s} {value:9.3f} {bound:9.3f} {shown}  {'pass' if ok else 'FAIL'} ({unit})")
        if not ok:
            failures.append(f"{name} {value:.3f} {unit} over {bound:.3f} {unit}")
    if failures:
        fail("; ".join(failures))
    print(f"PASS power recovery: {busy:.3f} mW busy, at most {RECOVERY * 100:.0f}% of release 3.0's {base_busy:.3f} mW")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("listings", nargs="+", help="the listings of the idle power check")
    parser.add_argument("--base", required=True, help="release 3.0's figures")
    parser.add_argument("--dump", nargs=3, action="append", default=[], metavar=("WINDOW", "VCD", "LOG"))
    parser.add_argument("--workload", required=True, help="the log of the RTL workload run")
    parser.add_argument("--sram", required=True, help="the SRAM count of scripts/sram_power.py")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--span-ns", type=int, required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--partition", default="rsmp_lane")
    parser.add_argument("--scopes", type=int, default=5)
    parser.add_argument("--partitions", nargs="+", default=[f"u_lane{lane}" for lane in range(4)])
    parser.add_argument("--banks", nargs="+", default=["u_bank_even.u_macro", "u_bank_odd.u_macro"])
    judge(parser.parse_args())


if __name__ == "__main__":
    main()
