#!/usr/bin/env python3
"""Copy the partition's views with faults: a pin dropped and one turned in the
LEF, and a bus one bit short in every Liberty view."""

import pathlib
import re
import sys

source, target = (pathlib.Path(arg) for arg in sys.argv[1:3])
target.mkdir(parents=True, exist_ok=True)

lef = (source / "rsmp_lane.lef").read_text()
lef, dropped = re.subn(r"  PIN slip_go\n.*?  END slip_go\n", "", lef, flags=re.S)
lef, turned = re.subn(r"(  PIN slip_req\n    DIRECTION )OUTPUT", r"\1INPUT", lef)
if dropped != 1 or turned != 1:
    sys.exit("make_bad: pins slip_go and slip_req not found in the LEF")
(target / "rsmp_lane.lef").write_text(lef)

for corner in ("slow", "typ", "fast"):
    lib = (source / f"rsmp_lane_{corner}.lib").read_text()
    lib, shortened = re.subn(r'(type \("delay_frac"\) \{\s*base_type : array;\s*data_type : bit;\s*)'
                             r'bit_width : 16;\s*bit_from : 15;', r"\1bit_width : 15;\n    bit_from : 14;", lib)
    if shortened != 1:
        sys.exit(f"make_bad: bus type delay_frac not found in the {corner} view")
    (target / f"rsmp_lane_{corner}.lib").write_text(lib)
print(f"{target}: slip_go dropped and slip_req turned in the LEF, delay_frac 15 bits in the Liberty views")
