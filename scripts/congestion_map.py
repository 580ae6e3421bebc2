#!/usr/bin/env python3
import argparse
import collections
import math
import pathlib
import re
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from png_palette import FONT, write_indexed


def fail(message):
    sys.exit(f"FAIL: {message}")


parser = argparse.ArgumentParser(description="gcell usage of a global route's guides against the layers' tracks, as a PNG")
parser.add_argument("--guides", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then macro LEFs")
parser.add_argument("--tracks", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--level", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--table", required=True)
parser.add_argument("--released", required=True, help="nets that gave up their rules in the global route, one a line")
parser.add_argument("--scale", type=int, default=4, help="pixels a gcell")
args = parser.parse_args()

# layers of the level and their adjustments
settings = pathlib.Path(args.settings).read_text()
match = re.search(rf"^set signal_layers\({args.level}\) Metal(\d)-Metal(\d)$", settings, re.M)
if not match:
    fail(f"{args.settings}: no signal_layers({args.level}) of the form MetalN-MetalM")
layers = [f"Metal{n}" for n in range(int(match.group(1)), int(match.group(2)) + 1)]
match = re.search(rf"^set layer_adjustment\({args.level}\) \{{([^}}]*)\}}", settings, re.M)
if not match:
    fail(f"{args.settings}: no layer_adjustment({args.level})")
words = match.group(1).split()
adjustment = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
for layer in layers:
    if layer not in adjustment:
        fail(f"no adjustment for {layer}")

# preferred direction, default width and spacing from the technology LEF
lef = pathlib.Path(args.lef[0]).read_text()
direction, width, spacing = {}, {}, {}
for layer in layers:
    block = re.search(rf"^LAYER {layer}\s*\n(.*?)^END {layer}", lef, re.M | re.S)
    if not block:
        fail(f"{args.lef[0]}: no layer {layer}")
    direction[layer] = re.search(r"DIRECTION\s+(\w+)", block.group(1)).group(1)
    width[layer] = float(re.search(r"^\s*WIDTH\s+([\d.]+)", block.group(1), re.M).group(1))
    match = re.search(r"^\s*SPACING\s+([\d.]+)", block.group(1), re.M) \
        or re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[\s\d.]+?WIDTH\s+0(?:\.0*)?\s+([\d.]+)", block.group(1))
    if not match:
        fail(f"{args.lef[0]}: no spacing of {layer}")
    spacing[layer] = float(match.group(1))

# tracks across a layer's direction: y positions of a horizontal layer
pitch, offset = {}, {}
for line in pathlib.Path(args.tracks).read_text().splitlines():
    match = re.match(r"make_tracks (\S+) -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)$", line)
    if match and match.group(1) in layers:
        layer = match.group(1)
        across = 4 if direction[layer] == "HORIZONTAL" else 2
        offset[layer], pitch[layer] = float(match.group(across)), float(match.group(across + 1))
for layer in layers:
    if layer not in pitch:
        fail(f"{args.tracks}: no tracks for {layer}")

# design: die, rules, ruled nets, macros, power stripes
text = pathlib.Path(args.def_file).read_text()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]

rule_cost = {}
section = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
for rule, body in re.findall(r"^\s*- (\S+)\n(.*?);", section.group(1) if section else "", re.M | re.S):
    cost = {}
    for layer, rule_width, rule_spacing in re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", body):
        if layer in layers:
            # A ruled wire takes its width and spacing in default widths and
            # spacings, rounded up. This gives the router's own demand totals.
            span = (int(rule_width) + int(rule_spacing)) / units / (width[layer] + spacing[layer])
            cost[layer] = max(1, math.ceil(span - 1e-6))
    if sorted(cost) != layers:
        fail(f"rule {rule} lacks a layer of {layers}")
    rule_cost[rule] = cost

nets_section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
if not nets_section:
    fail(f"{args.def_file}: no NETS section")
net_rule = {}
for name, rule in re.findall(r"^\s*- (\S+)[^;]*?\+ NONDEFAULTRULE (\S+)", nets_section.group(1), re.M):
    if rule not in rule_cost:
        fail(f"net {name} has undeclared rule {rule}")
    net_rule[name] = rule
released = pathlib.Path(args.released).read_text().split()
for name in released:
    if net_rule.pop(name, None) is None:
        fail(f"{args.released}: {name} has no rule in {args.def_file}")

