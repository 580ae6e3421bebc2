#!/usr/bin/env python3
"""Write the held-marker cases of the synchronizer jitter check: the window
case with its five closures moved so that each one stops a lane's write clock
while a marker sample sits in that lane's input registers. One case is
written for each shift of the lane clocks."""

import argparse
import copy
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import cases  # noqa: E402
import expect  # noqa: E402
import rsmp_model as model  # noqa: E402
import stimulus  # noqa: E402

# lane whose marker is held, and the rollover whose marker it is
HELD = [(0, 3), (1, 5), (2, 7), (3, 9), (0, 11)]
CLOSED_CYCLES = 200
SEARCH_FROM = cases.MARKER_LEAD + 40
SEARCH_TO = cases.MARKER_LEAD - 20


def write_json(case, folder):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "case.json"), "w") as handle:
        json.dump(case, handle, indent=2)
        handle.write("\n")


def marker_lines(folder, lane):
    lines = model.read_hex_lines(os.path.join(folder, f"lane{lane}.hex"))
    return {index for index, word in enumerate(lines) if model.unpack_lane_word(word)[0]}


def make(shift, out):
    with open(os.path.join(cases.GRADES[cases.GRADE]["folder"], "window", "case.json")) as handle:
        case = json.load(handle)
    case = copy.deepcopy(case)
    for clock in case["clocks"]["lane_clk"]:
        clock["first_edge_ps"] += shift
    case["name"] = f"heldmarker_{shift}"
    case["generator"] = "tests/cases/sync_jitter/make_cases.py"
    case["description"] = ("The window case with lane clocks %d ps later and each of its five closures timed so "
                           "that the lane's last sample before its write clock stops is a marker." % shift)
    folder = os.path.join(out, case["name"])
    write_json(case, folder)
    stimulus.generate(folder)

    changes = []
    notes = []
    for lane, rollover in HELD:
        markers = marker_lines(folder, lane)
        target = cases.rollover_cycle(rollover)
        chosen = None
        for close in range(target - SEARCH_FROM, target - SEARCH_TO):
            held = cases.held_line(case, lane, close)
            if held in markers:
                chosen = close
                break
        if chosen is None:
            raise SystemExit(f"no closure before rollover {rollover} holds a marker of lane {lane}")
        changes += [[cases.mid_cycle(chosen), 0], [cases.mid_cycle(chosen + CLOSED_CYCLES), 1]]
        notes.append(f"lane {lane} marker held by the closure at cycle {chosen}")
    case["rx_window"]["changes"] = changes
    write_json(case, folder)
    stimulus.generate(folder)
    expect.generate(folder)
    print(f"case {case['name']}: " + ", ".join(notes))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--shift-ps", nargs="+", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--grade", default="133", choices=sorted(cases.GRADES), help="speed grade of the window case")
    arguments = parser.parse_args()
    cases.use_grade(arguments.grade)
    for shift in arguments.shift_ps:
        make(shift, arguments.out)


if __name__ == "__main__":
    main()
