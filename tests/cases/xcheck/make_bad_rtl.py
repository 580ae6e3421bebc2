#!/usr/bin/env python3
"""Copy the top's RTL with the crossing's clear held high, so the AHB crossing's
toggles and held values are never reset, and write the file list OUT/files.f."""

import json
import pathlib
import sys

CHANGED = "rtl/top/top_reset_control.sv"
GOOD = "assign both_reset_n = core_rst_n | hresetn;"
BAD = "assign both_reset_n = 1'b1 | hresetn;"


def main():
    out = pathlib.Path(sys.argv[1])
    files = json.load(open("designs/rsmp_top.json"))["files"]
    if CHANGED not in files:
        sys.exit(f"{CHANGED} is not in the design's files")
    listed = []
    for name in files:
        text = pathlib.Path(name).read_text()
        if name == CHANGED:
            if text.count(GOOD) != 1:
                sys.exit(f"{name}: the line to change is not where expected")
            text = text.replace(GOOD, BAD)
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        listed.append(str(target))
    (out / "files.f").write_text("\n".join(listed) + "\n")
    print(f"{out}: crossing clear held high")


if __name__ == "__main__":
    main()
