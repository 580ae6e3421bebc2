#!/usr/bin/env python3
"""Copy the top's RTL with clears that win over a hardware update in the same cycle.

A STATUS clear wins over a flag being set, and a write of a lane's UNDERFLOWS
wins over an underflow. Writes the copy under OUT and the file list OUT/files.f.
"""

import json
import pathlib
import sys

CHANGES = {
    "rtl/top/top_register_file.sv": (
        "status_q <= (status_q & ~status_clear) | status_set;",
        "status_q <= (status_q | status_set) & ~status_clear;",
    ),
    "rtl/lane/lane_registers.sv": (
        "underflows_q <= underflows_base + {15'd0, underflow};",
        "underflows_q <= (write && (address_q == WORD_UNDERFLOWS)) ? 16'd0 : underflows_q + {15'd0, underflow};",
    ),
}

out = pathlib.Path(sys.argv[1])
files = json.load(open("designs/rsmp_top.json"))["files"]
listed = []
for name in files:
    text = pathlib.Path(name).read_text()
    if name in CHANGES:
        good, bad = CHANGES[name]
        if text.count(good) != 1:
            sys.exit(f"{name}: the line to change is not where expected")
        text = text.replace(good, bad)
    target = out / name
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    listed.append(str(target))
missing = [name for name in CHANGES if name not in files]
if missing:
    sys.exit(f"not in the design's files: {' '.join(missing)}")
(out / "files.f").write_text("\n".join(listed) + "\n")
