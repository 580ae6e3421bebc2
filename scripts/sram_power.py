#!/usr/bin/env python3
"""SRAM power per port, counted from the accesses in a gate-level dump and
priced with the energy per access of the SRAM Liberty."""

import argparse
import json
import math
import re
import sys

PORTS = {"A": "write", "B": "read"}
CONTROLS = ("MEN", "WEN", "REN")
OPERATIONS = {(1, 1, 0): "write", (1, 0, 1): "read"}
TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
POWER_UNITS = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12}
FARAD_UNITS = {"ff": 1e-15, "pf": 1e-12}


def fail(message):
    print(f"FAIL SRAM power: {message}")
    sys.exit(1)


def read_text(path, what):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {what} {path}: {error}")


# liberty

def block(text, start, path, what):
    opening = text.find("{", start)
    if opening < 0:
        fail(f"no body for {what} in {path}")
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    fail(f"unbalanced braces in {what} of {path}")


def scalar(body, group, path, what):
    match = re.search(rf"{group}\s*\(\s*\"?scalar\"?\s*\)\s*\{{\s*values\s*\(\s*\"?([-+0-9.eE]+)\"?\s*\)\s*;\s*\}}", body)
    if not match:
        fail(f"no scalar {group} in {what} of {path}")
    return float(match.group(1))


def condition(text, port, path):
    values = {}
    for term in text.split("&"):
        match = re.fullmatch(rf"\s*(!?)\s*{port}_({'|'.join(CONTROLS)})\s*", term)
        if not match or match.group(2) in values:
            fail(f"unparsed when condition {text!r} of {port}_CLK in {path}")
        values[match.group(2)] = 0 if match.group(1) else 1
    if set(values) != set(CONTROLS):
        fail(f"the when condition {text!r} of {port}_CLK in {path} does not name all of {CONTROLS}")
    return tuple(values[name] for name in CONTROLS)


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", read_text(path, "the SRAM Liberty"), flags=re.S)

    # energy unit of internal power: load unit times voltage unit squared
    load = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
    volt = re.search(r"voltage_unit\s*:\s*\"([0-9.]+)V\"", text)
    leak_unit = re.search(r"leakage_power_unit\s*:\s*\"([0-9.]+)(\w+)\"", text)
    if not load or load.group(2).lower() not in FARAD_UNITS or not volt:
        fail(f"no capacitive_load_unit or voltage_unit in {path}")
    if not leak_unit or leak_unit.group(2) not in POWER_UNITS:
        fail(f"no leakage_power_unit in {path}")
    energy_unit = float(load.group(1)) * FARAD_UNITS[load.group(2).lower()] * float(volt.group(1)) ** 2

    leakages = re.findall(r"(?<!\w)cell_leakage_power\s*:\s*([0-9.eE+-]+)\s*;", text)
    if len(leakages) != 1:
        fail(f"{len(leakages)} cell_leakage_power values in {path}, expected one")
    if re.search(r"\bleakage_power\s*\(", text):
        fail(f"state-dependent leakage_power groups in {path} are not counted")
    leakage = float(leakages[0]) * float(leak_unit.group(1)) * POWER_UNITS[leak_unit.group(2)]

    energies = {}
    for port in PORTS:
        match = re.search(rf"\bpin\s*\(\s*{port}_CLK\s*\)", text)
        if not match:
            fail(f"no pin {port}_CLK in {path}")
        body = block(text, match.end(), path, f"{port}_CLK")
        table = {}
        for group in re.finditer(r"\binternal_power\s*\(\s*\)", body):
            power = block(body, group.end(), path, f"internal_power of {port}_CLK")
            when = re.search(r"when\s*:\s*\"([^\"]*)\"", power)
            if not when:
                fail(f"an internal_power group of {port}_CLK in {path} has no when condition")
            key = condition(when.group(1), port, path)
            if key in table:
                fail(f"two internal_power groups of {port}_CLK in {path} for {when.group(1)!r}")
            if scalar(power, "fall_power", path, f"{port}_CLK {when.group(1)}"):
                fail(f"{port}_CLK charges a falling edge in {path}, which is not counted")
            table[key] = scalar(power, "rise_power", path, f"{port}_CLK {when.group(1)}") * energy_unit
        if len(table) != 2 ** len(CONTROLS):
            fail(f"{len(table)} when conditions on {port}_CLK in {path}, expected {2 ** len(CONTROLS)}")
        energies[port] = table
    return {"energy_unit": energy_unit, "leakage": leakage, "energies": energies}


