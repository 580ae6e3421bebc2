#!/usr/bin/env python3
"""Power of both levels by unit, cell group, register activity, net and
repaired cell, from the router's reports, the netlists, the SPEF and the dumps."""

import argparse
import json
import math
import multiprocessing
import re
import sys
from collections import defaultdict

LISTING_FIELDS = {"CELLS": 2, "SLACK": 3, "ACTIVITY": 4, "TOTAL": 4, "INSTANCES": 4, "CLOCK_PINS": 4}
COMPONENTS = ("internal", "switching", "leakage", "total")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
CAP_UNITS = {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9}
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
REPAIR = re.compile(r"^(rebuffer|fanout|load_slew|max_cap|wire|input|output|remap|split)\d")
HOLD = re.compile(r"^hold\d")

UNITS = {
    "lane": [
        ("u_write.", "write side"), ("u_pointer.", "read pointer"), ("u_window.", "window"),
        ("u_window_sync.", "window"), ("u_farrow.", "Farrow"), ("u_correlator.", "correlator"),
        ("u_pilot.", "pilot"), ("u_loop.", "loop"), ("u_slip.", "slip"), ("u_registers.", "registers"),
        ("u_control.", "control"),
    ],
    "top": [
        ("u_aligner.", "aligner"), ("u_skew_monitor.", "skew monitor"), ("u_count_check.", "count check"),
        ("u_epoch_generator.", "epoch generator"), ("u_register_file.", "register file"),
        ("u_register_access.", "register access"), ("u_ahb_slave.", "AHB slave"),
        ("u_boundary0.", "lane boundary"), ("u_boundary1.", "lane boundary"),
        ("u_boundary2.", "lane boundary"), ("u_boundary3.", "lane boundary"),
        ("u_slip_arbiter.", "slip arbiter"), ("u_reset_control.", "reset control"), ("u_window.", "window"),
    ],
}
CLOCK_TREE, CLOCK_GATES, SPARE, OTHER, MACROS = "clock tree", "clock gates", "spare cells", "other", "macros"
PHYSICAL_UNIT = "fill, tap, antenna"


def fail(message):
    print(f"FAIL power analysis: {message}")
    sys.exit(1)


def read_text(path, what):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {what} {path}: {error}")


def read_json(path):
    try:
        return json.loads(read_text(path, "the report"))
    except json.JSONDecodeError as error:
        fail(f"unparsed report {path}: {error}")


def number(value, where):
    # Liberty tables can give a cell slightly negative internal power.
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < -1e-9:
        fail(f"not a power figure in {where}: {value!r}")
    return float(value)


def clean(name):
    return name.strip().lstrip("\\").replace("\\", "")


# Liberty

LIBERTY_TOKEN = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;{}\n]*?)\s*;?\s*$", re.M)


def read_liberty(paths):
    cells = {}
    voltage = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", read_text(path, "the Liberty file"), flags=re.S).replace("\\\n", " ")
        stack = []
        cell = pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group(1):
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, {"pins": {}, "sequential": False, "clock_gate": False})
                elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = cell["pins"].setdefault(re.sub(r"\[.*", "", name), {"direction": None, "capacitance": 0.0,
                                                                                 "clock": False})
                elif kind in ("ff", "latch", "statetable") and cell is not None and len(stack) == 3:
                    cell["sequential"] = True
            elif match.group(0) == "}":
                if not stack:
                    fail(f"unbalanced braces in {path}")
                kind = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None
                elif kind in ("pin", "bus") and len(stack) == 2:
                    pin = None
            else:
                key, value = match.group(3), match.group(4).strip().strip('"')
                if key == "nom_voltage" and len(stack) == 1:
                    voltage[path] = float(value)
                elif key == "clock_gating_integrated_cell" and cell is not None and len(stack) == 2:
                    cell["clock_gate"] = True
                elif pin is not None and len(stack) == 3:
                    if key == "direction":
                        pin["direction"] = value
                    elif key == "capacitance":
                        pin["capacitance"] = float(value)
                    elif key == "clock":
                        pin["clock"] = value == "true"
        if stack:
            fail(f"unbalanced braces in {path}")
    return cells, voltage


# netlist

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^(){}]*?)\s*\)\s*,?", re.S)


