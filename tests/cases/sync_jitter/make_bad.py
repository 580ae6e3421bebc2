#!/usr/bin/env python3
"""Bad inputs of the synchronizer jitter check: a held-marker case with one
expected vector changed, and lane_control with ACQUIRE recording the marker
toggle in the first cycle after its entry."""

import argparse
import os
import shutil

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
FIRST_WAIT = "wait_next = 3'd7;"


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


def mutate_control(out):
    with open(os.path.join(ROOT, "rtl", "lane", "lane_control.sv")) as handle:
        text = handle.read()
    if text.count(FIRST_WAIT) != 1:
        raise SystemExit(f"rtl/lane/lane_control.sv: '{FIRST_WAIT}' not found exactly once")
    with open(out, "w") as handle:
        handle.write(text.replace(FIRST_WAIT, "wait_next = 3'd1;"))
    print(f"{out}: ACQUIRE waits 1 cycle")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--good", required=True, help="case folder to copy")
    parser.add_argument("--bad", required=True, help="case folder to write")
    parser.add_argument("--control", required=True, help="mutated lane_control.sv to write")
    arguments = parser.parse_args()
    break_expectation(arguments.good, arguments.bad)
    mutate_control(arguments.control)


if __name__ == "__main__":
    main()
