#!/usr/bin/env python3
"""Copies of the partition's hand-off: one whose GDS carries other dates, one whose LEF differs in one character,
and one beside a top LEF with one pin rectangle changed."""
import os
import shutil
import struct
import sys

source, dated, changed, top_lef, moved = sys.argv[1:6]

for folder in (dated, changed, moved):
    for name in os.listdir(source):
        shutil.copy(os.path.join(source, name), os.path.join(folder, name))

# every BGNLIB and BGNSTR record dated one year later
path = os.path.join(dated, "rsmp_lane.gds")
data = bytearray(open(path, "rb").read())
offset = 0
stamped = 0
while offset < len(data):
    length, record = struct.unpack(">HB", data[offset:offset + 3])
    if record in (0x01, 0x05):
        year = struct.unpack(">h", data[offset + 4:offset + 6])[0]
        data[offset + 4:offset + 6] = struct.pack(">h", year + 1)
        stamped += 1
    if record == 0x04:
        break
    offset += length
open(path, "wb").write(data)
if stamped == 0:
    sys.exit("no dated record in the GDS")

# one pin offset changed by one digit
path = os.path.join(changed, "rsmp_lane.lef")
text = open(path).read()
at = text.index("RECT ") + len("RECT ")
digit = text[at]
text = text[:at] + ("1" if digit != "1" else "2") + text[at + 1:]
open(path, "w").write(text)
# the top's LEF with one pin rectangle changed, and its antenna values kept
text = open(top_lef).read()
at = text.index("RECT ", text.index("  PIN ")) + len("RECT ")
digit = text[at]
text = text[:at] + ("1" if digit != "1" else "2") + text[at + 1:]
open(os.path.join(moved, "rsmp_top.lef"), "w").write(text)
print(f"{dated}: {stamped} dated records moved a year; {changed}: rsmp_lane.lef changed at character {at}; "
      f"{moved}: rsmp_top.lef with one pin rectangle changed")
