#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan plan.

Exit status 0 only when every check ran and passed.
"""

import argparse
import fnmatch
import re
import sys

LEVELS = {
    "rsmp_lane": {
        "pin_sides": [("lane_*", "west"), ("*", "east")],
        "top_layer": "Metal5",
        "chains": range(0, 4),
        "own_chains": range(0, 4),
    },
    "rsmp_top": {
        "pin_sides": [("lane*", "west"), ("out_*", "east"), ("*", "south")],
        "top_layer": "TopMetal1",
        "chains": range(0, 20),
        "own_chains": range(16, 20),
    },
}

SRAM_PATTERN = "RM_IHPSG13_*"
PARTITION_MASTER = "rsmp_lane"
LOCKUP_PATTERN = "sg13g2_dllrq_*"
FIRST_STAGE_PATTERN = "*stage1_q*"
SPARE = re.compile(r"^spare_x\d+_y\d+_")
PLAIN_FLOP_PATTERN = "sg13g2_dfrbp*"
PHYSICAL_CLASSES = {"SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP"}

# cells passed through when tracing, as input pin, output pin, inverting
THROUGH = [
    ("sg13g2_buf_*", "A", "X", False),
    ("sg13g2_dlygate*", "A", "X", False),
    ("sg13g2_inv_*", "A", "Y", True),
]
CLOCK_THROUGH = THROUGH + [("sg13g2_*lgcp_*", "CLK", "GCLK", False)]


class CheckError(Exception):
    pass


def through_pins(master, table):
    for pattern, pin_in, pin_out, inverting in table:
        if fnmatch.fnmatchcase(master, pattern):
            return pin_in, pin_out, inverting
    return None


# LEF

def read_lef(path, library):
    with open(path) as handle:
        tokens = re.sub(r"#[^\n]*", "", handle.read()).split()
    index = 0
    macro = None
    pin = None
    while index < len(tokens):
        word = tokens[index]
        if word == "PROPERTYDEFINITIONS" and macro is None:
            while tokens[index] != "END" or tokens[index + 1] != word:
                index += 1
            index += 2
            continue
        if word == "SITE" and macro is None and tokens[index + 2] != ";":
            name = tokens[index + 1]
            end = tokens.index("END", index)
            while tokens[end + 1] != name:
                end = tokens.index("END", end + 1)
            body = tokens[index:end]
            if "SIZE" in body:
                at = body.index("SIZE")
                library["sites"][name] = (float(body[at + 1]), float(body[at + 3]))
            index = end + 2
            continue
        if word == "LAYER" and macro is None and index + 1 < len(tokens):
            name = tokens[index + 1]
            if tokens[index + 2] == "TYPE" and tokens[index + 3] == "ROUTING":
                if name not in library["routing_layers"]:
                    library["routing_layers"].append(name)
        if word == "MACRO":
            macro = {"name": tokens[index + 1], "class": [], "size": None, "pins": {}}
            library["macros"][macro["name"]] = macro
            index += 2
            continue
        if macro is not None:
            if word == "END" and tokens[index + 1] == macro["name"]:
                macro = None
                index += 2
                continue
            if pin is None:
                if word == "CLASS":
                    end = tokens.index(";", index)
                    macro["class"] = tokens[index + 1:end]
                    index = end
                elif word == "SIZE":
                    macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
                    index += 4
                    continue
                elif word == "PIN":
                    pin = {"name": tokens[index + 1], "direction": "INPUT", "use": "SIGNAL", "rects": []}
                    macro["pins"][pin["name"]] = pin
                    index += 2
                    continue
                elif word == "OBS":
                    index = tokens.index("END", index) + 1
                    continue
            else:
                if word == "END" and tokens[index + 1] == pin["name"]:
                    pin = None
                    index += 2
                    continue
                if word == "DIRECTION":
                    pin["direction"] = tokens[index + 1]
                elif word == "USE":
                    pin["use"] = tokens[index + 1]
                elif word == "RECT":
                    values = tokens[index + 1:index + 5]
                    if values[0] == "MASK":
                        values = tokens[index + 3:index + 7]
                    pin["rects"].append(tuple(float(value) for value in values))
        index += 1


# DEF

def statements(tokens, start, end_word):
    items = []
    index = start
    while tokens[index] != "END" or tokens[index + 1] != end_word:
        if tokens[index] == "-":
            end = tokens.index(";", index)
            items.append(tokens[index + 1:end])
            index = end
        index += 1
    return items, index + 2


def points(tokens):
    values = []
    for at, token in enumerate(tokens):
        if token == "(":
            values.append((tokens[at + 1], tokens[at + 2]))
    return values


def read_def(path):
    with open(path) as handle:
        tokens = re.sub(r"(?m)^\s*#[^\n]*", "", handle.read()).split()
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}, "routed_layers": set()}
    units = None
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "DESIGN" and "name" not in design:
            design["name"] = tokens[index + 1]
        elif word == "UNITS":
            units = float(tokens[index + 3])
        elif word == "DIEAREA":
            end = tokens.index(";", index)
            corners = [(float(x), float(y)) for x, y in points(tokens[index:end])]
            xs = [x for x, _ in corners]
            ys = [y for _, y in corners]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
            index = end
        elif word == "ROW":
            end = tokens.index(";", index)
            row = tokens[index:end]
            count_x = int(row[row.index("DO") + 1]) if "DO" in row else 1
            count_y = int(row[row.index("BY") + 1]) if "BY" in row else 1
            step = (float(row[row.index("STEP") + 1]), float(row[row.index("STEP") + 2])) if "STEP" in row else (0, 0)
            design["rows"].append((row[2], float(row[3]), float(row[4]), count_x, count_y, step))
            index = end
        elif word == "COMPONENTS":
            items, index = statements(tokens, index + 2, "COMPONENTS")
            for item in items:
                component = {"master": item[1], "placed": None, "orient": "N", "halo": None}
                for at, token in enumerate(item):
                    if token in ("PLACED", "FIXED", "COVER"):
                        component["placed"] = (float(item[at + 2]), float(item[at + 3]))
                        component["orient"] = item[at + 5]
                    elif token == "HALO":
                        values = item[at + 1:at + 6]
                        if values[0] == "SOFT":
                            values = values[1:]
                        component["halo"] = tuple(float(value) for value in values[:4])
                design["components"][item[0]] = component
            continue
        elif word == "PINS":
            items, index = statements(tokens, index + 2, "PINS")
            for item in items:
                pin = {"net": None, "use": "SIGNAL", "direction": None, "placed": None, "rect": None, "special": False}
                for at, token in enumerate(item):
                    if token == "NET":
                        pin["net"] = item[at + 1]
                    elif token == "USE":
                        pin["use"] = item[at + 1]
                    elif token == "DIRECTION":
                        pin["direction"] = item[at + 1]
                    elif token == "SPECIAL":
                        pin["special"] = True
                    elif token == "LAYER" and pin["rect"] is None:
                        corners = points(item[at:at + 12])[:2]
                        pin["rect"] = tuple(float(value) for corner in corners for value in corner)
                    elif token in ("PLACED", "FIXED", "COVER") and pin["placed"] is None:
                        pin["placed"] = (float(item[at + 2]), float(item[at + 3]), item[at + 5])
                design["pins"].setdefault(item[0], pin)
            continue
        elif word == "BLOCKAGES":
            items, index = statements(tokens, index + 2, "BLOCKAGES")
            for item in items:
                if item[0] == "PLACEMENT" and "SOFT" not in item and "PARTIAL" not in item:
                    for at, token in enumerate(item):
                        if token == "RECT":
                            corners = points(item[at:at + 8])
                            design["blockages"].append(tuple(float(value) for corner in corners for value in corner))
            continue
        elif word == "NETS":
            items, index = statements(tokens, index + 2, "NETS")
            for item in items:
                connections = []
                at = 1
                while at < len(item) and item[at] == "(":
                    connections.append((item[at + 1], item[at + 2]))
                    at = item.index(")", at) + 1
                design["nets"][item[0]] = connections
                for spot, token in enumerate(item):
                    if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and spot + 1 < len(item):
                        design["routed_layers"].add(item[spot + 1])
            continue
        elif word in ("SPECIALNETS", "VIAS", "NONDEFAULTRULES", "GROUPS", "REGIONS", "SCANCHAINS", "FILLS",
                      "PROPERTYDEFINITIONS", "STYLES"):
            end = index + 1
            while not (tokens[end] == "END" and tokens[end + 1] == word):
                end += 1
            index = end + 2
            continue
        index += 1
    if units is None or "die" not in design:
        raise CheckError("DEF has no UNITS or DIEAREA")
    scale = 1.0 / units
    design["die"] = tuple(value * scale for value in design["die"])
    design["rows"] = [(site, x * scale, y * scale, count_x, count_y, (step[0] * scale, step[1] * scale))
                      for site, x, y, count_x, count_y, step in design["rows"]]
    for component in design["components"].values():
        if component["placed"]:
            component["placed"] = tuple(value * scale for value in component["placed"])
        if component["halo"]:
            component["halo"] = tuple(value * scale for value in component["halo"])
    for pin in design["pins"].values():
        if pin["placed"]:
            x, y, orient = pin["placed"]
            pin["placed"] = (x * scale, y * scale, orient)
        if pin["rect"]:
            pin["rect"] = tuple(value * scale for value in pin["rect"])
    design["blockages"] = [tuple(value * scale for value in rect) for rect in design["blockages"]]
    return design


# geometry

TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def placed_transform(master, component):
    width, height = master["size"]
    transform = TRANSFORMS[component["orient"]]
    corners = [transform(x, y) for x in (0, width) for y in (0, height)]
    shift_x = component["placed"][0] - min(x for x, _ in corners)
    shift_y = component["placed"][1] - min(y for _, y in corners)

    def place(x, y):
        tx, ty = transform(x, y)
        return tx + shift_x, ty + shift_y

    return place


def placed_box(master, component):
    place = placed_transform(master, component)
    width, height = master["size"]
    corners = [place(x, y) for x in (0, width) for y in (0, height)]
    return (min(x for x, _ in corners), min(y for _, y in corners),
            max(x for x, _ in corners), max(y for _, y in corners))


def placed_rect(place, rect):
    a = place(rect[0], rect[1])
    b = place(rect[2], rect[3])
    return (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def pin_side(box, rects):
    distances = {
        "west": max(rect[0] - box[0] for rect in rects),
        "east": max(box[2] - rect[2] for rect in rects),
        "south": max(rect[1] - box[1] for rect in rects),
        "north": max(box[3] - rect[3] for rect in rects),
    }
    return min(distances, key=distances.get)


# checks

class Checker:
    def __init__(self, design, library, level, args):
        self.design = design
        self.library = library
        self.level = level
        self.plan = LEVELS[level]
        self.args = args
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def master(self, name):
        master = self.library["macros"].get(name)
        if master is None or master["size"] is None:
            raise CheckError(f"no LEF macro {name}")
        return master

    def macros(self):
        found = {}
        for name, component in self.design["components"].items():
            master = self.master(component["master"])
            if master["class"][:1] == ["BLOCK"]:
                if component["placed"] is None:
                    raise CheckError(f"macro {name} is not placed")
                found[name] = (component, master, placed_box(master, component))
        return found

    def core(self):
        boxes = []
        for site, x, y, count_x, count_y, (step_x, step_y) in self.design["rows"]:
            site_width, site_height = self.library["sites"][site]
            width = step_x * (count_x - 1) + site_width if count_x > 1 else site_width
            height = step_y * (count_y - 1) + site_height if count_y > 1 else site_height
            boxes.append((x, y, x + width, y + height))
        boxes += [box for _, _, box in self.macros().values()]
        if not boxes:
            raise CheckError("DEF has no rows")
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    def check_utilization(self):
        core = self.core()
        macros = self.macros()
        cell_area = 0.0
        macro_area = 0.0
        for component in self.design["components"].values():
            master = self.master(component["master"])
            kind = master["class"]
            if kind[:1] == ["BLOCK"]:
                if fnmatch.fnmatchcase(component["master"], SRAM_PATTERN):
                    macro_area += area((0, 0) + master["size"])
            elif kind[:1] == ["CORE"] and not PHYSICAL_CLASSES.intersection(kind[1:]):
                cell_area += area((0, 0) + master["size"])
        region = core
        if self.level == "rsmp_top":
            partitions = [box for component, _, box in macros.values() if component["master"] == PARTITION_MASTER]
            if not partitions:
                raise CheckError("no partitions placed in the top")
            region = (max(box[2] for box in partitions), core[1], core[2], core[3])
            column = re.search(r"outline\(top_column_width\)\s+([\d.]+)", self.settings_text())
            if column:
                region = (core[2] - float(column.group(1)), core[1], core[2], core[3])
        used = 100.0 * (cell_area + macro_area) / area(region)
        detail = (f"{used:.1f}% ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 SRAM, "
                  f"over {region[2] - region[0]:.1f} x {region[3] - region[1]:.1f} um), bounds "
                  f"{self.args.min_utilization:g} to {self.args.max_utilization:g}%")
        self.report("utilization", self.args.min_utilization <= used <= self.args.max_utilization, detail)

    def check_keepouts(self):
        keepout = self.args.keepout
        macros = self.macros()
        core = self.core()
        row_boxes = []
        for site, x, y, count_x, _, (step_x, _) in self.design["rows"]:
            site_width, site_height = self.library["sites"][site]
            row_boxes.append((x, y, x + max(step_x * (count_x - 1), 0) + site_width, y + site_height))
        cells = []
        for name, component in self.design["components"].items():
            master = self.master(component["master"])
            if master["class"][:1] == ["CORE"] and component["placed"]:
                cells.append((name, placed_box(master, component)))
        problems = []
        for name, (component, master, box) in macros.items():
            halo = component["halo"] or (0, 0, 0, 0)
            strips = {
                "west": (box[0] - keepout, box[1], box[0], box[3]),
                "south": (box[0], box[1] - keepout, box[2], box[1]),
                "east": (box[2], box[1], box[2] + keepout, box[3]),
                "north": (box[0], box[3], box[2], box[3] + keepout),
            }
            halo_sides = {"west": halo[0], "south": halo[1], "east": halo[2], "north": halo[3]}
            for side, strip in strips.items():
                inside = (max(strip[0], core[0]), max(strip[1], core[1]), min(strip[2], core[2]), min(strip[3], core[3]))
                if area(inside) == 0:
                    continue
                declared = (halo_sides[side] >= keepout - 1e-6
                            or any(contains(blockage, inside) for blockage in self.design["blockages"])
                            or not any(overlaps(row, inside) for row in row_boxes))
                if not declared:
                    problems.append(f"{name} has no {keepout:g} um keep-out on its {side} side")
            ring = (box[0] - keepout, box[1] - keepout, box[2] + keepout, box[3] + keepout)
            intruders = [cell for cell, cell_box in cells if overlaps(cell_box, ring)]
            if intruders:
                problems.append(f"{len(intruders)} cells within {keepout:g} um of {name}, such as {intruders[0]}")
        detail = "; ".join(problems) if problems else f"{len(macros)} macros, {keepout:g} um on every side"
        self.report("keep-outs", not problems and bool(macros), detail if macros else "no macros")

    def check_pins(self):
        die = self.design["die"]
        wrong = []
        count = 0
        for name, pin in self.design["pins"].items():
            if pin["special"] or pin["use"] in ("POWER", "GROUND"):
                continue
            count += 1
            if pin["placed"] is None or pin["rect"] is None:
                wrong.append(f"{name} unplaced")
                continue
            x, y, orient = pin["placed"]
            rect = placed_rect(lambda px, py: (TRANSFORMS[orient](px, py)[0] + x, TRANSFORMS[orient](px, py)[1] + y),
                               pin["rect"])
            distances = {"west": rect[0] - die[0], "east": die[2] - rect[2],
                         "south": rect[1] - die[1], "north": die[3] - rect[3]}
            side = min(distances, key=distances.get)
            wanted = next(want for pattern, want in self.plan["pin_sides"] if fnmatch.fnmatchcase(name, pattern))
            if distances[side] > 1.0:
                wrong.append(f"{name} {distances[side]:.1f} um inside the edge")
            elif side != wanted:
                wrong.append(f"{name} on {side}, planned {wanted}")
        detail = f"{len(wrong)} of {count} misplaced, such as {', '.join(wrong[:4])}" if wrong else f"{count} pins"
        self.report("pin sides", not wrong and count > 0, detail)

    def check_orientation(self):
        macros = self.macros()
        if self.level == "rsmp_top":
            partitions = {name: item for name, item in macros.items() if item[0]["master"] == PARTITION_MASTER}
            orients = {item[0]["orient"] for item in partitions.values()}
            self.report("macro orientation", len(partitions) == 4 and len(orients) == 1,
                        f"{len(partitions)} partitions, orientations {', '.join(sorted(orients)) or 'none'}")
            return
        srams = sorted(((name, item) for name, item in macros.items() if fnmatch.fnmatchcase(item[0]["master"], SRAM_PATTERN)),
                       key=lambda entry: entry[1][2][1])
        if len(srams) != 2:
            self.report("macro orientation", False, f"{len(srams)} SRAMs, planned 2")
            return
        problems = []
        (lower_name, (lower, master, lower_box)), (upper_name, (upper, _, upper_box)) = srams
        signal_pins = [pin for pin in master["pins"].values() if pin["use"] == "SIGNAL" and pin["rects"]]
        sides = {}
        for label, component, box in (("lower", lower, lower_box), ("upper", upper, upper_box)):
            place = placed_transform(master, component)
            rects = [placed_rect(place, rect) for pin in signal_pins for rect in pin["rects"]]
            sides[label] = pin_side(box, rects)
        if sides["upper"] != "south" or sides["lower"] != "north":
            problems.append(f"pin edges face {sides['upper']} (upper) and {sides['lower']} (lower), planned south and north")
        if min(lower_box[2], upper_box[2]) - max(lower_box[0], upper_box[0]) <= 0:
            problems.append("SRAMs are not stacked")
        place_lower = placed_transform(master, lower)
        place_upper = placed_transform(master, upper)
        offsets = []
        for pin in signal_pins:
            rect = pin["rects"][0]
            a = placed_rect(place_lower, rect)
            b = placed_rect(place_upper, rect)
            offsets.append(abs((a[0] + a[2]) / 2 - (b[0] + b[2]) / 2))
        if max(offsets) > 0.5:
            problems.append(f"same pins differ by up to {max(offsets):.1f} um in x, lower one not a mirror image")
        channel = upper_box[1] - lower_box[3]
        detail = "; ".join(problems) if problems else (
            f"{upper_name} {upper['orient']} above {lower_name} {lower['orient']}, pin edges facing across {channel:.1f} um")
        self.report("macro orientation", not problems, detail)

    def settings_text(self):
        text = ""
        for path in self.args.settings:
            with open(path) as handle:
                text += handle.read() + "\n"
        return text

    def check_layers(self):
        text = self.settings_text()
        key = self.level.split("_")[1]
        signal = set()
        clock = set()
        for match in re.finditer(r"set_routing_layers[^\n]*-signal\s+\{?\s*(\w+)\s*-\s*(\w+)", text):
            signal.add(match.group(2))
        for match in re.finditer(r"set_routing_layers[^\n]*-clock\s+\{?\s*(\w+)\s*-\s*(\w+)", text):
            clock.add(match.group(2))
        for match in re.finditer(r"MAX_ROUTING_LAYER\)?[ \t]*(?:[:?]?=)?[ \t]*\"?(\w+)", text):
            signal.add(match.group(1))
        for match in re.finditer(r"set\s+(signal|clock)_layers\((\w+)\)\s+\{?\s*(\w+)\s*-\s*(\w+)", text):
            if match.group(2) == key:
                (signal if match.group(1) == "signal" else clock).add(match.group(4))
        wanted = self.plan["top_layer"]
        if not signal:
            self.report("routing layers", False, "no top routing layer found in the settings")
            return
        layers = self.library["routing_layers"]
        problems = [f"settings give {layer}, planned {wanted}" for layer in sorted(signal) if layer != wanted]
        problems += [f"clock settings give {layer}, above {wanted}" for layer in sorted(clock)
                     if layer not in layers or layers.index(layer) > layers.index(wanted)]
        used = [layer for layer in self.design["routed_layers"] if layer in layers]
        if used:
            highest = max(used, key=layers.index)
            if layers.index(highest) > layers.index(wanted):
                problems.append(f"signal wires reach {highest}")
        detail = "; ".join(problems) if problems else (
            f"up to {wanted}" + (f", wires up to {max(used, key=layers.index)}" if used else ", not routed yet"))
        self.report("routing layers", not problems, detail)

    # scan

    def build_netlist(self):
        self.pin_net = {}
        for net, connections in self.design["nets"].items():
            for connection in connections:
                self.pin_net[connection] = net
        self.drivers = {}
        for net, connections in self.design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.drivers[net] = (inst, pin)
                elif self.direction(inst, pin) == "OUTPUT":
                    self.drivers[net] = (inst, pin)

    def direction(self, inst, pin):
        master = self.master(self.design["components"][inst]["master"])
        return master["pins"].get(pin, {}).get("direction")

    def master_of(self, inst):
        return self.design["components"][inst]["master"]

    def clock_root(self, inst):
        net = self.pin_net.get((inst, "CLK"))
        inverted = False
        for _ in range(256):
            if net is None:
                return "unclocked"
            driver = self.drivers.get(net)
            if driver is None:
                return net
            if driver[0] == "PIN":
                return driver[1] + (" inverted" if inverted else "")
            through = through_pins(self.master_of(driver[0]), CLOCK_THROUGH)
            if through is None:
                return f"{driver[0]}/{driver[1]}" + (" inverted" if inverted else "")
            inverted ^= through[2]
            net = self.pin_net.get((driver[0], through[0]))
        raise CheckError(f"clock of {inst} loops")

    def next_scan_stop(self, net):
        stops = []
        visited = set()
        frontier = [(net, 0)]
        while frontier:
            current, latches = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in self.design["nets"].get(current, []):
                if inst == "PIN":
                    if self.design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                        stops.append(("port", pin, latches))
                    continue
                master = self.master_of(inst)
                if pin == "SCD":
                    stops.append(("flop", inst, latches))
                elif fnmatch.fnmatchcase(master, LOCKUP_PATTERN) and pin == "D":
                    following = self.pin_net.get((inst, "Q"))
                    if following:
                        frontier.append((following, latches + 1))
                elif master == PARTITION_MASTER and pin.startswith("scan_in"):
                    stops.append(("partition", (inst, pin), latches))
                else:
                    through = through_pins(master, THROUGH)
                    if through and pin == through[0]:
                        following = self.pin_net.get((inst, through[1]))
                        if following:
                            frontier.append((following, latches))
        return [stop for stop in stops if stop[0] != "port" or stop[1].startswith("scan_out")]

    def check_chains(self):
        self.build_netlist()
        plain = [name for name, component in self.design["components"].items()
                 if fnmatch.fnmatchcase(component["master"], PLAIN_FLOP_PATTERN)]
        # spare flops are on no chain by design
        scan_flops = {name for name, component in self.design["components"].items()
                      if "SCD" in self.master(component["master"])["pins"] and not SPARE.match(name)}
        seen = set()
        lengths = {}
        problems = []
        lockup_count = 0
        if plain:
            problems.append(f"{len(plain)} flops without scan, such as {plain[0]}")
        partition_lengths = self.partition_lengths()
        for chain in self.plan["chains"]:
            port = f"scan_in[{chain}]"
            if port not in self.design["pins"]:
                problems.append(f"no port {port}")
                continue
            net = self.design["pins"][port]["net"]
            flops = []
            end = None
            for _ in range(len(scan_flops) + 64):
                if net is None:
                    break
                stops = self.next_scan_stop(net)
                if len(stops) != 1:
                    problems.append(f"chain {chain} reaches {len(stops)} scan inputs after "
                                    f"{flops[-1] if flops else port}")
                    break
                kind, target, latches = stops[0]
                if kind == "port":
                    end = target
                    break
                if kind == "partition":
                    inst, pin = target
                    index = pin[pin.index("[") + 1:-1]
                    flops.extend([None] * partition_lengths.get(index, 0))
                    net = self.pin_net.get((inst, f"scan_out[{index}]"))
                    continue
                if target in seen:
                    problems.append(f"{target} is on two chains or in a loop")
                    break
                seen.add(target)
                if flops and flops[-1] is not None:
                    if self.clock_root(flops[-1]) != self.clock_root(target) and latches == 0:
                        problems.append(f"chain {chain} changes clock from {self.clock_root(flops[-1])} "
                                        f"to {self.clock_root(target)} at {target} without a lockup latch")
                lockup_count += latches
                flops.append(target)
                net = self.pin_net.get((target, "Q"))
            if end != f"scan_out[{chain}]":
                problems.append(f"chain {chain} from {port} ends at {end or 'nothing'}")
                continue
            last = next((flop for flop in reversed(flops) if flop is not None), None)
            if last and fnmatch.fnmatchcase(last, FIRST_STAGE_PATTERN) and flops[-1] is not None:
                problems.append(f"chain {chain} ends on the synchronizer stage {last}")
            lengths[chain] = len(flops)
        missing = scan_flops - seen
        if missing:
            problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
        own = [lengths[chain] for chain in self.plan["own_chains"] if chain in lengths]
        if len(own) == len(self.plan["own_chains"]) and own:
            if min(own) == 0 or (max(own) - min(own)) > 0.10 * min(own):
                problems.append(f"chains of {min(own)} to {max(own)} flops are not balanced within 10%")
        if self.args.scan_report:
            reported = self.reported_lengths(self.args.scan_report)
            for chain, length in reported.items():
                if lengths.get(chain) not in (None, length):
                    problems.append(f"chain {chain} has {lengths[chain]} flops, the scan report says {length}")
            if set(reported) != set(self.plan["own_chains"]):
                problems.append(f"scan report lists chains {sorted(reported)}")
        detail = "; ".join(problems[:6]) if problems else (
            f"{len(lengths)} chains, own chains of {min(own)} to {max(own)} flops, {lockup_count} lockup latches")
        self.report("scan chains", not problems, detail)

    def reported_lengths(self, path):
        lengths = {}
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^(\d+)\s+scan_in\[\d+\]\s+scan_out\[\d+\]\s+(\d+)\s+(\d+)\s", line)
                if match:
                    lengths[int(match.group(1))] = int(match.group(2))
        if not lengths:
            raise CheckError(f"no chain lines in {path}")
        return lengths

    def partition_lengths(self):
        if self.level != "rsmp_top":
            return {}
        if not self.args.partition_report:
            raise CheckError("the top needs --partition-report for the partitions' chains")
        return {str(chain): length for chain, length in self.reported_lengths(self.args.partition_report).items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--settings", action="append", required=True,
                        help="flow settings with the routing layers (and, for the top, the column width)")
    parser.add_argument("--max-utilization", type=float, required=True, help="upper bound in percent")
    parser.add_argument("--min-utilization", type=float, default=0.0, help="lower bound in percent")
    parser.add_argument("--keepout", type=float, required=True, help="keep-out around each macro in um")
    parser.add_argument("--scan-report", help="chain report of the scan stitch")
    parser.add_argument("--partition-report", help="the partition's chain report, for the top")
    parser.add_argument("--level", choices=sorted(LEVELS), help="default: the DEF's design name")
    args = parser.parse_args()

    try:
        library = {"macros": {}, "sites": {}, "routing_layers": []}
        for path in args.lef:
            read_lef(path, library)
        design = read_def(args.def_file)
        level = args.level or design.get("name")
        if level not in LEVELS:
            raise CheckError(f"unknown level {level}")
        checker = Checker(design, library, level, args)
        for check in (checker.check_utilization, checker.check_keepouts, checker.check_pins,
                      checker.check_orientation, checker.check_chains, checker.check_layers):
            try:
                check()
            except CheckError as error:
                checker.report(check.__name__[6:].replace("_", " "), False, str(error))
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL floorplan check could not run: {error}")
        return 1
    print(f"{'FAIL' if checker.failures else 'PASS'} {level}: {checker.failures} checks failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