def read_netlist(path, cells):
    text = read_text(path, "the netlist")
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire"):
            continue
        if master not in cells:
            fail(f"{path}: {name} is a {master}, which no Liberty file given defines")
        pins = {}
        rest = CONNECTION.sub("", body).strip()
        if rest:
            fail(f"unparsed connection of {name} in {path}: {rest[:80]!r}")
        for pin, nets in CONNECTION.findall(body):
            nets = [clean(net) for net in nets.strip("{}").split(",") if net.strip()]
            if pin not in cells[master]["pins"]:
                fail(f"{path}: {name} connects {pin}, which {master} lacks")
            pins[pin] = nets
        instances[name] = (master, pins)
    if not instances:
        fail(f"no instances in {path}")
    return instances


# SPEF: total wire capacitance of each net

def read_spef(path):
    text = read_text(path, "the SPEF")
    unit = re.search(r"^\*C_UNIT\s+([\d.]+)\s+(\w+)", text, re.M)
    if not unit or unit.group(2).upper() not in CAP_UNITS:
        fail(f"no readable *C_UNIT in {path}")
    scale = float(unit.group(1)) * CAP_UNITS[unit.group(2).upper()]
    names = {}
    section = re.search(r"^\*NAME_MAP\s*$(.*?)^\*(PORTS|D_NET)", text, re.M | re.S)
    if section:
        for line in section.group(1).splitlines():
            if line.strip():
                fields = line.split()
                if len(fields) != 2 or not fields[0].startswith("*"):
                    fail(f"unparsed name map line in {path}: {line!r}")
                names[fields[0]] = clean(fields[1])
    capacitance = {}
    for key, value in re.findall(r"^\*D_NET\s+(\S+)\s+(\S+)", text, re.M):
        capacitance[names.get(key, clean(key))] = float(value) * scale
    if not capacitance:
        fail(f"no *D_NET in {path}")
    return capacitance


# dumps

def read_dump_header(path):
    try:
        file = open(path, "rb")
    except OSError as error:
        fail(f"cannot read the dump {path}: {error}")
    scopes = []
    variables = {}
    step = None
    with file:
        for raw in file:
            line = raw.decode(errors="replace").strip()
            if line.startswith("$scope"):
                scopes.append(line.split()[2])
            elif line.startswith("$upscope"):
                scopes.pop()
            elif line.startswith("$var"):
                fields = line.split()
                if fields[2] == "1":
                    variables[("/".join(scopes), fields[4])] = fields[3]
            elif line.startswith("$timescale"):
                scale = re.match(r"\$timescale\s+(\d+)\s*(\w+)", line)
                if not scale or scale.group(2) not in TIME_UNITS:
                    fail(f"unreadable $timescale in {path}")
                step = int(scale.group(1)) * TIME_UNITS[scale.group(2)]
            elif line.startswith("$enddefinitions"):
                break
        else:
            fail(f"the dump {path} has no $enddefinitions")
    if step is None or not variables:
        fail(f"the dump {path} has no $timescale or no signals")
    return step, variables


def count_dump(path):
    """Transitions between 0 and 1 and rising edges of every one-bit signal."""
    toggles = defaultdict(int)
    rises = defaultdict(int)
    last = {}
    first_time = last_time = None
    unknown = 0
    with open(path, "rb") as file:
        for raw in file:
            if raw.startswith(b"$enddefinitions"):
                break
        for raw in file:
            head = raw[0] if raw else 0
            if head == 48 or head == 49:
                code = raw[1:].rstrip()
                before = last.get(code)
                last[code] = head
                if before is not None and before != head and (before == 48 or before == 49):
                    toggles[code] += 1
                    if head == 49:
                        rises[code] += 1
            elif head == 35:
                time = int(raw[1:])
                if first_time is None:
                    first_time = time
                last_time = time
            elif head in b"xXzZ":
                last[raw[1:].rstrip()] = head
                if first_time is not None and last_time != first_time:
                    unknown += 1
    return {k.decode(): v for k, v in toggles.items()}, {k.decode(): v for k, v in rises.items()}, \
        first_time, last_time, unknown


# router listing

