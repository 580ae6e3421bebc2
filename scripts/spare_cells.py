#!/usr/bin/env python3
"""Spare cells of a level's final layout, held to the flow's settings."""

import argparse
import os
import re
import sys

SPARE_NAME = re.compile(r"^(spare_x(\d+)_y(\d+))_([a-z0-9]+)_(\d+)$")
PHYSICAL_CLASSES = {"SPACER"}
SUPPLY_USES = {"POWER", "GROUND"}
FLOP_DATA_PINS = ("D", "SCD", "SCE", "RESET_B")
FLOP_CLOCK_PIN = "CLK"
SHOWN = 6


class CheckError(Exception):
    pass


def read_text(path, what):
    if not path:
        raise CheckError(f"no {what} given")
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {what} {path}: {error}")


def kit_file(kit_mk, variable):
    text = read_text(kit_mk, "kit settings")
    match = re.search(rf"^{variable}\s*:?=\s*(\S+)\s*$", text, re.M)
    if not match:
        raise CheckError(f"{kit_mk} does not set {variable}")
    return match.group(1)


# flow settings, read by Tcl itself

def read_settings(path, level):
    read_text(path, "flow settings")
    try:
        import tkinter
        interpreter = tkinter.Tcl()
        interpreter.eval(f"source {{{os.path.abspath(path)}}}")
        masters = dict(zip(*[iter(interpreter.splitlist(interpreter.eval("array get spare_master")))] * 2))
        rows = [interpreter.splitlist(row) for row in interpreter.splitlist(interpreter.eval("set spare_cluster_rows"))]
        fanout = int(interpreter.eval("set spare_tie_fanout"))
        grid = [int(value) for value in interpreter.splitlist(interpreter.eval(f"set spare_grid({level})"))]
    except ImportError as error:
        raise CheckError(f"no Tcl interpreter for {path}: {error}")
    except Exception as error:
        raise CheckError(f"cannot take the spare settings from {path}: {error}")

    mix = {}
    for row in rows:
        if len(row) % 2 or not all(count.isdigit() for count in row[1::2]):
            raise CheckError(f"unparsed cluster row in {path}: {' '.join(row)}")
        for kind, count in zip(row[0::2], row[1::2]):
            mix[kind] = mix.get(kind, 0) + int(count)
    for kind in sorted(set(mix) | {"tie", "tiehi", "flop"}):
        if kind not in masters:
            raise CheckError(f"{path} has no spare_master({kind})")
    if len(grid) != 2:
        raise CheckError(f"unparsed spare_grid({level}) in {path}")
    return {"masters": masters, "mix": mix, "fanout": fanout, "grid": grid}


# cell and macro abstracts

def read_lef(path, library):
    tokens = re.sub(r"#[^\n]*", "", read_text(path, "LEF")).split()

    def skip_to(index, word):
        while index < len(tokens) and tokens[index] != word:
            index += 1
        if index == len(tokens):
            raise CheckError(f"unparsed LEF {path}: no '{word}' after token {index}")
        return index + 1

    found = 0
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "PROPERTYDEFINITIONS":
            while index < len(tokens) - 1 and (tokens[index] != "END" or tokens[index + 1] != word):
                index += 1
            index += 2
            continue
        if word != "MACRO":
            index += 1
            continue
        name = tokens[index + 1]
        macro = {"class": None, "size": None, "pins": {}}
        index += 2
        while index + 1 < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == name):
            word = tokens[index]
            if word == "CLASS":
                end = skip_to(index, ";")
                macro["class"] = tokens[index + 1:end - 1]
                index = end
            elif word == "SIZE":
                try:
                    macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
                except (IndexError, ValueError):
                    raise CheckError(f"unparsed SIZE of {name} in {path}")
                index = skip_to(index, ";")
            elif word == "PIN":
                pin = tokens[index + 1]
                direction, use = "INPUT", "SIGNAL"
                index += 2
                while index + 1 < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == pin):
                    if tokens[index] == "PORT":
                        index = skip_to(index, "END")
                        continue
                    if tokens[index] == "DIRECTION":
                        direction = tokens[index + 1]
                    elif tokens[index] == "USE":
                        use = tokens[index + 1]
                    index = skip_to(index, ";")
                macro["pins"][pin] = (direction, use)
                index += 2
            elif word == "OBS":
                index = skip_to(index, "END")
            else:
                index = skip_to(index, ";")
        if index + 1 >= len(tokens):
            raise CheckError(f"macro {name} in {path} has no END")
        if not macro["class"] or not macro["size"]:
            raise CheckError(f"macro {name} in {path} has no SIZE or CLASS")
        library[name] = macro
        found += 1
        index += 2
    if not found:
        raise CheckError(f"no MACRO in {path}")


