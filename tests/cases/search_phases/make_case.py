#!/usr/bin/env python3
"""Writes case.json of the search_phases case, then its stimulus and expected output.

The case follows model/cases.py's base case with every lane clock at the core
rate, so that every search ends on the centre lag however late it comes. After
the first search every lane is reset for 12 core cycles, 600 cycles after a
rollover, eight times in eight epochs, each time two cycles later than the time
before. Each reset moves the next search's jump by two cycles against the
read side's reset.
"""

import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import cases  # noqa: E402

NAME = "search_phases"
TRIES = 8
RESET_AT = 600
RESET_STEP = 2
RESET_CYCLES = 12
LANE_PERIOD = 7500


def search_phases():
    run_cycles = cases.rollover_cycle(TRIES + 1) + 700
    case = cases.base_case(
        NAME,
        "Every lane clock at the core rate. After the first search every lane is reset for 12 core "
        "cycles at 600, 602 and so on to 614 cycles after a rollover, once an epoch, and searches "
        "again from the next rollover, each time with its jump two cycles later against its reset.",
        run_cycles)
    case["generator"] = "tests/cases/search_phases/make_case.py"
    for lane in range(4):
        case["clocks"]["lane_clk"][lane]["period_ps"] = LANE_PERIOD
    cases.place_markers(case, cases.rollover_cycle(1), [cases.MARKER_LEAD] * 4)
    for number in range(TRIES):
        start = cases.mid_cycle(cases.rollover_cycle(number + 1) + RESET_AT + RESET_STEP * number)
        for lane in range(4):
            case["resets"]["lane_rst_n"][lane].append([start, start + RESET_CYCLES * cases.CORE_PERIOD])
    return case


def main():
    folder = os.path.join(ROOT, "tests", "cases", NAME)
    with open(os.path.join(folder, "case.json"), "w") as handle:
        json.dump(search_phases(), handle, indent=2)
        handle.write("\n")
    for script in ("stimulus.py", "expect.py"):
        subprocess.run([sys.executable, os.path.join(ROOT, "model", script), folder], check=True)


if __name__ == "__main__":
    main()
