#!/usr/bin/env python3
import argparse
import json
import math
import pathlib
import re
import sys

import numpy

from png_palette import FONT, write_indexed


def fail(message):
    print(f"FAIL power density: {message}")
    sys.exit(1)


def read_text(path, what):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {what} {path}: {error}")


def read_json(path):
    try:
        return json.loads(read_text(path, "the report"))
    except json.JSONDecodeError as error:
        fail(f"unparsed report {path}: {error}")


def clean(name):
    return name.replace("\\", "")


parser = argparse.ArgumentParser(description="standard-cell power density of the partition per square tile")
parser.add_argument("--def", dest="def_file", required=True, help="final layout of rsmp_lane")
parser.add_argument("--analysis", required=True, help="folder of make power-analysis")
parser.add_argument("--lef", action="append", required=True, help="LEF with the masters' sizes")
parser.add_argument("--window", default="busy")
parser.add_argument("--scopes", default="u_lane0 u_lane1 u_lane2 u_lane3")
parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
parser.add_argument("--scale", type=float, required=True, help="top of the colour scale in mW/mm2")
parser.add_argument("--steps", type=int, default=10)
parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
parser.add_argument("--release", required=True, help="release name for the title")
parser.add_argument("--corner", required=True, help="corner of the analysis, checked against its log")
parser.add_argument("--out", required=True)
parser.add_argument("--table", help="per-tile densities as text")
args = parser.parse_args()

if args.tile <= 0 or args.scale <= 0 or args.steps < 2:
    fail(f"tile {args.tile} um, scale {args.scale} mW/mm2 and {args.steps} steps make no picture")

# power per instance, the mean over the partition's scopes
scopes = args.scopes.split()
if not scopes:
    fail("no scope given")
power = {}
totals = []
for scope in scopes:
    rows = read_json(f"{args.analysis}/lane.instances.{args.window}.{scope}.json")
    total = read_json(f"{args.analysis}/lane.total.{args.window}.{scope}.json")
    if not isinstance(rows, list) or not rows:
        fail(f"lane.instances.{args.window}.{scope}.json is empty or not a list")
    try:
        stated = float(total["Total"]["total"])
    except (KeyError, TypeError, ValueError):
        fail(f"lane.total.{args.window}.{scope}.json has no Total total")
    scope_power = {}
    for row in rows:
        try:
            name, value = clean(row["name"]), float(row["total"])
        except (KeyError, TypeError, ValueError):
            fail(f"unparsed entry in lane.instances.{args.window}.{scope}.json: {row!r}")
        if not math.isfinite(value) or name in scope_power:
            fail(f"{scope}: {name} has power {value!r} or appears twice")
        scope_power[name] = value
    summed = sum(scope_power.values())

    # the total is printed to ten digits
    if abs(summed - stated) > 1e-8 * abs(stated) + 1e-12:
        fail(f"{scope}: the instances sum to {summed:.9e} W, the report's total is {stated:.9e} W")
    if power and set(scope_power) != set(power):
        fail(f"{scope} and {scopes[0]} report different instances")
    for name, value in scope_power.items():
        power[name] = power.get(name, 0.0) + value / len(scopes)
    totals.append(stated)
mean_total = sum(totals) / len(totals)

libraries = re.findall(r"^read \S*/sg13g2_stdcell_([a-z]+)_\S*\.lib\b", read_text(f"{args.analysis}/lane.log", "the log"), re.M)
if libraries != [args.corner]:
    fail(f"lane.log of {args.analysis} reads cell Liberty of corners {libraries}, not {args.corner} alone")
share = "mean of the four lanes" if scopes == ["u_lane0", "u_lane1", "u_lane2", "u_lane3"] else "mean of " + ", ".join(scopes)
title = f"rsmp_lane release {args.release}, {args.window} window, {args.corner} corner, {share}"

# master sizes, and which masters are macros
sizes = {}
macros = set()
for path in args.lef:
    for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", read_text(path, "the LEF"), re.M | re.S):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        if not size:
            fail(f"{path}: {name} has no SIZE")
        sizes[name] = (float(size.group(1)), float(size.group(2)))
        if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
            macros.add(name)
if not sizes:
    fail("no MACRO in the LEF files given")

# placements
text = read_text(args.def_file, "the layout")
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
if not units or not die or not section:
    fail(f"{args.def_file} lacks UNITS, a rectangular DIEAREA or COMPONENTS")
