#!/usr/bin/env python3
"""Estimated wire capacitance against extraction, net by net.

The routed DEF gives each net's wire length on every layer. Nets longer than
the given length are grouped by the layer that carries most of it, and on each
layer the given share of them must have an estimate within the tolerance of
the extracted capacitance. Both SPEF files are read for each net's total."""

import argparse
import re
import statistics
import sys


def fail(message):
    print(f"FAIL rc correlation: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_lengths(path):
    """{net: {layer: length in um}} from the NETS section's wiring"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not units or not section:
        fail(f"{path}: no units or no NETS section")
    scale = float(units.group(1))

    lengths = {}
    for statement in section.group(1).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens or tokens[0] != "-":
            continue
        net = plain(tokens[1])
        layers = lengths.setdefault(net, {})
        index = 2
        while index < len(tokens):
            if tokens[index] in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                index = wire(tokens, index + 1, layers, scale)
            else:
                index += 1
    return lengths


def wire(tokens, index, layers, scale):
    """one routed wire from its layer on; returns the index after it"""
    layer = tokens[index]
    index += 1
    previous = None
    length = 0.0
    while index < len(tokens) and tokens[index] not in ("NEW", "+"):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) < 2:
                fail(f"unparsed point {' '.join(tokens[index:close + 1])}")
            if previous is None:
                point = (float(values[0]), float(values[1]))
            else:
                point = (previous[0] if values[0] == "*" else float(values[0]),
                         previous[1] if values[1] == "*" else float(values[1]))
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
            index = close + 1
        elif token in ("RECT", "VIRTUAL"):
            # a patch or a jump, no wire length
            close = tokens.index(")", index)
            index = close + 1
        elif token in ("TAPER", "MASK", "STYLE", "TAPERRULE", "SHAPE"):
            index += 1 if token == "TAPER" else 2
        else:
            # a via
            index += 1
    layers[layer] = layers.get(layer, 0.0) + length / scale
    return index


def read_totals(path):
    """{net: total capacitance in pF} from the D_NET lines"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    unit = 1.0
    names = {}
    totals = {}
    in_map = False
    for line in lines:
        if line.startswith("*C_UNIT"):
            fields = line.split()
            factors = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
            if len(fields) != 3 or fields[2].upper() not in factors:
                fail(f"{path}: unparsed unit line: {line}")
            unit = float(fields[1]) * factors[fields[2].upper()]
        elif line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and len(line.split()) == 2 and line.split()[0][1:].isdigit():
            key, name = line.split()
            names[key] = plain(name)
        elif line.startswith("*D_NET"):
            in_map = False
            fields = line.split()
            if len(fields) != 3:
                fail(f"{path}: unparsed line: {line}")
            name = names.get(fields[1], plain(fields[1]))
            try:
                totals[name] = float(fields[2]) * unit
            except ValueError:
                fail(f"{path}: unparsed capacitance: {line}")
        elif in_map and re.match(r"\*[A-Z]", line):
            in_map = False
    if not totals:
        fail(f"{path}: no nets")
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True, help="the routed DEF")
    parser.add_argument("--estimate", required=True, help="SPEF of the estimated parasitics")
    parser.add_argument("--extracted", required=True, help="SPEF of the extracted parasitics")
    parser.add_argument("--min-length", type=float, default=100.0, help="um")
    parser.add_argument("--tolerance", type=float, default=0.10)
    parser.add_argument("--share", type=float, default=0.95)
    parser.add_argument("--worst", type=int, default=5, help="nets listed for each failing layer")
    args = parser.parse_args()

    lengths = read_lengths(args.layout)
    estimate = read_totals(args.estimate)
    extracted = read_totals(args.extracted)

    groups = {}
    missing = []
    for net, layers in lengths.items():
        total = sum(layers.values())
        if total <= args.min_length:
            continue
        if net not in estimate or net not in extracted or extracted[net] <= 0:
            missing.append(net)
            continue
        layer = max(layers, key=layers.get)
        error = estimate[net] / extracted[net] - 1
        groups.setdefault(layer, []).append((error, net, total))

    nets = sum(len(group) for group in groups.values())
    print(f"{nets} nets over {args.min_length:g} um, {len(missing)} without both capacitances")
    print(f"{'layer':<10} {'nets':>6} {'within':>8} {'median':>8} {'worst':>8}")
    failures = []
    for layer in sorted(groups):
        group = groups[layer]
        within = sum(abs(error) <= args.tolerance for error, _, _ in group) / len(group)
        median = statistics.median(error for error, _, _ in group)
        worst = max(group, key=lambda item: abs(item[0]))
        print(f"{layer:<10} {len(group):>6} {within:>7.1%} {median:>+8.1%} {worst[0]:>+8.1%}")
        if within < args.share:
            failures.append(f"{layer} has {within:.1%} of its nets within {args.tolerance:.0%}, under {args.share:.0%}")
            for error, net, total in sorted(group, key=lambda item: -abs(item[0]))[:args.worst]:
                print(f"  {net}: {total:.0f} um, estimate {estimate[net]:.4f} pF, "
                      f"extracted {extracted[net]:.4f} pF, {error:+.1%}")
    for net in missing[:10]:
        print(f"  {net}: missing from a SPEF")

    if nets == 0:
        failures.append(f"no net over {args.min_length:g} um")
    if missing:
        failures.append(f"{len(missing)} long nets lack a capacitance")
    if failures:
        fail("; ".join(failures))
    print(f"PASS rc correlation: on every layer {args.share:.0%} of the nets within {args.tolerance:.0%}")


if __name__ == "__main__":
    main()
