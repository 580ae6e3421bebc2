#!/usr/bin/env python3
"""Write the pin tables of the integration notes from the routed DEFs.

Prints the tables, or with --update replaces the text between the pin map
markers of the given reStructuredText file.
"""

import argparse
import fnmatch
import re
import sys

BEGIN_MARK = ".. pin map begin, written by scripts/pin_map.py"
END_MARK = ".. pin map end"

# port groups in the order of the tables, first match wins
TOP_GROUPS = [
    ("lane 0 (``lane0_*``)", ["lane0_*"]),
    ("lane 1 (``lane1_*``)", ["lane1_*"]),
    ("lane 2 (``lane2_*``)", ["lane2_*"]),
    ("lane 3 (``lane3_*``)", ["lane3_*"]),
    ("``out_data[23:0]``", ["out_data[{0..23}]"]),
    ("``out_data[47:24]``", ["out_data[{24..47}]"]),
    ("``out_data[71:48]``", ["out_data[{48..71}]"]),
    ("``out_data[95:72]``", ["out_data[{72..95}]"]),
    ("``out_valid``, ``out_epoch``", ["out_valid", "out_epoch"]),
    ("``core_clk``, ``core_rst_n``, ``epoch_strobe``, ``rx_window``",
     ["core_clk", "core_rst_n", "epoch_strobe", "rx_window"]),
    ("``hclk``, ``hresetn``", ["hclk", "hresetn"]),
    ("AHB inputs", ["hsel", "htrans*", "hwrite", "hsize*", "haddr*", "hwdata*", "hready"]),
    ("AHB outputs and ``irq``", ["hrdata*", "hreadyout", "hresp", "irq"]),
    ("``scan_en``, ``test_mode``", ["scan_en", "test_mode"]),
    ("``scan_in[19:0]``", ["scan_in*"]),
    ("``scan_out[19:0]``", ["scan_out*"]),
]

LANE_GROUPS = [
    ("``lane_clk``, ``lane_rst_n``", ["lane_clk", "lane_rst_n"]),
    ("lane sample (``lane_valid``, ``lane_i``, ``lane_q``, ``lane_marker``)", ["lane_*"]),
    ("``core_clk``", ["core_clk"]),
    ("``core_rst_n``, ``rx_window``, ``epoch_sync``", ["core_rst_n", "rx_window", "epoch_sync*"]),
    ("``slip_go``, ``slip_ack``, ``slip_req``, ``slip_dir``", ["slip_*"]),
    ("``sample_*``", ["sample_*"]),
    ("``delay_*``", ["delay_*"]),
    ("``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``", ["reg_valid", "reg_write", "reg_addr*", "reg_wdata*"]),
    ("``reg_rdata``", ["reg_rdata*"]),
    ("scan (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``)", ["scan_*", "test_mode"]),
]

LEVELS = {"rsmp_top": TOP_GROUPS, "rsmp_lane": LANE_GROUPS}


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"pin map: no PINS section in {path}")
    pins = []
    for entry in section.group(1).split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        head = re.match(r"- (\S+) \+ NET \S+(.*)", entry, re.S)
        if not head:
            sys.exit(f"pin map: unread pin entry in {path}: {entry[:60]}")
        name = head.group(1).replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        shapes = [(layer, [int(v) for v in box]) for layer, *box in
                  re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        if not direction or not place or not shapes:
            sys.exit(f"pin map: pin {name} in {path} lacks a direction, a place or a shape")
        if place.group(3) != "N":
            sys.exit(f"pin map: pin {name} in {path} has orientation {place.group(3)}, only N is read")
        origin = (int(place.group(1)), int(place.group(2)))
        boxes = sorted({(layer, (origin[0] + b[0], origin[1] + b[1], origin[0] + b[2], origin[1] + b[3]))
                        for layer, b in shapes})
        pins.append({
            "name": name,
            "direction": direction.group(1).lower(),
            "use": use.group(1).lower() if use else "signal",
            "origin": origin,
            "boxes": boxes,
        })
    return units, die, pins


def edge_of(pin, die):
    x, y = pin["origin"]
    distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distance, key=distance.get)


def expand(pattern):
    match = re.fullmatch(r"(.*)\[\{(\d+)\.\.(\d+)\}\]", pattern)
    if not match:
        return [pattern]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{base}[{bit}]" for bit in range(first, last + 1)]


