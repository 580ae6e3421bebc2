#!/usr/bin/env python3
"""Capacitance of a long wire under candidate non-default routing rules.

"pattern" draws one measured wire per case, with neighbours at a rule's
spacing on one side, both sides or neither, among crossing wires on the
layers below and above at the densities of a routed layout.
flow/kit_rules.tcl extracts it with the kit's rules. "report" reads the SPEF
back and writes the capacitance of every case, split into ground, crossing
and neighbour parts, and the spread of each rule.
"""

import argparse
import pathlib
import re
import statistics
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import kit  # noqa: E402

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
ORDER = ["Metal1"] + LAYERS + ["TopMetal2"]
SPACINGS = [1, 2, 3, 4, 6, 8, 12, 16]
WIDTHS = [1, 2]
CROSSINGS = ["p10", "p50", "p90"]
LENGTH = 100.0
SPAN = 12.0
GAP = 40.0
DBU = 1000

# Half the spread a ruled layer may take around its one value: the check's
# 10%, and 6% to leave room for the estimate's length and via errors.
TARGETS = [0.10, 0.06]


def read_density(path):
    density = {}
    columns = None
    for line in open(path):
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if words[0] == "layer":
            columns = words
            continue
        density[words[0]] = dict(zip(columns[1:], map(float, words[1:])))
    return density


def pattern(args):
    out = pathlib.Path(args.out)
    layers = kit.lef_layers(kit.need(pathlib.Path(args.lef)))
    density = read_density(args.density)
    least_spacing = lef_spacing(pathlib.Path(args.lef))
    nets = []
    pins = []
    cases = []

    def point(x, y):
        return f"( {round(x * DBU)} {round(y * DBU)} )"

    def wire(name, layer, rule, x1, y1, x2, y2):
        used = f" + NONDEFAULTRULE {rule}" if rule else ""
        pins.append((name, layer, x1, y1))
        nets.append(f"- {name}{used} + ROUTED {layer} {point(x1, y1)} {point(x2, y2)} ;")

    # Every net has a pin, since the extraction leaves out nets without one.
    # Each case sits in its own cell of a grid, GAP apart, beyond any coupling
    column = 0
    for layer in LAYERS:
        vertical = layers[layer]["DIRECTION"] == "VERTICAL"
        width = layers[layer]["WIDTH"]
        spacing = least_spacing[layer]
        below, above = ORDER[ORDER.index(layer) - 1], ORDER[ORDER.index(layer) + 1]
        row = 0
        for crossing in CROSSINGS:
            for factor in WIDTHS:
                sides = [("none", 0, 0)] + [(f"{side}{s}", s, count) for s in SPACINGS for side, count in (("one", 1), ("both", 2))]
                for neighbours, multiple, count in sides:
                    name = f"c{len(cases)}"
                    centre_a = column * (LENGTH + GAP) + LENGTH / 2 + GAP
                    centre_b = row * (2 * SPAN + GAP) + SPAN + GAP
                    cases.append((name, layer, crossing, factor, neighbours, multiple * spacing, count))
                    measured = width * factor

                    def along(net, offset, drawn):
                        if vertical:
                            wire(net, layer, drawn, centre_b + offset, centre_a - LENGTH / 2, centre_b + offset, centre_a + LENGTH / 2)
                        else:
                            wire(net, layer, drawn, centre_a - LENGTH / 2, centre_b + offset, centre_a + LENGTH / 2, centre_b + offset)

                    along(f"{name}_wire", 0.0, "wide" if factor > 1 else None)
                    reach = measured / 2 + multiple * spacing + width / 2
                    for side in range(count):
                        along(f"{name}_near{side}", reach if side == 0 else -reach, None)

                    # crossings at the measured share of tracks, evenly spread
                    for cross in (below, above):
                        share = density[cross][crossing] if cross in density else 0.0
                        if share <= 0 or cross not in layers:
                            continue
                        cross_pitch = kit_pitch(args, cross, layers[cross]["DIRECTION"] == "VERTICAL")
                        step = cross_pitch / share
                        for k in range(int(LENGTH / step)):
                            position = (k + 0.5) * step - LENGTH / 2
                            if vertical:
                                wire(f"{name}_{cross}_{k}", cross, None, centre_b - SPAN, centre_a + position, centre_b + SPAN, centre_a + position)
                            else:
                                wire(f"{name}_{cross}_{k}", cross, None, centre_a + position, centre_b - SPAN, centre_a + position, centre_b + SPAN)
                    row += 1
        column += 1

    rows = len(CROSSINGS) * len(WIDTHS) * (1 + 2 * len(SPACINGS))
    extent_a = column * (LENGTH + GAP) + GAP
    extent_b = rows * (2 * SPAN + GAP) + GAP
    size = max(extent_a, extent_b)
    rules = ["- wide"] + [f"  + LAYER {layer} WIDTH {round(2 * layers[layer]['WIDTH'] * DBU)}"
                          f" SPACING {round(least_spacing[layer] * DBU)}" for layer in ORDER] + [";"]
    text = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN rules_pattern ;",
        f"UNITS DISTANCE MICRONS {DBU} ;",
        f"DIEAREA ( 0 0 ) {point(size, size)} ;",
        "NONDEFAULTRULES 1 ;", *rules, "END NONDEFAULTRULES",
        f"PINS {len(pins)} ;",
        *[f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL + LAYER {layer} ( -100 -100 ) ( 100 100 )"
          f" + PLACED {point(x, y)} N ;" for name, layer, x, y in pins],
        "END PINS",
        f"NETS {len(nets)} ;", *nets, "END NETS",
        "END DESIGN", "",
    ]
    (out / "rules_pattern.def").write_text("\n".join(text))
    with open(out / "rules_cases.txt", "w") as table:
        table.write("# generated by flow/kit_rules.py\n")
        table.write("case layer crossing width_factor neighbours spacing_um count\n")
        for case in cases:
            table.write(" ".join(str(value) for value in case) + "\n")


