#!/usr/bin/env python3
"""Write made-up report sets for the idle power judge: one good set that
passes, at about 7% of full load, and one bad set for each way it must fail."""

import json
import os
import shutil
import sys

CORNERS = ("slow", "typ", "fast")
LANE_SCOPES = [f"tb/dut/u_lane{lane}" for lane in range(4)]
LANE_MACROS = {"u_bank_even.u_macro": "RM_IHPSG13_2P_256x32_c2_bm_bist",
               "u_bank_odd.u_macro": "RM_IHPSG13_2P_256x32_c2_bm_bist"}
TOP_MACROS = {f"u_lane{lane}": "rsmp_lane" for lane in range(4)}

# milliwatts of one scope: sequential, combinational, clock (internal, switching, leakage)
BUSY = {"Sequential": (8.0, 1.0, 0.01), "Combinational": (2.0, 3.0, 0.01), "Clock": (2.0, 2.0, 0.001)}
IDLE = {"Sequential": (0.4, 0.0, 0.01), "Combinational": (0.1, 0.1, 0.01), "Clock": (0.4, 0.2, 0.001)}


def groups(figures, macro):
    report = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad"):
        internal, switching, leakage = figures.get(name, (0.0, 0.0, 0.0)) if name != "Macro" else macro
        report[name] = {"internal": internal / 1e3, "switching": switching / 1e3, "leakage": leakage / 1e3,
                        "total": (internal + switching + leakage) / 1e3}
    report["Total"] = {part: sum(report[name][part] for name in list(report)) for part in
                       ("internal", "switching", "leakage", "total")}
    return report


def instances(macros, figures):
    rows = []
    for name in macros:
        internal, switching, leakage = figures
        rows.append({"name": name, "internal": internal / 1e3, "switching": switching / 1e3,
                     "leakage": leakage / 1e3, "total": (internal + switching + leakage) / 1e3})
    return rows


def write_json(path, data):
    with open(path, "w") as out:
        json.dump(data, out, indent=2)


def write_level(folder, level, scopes, macros, macro_row, idle_scale=1.0):
    lines = []
    for corner in CORNERS:
        path = f"{folder}/{level}.parasitics.{corner}.txt"
        with open(path, "w") as out:
            out.write("Found 0 unannotated drivers.\nFound 0 partially unannotated drivers.\n")
        lines.append(f"PARASITICS {level} {corner} {path}")
    for name, master in macros.items():
        lines.append(f"MACRO {level} {name} {master}")
    for window, figures in (("busy", BUSY), ("idle", IDLE)):
        if window == "idle":
            figures = {name: tuple(value * idle_scale for value in row) for name, row in figures.items()}
        for scope in scopes:
            tag = f"{window}.{scope.rsplit('/', 1)[-1]}"
            path = f"{folder}/{level}.activity.{tag}.txt"
            with open(path, "w") as out:
                out.write("Annotated 1000 pin activities.\nvcd          1000\nunannotated     0\nspare_outputs   0\n")
            lines.append(f"ACTIVITY {level} {window} {scope} {path}")
            for corner in CORNERS:
                row = macro_row[window]
                macro = tuple(sum(values) for values in zip(*([row] * len(macros))))
                path = f"{folder}/{level}.power.{tag}.{corner}.json"
                write_json(path, groups(figures, macro))
                lines.append(f"POWER {level} {window} {scope} {corner} {path}")
                path = f"{folder}/{level}.macros.{tag}.{corner}.json"
                write_json(path, instances(macros, row))
                lines.append(f"MACROS {level} {window} {scope} {corner} {path}")
    with open(f"{folder}/{level}.txt", "w") as out:
        out.write("\n".join(lines) + "\n")


def write_dump(folder, window, changes=True):
    with open(f"{folder}/{window}.log", "w") as out:
        out.write("POWER PROBE DONE 1000 to 2000 ns\nsimulator exit 0\n")
    with open(f"{folder}/{window}.vcd", "w") as out:
        out.write("$timescale 1 ps $end\n$scope module tb $end\n$var wire 1 ! clk $end\n$upscope $end\n"
                  "$enddefinitions $end\n#1000000\n$dumpvars\n0!\n$end\n")
        if changes:
            for step in range(1, 201):
                out.write(f"#{1000000 + step * 5000}\n{step % 2}!\n")
        else:
            out.write("#2000000\n")


def write_set(folder, idle_scale=1.0, top_macro_row=None):
    os.makedirs(folder, exist_ok=True)
    write_level(folder, "lane", LANE_SCOPES, LANE_MACROS,
                {"busy": (4.0, 0.01, 0.001), "idle": (0.0, 0.0, 0.001)}, idle_scale)
    write_level(folder, "top", ["tb/dut"], TOP_MACROS,
                top_macro_row or {"busy": (0.0, 0.05, 0.0), "idle": (0.0, 0.01, 0.0)}, idle_scale)
    for window in ("busy", "idle"):
        write_dump(folder, window)


def replace(path, old, new):
    text = open(path).read()
    if old not in text:
        sys.exit(f"make_cases: {old!r} not in {path}")
    with open(path, "w") as out:
        out.write(text.replace(old, new, 1))


def main():
    root = sys.argv[1]
    shutil.rmtree(root, ignore_errors=True)
    write_set(f"{root}/good")

    # idle power at three times the good case's, over the limit
    write_set(f"{root}/over_limit", idle_scale=3.0)

    # the idle dump holds no change after its first time step
    write_set(f"{root}/empty_dump")
    write_dump(f"{root}/empty_dump", "idle", changes=False)

    # the idle dump was never written
    write_set(f"{root}/missing_dump")
    os.remove(f"{root}/missing_dump/idle.vcd")

    # a power report without its Clock group
    write_set(f"{root}/missing_section")
    path = f"{root}/missing_section/lane.power.idle.u_lane2.slow.json"
    report = json.load(open(path))
    del report["Clock"]
    write_json(path, report)

    # a listing line that the judge does not know
    write_set(f"{root}/unparsed_listing")
    with open(f"{root}/unparsed_listing/top.txt", "a") as out:
        out.write("POWER top idle tb/dut\n")

    # a warning among the activity counts: the dump named no pin
    write_set(f"{root}/unparsed_report")
    replace(f"{root}/unparsed_report/top.activity.idle.dut.txt", "Annotated 1000",
            "[WARNING STA-9775] idle.vcd: no signal has the name of a pin; see -scope.\nAnnotated 1000")

    # the fast corner of the top's idle window was not reported
    write_set(f"{root}/missing_corner")
    path = f"{root}/missing_corner/top.txt"
    lines = [line for line in open(path) if not (" idle " in line and " fast " in line)]
    with open(path, "w") as out:
        out.writelines(lines)

    # the partition's view carries internal power, which the partition's own run counts
    write_set(f"{root}/partition_power", top_macro_row={"busy": (1.0, 0.05, 0.0), "idle": (1.0, 0.01, 0.0)})

    # a standard cell's output net without extracted parasitics
    write_set(f"{root}/unextracted_net")
    replace(f"{root}/unextracted_net/lane.parasitics.slow.txt", "Found 0 unannotated drivers.\n",
            "Found 1 unannotated drivers.\n u_farrow._0412_/Y\n")

    # more pins read from the dump than annotated, beyond the spare outputs
    write_set(f"{root}/spare_outputs")
    replace(f"{root}/spare_outputs/lane.activity.busy.u_lane0.txt", "spare_outputs   0\n", "spare_outputs   3\n")

    print(f"idle power cases written to {root}")


if __name__ == "__main__":
    main()
