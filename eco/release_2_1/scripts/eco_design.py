#!/usr/bin/env python3
"""Write a design description whose sources lie in a patched copy of the repository."""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description inside the copy")
    parser.add_argument("copy", help="the copy's folder, relative to the repository's root")
    parser.add_argument("out", help="description to write")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # sources, the bench and its cases move to the copy; the specification,
    # the flow and its constraints stay with the repository
    moved = 0
    for key in ("files", "inc"):
        design[key] = [os.path.join(args.copy, path) for path in design.get(key, [])]
        moved += len(design[key])
    bench = design["bench"]
    for key in ("files", "inc"):
        bench[key] = [os.path.join(args.copy, path) for path in bench.get(key, [])]
        moved += len(bench[key])
    design["model"] = os.path.join(args.copy, design["model"])

    # the bench runs from the repository's root and finds its cases through +case_root
    bench["data"] = [os.path.join(args.copy, path) for path in bench.get("data", [])]
    if bench["data"] != [os.path.join(args.copy, "tests", "cases")]:
        sys.exit(f"FAIL eco_design: expected the bench's data in tests/cases, found {bench['data']}")
    case_root = os.path.join(args.copy, "tests", "cases") + "/"
    bench["plusargs"] = [f"{plusargs} +case_root={case_root}" for plusargs in bench["plusargs"]]

    missing = [path for path in design["files"] + bench["files"] + [design["model"]] if not os.path.isfile(path)]
    if missing:
        sys.exit("FAIL eco_design: missing in the copy: " + ", ".join(missing))

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    print(f"{args.out}: {moved} files from {args.copy}")


if __name__ == "__main__":
    main()
