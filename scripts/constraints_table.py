#!/usr/bin/env python3
"""Compares constraints as the timer read them with the specification's table
of derived figures, or two such readings with each other."""

import argparse
import fnmatch
import re
import sys

TOLERANCE_NS = 0.0005


class CheckError(Exception):
    pass


def statements(path):
    """One entry a command, continuation lines joined, comments dropped."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    text = text.replace("\\\n", " ")
    result = []
    for line in text.splitlines():
        line = " ".join(line.split())
        if line and not line.startswith("#"):
            result.append(line)
    if not any(line.startswith("create_clock") for line in result):
        raise CheckError(f"{path}: no create_clock, not a constraints dump")
    return result


def objects(text):
    return re.findall(r"\[get_(?:ports|pins|cells|clocks|nets) \{([^}]*)\}\]", text)


def option_objects(statement, option):
    """Names after -from or -to, up to the next option."""
    match = re.search(rf" {option} (.*?)(?= -[a-z_]+ | [\d.]+$|$)", statement)
    return objects(match.group(1)) if match else []


def last_number(statement):
    match = re.search(r" (-?[\d.]+)$", statement)
    if not match:
        raise CheckError(f"no value in: {statement[:160]}")
    return float(match.group(1))


def delay_value(statement):
    match = re.match(r"set_(?:input|output)_delay (-?[\d.]+) ", statement)
    if not match:
        raise CheckError(f"no value in: {statement[:160]}")
    return float(match.group(1))


def delay_sides(statement):
    sides = [side for side in ("max", "min") if f" -{side} " in statement]
    return sides or ["max", "min"]


def parse_key(key):
    words = key.split()
    kind = words[0]
    fields = {}
    for word in words[1:]:
        if "=" in word:
            name, value = word.split("=", 1)
            fields[name] = value
        else:
            fields["name"] = word
    if kind not in ("period", "input_max", "output_max", "max_delay", "margin", "inside"):
        raise CheckError(f"unknown key kind in '{key}'")
    return kind, fields


def matches(kind, fields, statement):
    if kind == "period":
        return statement.startswith("create_clock") and f"-name {fields['name']} " in statement
    if kind in ("input_max", "output_max"):
        command = "set_input_delay" if kind == "input_max" else "set_output_delay"
        if not statement.startswith(command + " ") or "max" not in delay_sides(statement):
            return False
        return any(fnmatch.fnmatchcase(port, fields["name"]) for port in objects(statement))
    if kind == "max_delay":
        if not statement.startswith("set_max_delay"):
            return False
        for side in ("from", "to"):
            if side in fields:
                names = option_objects(statement, "-" + side)
                if not any(fnmatch.fnmatchcase(name, fields[side]) for name in names):
                    return False
        return True
    return False


def value_of(kind, statement):
    if kind == "period":
        return float(re.search(r"-period ([\d.]+)", statement).group(1))
    if kind in ("input_max", "output_max"):
        return delay_value(statement)
    return last_number(statement)


def read_table(spec, level, grade):
    """Rows of the derived figures table: (key, expected) for one level and grade."""
    try:
        with open(spec) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"{spec}: {error}")
    if "Derived constraint figures" not in lines:
        raise CheckError(f"{spec}: no section 'Derived constraint figures'")
    start = lines.index("Derived constraint figures") + 2
    end = start
    while end + 1 < len(lines) and not (lines[end + 1] and set(lines[end + 1]) <= set("-=~^") and lines[end]):
        end += 1
    rows = []
    for line in lines[start:end]:
        stripped = line.strip()
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
        elif stripped and rows and line.startswith("     "):
            rows[-1][-1] += " " + stripped
    if not rows:
        raise CheckError(f"{spec}: the derived figures table has no rows")
    header = [cell.lower() for cell in rows[0]]
    column = next((index for index, title in enumerate(header) if title.startswith(f"{grade} mhz")), None)
    if column is None or "key" not in header or "level" not in header:
        raise CheckError(f"{spec}: the table has no level, key or '{grade} MHz' column: {header}")
    key_column = header.index("key")
    level_column = header.index("level")
    result = []
    for row in rows[1:]:
        if len(row) != len(header):
            raise CheckError(f"{spec}: a row has {len(row)} cells, not {len(header)}: {row}")
        if row[level_column] != f"``{level}``":
            continue
        key = re.fullmatch(r"``(.+)``", row[key_column])
        if not key:
            raise CheckError(f"{spec}: key cell is not a literal: {row[key_column]}")
        try:
            expected = float(row[column])
        except ValueError:
            raise CheckError(f"{spec}: value '{row[column]}' of {key.group(1)} is not a number")
        result.append((key.group(1), expected))
    if not result:
        raise CheckError(f"{spec}: the table has no row for {level}")
    return result


def read_margins(settings):
    try:
        with open(settings) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"{settings}: {error}")
    return {stage: float(share) for stage, share in re.findall(r"^set setup_margin\((\w+)\)\s+([\d.]+)", text, re.M)}


def check_table(args):
    dump = statements(args.dump)
    rows = read_table(args.spec, args.level, args.grade)
    margins = read_margins(args.settings)
    core = [value_of("period", s) for s in dump if matches("period", {"name": "core_clk"}, s)]
    if len(core) != 1:
        raise CheckError(f"{args.dump}: {len(core)} core_clk clocks")
    failures = []
    covered = set()
    for key, expected in rows:
        kind, fields = parse_key(key)
        if kind == "margin":
            if fields["name"] not in margins:
                failures.append(f"{key}: no setup_margin({fields['name']}) in {args.settings}")
                continue
            values = [round(margins[fields["name"]] * core[0], 3)]
        elif kind == "inside":
            found = [statement for statement in dump if matches("input_max", fields, statement)]
            if not found:
                failures.append(f"{key}: no input delay matches")
                continue
            values = [round(core[0] - max(delay_value(statement) for statement in found), 3)]
        else:
            found = [index for index, statement in enumerate(dump) if matches(kind, fields, statement)]
            if not found:
                failures.append(f"{key}: no constraint matches")
                continue
            covered.update(found)
            values = sorted({value_of(kind, dump[index]) for index in found})
        wrong = [value for value in values if abs(value - expected) > TOLERANCE_NS]
        if wrong:
            failures.append(f"{key}: read {', '.join(f'{value:g}' for value in values)} ns, table {expected:g} ns")
        else:
            print(f"ok   {key}: {expected:g} ns")
    for index, statement in enumerate(dump):
        if statement.startswith(("create_clock", "set_max_delay")) and index not in covered:
            failures.append(f"not in the table: {statement[:160]}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        raise CheckError(f"{args.level} at {args.grade} MHz: {len(failures)} figure(s) differ from the table")
    print(f"constraints table {args.level} at {args.grade} MHz: {len(rows)} figures as the table gives")


EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")
OBJECT = re.compile(r"\[get_(?:ports|pins|cells|clocks|nets) \{[^}]*\}\]")


def expand(statement):
    """An exception, one entry for each -to object, since the timer merges
    exceptions of one kind and origin into one statement when it writes them."""
    if statement.split()[0] not in EXCEPTIONS or " -to " not in statement:
        return [statement]
    ends = option_objects(statement, "-to")
    match = re.search(r" -to (.*?)(?= -[a-z_]+ | [\d.]+$|$)", statement)
    head, tail = statement[:match.start()], statement[match.end():]
    return [f"{head} -to [get_pins {{{name}}}]{tail}" for name in ends]


def signature(statement):
    """An exception's command, value and options with its -from names, and
    SCD in place of a -to pin that is a scan data input."""
    bare = OBJECT.sub(" ", statement).replace("[list", " ").replace("]", " ")
    words = [word for word in bare.split() if word not in ("-from", "-to", "-through")]
    parts = [words[0]]
    for word in words[1:]:
        try:
            parts.append(f"{float(word):g}")
        except ValueError:
            parts.append(word)
    ends = option_objects(statement, "-to")
    to = "SCD" if ends and all(name.endswith("/SCD") for name in ends) else " ".join(sorted(ends))
    return " ".join(parts + ["-from", " ".join(sorted(option_objects(statement, "-from"))), "-to", to])


def check_same(args):
    first = sorted(entry for line in statements(args.first) for entry in expand(line))
    second = sorted(entry for line in statements(args.second) for entry in expand(line))
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    allowed = {name.replace("+", " "): 0 for name in (args.allow or [])}
    extra = []
    for line in only_second:
        name = signature(line)
        matches = [pattern for pattern in allowed if fnmatch.fnmatchcase(name, pattern)]
        if len(matches) > 1:
            raise CheckError(f"{name} matches {len(matches)} allowed differences")
        if matches:
            allowed[matches[0]] += 1
        else:
            extra.append(line)
    for name, count in allowed.items():
        print(f"allowed only in {args.second}: {name}, {count} ends")
    missing = [name for name, count in allowed.items() if count == 0]
    if only_first or extra or missing:
        for line in only_first[:10]:
            print(f"only in {args.first}: {line[:200]}")
        for line in extra[:10]:
            print(f"only in {args.second}: {line[:200]}")
        for name in missing:
            print(f"allowed difference not found: {name}")
        raise CheckError(f"{len(only_first)} and {len(extra)} constraint entries differ, "
                         f"{len(missing)} allowed differences not found")
    kinds = {}
    for line in statements(args.first):
        kinds[line.split()[0]] = kinds.get(line.split()[0], 0) + 1
    print(f"constraints equal as read, apart from {len(allowed)} allowed differences: "
          f"{', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table")
    table.add_argument("dump")
    table.add_argument("--spec", required=True)
    table.add_argument("--settings", required=True)
    table.add_argument("--level", required=True)
    table.add_argument("--grade", required=True)
    same = commands.add_parser("same")
    same.add_argument("first")
    same.add_argument("second")
    same.add_argument("--allow", action="append", help="signature of a statement allowed only in the second, + for its spaces, * and ? as in file names")
    args = parser.parse_args()
    try:
        (check_table if args.command == "table" else check_same)(args)
    except CheckError as error:
        print(f"FAIL constraints: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