def read_listing(path):
    entries = {name: [] for name in LISTING_FIELDS}
    for line in read_text(path, "the listing").splitlines():
        fields = line.split()
        if not fields or fields[0] not in LISTING_FIELDS or len(fields) != LISTING_FIELDS[fields[0]] + 1:
            fail(f"unparsed line in {path}: {line!r}")
        entries[fields[0]].append(fields[1:])
    for name in LISTING_FIELDS:
        if not entries[name]:
            fail(f"no {name} entry in {path}")
    return entries


def read_cells(path):
    kinds = {}
    for line in read_text(path, "the cell list").splitlines():
        fields = line.split()
        if len(fields) != 7 or any(flag not in "01" for flag in fields[2:]):
            fail(f"unparsed line in {path}: {line!r}")
        kinds[fields[0].replace("\\", "")] = (fields[1],) + tuple(flag == "1" for flag in fields[2:])
    if not kinds:
        fail(f"{path} is empty")
    return kinds


def read_slack(path):
    slack = {}
    for line in read_text(path, "the slack list").splitlines():
        fields = line.split()
        if len(fields) != 2 or "/" not in fields[0]:
            fail(f"unparsed line in {path}: {line!r}")
        try:
            value = math.inf if fields[1] == "INF" else float(fields[1])
        except ValueError:
            fail(f"unparsed line in {path}: {line!r}")
        instance = fields[0].replace("\\", "").rsplit("/", 1)[0]
        slack[instance] = min(slack.get(instance, math.inf), value)
    if not slack:
        fail(f"{path} is empty")
    return slack


