#!/usr/bin/env python3
"""Copy the reference model with the marker record of release 4.0: seven
cycles after every restart, so one cycle late after a window opening, two
late after a lane reset and two early after the core reset.

Writes the copy under OUT/model.
"""

import argparse
import os
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MODEL = os.path.join(HERE, "..", "..", "..", "model")
CHANGES = [
    ("RECORD_AFTER_OPENING = SETTLE_CYCLES - 1", "RECORD_AFTER_OPENING = SETTLE_CYCLES"),
    ("RECORD_AFTER_LANE_RESET = SETTLE_CYCLES - 2", "RECORD_AFTER_LANE_RESET = SETTLE_CYCLES"),
    ("RECORD_AFTER_CORE_RESET = SETTLE_CYCLES + 2", "RECORD_AFTER_CORE_RESET = SETTLE_CYCLES"),
]

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("out")
arguments = parser.parse_args()

target = os.path.join(arguments.out, "model")
os.makedirs(target, exist_ok=True)
for name in os.listdir(MODEL):
    if name.endswith(".py"):
        shutil.copy(os.path.join(MODEL, name), target)
path = os.path.join(target, "rsmp_model.py")
text = open(path).read()
for good, bad in CHANGES:
    if text.count(good) != 1:
        sys.exit(f"{path}: the line to change is not where expected")
    text = text.replace(good, bad)
open(path, "w").write(text)
print(f"{target}: the record seven cycles after every restart")
