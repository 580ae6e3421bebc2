#!/usr/bin/env python3
"""Copy the top's RTL with the core half's read data and acknowledge toggle cleared by the core reset.

The core reset then clears the acknowledge toggle under the slave's
synchronizer, which the slave can take as an acknowledge, and clears the read
data of an acknowledge that has left, so a read cut by the core reset can end
OKAY with a cleared value. Writes the copy under OUT and the file list
OUT/files.f.
"""

import json
import pathlib
import sys

FILE = "rtl/top/top_register_access.sv"
GOOD = """  always_ff @(posedge clk or negedge crossing_reset_n) begin
    if (!crossing_reset_n) begin
      read_data <= '0;
      acknowledge_toggle <= 1'b0;"""
BAD = """  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_data <= '0;
      acknowledge_toggle <= 1'b0;"""

out = pathlib.Path(sys.argv[1])
files = json.load(open("designs/rsmp_top.json"))["files"]
listed = []
for name in files:
    text = pathlib.Path(name).read_text()
    if name == FILE:
        if text.count(GOOD) != 1:
            sys.exit(f"{FILE}: the read data register is not where expected")
        text = text.replace(GOOD, BAD)
    target = out / name
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    listed.append(str(target))
(out / "files.f").write_text("\n".join(listed) + "\n")