units = int(units.group(1))
die_left, die_bottom, die_right, die_top = (int(value) / units for value in die.groups())
placements = {}
for entry in section.group(2).split(";"):
    entry = " ".join(entry.split())
    if not entry:
        continue
    match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
    if not match:
        if re.match(r"- (\S+) (\S+)", entry):
            placements[clean(entry.split()[1])] = None
            continue
        fail(f"unparsed component in {args.def_file}: {entry[:80]!r}")
    name, master, x, y, orient = match.groups()
    placements[clean(name)] = (master, int(x) / units, int(y) / units, orient)
if len(placements) != int(section.group(1)):
    fail(f"{args.def_file} declares {section.group(1)} components and lists {len(placements)}")

missing = sorted(set(power) - set(placements))
if missing:
    fail(f"{args.def_file} lacks {len(missing)} instances of the report, first {missing[0]}")
unreported = sorted(set(placements) - set(power))
if unreported:
    fail(f"the report lacks {len(unreported)} components of {args.def_file}, first {unreported[0]}")

# Each standard cell is binned at its centre. The last column and row take
# the remainder of the die, so no sliver of a tile gets a density of its own.
columns = int((die_right - die_left) / args.tile + 1e-9)
rows = int((die_top - die_bottom) / args.tile + 1e-9)
if columns <= 0 or rows <= 0:
    fail(f"no tile in a die of {die_right - die_left} x {die_top - die_bottom} um")