def read_activity(path):
    text = read_text(path, "the activity report")
    read = re.search(r"^Annotated (\d+) pin activities\.$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not read or not unannotated or int(read.group(1)) == 0:
        fail(f"{path} has no pins read from the dump or no annotation counts")
    for line in text.splitlines():
        if line.strip() and not re.match(r"^(Annotated \d+ pin activities\.|\w+\s+\d+|\[WARNING STA-0303\] .*)$",
                                         line):
            fail(f"unparsed line in {path}: {line!r}")
    return int(read.group(1)), int(unannotated.group(1))


def read_instances(path, names):
    report = read_json(path)
    if not isinstance(report, list) or not report:
        fail(f"{path} is not a report by instance or is empty")
    rows = {}
    for entry in report:
        if not isinstance(entry, dict) or not isinstance(entry.get("name"), str):
            fail(f"unparsed entry in {path}: {entry!r}")
        name = entry["name"].replace("\\", "")
        rows[name] = {part: number(entry.get(part), f"{path} {name} {part}") for part in COMPONENTS}
    missing = set(names) - set(rows)
    if missing:
        fail(f"{len(missing)} cells have no row in {path}, first {sorted(missing)[0]}")
    return rows


def read_total(path):
    report = read_json(path)
    if not isinstance(report, dict):
        fail(f"{path} is not a report by group")
    for group in GROUPS:
        if not isinstance(report.get(group), dict):
            fail(f"no {group} section in {path}")
    return {group: {part: number(report[group].get(part), f"{path} {group} {part}") for part in COMPONENTS}
            for group in GROUPS}


# classification

class Level:
    def __init__(self, name, listing, netlist, synth, spef, scopes, cells, partition):
        self.name = name
        self.scopes = scopes.split()
        self.entries = read_listing(listing)
        self.kinds = read_cells(self.entries["CELLS"][0][1])
        self.slack = read_slack(self.entries["SLACK"][0][2])
        self.library = cells
        self.instances = read_netlist(netlist, cells)
        self.synth = {name: master for name, (master, _) in read_netlist(synth, cells).items()}
        self.capacitance = read_spef(spef)
        self.partition = partition
        if set(self.instances) != set(self.kinds):
            extra = sorted(set(self.instances) ^ set(self.kinds))
            fail(f"{netlist} and the router's cells of {name} differ in {len(extra)} names, first {extra[0]}")
        self.connect()
        self.classify()
        self.attribute()

    def direction(self, master, pin):
        direction = self.library[master]["pins"][pin]["direction"]
        if direction not in ("input", "output", "inout"):
            fail(f"pin {master}/{pin} has no direction")
        return direction

    def connect(self):
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if self.direction(master, pin) == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.sinks[net].append((name, pin))

    def classify(self):
        self.group = {}
        for name, (master, buffer, inverter, gate, macro, sequential) in self.kinds.items():
            if PHYSICAL.match(master):
                self.group[name] = "physical"
            elif name.startswith("spare_"):
                self.group[name] = SPARE
            elif macro or not master.startswith("sg13g2_"):
                self.group[name] = MACROS
            elif gate:
                self.group[name] = CLOCK_GATES
            elif sequential:
                self.group[name] = "registers"
            else:
                self.group[name] = "combinational"

        # clock network, back from every clock pin through buffers, inverters and gates
        clock_pins = [(name, pin) for name, (master, pins) in self.instances.items()
                      for pin in pins if self.library[master]["pins"][pin]["clock"]]
        seen = set()
        work = [net for name, pin in clock_pins for net in self.instances[name][1][pin]]
        self.clock_logic = set()
        while work:
            net = work.pop()
            if net in seen or net not in self.driver:
                continue
            seen.add(net)
            name, _ = self.driver[net]
            master, pins = self.instances[name]
            kind = self.kinds[name]
            if self.group[name] == CLOCK_GATES:
                inputs = [pin for pin in pins if self.library[master]["pins"][pin]["clock"]]
            elif kind[1] or kind[2]:
                self.group[name] = CLOCK_TREE
                inputs = [pin for pin in pins if self.direction(master, pin) == "input"]
            else:
                # tie cells hold unused clock pins of the SRAMs
                if self.group[name] == "combinational" and any(
                        self.direction(master, pin) == "input" for pin in pins):
                    self.clock_logic.add(name)
                continue
            work.extend(net for pin in inputs for net in pins[pin])
        self.clock_nets = seen

    def unit_of_name(self, name):
        for prefix, unit in UNITS[self.name]:
            if name.startswith(prefix):
                return unit
        return None

    def attribute(self):
        """Unit of every cell: by name where the name carries one, otherwise by
        the registers its output reaches, or failing that the registers it is fed from."""
        self.unit = {}
        registers = [name for name, group in self.group.items() if group in ("registers", CLOCK_GATES)]
        index = {name: bit for bit, name in enumerate(registers)}
        masks = defaultdict(int)
        for name in registers:
            unit = self.unit_of_name(name) or (CLOCK_GATES if self.group[name] == CLOCK_GATES else OTHER)
            masks[unit] |= 1 << index[name]

        logic = {name for name, group in self.group.items() if group == "combinational"}
        forward = {}
        backward = {}

        def reach(start, memo, step):
            stack, open_nets = [start], set()
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                bits, following = step(net)
                pending = [n for n in following if n not in memo and n not in open_nets]
                if pending and net not in open_nets:
                    open_nets.add(net)
                    stack.extend(pending)
                    continue
                for n in following:
                    bits |= memo.get(n, 0)
                memo[net] = bits
                open_nets.discard(net)
                stack.pop()
            return memo[start]

        def fanout(net):
            bits, nets = 0, []
            for name, pin in self.sinks.get(net, ()):
                if name in index:
                    bits |= 1 << index[name]
                elif name in logic:
                    nets.extend(n for p, ns in self.instances[name][1].items()
                                if self.direction(self.instances[name][0], p) == "output" for n in ns)
            return bits, nets

        def fanin(net):
            if net not in self.driver:
                return 0, []
            name, _ = self.driver[net]
            if name in index:
                return 1 << index[name], []
            if name not in logic:
                return 0, []
            master, pins = self.instances[name]
            return 0, [n for p, ns in pins.items() if self.direction(master, p) == "input" for n in ns]

        self.attributed = defaultdict(int)
        for name, group in self.group.items():
            named = self.unit_of_name(name)
            if group in (CLOCK_TREE, CLOCK_GATES, SPARE, MACROS):
                self.unit[name] = group
                continue
            if named:
                self.unit[name] = named
                self.attributed["by name"] += 1
                continue
            if group == "physical":
                self.unit[name] = PHYSICAL_UNIT
                continue
            if group == "registers":
                self.unit[name] = OTHER
                continue
            master, pins = self.instances[name]
            outputs = [n for p, ns in pins.items() if self.direction(master, p) == "output" for n in ns]
            inputs = [n for p, ns in pins.items() if self.direction(master, p) == "input" for n in ns]
            for how, nets, memo, step in (("by fan-out", outputs, forward, fanout),
                                          ("by fan-in", inputs, backward, fanin)):
                bits = 0
                for net in nets:
                    bits |= reach(net, memo, step)
                counts = {unit: (bits & mask).bit_count() for unit, mask in masks.items() if bits & mask}
                if counts:
                    self.unit[name] = max(sorted(counts), key=lambda unit: counts[unit])
                    self.attributed[how + (", shared" if len(counts) > 1 else "")] += 1
                    break
            else:
                self.unit[name] = OTHER
                self.attributed["none"] += 1


# tables

def write_table(out, path, title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = [title, ""]
    for row in [header] + rows:
        lines.append("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    text = "\n".join(lines) + "\n\n"
    out.append(text)
    with open(path, "w") as file:
        file.write(text)


def mw(value):
    return f"{value * 1e3:.3f}"


def scope_key(scope):
    return scope.rsplit("/", 1)[-1]


def power_tables(level, windows, out, directory):
    """Power of each unit and cell group, checked against the level's total."""
    results = {}
    for window in windows:
        per_scope = []
        for entry_level, entry_window, scope, path in level.entries["INSTANCES"]:
            if entry_window != window:
                continue
            if entry_level != level.name or scope not in level.scopes:
                fail(f"unknown level or scope in the listing: {entry_level} {scope}")
            rows = read_instances(path, level.kinds)
            totals = [t for t in level.entries["TOTAL"] if t[1] == window and t[2] == scope]
            clocks = [t for t in level.entries["CLOCK_PINS"] if t[1] == window and t[2] == scope]
            activity = [t for t in level.entries["ACTIVITY"] if t[1] == window and t[2] == scope]
            if len(totals) != 1 or len(clocks) != 1 or len(activity) != 1:
                fail(f"{level.name} {window} {scope}: not one total, register clock and activity report each")
            read, unannotated = read_activity(activity[0][3])
            if unannotated:
                fail(f"{activity[0][3]}: {unannotated} pins without activity")
            total = read_total(totals[0][3])
            registers = [name for name, group in level.group.items() if group == "registers"]
            clock_rows = read_instances(clocks[0][3], registers)

            # every cell once, so the units add up to the level's total
            summed = sum(row["total"] for row in rows.values())
            if abs(summed - total["Total"]["total"]) > 1e-6 * total["Total"]["total"] + 1e-9 * len(rows):
                fail(f"the cells of {path} add up to {summed} W, the total is {total['Total']['total']} W")
            units = defaultdict(lambda: dict.fromkeys(COMPONENTS, 0.0))
            groups = defaultdict(float)
            clock_units = defaultdict(float)
            for name, row in rows.items():
                for part in COMPONENTS:
                    units[level.unit[name]][part] += row[part]
                group = level.group[name]
                if group == "registers":
                    clock_part = clock_rows[name]["total"]
                    groups["registers, clock pin"] += clock_part
                    groups["registers, data"] += row["total"] - clock_part
                    clock_units[level.unit[name]] += clock_part
                else:
                    groups[group] += row["total"]
            per_scope.append({"units": units, "groups": groups, "clock_units": clock_units,
                              "summed": summed, "total": total,
                              "rows": rows, "read": read})
        if len(per_scope) != len(level.scopes):
            fail(f"{len(per_scope)} reports of {level.name} for the {window} window, expected {len(level.scopes)}")
        results[window] = per_scope

    count = len(level.scopes)
    macros_total = {w: sum(s["units"][MACROS]["total"] for s in results[w]) for w in windows}
    unit_names = sorted({u for w in windows for s in results[w] for u in s["units"]},
                        key=lambda u: -sum(s["units"][u]["total"] for s in results["busy"]))
    header = ["unit", "cells"] + [f"{w} {label}" for w in windows for label in
                                  (("mean", "sum of four") if count > 1 else ("power",))] + ["busy share"]
    cells = defaultdict(int)
    for name, unit in level.unit.items():
        cells[unit] += 1
    rows = []
    busy_cells = sum(s["summed"] for s in results["busy"]) - macros_total["busy"]
    for unit in unit_names:
        row = [unit, cells[unit]]
        for window in windows:
            value = sum(s["units"][unit]["total"] for s in results[window])
            row += [mw(value / count), mw(value)] if count > 1 else [mw(value)]
        share = sum(s["units"][unit]["total"] for s in results["busy"]) / busy_cells if unit != MACROS else 0
        rows.append(row + ([f"{share * 100:.1f}%"] if unit != MACROS else ["apart"]))
    total_row = ["level total", len(level.unit)]
    for window in windows:
        value = sum(s["total"]["Total"]["total"] for s in results[window])
        total_row += [mw(value / count), mw(value)] if count > 1 else [mw(value)]
    rows.append(total_row + [""])
    write_table(out, f"{directory}/{level.name}.units.txt",
                f"{level.name}: power by unit, mW, {'mean of and sum over ' + str(count) + ' scopes' if count > 1 else 'own scope'}",
                header, rows)

    group_names = ["clock tree", "clock gates", "registers, clock pin", "registers, data", "combinational",
                   "spare cells", "physical", "macros"]
    rows = []
    for group in group_names:
        row = [group]
        for window in windows:
            value = sum(s["groups"][group] for s in results[window])
            row += [mw(value / count), mw(value)] if count > 1 else [mw(value)]
        rows.append(row)
    router = []
    for group in ("Clock", "Sequential", "Combinational", "Macro"):
        row = [f"router's {group} group"]
        for window in windows:
            value = sum(s["total"][group]["total"] for s in results[window])
            row += [mw(value / count), mw(value)] if count > 1 else [mw(value)]
        router.append(row)
    write_table(out, f"{directory}/{level.name}.groups.txt", f"{level.name}: power by cell group, mW",
                ["group"] + header[2:-1], rows + router)
    return results


def register_tables(level, dumps, results, out, directory):
    """Clock edges each register receives and how often its Q stays put."""
    registers = [name for name, group in level.group.items() if group == "registers"]
    table = {}
    for window, (step, variables, toggles, rises, first, last, unknown) in dumps.items():
        units = defaultdict(lambda: {"registers": 0, "edges": 0, "held": 0, "never": 0, "stopped": 0,
                                     "extra": 0})
        for scope in level.scopes:
            for name in registers:
                master, pins = level.instances[name]
                output = "Q" if "Q" in pins else "Q_N"
                clock = [pin for pin in pins if level.library[master]["pins"][pin]["clock"]]
                if len(clock) != 1:
                    fail(f"{name} ({master}) has {len(clock)} clock pins")
                keys = [(f"{scope}/{name}", output), (f"{scope}/{name}", clock[0])]
                if any(key not in variables for key in keys):
                    fail(f"the {window} dump has no {output} or {clock[0]} of {scope}/{name}")
                changes = toggles.get(variables[keys[0]], 0)
                edges = rises.get(variables[keys[1]], 0)
                row = units[level.unit[name]]
                row["registers"] += 1
                row["edges"] += edges
                row["held"] += max(edges - changes, 0)
                row["extra"] += max(changes - edges, 0)
                row["never"] += changes == 0
                row["stopped"] += edges == 0
        table[window] = units

    count = len(level.scopes)
    header = ["unit", "registers"]
    for window in dumps:
        header += [f"{window} edges", f"{window} D==Q", f"{window} never change", f"{window} no edge",
                   f"{window} clock pin mW"]
    rows = []
    for unit in sorted(table["busy"], key=lambda u: -table["busy"][u]["edges"]):
        row = [unit, table["busy"][unit]["registers"] // count]
        for window in dumps:
            data = table[window][unit]
            share = data["held"] / data["edges"] if data["edges"] else 0.0
            clock_pin = sum(scope["clock_units"][unit] for scope in results[window]) / count
            row += [data["edges"] // count, f"{share * 100:.1f}%", f"{data['never'] / count:.0f}",
                    f"{data['stopped'] / count:.0f}", f"{clock_pin * 1e3:.3f}"]
        rows.append(row)
    extra = {window: sum(d["extra"] for d in table[window].values()) for window in dumps}
    write_table(out, f"{directory}/{level.name}.registers.txt",
                f"{level.name}: register clock edges with D equal to Q, per {'lane (mean of ' + str(count) + ' scopes)' if count > 1 else 'level'}; "
                f"Q changes beyond the clock edges: " + ", ".join(f"{w} {v}" for w, v in extra.items()),
                header, rows)
    return table


def net_table(level, dumps, voltage, partition_pins, out, directory):
    """Nets of most switching power, 0.5 C V^2 times the toggle rate."""
    pin_capacitance = {}
    for net, sinks in level.sinks.items():
        total = 0.0
        for name, pin in sinks:
            master = level.instances[name][0]
            total += level.library[master]["pins"][pin]["capacitance"]
        pin_capacitance[net] = total
    nets = set(level.driver) | set(level.sinks)

    # a one-bit pin of the net, the driver first, else the net itself
    def signal(scope, net, variables):
        pins = ([level.driver[net]] if net in level.driver else []) + level.sinks.get(net, [])
        for name, pin in pins:
            key = (f"{scope}/{name}", pin)
            if key in variables and len(level.instances[name][1][pin]) == 1:
                return variables[key]
        return variables.get((scope, net))
    missing = [net for net in nets if net not in level.capacitance and net in level.driver and level.sinks.get(net)]
    power = {}
    for window, (step, variables, toggles, rises, first, last, unknown) in dumps.items():
        span = (last - first) * step
        values = defaultdict(float)
        for scope in level.scopes:
            for net in nets:
                code = signal(scope, net, variables)
                if code is None:
                    fail(f"the {window} dump has no one-bit signal of net {net} in {scope}")
                count = toggles.get(code, 0)
                capacitance = level.capacitance.get(net, 0.0) + pin_capacitance.get(net, 0.0) * 1e-12
                values[net] += 0.5 * capacitance * voltage ** 2 * count / span
        power[window] = values
    scopes = len(level.scopes)
    ranked = sorted(power["busy"], key=lambda net: -power["busy"][net])[:20]
    header = ["net", "wire fF", "pin fF", "busy toggles/us", "busy uW", "idle uW", "clock"]
    rows = []
    span_us = {w: (d[5] - d[4]) * d[0] * 1e6 for w, d in dumps.items()}
    for net in ranked:
        if net not in level.capacitance:
            fail(f"{net}, among the top nets of {level.name}, has no SPEF capacitance")
        wire = level.capacitance[net] * 1e15
        pins = pin_capacitance.get(net, 0.0) * 1e3
        rate = power["busy"][net] / (0.5 * (wire + pins) * 1e-15 * voltage ** 2) / scopes * 1e-6
        rows.append([net, f"{wire:.1f}", f"{pins:.1f}", f"{rate:.1f}",
                     f"{power['busy'][net] / scopes * 1e6:.2f}", f"{power['idle'][net] / scopes * 1e6:.2f}",
                     "yes" if net in level.clock_nets else ""])
    sums = {w: sum(v.values()) / scopes for w, v in power.items()}
    write_table(out, f"{directory}/{level.name}.nets.txt",
                f"{level.name}: 20 nets of most switching power, busy, {'mean per lane' if scopes > 1 else 'own scope'}, "
                f"{voltage} V; all nets {sums['busy'] * 1e3:.3f} mW busy, {sums['idle'] * 1e3:.3f} mW idle; "
                f"{len(missing)} driven nets without SPEF", header, rows)
    return sums, missing


def sizing_table(level, results, out, directory):
    """Cells that repair upsized, remapped or inserted, their power and slack."""
    def strength(master):
        match = re.match(r"^(.*)_(\d+)$", master)
        return (match.group(1), int(match.group(2))) if match else (master, 0)

    kinds = {}
    for name, (master, *_) in level.kinds.items():
        group = level.group[name]
        if name in level.synth:
            before = level.synth[name]
            if before == master:
                continue
            (old_function, old_drive), (new_function, new_drive) = strength(before), strength(master)
            if old_function != new_function and group == "registers":
                kinds[name] = "scan registers"
            elif old_function != new_function:
                kinds[name] = "remapped"
            elif new_drive > old_drive:
                kinds[name] = "upsized"
            else:
                kinds[name] = "downsized"
        elif group in (CLOCK_TREE, SPARE, "physical", MACROS, CLOCK_GATES):
            continue
        elif HOLD.match(name):
            kinds[name] = "hold buffers"
        elif REPAIR.match(name):
            kinds[name] = "inserted by repair"
        else:
            kinds[name] = "other new cells"

    count = len(level.scopes)
    busy = results["busy"]
    level_total = sum(s["summed"] - s["units"][MACROS]["total"] for s in busy) / count
    header = ["cells", "count", "busy mW", "share", "idle mW", "worst setup ns", "slack > 1 ns", "their busy mW"]
    rows = []
    for kind in ("upsized", "downsized", "remapped", "scan registers", "inserted by repair", "hold buffers", "other new cells"):
        names = [name for name, k in kinds.items() if k == kind]
        if not names:
            continue
        busy_power = sum(s["rows"][name]["total"] for s in busy for name in names) / count
        idle_power = sum(s["rows"][name]["total"] for s in results["idle"] for name in names) / count
        slacks = [level.slack.get(name, math.inf) for name in names]
        relaxed = [name for name, slack in zip(names, slacks) if slack > 1.0]
        relaxed_power = sum(s["rows"][name]["total"] for s in busy for name in relaxed) / count
        worst = min(slacks)
        rows.append([kind, len(names), f"{busy_power * 1e3:.3f}", f"{busy_power / level_total * 100:.1f}%",
                     f"{idle_power * 1e3:.3f}", "none" if worst == math.inf else f"{worst:.3f}",
                     len(relaxed), f"{relaxed_power * 1e3:.3f}"])
    write_table(out, f"{directory}/{level.name}.sizing.txt",
                f"{level.name}: cells changed after synthesis, power {'per lane' if count > 1 else ''} "
                f"against {level_total * 1e3:.3f} mW of standard cells busy",
                header, rows)
    others = sorted(name for name, k in kinds.items() if k == "other new cells")
    return kinds, others


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--partition-liberty", required=True)
    parser.add_argument("--level", nargs=6, action="append", required=True,
                        metavar=("NAME", "LISTING", "NETLIST", "SYNTH", "SPEF", "SCOPES"))
    parser.add_argument("--dump", nargs=2, action="append", required=True, metavar=("WINDOW", "VCD"))
    args = parser.parse_args()
    windows = [window for window, _ in args.dump]
    if sorted(windows) != ["busy", "idle"]:
        fail(f"dumps for {windows}, expected busy and idle")

    cells, voltages = read_liberty(args.liberty + [args.partition_liberty])
    voltage = voltages.get(args.liberty[0])
    if not voltage:
        fail(f"no nom_voltage in {args.liberty[0]}")

    with multiprocessing.Pool(2) as pool:
        counted = pool.map(count_dump, [vcd for _, vcd in args.dump])
    dumps = {}
    for (window, vcd), (toggles, rises, first, last, unknown) in zip(args.dump, counted):
        step, variables = read_dump_header(vcd)
        if first is None or last == first or not toggles:
            fail(f"the {window} dump {vcd} holds no activity after its first time step")
        if unknown:
            fail(f"the {window} dump {vcd} has {unknown} x or z values after its first time step")
        dumps[window] = (step, variables, toggles, rises, first, last, unknown)

    out = []
    for name, listing, netlist, synth, spef, scopes in args.level:
        level = Level(name, listing, netlist, synth, spef, scopes, cells, None)
        if level.clock_logic:
            fail(f"{name}: logic other than buffers, inverters and gates drives a clock, "
                 f"first {sorted(level.clock_logic)[0]}")
        out.append(f"{name}: units of unnamed cells " + ", ".join(f"{k} {v}" for k, v in
                                                                   sorted(level.attributed.items())) + "\n\n")
        results = power_tables(level, windows, out, args.out)
        register_tables(level, dumps, results, out, args.out)
        sums, missing = net_table(level, dumps, voltage, None, out, args.out)
        kinds, others = sizing_table(level, results, out, args.out)
        if others:
            out.append(f"{name}: new cells of no known kind: {' '.join(others[:10])}\n\n")
    text = "".join(out)
    with open(f"{args.out}/tables.txt", "w") as file:
        file.write(text)
    print(text, end="")
    print(f"PASS power analysis: tables in {args.out}")


if __name__ == "__main__":
    main()
