#!/usr/bin/env python3
"""Writes a stricter copy of the kit's antenna deck and judges its report.

The kit's deck decides once, over the whole net, whether a gate has a
protection diode, so a diode that only a higher metal joins protects the
lower metals too, although they are etched before it is connected. The copy
counts a diode at each metal only where the layers up to that metal join it,
and holds every unprotected gate to the 200 ratio. The copy is made at run
time and never kept."""

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

# (what the kit's deck reads, what the copy reads instead)
EDITS = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) },", "{ \"d\" => diode, var => eval(layer.to_s) },"),
    ("area(#{var}) / area)", "area(d) > 0.16 ? 0 : area(#{var}) / area)"),
    ("script_dir = File.expand_path(File.dirname(__FILE__))", "script_dir = '{deck_dir}'"),
]


def fail(message):
    print(f"FAIL antenna: {message}")
    sys.exit(1)


def write_deck(args):
    try:
        with open(args.kit_deck) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{args.kit_deck}: {error}")
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            fail(f"{args.kit_deck}: expected one '{old}', found {count}; the kit's deck has changed")
        text = text.replace(old, new.replace("{deck_dir}", os.path.dirname(os.path.abspath(args.kit_deck))))
    with open(args.out, "w") as handle:
        handle.write(text)


def judge(args):
    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{args.report}: {error}")
    rules = [category.findtext("name") for category in root.iter("category") if category.findtext("name")]
    if not any(rule.startswith("Ant.b_") for rule in rules):
        fail(f"{args.report}: no Ant.b rule, not an antenna report")
    counts = {}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
    log = open(args.log).read() if args.log else ""
    if args.log and "Executing rule Ant.i" not in log:
        fail(f"{args.log}: the deck did not reach its last rule")
    for rule, count in sorted(counts.items()):
        print(f"{rule}: {count}")
    if counts:
        fail(f"{sum(counts.values())} antenna violations in {args.report}")
    print(f"PASS antenna: no violation of {len(rules)} rules in {args.report}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    deck = commands.add_parser("deck")
    deck.add_argument("kit_deck")
    deck.add_argument("out")
    report = commands.add_parser("judge")
    report.add_argument("report")
    report.add_argument("--log")
    args = parser.parse_args()
    (write_deck if args.command == "deck" else judge)(args)


if __name__ == "__main__":
    main()