tile_power = numpy.zeros((rows, columns))
tile_cells = numpy.zeros((rows, columns), int)
macro_power = 0.0
outlines = []
for name, value in power.items():
    if placements[name] is None:
        fail(f"{name} is not placed in {args.def_file}")
    master, x, y, orient = placements[name]
    if master not in sizes:
        fail(f"{name} is a {master}, which no LEF given defines")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master in macros:
        macro_power += value
        outlines.append((name, x, y, x + width, y + height))
        continue
    centre_x, centre_y = x + width / 2, y + height / 2
    if not (die_left <= centre_x <= die_right and die_bottom <= centre_y <= die_top):
        fail(f"{name} lies outside the die at ({centre_x:.2f}, {centre_y:.2f})")
    column = min(int((centre_x - die_left) // args.tile), columns - 1)
    row = min(int((centre_y - die_bottom) // args.tile), rows - 1)
    tile_power[row, column] += value
    tile_cells[row, column] += 1
if not tile_cells.any():
    fail("no standard cell falls in any tile")
cell_power = tile_power.sum()
if abs(cell_power + macro_power - mean_total) > 1e-8 * abs(mean_total) + 1e-12:
    fail(f"tiles {cell_power:.9e} W and macros {macro_power:.9e} W do not add up to {mean_total:.9e} W")

# mW per mm2 of each tile's own area
edges_x = die_left + args.tile * numpy.arange(columns + 1)
edges_y = die_bottom + args.tile * numpy.arange(rows + 1)
edges_x[-1], edges_y[-1] = die_right, die_top
area = numpy.outer(numpy.diff(edges_y), numpy.diff(edges_x)) * 1e-6
density = tile_power * 1e3 / area
peak = density.max()
peak_row, peak_column = numpy.unravel_index(density.argmax(), density.shape)
if peak > args.scale:
    fail(f"peak of {peak:.1f} mW/mm2 lies above the scale's top of {args.scale:g} mW/mm2")

if args.table:
    lines = [f"# {title}", f"# tile {args.tile:g} um, mW/mm2, row 0 at the south edge, column 0 at the west edge"]
    for row in range(rows):
        lines.append(f"row {row} " + " ".join(f"{value:.1f}" for value in density[row]))
    pathlib.Path(args.table).write_text("\n".join(lines) + "\n")

# picture: the map north up, a colour bar and the figures below
RAMP = [(20, 24, 82), (28, 56, 140), (30, 100, 180), (24, 150, 190), (40, 180, 140),
        (120, 200, 80), (200, 210, 50), (250, 180, 40), (245, 110, 30), (215, 40, 30)]
TEXT, EMPTY, OUTLINE = 1, 2, 3
base = 4
ramp = numpy.array(RAMP, float)
positions = numpy.linspace(0, 1, len(RAMP))
steps = numpy.array([[numpy.interp(k / (args.steps - 1), positions, ramp[:, channel]) for channel in range(3)]
                     for k in range(args.steps)]).round().astype(int)
palette = [(0, 0, 0), (230, 230, 230), (70, 70, 70), (255, 255, 255)] + [tuple(colour) for colour in steps]
if len(palette) > 256:
    fail(f"{args.steps} steps need more than 256 colours")
TEXT_SCALE = 2
LINE = 9 * TEXT_SCALE + 6


def text_width(string):
    return len(string) * 6 * TEXT_SCALE


def draw_text(image, x, y, string):
    if x + text_width(string) > image.shape[1]:
        fail(f"text wider than the picture: {string}")
    for k, char in enumerate(string):
        if char not in FONT:
            fail(f"no glyph for {char!r}")
        for glyph_row, bits in enumerate(FONT[char].split()):
            for glyph_column, bit in enumerate(bits):
                if bit == "1":
                    left = x + (k * 6 + glyph_column) * TEXT_SCALE
                    top = y + glyph_row * TEXT_SCALE
                    image[top:top + TEXT_SCALE, left:left + TEXT_SCALE] = TEXT


margin = 10
pixel = (args.width - 2 * margin) / (die_right - die_left)
map_height = round((die_top - die_bottom) * pixel)
captions = [
    f"standard cells {cell_power * 1e3:.2f} mW in {args.tile:g} um tiles, peak {peak:.1f} mW/mm2",
    f"SRAM macros (outlined, not in the map) {macro_power * 1e3:.2f} mW, total {mean_total * 1e3:.2f} mW",
]
bar_height = 16
height = margin + LINE + map_height + margin + bar_height + 4 + LINE + LINE * len(captions) + margin
image = numpy.zeros((height, args.width), numpy.uint8)
y = margin
draw_text(image, margin, y, title)
y += LINE


def to_pixels(value, start):
    return round((value - start) * pixel)


band = numpy.full((rows, columns), EMPTY, numpy.uint8)
filled = tile_cells > 0
band[filled] = base + numpy.minimum((density[filled] / args.scale * args.steps).astype(int), args.steps - 1)
pixel_x = [to_pixels(value, die_left) for value in edges_x]
pixel_y = [to_pixels(value, die_bottom) for value in edges_y]
for row in range(rows):
    for column in range(columns):
        top = y + map_height - pixel_y[row + 1]
        image[top:y + map_height - pixel_y[row], margin + pixel_x[column]:margin + pixel_x[column + 1]] = band[row, column]
for name, left, bottom, right, top in outlines:
    x0, x1 = margin + to_pixels(left, die_left), margin + to_pixels(right, die_left)
    y0, y1 = y + map_height - to_pixels(top, die_bottom), y + map_height - to_pixels(bottom, die_bottom)
    image[y0:y1, x0:x0 + 2] = image[y0:y1, x1 - 2:x1] = OUTLINE
    image[y0:y0 + 2, x0:x1] = image[y1 - 2:y1, x0:x1] = OUTLINE
y += map_height + margin

# colour bar with a tick at every step
bar_width = min(args.width - 2 * margin - text_width(" mW/mm2") - 4 * margin - text_width(" no cell"), 640)
bar_step = bar_width // args.steps
for k in range(args.steps):
    image[y:y + bar_height, margin + k * bar_step:margin + (k + 1) * bar_step] = base + k
image[y:y + bar_height, margin + args.steps * bar_step + 3 * margin:margin + args.steps * bar_step + 3 * margin + bar_height] = EMPTY
draw_text(image, margin + args.steps * bar_step + 3 * margin + bar_height + 8, y, "no cell")
tick_every = 1
while text_width(f"{args.scale:g}") + 6 > bar_step * tick_every:
    tick_every += 1
for k in range(0, args.steps + 1, tick_every):
    label = f"{args.scale * k / args.steps:g}"
    left = max(margin + k * bar_step - text_width(label) // 2, 0)
    draw_text(image, left, y + bar_height + 4, label)
draw_text(image, margin + args.steps * bar_step + text_width(f"{args.scale:g} ") // 2 + 2 * TEXT_SCALE,
          y + bar_height + 4, "mW/mm2")
y += bar_height + 4 + LINE
for caption in captions:
    draw_text(image, margin, y, caption)
    y += LINE

write_indexed(args.out, image, palette)
print(f"{args.out}: {args.width} x {height}, {columns} x {rows} tiles of {args.tile:g} um")
print(f"{title}")
print(f"scopes {' '.join(scopes)}, totals " + ", ".join(f"{value * 1e3:.3f}" for value in totals) + " mW")
print(f"standard cells {cell_power * 1e3:.3f} mW, SRAM macros {macro_power * 1e3:.3f} mW ({len(outlines)}), "
      f"total {mean_total * 1e3:.3f} mW")
print(f"peak {peak:.1f} mW/mm2 in the tile at ({edges_x[peak_column]:.0f}, {edges_y[peak_row]:.0f}) um, "
      f"mean {cell_power * 1e3 / area.sum():.1f} mW/mm2, scale 0 to {args.scale:g} mW/mm2")
