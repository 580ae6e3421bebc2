#!/usr/bin/env python3
"""Pins and outline of a macro LEF, written as a plain list or held against
one. Antenna figures and obstructions are left out."""

import argparse
import os
import re
import sys
from decimal import Decimal, InvalidOperation

GENERATOR = "scripts/lef_pins.py"
MACRO_SKIPPED = {"FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ", "FIXEDMASK"}
HEADER_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}
PIN_SKIPPED = {"SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"}


class CheckError(Exception):
    pass


def um(token):
    try:
        value = Decimal(token)
    except InvalidOperation:
        raise CheckError(f"'{token}' is not a number")
    fixed = value.quantize(Decimal("0.001"))
    return f"{fixed}" if fixed == value else f"{value.normalize()}"


def read_lef(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    tokens = re.sub(r"#[^\n]*", "", text).split()
    index = 0

    def statement(at):
        try:
            end = tokens.index(";", at)
        except ValueError:
            raise CheckError(f"unterminated statement in {path}: {' '.join(tokens[at:at + 6])}")
        return tokens[at:end], end + 1

    def block_end(at, word=None):
        # the END that closes a block, by name or bare
        while at < len(tokens):
            if tokens[at] == "END" and (word is None or (at + 1 < len(tokens) and tokens[at + 1] == word)):
                return at + (1 if word is None else 2)
            at += 1
        raise CheckError(f"no END {word or ''} in {path}")

    macros = []
    while index < len(tokens):
        word = tokens[index]
        if word in ("PROPERTYDEFINITIONS", "UNITS"):
            index = block_end(index + 1, word)
            continue
        if word != "MACRO":
            if word == "END" and index + 1 < len(tokens) and tokens[index + 1] == "LIBRARY":
                break
            if word not in HEADER_SKIPPED:
                raise CheckError(f"unparsed statement in {path}: {' '.join(tokens[index:index + 6])}")
            _, index = statement(index)
            continue

        macro = {"name": tokens[index + 1], "class": "-", "size": None, "pins": {}}
        macros.append(macro)
        index += 2
        while index + 1 < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == macro["name"]):
            word = tokens[index]
            if word == "CLASS":
                words, index = statement(index)
                macro["class"] = " ".join(words[1:])
            elif word == "SIZE":
                words, index = statement(index)
                if len(words) != 4 or words[2] != "BY":
                    raise CheckError(f"unparsed SIZE of {macro['name']} in {path}")
                macro["size"] = (um(words[1]), um(words[3]))
            elif word == "PIN":
                index = read_pin(tokens, index, macro, path, statement)
            elif word in ("OBS", "DENSITY"):
                index = block_end(index + 1)
            elif word in MACRO_SKIPPED:
                _, index = statement(index)
            else:
                raise CheckError(f"unparsed statement in {macro['name']} of {path}: {' '.join(tokens[index:index + 6])}")
        if index + 1 >= len(tokens):
            raise CheckError(f"no END {macro['name']} in {path}")
        if macro["size"] is None:
            raise CheckError(f"macro {macro['name']} in {path} has no SIZE")
        index += 2
    if len(macros) != 1:
        raise CheckError(f"{path} holds {len(macros)} macros, one expected")
    return macros[0]


def read_pin(tokens, index, macro, path, statement):
    name = tokens[index + 1]
    pin = {"direction": "-", "use": "-", "shapes": []}
    if name in macro["pins"]:
        raise CheckError(f"pin {name} appears twice in {path}")
    macro["pins"][name] = pin
    index += 2
    while index + 1 < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == name):
        word = tokens[index]
        if word == "PORT":
            index = read_port(tokens, index + 1, pin, name, path, statement)
            continue
        words, index = statement(index)
        if word == "DIRECTION":
            pin["direction"] = " ".join(words[1:])
        elif word == "USE":
            pin["use"] = " ".join(words[1:])
        elif not word.startswith("ANTENNA") and word not in PIN_SKIPPED:
            raise CheckError(f"unparsed statement in pin {name} of {path}: {' '.join(words[:6])}")
    if index + 1 >= len(tokens):
        raise CheckError(f"no END {name} in {path}")
    pin["shapes"].sort(key=lambda shape: (shape[0], shape[1], [Decimal(value) for value in shape[2]]))
    return index + 2


def read_port(tokens, index, pin, name, path, statement):
    layer = None
    while index < len(tokens) and tokens[index] != "END":
        words, index = statement(index)
        kind = words[0]
        values = words[1:]
        if values[:1] == ["MASK"]:
            values = values[2:]
        if kind == "LAYER":
            layer = words[1]
        elif kind == "CLASS":
            continue
        elif kind in ("RECT", "POLYGON") and layer is None:
            raise CheckError(f"a {kind} before any LAYER in pin {name} of {path}")
        elif kind == "RECT":
            if len(values) != 4:
                raise CheckError(f"unparsed RECT in pin {name} of {path}")
            x1, y1, x2, y2 = (Decimal(um(value)) for value in values)
            pin["shapes"].append(("rect", layer, tuple(um(str(value)) for value in
                                                        (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))))
        elif kind == "POLYGON":
            values = [value for value in values if value not in ("(", ")")]
            if len(values) < 6 or len(values) % 2:
                raise CheckError(f"unparsed POLYGON in pin {name} of {path}")
            pin["shapes"].append(("polygon", layer, tuple(um(value) for value in values)))
        elif kind == "VIA":
            values = [value for value in values if value not in ("(", ")")]
            if len(values) != 3:
                raise CheckError(f"unparsed VIA in pin {name} of {path}")
            pin["shapes"].append(("via", values[2], (um(values[0]), um(values[1]))))
        else:
            raise CheckError(f"unparsed port statement in pin {name} of {path}: {' '.join(words[:6])}")
    if index >= len(tokens):
        raise CheckError(f"no END of a port of pin {name} in {path}")
    return index + 1


