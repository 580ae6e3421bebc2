#!/usr/bin/env python3
"""Flat timing of the top with its partitions' own netlists and parasitics,
one timer session for each mode and corner, at most --jobs at a time.

File arguments may hold {corner} and {mode}, which each session fills in.
The verdict of every session is its log's last FAIL or PASS line; a session
without one failed."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")


def run_session(args, mode, corner):
    name = f"{mode}_{corner}"
    fill = {"mode": mode, "corner": corner}
    environment = dict(os.environ,
                       FLAT_MODE=mode,
                       FLAT_CORNER=corner,
                       FLAT_TOP=args.top,
                       FLAT_INSTANCES=" ".join(args.instances),
                       FLAT_LIBS=" ".join(path for lib_corner, path in args.lib if lib_corner == corner),
                       FLAT_TOP_NETLIST=args.top_netlist,
                       FLAT_LANE_NETLIST=args.partition_netlist,
                       FLAT_TOP_SPEF=args.top_spef.format(**fill),
                       FLAT_LANE_SPEF=args.partition_spef.format(**fill),
                       FLAT_SDC=args.sdc.format(**fill),
                       FLAT_LANE_SDC=args.partition_sdc.format(**fill) if args.partition_sdc else "",
                       FLAT_OUT=os.path.join(args.out, name))
    log = os.path.join(args.out, f"{name}.log")
    with open(log, "w") as output:
        try:
            status = subprocess.run([args.timer, "-no_init", "-exit", SCRIPT], env=environment,
                                    stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    text = open(log).read()
    verdicts = re.findall(r"^(PASS|FAIL) flat timing.*$", text, re.M)
    lines = re.findall(r"^(?:PASS|FAIL) flat timing.*$", text, re.M)
    figures = {}
    for check, wns, tns in re.findall(r"^\S+ \S+ (setup|hold): WNS (\S+) ns, TNS (\S+) ns$", text, re.M):
        figures[check] = (float(wns), float(tns))
    for check, worst in re.findall(r"^\S+ \S+ (setup|hold): worst slack (\S+) ns$", text, re.M):
        figures[check] = figures.get(check, (0.0, 0.0)) + (float(worst),)
    passed = status == 0 and verdicts[-1:] == ["PASS"] and len(figures) == 2
    verdict = lines[-1] if lines else f"FAIL flat timing {mode} {corner}: no verdict, exit {status}, see {log}"
    if not passed and verdict.startswith("PASS"):
        verdict = f"FAIL flat timing {mode} {corner}: exit {status}, or figures missing, see {log}"
    boundary = re.findall(r"^\S+ \S+ (?:setup|hold) across the boundary: .*$", text, re.M)
    return name, passed, figures, verdict, boundary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", default="rsmp_top")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--partition-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--partition-sdc", help="the partition's own constraints, for its exceptions")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE",
                        help="Liberty of one corner, repeated for each file")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--timer", required=True, help="the timer's command, run as TIMER -no_init -exit SCRIPT")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    args.lib = [tuple(item.split("=", 1)) for item in args.lib]
    for corner in args.corners:
        if not any(lib_corner == corner for lib_corner, _ in args.lib):
            print(f"FAIL flat timing: no Liberty for the {corner} corner")
            sys.exit(1)

    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda session: run_session(args, *session), sessions))

    print(f"{'session':<12} {'setup WNS':>10} {'setup TNS':>10} {'worst':>8} {'hold WNS':>10} {'hold TNS':>10} {'worst':>8}")
    for name, passed, figures, verdict, _ in results:
        row = f"{name:<12}"
        for check in ("setup", "hold"):
            if check in figures and len(figures[check]) == 3:
                wns, tns, worst = figures[check]
                row += f" {wns:>10.3f} {tns:>10.3f} {worst:>8.3f}"
            else:
                row += f" {'-':>10} {'-':>10} {'-':>8}"
        print(row)
    for result in results:
        for line in result[4]:
            print(line)
    failed = [verdict for _, passed, _, verdict, _ in results if not passed]
    for verdict in failed:
        print(verdict)
    if failed:
        sys.exit(1)
    print(f"PASS flat timing: {len(results)} sessions")


if __name__ == "__main__":
    main()
