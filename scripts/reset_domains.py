#!/usr/bin/env python3
"""Lists every register that an asynchronous reset clears in the fan-in of a
register that the same reset does not clear, and compares the list with the
judged one."""

import argparse
import itertools
import json
import pathlib
import re
import subprocess
import sys
import time
from collections import defaultdict

RESETS = ["core_rst_n", "hresetn", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n"]
LANES = "0123"
PATTERNS = 1 << len(RESETS)
ALL = (1 << PATTERNS) - 1
GATES = {"$_AND_", "$_OR_", "$_XOR_", "$_NOT_", "$_MUX_", "$_BUF_", "$_NAND_", "$_NOR_", "$_XNOR_", "$_ANDNOT_", "$_ORNOT_"}
FLOPS = {"$aldff", "$dff"}
CLOCK_GATE = "rsmp_clock_gate"
MACRO = "rsmp_sram_2p"

# the wrappers are black boxes, but the frontend still checks the kit cells
# they instantiate, so these declare the cells' ports and nothing else
KIT_PORTS = """module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
endmodule
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input [7:0] A_ADDR, A_BIST_ADDR, input [31:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM, output [31:0] A_DOUT,
  input B_CLK, B_MEN, B_WEN, B_REN, B_DLY, B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
  input [7:0] B_ADDR, B_BIST_ADDR, input [31:0] B_DIN, B_BM, B_BIST_DIN, B_BIST_BM, output [31:0] B_DOUT
);
endmodule
"""

ENTRY = re.compile(r"^(\S+)\s*\|\s*(\S+)\s*\|\s*(\S+)\s*\|\s*(.*)$")
BRACES = re.compile(r"\{([^{}]+)\}")
CITATION = re.compile(r"\((specification|interface|integration|verification|design review), [^)]+\)")


class Failure(Exception):
    pass


def run_yosys(args, files, top):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    kit = out / "kit_ports.sv"
    kit.write_text(KIT_PORTS)
    netlist = out / "flat.json"
    netlist.unlink(missing_ok=True)
    script = out / "flatten.ys"
    script.write_text("\n".join([
        f"read_slang -j 1 {kit} {' '.join(files)} --top {top} --blackboxed-module {CLOCK_GATE} --blackboxed-module {MACRO}",
        f"hierarchy -top {top}",
        "flatten",
        "attrmap -remove src",
        "techmap t:$aldff t:$dff %u %n",
        "opt_clean",
        f"write_json {netlist}",
    ]) + "\n")
    log = out / "yosys.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run([args.yosys, "-q", "-s", str(script)], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"yosys did not run: {error}")
    if result.returncode != 0 or not netlist.exists():
        tail = log.read_text().strip().splitlines()[-5:]
        raise Failure(f"yosys exit {result.returncode}, see {log}: " + " / ".join(tail))
    with open(netlist) as handle:
        design = json.load(handle)
    if top not in design.get("modules", {}):
        raise Failure(f"{netlist} holds no module {top}")
    return design["modules"][top]


def register_name(cell):
    if "$driver$" not in cell:
        raise Failure(f"register cell {cell} is not named after the value it drives")
    path, name = cell.split("$driver$", 1)
    path = path.replace("$flatten", "").replace("\\", "")
    name = re.sub(r"(\[\d+\])+$", "", name)
    return (path + name).lstrip(".")


def parameter(value):
    return int(value, 2) if isinstance(value, str) else int(value)


class Netlist:
    def __init__(self, module):
        self.driver = {}
        self.flops = []
        self.receivers = []
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if port["direction"] == "input" and isinstance(bit, int):
                    self.driver[bit] = ("port", name)
        for name, cell in module["cells"].items():
            kind = cell["type"]
            pins = cell["connections"]
            if kind in GATES:
                self.driver[pins["Y"][0]] = ("gate", kind, pins)
            elif kind in FLOPS:
                self.add_register(name, cell)
            elif kind == CLOCK_GATE:
                self.driver[pins["gclk"][0]] = ("clock_gate", name, pins)
            elif kind == MACRO:
                for bit in pins["read_data"]:
                    self.driver[bit] = ("macro", name)
                for pin in ("write_en", "write_addr", "write_data", "read_en", "read_addr"):
                    group = f"{name}.{pin}"
                    for index, bit in enumerate(pins[pin]):
                        self.receivers.append({"group": group, "bit": index, "data": [bit],
                                               "clock": pins["write_clk" if pin.startswith("write") else "read_clk"][0],
                                               "load": None})
            else:
                raise Failure(f"cell {name} of type {kind} is not modelled")

    def add_register(self, cell_name, cell):
        pins = cell["connections"]
        params = cell["parameters"]
        group = register_name(cell_name)
        width = parameter(params["WIDTH"])
        for index in range(width):
            flop = {"group": group, "bit": index, "cell": cell_name, "clock": pins["CLK"][0], "d": pins["D"][index],
                    "load": None}
            if cell["type"] == "$aldff":
                value = pins["AD"][index]
                if value not in ("0", "1"):
                    raise Failure(f"{group}[{index}] loads a non-constant value asynchronously")
                flop["load"] = pins["ALOAD"][0]
                flop["active"] = parameter(params["ALOAD_POLARITY"])
                flop["value"] = int(value)
            self.driver[pins["Q"][index]] = ("flop", len(self.flops))
            self.flops.append(flop)


class Resets:
    """Values of reset nets over every pattern of asserted resets, one bit per pattern."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {}
        self.asserted = [sum(1 << pattern for pattern in range(PATTERNS) if pattern >> index & 1)
                         for index in range(len(RESETS))]

    def clear_mask(self, flop):
        if flop["load"] is None:
            return 0
        ones, known = self.value(flop["load"], flop)
        if known != ALL:
            raise Failure(f"reset of {flop['group']}[{flop['bit']}] is not decided by the reset ports with test_mode at 0")
        mask = ones if flop["active"] else ALL & ~ones
        if mask & 1:
            raise Failure(f"{flop['group']}[{flop['bit']}] is held in reset with no reset asserted")
        return mask

    def release_value(self, flop):
        # a register with a constant D, or fed by such a register on the same
        # reset, passes its reset on at once and is released later, as the
        # reset synchronizers and the partitions' release registers do
        if flop["load"] is None:
            return None
        released = 1 - flop["value"]
        source = self.netlist.driver.get(flop["d"])
        if flop["d"] == str(released):
            return released
        if source and source[0] == "flop":
            upstream = self.netlist.flops[source[1]]
            if upstream["load"] == flop["load"] and self.release_value(upstream) == released:
                return released
        return None

    def value(self, bit, owner):
        if bit in ("0", "1"):
            return (ALL if bit == "1" else 0), ALL
        if bit in self.values:
            return self.values[bit]
        expanded = set()
        stack = [bit]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            source = self.netlist.driver.get(net)
            inputs = []
            if source and source[0] == "gate":
                inputs = [source[2][pin][0] for pin in ("A", "B", "S") if pin in source[2]]
            elif source and source[0] == "flop":
                flop = self.netlist.flops[source[1]]
                if flop["load"] is not None and self.release_value(flop) is not None:
                    inputs = [flop["load"]]
            pending = [item for item in inputs if isinstance(item, int) and item not in self.values]
            if pending:
                if net in expanded:
                    raise Failure(f"reset of {owner['group']}[{owner['bit']}] passes a loop")
                expanded.add(net)
                stack.extend(pending)
                continue
            stack.pop()
            self.values[net] = self.evaluate(net, source, owner)
        return self.values[bit]

    def evaluate(self, net, source, owner):
        if source is None:
            return 0, 0
        if source[0] == "port":
            if source[1] in RESETS:
                return ALL & ~self.asserted[RESETS.index(source[1])], ALL
            if source[1] == "test_mode":
                return 0, ALL
            return 0, 0
        if source[0] == "flop":
            flop = self.netlist.flops[source[1]]
            released = self.release_value(flop)
            if released is None:
                raise Failure(f"reset of {owner['group']}[{owner['bit']}] comes from register {flop['group']}, "
                              "which is not a reset synchronizer")
            ones, known = self.get(flop["load"])
            active = ones if flop["active"] else ALL & ~ones
            if known != ALL:
                return 0, 0
            reset_ones = ALL if flop["value"] else 0
            released_ones = ALL if released else 0
            return (active & reset_ones) | (~active & released_ones & ALL), ALL
        if source[0] != "gate":
            raise Failure(f"reset of {owner['group']}[{owner['bit']}] passes a {source[0]} output")
        kind, pins = source[1], source[2]
        a = self.get(pins["A"][0])
        b = self.get(pins["B"][0]) if "B" in pins else None
        if kind == "$_NOT_":
            return invert(a)
        if kind == "$_BUF_":
            return a
        if kind == "$_MUX_":
            s = self.get(pins["S"][0])
            ones = (s[0] & b[0]) | (~s[0] & s[1] & a[0]) | (~s[1] & a[0] & b[0])
            known = (s[1] & s[0] & b[1]) | (s[1] & ~s[0] & a[1]) | (~s[1] & a[1] & b[1] & ~(a[0] ^ b[0]))
            return ones & ALL, known & ALL
        if kind in ("$_ANDNOT_", "$_ORNOT_"):
            b = invert(b)
        if kind in ("$_AND_", "$_NAND_", "$_ANDNOT_"):
            result = a[0] & b[0], (a[1] & b[1]) | (a[1] & ~a[0]) | (b[1] & ~b[0])
        elif kind in ("$_OR_", "$_NOR_", "$_ORNOT_"):
            result = a[0] | b[0], (a[1] & b[1]) | a[0] | b[0]
        else:
            known = a[1] & b[1]
            result = (a[0] ^ b[0]) & known, known
        result = result[0] & ALL, result[1] & ALL
        return invert(result) if kind in ("$_NAND_", "$_NOR_", "$_XNOR_") else result

    def get(self, bit):
        if bit in ("0", "1"):
            return (ALL if bit == "1" else 0), ALL
        if bit in ("x", "z"):
            return 0, 0
        return self.values[bit]


def invert(value):
    return ALL & ~value[0] & value[1], value[1]


class Cones:
    """Source classes (register group and clear mask) reaching a net through logic alone."""

    def __init__(self, netlist, masks, classes):
        self.netlist = netlist
        self.masks = masks
        self.classes = classes
        self.memo = {}
        self.keys = []
        self.empty = frozenset()

    def source_class(self, key):
        if key not in self.classes:
            self.classes[key] = len(self.classes)
            self.keys.append(key)
        return self.classes[key]

    def of(self, bit):
        if not isinstance(bit, int):
            return self.empty
        if bit in self.memo:
            return self.memo[bit]
        expanded = set()
        stack = [bit]
        while stack:
            net = stack[-1]
            if net in self.memo:
                stack.pop()
                continue
            source = self.netlist.driver.get(net)
            if source and source[0] == "gate":
                inputs = self.data_inputs(source)
                pending = [item for item in inputs if isinstance(item, int) and item not in self.memo]
                if pending:
                    if net in expanded:
                        raise Failure(f"combinational loop through net {net}")
                    expanded.add(net)
                    stack.extend(pending)
                    continue
                found = set()
                for item in inputs:
                    if isinstance(item, int):
                        found |= self.memo[item]
                self.memo[net] = frozenset(found)
            elif source and source[0] == "flop":
                flop = self.netlist.flops[source[1]]
                self.memo[net] = frozenset([self.source_class((flop["group"], self.masks[source[1]]))])
            elif source and source[0] == "port" and source[1] in RESETS:
                index = RESETS.index(source[1])
                mask = sum(1 << pattern for pattern in range(PATTERNS) if pattern >> index & 1)
                self.memo[net] = frozenset([self.source_class((source[1], mask))])
            elif source and source[0] == "clock_gate":
                raise Failure(f"gated clock of {source[1]} is used as data")
            else:
                self.memo[net] = self.empty
            stack.pop()
        return self.memo[bit]

    def data_inputs(self, source):
        pins = source[2]
        if source[1] == "$_MUX_" and self.netlist.driver.get(pins["S"][0]) == ("port", "test_mode"):
            return [pins["A"][0]]
        return [pins[pin][0] for pin in ("A", "B", "S") if pin in pins]

    def clock_enables(self, bit):
        """Enable nets of the clock gates between a register's clock pin and its clock port."""
        enables = []
        while isinstance(bit, int):
            source = self.netlist.driver.get(bit)
            if source is None or source[0] == "port":
                return enables
            if source[0] != "clock_gate":
                raise Failure(f"clock net {bit} is driven by a {source[0]}, not by a port or a clock gate")
            pins = source[2]
            enables += [pins["enable"][0], pins["test_enable"][0]]
            bit = pins["clk"][0]
        return enables


def minimal_patterns(mask):
    patterns = [pattern for pattern in range(PATTERNS) if mask >> pattern & 1]
    return [pattern for pattern in patterns
            if not any(other != pattern and other & pattern == other for other in patterns)]


def pattern_name(pattern):
    return "+".join(name for index, name in enumerate(RESETS) if pattern >> index & 1)


def find_crossings(module):
    netlist = Netlist(module)
    resets = Resets(netlist)
    masks = [resets.clear_mask(flop) for flop in netlist.flops]
    classes = {}
    cones = Cones(netlist, masks, classes)

    receivers = [(flop, masks[index], [flop["d"]]) for index, flop in enumerate(netlist.flops)]
    receivers += [(item, 0, item["data"]) for item in netlist.receivers]
    widths = defaultdict(int)
    crossings = defaultdict(set)
    for item, mask, data in receivers:
        widths[item["group"]] += 1
        reached = set()
        for bit in data + cones.clock_enables(item["clock"]):
            reached |= cones.of(bit)
        for source in reached:
            group, source_mask = cones.keys[source]
            for pattern in minimal_patterns(source_mask & ~mask & ALL):
                crossings[(item["group"], group, pattern_name(pattern))].add((item.get("cell"), item["bit"]))
    cleared = sum(1 for mask in masks if mask)
    summary = f"{len(netlist.flops)} register bits ({cleared} with a reset), {len(netlist.receivers)} macro input bits"
    return {key: (widths[key[0]], len(bits)) for key, bits in crossings.items()}, summary


def read_list(path):
    entries = []
    failures = []
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"judged list: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = ENTRY.match(line)
        if not match:
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
        receiver, source, reset, judgement = match.groups()
        judgement = judgement.strip()
        entry = {"line": number, "key": (receiver, source, reset), "keys": expand((receiver, source, reset)),
                 "judgement": judgement}
        if not judgement:
            failures.append(f"{path}:{number}: no judgement for {receiver} | {source} | {reset}")
        elif judgement.startswith("UNJUDGED:"):
            failures.append(f"{path}:{number}: unjudged {receiver} | {source} | {reset}")
        elif not CITATION.search(judgement):
            failures.append(f"{path}:{number}: judgement cites no document section for {receiver} | {source} | {reset}")
        entries.append(entry)
    if not entries:
        raise Failure(f"{path} lists no crossing")
    return entries, failures


def expand(key):
    """Concrete entries: "*" is the lane digit, and a group in braces takes each of its choices in turn,
    the same choice wherever the same group appears."""
    groups = sorted({group for field in key for group in BRACES.findall(field)})
    keys = []
    for choice in itertools.product(*[group.split(",") for group in groups]):
        picked = dict(zip(groups, choice))
        chosen = tuple(BRACES.sub(lambda match: picked[match.group(1)], field) for field in key)
        if any("*" in field for field in chosen):
            keys += [tuple(field.replace("*", lane) for field in chosen) for lane in LANES]
        else:
            keys.append(chosen)
    return keys


def compare(found, entries, path):
    failures = []
    listed = {}
    for entry in entries:
        for key in entry["keys"]:
            if key in listed:
                failures.append(f"{path}:{entry['line']}: {' | '.join(key)} is listed again (line {listed[key]['line']})")
            listed[key] = entry
    for key in sorted(found):
        if key not in listed:
            width, bits = found[key]
            failures.append(f"unlisted crossing {' | '.join(key)} (width {width}, {bits} bits reached)")
    for key, entry in sorted(listed.items(), key=lambda item: item[1]["line"]):
        if key not in found:
            failures.append(f"{path}:{entry['line']}: listed crossing {' | '.join(key)} no longer occurs")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="designs/rsmp_top.json")
    parser.add_argument("--files", help="file list in place of the design's, one a line")
    parser.add_argument("--list", required=True, help="the judged crossings")
    parser.add_argument("--out", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    start = time.monotonic()
    try:
        design = json.load(open(args.design))
        top = design["top"]
        if args.files:
            files = [line.strip() for line in open(args.files) if line.strip()]
        else:
            root = pathlib.Path(args.design).resolve().parent.parent
            files = [str(root / name) for name in design["files"]]
        missing = [name for name in files if not pathlib.Path(name).is_file()]
        if missing:
            raise Failure(f"missing RTL: {' '.join(missing)}")
        entries, failures = read_list(args.list)
        found, summary = find_crossings(run_yosys(args, files, top))
        if not found:
            raise Failure("no crossing found, so the netlist was not read as expected")
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"FAIL reset domains: {error}")
        sys.exit(1)

    report = pathlib.Path(args.out) / "crossings.txt"
    report.write_text("".join(f"{' | '.join(key)} | width {width}, {bits} bits reached\n"
                              for key, (width, bits) in sorted(found.items())))
    failures += compare(found, entries, args.list)
    print(f"{summary}: {len(found)} crossings, {len(entries)} listed entries, in {time.monotonic() - start:.0f} s")
    print(f"crossings written to {report}")
    for failure in failures:
        print(f"FAIL reset domains: {failure}")
    if failures:
        print(f"FAIL reset domains: {len(failures)} failures, {len(found)} crossings")
        sys.exit(1)
    print(f"PASS reset domains: {len(found)} crossings, every one judged")


if __name__ == "__main__":
    main()
