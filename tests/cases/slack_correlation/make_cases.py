#!/usr/bin/env python3
"""Write a copy of the routed SPEF with every resistance and capacitance
three times the extracted value, as a routing far worse than the earlier
stages estimated."""

import argparse
import importlib.util
import os
import sys

FACTOR = 3.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rc_correlation", "make_cases.py")
    spec = importlib.util.spec_from_file_location("spef_scaler", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    changed = module.scale_spef(args.source, args.target, FACTOR, FACTOR)
    if changed == 0:
        sys.exit(f"no net in {args.source}")
    print(f"{args.target}: {changed} nets with R and C x{FACTOR:g}")


if __name__ == "__main__":
    main()
