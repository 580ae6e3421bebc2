#!/usr/bin/env python3
"""Write a short excerpt of a sign-off report: the verdict, each check's
status and its failing or open items, and the main figures."""
import json
import sys

FIGURES = ["synth_cells", "logic_cells", "placed_cells", "all_levels_cells", "die_width_um", "die_height_um",
           "utilisation_pct", "setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "clock_skew_ns",
           "port_skew_ns", "clock_slew_ps", "power_mw", "ir_drop_pct", "drc_violations", "router_violations",
           "lines_percent", "branches_percent", "mutants_percent", "control_mutants_percent",
           "bench_window_cycles", "bench_vectors", "bench_slips", "throughput_deficit"]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: signoff_excerpt.py REPORT.json OUT.txt")
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    lines = [f"{report['name']}: SIGNOFF {report['verdict']}"]
    for name, check in report["checks"].items():
        lines.append(f"{check['status'].upper():6} {name}")
        for item in check.get("items", []):
            if item["status"] not in ("pass", "n/a"):
                lines.append(f"         {item['status']} {item['name']}: {item.get('text', '')[:300]}")
    lines.append("")
    figures = report["figures"]
    for key in FIGURES:
        if key in figures:
            value = figures[key]
            lines.append(f"{key} = {round(value, 3) if isinstance(value, float) else value}")
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")


main()
