#!/usr/bin/env python3
"""Copy the top's RTL with the resync pulse one register late on its way to the sync register.

The counter still loads EPOCH_LOAD in the cycle after the armed strobe, so
the lanes see every resync one cycle late and every rollover in its cycle.
Writes the copy under OUT and the file list OUT/files.f. ROOT is the
repository whose RTL is copied.
"""

import json
import pathlib
import sys

FILE = "rtl/top/top_epoch_generator.sv"
EDITS = [
    ("  logic        strobe_q;\n", "  logic        strobe_q;\n  logic        resync_late_q;\n"),
    ("      sync_event <= 1'b0;\n", "      sync_event <= 1'b0;\n      resync_late_q <= 1'b0;\n"),
    ("      sync_event <= resync;\n", "      resync_late_q <= resync;\n      sync_event <= resync_late_q;\n"),
]

root = pathlib.Path(sys.argv[1])
out = pathlib.Path(sys.argv[2])
files = json.load(open(root / "designs/rsmp_top.json"))["files"]
if FILE not in files:
    sys.exit(f"{FILE} is not among the top's files")
listed = []
for name in files:
    text = (root / name).read_text()
    if name == FILE:
        for good, bad in EDITS:
            if text.count(good) != 1:
                sys.exit(f"{FILE}: {good.strip()!r} is not where expected")
            text = text.replace(good, bad)
    target = out / name
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    listed.append(str(target))
(out / "files.f").write_text("\n".join(listed) + "\n")
