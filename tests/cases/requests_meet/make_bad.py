#!/usr/bin/env python3
"""Copy the top's RTL with a STATUS clear that wins over a set in the same cycle.

Writes the copy under OUT and the file list OUT/files.f.
"""

import json
import pathlib
import sys

FILE = "rtl/top/top_register_file.sv"
GOOD = "status_q <= (status_q & ~status_clear) | status_set;"
BAD = "status_q <= (status_q | status_set) & ~status_clear;"

out = pathlib.Path(sys.argv[1])
files = json.load(open("designs/rsmp_top.json"))["files"]
listed = []
for name in files:
    text = pathlib.Path(name).read_text()
    if name == FILE:
        if text.count(GOOD) != 1:
            sys.exit(f"{FILE}: the status update is not where expected")
        text = text.replace(GOOD, BAD)
    target = out / name
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    listed.append(str(target))
(out / "files.f").write_text("\n".join(listed) + "\n")