# dump

class Macro:
    def __init__(self, partition, bank):
        self.partition = partition
        self.bank = bank
        self.pins = {}
        self.counts = {port: {} for port in PORTS}
        self.high_time = {port: 0 for port in PORTS}
        self.high_since = {port: None for port in PORTS}
        self.previous_read = None
        self.written = {}
        self.reads = 0
        self.new_words = 0


def pre_step(values, saved, code):
    return saved.get(code, values.get(code))


def read_dump(vcd, scope, partitions, banks, clock):
    macros = {(partition, bank): Macro(partition, bank) for partition in partitions for bank in banks}
    wanted = {}
    clock_code = None
    try:
        file = open(vcd)
    except OSError as error:
        fail(f"cannot read the dump {vcd}: {error}")

    # header
    with file:
        stack = []
        step_ns = None
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$enddefinitions":
                break
            if fields[0] == "$timescale":
                text = " ".join(fields[1:]) if len(fields) > 1 else file.readline()
                match = re.search(r"(\d+)\s*(\w+)", text)
                if not match or match.group(2) not in TIME_UNITS:
                    fail(f"no readable $timescale in {vcd}")
                step_ns = int(match.group(1)) * TIME_UNITS[match.group(2)]
            elif fields[0] == "$scope":
                stack.append(fields[2])
            elif fields[0] == "$upscope":
                stack.pop()
            elif fields[0] == "$var":
                path = "/".join(stack)
                name = fields[4]
                if path == scope and name == clock:
                    clock_code = fields[3]
                for partition, bank in macros:
                    if path == f"{scope}/{partition}/{bank}":
                        port, _, pin = name.partition("_")
                        if port in PORTS and (pin in CONTROLS or pin in ("CLK", "ADDR")):
                            macros[(partition, bank)].pins[name] = fields[3]
                            wanted.setdefault(fields[3], []).append((macros[(partition, bank)], name))
        else:
            fail(f"no $enddefinitions in {vcd}")
        if step_ns is None:
            fail(f"no $timescale in {vcd}")
        if clock_code is None:
            fail(f"no {clock} in {scope} of {vcd}")
        for macro in macros.values():
            missing = [f"{port}_{pin}" for port in PORTS for pin in ("CLK", "ADDR") + CONTROLS
                       if f"{port}_{pin}" not in macro.pins]
            if missing:
                fail(f"{scope}/{macro.partition}/{macro.bank} in {vcd} lacks {', '.join(missing)}")
        wanted.setdefault(clock_code, [])

        # body: rising edges take the other pins' values from before their time step
        values = {}
        saved = {}
        edges = []
        first = last = None
        cycles = 0
        time = None

        def flush():
            # reads before writes, so a write at the same time as a read is not in between
            for macro, port, controls, address in sorted(edges, key=lambda edge: edge[1] != "B"):
                macro.counts[port][controls] = macro.counts[port].get(controls, 0) + 1
                if OPERATIONS.get(controls) == "read" and port == "B":
                    macro.reads += 1
                    previous = macro.previous_read
                    repeated = (previous is not None and previous[0] == address
                                and macro.written.get(address, -1) < previous[1])
                    if not repeated:
                        macro.new_words += 1
                    macro.previous_read = (address, time)
                elif OPERATIONS.get(controls) == "write" and port == "A":
                    macro.written[address] = time
            edges.clear()
            saved.clear()

        for line in file:
            head = line[0] if line else ""
            if head == "#":
                flush()
                time = int(line[1:])
                if first is None:
                    first = time
                last = time
                continue
            if head in "01xzXZ" and head:
                value, code = head, line[1:].strip()
            elif head in "bB":
                value, _, code = line[1:].strip().partition(" ")
            else:
                continue
            if code not in wanted:
                continue
            if time is None:
                fail(f"a value change before the first time step in {vcd}")
            old = values.get(code)
            if code not in saved:
                saved[code] = old
            values[code] = value
            if code == clock_code and old == "0" and value == "1":
                cycles += 1
            for macro, name in wanted[code]:
                port, _, pin = name.partition("_")
                if pin == "MEN":
                    if macro.high_since[port] is not None:
                        macro.high_time[port] += time - macro.high_since[port]
                        macro.high_since[port] = None
                    if value == "1":
                        macro.high_since[port] = time
                if pin != "CLK" or old is None:
                    continue
                if value == "1" and old != "0" or old == "1" and value not in "0":
                    fail(f"{macro.partition}/{macro.bank} {name} goes from {old} to {value} at {time} in {vcd}")
                if value != "1":
                    continue
                controls = tuple(pre_step(values, saved, macro.pins[f"{port}_{control}"]) for control in CONTROLS)
                address = pre_step(values, saved, macro.pins[f"{port}_ADDR"])
                if any(control not in ("0", "1") for control in controls):
                    fail(f"{macro.partition}/{macro.bank} {port}_CLK rises at {time} with "
                         f"{'/'.join(CONTROLS)} at {''.join(str(c) for c in controls)} in {vcd}")
                if address is None or re.search(r"[xzXZ]", address):
                    address = None
                edges.append((macro, port, tuple(int(control) for control in controls), address))
        flush()
    if first is None or last is None or last == first:
        fail(f"{vcd} holds no time steps")
    for macro in macros.values():
        for port in PORTS:
            if macro.high_since[port] is not None:
                macro.high_time[port] += last - macro.high_since[port]
    return macros, first * step_ns, last * step_ns, last - first, cycles


