#!/usr/bin/env python3
"""Copy a final layout for the power flow with every extracted capacitance
multiplied, at every corner. The netlist and DEF are linked unchanged."""

import argparse
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")
CAPACITANCE = re.compile(r"^(\d+ \S+(?: \S+)?) ([-+0-9.eE]+)$")


def scale_spef(source, target, factor):
    section = None
    lines = 0
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            text = line.rstrip("\n")
            if text.startswith("*D_NET "):
                fields = text.split()
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                text = " ".join(fields)
                section = None
            elif text.startswith("*"):
                section = text.split()[0]
            elif section == "*CAP" and text.strip():
                match = CAPACITANCE.match(text)
                if not match:
                    sys.exit(f"make_layout: unparsed capacitance in {source}: {text!r}")
                text = f"{match.group(1)} {float(match.group(2)) * factor:.6g}"
                lines += 1
            out.write(text + "\n")
    if not lines:
        sys.exit(f"make_layout: no capacitance in {source}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", help="the final layout's stem, STEM.v, STEM.def and STEM.CORNER.spef")
    parser.add_argument("target", help="the copy's stem")
    parser.add_argument("--scale", type=float, required=True)
    args = parser.parse_args()
    os.makedirs(os.path.dirname(args.target) or ".", exist_ok=True)
    for suffix in (".v", ".def"):
        if os.path.lexists(args.target + suffix):
            os.remove(args.target + suffix)
        os.symlink(os.path.abspath(args.source + suffix), args.target + suffix)
    for corner in CORNERS:
        count = scale_spef(f"{args.source}.{corner}.spef", f"{args.target}.{corner}.spef", args.scale)
        print(f"{args.target}.{corner}.spef: {count} capacitances times {args.scale}")


if __name__ == "__main__":
    main()
