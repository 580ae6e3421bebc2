#!/usr/bin/env python3
"""Share of each routing layer's tracks taken by wires in a routed DEF.

Signal wires count by their length along the layer's direction, over the
tracks of square tiles. Power wires count by their area. The tile figures
give the spread over the die.
"""

import argparse
import math
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def fail(message):
    print(f"FAIL wire density: {message}")
    sys.exit(1)


def lef_layers(path):
    layers = {}
    text = open(path).read()
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\b", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"^\s*DIRECTION\s+(\S+)", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
        if direction and width:
            layers[match.group(1)] = (direction.group(1), float(width.group(1)))
    return layers


def points(tokens, index):
    """points and via names of one wire from the token after its layer"""
    previous = None
    shapes = []
    while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
        if tokens[index] == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if previous is None:
                point = (float(values[0]), float(values[1]))
            else:
                point = (previous[0] if values[0] == "*" else float(values[0]),
                         previous[1] if values[1] == "*" else float(values[1]))
                shapes.append((previous, point))
            previous = point
            index = close + 1
        elif tokens[index] in ("RECT", "VIRTUAL"):
            index = tokens.index(")", index) + 1
            if tokens[index - 1] == ")" and tokens[index:index + 1] == ["("]:
                index = tokens.index(")", index) + 1
        elif tokens[index] in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        else:
            index += 1
    return shapes, index


def segments(section, special):
    """(layer, width or None, (x0, y0), (x1, y1)) of every wire in a section"""
    for statement in section.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens or tokens[0] != "-":
            continue
        index = 2
        while index < len(tokens):
            if tokens[index] in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[index + 1]
                index += 2
                width = None
                if special:
                    width = float(tokens[index])
                    index += 1
                    while tokens[index] == "+":
                        index += 3 if tokens[index + 1] == "SHAPE" else 2
                shapes, index = points(tokens, index)
                for start, end in shapes:
                    yield layer, width, start, end
            else:
                index += 1


def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--tracks", required=True, help="the kit's make_tracks commands")
    parser.add_argument("--tile", type=float, default=50.0, help="um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = lef_layers(args.lef)
    pitch = {}
    for line in open(args.tracks):
        words = line.split()
        if len(words) > 1 and words[0] == "make_tracks" and words[1] in tech:
            values = dict(zip(words[2::2], words[3::2]))
            pitch[words[1]] = float(values["-x_pitch" if tech[words[1]][0] == "VERTICAL" else "-y_pitch"])
    missing = [layer for layer in LAYERS if layer not in tech or layer not in pitch]
    if missing:
        fail(f"no direction, width or pitch for {missing}")

    text = open(args.def_file).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    power = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not nets or not power:
        fail(f"{args.def_file}: no units, die area, NETS or SPECIALNETS section")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (float(value) / scale for value in die.groups())
    columns = int((x1 - x0) // args.tile)
    rows = int((y1 - y0) // args.tile)
    tile_area = args.tile * args.tile

    # wire length along the layer and power area, tile by tile
    length = {layer: [[0.0] * rows for _ in range(columns)] for layer in LAYERS}
    area = {layer: [[0.0] * rows for _ in range(columns)] for layer in LAYERS}
    totals = {layer: [0.0, 0.0] for layer in LAYERS}
    for section, special in ((nets.group(1), False), (power.group(1), True)):
        for layer, width, start, end in segments(section, special):
            if layer not in LAYERS:
                continue
            ax, ay = start[0] / scale, start[1] / scale
            bx, by = end[0] / scale, end[1] / scale
            vertical = abs(bx - ax) < abs(by - ay)
            along = (tech[layer][0] == "VERTICAL") == vertical
            if not special and not along:
                continue
            low, high = sorted((ay, by) if vertical else (ax, bx))
            across = ax if vertical else ay
            band = tech[layer][1] if width is None else width / scale
            if special:
                totals[layer][1] += (high - low) * band
            else:
                totals[layer][0] += high - low
            line = int((across - (x0 if vertical else y0)) // args.tile)
            first = int((low - (y0 if vertical else x0)) // args.tile)
            last = int((high - (y0 if vertical else x0)) // args.tile)
            for step in range(max(first, 0), min(last, (rows if vertical else columns) - 1) + 1):
                start_at = (y0 if vertical else x0) + step * args.tile
                part = min(high, start_at + args.tile) - max(low, start_at)
                column, row = (line, step) if vertical else (step, line)
                if part <= 0 or not (0 <= column < columns and 0 <= row < rows):
                    continue
                if special:
                    area[layer][column][row] += part * band
                else:
                    length[layer][column][row] += part

    die_area = (x1 - x0) * (y1 - y0)
    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/wire_density.py from {args.def_file}\n")
        out.write(f"# tiles of {args.tile:g} um, {columns} x {rows}; signal use is the share of tracks, power the share of area\n")
        out.write(f"{'layer':10s} {'signal':>8s} {'p10':>8s} {'p25':>8s} {'p50':>8s} {'p75':>8s} {'p90':>8s} {'power':>8s}\n")
        for layer in LAYERS:
            shares = [length[layer][c][r] * pitch[layer] / tile_area for c in range(columns) for r in range(rows)]
            signal = totals[layer][0] * pitch[layer] / die_area
            out.write(f"{layer:10s} {signal:8.4f} " + " ".join(
                f"{percentile(shares, share):8.4f}" for share in (0.10, 0.25, 0.50, 0.75, 0.90))
                + f" {totals[layer][1] / die_area:8.4f}\n")


if __name__ == "__main__":
    main()