def probe_window(log):
    text = read_text(log, "the simulation log")
    if not re.search(r"^simulator exit 0$", text, re.M):
        fail(f"the simulation in {log} did not end with exit 0")
    done = re.search(r"^POWER PROBE DONE (\d+) to (\d+) ns$", text, re.M)
    if not done:
        fail(f"{log} has no POWER PROBE DONE line")
    return int(done.group(1)), int(done.group(2))


def tool_figures(listing, window_name, corner, bank):
    rows = {}
    for line in read_text(listing, "the power listing").splitlines():
        fields = line.split()
        if fields and fields[0] == "MACROS" and len(fields) == 6 and fields[2] == window_name and fields[4] == corner:
            partition = fields[3].rsplit("/", 1)[-1]
            try:
                report = json.loads(read_text(fields[5], "the macro report"))
            except json.JSONDecodeError as error:
                fail(f"unparsed macro report {fields[5]}: {error}")
            for entry in report if isinstance(report, list) else []:
                if isinstance(entry, dict) and entry.get("name") == bank:
                    rows[partition] = entry
    return rows


def count(args):
    libraries = {}
    for corner, path in args.liberty:
        libraries[corner] = read_liberty(path)
    if args.judged not in libraries:
        fail(f"no Liberty for the judged corner {args.judged}")
    result = {"judged_corner": args.judged, "energy_unit_J": libraries[args.judged]["energy_unit"],
              "windows": {}, "corners": {corner: {} for corner in libraries}, "read_use": {}}

    for window_name, vcd, log in args.dump:
        start, end = probe_window(log)
        macros, first_ns, last_ns, steps, cycles = read_dump(vcd, args.scope, args.partitions, args.banks, args.clock)
        if abs(first_ns - start) > 1e-3 or last_ns > end + 1e-3:
            fail(f"{vcd} runs from {first_ns:.0f} to {last_ns:.0f} ns, its log says {start} to {end} ns")
        span_s = (end - start) * 1e-9
        result["windows"][window_name] = {"start_ns": start, "end_ns": end, "core_cycles": cycles}
        if not cycles:
            fail(f"no core clock cycle in {vcd}")

        use = result["read_use"].setdefault(window_name, {})
        for (partition, bank), macro in macros.items():
            use.setdefault(partition, {})[bank] = {"reads": macro.reads, "new_words": macro.new_words,
                                                   "core_cycles": cycles}
        for corner, library in libraries.items():
            table = result["corners"][corner].setdefault(window_name, {})
            listed = {bank: tool_figures(args.listing, window_name, corner, bank) for bank in args.banks} \
                if args.listing else {}
            for (partition, bank), macro in macros.items():
                row = {"leakage": library["leakage"]}
                modelled = library["leakage"]
                for port, operation in PORTS.items():
                    energy = library["energies"][port]
                    counted = {key: number for key, number in macro.counts[port].items() if energy[key]}
                    row[operation] = sum(number * energy[key] for key, number in counted.items()
                                         if OPERATIONS.get(key) == operation) / span_s
                    row[f"{operation}_other"] = sum(number * energy[key] for key, number in counted.items()
                                                    if OPERATIONS.get(key) != operation) / span_s
                    row[f"{operation}s"] = sum(number for key, number in macro.counts[port].items()
                                               if OPERATIONS.get(key) == operation)
                    row[f"{operation}_edges"] = sum(macro.counts[port].values())
                    row[f"{operation}_energy"] = energy[(1, 1, 0) if operation == "write" else (1, 0, 1)]

                    # the router's duty product: MEN and the port's enable, one net in the wrapper, taken as independent
                    duty = macro.high_time[port] / steps
                    tied = {"A": (duty, duty, 0.0), "B": (duty, 0.0, duty)}[port]
                    chance = sum(energy[key] * math.prod(p if bit else 1 - p for p, bit in zip(tied, key))
                                 for key in energy)
                    row[f"{operation}_duty"] = duty
                    modelled += row[f"{operation}_edges"] * chance / span_s
                row["total"] = row["leakage"] + sum(row[key] for key in ("write", "read", "write_other", "read_other"))
                row["duty_model"] = modelled
                tool = listed.get(bank, {}).get(partition)
                if args.listing and tool is None:
                    fail(f"no figure of {partition}/{bank} at {corner} in the {window_name} window of {args.listing}")
                if tool is not None:
                    row["tool"] = float(tool.get("total", float("nan")))
                table.setdefault(partition, {})[bank] = row

    report(result)
    if args.out:
        with open(args.out, "w") as out:
            json.dump(result, out, indent=1, sort_keys=True)


