#!/usr/bin/env python3
"""Copy the top's RTL with the AHB acknowledge synchronizer reset by hresetn alone.

The core reset then no longer clears the acknowledge on the bus side, so a read
cut by the core reset can end with OKAY and the core half's cleared read data.
Writes the copy under OUT and the file list OUT/files.f.
"""

import json
import pathlib
import sys

FILE = "rtl/top/top_ahb_slave.sv"
GOOD = """  rsmp_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (crossing_reset_n),"""
BAD = """  rsmp_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (reset_n),"""

out = pathlib.Path(sys.argv[1])
files = json.load(open("designs/rsmp_top.json"))["files"]
listed = []
for name in files:
    text = pathlib.Path(name).read_text()
    if name == FILE:
        if text.count(GOOD) != 1:
            sys.exit(f"{FILE}: the acknowledge synchronizer is not where expected")
        text = text.replace(GOOD, BAD)
    target = out / name
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    listed.append(str(target))
(out / "files.f").write_text("\n".join(listed) + "\n")
