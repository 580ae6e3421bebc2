#!/usr/bin/env python3
"""TopMetal2 spacing of wide lines: two TopMetal2 shapes at least 5 um apart
where one of them is wider than 5 um and they run side by side for more than
50 um. Reads the special and regular wiring of a DEF, or a GDS."""

import argparse
import re
import sys

import klayout.db as kdb

SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
LAYER = "TopMetal2"
GDS_LAYER = (134, 0)


def fail(message):
    print(f"FAIL tm2 spacing: {message}")
    sys.exit(1)


def path_box(start, end, width, extension):
    (x1, y1), (x2, y2) = start, end
    if x1 != x2 and y1 != y2:
        return None
    half = width // 2
    if y1 == y2:
        return kdb.Box(min(x1, x2) - extension, y1 - half, max(x1, x2) + extension, y1 + half)
    return kdb.Box(x1 - half, min(y1, y2) - extension, x1 + half, max(y1, y2) + extension)


def generated_vias(text):
    """TopMetal2 shapes of the generated vias in the VIAS section, centred on the via's origin."""
    vias = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        return vias
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s*(\S+)", entry)
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        if not name or not layers or layers.group(3) != LAYER:
            continue
        cut = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", entry)
        spacing = re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", entry)
        enclosure = re.search(r"\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry)
        rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", entry)
        if not (cut and spacing and enclosure):
            fail(f"unparsed via {name.group(1)}")
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        width = columns * int(cut.group(1)) + (columns - 1) * int(spacing.group(1)) + 2 * int(enclosure.group(3))
        height = rows * int(cut.group(2)) + (rows - 1) * int(spacing.group(2)) + 2 * int(enclosure.group(4))
        vias[name.group(1)] = kdb.Box(-width // 2, -height // 2, width - width // 2, height - height // 2)
    return vias


def read_def(path, default_width):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    dbu = 1.0 / int(units.group(1))
    vias = generated_vias(text)
    region = kdb.Region()
    counts = {"special": 0, "regular": 0, "via": 0}

    for section, kind in (("SPECIALNETS", "special"), ("NETS", "regular")):
        body = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
        if not body:
            if section == "SPECIALNETS":
                fail(f"{path} has no SPECIALNETS section")
            continue
        # each wire segment starts at ROUTED, FIXED, COVER or NEW
        for segment in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", body.group(1)):
            words = segment.split()
            if not words or words[0] != LAYER:
                via_hits = [word for word in words if word in vias]
                if not via_hits:
                    continue
            points = []
            last = None
            width = default_width
            if words and words[0] == LAYER and kind == "special":
                width = int(words[1])
            tokens = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)|(\bRECT\b)|([A-Za-z_][\w\[\]]*)", segment)
            index = 0
            while index < len(tokens):
                x, y, ext, rect, word = tokens[index]
                if x:
                    px = last[0] if x == "*" else int(x)
                    py = last[1] if y == "*" else int(y)
                    last = (px, py)
                    points.append(last)
                elif rect and last is not None and words[0] == LAYER:
                    corners = tokens[index + 1: index + 3]
                    if len(corners) == 2 and corners[0][0] and corners[1][0]:
                        region.insert(kdb.Box(last[0] + int(corners[0][0]), last[1] + int(corners[0][1]),
                                              last[0] + int(corners[1][0]), last[1] + int(corners[1][1])))
                        index += 2
                elif word in vias and last is not None:
                    region.insert(vias[word].moved(last[0], last[1]))
                    counts["via"] += 1
                index += 1
            if words and words[0] == LAYER:
                extension = width // 2
                for start, end in zip(points, points[1:]):
                    box = path_box(start, end, width, extension)
                    if box is None:
                        fail(f"a diagonal {LAYER} segment in {path}: {start} {end}")
                    region.insert(box)
                    counts[kind] += 1
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    routed = len(re.findall(r"\+\s*ROUTED\b", nets.group(1))) if nets else 0
    print(f"{path}: {counts['special']} special and {counts['regular']} regular {LAYER} segments, "
          f"{counts['via']} via pads, {routed} routed nets")
    return region, dbu, routed


def read_gds(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.top_cell()
    index = layout.find_layer(*GDS_LAYER)
    if index is None:
        fail(f"{path} has no layer {GDS_LAYER[0]}/{GDS_LAYER[1]} ({LAYER})")
    region = kdb.Region()
    region.insert(top.begin_shapes_rec(index))
    print(f"{path}: {region.count()} {LAYER} shapes")
    return region, layout.dbu


def lef_default_width(paths):
    for path in paths:
        text = open(path).read()
        layer = re.search(rf"^LAYER\s+{LAYER}\b(.*?)^END\s+{LAYER}", text, re.S | re.M)
        if layer:
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", layer.group(1), re.M)
            if width:
                return float(width.group(1))
    fail(f"no {LAYER} WIDTH in the LEF files")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="a DEF, or a GDS (.gds)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for the default wire width")
    parser.add_argument("--require-wiring", action="store_true",
                        help="fail when the DEF has no routed regular net (a routed layout is expected)")
    args = parser.parse_args()

    if args.layout.endswith(".gds") or args.layout.endswith(".gds.gz"):
        region, dbu = read_gds(args.layout)
        regular = None
    else:
        if not args.lef:
            fail("a DEF needs --lef with the technology LEF")
        width_um = lef_default_width(args.lef)
        text_units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", open(args.layout).read(), re.M)
        scale = int(text_units.group(1)) if text_units else 1000
        region, dbu, regular = read_def(args.layout, int(round(width_um * scale)))
        if args.require_wiring and regular == 0:
            fail(f"{args.layout} has no routed regular net; it is not the routed layout")
    if region.is_empty():
        fail(f"no {LAYER} shape in {args.layout}")

    region.merge()
    to_dbu = lambda value: int(round(value / dbu))
    # opening by half the width keeps the parts strictly wider than WIDE_UM
    half = to_dbu(WIDE_UM / 2) + 1
    wide = region.sized(-half).sized(half) & region
    pairs = region.space_check(to_dbu(SPACE_UM), False, kdb.Metrics.Projection, None, to_dbu(RUN_UM) + 1, None)
    violations = []
    for pair in pairs.each():
        touches_wide = False
        for edge in (pair.first, pair.second):
            probe = kdb.Region(edge.bbox().enlarged(1, 1))
            if not (wide & probe).is_empty():
                touches_wide = True
        if touches_wide:
            violations.append(pair)
    print(f"{LAYER}: {region.count()} merged shapes, {wide.count()} parts wider than {WIDE_UM} um, "
          f"{pairs.count()} pairs closer than {SPACE_UM} um over more than {RUN_UM} um")
    for pair in violations[:20]:
        box = pair.bbox()
        print(f"  violation: {pair.distance() * dbu:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
              f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    if violations:
        fail(f"{len(violations)} violations of {SPACE_UM} um between wide {LAYER} lines")
    print(f"PASS tm2 spacing: no {LAYER} line wider than {WIDE_UM} um within {SPACE_UM} um of another "
          f"over more than {RUN_UM} um")


if __name__ == "__main__":
    main()
