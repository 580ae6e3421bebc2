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
    """{net: {layer: length in um}} from the NETS section's wiring, and {net: rule}"""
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
    rules = {}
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
            elif tokens[index] == "NONDEFAULTRULE" and index + 1 < len(tokens):
                rules[net] = tokens[index + 1]
                index += 2
            else:
                index += 1
    return lengths, rules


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


def read_global_lengths(path):
    """{net: {layer: length in um}} of the router's global routes, from its
    wire length report with one column a layer"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or not lines[0].split()[:2] == ["tool", "net"]:
        fail(f"{path}: no header line")
    layers = [name[:-3] for name in lines[0].split()[5:]]
    lengths = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5 + len(layers):
            fail(f"{path}: unparsed line: {line}")
        lengths[plain(fields[1])] = dict(zip(layers, map(float, fields[5:])))
    return lengths


def read_coupling(path):
    """{net: coupling capacitance in pF}, the four-field lines of each *CAP section"""
    unit = 1.0
    coupling = {}
    net = None
    section = False
    for line in open(path):
        if line.startswith("*C_UNIT"):
            fields = line.split()
            unit = float(fields[1]) * {"PF": 1.0, "FF": 1e-3, "NF": 1e3}[fields[2].upper()]
        elif line.startswith("*D_NET"):
            net = line.split()[1]
            coupling[net] = 0.0
        elif line.startswith("*CAP"):
            section = True
        elif line.startswith("*"):
            section = False
        elif section and len(line.split()) == 4:
            coupling[net] += float(line.split()[3]) * unit
    return coupling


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


def read_rule_values(path):
    """{rule: {layer: (ruled, layer value)}} in fF/um"""
    values = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if not words or line.startswith("#") or words[0] == "rule":
            continue
        if len(words) != 4:
            fail(f"{path}: unparsed line: {line}")
        values.setdefault(words[0], {})[words[1]] = (float(words[2]), float(words[3]))
    if not values:
        fail(f"{path}: no rule")
    return values


def price_rules(estimate, rules, rule_values, global_lengths, layer_valued):
    """The router prices every wire of a layer alike, so each ruled net's
    estimate is scaled by its rule's values over the layer values, weighted
    by the net's global-route length on each layer. Nets of a rule named
    layer-valued keep the estimate."""
    priced = dict(estimate)
    for net, rule in rules.items():
        if net not in estimate or rule in layer_valued:
            continue
        if rule not in rule_values:
            fail(f"{net} has rule {rule}, which has no values")
        if net not in global_lengths:
            fail(f"{net} has rule {rule} and no global-route lengths")
        layers = {layer: length for layer, length in global_lengths[net].items() if length > 0}
        if any(layer not in rule_values[rule] for layer in layers):
            fail(f"{net}: rule {rule} has no value on one of {' '.join(sorted(layers))}")
        ruled = sum(length * rule_values[rule][layer][0] for layer, length in layers.items())
        plain_value = sum(length * rule_values[rule][layer][1] for layer, length in layers.items())
        if plain_value > 0:
            priced[net] = estimate[net] * ruled / plain_value
    return priced


def write_table(args, groups, lengths, rules, global_lengths, estimate, extracted):
    """net by net: routed and global-route length on each layer, both
    capacitances and the extraction's coupling share"""
    names = {}
    for line in open(args.extracted):
        fields = line.split()
        if len(fields) == 2 and fields[0][1:].isdigit():
            names[fields[0]] = plain(fields[1])
        elif line.startswith("*D_NET"):
            break
    coupling = {names.get(key, plain(key)): value for key, value in read_coupling(args.extracted).items()}
    layers = sorted({layer for layer_lengths in lengths.values() for layer in layer_lengths})
    with open(args.table, "w") as table:
        header = ["net", "layer", "rule", "error", "estimate_fF", "extracted_fF", "coupling_share"]
        header += [f"routed_{layer}" for layer in layers] + [f"global_{layer}" for layer in layers]
        table.write(" ".join(header) + "\n")
        for layer in sorted(groups):
            for error, net, _ in sorted(groups[layer], key=lambda item: item[1]):
                row = [net, layer, rules.get(net, "none"), f"{error:+.4f}", f"{estimate[net] * 1e3:.3f}", f"{extracted[net] * 1e3:.3f}",
                       f"{coupling.get(net, 0.0) / extracted[net]:.3f}"]
                row += [f"{lengths[net].get(name, 0.0):.1f}" for name in layers]
                row += [f"{global_lengths[net].get(name, 0.0):.1f}" if net in global_lengths else "-" for name in layers]
                table.write(" ".join(row) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True, help="the routed DEF")
    parser.add_argument("--estimate", required=True, help="SPEF of the estimated parasitics")
    parser.add_argument("--extracted", required=True, help="SPEF of the extracted parasitics")
    parser.add_argument("--min-length", type=float, default=100.0, help="um")
    parser.add_argument("--tolerance", type=float, default=0.10)
    parser.add_argument("--share", type=float, default=0.95)
    parser.add_argument("--worst", type=int, default=5, help="nets listed for each failing layer")
    parser.add_argument("--global-lengths", help="the router's wire length report of the global routes")
    parser.add_argument("--table", help="writes one line for each compared net")
    parser.add_argument("--rule-values", help="per-layer values of the routing rules, which price the ruled nets")
    parser.add_argument("--layer-valued-rule", action="append", default=[],
                        help="a rule whose nets the layer values price, as the estimate does")
    args = parser.parse_args()

    lengths, rules = read_lengths(args.layout)
    estimate = read_totals(args.estimate)
    extracted = read_totals(args.extracted)
    global_lengths = read_global_lengths(args.global_lengths) if args.global_lengths else {}
    if args.rule_values:
        if not args.global_lengths:
            fail("the rules' values need the global-route lengths")
        estimate = price_rules(estimate, rules, read_rule_values(args.rule_values), global_lengths,
                               set(args.layer_valued_rule))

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

    if args.table:
        write_table(args, groups, lengths, rules, global_lengths, estimate, extracted)

    nets = sum(len(group) for group in groups.values())
    print(f"{nets} nets over {args.min_length:g} um, {len(missing)} without both capacitances")
    print(f"{'layer':<10} {'nets':>6} {'within':>8} {'median':>8} {'worst':>8} {'no rule':>8}")
    failures = []
    for layer in sorted(groups):
        group = groups[layer]
        within = sum(abs(error) <= args.tolerance for error, _, _ in group) / len(group)
        median = statistics.median(error for error, _, _ in group)
        worst = max(group, key=lambda item: abs(item[0]))
        bare = sum(net not in rules for _, net, _ in group)
        print(f"{layer:<10} {len(group):>6} {within:>7.1%} {median:>+8.1%} {worst[0]:>+8.1%} {bare:>8}")
        if within < args.share:
            failures.append(f"{layer} has {within:.1%} of its nets within {args.tolerance:.0%}, under {args.share:.0%}")
            for error, net, total in sorted(group, key=lambda item: -abs(item[0]))[:args.worst]:
                print(f"  {net}: {total:.0f} um, estimate {estimate[net]:.4f} pF, "
                      f"extracted {extracted[net]:.4f} pF, {error:+.1%}")
    counts = {}
    for group in groups.values():
        for _, net, _ in group:
            counts[rules.get(net, "none")] = counts.get(rules.get(net, "none"), 0) + 1
    print("rules of the compared nets: " + ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())))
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
