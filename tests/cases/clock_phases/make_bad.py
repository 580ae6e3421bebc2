#!/usr/bin/env python3
"""Copy the top's RTL with the partition's !window_open_q stuck at 0 in state_code.

STATE then reads IDLE one cycle late, once window_was_open_q has fallen too.
Writes the copy under OUT and the file list OUT/files.f. ROOT is the
repository whose RTL is copied.
"""

import json
import pathlib
import sys

FILE = "rtl/lane/rsmp_lane.sv"
GOOD = "    if (!window_open_q || !window_was_open_q) begin\n      state_code = 2'd3;"
BAD = "    if (1'b0 || !window_was_open_q) begin\n      state_code = 2'd3;"

root = pathlib.Path(sys.argv[1])
out = pathlib.Path(sys.argv[2])
files = json.load(open(root / "designs/rsmp_top.json"))["files"]
if FILE not in files:
    sys.exit(f"{FILE} is not among the top's files")
listed = []
for name in files:
    text = (root / name).read_text()
    if name == FILE:
        if text.count(GOOD) != 1:
            sys.exit(f"{FILE}: the IDLE term of state_code is not where expected")
        text = text.replace(GOOD, BAD)
    target = out / name
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    listed.append(str(target))
(out / "files.f").write_text("\n".join(listed) + "\n")
