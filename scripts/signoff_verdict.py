#!/usr/bin/env python3
"""Judge a whole sign-off: every level's verdict and every own check's exit
status, against the open items of the pending list. Exits 1 unless each level
gives SIGNOFF PASS, or SIGNOFF OPEN with only listed items, and each own check
passes or is listed."""

import argparse
import fnmatch
import json
import sys

GOOD = ("pass", "n/a")


def read_pending(path):
    rows = []
    try:
        with open(path) as handle:
            for line in handle:
                if line.strip() and not line.lstrip().startswith("#"):
                    rows.append(line.split()[0])
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error.strerror}")
    return rows


def level_listed(key, rows):
    """A key NAME:CHECK or NAME:CHECK:ITEM against rows that may hold * in NAME and ITEM."""
    name, check, *item = key.split(":", 2)
    for row in rows:
        parts = row.split(":", 2)
        if len(parts) < 2 or not fnmatch.fnmatchcase(name, parts[0]) or parts[1] != check:
            continue
        if len(parts) == 2 or (item and fnmatch.fnmatchcase(item[0], parts[2])):
            return row
    return None


def judge_level(name, path, rows, used):
    try:
        with open(path) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        return [f"FAIL {name}: no readable report at {path} ({error})"]
    lines = []
    unlisted = []
    for check, result in checks.items():
        if result.get("status") in GOOD:
            continue
        failing = [item for item in result.get("items", []) if item.get("status") not in GOOD]
        keys = [f"{name}:{check}:{item.get('name')}" for item in failing] or [f"{name}:{check}"]
        for key in keys:
            row = level_listed(key, rows)
            if row:
                used.add(row)
            else:
                unlisted.append(key)
    if verdict == "PASS" and not unlisted:
        lines.append(f"PASS {name}: SIGNOFF PASS")
    elif verdict == "OPEN" and not unlisted:
        lines.append(f"OPEN {name}: SIGNOFF OPEN, every open item listed")
    else:
        lines.append(f"FAIL {name}: SIGNOFF {verdict}")
        lines.extend(f"FAIL {name}: {key} is not listed" for key in unlisted[:20])
    return lines


def own_key(target):
    """check-rc-correlation is listed as rc_correlation."""
    return target.removeprefix("check-").replace("-", "_")


def judge_own(path, rows, used):
    try:
        with open(path) as handle:
            results = [line.split() for line in handle if line.strip()]
    except OSError as error:
        return [f"FAIL own checks: cannot read {path}: {error.strerror}"]
    if not results:
        return [f"FAIL own checks: {path} lists none"]
    own_rows = [row for row in rows if ":" not in row]
    lines = []
    for fields in results:
        if len(fields) != 2 or not fields[1].isdigit():
            lines.append(f"FAIL own checks: cannot read '{' '.join(fields)}' in {path}")
            continue
        target, status = fields[0], int(fields[1])
        key = own_key(target)
        if status == 0:
            if key in own_rows:
                used.add(key)
                lines.append(f"FAIL {target}: passes but is listed as {key}; remove the row")
            else:
                lines.append(f"PASS {target}")
        elif key in own_rows:
            used.add(key)
            lines.append(f"OPEN {target}: exit {status}, listed as {key}")
        else:
            lines.append(f"FAIL {target}: exit {status}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--report", action="append", default=[], metavar="NAME=REPORT.json", required=True)
    parser.add_argument("--own", required=True, metavar="STATUS_FILE", help="lines of TARGET EXIT_STATUS")
    args = parser.parse_args()

    rows = read_pending(args.pending)
    used = set()
    lines = []
    for value in args.report:
        name, separator, path = value.partition("=")
        if not separator:
            sys.exit(f"FAIL --report wants NAME=REPORT.json, not {value}")
        lines.extend(judge_level(name, path, rows, used))
    lines.extend(judge_own(args.own, rows, used))
    for row in rows:
        if ":" not in row and row not in used:
            lines.append(f"FAIL pending row {row} names no own check that was run")

    for line in lines:
        print(line)
    failed = any(line.startswith("FAIL") for line in lines)
    is_open = any(line.startswith("OPEN") for line in lines)
    print("signoff: " + ("FAIL" if failed else "OPEN" if is_open else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
