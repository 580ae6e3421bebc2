#!/usr/bin/env python3
"""Stretch one path of the top: take the worst setup path of a flat timing
report that has nets of the top itself, and write a copy of the top's SPEF
with the resistance and capacitance of every such net on it scaled up. The
netlists stay as they are, so the stretched path must fail on slack."""

import argparse
import importlib.util
import os
import re
import sys

FACTOR = 100.0


def load_scaler():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rc_correlation", "make_cases.py")
    spec = importlib.util.spec_from_file_location("spef_scaler", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.scale_spef


def worst_top_nets(report):
    paths = open(report).read().split("Startpoint:")[1:]
    if not paths:
        sys.exit(f"{report}: no paths")
    ranked = []
    for path in paths:
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \(", path, re.M)
        nets = re.findall(r"^\s.*\s(\S+) \(net\)\s*$", path, re.M)
        if slack:
            ranked.append((float(slack.group(1)), [net for net in nets if "/" not in net]))
    ranked.sort(key=lambda item: item[0])
    for slack, nets in ranked:
        if nets:
            return slack, sorted(set(nets))
    sys.exit(f"{report}: no path with a net of the top; report it with -fields net")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="setup paths of a flat timing session")
    parser.add_argument("top_spef")
    parser.add_argument("target")
    args = parser.parse_args()
    slack, nets = worst_top_nets(args.report)
    scale = load_scaler()
    changed = scale(args.top_spef, args.target, FACTOR, FACTOR, nets)
    if changed != len(nets):
        sys.exit(f"{changed} of the nets {' '.join(nets)} found in {args.top_spef}, expected each once")
    print(f"{args.target}: nets {' '.join(nets)} (path slack {slack:.3f} ns) with R and C x{FACTOR:g}")


if __name__ == "__main__":
    main()
