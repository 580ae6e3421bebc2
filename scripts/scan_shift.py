#!/usr/bin/env python3
"""Scan shift simulation through every chain of a netlist.

bench: write a testbench that holds the netlist in shift mode, shifts a
pseudo-random pattern through every chain and compares what leaves each
scan_out with what entered its scan_in one chain length earlier.
judge: read the simulation log and fail unless every chain was compared in
full, with no mismatch and no unknown bit.
"""

import argparse
import re
import sys

PERIOD_NS = 40
FILL_CYCLES = 64


def fail(message):
    print(f"FAIL scan shift: {message}")
    sys.exit(1)


def read_ports(netlist, top):
    text = open(netlist).read()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        fail(f"no module {top} in {netlist}")
    body = text[start.end():]
    body = body[: body.index("endmodule")]
    ports = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M)
    if not ports:
        fail(f"no port declarations in module {top}")
    return [(direction, int(msb) + 1 if msb else 1, name) for direction, msb, lsb, name in ports]


def read_chains(report):
    chains = {}
    try:
        lines = open(report).read().splitlines()
    except OSError as error:
        fail(f"cannot read the scan report {report}: {error}")
    in_table = False
    for line in lines:
        if line.startswith("chain") and "scan_in" in line and "length" in line:
            in_table = True
            continue
        if not in_table:
            continue
        if not line.strip():
            break
        match = re.match(r"^(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s+(\d+)", line)
        if not match:
            fail(f"unparsed line in the chain table of {report}: {line!r}")
        chain, bit_in, bit_out, length = (int(match.group(k)) for k in range(1, 5))
        if bit_in != bit_out:
            fail(f"chain {chain} runs from scan_in[{bit_in}] to scan_out[{bit_out}]")
        chains[bit_in] = length
    if not chains:
        fail(f"no chain table in {report}")
    return chains


def chain_lengths(args, width):
    lengths = read_chains(args.report)
    if args.partition_report:
        # partition K's chains are passed straight to the top's bits 4K to 4K + 3
        inner = read_chains(args.partition_report)
        per_partition = len(inner)
        for bit in range(width):
            if bit not in lengths:
                lengths[bit] = inner[bit % per_partition]
    missing = [bit for bit in range(width) if bit not in lengths]
    if missing:
        fail(f"no chain length for scan_in bits {missing}")
    extra = [bit for bit in lengths if bit >= width]
    if extra:
        fail(f"the report names chains {extra} beyond scan_in[{width - 1}:0]")
    return [lengths[bit] for bit in range(width)]


