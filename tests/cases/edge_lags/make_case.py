#!/usr/bin/env python3
"""Writes case.json of the edge_lags case, then its stimulus and expected output.

The case follows model/cases.py's base case. Lanes 0 and 2 have their data two
samples late against the marker and lane 1 one sample early, so their peaks
fall on the outer lags 0 and 3. Lane 0 is reset after the first search, so its
last search is at the first epoch after its read side's reset.
"""

import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import cases  # noqa: E402

NAME = "edge_lags"
RUN_CYCLES = 5200
DATA_OFFSETS = [2, -1, 2, 0]

# lane 0's reset, after the searches at cycle 1025 and before its marker for the rollover at 2025
LANE0_RESET_CYCLE = 1500
LANE0_RESET_PS = 8 * 7500


def edge_lags():
    case = cases.base_case(
        NAME,
        "Lanes 0 and 2 have their data two samples late against the marker and lane 1 one sample "
        "early, so their peaks are on lags 0 and 3, the outer lags. Lane 0 is reset for 8 lane "
        "cycles after the first search, parks on its next marker and searches at the first epoch "
        "after its read side's reset.",
        RUN_CYCLES)
    case["generator"] = "tests/cases/edge_lags/make_case.py"
    for lane, offset in enumerate(DATA_OFFSETS):
        case["lanes"][lane]["analog"]["data_offset"] = offset
    start = cases.mid_cycle(LANE0_RESET_CYCLE)
    case["resets"]["lane_rst_n"][0].append([start, start + LANE0_RESET_PS])
    return case


def main():
    folder = os.path.join(ROOT, "tests", "cases", NAME)
    with open(os.path.join(folder, "case.json"), "w") as handle:
        json.dump(edge_lags(), handle, indent=2)
        handle.write("\n")
    for script in ("stimulus.py", "expect.py"):
        subprocess.run([sys.executable, os.path.join(ROOT, "model", script), folder], check=True)


if __name__ == "__main__":
    main()