def shape_line(shape):
    kind, layer, values = shape
    return f"{kind} {layer} {' '.join(values)}"


def listing(macro):
    lines = [f"macro {macro['name']}", f"class {macro['class']}", f"size {macro['size'][0]} {macro['size'][1]}"]
    for name in sorted(macro["pins"]):
        pin = macro["pins"][name]
        lines.append(f"pin {name} {pin['direction']} {pin['use']}")
        lines.extend(f"  {shape_line(shape)}" for shape in pin["shapes"])
    return lines


def read_listing(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith(f"# generated by {GENERATOR}"):
        raise CheckError(f"{path} is not a pin list of {GENERATOR}")
    macro = {"name": None, "class": None, "size": None, "pins": {}}
    pin = None
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if not words:
            continue
        if line.startswith("  ") and pin is not None and len(words) >= 3:
            pin["shapes"].append((words[0], words[1], tuple(words[2:])))
        elif words[0] == "macro" and len(words) == 2:
            macro["name"] = words[1]
        elif words[0] == "class" and len(words) >= 2:
            macro["class"] = " ".join(words[1:])
        elif words[0] == "size" and len(words) == 3:
            macro["size"] = (words[1], words[2])
        elif words[0] == "pin" and len(words) == 4:
            pin = {"direction": words[2], "use": words[3], "shapes": []}
            macro["pins"][words[1]] = pin
        else:
            raise CheckError(f"unparsed line {number} of {path}: {line}")
    if macro["name"] is None or macro["size"] is None or not macro["pins"]:
        raise CheckError(f"{path} has no macro, size or pin")
    return macro


def compare(expected, actual):
    differences = []
    for key in ("name", "class"):
        if expected[key] != actual[key]:
            differences.append(f"{key} {actual[key]}, listed {expected[key]}")
    if expected["size"] != actual["size"]:
        differences.append(f"size {' x '.join(actual['size'])} um, listed {' x '.join(expected['size'])} um")
    for name in sorted(set(expected["pins"]) - set(actual["pins"])):
        differences.append(f"pin {name} missing")
    for name in sorted(set(actual["pins"]) - set(expected["pins"])):
        differences.append(f"pin {name} not in the list")
    for name in sorted(set(expected["pins"]) & set(actual["pins"])):
        listed, found = expected["pins"][name], actual["pins"][name]
        for key in ("direction", "use"):
            if listed[key] != found[key]:
                differences.append(f"pin {name} {key} {found[key]}, listed {listed[key]}")
        gone = [shape for shape in listed["shapes"] if shape not in found["shapes"]]
        new = [shape for shape in found["shapes"] if shape not in listed["shapes"]]
        if gone or new:
            differences.append(f"pin {name} shapes differ: listed {'; '.join(map(shape_line, gone)) or 'nothing more'}, "
                               f"found {'; '.join(map(shape_line, new)) or 'nothing more'}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the pin list of a LEF")
    write.add_argument("lef")
    write.add_argument("out")
    write.add_argument("--origin", required=True, help="which release's LEF, for the first line")
    check = commands.add_parser("check", help="hold a LEF against a pin list")
    check.add_argument("listing", metavar="LIST")
    check.add_argument("lef")
    args = parser.parse_args()

    label = "pins"
    try:
        macro = read_lef(args.lef)
        label = f"pins {macro['name']}"
        if args.command == "write":
            with open(args.out, "w") as out:
                out.write(f"# generated by {GENERATOR} from {args.origin}\n")
                out.write("\n".join(listing(macro)) + "\n")
            print(f"{args.out}: {len(macro['pins'])} pins of {macro['name']}")
            return
        expected = read_listing(args.listing)
    except CheckError as error:
        print(f"FAIL {label}: {error}")
        sys.exit(1)

    differences = compare(expected, macro)
    for difference in differences:
        print(f"FAIL {label}: {difference}")
    shapes = sum(len(pin["shapes"]) for pin in macro["pins"].values())
    if differences:
        print(f"FAIL {label}: {len(differences)} differences between {args.lef} and {os.path.basename(args.listing)}")
        sys.exit(1)
    print(f"PASS {label}: outline {' x '.join(macro['size'])} um, {len(macro['pins'])} pins and {shapes} port shapes "
          f"of {args.lef} as in {os.path.basename(args.listing)}")


if __name__ == "__main__":
    main()
