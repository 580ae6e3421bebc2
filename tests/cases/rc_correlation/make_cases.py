#!/usr/bin/env python3
"""Write a copy of a SPEF file with capacitances, and optionally resistances,
scaled by a factor, on every net or on the named nets alone."""

import argparse
import re
import sys


def scale_spef(source, target, capacitance=1.0, resistance=1.0, nets=None):
    """Returns the number of nets changed. Net names are compared without
    their escapes."""
    names = {}
    wanted = None if nets is None else {net.replace("\\", "") for net in nets}
    changed = 0
    section = ""
    active = False
    with open(source) as input_file, open(target, "w") as output:
        for line in input_file:
            fields = line.split()
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
                names[fields[0]] = fields[1].replace("\\", "")
            elif line.startswith("*D_NET") and len(fields) == 3:
                name = names.get(fields[1], fields[1].replace("\\", ""))
                active = wanted is None or name in wanted
                section = "net"
                if active:
                    changed += 1
                    line = f"*D_NET {fields[1]} {float(fields[2]) * capacitance:.6g}\n"
            elif re.match(r"^\*[A-Z]", line):
                section = fields[0][1:]
            elif active and section in ("CAP", "RES") and len(fields) >= 3:
                factor = capacitance if section == "CAP" else resistance
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            output.write(line)
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--capacitance", type=float, default=1.0)
    parser.add_argument("--resistance", type=float, default=1.0)
    parser.add_argument("--net", action="append", help="scale this net alone (repeatable)")
    args = parser.parse_args()
    changed = scale_spef(args.source, args.target, args.capacitance, args.resistance, args.net)
    if changed == 0:
        print(f"no net of {args.source} changed")
        sys.exit(1)
    print(f"{args.target}: {changed} nets, capacitance x{args.capacitance:g}, resistance x{args.resistance:g}")


if __name__ == "__main__":
    main()