def matches(name, patterns):
    for pattern in patterns:
        for single in expand(pattern):
            if "*" in single and fnmatch.fnmatchcase(name, single):
                return True
            if name == single:
                return True
    return False


def microns(value, units):
    return f"{value / units:,.2f}"


def signal_table(level, units, die, pins):
    groups = LEVELS[level]
    rows = []
    taken = set()
    for label, patterns in groups:
        members = [p for p in pins if p["use"] == "signal" and p["name"] not in taken and matches(p["name"], patterns)]
        if not members:
            sys.exit(f"pin map: {level} has no pin for the group {label}")
        taken.update(p["name"] for p in members)
        edges = sorted({edge_of(p, die) for p in members})
        layers = sorted({layer for p in members for layer, _ in p["boxes"]})
        directions = sorted({p["direction"] for p in members})
        if len(edges) != 1:
            sys.exit(f"pin map: {level} group {label} spans the edges {', '.join(edges)}")
        along = 1 if edges[0] in ("west", "east") else 0
        places = sorted(p["origin"][along] for p in members)
        span = microns(places[0], units)
        if places[-1] != places[0]:
            span += f" to {microns(places[-1], units)}"
        rows.append([label, ", ".join(directions), edges[0], ", ".join(layers), str(len(members)), span])
    left = [p["name"] for p in pins if p["use"] == "signal" and p["name"] not in taken]
    if left:
        sys.exit(f"pin map: {level} pins in no group: {', '.join(left[:8])}")
    header = ["ports", "direction", "edge", "layer", "pins", "position along the edge (um)"]
    return list_table(header, rows)


def supply_table(level, units, die, pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("power", "ground"):
            continue
        layers = sorted({layer for layer, _ in pin["boxes"]})
        boxes = [b for _, b in pin["boxes"]]
        widths = {min(b[2] - b[0], b[3] - b[1]) for b in boxes}
        vertical = all(b[3] - b[1] > b[2] - b[0] for b in boxes)
        horizontal = all(b[2] - b[0] > b[3] - b[1] for b in boxes)
        if not (vertical or horizontal) or len(widths) != 1:
            sys.exit(f"pin map: {level} supply pin {pin['name']} is not a set of equal stripes")
        centres = sorted({(b[0] + b[2]) // 2 if vertical else (b[1] + b[3]) // 2 for b in boxes})
        pitches = sorted({b - a for a, b in zip(centres, centres[1:])})
        pitch = microns(pitches[0], units) if len(pitches) == 1 else \
            f"{microns(pitches[0], units)} to {microns(pitches[-1], units)}"
        rows.append([f"``{pin['name']}``", ", ".join(layers), "north to south" if vertical else "west to east",
                     str(len(centres)), microns(widths.pop(), units), pitch])
    if not rows:
        sys.exit(f"pin map: {level} has no supply pin")
    header = ["net", "layer", "stripes run", "stripes", "width (um)", "pitch (um)"]
    return list_table(header, rows)


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="build/rsmp_top/results/6_final.def")
    parser.add_argument("--lane", default="build/rsmp_lane/results/6_final.def")
    parser.add_argument("--update", metavar="RST", help="replace the pin map block of this file")
    args = parser.parse_args()

    parts = [BEGIN_MARK, ""]
    for level, path in (("rsmp_top", args.top), ("rsmp_lane", args.lane)):
        units, die, pins = read_def(path)
        parts.append(f"``{level}``, die {microns(die[2] - die[0], units)} by {microns(die[3] - die[1], units)} um, "
                     f"signal pins:")
        parts.append("")
        parts.append(signal_table(level, units, die, pins))
        parts.append("")
        parts.append(f"``{level}`` supply pins:")
        parts.append("")
        parts.append(supply_table(level, units, die, pins))
        parts.append("")
    parts.append(END_MARK)
    block = "\n".join(parts)

    if not args.update:
        print(block)
        return
    with open(args.update) as handle:
        text = handle.read()
    pattern = re.compile(re.escape(BEGIN_MARK) + r".*?" + re.escape(END_MARK), re.S)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"pin map: {args.update} needs exactly one pin map block")
    with open(args.update, "w") as handle:
        handle.write(pattern.sub(lambda _: block, text))


if __name__ == "__main__":
    main()
