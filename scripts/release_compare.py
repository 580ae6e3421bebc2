#!/usr/bin/env python3
"""Lockstep comparison of the RTL with an earlier release's: copies, cases and verdict."""

import argparse
import json
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

PREFIX = "r30_"
DESIGN_LISTS = ("designs/rsmp_top.json", "designs/rsmp_lane.json")

# registers of the top's map
ADDR_CTRL = 0x004
ADDR_EPOCH_LOAD = 0x00C
ADDR_STATUS = 0x010
ADDR_SKEW_LIMIT = 0x014
ADDR_IRQ_MASK = 0x024
ADDR_LANE = 0x100
LANE_LOOP = 0
LANE_OVERFLOWS = 3
LANE_UNDERFLOWS = 4

WORKLOAD_CYCLES = 20861


def fail(message):
    print(f"FAIL release compare: {message}")
    sys.exit(1)


def git(*arguments, check=True):
    result = subprocess.run(["git", "-C", ROOT, *arguments], capture_output=True, text=True)
    if check and result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result


def design_files(read):
    files = []
    for name in DESIGN_LISTS:
        for path in json.loads(read(name))["files"]:
            if path not in files:
                files.append(path)
    # packages ahead of the modules that import them
    return [path for path in files if path.endswith("_pkg.sv")] + \
        [path for path in files if not path.endswith("_pkg.sv")]


def write_list(folder, paths):
    with open(os.path.join(folder, "files.f"), "w") as handle:
        for path in paths:
            handle.write(os.path.abspath(path) + "\n")


