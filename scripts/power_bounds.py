#!/usr/bin/env python3
"""Hard power bounds of release 5.0 at each speed grade, from the outputs of
one power flow per grade on the same layout."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import idle_power  # noqa: E402
import power_recovery  # noqa: E402


def fail(message):
    print(f"FAIL power bounds: {message}", file=sys.__stdout__, flush=True)
    sys.exit(1)


idle_power.fail = fail
power_recovery.fail = fail

# Release 4.1 at 7.5 ns drew 83.952 mW in standard cells busy, 8.406 mW idle
# and 26.65 mW in SRAMs. At 6.667 ns its cells are scaled by 7.5/6.667 with 3%
# for cells sized up for speed, and its SRAMs are scaled alone. At 7.5 ns the
# 3% goes on the cells only.
BOUNDS = {
    "150": {"period_ns": 6.667, "busy": 127.3, "share": 15.0, "cells_share": 15.0},
    "133": {"period_ns": 7.5, "busy": 113.1, "cells_busy": 86.47, "cells_idle": 8.66},
}
FIGURES = {
    "busy": ("busy power, cells and SRAMs", "mW"),
    "cells_busy": ("standard cells busy", "mW"),
    "cells_idle": ("standard cells idle", "mW"),
    "sram_busy": ("SRAMs busy, counted", "mW"),
    "sram_idle": ("SRAMs idle, counted", "mW"),
    "share": ("idle share, cells and SRAMs", "%"),
    "cells_share": ("idle share, standard cells", "%"),
}


def grade_figures(grade, folder, args, base):
    for name in ("final_lane.txt", "final_top.txt", "workload.log", "sram.json"):
        if not os.path.isfile(os.path.join(folder, name)):
            fail(f"no {name} in {folder} for the {grade} MHz grade")
    measured = argparse.Namespace(
        listings=[os.path.join(folder, "final_lane.txt"), os.path.join(folder, "final_top.txt")],
        dump=[(window, os.path.join(folder, f"final_{window}.vcd"), os.path.join(folder, f"final_{window}.log"))
              for window in ("busy", "idle")],
        workload=os.path.join(folder, "workload.log"), sram=os.path.join(folder, "sram.json"),
        corner=args.corner, period_ns=BOUNDS[grade]["period_ns"], corners=args.corners,
        partition="rsmp_lane", scopes=5, partitions=[f"u_lane{lane}" for lane in range(4)],
        banks=["u_bank_even.u_macro", "u_bank_odd.u_macro"])
    return power_recovery.measure(measured, base)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--grade", nargs=2, action="append", default=[], metavar=("GRADE", "DIR"),
                        help="a grade and the folder of its power flow")
    parser.add_argument("--base", required=True, help="release 3.0's figures, for its windows and corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    args = parser.parse_args()
    if not args.grade:
        fail("no grade given")
    grades = [grade for grade, _ in args.grade]
    unknown = [grade for grade in grades if grade not in BOUNDS]
    if unknown or len(set(grades)) != len(grades):
        fail(f"grades {grades}, each must be one of {sorted(BOUNDS)} and given once")
    base = power_recovery.read_base(args.base)

    failures = []
    for grade, folder in args.grade:
        bounds = BOUNDS[grade]
        figures = grade_figures(grade, folder, args, base)
        windows = figures["windows"]
        print()
        print(f"{grade} MHz, {bounds['period_ns']} ns, {args.corner} corner, windows "
              f"{windows['busy'][0]}-{windows['busy'][1]} and {windows['idle'][0]}-{windows['idle'][1]} ns "
              f"({figures['span_cycles']} cycles), {folder}")
        print(f"{'figure':30s} {'measured':>9s} {'bound':>9s}  verdict")
        for key, (name, unit) in FIGURES.items():
            value = figures[key]
            if key not in bounds:
                print(f"{name:30s} {value:9.3f} {'':>9s}  ({unit})")
                continue
            ok = round(value, 3) <= bounds[key] + 1e-9
            print(f"{name:30s} {value:9.3f} {bounds[key]:9.3f}  {'pass' if ok else 'FAIL'} ({unit})")
            if not ok:
                failures.append(f"{grade} MHz {name} {value:.3f} {unit} over {bounds[key]} {unit}")
    print()
    if failures:
        fail("; ".join(failures))
    print(f"PASS power bounds: every bound met at {' and '.join(grades)} MHz")


if __name__ == "__main__":
    main()