def pins_of(master, direction):
    return [pin for pin, (pin_direction, use) in master["pins"].items()
            if pin_direction == direction and use not in SUPPLY_USES]


# registers and clock pins from the cells' timing library

def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", read_text(path, "Liberty"), flags=re.S)
    text = text.replace("\\\n", " ")
    sequential = set()
    clock_pins = {}
    stack = []
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^";\n]*)"?\s*;')
    for match in token.finditer(text):
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"')))
            group = match.group(1)
            if group in ("ff", "latch") and len(stack) >= 2 and stack[-2][0] == "cell":
                sequential.add(stack[-2][1])
        elif match.group(0) == "}":
            if not stack:
                raise CheckError(f"unbalanced braces in {path}")
            stack.pop()
        elif match.group(3) == "clock" and match.group(4).strip() == "true":
            if len(stack) >= 2 and stack[-1][0] == "pin" and stack[-2][0] == "cell":
                clock_pins.setdefault(stack[-2][1], set()).add(stack[-1][1])
    if stack:
        raise CheckError(f"unbalanced braces in {path}")
    if not sequential:
        raise CheckError(f"no flip-flop or latch in {path}")
    return sequential, clock_pins


# layout

def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path} has no {name} section")
    statements = [part.split() for part in match.group(2).split(";")]
    statements = [words for words in statements if words]
    for words in statements:
        if words[0] != "-" or len(words) < 2:
            raise CheckError(f"unparsed {name} statement in {path}: {' '.join(words[:8])}")
    if len(statements) != int(match.group(1)):
        raise CheckError(f"{path} declares {match.group(1)} {name} and holds {len(statements)}")
    return statements


def read_def(path):
    text = re.sub(r"(?m)^\s*#[^\n]*", "", read_text(path, "DEF"))
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path} has no UNITS line")

    components = {}
    for words in section(text, "COMPONENTS", path):
        name, master = words[1], words[2] if len(words) > 2 else None
        status, location, orient = None, None, None
        for at, word in enumerate(words):
            if word == "+" and at + 1 < len(words):
                keyword = words[at + 1]
                if keyword in ("PLACED", "FIXED", "COVER"):
                    try:
                        if words[at + 2] != "(" or words[at + 5] != ")":
                            raise ValueError
                        location = (int(words[at + 3]), int(words[at + 4]))
                        orient = words[at + 6]
                    except (IndexError, ValueError):
                        raise CheckError(f"unparsed placement of {name} in {path}")
                    status = keyword
                elif keyword == "UNPLACED":
                    status = keyword
        if master is None or master in ("+", ";"):
            raise CheckError(f"component {name} in {path} has no master")
        if name in components:
            raise CheckError(f"component {name} appears twice in {path}")
        components[name] = {"master": master, "status": status, "location": location, "orient": orient}

    nets = {}
    pin_net = {}
    for words in section(text, "NETS", path):
        name = words[1]
        connections = []
        at = 2
        while at < len(words) and words[at] == "(":
            try:
                close = words.index(")", at)
            except ValueError:
                raise CheckError(f"unparsed connection of net {name} in {path}")
            if close - at < 3:
                raise CheckError(f"unparsed connection of net {name} in {path}")
            connections.append((words[at + 1], words[at + 2]))
            at = close + 1
        if at < len(words) and words[at] != "+":
            raise CheckError(f"unparsed net {name} in {path} at '{words[at]}'")
        use = "SIGNAL"
        for index in range(at, len(words) - 2):
            if words[index] == "+" and words[index + 1] == "USE":
                use = words[index + 2]
        if name in nets:
            raise CheckError(f"net {name} appears twice in {path}")
        nets[name] = {"connections": connections, "use": use}
        for connection in connections:
            if connection[0] == "PIN":
                continue
            if connection[0] not in components:
                raise CheckError(f"net {name} in {path} names {connection[0]}, which is no component")
            if connection in pin_net:
                raise CheckError(f"{connection[0]}/{connection[1]} is on nets {pin_net[connection]} and {name} in {path}")
            pin_net[connection] = name
    return {"dbu": int(units.group(1)), "components": components, "nets": nets, "pin_net": pin_net}


