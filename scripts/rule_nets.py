#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="nets of a DEF file by non-default rule, one file a rule")
parser.add_argument("def_file")
parser.add_argument("--rule", action="append", required=True, help="rule name; writes OUT/RULE.txt")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# declared rules
text = pathlib.Path(args.def_file).read_text()
declared = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
declared = set(re.findall(r"^\s*- (\S+)", declared.group(1), re.M)) if declared else set()
for rule in args.rule:
    if rule not in declared:
        sys.exit(f"FAIL: {args.def_file} declares no rule {rule}")

# nets section, one statement a net
nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
if not nets:
    sys.exit(f"FAIL: {args.def_file} has no NETS section")
statements = [s for s in nets.group(2).split(";") if s.strip()]
if len(statements) != int(nets.group(1)):
    sys.exit(f"FAIL: {args.def_file} declares {nets.group(1)} nets and holds {len(statements)}")

ruled = {rule: [] for rule in args.rule}
for statement in statements:
    name = re.match(r"\s*- (\S+)", statement)
    if not name:
        sys.exit(f"FAIL: unparsed net statement: {statement.strip()[:80]}")
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
    if rule and rule.group(1) in ruled:
        ruled[rule.group(1)].append(name.group(1))
    elif rule and rule.group(1) not in declared:
        sys.exit(f"FAIL: net {name.group(1)} has undeclared rule {rule.group(1)}")

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
for rule, names in ruled.items():
    if not names:
        sys.exit(f"FAIL: no net carries {rule}")
    (out / f"{rule}.txt").write_text("".join(f"{name}\n" for name in names))
    print(f"{rule}: {len(names)} nets")
