#!/usr/bin/env python3
"""Copy the top's RTL with the boundary's delay_move register moved to the
registers without a reset, and write the file list OUT/files.f."""

import json
import pathlib
import sys

CHANGED = "rtl/top/top_lane_boundary.sv"
EDITS = [
    ("      delay_move <= '0;\n", ""),
    ("      delay_move <= partition_delay_move;\n", ""),
    ("    reg_rdata <= partition_reg_rdata;\n",
     "    reg_rdata <= partition_reg_rdata;\n    delay_move <= partition_delay_move;\n"),
]


def main():
    out = pathlib.Path(sys.argv[1])
    files = json.load(open("designs/rsmp_top.json"))["files"]
    if CHANGED not in files:
        sys.exit(f"{CHANGED} is not in the design's files")
    listed = []
    for name in files:
        text = pathlib.Path(name).read_text()
        if name == CHANGED:
            for good, bad in EDITS:
                if text.count(good) != 1:
                    sys.exit(f"{name}: '{good.strip()}' is not where expected")
                text = text.replace(good, bad)
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        listed.append(str(target))
    (out / "files.f").write_text("\n".join(listed) + "\n")
    print(f"{out}: delay_move beside each partition without a reset")


if __name__ == "__main__":
    main()
