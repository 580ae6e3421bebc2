#!/usr/bin/env python3
"""Idle power ratio: standard-cell power with the receive window closed
against full load, judged at one corner from the reports of both levels."""

import argparse
import json
import math
import re
import sys

SPARE = re.compile(r"^spare_x\d+_y\d+_[a-z0-9]+_\d+/[A-Z]\w*$")

LIMIT = 0.15
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
GROUPS = CELL_GROUPS + ("Macro", "Pad", "Total")
COMPONENTS = ("internal", "switching", "leakage", "total")
FIGURES = {"busy": ("busy_start_ns", "busy_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
LISTING_FIELDS = {"PARASITICS": 3, "ESTIMATE": 2, "MACRO": 3, "ACTIVITY": 4, "POWER": 5, "MACROS": 5}


def fail(message):
    print(f"FAIL idle power: {message}")
    sys.exit(1)


def read_text(path, what):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {what} {path}: {error}")


def dump_window(log, window_name, span_ns):
    text = read_text(log, "the workload log")
    figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)$", text, re.M)}
    start_name, end_name = FIGURES[window_name]
    if start_name not in figures or end_name not in figures:
        fail(f"{log} has no FIGURE {start_name} or {end_name}")
    start, end = figures[start_name], figures[end_name]
    if end - start < span_ns // 2:
        fail(f"the {window_name} window {start} to {end} ns is shorter than half the span")
    middle = (start + end) // 2
    first = max(start, middle - span_ns // 2)
    return first, min(end, first + span_ns)


def window_span_ns(cycles, period_ns):
    return round(cycles * period_ns)


def window(args):
    first, last = dump_window(args.log, args.window, window_span_ns(args.cycles, args.period_ns))
    print(f"+dump_start_ns={first} +dump_end_ns={last}")


# dumps

def check_dump(name, vcd, log):
    text = read_text(log, f"the {name} simulation log")
    if not re.search(r"^simulator exit 0$", text, re.M):
        fail(f"the {name} simulation did not end with exit 0 ({log})")
    done = re.search(r"^POWER PROBE DONE (\d+) to (\d+) ns$", text, re.M)
    if not done:
        fail(f"the {name} simulation log {log} has no POWER PROBE DONE line")
    span_ns = int(done.group(2)) - int(done.group(1))

    try:
        file = open(vcd, "rb")
    except OSError as error:
        fail(f"cannot read the {name} dump {vcd}: {error}")
    with file:
        header = b""
        while b"$enddefinitions" not in header:
            chunk = file.read(1 << 20)
            if not chunk:
                fail(f"the {name} dump {vcd} has no $enddefinitions")
            header += chunk
        scale = re.search(rb"\$timescale\s+(\d+)\s*(\w+)\s+\$end", header)
        if not scale or scale.group(2).decode() not in TIME_UNITS:
            fail(f"the {name} dump {vcd} has no readable $timescale")
        step_ns = int(scale.group(1)) * TIME_UNITS[scale.group(2).decode()]
        body = header[header.index(b"$enddefinitions"):]
        times = []
        changes = 0
        tail = b""
        while body or tail:
            lines = (tail + body).split(b"\n")
            body = file.read(1 << 24)
            tail = lines.pop() if body else b""
            for line in lines:
                if line.startswith(b"#"):
                    if len(times) < 2:
                        times.append(int(line[1:]))
                    else:
                        times[1] = int(line[1:])
                elif len(times) > 1 and line and not line.startswith(b"$"):
                    changes += 1
    if len(times) < 2 or changes == 0:
        fail(f"the {name} dump {vcd} holds no activity after its first time step")
    dumped_ns = (times[1] - times[0]) * step_ns
    if dumped_ns < 0.9 * span_ns:
        fail(f"the {name} dump {vcd} spans {dumped_ns:.0f} ns of the {span_ns} ns window")
    print(f"{name} dump: {dumped_ns:.0f} ns, {changes} value changes after the first time step")


# reports

def read_json(path):
    try:
        return json.loads(read_text(path, "the report"))
    except json.JSONDecodeError as error:
        fail(f"unparsed report {path}: {error}")


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
        fail(f"not a power figure in {where}: {value!r}")
    return float(value)


def close(first, second):
    return abs(first - second) <= 1e-4 * max(abs(first), abs(second)) + 1e-12


def read_groups(path):
    report = read_json(path)
    if not isinstance(report, dict):
        fail(f"{path} is not a report by group")
    unknown = set(report) - set(GROUPS)
    if unknown:
        fail(f"unparsed groups in {path}: {sorted(unknown)}")
    groups = {}
    for group in GROUPS:
        if not isinstance(report.get(group), dict):
            fail(f"no {group} section in {path}")
        groups[group] = {part: number(report[group].get(part), f"{path} {group} {part}") for part in COMPONENTS}
        if not close(groups[group]["total"], sum(groups[group][part] for part in COMPONENTS[:3])):
            fail(f"the {group} components in {path} do not add up to its total")
    for part in COMPONENTS:
        if not close(groups["Total"][part], sum(groups[group][part] for group in GROUPS[:-1])):
            fail(f"the groups in {path} do not add up to the {part} total")
    return groups


def read_instances(path, macros):
    report = read_json(path)
    if not isinstance(report, list):
        fail(f"{path} is not a report by instance")
    rows = {}
    for entry in report:
        if not isinstance(entry, dict) or entry.get("name") not in macros:
            fail(f"unparsed entry in {path}: {entry!r}")
        rows[entry["name"]] = {part: number(entry.get(part), f"{path} {entry['name']} {part}") for part in COMPONENTS}
    missing = set(macros) - set(rows)
    if missing:
        fail(f"no row for {sorted(missing)} in {path}")
    return rows


def check_parasitics(path, macros):
    lines = read_text(path, "the parasitics report").splitlines()
    found = {}
    section = None
    for line in lines:
        match = re.match(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$", line)
        if match:
            section = match.group(2)
            found[section] = (int(match.group(1)), [])
        elif section and line.startswith(" ") and line.strip():
            found[section][1].append(line.strip())
        elif line.strip():
            fail(f"unparsed line in {path}: {line!r}")
    for section in ("unannotated", "partially unannotated"):
        if section not in found:
            fail(f"no count of {section} drivers in {path}")
        count, pins = found[section]
        if count != len(pins):
            fail(f"{path} counts {count} {section} drivers and lists {len(pins)}")
    if found["partially unannotated"][0]:
        fail(f"{found['partially unannotated'][0]} drivers are partly without parasitics in {path}")
    # only unconnected macro outputs and the outputs of spare cells, which
    # drive no net, may go without parasitics
    loose = [pin for pin in found["unannotated"][1]
             if pin.rsplit("/", 1)[0] not in macros and not SPARE.match(pin)]
    if loose:
        fail(f"{len(loose)} cell drivers have no parasitics in {path}, first {loose[0]}")
    return found["unannotated"][0]


def check_activity(path):
    lines = read_text(path, "the activity report").splitlines()
    read = None
    counts = {}
    for line in lines:
        match = re.match(r"^Annotated (\d+) pin activities\.$", line)
        if match:
            read = int(match.group(1))
            continue
        match = re.match(r"^(\w+)\s+(\d+)$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
        elif line.strip():
            fail(f"unparsed line in {path}: {line!r}")
    if read is None or any(key not in counts for key in ("unannotated", "vcd", "spare_outputs")):
        fail(f"{path} lacks the pins read from the dump, the annotation counts or the spare outputs")
    if read == 0 or counts["unannotated"] or read != counts["vcd"] + counts["spare_outputs"]:
        fail(f"{path}: {read} pins read from the dump, {counts.get('vcd')} from a dump in all, "
             f"{counts['spare_outputs']} spare outputs, {counts['unannotated']} without activity")
    return read


def read_listings(paths):
    entries = {name: [] for name in LISTING_FIELDS}
    for path in paths:
        for line in read_text(path, "the listing").splitlines():
            fields = line.split()
            if not fields or fields[0] not in LISTING_FIELDS or len(fields) != LISTING_FIELDS[fields[0]] + 1:
                fail(f"unparsed line in {path}: {line!r}")
            entries[fields[0]].append(fields[1:])
    return entries


def measure(args):
    for name, vcd, log in args.dump:
        check_dump(name, vcd, log)
    missing = set(FIGURES) - {name for name, _, _ in args.dump}
    if missing:
        fail(f"no dump given for the {', '.join(sorted(missing))} window")

    entries = read_listings(args.listings)
    macros = {}
    for level, instance, master in entries["MACRO"]:
        macros.setdefault(level, {})[instance] = master
    levels = sorted({entry[0] for entry in entries["POWER"]})
    if not levels:
        fail("no power report listed")

    # parasitics of every level and corner
    parasitics = {(level, corner): path for level, corner, path in entries["PARASITICS"]}
    estimated = {level for level, _ in entries["ESTIMATE"]}
    for level in levels:
        for corner in args.corners:
            if args.parasitics == "extracted":
                if (level, corner) not in parasitics:
                    fail(f"no parasitics report of {level} at {corner}")
                loose = check_parasitics(parasitics[(level, corner)], macros.get(level, {}))
                print(f"{level} {corner}: extracted parasitics on every cell driver, "
                      f"{loose} unconnected macro outputs without")
            elif level not in estimated:
                fail(f"{level} has no placement estimate")

    activity = {(level, window, scope): path for level, window, scope, path in entries["ACTIVITY"]}
    instances = {(level, window, scope, corner): path for level, window, scope, corner, path in entries["MACROS"]}
    table = {}
    for level, window_name, scope, corner, path in entries["POWER"]:
        if window_name not in FIGURES or corner not in args.corners:
            fail(f"unknown window or corner in the listing: {window_name} {corner}")
        if (level, window_name, scope) not in activity:
            fail(f"no activity report for {level} {window_name} {scope}")
        check_activity(activity[(level, window_name, scope)])
        groups = read_groups(path)

        # Partitions count only the switching of the top's nets that they drive;
        # their view has no internal or leakage power, so nothing is counted twice.
        outputs = sram = 0.0
        level_macros = macros.get(level, {})
        if level_macros:
            key = (level, window_name, scope, corner)
            if key not in instances:
                fail(f"no macro report for {' '.join(key)}")
            rows = read_instances(instances[key], level_macros)
            for instance, row in rows.items():
                if level_macros[instance] == args.partition:
                    if row["internal"] or row["leakage"]:
                        fail(f"{instance} ({args.partition}) carries internal or leakage power in {path}")
                    outputs += row["total"]
                else:
                    sram += row["total"]
            if not close(outputs + sram, groups["Macro"]["total"]):
                fail(f"the macros in {instances[key]} do not add up to the Macro group of {path}")
        elif groups["Macro"]["total"]:
            fail(f"Macro power in {path} without a macro listed")

        row = {part: sum(groups[group][part] for group in CELL_GROUPS) for part in COMPONENTS}
        row["switching"] += outputs
        row["total"] += outputs
        row["clock"] = groups["Clock"]["total"]
        row["sram"] = sram
        table.setdefault((corner, window_name), {}).setdefault(level, []).append(row)

    # every window at every corner, with all scopes
    for corner in args.corners:
        for window_name in FIGURES:
            count = sum(len(rows) for rows in table.get((corner, window_name), {}).values())
            if count != args.scopes:
                fail(f"{count} reports for the {window_name} window at {corner}, expected {args.scopes}")

    print()
    print(f"{'corner':6s} {'window':6s} {'level':5s} {'scopes':>6s} {'internal':>9s} {'switching':>9s} "
          f"{'leakage':>9s} {'cells':>9s} {'clock':>6s} {'SRAM':>8s}  (mW)")
    ratios = {}
    for corner in args.corners:
        totals = {}
        for window_name in FIGURES:
            total = 0.0
            for level in levels:
                rows = table[(corner, window_name)].get(level, [])
                summed = {key: sum(row[key] for row in rows) for key in COMPONENTS + ("clock", "sram")}
                total += summed["total"]
                share = summed["clock"] / summed["total"] if summed["total"] else 0.0
                print(f"{corner:6s} {window_name:6s} {level:5s} {len(rows):6d} {summed['internal'] * 1e3:9.3f} "
                      f"{summed['switching'] * 1e3:9.3f} {summed['leakage'] * 1e3:9.3f} {summed['total'] * 1e3:9.3f} "
                      f"{share * 100:5.1f}% {summed['sram'] * 1e3:8.3f}")
            totals[window_name] = total
        if totals["busy"] <= 0 or totals["idle"] <= 0:
            fail(f"no standard-cell power in a window at {corner}")
        ratios[corner] = (totals["busy"], totals["idle"], totals["idle"] / totals["busy"])
    return ratios


def judge(args):
    ratios = measure(args)
    print()
    source = "extracted parasitics" if args.parasitics == "extracted" else "wires estimated from placement"
    print(f"standard-cell power, {source}, SRAMs not counted")
    for corner, (busy, idle, ratio) in ratios.items():
        verdict = "judged" if corner == args.corner else "information"
        print(f"{corner:5s} busy {busy * 1e3:8.3f} mW, idle {idle * 1e3:7.3f} mW, ratio {ratio * 100:5.2f}%  ({verdict})")
    busy, idle, ratio = ratios[args.corner]
    if ratio > LIMIT:
        fail(f"idle is {ratio * 100:.2f}% of full load at {args.corner}, over {LIMIT * 100:.0f}%")
    print(f"PASS idle power: {ratio * 100:.2f}% of full load at the {args.corner} corner, at most {LIMIT * 100:.0f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    span = commands.add_parser("window")
    span.add_argument("log", help="the log of the workload run")
    span.add_argument("window", choices=sorted(FIGURES))
    span.add_argument("--cycles", type=int, required=True, help="core cycles in the window")
    span.add_argument("--period-ns", type=float, required=True, help="the grade's core clock period")
    result = commands.add_parser("judge")
    result.add_argument("listings", nargs="+", help="the listings that scripts/idle_power.tcl wrote")
    result.add_argument("--dump", nargs=3, action="append", default=[], metavar=("WINDOW", "VCD", "LOG"),
                        help="a window's dump and the log of its simulation")
    result.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    result.add_argument("--corner", default="slow", help="the corner that is judged")
    result.add_argument("--parasitics", choices=("extracted", "estimated"), default="extracted")
    result.add_argument("--partition", default="rsmp_lane", help="the partition's cell name in the top")
    result.add_argument("--scopes", type=int, default=5, help="reports expected for each window and corner")
    args = parser.parse_args()
    if args.command == "window":
        window(args)
    else:
        if args.corner not in args.corners:
            parser.error("--corner must be one of --corners")
        judge(args)


if __name__ == "__main__":
    main()
