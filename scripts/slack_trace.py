#!/usr/bin/env python3
"""The endpoints that lose most slack after placement and after the clock
tree (pick), the cells that a stage moved (moves), and tables of each one's worst setup path through the saved
stages (table), from the reports that scripts/slack_trace.tcl writes: slack,
clock arrivals, data delay and each arc's delay, load and routed length."""

import argparse
import re
import sys

import slack_correlation

ROW = re.compile(r"^\s*(\d+)?\s+(-?[\d.]+)?\s+(-?[\d.]+)?\s+(-?[\d.]+)\s+(-?[\d.]+) ([\^v]) (\S+) \((\S+)\)\s*$")
PLAIN = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\S.*)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CLOCK = re.compile(r"^  (launch|capture) clock (\S+) arrival\s*(\S*)$")
DRIVER = re.compile(r"^    driver (\S+) cell (\S+) at \S+ \S+ arrival (\S*) net ")
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(Metal\d|TopMetal\d)\s+(?:\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)")
PIN = re.compile(r"^  pin (\S+) cell (\S+) at (\S+) (\S+) arrival (\S+) net (\S+) fanout (\S+) routed_um (\S+)$")


def fail(message):
    print(f"FAIL slack trace: {message}")
    sys.exit(1)


def read_stage(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    endpoints = {}
    current = None
    for line in lines:
        if line.startswith("endpoint "):
            name = line.split()[1]
            current = endpoints[name] = {"rows": [], "pins": {}, "notes": {}, "clocks": {}}
            current["section"] = "launch"
            continue
        if current is None:
            continue
        match = ROW.match(line)
        if match:
            fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
            current["rows"].append({"pin": pin, "cell": cell, "fanout": fanout, "cap": float(cap) if cap else None,
                                    "slew": float(slew) if slew else None, "delay": float(delay),
                                    "time": float(time), "section": current["section"]})
            if pin.endswith("/D") or pin.endswith("/RESET_B") or pin.endswith("/SCD"):
                current["section"] = "capture"
            continue
        match = PLAIN.match(line)
        if match:
            delay, time, what = match.groups()
            for key in ("library setup time", "clock reconvergence pessimism", "clock uncertainty",
                        "data required time", "data arrival time", "slack"):
                if what.startswith(key) and key not in current["notes"]:
                    current["notes"][key] = float(delay)
            continue
        match = PIN.match(line)
        if match:
            pin, cell, x, y, arrival, net, fanout, length = match.groups()
            current["pins"][pin] = {"cell": cell, "x": float(x), "y": float(y), "net": net,
                                    "fanout": fanout, "length": length}
            continue
        if line.startswith("  slack "):
            current["slack"] = float(line.split()[1])
            continue
        match = CLOCK.match(line)
        if match:
            role, pin, arrival = match.groups()
            current["clocks"][role] = {"pin": pin, "arrival": arrival, "drivers": []}
            current["role"] = role
            continue
        match = DRIVER.match(line)
        if match and current.get("role"):
            name, cell, arrival = match.groups()
            current["clocks"][current["role"]]["drivers"].append((name, cell, arrival))
    return endpoints


def summary(endpoint):
    rows = endpoint["rows"]
    launch = [row for row in rows if row["section"] == "launch"]
    capture = [row for row in rows if row["section"] == "capture"]
    start = None
    for index in range(len(launch) - 1):
        here, after = launch[index]["pin"], launch[index + 1]["pin"]
        if here.endswith("/CLK") and here.rsplit("/", 1)[0] == after.rsplit("/", 1)[0]:
            start = index
    if start is None:
        fail("no launch clock pin in a path")
    clock_launch = launch[start]["time"]
    data = launch[start:]
    end_time = data[-1]["time"]
    capture_clock = next((row["time"] for row in reversed(capture) if row["pin"].endswith("/CLK")), None)
    return {"launch": clock_launch, "data": end_time - clock_launch, "capture": capture_clock,
            "setup": endpoint["notes"].get("library setup time"),
            "crpr": endpoint["notes"].get("clock reconvergence pessimism"), "slack": endpoint.get("slack"),
            "arcs": data}


def pick(args):
    routed, _, _ = slack_correlation.read_slacks(args.routed)
    worst = sorted(routed, key=lambda pin: (routed[pin], pin))[:args.compared]
    chosen = []
    for item in args.stage:
        name, _, path = item.partition("=")
        stage, _, _ = slack_correlation.read_slacks(path)
        losses = sorted(((stage[pin] - routed[pin], pin) for pin in worst if pin in stage), reverse=True)
        for loss, pin in losses[:args.count]:
            if pin not in chosen:
                chosen.append(pin)
    print(" ".join(chosen))


def net_layers(path, nets):
    """Routed length per layer, in um, of the named nets of a DEF file."""
    lengths = {}
    units = None
    inside = False
    current = None
    try:
        channel = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in channel:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("NETS"):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            fields = line.split()
            if fields[:1] == ["-"]:
                current = fields[1] if fields[1] in nets else None
                if current:
                    lengths[current] = {}
                continue
            if current is None:
                continue
            match = SEGMENT.search(line)
            if match:
                layer, x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                length = abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
                lengths[current][layer] = lengths[current].get(layer, 0) + length
    if units is None:
        fail(f"{path}: no distance units")
    return {net: {layer: length / units for layer, length in layers.items()} for net, layers in lengths.items()}


def history(pin, stages):
    """The stage from which a pin is on the path, and the stages that resized or moved its cell."""
    events = []
    previous = None
    for name, endpoints in stages:
        found = None
        for endpoint in endpoints.values():
            if pin in endpoint["pins"]:
                found = endpoint["pins"][pin]
                break
        if found is None:
            continue
        if previous is None:
            if name != stages[0][0]:
                events.append(f"on the path from {name}")
        else:
            if found["cell"] != previous["cell"]:
                events.append(f"sized {name}")
            moved = abs(found["x"] - previous["x"]) + abs(found["y"] - previous["y"])
            if moved > 0:
                events.append(f"moved {moved:.1f} um {name}")
        previous = found
    return ", ".join(events)


def table(args):
    stages = []
    for item in args.stage:
        name, _, path = item.partition("=")
        stages.append((name, read_stage(path)))
    names = list(stages[0][1])
    if not names:
        fail(f"stage {stages[0][0]} traces no endpoint")
    for name, endpoints in stages:
        if list(endpoints) != names:
            fail(f"stage {name} traces other endpoints than {stages[0][0]}")
    layer_files = []
    for item in args.layers or []:
        name, _, path = item.partition("=")
        if name not in dict(stages):
            fail(f"--layers {item}: no such stage")
        layer_files.append((name, path))

    for endpoint in names:
        print(f"\n{endpoint}\n")
        print(f"{'stage':18} {'slack':>7} {'launch':>7} {'capture':>7} {'data':>7} {'setup':>7} {'crpr':>7}")
        for name, endpoints in stages:
            result = summary(endpoints[endpoint])
            if result["slack"] is None:
                fail(f"stage {name}: no slack for {endpoint}")
            capture = result["capture"]
            if capture is not None and capture > args.period / 2:
                capture -= args.period
            print(f"{name:18} {result['slack']:7.3f} {result['launch']:7.3f} "
                  f"{capture if capture is not None else float('nan'):7.3f} {result['data']:7.3f} "
                  f"{result['setup'] or 0:7.3f} {result['crpr'] or 0:7.3f}")

        # the leaf and the buffer above it at launch and capture
        print()
        for role in ("launch", "capture"):
            print(f"{role} clock, leaf and the buffer above it, arrival at the register ns")
            for name, endpoints in stages:
                clock = endpoints[endpoint]["clocks"].get(role)
                if clock is None:
                    fail(f"stage {name}: no {role} clock for {endpoint}")
                drivers = [(driver, cell) for driver, cell, _ in clock["drivers"] if not cell.startswith("sg13g2_sdf")]
                text = ", ".join(f"{driver} {cell}" for driver, cell in drivers[:2]) or "ideal"
                print(f"  {name:18} {clock['arrival'] or '-':>8}  {text}")

        # routed layers of the path's nets
        if layer_files:
            print()
            print("routed length by layer, um")
            for name, path in layer_files:
                nets = set()
                for row in summary(dict(stages)[name][endpoint])["arcs"]:
                    info = dict(stages)[name][endpoint]["pins"].get(row["pin"])
                    if info and info["net"] != "-":
                        nets.add(info["net"])
                layers = net_layers(path, nets)
                total = {}
                for net in layers.values():
                    for layer, length in net.items():
                        total[layer] = total.get(layer, 0) + length
                print(f"  {name:18} " + ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(total.items())))
                for net in sorted(layers, key=lambda net: -sum(layers[net].values()))[:6]:
                    print(f"    {net:40} " + ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(layers[net].items())))

        # arcs of the data path, stage by stage, matched by pin
        print()
        print(f"{'pin':44} {'cell':18}" + "".join(f" {name[:9]:>9}" for name, _ in stages)
              + "   (arc delay ns, load pF, routed um)")
        pins = []
        for name, endpoints in stages:
            for row in summary(endpoints[endpoint])["arcs"]:
                if row["pin"] not in pins:
                    pins.append(row["pin"])
        for pin in pins:
            cells = []
            delays = []
            loads = []
            lengths = []
            places = []
            for name, endpoints in stages:
                rows = {row["pin"]: row for row in summary(endpoints[endpoint])["arcs"]}
                row = rows.get(pin)
                info = endpoints[endpoint]["pins"].get(pin, {})
                cells.append(row["cell"] if row else "-")
                delays.append(f"{row['delay']:9.3f}" if row else f"{'-':>9}")
                loads.append(f"{row['cap']:9.4f}" if row and row["cap"] is not None else f"{'':>9}")
                lengths.append(f"{info.get('length', '-'):>9}" if row else f"{'':>9}")
                places.append(f"{info['x']:.0f},{info['y']:.0f}".rjust(9) if row and info else f"{'':>9}")
            cell_text = "/".join(dict.fromkeys(cell for cell in cells if cell != "-"))
            print(f"{pin[:44]:44} {cell_text[:18]:18}" + "".join(delays))
            if any(load.strip() for load in loads):
                print(f"{'':63}" + "".join(loads))
                print(f"{'':63}" + "".join(lengths))
            print(f"{'':63}" + "".join(places))
            changes = history(pin, [(name, {endpoint: endpoints[endpoint]}) for name, endpoints in stages])
            if changes:
                print(f"{'':63}{changes}")