# macros block every layer on which their LEF has shapes
macro_layers, macro_size = {}, {}
for path in args.lef[1:]:
    for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", pathlib.Path(path).read_text(), re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        macro_size[name] = (float(size.group(1)), float(size.group(2)))
        macro_layers[name] = set(re.findall(r"LAYER (\S+) ;", body))
macros = []
for instance, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
    if master in macro_size:
        w, h = macro_size[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        macros.append((instance, master, int(x) / units, int(y) / units, w, h))
if len(args.lef) > 1 and not macros:
    fail("no placed instance of the macro LEFs")

special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
stripes = []
for layer, stripe_width, x1, y1, x2, y2 in re.findall(
        r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \w+ \( (\d+|\*) (\d+|\*) \) \( (\d+|\*) (\d+|\*) \)", special.group(1) if special else ""):
    if layer in layers:
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        stripes.append((layer, int(stripe_width) / units, int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units))

# guides: net name, then rectangles in parentheses
guides = collections.defaultdict(list)
lines = pathlib.Path(args.guides).read_text().split("\n")
index = 0
while index < len(lines):
    name = lines[index].strip()
    if not name:
        index += 1
        continue
    if index + 1 >= len(lines) or lines[index + 1].strip() != "(":
        fail(f"{args.guides}:{index + 1}: unparsed guide header {name}")
    index += 2
    while index < len(lines) and lines[index].strip() != ")":
        fields = lines[index].split()
        if len(fields) != 5:
            fail(f"{args.guides}:{index + 1}: unparsed guide {lines[index]}")
        guides[name].append((fields[4], *[int(v) for v in fields[:4]]))
        index += 1
    if index >= len(lines):
        fail(f"{args.guides}: guides of {name} not closed")
    index += 1
if not guides:
    fail(f"{args.guides}: no guides")

# gcell size: the most common guide extent
extents = collections.Counter()
for rectangles in guides.values():
    for layer, x1, y1, x2, y2 in rectangles:
        extents[x2 - x1] += 1
        extents[y2 - y1] += 1
gcell = extents.most_common(1)[0][0]
columns = max(1, (die[2] - die[0]) // gcell)
rows = max(1, (die[3] - die[1]) // gcell)
# the last column and row take the remainder, as the router's grid does
column_edges = [die[0] + i * gcell for i in range(columns)] + [die[2]]
row_edges = [die[1] + i * gcell for i in range(rows)] + [die[3]]


def cell_index(value, start, count):
    return min(max((value - start) // gcell, 0), count - 1)


# usage: each net once on each gcell edge its guides cross, weighted by its rule
usage = {layer: numpy.zeros((rows, columns)) for layer in layers}
for name, rectangles in guides.items():
    edges = set()
    for layer, x1, y1, x2, y2 in rectangles:
        if layer not in usage:
            continue
        c1, c2 = cell_index(x1, die[0], columns), cell_index(x2 - 1, die[0], columns)
        r1, r2 = cell_index(y1, die[1], rows), cell_index(y2 - 1, die[1], rows)
        if direction[layer] == "HORIZONTAL":
            edges.update((layer, r, c) for r in range(r1, r2 + 1) for c in range(c1, c2))
        else:
            edges.update((layer, r, c) for r in range(r1, r2) for c in range(c1, c2 + 1))
    cost = rule_cost[net_rule[name]] if name in net_rule else None
    for layer, r, c in edges:
        usage[layer][r, c] += cost[layer] if cost else 1
missing = set(net_rule) - set(guides)
if missing:
    fail(f"{len(missing)} ruled nets have no guides, {sorted(missing)[0]} among them")

# Capacity of an edge: the tracks that cross it, less the layer's adjustment,
# with none inside a macro on the macro's layers and none under a stripe.
# An edge of a horizontal layer joins gcell (r, c) to (r, c + 1).
capacity = {}
blocked = {}
for layer in layers:
    horizontal = direction[layer] == "HORIZONTAL"
    lows = row_edges if horizontal else column_edges
    tracks = numpy.zeros(len(lows) - 1)
    positions = []
    for i in range(len(lows) - 1):
        low, high = lows[i] / units, lows[i + 1] / units
        first = math.ceil((low - offset[layer]) / pitch[layer] - 1e-9)
        last = math.ceil((high - offset[layer]) / pitch[layer] - 1e-9) - 1
        positions.append(offset[layer] + pitch[layer] * numpy.arange(first, last + 1))
        tracks[i] = last - first + 1
    free = numpy.zeros((rows, columns))
    for i in range(len(lows) - 1):
        if horizontal:
            free[i, :] = tracks[i]
        else:
            free[:, i] = tracks[i]

    # stripes along the layer take the tracks within half a pitch of them
    for stripe_layer, stripe_width, x1, y1, x2, y2 in stripes:
        if stripe_layer != layer or (horizontal and y1 != y2) or (not horizontal and x1 != x2):
            continue
        centre, start, end = (y1, min(x1, x2), max(x1, x2)) if horizontal else (x1, min(y1, y2), max(y1, y2))
        band = stripe_width / 2 + pitch[layer] / 2
        for i, track_positions in enumerate(positions):
            taken = numpy.count_nonzero(numpy.abs(track_positions - centre) < band)
            if not taken:
                continue
            along = column_edges if horizontal else row_edges
            for j in range(len(along) - 1):
                if along[j] / units < end and along[j + 1] / units > start:
                    if horizontal:
                        free[i, j] -= taken
                    else:
                        free[j, i] -= taken

    # macros: no tracks in a gcell whose centre the macro covers
    macro_mask = numpy.zeros((rows, columns), bool)
    for instance, master, x, y, w, h in macros:
        if layer not in macro_layers[master]:
            continue
        for r in range(rows):
            for c in range(columns):
                centre_x = (column_edges[c] + column_edges[c + 1]) / 2 / units
                centre_y = (row_edges[r] + row_edges[r + 1]) / 2 / units
                if x <= centre_x <= x + w and y <= centre_y <= y + h:
                    macro_mask[r, c] = True
    free[macro_mask] = 0
    # an edge has the fewer tracks of its two gcells
    if horizontal:
        free[:, :-1] = numpy.minimum(free[:, :-1], free[:, 1:])
    else:
        free[:-1, :] = numpy.minimum(free[:-1, :], free[1:, :])
    capacity[layer] = numpy.floor(numpy.maximum(free, 0) * (1 - adjustment[layer]) + 1e-9)
    blocked[layer] = macro_mask

# Share of each gcell: the larger of its two edges on the layer. Edges into a
# macro carry its pin access and have no capacity, so the table counts them.
share = {}
for layer in layers:
    edge_share = numpy.where(capacity[layer] > 0, usage[layer] / numpy.maximum(capacity[layer], 1), 0)
    before = numpy.zeros_like(edge_share)
    if direction[layer] == "HORIZONTAL":
        edge_share[:, -1] = 0
        before[:, 1:] = edge_share[:, :-1]
    else:
        edge_share[-1, :] = 0
        before[1:, :] = edge_share[:-1, :]
    share[layer] = numpy.maximum(edge_share, before)

# table
costs = ", ".join(f"{rule} {'/'.join(str(cost[layer]) for layer in layers)}" for rule, cost in rule_cost.items())
lines = [f"gcell {gcell / units:g} um, {columns} x {rows} gcells; share is usage over capacity of a gcell edge",
         f"tracks a ruled wire takes on {'/'.join(layers)}: {costs}; {len(released)} nets gave up their rules",
         "layer direction capacity usage share peak edges_over_90% edges_over_100% peak_at_um"]
for layer in layers:
    total_capacity, total_usage = capacity[layer].sum(), usage[layer].sum()
    valid = capacity[layer] > 0
    edge_share = numpy.where(valid, usage[layer] / numpy.maximum(capacity[layer], 1), 0)
    peak = edge_share.max()
    r, c = numpy.unravel_index(edge_share.argmax(), edge_share.shape)
    lines.append(f"{layer} {direction[layer].lower()} {total_capacity:.0f} {total_usage:.0f} "
                 f"{100 * total_usage / total_capacity:.1f}% {100 * peak:.0f}% "
                 f"{numpy.count_nonzero(edge_share > 0.9)} {numpy.count_nonzero(edge_share > 1.0)} "
                 f"({column_edges[c] / units:.1f}, {row_edges[r] / units:.1f})")
    spans = []
    for c in numpy.flatnonzero((edge_share > 1.0).any(axis=0)):
        if spans and spans[-1][1] == c - 1:
            spans[-1][1] = c
        else:
            spans.append([c, c])
    if spans:
        lines.append(f"{layer} columns above 100%, um: " + " ".join(
            f"{column_edges[a] / units:.0f}-{column_edges[b + 1] / units:.0f}" for a, b in spans))
    blocked_usage = usage[layer][capacity[layer] == 0].sum()
    if blocked_usage:
        lines.append(f"{layer}: {blocked_usage:.0f} tracks of usage on edges into a macro, without capacity")
pathlib.Path(args.table).write_text("\n".join(lines) + "\n")
print("\n".join(lines))

# picture: one band a layer, north up, and a legend of the colour steps
STEPS = [0.1 * i for i in range(1, 11)]
COLOURS = [(20, 24, 82), (28, 56, 140), (30, 100, 180), (24, 150, 190), (40, 180, 140),
           (120, 200, 80), (200, 210, 50), (250, 180, 40), (245, 110, 30), (215, 40, 30)]
OVER = (255, 255, 255)
BLOCKED = (90, 90, 90)
BACKGROUND = (0, 0, 0)
TEXT = (230, 230, 230)
palette = [BACKGROUND, TEXT, BLOCKED, OVER] + COLOURS


def colour_index(value):
    if value > 1.0 + 1e-9:
        return 3
    for i, step in enumerate(STEPS):
        if value <= step + 1e-9:
            return 4 + i
    return 3


TEXT_SCALE = 2


def text_width(string):
    return len(string) * 6 * TEXT_SCALE


def draw_text(image, x, y, string, colour):
    if x + text_width(string) > image.shape[1]:
        fail(f"text wider than the picture: {string}")
    for k, char in enumerate(string.upper()):
        if char not in FONT:
            fail(f"no glyph for {char!r}")
        for row, bits in enumerate(FONT[char].split()):
            for col, bit in enumerate(bits):
                if bit == "1":
                    left = x + (k * 6 + col) * TEXT_SCALE
                    top = y + row * TEXT_SCALE
                    image[top:top + TEXT_SCALE, left:left + TEXT_SCALE] = colour


scale = args.scale
margin = 10
label_height = 7 * TEXT_SCALE + 8
band_height = rows * scale
width_px = columns * scale + 2 * margin
legend_height = 7 * TEXT_SCALE * 2 + 30
height_px = margin + len(layers) * (label_height + band_height + margin) + legend_height
image = numpy.zeros((height_px, width_px), numpy.uint8)
y = margin
for layer in layers:
    valid = capacity[layer] > 0
    edge_share = numpy.where(valid, usage[layer] / numpy.maximum(capacity[layer], 1), 0)
    peak = edge_share.max()
    total = usage[layer].sum() / capacity[layer].sum()
    draw_text(image, margin, y, f"{layer} ({direction[layer].lower()}), "
              f"{100 * adjustment[layer]:.0f}% held back, mean {100 * total:.0f}%, peak {100 * peak:.0f}%", 1)
    y += label_height
    band = numpy.zeros((rows, columns), numpy.uint8)
    for r in range(rows):
        for c in range(columns):
            band[r, c] = 2 if blocked[layer][r, c] else colour_index(share[layer][r, c])
    band = numpy.repeat(numpy.repeat(band[::-1], scale, axis=0), scale, axis=1)
    image[y:y + band_height, margin:margin + columns * scale] = band
    y += band_height + margin

# legend
x = margin
y += 4
swatch = 7 * TEXT_SCALE
entries = [(4 + i, f"{10 * i}-{10 * (i + 1)}%") for i in range(10)] + [(3, "> 100%"), (2, "MACRO")]
for index_colour, label in entries:
    image[y:y + swatch, x:x + swatch] = index_colour
    draw_text(image, x + swatch + 4, y, label, 1)
    x += swatch + 4 + text_width(label) + 14
if x > width_px:
    fail(f"legend of {x} pixels is wider than the picture ({width_px})")
draw_text(image, margin, y + swatch + 8, f"share of tracks in use on the edges of each {gcell / units:g} um gcell, "
          "the larger of two, north up", 1)
write_indexed(args.out, image, palette)
print(f"{args.out}: {width_px} x {height_px}")