def release_copy(arguments):
    """The commit's RTL with every module and package name prefixed."""
    if git("cat-file", "-e", f"{arguments.commit}^{{commit}}", check=False).returncode != 0:
        fail(f"commit {arguments.commit} is not in this clone (a shallow clone?), so there is no release RTL to compare with")
    files = design_files(lambda name: git("show", f"{arguments.commit}:{name}").stdout)
    sources = {path: git("show", f"{arguments.commit}:{path}").stdout for path in files}
    names = set()
    for text in sources.values():
        names.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", text, re.MULTILINE))
    if "rsmp_top" not in names or "rsmp_lane" not in names:
        fail(f"commit {arguments.commit} lists no rsmp_top or rsmp_lane")
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    paths = []
    for path, text in sources.items():
        target = os.path.join(arguments.out, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as handle:
            handle.write(pattern.sub(lambda match: PREFIX + match.group(1), text))
        paths.append(target)
    write_list(arguments.out, paths)
    print(f"release {arguments.commit}: {len(paths)} files, {len(names)} modules and packages renamed with {PREFIX}")


# planted faults: file, pattern, replacement
FAULTS = {
    # the window's prefetch gate held open
    "prefetch_open": (
        "rtl/lane/lane_window.sv",
        r"(rsmp_clock_gate u_side_gate \(.*?\.enable\s*\()prefetch_q(\))",
        r"\g<1>1'b1\g<2>",
    ),
    # the even bank's read enable low in the step that reads word 0x4d as p + 1
    "read_enable_low": (
        "rtl/lane/lane_read_pointer.sv",
        r"(enable_even <= )(parity \? need_high : need_low);",
        r"\g<1>(\g<2>) && !(mode_q == MODE_STEP && parity && even_word == 8'h4d);",
    ),
}


def current_copy(arguments):
    """The checkout's RTL, as it stands or with one planted fault."""
    files = design_files(lambda name: open(os.path.join(ROOT, name)).read())
    os.makedirs(arguments.out, exist_ok=True)
    if not arguments.fault:
        write_list(arguments.out, [os.path.join(ROOT, path) for path in files])
        print(f"current: {len(files)} files")
        return
    target_file, pattern, replacement = FAULTS[arguments.fault]
    paths = []
    for path in files:
        text = open(os.path.join(ROOT, path)).read()
        if path == target_file:
            text, count = re.subn(pattern, replacement, text, flags=re.DOTALL)
            if count != 1:
                fail(f"fault {arguments.fault}: {count} matches in {path}, expected 1")
        target = os.path.join(arguments.out, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as handle:
            handle.write(text)
        paths.append(target)
    write_list(arguments.out, paths)
    print(f"fault {arguments.fault}: {target_file} changed")


def random_case(seed, cycles):
    """A case of the model's kind with random clocks, resets, windows and writes."""
    import cases as model_cases

    rng = random.Random(seed)
    case = model_cases.base_case(f"compare_s{seed}", f"random release comparison, seed {seed}", cycles)
    case["expect"] = False
    core_period = model_cases.CORE_PERIOD

    def mid_cycle(cycle):
        return model_cases.mid_cycle(cycle)

    # lane clocks up to 400 ppm fast or slow at random phases, at least one of each
    offsets = [rng.choice([-3, -2, -1, 1, 2, 3]) for _ in range(4)]
    offsets[rng.randrange(2)] = -rng.randint(1, 3)
    offsets[2 + rng.randrange(2)] = rng.randint(1, 3)
    rng.shuffle(offsets)
    for lane, clock in enumerate(case["clocks"]["lane_clk"]):
        clock["period_ps"] = core_period + offsets[lane]
        clock["first_edge_ps"] = rng.randrange(core_period)
    # every fourth case has a lane 7% fast with a nominal pilot, which overflows in TRACK
    if seed % 4 == 0:
        lane = rng.randrange(4)
        case["clocks"]["lane_clk"][lane]["period_ps"] = 7000
        case["lanes"][lane]["analog"]["ppm"] = 0.0
    case["clocks"]["hclk"]["period_ps"] = rng.choice([15000, 20000, 27000])
    case["clocks"]["hclk"]["first_edge_ps"] = rng.randrange(case["clocks"]["hclk"]["period_ps"])

    rollover = model_cases.first_rollover() + model_cases.EPOCH_LENGTH
    for lane, settings in enumerate(case["lanes"]):
        analog = settings["analog"]
        analog["delay"] = round(rng.uniform(0.05, 0.95), 3)
        analog["amplitude_i"] = rng.choice([-1, 1]) * rng.randint(450, 900)
        analog["amplitude_q"] = rng.choice([-1, 1]) * rng.randint(450, 900)
        analog["noise_seed"] = seed * 10 + lane
        analog["noise_rms"] = rng.choice([2.0, 3.0, 6.0])
        analog["marker_offset"] = model_cases.marker_offset_for(
            case["clocks"]["lane_clk"][lane], settings["start_ps"], rollover - rng.randint(150, 350))

    # a core reset whose new epochs the markers still lead, a lane reset and an AHB reset
    first = model_cases.first_rollover()
    span = (cycles - 4000) // 1000
    release = first - 253 + rng.randint(200, 400) + 1000 * rng.randint(4, max(4, span))
    case["resets"]["core_rst_n"].append([mid_cycle(release - rng.randint(16, 60)), mid_cycle(release)])
    lane = rng.randrange(4)
    start = rng.randint(3000, cycles - 3000)
    case["resets"]["lane_rst_n"][lane].append([mid_cycle(start), mid_cycle(start + rng.randint(8, 40))])
    start = rng.randint(2000, cycles - 1000)
    case["resets"]["hresetn"].append([mid_cycle(start) + 1234, mid_cycle(start + rng.randint(4, 30)) + 1234])

    # receive window closures, short and long
    changes = []
    for length in (rng.randint(3, 40), rng.randint(100, 600), rng.randint(1000, 2000)):
        start = rng.randint(2500, cycles - length - 200)
        if any(begin - 50 < start + length and start < end + 50 for begin, end in changes):
            continue
        changes.append((start, start + length))
    phase = rng.randrange(core_period)
    case["rx_window"]["changes"] = sorted(
        [[model_cases.core_edge(begin) + phase, 0] for begin, _ in changes]
        + [[model_cases.core_edge(end) + phase, 1] for _, end in changes])

    # a few samples left out, and a lane clock stopped for up to 900 cycles
    lane = rng.randrange(4)
    for _ in range(2):
        start = model_cases.core_edge(rng.randint(2500, cycles - 500)) + rng.randrange(core_period)
        case["lanes"][lane]["valid_gaps_ps"].append([start, start + rng.randint(1, 40) * core_period])
    case["lanes"][lane]["valid_gaps_ps"].sort()
    lane = rng.randrange(4)
    start = model_cases.core_edge(rng.randint(2500, cycles - 1500)) + rng.randrange(core_period)
    case["lanes"][lane]["clock_stops_ps"] = [[start, start + rng.randint(50, 900) * core_period]]

    # Unarmed strobes, then a resync ahead of the core reset that loads the
    # counter's own count give or take 100, so the markers still fit.
    reset_assert = release - 60
    strobes = sorted(rng.sample(range(1500, cycles - 200), 3))
    resync = rng.randint(2500, reset_assert - 300) if reset_assert > 2800 else None
    if resync is not None:
        strobes = [cycle for cycle in strobes if not resync - 200 < cycle <= resync + 5] + [resync]
    case["epoch_strobe_ps"] = sorted(model_cases.core_edge(cycle) + 500 for cycle in strobes)

    # register writes
    writes = []

    def write(cycle, address, data):
        writes.append({"time_ps": model_cases.core_edge(cycle) + 300, "address": address, "data": data})

    write(rng.randint(300, 600), ADDR_IRQ_MASK, rng.randrange(1 << 16))
    write(rng.randint(600, 900), ADDR_CTRL, 0x2)
    write(rng.randint(900, 1200), ADDR_SKEW_LIMIT, rng.randint(1, 40))
    for _ in range(6):
        lane = rng.randrange(4)
        word = rng.choice([LANE_LOOP, LANE_LOOP, LANE_OVERFLOWS, LANE_UNDERFLOWS])
        data = (rng.randint(12, 16) << 8) | rng.randint(3, 5) if word == LANE_LOOP else 0
        write(rng.randint(2000, cycles - 500), ADDR_LANE + lane * 0x40 + word * 4, data)
    for _ in range(3):
        write(rng.randint(2000, cycles - 500), ADDR_STATUS, rng.randrange(1 << 16))
    if resync is None:
        write(rng.randint(2000, cycles - 500), ADDR_EPOCH_LOAD, rng.randint(0, 999))
    else:
        count = (resync - first) % model_cases.EPOCH_LENGTH
        write(resync - 150, ADDR_EPOCH_LOAD, (count + rng.randint(-100, 100)) % model_cases.EPOCH_LENGTH)
        write(resync - 100, ADDR_CTRL, 0x3)
    case["registers"] = sorted(writes, key=lambda entry: entry["time_ps"])
    return case


def make_cases(arguments):
    import stimulus

    for seed in arguments.seeds:
        folder = os.path.join(arguments.out, f"s{seed}")
        os.makedirs(folder, exist_ok=True)
        case = random_case(seed, arguments.cycles)
        text = json.dumps(case, indent=1) + "\n"
        path = os.path.join(folder, "case.json")
        if os.path.exists(path) and open(path).read() == text and os.path.exists(os.path.join(folder, "params.hex")):
            continue
        with open(path, "w") as handle:
            handle.write(text)
        counts = stimulus.generate(folder)
        print(f"case s{seed}: {arguments.cycles} core cycles, lines {' '.join(str(count) for count in counts)}")


COVERAGE_MINIMUM = {
    "out_valid_cycles": 1, "advance_slips": 1, "retard_slips": 1, "epochs": 1, "core_resets": 1,
    "lane_resets": 1, "ahb_resets": 1, "window_openings": 1, "strobes": 1, "ahb_writes": 1, "ahb_reads": 1,
}


def judge(arguments):
    failures = []
    totals = {}
    compared = 0
    for path in arguments.logs:
        name = os.path.basename(path)
        if not os.path.exists(path):
            failures.append(f"{name}: no log")
            continue
        text = open(path).read()
        status = re.search(r"^simulator exit (\d+)$", text, re.MULTILINE)
        if not re.search(r"^COMPARE END (SAME|DIFFERENT)$", text, re.MULTILINE) or not status:
            failures.append(f"{name}: the run did not end, see {path}")
            continue
        if status.group(1) != "0":
            failures.append(f"{name}: the simulator exited with {status.group(1)}, see {path}")
        coverage = {}
        for line in re.findall(r"^COVERAGE (.*)$", text, re.MULTILINE):
            fields = line.split()
            coverage.update({fields[i]: int(fields[i + 1]) for i in range(0, len(fields), 2)})
        for key, value in coverage.items():
            totals[key] = totals.get(key, 0) + value
        print(f"{name}: " + ", ".join(f"{key} {value}" for key, value in coverage.items()))
        for key, minimum in COVERAGE_MINIMUM.items():
            if coverage.get(key, 0) < minimum:
                failures.append(f"{name}: {key} {coverage.get(key, 0)}, at least {minimum} expected")
        gates = re.findall(r"^GATE (\w+) open (\d+) closed (\d+)$", text, re.MULTILINE)
        if len(gates) != 7:
            failures.append(f"{name}: {len(gates)} GATE lines, 7 expected")
        print(f"{name}: enables open/closed in running lane cycles: "
              + ", ".join(f"{gate} {opened}/{closed}" for gate, opened, closed in gates))
        for gate, opened, closed in gates:
            if int(opened) == 0 or int(closed) == 0:
                failures.append(f"{name}: {gate} open in {opened} and closed in {closed} lane cycles, both expected")
        results = re.findall(r"^RESULT (\w+) cycles (\d+) mismatches (\d+)$", text, re.MULTILINE)
        if len(results) != 4:
            failures.append(f"{name}: {len(results)} RESULT lines, 4 expected")
        for level, cycles, mismatches in results:
            print(f"{name}: {level} {cycles} cycles, {mismatches} mismatches")
            if level == "top":
                compared += int(cycles)
            if int(mismatches):
                first = re.search(rf"^MISMATCH {level}\S* cycle .*$", text, re.MULTILINE)
                failures.append(f"{name}: {level} differs in {mismatches} port cycles, first: "
                                f"{first.group(0) if first else 'not printed'}")
    print("coverage in total: " + ", ".join(f"{key} {value}" for key, value in sorted(totals.items())))
    if compared < arguments.min_cycles:
        failures.append(f"{compared} core cycles compared at the top, at least {arguments.min_cycles} expected")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS release compare: {len(arguments.logs)} runs, {compared} core cycles, no output differs")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("release")
    command.add_argument("--commit", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("current")
    command.add_argument("--fault", choices=sorted(FAULTS))
    command.add_argument("--out", required=True)
    command = commands.add_parser("cases")
    command.add_argument("--seeds", type=int, nargs="+", required=True)
    command.add_argument("--cycles", type=int, required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("judge")
    command.add_argument("logs", nargs="+")
    command.add_argument("--min-cycles", type=int, default=WORKLOAD_CYCLES)
    arguments = parser.parse_args()
    {"release": release_copy, "current": current_copy, "cases": make_cases, "judge": judge}[arguments.command](arguments)


if __name__ == "__main__":
    main()