def write_bench(args):
    ports = read_ports(args.netlist, args.top)
    names = {name: (direction, width) for direction, width, name in ports}
    for needed in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if needed not in names:
            fail(f"{args.top} has no port {needed}")
    width = names["scan_in"][1]
    lengths = chain_lengths(args, width)
    clocks = [name for direction, _, name in ports if direction == "input" and name.endswith("clk")]
    if not clocks:
        fail(f"{args.top} has no clock input")

    lines = ["`timescale 1ns/1ps", "", f"module {args.bench};"]
    for direction, port_width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        vector = f" [{port_width - 1}:0]" if port_width > 1 else ""
        lines.append(f"  {kind}{vector} {name};")
    lines.append("")

    # every clock in phase at the tester's rate, resets inactive
    for name in clocks:
        lines.append(f"  initial begin {name} = 1'b0; forever #{PERIOD_NS // 2} {name} = ~{name}; end")
    for direction, _, name in ports:
        if direction != "input" or name in clocks or name == "scan_in":
            continue
        if name in ("scan_en", "test_mode") or name.endswith("rst_n") or name.endswith("resetn"):
            lines.append(f"  assign {name} = '1;")
        else:
            lines.append(f"  assign {name} = '0;")
    lines.append("")
    lines.append(f"  {args.top} dut (.*);")
    lines.append("")

    longest = max(lengths)
    cycles = 2 * longest + FILL_CYCLES
    length_list = ", ".join(str(length) for length in lengths)
    lines.append(f"""  int lengths [{width}] = '{{{length_list}}};
  logic [{width - 1}:0] pattern [{cycles}];
  int compared [{width}];
  int mismatches [{width}];
  int unknown [{width}];

  initial begin
    void'($urandom({args.seed}));
    foreach (pattern[t])
      pattern[t] = {{$urandom, $urandom}};
    foreach (lengths[k]) begin
      compared[k] = 0;
      mismatches[k] = 0;
      unknown[k] = 0;
    end
    scan_in = '0;

    // scan_in changes and scan_out is sampled at the falling edge
    for (int t = 0; t < {cycles}; t++) begin
      @(negedge {clocks[0]});
      foreach (lengths[k])
        if (t >= lengths[k]) begin
          compared[k]++;
          if ($isunknown(scan_out[k]))
            unknown[k]++;
          else if (scan_out[k] !== pattern[t - lengths[k]][k]) begin
            mismatches[k]++;
            if (mismatches[k] <= 3)
              $display("chain %0d shift %0d: scan_out %b, expected %b", k, t, scan_out[k],
                       pattern[t - lengths[k]][k]);
          end
        end
      scan_in = pattern[t];
    end

    foreach (lengths[k])
      $display("CHAIN %0d length %0d compared %0d mismatches %0d unknown %0d", k, lengths[k],
               compared[k], mismatches[k], unknown[k]);
    $display("SHIFT DONE %0d cycles", {cycles});
    $finish;
  end

endmodule""")
    with open(args.out, "w") as out:
        out.write(f"// generated by scripts/scan_shift.py from {args.netlist}\n")
        out.write("\n".join(lines) + "\n")
    print(f"{args.out}: {width} chains, longest {longest}, {cycles} shift cycles")


def judge(args):
    try:
        text = open(args.log).read()
    except OSError as error:
        fail(f"cannot read the simulation log {args.log}: {error}")
    # the expected chains come from the generated bench, not from the log
    try:
        declared = re.search(r"int lengths \[(\d+)\] = '\{([\d, ]+)\}", open(args.bench_file).read())
    except OSError as error:
        fail(f"cannot read the bench {args.bench_file}: {error}")
    if not declared:
        fail(f"no chain lengths in {args.bench_file}")
    expected = [int(word) for word in declared.group(2).split(",")]
    width = len(expected)
    rows = {}
    for match in re.finditer(r"^CHAIN (\d+) length (\d+) compared (\d+) mismatches (\d+) unknown (\d+)$",
                             text, re.M):
        rows[int(match.group(1))] = tuple(int(match.group(k)) for k in range(2, 6))
    if "SHIFT DONE" not in text:
        for line in text.splitlines()[-10:]:
            print(f"  {line}")
        fail(f"the simulation in {args.log} did not finish its shift")
    errors = []
    for chain in range(width):
        if chain not in rows:
            errors.append(f"chain {chain} not in the log")
            continue
        length, compared, mismatches, unknown = rows[chain]
        status = "ok"
        if length != expected[chain] or compared < length or mismatches or unknown:
            status = "FAIL"
            errors.append(f"chain {chain}: {compared} bits compared, {mismatches} mismatches, {unknown} unknown")
        print(f"chain {chain:2d}  length {length:4d}  compared {compared:5d}  "
              f"mismatches {mismatches:4d}  unknown {unknown:4d}  {status}")
    if errors:
        for error in errors:
            print(f"  {error}")
        fail(f"{len(errors)} of {width} chains")
    print(f"PASS scan shift: {width} chains, each shifted through twice its length")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench")
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--top", required=True)
    bench.add_argument("--report", required=True, help="the level's scan chain report")
    bench.add_argument("--partition-report", help="the partition's report, for chains that pass through")
    bench.add_argument("--bench", default="scan_shift_tb")
    bench.add_argument("--seed", type=int, default=1)
    bench.add_argument("--out", required=True)
    result = commands.add_parser("judge")
    result.add_argument("--log", required=True)
    result.add_argument("--bench-file", required=True, help="the bench that bench wrote")
    args = parser.parse_args()
    if args.command == "bench":
        write_bench(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
