#!/usr/bin/env python3
"""Check a level's hand-off views against its netlists, and against their use one level up.

  handoff_check.py pins --design D --netlist V --physical-netlist V --lef L --lib CORNER=LIB ...
  handoff_check.py use --design D --lef L --lib CORNER=LIB ... [--parent-netlist V] [--log LOG ...] [--log-corners C,C]
"""

import argparse
import os
import re
import sys


class Fault(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")


# Verilog

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def verilog_modules(text):
    """Module name to its body, for a flat structural netlist."""
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(.*?)\bendmodule\b", text, flags=re.S):
        modules[match.group(1).lstrip("\\")] = match.group(2)
    return modules


def verilog_ports(text, design, path):
    modules = verilog_modules(strip_comments(text))
    if design not in modules:
        raise Fault(f"{path}: no module {design}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
    for direction, msb, lsb, name in declaration.findall(modules[design]):
        name = name.lstrip("\\")
        ports[name] = (direction, (int(msb), int(lsb)) if msb else None)
    if not ports:
        raise Fault(f"{path}: module {design} declares no ports")
    return ports


def split_top_level(text, separator=","):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def instances_of(text, cell, path):
    """Connections of every instance of a cell: instance to {pin: expression}."""
    modules = verilog_modules(strip_comments(text))
    found = {}
    pattern = re.compile(rf"^\s*{re.escape(cell)}\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    for body in modules.values():
        wires = {}
        for msb, lsb, name in re.findall(r"^\s*(?:wire|input|output|inout)\s+\[(\d+):(\d+)\]\s*(\\\S+|\w+)\s*;",
                                          body, flags=re.M):
            wires[name.lstrip("\\")] = abs(int(msb) - int(lsb)) + 1
        for match in pattern.finditer(body):
            connections = {}
            for item in split_top_level(match.group(2)):
                pin = re.match(r"\s*\.(\\\S+|\w+)\s*\((.*)\)\s*$", item, flags=re.S)
                if not pin:
                    raise Fault(f"{path}: cannot read connection '{item.strip()}' of {match.group(1)}")
                connections[pin.group(1).lstrip("\\")] = (pin.group(2).strip(), wires)
            found[match.group(1).lstrip("\\")] = connections
    return found


def expression_width(expression, wires):
    if expression == "":
        return 0
    if expression.startswith("{"):
        return sum(expression_width(part.strip(), wires) for part in split_top_level(expression[1:-1]))
    constant = re.match(r"(\d+)'[bhdo]", expression)
    if constant:
        return int(constant.group(1))
    part = re.match(r"(\w+)\s*\[(\d+):(\d+)\]$", expression)
    if part:
        return abs(int(part.group(2)) - int(part.group(3))) + 1
    if re.match(r"\w+\s*\[\d+\]$", expression):
        return 1
    return wires.get(expression.lstrip("\\"), 1)


# LEF

def lef_pins(path, design):
    text = read_text(path)
    macro = re.search(rf"^MACRO\s+{re.escape(design)}\s*$(.*?)^END\s+{re.escape(design)}\s*$", text, flags=re.M | re.S)
    if not macro:
        raise Fault(f"{path}: no MACRO {design}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), flags=re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, flags=re.M)
        use = re.search(r"^\s*USE\s+(\w+)", body, flags=re.M)
        if not direction:
            raise Fault(f"{path}: pin {name} has no DIRECTION")
        pins[name] = (direction.group(1).lower(), use.group(1).upper() if use else "SIGNAL")
    if not pins:
        raise Fault(f"{path}: MACRO {design} has no pins")
    return pins


# Liberty

def liberty_groups(text, path):
    """Nested (kind, argument, attributes, children) tuples of a Liberty file."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(?P<open>(\w+)\s*\(([^)]*)\)\s*\{)|(?P<close>\})|'
                       r'(?P<attribute>(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;)|(?P<complex>(\w+)\s*\(([^)]*)\)\s*;))')
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = token.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Fault(f"{path}: cannot read line {line}")
        if match.group("open"):
            group = (match.group(2), match.group(3).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
            if not stack:
                raise Fault(f"{path}: unbalanced braces")
        elif match.group("attribute"):
            stack[-1][2][match.group(6)] = match.group(7).strip('"')
        position = match.end()
    if len(stack) != 1:
        raise Fault(f"{path}: unbalanced braces")
    return root


def liberty_pins(path, design):
    root = liberty_groups(read_text(path), path)
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise Fault(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    types = {}
    for group in library[3]:
        if group[0] == "type":
            attributes = group[2]
            types[group[1]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == design]
    if len(cells) != 1:
        raise Fault(f"{path}: no cell {design}")
    pins = {}
    supplies = set()
    for group in cells[0][3]:
        kind, name, attributes, children = group
        if kind == "pg_pin":
            supplies.add(name)
        elif kind == "pin":
            pins[name] = (attributes.get("direction", "?"), None)
        elif kind == "bus":
            if attributes.get("bus_type") not in types:
                raise Fault(f"{path}: bus {name} has no known bus_type")
            pins[name] = (attributes.get("direction", "?"), types[attributes["bus_type"]])
    if not pins:
        raise Fault(f"{path}: cell {design} has no pins")
    return pins, supplies


# comparisons

def bits(ports):
    """Port bits with their directions, from {name: (direction, range or None)}."""
    result = {}
    for name, (direction, span) in ports.items():
        if span is None:
            result[name] = direction
        else:
            low, high = sorted(span)
            for index in range(low, high + 1):
                result[f"{name}[{index}]"] = direction
    return result


def compare(label, reference, other, faults):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    for title, names in (("missing", missing), ("extra", extra)):
        if names:
            faults.append(f"{label}: {len(names)} {title} pins, such as {', '.join(names[:5])}")
    for name in turned[:5]:
        faults.append(f"{label}: {name} is {other[name]}, the netlist has {reference[name]}")
    if len(turned) > 5:
        faults.append(f"{label}: {len(turned) - 5} more pins with another direction")


def parse_libs(values):
    libs = {}
    for value in values:
        corner, separator, path = value.partition("=")
        if not separator:
            raise Fault(f"--lib wants CORNER=FILE, not {value}")
        libs[corner] = path
    return libs


def check_pins(args):
    faults = []
    ports = verilog_ports(read_text(args.netlist), args.design, args.netlist)
    netlist_bits = bits(ports)

    lef = lef_pins(args.lef, args.design)
    lef_signals = {name: direction for name, (direction, use) in lef.items() if use not in ("POWER", "GROUND")}
    lef_supplies = {name: direction for name, (direction, use) in lef.items() if use in ("POWER", "GROUND")}
    compare(f"{os.path.basename(args.lef)} against {os.path.basename(args.netlist)}", netlist_bits, lef_signals, faults)

    # bus ranges: the LEF gives only bits, so a bus must hold every index of the netlist's range
    for name, (direction, span) in ports.items():
        if span and not all(f"{name}[{index}]" in lef_signals for index in range(min(span), max(span) + 1)):
            faults.append(f"{os.path.basename(args.lef)}: bus {name}[{span[0]}:{span[1]}] is incomplete")

    for corner, path in parse_libs(args.lib).items():
        pins, supplies = liberty_pins(path, args.design)
        label = f"{os.path.basename(path)} against {os.path.basename(args.netlist)}"
        compare(label, netlist_bits, bits(pins), faults)
        for name, (direction, span) in ports.items():
            if name in pins and pins[name][1] != span:
                faults.append(f"{label}: {name} is {pins[name][1] or 'a single pin'}, the netlist has {span or 'a single pin'}")
        if supplies != set(lef_supplies):
            faults.append(f"{label}: supplies {sorted(supplies)}, the LEF has {sorted(lef_supplies)}")

    if args.physical_netlist:
        physical = bits(verilog_ports(read_text(args.physical_netlist), args.design, args.physical_netlist))
        expected = dict(netlist_bits)
        expected.update(lef_supplies)
        compare(f"{os.path.basename(args.physical_netlist)} against the netlist and the LEF's supplies",
                expected, physical, faults)

    summary = f"{args.design}: {len(ports)} ports, {len(netlist_bits)} pins"
    return report(faults, f"{summary} agree in the netlist, the LEF and {len(args.lib)} Liberty views")


def check_use(args):
    faults = []
    lef = lef_pins(args.lef, args.design)
    lef_signals = {name: direction for name, (direction, use) in lef.items() if use not in ("POWER", "GROUND")}
    libs = {corner: liberty_pins(path, args.design)[0] for corner, path in parse_libs(args.lib).items()}

    # every instance in the parent's netlist, pin by pin
    instances = {}
    if args.parent_netlist:
        instances = instances_of(read_text(args.parent_netlist), args.design, args.parent_netlist)
        if not instances:
            faults.append(f"{args.parent_netlist}: no instance of {args.design}")
    elif not args.log:
        raise Fault("use wants --parent-netlist, --log or both")
    for instance, connections in sorted(instances.items()):
        for pin, (expression, wires) in sorted(connections.items()):
            width = expression_width(expression, wires)
            lef_width = sum(1 for name in lef_signals if name == pin or name.startswith(pin + "["))
            if lef_width == 0:
                faults.append(f"{instance}.{pin}: no such pin in {os.path.basename(args.lef)}")
            elif width and width != lef_width:
                faults.append(f"{instance}.{pin}: {width} bits connected, {lef_width} in {os.path.basename(args.lef)}")
            for corner, pins in libs.items():
                if pin not in pins:
                    faults.append(f"{instance}.{pin}: no such pin in the {corner} Liberty view")
                elif width and width != len(bits({pin: pins[pin]})):
                    faults.append(f"{instance}.{pin}: {width} bits connected, {len(bits({pin: pins[pin]}))} in the {corner} Liberty view")
        unconnected = sorted({name.split("[")[0] for name, direction in lef_signals.items()
                              if direction == "input" and name.split("[")[0] not in connections})
        if unconnected:
            faults.append(f"{instance}: inputs {', '.join(unconnected[:5])} not connected")

    # the parent's logs: every view read, and no warning that names the block or its instances
    names = [args.design] + sorted(instances)
    for log in args.log:
        text = read_text(log)
        read = [args.lef] + [path for corner, path in parse_libs(args.lib).items()
                             if args.log_corners is None or corner in args.log_corners.split(",")]
        for path in read:
            if path not in text:
                faults.append(f"{log}: {path} is never read")
        for number, line in enumerate(text.splitlines(), 1):
            if re.search(r"\b(warning|error)\b", line, flags=re.I) and \
               any(re.search(rf"(?<![\w.]){re.escape(name)}(?![\w])", line) for name in names):
                faults.append(f"{log} line {number}: {line.strip()}")

    checked = []
    if args.parent_netlist:
        checked.append(f"{len(instances)} instances in {os.path.basename(args.parent_netlist)} "
                       f"match the LEF and {len(libs)} Liberty views")
    if args.log:
        checked.append(f"{len(args.log)} logs read them cleanly")
    return report(faults, f"{args.design}: {', and '.join(checked)}")


def report(faults, success):
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"PASS {success}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("--design", required=True)
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--physical-netlist")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--lib", action="append", required=True)
    use = commands.add_parser("use")
    use.add_argument("--design", required=True)
    use.add_argument("--lef", required=True)
    use.add_argument("--lib", action="append", required=True)
    use.add_argument("--parent-netlist")
    use.add_argument("--log", action="append", default=[])
    use.add_argument("--log-corners", help="corners whose Liberty views the logs must show read, comma-separated")
    args = parser.parse_args()
    try:
        return check_pins(args) if args.command == "pins" else check_use(args)
    except Fault as fault:
        print(f"FAIL {fault}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
