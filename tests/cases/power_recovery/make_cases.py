#!/usr/bin/env python3
"""Write made-up outputs of the idle power check and SRAM counts for the
power recovery judge: one good set that passes and one bad set for each
way it must fail."""

import json
import os
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "idle_power"))
import make_cases as idle_cases  # noqa: E402

# release 3.0's windows at 7.5 ns, and the same cycles at 6.667 ns, with the
# workload stretches they are taken from
WINDOWS = {7.5: {"busy": (89784, 97284), "idle": (175883, 183383)},
           6.667: {"busy": (79813, 86480), "idle": (156349, 163016)}}
STRETCHES = {7.5: (15305, 171763, 172508, 186758), 6.667: (13606, 152686, 153349, 166016)}
PARTITIONS = [f"u_lane{lane}" for lane in range(4)]
BANKS = ["u_bank_even.u_macro", "u_bank_odd.u_macro"]
BASE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "base.txt")

# the good set's standard cells come to about 90.3 mW busy and 6.1 mW idle
BASE_FIGURES = {"cells_busy_mW": "100.000", "cells_idle_mW": "10.000", "sram_busy_mW": "60.000"}


def period_line(period):
    picoseconds = round(period * 1000)
    return f"core period {picoseconds} ps as driven, +period_ns {picoseconds} ps\n"


def write_dump(folder, window, start, end, period):
    half = round(period * 500)
    with open(f"{folder}/final_{window}.log", "w") as out:
        out.write(period_line(period) + f"POWER PROBE DONE {start} to {end} ns\nsimulator exit 0\n")
    with open(f"{folder}/final_{window}.vcd", "w") as out:
        out.write("$timescale 1 ps $end\n$scope module tb $end\n$var wire 1 ! clk $end\n$upscope $end\n"
                  f"$enddefinitions $end\n#{start * 1000}\n$dumpvars\n0!\n$end\n")
        for step in range(1, 2001):
            out.write(f"#{start * 1000 + step * half}\n{step % 2}!\n")


def write_workload(folder, period):
    busy_start, busy_end, idle_start, idle_end = STRETCHES[period]
    with open(f"{folder}/workload.log", "w") as out:
        out.write(period_line(period) + f"FIGURE busy_start_ns {busy_start}\nFIGURE busy_end_ns {busy_end}\n"
                  f"FIGURE idle_start_ns {idle_start}\nFIGURE idle_end_ns {idle_end}\nBENCH PASS\n")


def sram_row(milliwatts, writes, reads):
    leakage = 0.001e-3
    dynamic = milliwatts * 1e-3 - leakage
    return {"write": dynamic * 0.4, "read": dynamic * 0.6, "write_other": 0.0, "read_other": 0.0,
            "leakage": leakage, "total": milliwatts * 1e-3, "writes": writes, "reads": reads}


def write_sram(folder, busy_mw=30.0, reads=1000, period=7.5):
    count = {"judged_corner": "slow", "energy_unit_J": 1e-12,
             "windows": {name: {"start_ns": start, "end_ns": end, "core_cycles": 1000}
                         for name, (start, end) in WINDOWS[period].items()},
             "corners": {}}
    for corner in ("slow", "typ", "fast"):
        count["corners"][corner] = {
            "busy": {partition: {bank: sram_row(busy_mw / 8, 500, reads) for bank in BANKS} for partition in PARTITIONS},
            "idle": {partition: {bank: sram_row(0.001, 0, 0) for bank in BANKS} for partition in PARTITIONS}}
    with open(f"{folder}/sram.json", "w") as out:
        json.dump(count, out, indent=1)


def write_base(folder, **changes):
    lines = []
    for line in open(BASE):
        fields = line.split()
        if fields and fields[0] in BASE_FIGURES:
            line = f"{fields[0]} {changes.get(fields[0], BASE_FIGURES[fields[0]])}\n"
        lines.append(line)
    with open(f"{folder}/base.txt", "w") as out:
        out.writelines(lines)


def scale_reports(folder, window, factor):
    for name in os.listdir(folder):
        parts = name.split(".")
        if name.endswith(".json") and len(parts) > 2 and parts[1] in ("power", "macros") and parts[2] == window:
            path = f"{folder}/{name}"
            report = json.load(open(path))
            rows = report if isinstance(report, list) else list(report.values())
            for row in rows:
                for key, value in row.items():
                    if isinstance(value, float):
                        row[key] = value * factor
            with open(path, "w") as out:
                json.dump(report, out, indent=2)


def write_set(folder, idle_scale=1.0, windows=None, period=7.5, busy_scale=1.0, sram_mw=30.0, **base):
    os.makedirs(folder, exist_ok=True)
    idle_cases.write_level(folder, "lane", [f"rsmp_power_probe/u_bench/dut/{lane}" for lane in PARTITIONS],
                           idle_cases.LANE_MACROS, {"busy": (4.0, 0.01, 0.001), "idle": (0.0, 0.0, 0.001)}, idle_scale)
    idle_cases.write_level(folder, "top", ["rsmp_power_probe/u_bench/dut"], idle_cases.TOP_MACROS,
                           {"busy": (0.0, 0.05, 0.0), "idle": (0.0, 0.01, 0.0)}, idle_scale)
    if busy_scale != 1.0:
        scale_reports(folder, "busy", busy_scale)
    os.replace(f"{folder}/lane.txt", f"{folder}/final_lane.txt")
    os.replace(f"{folder}/top.txt", f"{folder}/final_top.txt")
    for name, (start, end) in (windows or WINDOWS[period]).items():
        write_dump(folder, name, start, end, period)
    write_workload(folder, period)
    write_sram(folder, busy_mw=sram_mw, period=period)
    write_base(folder, **base)