def cell_centre(component, master, dbu):
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return x / dbu + width / 2, y / dbu + height / 2


class SpareCheck:
    def __init__(self, args):
        self.args = args
        self.label = f"spare cells {args.level}"
        self.failed = False

    def report(self, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {self.label}: {detail}")
        if not passed:
            self.failed = True

    def load(self):
        args = self.args
        self.settings = read_settings(args.settings, args.level)
        lefs = args.lef or [kit_file(args.kit, "KIT_CELL_LEF"), kit_file(args.kit, "KIT_SRAM_LEF")]
        self.library = {}
        for path in lefs:
            read_lef(path, self.library)
        self.sequential, self.clock_pins = read_liberty(args.lib or kit_file(args.kit, "KIT_CELL_LIB_TYP"))
        self.design = read_def(args.def_file)
        print(f"{args.def_file}: {len(self.design['components'])} components, {len(self.design['nets'])} nets")

        unknown = sorted({component["master"] for component in self.design["components"].values()} - set(self.library))
        if unknown:
            raise CheckError(f"masters not in the LEF files: {', '.join(unknown[:SHOWN])}")
        for kind, master in self.settings["masters"].items():
            if master not in self.library:
                raise CheckError(f"spare master {master} of kind {kind} is not in the LEF files")

        self.spares = {}
        self.clusters = {}
        for name, component in self.design["components"].items():
            if not name.startswith("spare_"):
                continue
            match = SPARE_NAME.match(name)
            if not match or match.group(4) not in self.settings["masters"]:
                raise CheckError(f"{name} is not named as a spare of a known kind")
            cluster, kind = match.group(1), match.group(4)
            spare = {"name": name, "cluster": cluster, "column": int(match.group(2)), "row": int(match.group(3)),
                     "kind": kind, "index": int(match.group(5)), "master": component["master"]}
            self.spares[name] = spare
            self.clusters.setdefault(cluster, []).append(spare)
        if not self.spares:
            raise CheckError(f"no spare cell in {args.def_file}")

        # spares that a metal-only change connected, from its report
        self.used = {}
        if args.used:
            for line in read_text(args.used, "list of used spares").splitlines():
                match = re.match(r"^spare (\S+) (\S+) at [\d.]+ [\d.]+ um: (.+)$", line)
                if match:
                    name, master, use = match.groups()
                    if name not in self.spares:
                        raise CheckError(f"used spare {name} is no spare of {args.def_file}")
                    if self.spares[name]["master"] != master:
                        raise CheckError(f"used spare {name} is a {self.spares[name]['master']}, not a {master}")
                    self.used[name] = use
            if not self.used:
                raise CheckError(f"no 'spare NAME MASTER at X Y um: USE' line in {args.used}")
            for name, use in sorted(self.used.items()):
                print(f"used {name} {self.spares[name]['master']}: {use}")

    def net_of(self, instance, pin):
        return self.design["pin_net"].get((instance, pin))

    def check_counts(self):
        components = self.design["components"]
        masters = self.settings["masters"]
        by_kind = {}
        wrong_master = []
        for spare in self.spares.values():
            by_kind.setdefault(spare["kind"], {}).setdefault(spare["master"], 0)
            by_kind[spare["kind"]][spare["master"]] += 1
            if spare["master"] != masters[spare["kind"]]:
                wrong_master.append(f"{spare['name']} ({spare['master']})")
        placed = sum(1 for component in components.values()
                     if self.library[component["master"]]["class"][0] == "CORE"
                     and not PHYSICAL_CLASSES & set(self.library[component["master"]]["class"][1:]))
        print(f"{'kind':8} {'master':20} {'cells':>6}")
        for kind in sorted(by_kind):
            for master, count in sorted(by_kind[kind].items()):
                print(f"{kind:8} {master:20} {count:6d}")
        print(f"{'total':8} {'':20} {len(self.spares):6d}")
        print(f"placed cells {placed} (standard cells less fill and decap, antenna diodes counted, "
              f"macros not), of which {len(self.spares)} spares ({100.0 * len(self.spares) / max(placed, 1):.1f}%)")
        self.report(not wrong_master, f"{len(wrong_master)} spares of another master than the settings give"
                    + (f": {', '.join(wrong_master[:SHOWN])}" if wrong_master else ""))

        unplaced = [name for name in self.spares if components[name]["status"] not in ("PLACED", "FIXED")]
        self.report(not unplaced, f"{len(unplaced)} spares not placed"
                    + (f": {', '.join(sorted(unplaced)[:SHOWN])}" if unplaced else ""))

    def check_clusters(self):
        mix = self.settings["mix"]
        columns, rows = self.settings["grid"]
        wanted = ", ".join(f"{kind} {count}" for kind, count in sorted(mix.items()))
        incomplete = []
        for cluster, members in sorted(self.clusters.items()):
            problems = []
            if members[0]["column"] >= columns or members[0]["row"] >= rows:
                problems.append(f"outside the {columns} x {rows} grid")
            for kind in sorted(set(mix) | {spare["kind"] for spare in members}):
                indices = sorted(spare["index"] for spare in members if spare["kind"] == kind)
                if indices != list(range(mix.get(kind, 0))):
                    problems.append(f"{kind} {len(indices)} of {mix.get(kind, 0)}")
            if problems:
                incomplete.append(f"{cluster} ({', '.join(problems)})")
        self.report(not incomplete, f"{len(self.clusters) - len(incomplete)} of {len(self.clusters)} clusters "
                    f"complete ({wanted})" + (f"; {'; '.join(incomplete[:SHOWN])}" if incomplete else ""))
        if self.args.clusters is not None:
            self.report(len(self.clusters) == self.args.clusters,
                        f"{len(self.clusters)} clusters, {self.args.clusters} expected")

    def check_ties(self):
        fanout = self.settings["fanout"]
        tie_master = self.library[self.settings["masters"]["tie"]]
        tie_outputs = pins_of(tie_master, "OUTPUT")
        if len(tie_outputs) != 1 or pins_of(tie_master, "INPUT"):
            raise CheckError(f"tie master {self.settings['masters']['tie']} has not exactly one output and no input")
        tie_pin = tie_outputs[0]

        # tie nets and what they drive
        self.tie_nets = {}
        bad_nets = []
        loads = 0
        for spare in self.spares.values():
            if spare["kind"] != "tie":
                continue
            net = self.net_of(spare["name"], tie_pin)
            if net is None:
                continue
            self.tie_nets[net] = spare
            problems = []
            if net != spare["name"].replace("_tie_", "_low_"):
                problems.append("named otherwise")
            others = [connection for connection in self.design["nets"][net]["connections"]
                      if connection != (spare["name"], tie_pin)]
            for instance, pin in others:
                load = self.spares.get(instance)
                if instance == "PIN":
                    problems.append(f"port {pin}")
                elif load is None:
                    problems.append(f"{instance}/{pin}, not a spare")
                elif load["cluster"] != spare["cluster"]:
                    problems.append(f"{instance}/{pin} of another cluster")
                elif load["kind"] in ("tie", "tiehi"):
                    problems.append(f"{instance}/{pin} of a tie cell")
                elif self.library[load["master"]]["pins"].get(pin, ("", ""))[0] != "INPUT":
                    problems.append(f"{instance}/{pin}, not an input")
            if len(others) > fanout:
                problems.append(f"{len(others)} loads")
            loads += len(others)
            if problems:
                bad_nets.append(f"{net} ({', '.join(problems)})")
        self.report(not bad_nets, f"{len(self.tie_nets)} tie nets drive {loads} spare inputs of their own cluster, "
                    f"at most {fanout} each" + (f"; {len(bad_nets)} do not: {'; '.join(bad_nets[:SHOWN])}" if bad_nets else ""))

        # every input of every spare gate and flop onto one
        untied = []
        inputs = 0
        for spare in sorted(self.spares.values(), key=lambda spare: spare["name"]):
            if spare["kind"] in ("tie", "tiehi") or spare["name"] in self.used:
                continue
            for pin in sorted(pins_of(self.library[spare["master"]], "INPUT")):
                inputs += 1
                net = self.net_of(spare["name"], pin)
                driver = self.tie_nets.get(net)
                if net is None:
                    untied.append(f"{spare['name']}/{pin} unconnected")
                elif driver is None:
                    untied.append(f"{spare['name']}/{pin} on {net}")
                elif driver["cluster"] != spare["cluster"]:
                    untied.append(f"{spare['name']}/{pin} on {net} of another cluster")
        by_pin = {}
        for entry in untied:
            pin = entry.split()[0].split("/")[-1]
            by_pin[pin] = by_pin.get(pin, 0) + 1
        self.report(not untied, f"{inputs - len(untied)} of {inputs} inputs of unused spares tied low in their own cluster"
                    + (f"; untied by pin: {', '.join(f'{pin} {count}' for pin, count in sorted(by_pin.items()))}; "
                       f"{'; '.join(untied[:SHOWN])}" if untied else ""))

    def check_outputs(self):
        driving = []
        idle = []
        outputs = 0
        for spare in sorted(self.spares.values(), key=lambda spare: spare["name"]):
            if spare["kind"] == "tie":
                continue
            master = self.library[spare["master"]]
            loads = 0
            for pin in sorted(pins_of(master, "OUTPUT") + pins_of(master, "INOUT")):
                net = self.net_of(spare["name"], pin)
                others = [] if net is None else [connection for connection in self.design["nets"][net]["connections"]
                                                 if connection != (spare["name"], pin)]
                loads += len(others)
                if spare["name"] in self.used:
                    continue
                outputs += 1
                if others:
                    driving.append(f"{spare['name']}/{pin} drives {net} ({len(others)} other pins)")
            # a used spare drives a load, or loads a design net with an input
            if spare["name"] in self.used and loads == 0 and not any(
                    self.net_of(spare["name"], pin) not in (None, *self.tie_nets)
                    for pin in pins_of(master, "INPUT")):
                idle.append(spare["name"])
        self.report(not driving, f"{outputs - len(driving)} of {outputs} outputs of unused spare gates, flops and "
                    "tie-high cells drive nothing" + (f"; {'; '.join(driving[:SHOWN])}" if driving else ""))
        if self.used:
            self.report(not idle, f"{len(self.used) - len(idle)} of {len(self.used)} used spares drive a load "
                        "or take a design net"
                        + (f"; idle: {', '.join(idle[:SHOWN])}" if idle else ""))

    def clock_nets(self):
        nets = set()
        for name, net in self.design["nets"].items():
            if net["use"] == "CLOCK":
                nets.add(name)
                continue
            for instance, pin in net["connections"]:
                if instance == "PIN" or instance in self.spares:
                    continue
                if pin in self.clock_pins.get(self.design["components"][instance]["master"], ()):
                    nets.add(name)
                    break
        return nets

    def check_flops(self):
        clocks = self.clock_nets()
        flops = [spare for spare in self.spares.values() if spare["kind"] == "flop" and spare["name"] not in self.used]
        clocked = []
        open_data = []
        floating = 0
        for flop in sorted(flops, key=lambda spare: spare["name"]):
            net = self.net_of(flop["name"], FLOP_CLOCK_PIN)
            if net is None:
                floating += 1
            elif net in clocks:
                clocked.append(f"{flop['name']} on {net}")
            for pin in FLOP_DATA_PINS:
                if pin not in self.library[flop["master"]]["pins"]:
                    raise CheckError(f"spare flop master {flop['master']} has no pin {pin}")
                net = self.net_of(flop["name"], pin)
                if net not in self.tie_nets:
                    open_data.append(f"{flop['name']}/{pin} on {net or 'no net'}")
        self.report(not clocked, f"{len(clocked)} of {len(flops)} unused spare flops with {FLOP_CLOCK_PIN} on a clock net "
                    f"({floating} with {FLOP_CLOCK_PIN} unconnected)" + (f"; {'; '.join(clocked[:SHOWN])}" if clocked else ""))
        self.report(not open_data, f"{len(flops) * len(FLOP_DATA_PINS) - len(open_data)} of "
                    f"{len(flops) * len(FLOP_DATA_PINS)} spare flop pins {', '.join(FLOP_DATA_PINS)} on a tie net"
                    + (f"; {'; '.join(open_data[:SHOWN])}" if open_data else ""))

    def check_distance(self):
        components = self.design["components"]
        dbu = self.design["dbu"]
        centres = {}
        remaining = {}
        for spare in self.spares.values():
            if spare["name"] not in self.used and spare["kind"] not in ("tie", "tiehi"):
                remaining[spare["kind"]] = remaining.get(spare["kind"], 0) + 1
        if self.used:
            print("unused spares: " + ", ".join(f"{kind} {count}" for kind, count in sorted(remaining.items())))
        for cluster, members in self.clusters.items():
            # a cluster counts while it keeps a free flop
            if not any(spare["kind"] == "flop" and spare["name"] not in self.used for spare in members):
                continue
            points = [cell_centre(components[spare["name"]], self.library[spare["master"]], dbu)
                      for spare in members if components[spare["name"]]["location"]]
            if points:
                centres[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        registers = [name for name, component in components.items()
                     if name not in self.spares and component["master"] in self.sequential]
        if not registers:
            raise CheckError(f"no register in {self.args.def_file}")
        if not centres:
            raise CheckError("no placed spare cluster")
        unplaced = [name for name in registers if components[name]["location"] is None]
        if unplaced:
            raise CheckError(f"{len(unplaced)} registers not placed, {unplaced[0]} first")
        worst = None
        beyond = 0
        for name in registers:
            x, y = cell_centre(components[name], self.library[components[name]["master"]], dbu)
            distance, cluster = min((abs(x - cx) + abs(y - cy), cluster) for cluster, (cx, cy) in centres.items())
            if distance > self.args.bound:
                beyond += 1
            if worst is None or distance > worst[0]:
                worst = (distance, name, (x, y), cluster)
        distance, name, (x, y), cluster = worst
        print(f"{len(registers)} registers (flip-flops and latches other than spares), {len(centres)} cluster centres"
              + (" of clusters with a free flop" if self.used else ""))
        self.report(beyond == 0, f"largest distance from a register to the nearest cluster {distance:.1f} um, "
                    f"bound {self.args.bound:g} um ({name} at {x:.1f} {y:.1f}, nearest {cluster} at "
                    f"{centres[cluster][0]:.1f} {centres[cluster][1]:.1f})"
                    + (f"; {beyond} registers beyond the bound" if beyond else ""))

    def run(self):
        self.load()
        self.check_counts()
        self.check_clusters()
        self.check_ties()
        self.check_outputs()
        self.check_flops()
        self.check_distance()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--level", required=True, choices=("lane", "top"), help="the level's spare grid in the settings")
    parser.add_argument("--bound", type=float, required=True, help="largest distance from a register to a cluster, um")
    parser.add_argument("--clusters", type=int, help="number of clusters expected")
    parser.add_argument("--used", help="report of a metal-only change, whose 'spare' lines name the spares it used")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", action="append", default=[],
                        help="cell and macro LEF files; the kit's cell and SRAM LEF by default")
    parser.add_argument("--lib", help="cell Liberty for registers and clock pins; the kit's typical by default")
    parser.add_argument("--kit", default="build/kit/kit.mk", help="kit settings that name the default LEF and Liberty")
    args = parser.parse_args()

    check = SpareCheck(args)
    try:
        check.run()
    except CheckError as error:
        print(f"FAIL {check.label}: {error}")
        sys.exit(1)
    print(f"{'FAIL' if check.failed else 'PASS'} {check.label}")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