def lef_spacing(path):
    """least spacing of each layer, from SPACING or the spacing table's first row"""
    spacing = {}
    text = path.read_text()
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\b", text, re.M | re.S):
        table = re.search(r"SPACINGTABLE.*?WIDTH\s+0(?:\.0+)?\s+([\d.]+)", match.group(2), re.S)
        single = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", match.group(2), re.M)
        if table or single:
            spacing[match.group(1)] = float((table or single).group(1))
    return spacing


def kit_pitch(args, layer, vertical):
    for line in open(args.tracks):
        words = line.split()
        if len(words) > 1 and words[1] == layer:
            values = dict(zip(words[2::2], words[3::2]))
            return float(values["-x_pitch" if vertical else "-y_pitch"])
    sys.exit(f"kit_rules: no tracks for {layer} in {args.tracks}")


def read_spef(path):
    """{net: (total, {other net: coupling})} in fF"""
    names = {}
    nets = {}
    net = None
    section = None
    unit = 1.0
    for line in open(path):
        match = re.match(r"^\*C_UNIT\s+(\S+)\s+(\S+)", line)
        if match:
            unit = float(match.group(1)) * {"PF": 1000.0, "FF": 1.0}[match.group(2).upper()]
            continue
        match = re.match(r"^\*(\d+) (\S+)$", line)
        if match:
            names[match.group(1)] = match.group(2)
            continue
        match = re.match(r"^\*D_NET \*(\d+) (\S+)", line)
        if match:
            net = names[match.group(1)]
            nets[net] = (float(match.group(2)) * unit, {})
            section = None
            continue
        if line.startswith("*"):
            section = line[1:4]
            continue
        words = line.split()
        if section == "CAP" and len(words) == 4 and net:
            other = names.get(words[2].lstrip("*").split(":")[0], words[2])
            nets[net][1][other] = nets[net][1].get(other, 0.0) + float(words[3]) * unit
    return nets


