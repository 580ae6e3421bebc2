#!/usr/bin/env python3
"""Write made-up power flow outputs of both grades for the hard power bound
judge: one good pair that passes and one pair for each way it must fail."""

import importlib.util
import json
import os
import shutil
import sys

# loaded under its own name, since every case folder's generator is make_cases
spec = importlib.util.spec_from_file_location(
    "recovery_cases", os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "power_recovery", "make_cases.py"))
recovery_cases = importlib.util.module_from_spec(spec)
spec.loader.exec_module(recovery_cases)

PERIODS = {"150": 6.667, "133": 7.5}

# the good pair: about 93.9 mW of cells and 30 mW of SRAMs at 150 MHz, and
# 84.0 and 26 mW at 133 MHz, with 6.1 mW of cells idle at both
GOOD = {"150": {"busy_scale": 1.04, "sram_mw": 30.0}, "133": {"busy_scale": 0.93, "sram_mw": 26.0}}


def write_pair(folder, grade_changes=None, periods=None):
    for grade, settings in GOOD.items():
        settings = dict(settings, **(grade_changes or {}).get(grade, {}))
        recovery_cases.write_set(f"{folder}/grade_{grade}", period=(periods or PERIODS)[grade], **settings)


def main():
    root = sys.argv[1]
    shutil.rmtree(root, ignore_errors=True)
    write_pair(f"{root}/good")

    # 150 MHz: busy power at 128.9 mW, idle share of cells and SRAMs at 15.7%,
    # and cells alone at 16.2% with both together at 12.3%
    write_pair(f"{root}/over_busy_150", {"150": {"sram_mw": 35.0}})
    write_pair(f"{root}/over_share_150", {"150": {"idle_scale": 3.2}})
    write_pair(f"{root}/over_cells_share_150", {"150": {"idle_scale": 2.5}})

    # 133 MHz: busy power at 114.0 mW, cells busy at 87.6 mW with 107.6 mW in
    # all, and cells idle at 9.2 mW
    write_pair(f"{root}/over_busy_133", {"133": {"sram_mw": 30.0}})
    write_pair(f"{root}/over_cells_busy_133", {"133": {"busy_scale": 0.97, "sram_mw": 20.0}})
    write_pair(f"{root}/over_cells_idle_133", {"133": {"idle_scale": 1.5}})

    # the 150 MHz folder holds activity simulated at 7.5 ns
    write_pair(f"{root}/wrong_grade_activity", periods={"150": 7.5, "133": 7.5})

    # the 133 MHz flow left nothing, or no SRAM count
    write_pair(f"{root}/missing_grade")
    shutil.rmtree(f"{root}/missing_grade/grade_133")
    write_pair(f"{root}/missing_sram_count")
    os.remove(f"{root}/missing_sram_count/grade_133/sram.json")

    # a power report without its Clock group
    write_pair(f"{root}/missing_section")
    path = f"{root}/missing_section/grade_150/lane.power.busy.u_lane1.slow.json"
    report = json.load(open(path))
    del report["Clock"]
    with open(path, "w") as out:
        json.dump(report, out)

    # a listing line that the judge does not know
    write_pair(f"{root}/unparsed_listing")
    with open(f"{root}/unparsed_listing/grade_133/final_top.txt", "a") as out:
        out.write("POWER top busy rsmp_power_probe/u_bench/dut\n")

    # a figure that is not a number
    write_pair(f"{root}/unparsed_figure")
    path = f"{root}/unparsed_figure/grade_133/top.power.idle.dut.slow.json"
    report = json.load(open(path))
    report["Combinational"]["switching"] = "n/a"
    with open(path, "w") as out:
        json.dump(report, out)

    print(f"power bound cases written to {root}")


if __name__ == "__main__":
    main()