def report(result):
    unit = result["energy_unit_J"]
    print(f"energy unit of the Liberty's internal power: {unit:.0e} J (load unit times voltage unit squared)")
    for window_name, window in result["windows"].items():
        print(f"{window_name} window {window['start_ns']} to {window['end_ns']} ns, {window['core_cycles']} core cycles")
    for corner, windows in result["corners"].items():
        verdict = "judged" if corner == result["judged_corner"] else "information"
        for window_name, partitions in windows.items():
            print()
            print(f"{corner} corner ({verdict}), {window_name} window, mW")
            print(f"{'partition':9s} {'bank':20s} {'writes':>6s} {'write':>7s} {'reads':>6s} {'read':>7s} "
                  f"{'other':>6s} {'leak':>6s} {'counted':>8s} {'duty':>8s} {'router':>8s}")
            totals = [0.0] * 7
            for partition, banks in sorted(partitions.items()):
                for bank, row in sorted(banks.items()):
                    other = row["write_other"] + row["read_other"]
                    figures = (row["write"], row["read"], other, row["leakage"], row["total"], row["duty_model"],
                               row.get("tool", float("nan")))
                    totals = [total + figure for total, figure in zip(totals, figures)]
                    print(f"{partition:9s} {bank:20s} {row['writes']:6d} {figures[0] * 1e3:7.3f} {row['reads']:6d} "
                          f"{figures[1] * 1e3:7.3f} {figures[2] * 1e3:6.3f} {figures[3] * 1e3:6.4f} "
                          f"{figures[4] * 1e3:8.3f} {figures[5] * 1e3:8.3f} {figures[6] * 1e3:8.3f}")
            print(f"{'all':30s} {'':6s} {totals[0] * 1e3:7.3f} {'':6s} {totals[1] * 1e3:7.3f} {totals[2] * 1e3:6.3f} "
                  f"{totals[3] * 1e3:6.4f} {totals[4] * 1e3:8.3f} {totals[5] * 1e3:8.3f} {totals[6] * 1e3:8.3f}")
    for window_name, partitions in result["read_use"].items():
        print()
        print(f"read ports, {window_name} window: enabled and new-word shares of core cycles")
        for partition, banks in sorted(partitions.items()):
            for bank, use in sorted(banks.items()):
                cycles = use["core_cycles"]
                print(f"{partition:9s} {bank:20s} {use['reads']:6d} {use['reads'] / cycles * 100:6.1f}% "
                      f"{use['new_words']:6d} {use['new_words'] / cycles * 100:6.1f}%")