def placed_cells(path):
    cells = {}
    units = None
    inside = False
    try:
        channel = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in channel:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if match:
                name, cell, x, y = match.groups()
                cells[name] = (cell, int(x), int(y))
    if not cells or units is None:
        fail(f"{path}: no placed component or no distance units")
    return cells, units


def moves(args):
    before, units = placed_cells(args.before)
    after, _ = placed_cells(args.after)
    moved = []
    for name, (cell, x, y) in before.items():
        if name in after and "_gate.u_gate" not in name:
            distance = (abs(after[name][1] - x) + abs(after[name][2] - y)) / units
            if distance > 0:
                moved.append((distance, name))
    moved.sort(reverse=True)
    added = len(set(after) - set(before))
    counts = [sum(distance > limit for distance, _ in moved) for limit in (0, 5, 20)]
    print(f"{args.name}: {added} cells added, {counts[0]} moved, {counts[1]} by over 5 um, "
          f"{counts[2]} by over 20 um (clock gates left out)")
    if moved:
        print(f"{args.name}: farthest " + ", ".join(f"{name} {distance:.1f} um" for distance, name in moved[:5]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    picking = commands.add_parser("pick")
    picking.add_argument("--routed", required=True)
    picking.add_argument("--stage", action="append", required=True, metavar="NAME=TABLE")
    picking.add_argument("--count", type=int, default=4)
    picking.add_argument("--compared", type=int, default=1000)
    moving = commands.add_parser("moves")
    moving.add_argument("--name", required=True)
    moving.add_argument("--before", required=True)
    moving.add_argument("--after", required=True)
    tabling = commands.add_parser("table")
    tabling.add_argument("--stage", action="append", required=True, metavar="NAME=REPORT")
    tabling.add_argument("--period", type=float, required=True, help="core clock period, ns")
    tabling.add_argument("--layers", action="append", metavar="NAME=DEF", help="a routed stage's DEF")
    args = parser.parse_args()
    if args.command == "pick":
        pick(args)
    elif args.command == "moves":
        moves(args)
    else:
        table(args)


if __name__ == "__main__":
    main()
