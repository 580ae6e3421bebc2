#!/usr/bin/env python3
"""Derive the outlines of rsmp_lane and rsmp_top from the synthesized netlists.

Usage: outline.py CELL_LEF SRAM_LEF LANE_NETLIST TOP_NETLIST OUT_TCL OUT_TXT

Both levels start at about the same utilization, counting standard cells and SRAMs
over the core of the partition and over the top's column. The partition's core
height is two SRAM heights and the channel between them, and the top is four
partitions stacked beside its column in a 1.5:1 die, so the channel is the one
free size. It is found by bisection, and the top's column then keeps its
frozen width.
"""

import math
import re
import sys

UTILIZATION = 0.52
ASPECT = 1.5
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_Y = 0.42

# partition: die edge to core, room for the pins; rows start on the row grid
LANE_MARGIN_X = 11 * SITE_WIDTH
LANE_MARGIN_Y = ROW_HEIGHT
# top: die edge to core, the strip west of the partitions, the channels
TOP_MARGIN_X = 21 * SITE_WIDTH
TOP_MARGIN_Y = 3 * ROW_HEIGHT
TOP_STRIP_X = 32 * SITE_WIDTH
TOP_STRIP_Y = 36 * TRACK_Y
TOP_CHANNEL = 20.16
LANES = 4
# The outlines were frozen with the RTL, and the die area goals hold them.
# The top's column keeps the width that the frozen RTL gave it, so that a
# later RTL change raises its utilization and moves no pin.
TOP_COLUMN = 156.96


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def lef_sizes(path):
    sizes = {}
    text = open(path).read()
    for name, width, height in re.findall(
        r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S
    ):
        sizes[name] = (float(width), float(height))
    return sizes


def netlist_area(path, sizes, skip):
    area = 0.0
    macros = 0.0
    count = 0
    unknown = set()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    for master, _ in pattern.findall(open(path).read()):
        if master in ("module", "input", "output", "wire", "assign", "inout") or master in skip:
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13"):
            macros += width * height
        else:
            area += width * height
            count += 1
    if unknown:
        sys.exit(f"outline: cells without a LEF size in {path}: {sorted(unknown)}")
    return count, area, macros


def main():
    cell_lef, sram_lef, lane_netlist, top_netlist, out_tcl, out_txt = sys.argv[1:7]
    sizes = lef_sizes(cell_lef)
    sizes.update(lef_sizes(sram_lef))
    sram_width, sram_height = next(v for k, v in sizes.items() if k.startswith("RM_IHPSG13"))

    lane_cells, lane_area, lane_macros = netlist_area(lane_netlist, sizes, set())
    top_cells, top_area, _ = netlist_area(top_netlist, sizes, {"rsmp_lane"})
    lane_core_area = (lane_area + lane_macros) / UTILIZATION
    top_column_area = top_area / UTILIZATION

    def shape(height):
        width = lane_core_area / height
        lane_die = (width + 2 * LANE_MARGIN_X, height + 2 * LANE_MARGIN_Y)
        top_height = LANES * lane_die[1] + (LANES - 1) * TOP_CHANNEL + 2 * TOP_STRIP_Y + 2 * TOP_MARGIN_Y
        column_height = top_height - 2 * TOP_MARGIN_Y
        column = top_column_area / column_height
        top_width = 2 * TOP_MARGIN_X + TOP_STRIP_X + lane_die[0] + TOP_CHANNEL + column
        return width, top_width, top_height, column

    # the die grows wider than 1.5:1 as the partition gets lower
    low, high = 2 * sram_height + 20.0, 2 * sram_height + 400.0
    for _ in range(100):
        middle = (low + high) / 2
        _, top_width, top_height, _ = shape(middle)
        if top_width / top_height > ASPECT:
            low = middle
        else:
            high = middle
    def sizes(lane_height):
        lane_width = snap(shape(lane_height)[0], SITE_WIDTH)
        lane_die_width = round(lane_width + 2 * LANE_MARGIN_X, 4)
        lane_die_height = round(lane_height + 2 * LANE_MARGIN_Y, 4)
        top_height = LANES * lane_die_height + (LANES - 1) * TOP_CHANNEL + 2 * TOP_STRIP_Y + 2 * TOP_MARGIN_Y
        top_height = snap_up(top_height, ROW_HEIGHT)
        column = TOP_COLUMN
        top_width = snap_up(2 * TOP_MARGIN_X + TOP_STRIP_X + lane_die_width + TOP_CHANNEL + column, SITE_WIDTH)
        column = top_width - 2 * TOP_MARGIN_X - TOP_STRIP_X - lane_die_width - TOP_CHANNEL
        return lane_width, lane_height, lane_die_width, lane_die_height, top_width, top_height, column

    # of the two row-grid heights around the solution, the one nearer 1.5:1
    candidates = [sizes(snap_up(low, ROW_HEIGHT) - ROW_HEIGHT), sizes(snap_up(low, ROW_HEIGHT))]
    best = min(candidates, key=lambda c: abs(c[4] / c[5] - ASPECT))
    lane_width, lane_height, lane_die_width, lane_die_height, top_width, top_height, column = best
    channel = lane_height - 2 * sram_height

    values = {
        "lane_core_width": lane_width,
        "lane_core_height": lane_height,
        "lane_margin_x": LANE_MARGIN_X,
        "lane_margin_y": LANE_MARGIN_Y,
        "lane_die_width": lane_die_width,
        "lane_die_height": lane_die_height,
        "lane_sram_channel": round(channel, 4),
        "top_die_width": top_width,
        "top_die_height": top_height,
        "top_margin_x": TOP_MARGIN_X,
        "top_margin_y": TOP_MARGIN_Y,
        "top_strip_x": TOP_STRIP_X,
        "top_strip_y": TOP_STRIP_Y,
        "top_channel": TOP_CHANNEL,
        "top_column_width": round(column, 4),
    }
    with open(out_tcl, "w") as out:
        out.write("# generated by flow/outline.py from the synthesized netlists\n")
        for key, value in values.items():
            out.write(f"set outline({key}) {value:g}\n")

    lane_util = (lane_area + lane_macros) / (lane_width * lane_height)
    top_util = top_area / (column * (top_height - 2 * TOP_MARGIN_Y))
    with open(out_txt, "w") as out:
        out.write("# generated by flow/outline.py from the synthesized netlists\n")
        out.write(f"rsmp_lane cells {lane_cells} area {lane_area:.0f} um2, SRAMs {lane_macros:.0f} um2\n")
        out.write(f"rsmp_lane core {lane_width:g} x {lane_height:g} um, utilization {100 * lane_util:.1f}%\n")
        out.write(f"rsmp_lane die {lane_die_width:g} x {lane_die_height:g} um, SRAM channel {channel:.2f} um\n")
        out.write(f"rsmp_top cells {top_cells} area {top_area:.0f} um2\n")
        out.write(f"rsmp_top column {column:.2f} um, utilization {100 * top_util:.1f}%\n")
        out.write(f"rsmp_top die {top_width:g} x {top_height:g} um, aspect {top_width / top_height:.3f}\n")


if __name__ == "__main__":
    main()