USE_LINE = re.compile(r"^SRAM USE (\S+) (\S+) run cycles (\d+) writes (\d+) reads (\d+) new (\d+) "
                      r"slice cycles (\d+) writes (\d+) reads (\d+) new (\d+) unknown (\d+)$")


def use(args):
    text = read_text(args.log, "the probe log")
    if not re.search(r"^simulator exit 0$", text, re.M) or not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"the workload in {args.log} did not pass or did not end with exit 0")
    done = re.search(r"^SRAM USE DONE slice (\d+) to (\d+) ns$", text, re.M)
    if not done:
        fail(f"{args.log} has no SRAM USE DONE line")
    rows = {}
    for line in text.splitlines():
        if line.startswith("SRAM USE ") and not line.startswith("SRAM USE DONE"):
            match = USE_LINE.match(line)
            if not match:
                fail(f"unparsed line in {args.log}: {line!r}")
            figures = [int(value) for value in match.groups()[2:]]
            if figures[-1]:
                fail(f"{match.group(1)}/{match.group(2)} had an unknown enable or address at a clock edge")
            rows[(match.group(1), match.group(2))] = figures
    expected = {(partition, bank) for partition in args.partitions for bank in args.banks}
    if set(rows) != expected:
        fail(f"{args.log} gives {len(rows)} SRAMs, expected {len(expected)}")
    counted = {}
    if args.count:
        try:
            counted = json.loads(read_text(args.count, "the counted figures"))["read_use"]["busy"]
        except (json.JSONDecodeError, KeyError, TypeError) as error:
            fail(f"no busy read use in {args.count}: {error}")

    print(f"read ports, whole run and slice {done.group(1)} to {done.group(2)} ns: "
          f"enabled and new-word shares of core cycles")
    print(f"{'partition':9s} {'bank':20s} {'run enabled':>11s} {'run new':>8s} {'slice enabled':>13s} {'slice new':>9s}")
    for (partition, bank), figures in sorted(rows.items()):
        cycles, writes, reads, new, slice_cycles, slice_writes, slice_reads, slice_new, _ = figures
        if not cycles or not slice_cycles:
            fail(f"no core cycles for {partition}/{bank} in {args.log}")
        print(f"{partition:9s} {bank:20s} {reads / cycles * 100:10.1f}% {new / cycles * 100:7.1f}% "
              f"{slice_reads / slice_cycles * 100:12.1f}% {slice_new / slice_cycles * 100:8.1f}%")
        if counted:
            dump = counted.get(partition, {}).get(bank)
            if dump != {"reads": slice_reads, "new_words": slice_new, "core_cycles": slice_cycles}:
                fail(f"{partition}/{bank}: the dump gives {dump}, the probe {slice_reads} reads, "
                     f"{slice_new} new words in {slice_cycles} cycles")
    if counted:
        print("the slice agrees with the count from the gate-level dump")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--partitions", nargs="+", default=[f"u_lane{lane}" for lane in range(4)])
    parser.add_argument("--banks", nargs="+", default=["u_bank_even.u_macro", "u_bank_odd.u_macro"])
    commands = parser.add_subparsers(dest="command", required=True)
    counting = commands.add_parser("count", help="count the accesses in the dumps")
    counting.add_argument("--dump", nargs=3, action="append", required=True, metavar=("WINDOW", "VCD", "LOG"))
    counting.add_argument("--liberty", nargs=2, action="append", required=True, metavar=("CORNER", "LIB"))
    counting.add_argument("--judged", default="slow")
    counting.add_argument("--scope", default="rsmp_power_probe/u_bench/dut")
    counting.add_argument("--clock", default="core_clk")
    counting.add_argument("--listing", help="the partition's power listing, for the router's figures")
    counting.add_argument("--out", help="the counted figures as JSON")
    reading = commands.add_parser("use", help="read-port use from the log of scripts/sram_use_probe.sv")
    reading.add_argument("log")
    reading.add_argument("--count", help="the counted figures, whose busy window must agree with the slice")
    args = parser.parse_args()
    count(args) if args.command == "count" else use(args)


if __name__ == "__main__":
    main()
