#!/usr/bin/env python3
"""Copy a DEF with its first placed standard cell moved by one site."""

import re
import sys

source, target = sys.argv[1:3]
moved = False
with open(source) as infile, open(target, "w") as outfile:
    for line in infile:
        match = re.match(r"(.*\+ PLACED \( )(\d+) (\d+)( \) \w+ ;.*)", line)
        if not moved and match and " sg13g2_" in line:
            line = f"{match.group(1)}{int(match.group(2)) + 480} {match.group(3)}{match.group(4)}\n"
            moved = True
        outfile.write(line)
if not moved:
    sys.exit(f"no placed cell found in {source}")
print(f"{target}: one cell moved by 0.48 um")