def report(args):
    out = pathlib.Path(args.out)
    spef = read_spef(args.spef)
    cases = {}
    for line in open(out / "rules_cases.txt"):
        words = line.split()
        if line.startswith("#") or words[0] == "case":
            continue
        name, layer, crossing, factor, neighbours, spacing, count = words
        if f"{name}_wire" not in spef:
            sys.exit(f"kit_rules: no extracted net for case {name}")
        total, coupling = spef[f"{name}_wire"]
        near = sum(value for other, value in coupling.items() if "_near" in other)
        cross = sum(value for other, value in coupling.items() if "_near" not in other)
        cases[(layer, crossing, int(factor), neighbours)] = (
            total / LENGTH, (total - near - cross) / LENGTH, cross / LENGTH, near / LENGTH, float(spacing))

    lines = ["# generated by flow/kit_rules.py from an extraction of its wire pattern with the kit's rules",
             "# capacitance per length in fF/um, nominal rules; neighbours at N times the layer's spacing"]
    lines.append(f"{'layer':10s} {'crossings':9s} {'width':5s} {'neighbours':10s} {'um':>6s} {'total':>7s} {'ground':>7s} {'crossing':>8s} {'lateral':>7s}")
    for (layer, crossing, factor, neighbours), (total, ground, cross, near, spacing) in cases.items():
        lines.append(f"{layer:10s} {crossing:9s} {factor:<5d} {neighbours:10s} {spacing:6.2f} {total:7.4f} {ground:7.4f} {cross:8.4f} {near:7.4f}")

    # spread of each rule: neighbours at the rule's spacing on both sides or
    # none, over the crossing range, about the middle value
    lines += ["", "# spread: lowest and highest total over no neighbour and both at the rule, every crossing density",
              f"{'layer':10s} {'width':5s} {'rule':6s} {'low':>7s} {'high':>7s} {'value':>7s} {'spread':>7s}"]
    chosen = {}
    for layer in LAYERS:
        for factor in WIDTHS:
            for multiple in SPACINGS:
                values = [cases[(layer, crossing, factor, kind)][0]
                          for crossing in CROSSINGS for kind in ("none", f"both{multiple}", f"one{multiple}")]
                low, high = min(values), max(values)
                value = (low + high) / 2
                spread = (high - low) / (high + low)
                for target in TARGETS:
                    if spread <= target and (layer, factor, target) not in chosen:
                        chosen[(layer, factor, target)] = (multiple, value, spread)
                lines.append(f"{layer:10s} {factor:<5d} s*{multiple:<4d} {low:7.4f} {high:7.4f} {value:7.4f} {spread:+7.1%}")
            values = [cases[(layer, crossing, factor, "none")][0] for crossing in CROSSINGS]
            lines.append(f"{layer:10s} {factor:<5d} {'alone':6s} {min(values):7.4f} {max(values):7.4f} "
                         f"{(min(values) + max(values)) / 2:7.4f} {(max(values) - min(values)) / (max(values) + min(values)):+7.1%}")
    for target in TARGETS:
        lines += ["", f"# smallest rule within +-{target:.0%}, per layer and width"]
        for layer in LAYERS:
            for factor in WIDTHS:
                if (layer, factor, target) in chosen:
                    multiple, value, spread = chosen[(layer, factor, target)]
                    lines.append(f"{layer:10s} width*{factor} spacing*{multiple:<3d} {value:.4f} fF/um {spread:+.1%}")
                else:
                    lines.append(f"{layer:10s} width*{factor} none")
    (out / "rules.txt").write_text("\n".join(lines) + "\n")


def best_share(values):
    """largest share of values within 10% of one value"""
    best = 0.0
    for value in values:
        for centre in (value / 1.1, value, value / 0.9):
            best = max(best, sum(1 for other in values if abs(other / centre - 1) <= 0.10) / len(values))
    return best


def nets(args):
    """The measured nets of a capacitance check under each rule. A net's
    extraction over its routed length, less the lone wire's value, is read as
    neighbours on a share of both sides at REFERENCE times the spacing; the
    rule moves them out to its own spacing."""
    out = pathlib.Path(args.out)
    totals = {}
    for line in open(out / "rules.txt"):
        words = line.split()
        if len(words) == 9 and words[0] in LAYERS and words[1] == "p50" and words[2] == "1":
            totals[(words[0], words[3])] = float(words[5])
    rows = [line.split() for line in open(args.table)]
    header = rows[0]
    rows = [dict(zip(header, row)) for row in rows[1:]]
    routed = [name for name in header if name.startswith("routed_")]

    global_length = {}
    for line in open(args.lengths):
        words = line.split()
        if len(words) > 2 and words[1] != "net":
            global_length[words[1].replace("\\", "")] = float(words[2])

    lines = ["# generated by flow/kit_rules.py from the capacitance check's table and global-route lengths",
             f"{'threshold':>9s} {'nets over':>9s} {'measured under':>14s}"]
    for threshold in (50, 75, 100):
        over = sum(1 for value in global_length.values() if value > threshold)
        under = sum(1 for row in rows if global_length.get(row["net"].replace("\\", ""), 0.0) <= threshold)
        lines.append(f"{threshold:9d} {over:9d} {under:14d}")

    lines += ["", "# share of the measured nets within 10% of one value, nominal fF/um, neighbours read at 1x or 2x spacing",
              f"{'layer':8s} {'nets':>5s} {'reference':>9s} {'rule':>6s} {'median':>7s} {'within':>7s}"]
    for layer in LAYERS[:4]:
        group = [row for row in rows if row["layer"] == layer]
        if not group:
            continue
        alone = totals[(layer, "none")]
        per_length = [float(row["extracted_fF"]) / args.slow / sum(float(row[name]) for name in routed) for row in group]
        lines.append(f"{layer:8s} {len(group):5d} {'-':>9s} {'none':>6s} {statistics.median(per_length):7.4f} {best_share(per_length):7.1%}")
        for reference in (1, 2):
            crowded = totals[(layer, f"both{reference}")]
            share = [min(max((value - alone) / (crowded - alone), 0.0), 1.0) for value in per_length]
            for multiple in SPACINGS[1:6]:
                ruled = [alone + part * (totals[(layer, f"both{multiple}")] - alone) for part in share]
                lines.append(f"{layer:8s} {len(group):5d} {f's*{reference}':>9s} {f's*{multiple}':>6s} "
                             f"{statistics.median(ruled):7.4f} {best_share(ruled):7.1%}")
    (out / "rules_nets.txt").write_text("\n".join(lines) + "\n")


