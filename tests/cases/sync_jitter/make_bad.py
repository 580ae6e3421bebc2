#!/usr/bin/env python3
"""Bad inputs of the synchronizer jitter check: a held-marker case with one
expected vector changed, lane_control with ACQUIRE recording the marker toggle
after a shorter wait than the seven cycles of the RTL, and rsmp_lane with
STATE reading IDLE one cycle late after the window copy falls."""

import argparse
import os
import shutil

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
FIRST_WAIT = "wait_next = 3'd7;"
IDLE_CODE = "if (!window_open_q || !window_was_open_q) begin"


def break_expectation(good, bad):
    shutil.rmtree(bad, ignore_errors=True)
    shutil.copytree(good, bad)
    path = os.path.join(bad, "expect.hex")
    with open(path) as handle:
        lines = handle.read().splitlines()
    data = [index for index, line in enumerate(lines) if line and not line.startswith("//")]
    index = data[len(data) // 2]
    lines[index] = f"{int(lines[index], 16) ^ 1:0{len(lines[index])}x}"
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{path}: line {index} changed")


def mutate_control(out, wait):
    with open(os.path.join(ROOT, "rtl", "lane", "lane_control.sv")) as handle:
        text = handle.read()
    if text.count(FIRST_WAIT) != 1:
        raise SystemExit(f"rtl/lane/lane_control.sv: '{FIRST_WAIT}' not found exactly once")
    with open(out, "w") as handle:
        handle.write(text.replace(FIRST_WAIT, f"wait_next = 3'd{wait};"))
    print(f"{out}: ACQUIRE waits {wait} cycle{'s' if wait > 1 else ''}")


def mutate_lane(out):
    with open(os.path.join(ROOT, "rtl", "lane", "rsmp_lane.sv")) as handle:
        text = handle.read()
    if text.count(IDLE_CODE) != 1:
        raise SystemExit(f"rtl/lane/rsmp_lane.sv: '{IDLE_CODE}' not found exactly once")
    with open(out, "w") as handle:
        handle.write(text.replace(IDLE_CODE, "if (!window_was_open_q) begin"))
    print(f"{out}: STATE reads IDLE one cycle late")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--good", required=True, help="case folder to copy")
    parser.add_argument("--bad", required=True, help="case folder to write")
    parser.add_argument("--control", required=True, help="mutated lane_control.sv to write")
    parser.add_argument("--wait", type=int, default=1, choices=range(1, 7), help="cycles that ACQUIRE waits")
    parser.add_argument("--lane", help="mutated rsmp_lane.sv to write")
    arguments = parser.parse_args()
    break_expectation(arguments.good, arguments.bad)
    mutate_control(arguments.control, arguments.wait)
    if arguments.lane:
        mutate_lane(arguments.lane)


if __name__ == "__main__":
    main()
