#!/usr/bin/env python3
"""Marker toggle records of the RTL against the reference model.

Each log is a run of scripts/marker_record_probe.sv with +test=NAME, named
NAME.log. Every RECORD line gives a core cycle in which a lane's read side
took the marker toggle as it stood, after a restart of ACQUIRE. The model
must record in exactly the same cycles, lane by lane, up to the last
DECISION_MARGIN cycles of the case's run.
"""

import argparse
import importlib
import os
import re
import sys

RECORD = re.compile(r"^RECORD lane ([0-3]) cycle (\d+)$")
COUNT = re.compile(r"^RECORDS (\d+)$")
EXIT = re.compile(r"^simulator exit (\d+)$")


def read_log(path):
    records = []
    count = None
    status = None
    for line in open(path):
        line = line.strip()
        if line.startswith("RECORD "):
            match = RECORD.match(line)
            if not match:
                raise ValueError(f"unparsed line {line!r}")
            records.append((int(match.group(2)), int(match.group(1))))
        elif COUNT.match(line):
            count = int(COUNT.match(line).group(1))
        elif EXIT.match(line):
            status = int(EXIT.match(line).group(1))
    return records, count, status


def judge(path, model, case_root):
    name = os.path.basename(path)[:-len(".log")]
    try:
        records, count, status = read_log(path)
    except (OSError, ValueError) as error:
        return [f"{name}: {error}"]
    problems = []
    if status is None:
        problems.append(f"{name}: no simulator exit line")
    elif status != 0:
        problems.append(f"{name}: simulator exit {status}")
    if count is None or count != len(records):
        problems.append(f"{name}: the probe's count {count} does not match {len(records)} RECORD lines")
    simulation, _ = model.simulate(os.path.join(case_root, name))
    end = simulation.cycles - model.DECISION_MARGIN
    for lane in range(4):
        rtl = sorted(cycle for cycle, number in records if number == lane and cycle < end)
        expected = sorted(cycle for cycle, number in simulation.records if number == lane and cycle < end)
        if not rtl:
            problems.append(f"{name}: lane {lane} records nothing")
        if rtl != expected:
            problems.append(f"{name}: lane {lane} records in cycles {rtl}, the model in {expected}")
        else:
            print(f"{name}: lane {lane} records in cycles {rtl}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--model", default="model", help="folder of the reference model")
    parser.add_argument("--case-root", default="tests/cases")
    arguments = parser.parse_args()

    sys.path.insert(0, os.path.abspath(arguments.model))
    model = importlib.import_module("rsmp_model")
    problems = []
    for path in arguments.logs:
        problems += judge(path, model, arguments.case_root)
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FAIL marker record: {len(problems)} problems")
        sys.exit(1)
    print(f"PASS marker record: {len(arguments.logs)} runs, every record in the model's cycle")


if __name__ == "__main__":
    main()
