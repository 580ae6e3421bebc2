#!/usr/bin/env python3
"""Copy the settle case with the expectation of a model that takes the marker
toggle one cycle late, together with its sample's write pointer. The RTL must
fail against it, because lane 0 then uses the marker that it sees in the cycle
of the record.

Writes the copy under OUT.
"""

import argparse
import os
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import expect  # noqa: E402
import rsmp_model as model  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("out")
arguments = parser.parse_args()

os.makedirs(arguments.out, exist_ok=True)
for name in ["case.json", "params.hex"] + [f"lane{lane}.hex" for lane in range(4)]:
    shutil.copy(os.path.join(HERE, name), arguments.out)
model.MARKER_SYNC_LAG = model.WRITE_SYNC_LAG
simulation, result, _ = expect.generate(arguments.out)
first = result["stretches"][-1]["first_cycle"]
print(f"{arguments.out}: the last stretch starts at core cycle {first} with the toggle one cycle late")