def main():
    root = sys.argv[1]
    shutil.rmtree(root, ignore_errors=True)
    write_set(f"{root}/good")

    # 140 mW at 6.667 ns, within 85% of the base scaled to 153 mW but over 136 mW
    write_set(f"{root}/good_150", period=6.667, sram_mw=50.0)

    # busy power over 85% of the base's 160 mW, and of 180 mW at 6.667 ns
    write_set(f"{root}/over_busy", sram_mw=50.0)
    write_set(f"{root}/over_busy_150", period=6.667, sram_mw=65.0)

    # dumps of other windows, or of the 7.5 ns windows at 6.667 ns
    busy, idle = WINDOWS[7.5]["busy"], WINDOWS[7.5]["idle"]
    write_set(f"{root}/wrong_busy_window", windows={"busy": (89000, 96500), "idle": idle})
    write_set(f"{root}/wrong_idle_window", windows={"busy": busy, "idle": (175000, 182500)})
    write_set(f"{root}/wrong_span", windows={"busy": (89534, 97534), "idle": (175633, 183633)})
    write_set(f"{root}/wrong_window_150", period=6.667, windows=WINDOWS[7.5])

    # the SRAM count missing, empty or without a bank
    write_set(f"{root}/missing_sram_count")
    os.remove(f"{root}/missing_sram_count/sram.json")
    write_set(f"{root}/empty_sram_count")
    write_sram(f"{root}/empty_sram_count", reads=0)
    write_set(f"{root}/missing_sram_section")
    path = f"{root}/missing_sram_section/sram.json"
    count = json.load(open(path))
    del count["corners"]["slow"]["busy"]["u_lane2"]["u_bank_odd.u_macro"]
    with open(path, "w") as out:
        json.dump(count, out)

    # the base without its SRAM figure, or with a line the judge does not know
    write_set(f"{root}/missing_base_line")
    path = f"{root}/missing_base_line/base.txt"
    lines = [line for line in open(path) if not line.startswith("sram_busy_mW")]
    with open(path, "w") as out:
        out.writelines(lines)
    write_set(f"{root}/unparsed_base_line")
    with open(f"{root}/unparsed_base_line/base.txt", "a") as out:
        out.write("cells_busy 89.231\n")

    # SRAM dumps for the counter: one bank missing, and an unknown enable at a write edge
    for name in ("sram_missing_bank", "sram_unknown_enable"):
        write_sram_dump(f"{root}/{name}", missing_bank=name == "sram_missing_bank",
                        unknown=name == "sram_unknown_enable")

    print(f"power recovery cases written to {root}")


def write_sram_dump(folder, missing_bank=False, unknown=False):
    os.makedirs(folder, exist_ok=True)
    start, end = WINDOWS[7.5]["busy"]
    with open(f"{folder}/final_busy.log", "w") as out:
        out.write(period_line(7.5) + f"POWER PROBE DONE {start} to {end} ns\nsimulator exit 0\n")
    header = ["$timescale 1 ps $end", "$scope module rsmp_power_probe $end", "$scope module u_bench $end",
              "$scope module dut $end", "$var wire 1 ! core_clk $end"]
    codes = []
    for lane, partition in enumerate(PARTITIONS):
        header.append(f"$scope module {partition} $end")
        for number, bank in enumerate(BANKS):
            if missing_bank and lane == 3 and number == 1:
                continue
            code = f"{lane}{number}"
            codes.append(code)
            header.append(f"$scope module {bank} $end")
            for pin in ("CLK", "MEN", "WEN", "REN"):
                for port in "AB":
                    header.append(f"$var wire 1 {port}{pin}{code} {port}_{pin} $end")
            for port in "AB":
                header.append(f"$var wire 8 {port}ADDR{code} {port}_ADDR [7:0] $end")
            header.append("$upscope $end")
        header.append("$upscope $end")
    header += ["$upscope $end"] * 3 + ["$enddefinitions $end"]
    body = [f"#{start * 1000}", "0!"]
    for code in codes:
        body += [f"0ACLK{code}", f"1AMEN{code}", f"1AWEN{code}", f"0AREN{code}", f"b0 AADDR{code}",
                 f"0BCLK{code}", f"1BMEN{code}", f"0BWEN{code}", f"1BREN{code}", f"b0 BADDR{code}"]
        if unknown:
            body[-9] = f"xAMEN{code}"
    for step in range(1, 2001):
        body.append(f"#{start * 1000 + step * 3750}")
        body.append(f"{step % 2}!")
        for code in codes:
            body += [f"{step % 2}ACLK{code}", f"{step % 2}BCLK{code}"]
    with open(f"{folder}/final_busy.vcd", "w") as out:
        out.write("\n".join(header + body) + "\n")


if __name__ == "__main__":
    main()