def flow_rules(path):
    """{rule name: (width multiple, {layer: spacing multiple})} from the flow's
    settings; a rule's spacing is one multiple or pairs of layer and multiple"""
    rules = {}
    for match in re.finditer(r"^set wire_rule\((\w+)\) \{(.*)\}\s*$", open(path).read(), re.M):
        text = match.group(2)
        width = re.search(r"-width \*(\d+)", text)
        single = re.search(r"-spacing \*(\d+)", text)
        listed = re.search(r"-spacing \{([^}]*)\}", text)
        if single:
            spacing = {layer: int(single.group(1)) for layer in LAYERS}
        elif listed:
            spacing = {layer: int(multiple) for layer, multiple in re.findall(r"(\w+) \*(\d+)", listed.group(1))}
        else:
            sys.exit(f"kit_rules: no spacing in wire_rule({match.group(1)})")
        rules[f"{match.group(1)}_rule"] = (int(width.group(1)) if width else 1, spacing)
    if not rules:
        sys.exit(f"kit_rules: no wire_rule in {path}")
    return rules


def values(args):
    """Per-layer values of each of the flow's rules: a ruled wire with one
    neighbour at the rule's spacing among the median crossings, the middle
    of no neighbour and one on both sides, beside the layer values that the
    estimates take for every net."""
    out = pathlib.Path(args.out)
    totals = {}
    for line in open(out / "rules.txt"):
        words = line.split()
        if len(words) == 9 and words[0] in LAYERS and words[1] == "p50":
            totals[(words[0], int(words[2]), words[3])] = float(words[5])
    layer_values = {}
    for line in open(out / "rc.txt"):
        words = line.split()
        if len(words) == 5 and words[0] in LAYERS:
            layer_values[words[0]] = float(words[2])

    lines = ["# generated by flow/kit_rules.py from rules.txt, rc.txt and the rules of the flow's settings",
             "# nominal fF/um of a ruled wire and the layer value for every net",
             f"{'rule':12s} {'layer':10s} {'ruled':>7s} {'layer':>7s}"]
    for rule, (width, spacing) in sorted(flow_rules(args.settings).items()):
        for layer in LAYERS:
            if layer not in spacing or layer not in layer_values:
                sys.exit(f"kit_rules: no spacing or layer value for {rule} on {layer}")
            # a layer that the rule leaves at the least width and spacing keeps the layer value
            if width == 1 and spacing[layer] == 1:
                value = layer_values[layer]
            elif (layer, width, f"one{spacing[layer]}") in totals:
                value = totals[(layer, width, f"one{spacing[layer]}")]
            else:
                sys.exit(f"kit_rules: no value for {rule} on {layer} (width*{width}, spacing*{spacing[layer]})")
            lines.append(f"{rule:12s} {layer:10s} {value:7.4f} {layer_values[layer]:7.4f}")
    (out / "rc_rules.txt").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["pattern", "report", "nets", "values"])
    parser.add_argument("--out", required=True, help="kit folder")
    parser.add_argument("--lef", help="technology LEF")
    parser.add_argument("--tracks", help="the kit's tracks")
    parser.add_argument("--density", help="wire density of the routed layout")
    parser.add_argument("--spef", help="extraction of the pattern")
    parser.add_argument("--table", help="the capacitance check's table of nets")
    parser.add_argument("--lengths", help="the check's global-route lengths")
    parser.add_argument("--slow", type=float, default=1.12, help="the extraction's slow-corner scale")
    parser.add_argument("--settings", help="the flow's settings, with its rules")
    args = parser.parse_args()
    if args.step == "pattern":
        pattern(args)
    elif args.step == "report":
        report(args)
    elif args.step == "values":
        values(args)
    else:
        nets(args)


if __name__ == "__main__":
    main()
