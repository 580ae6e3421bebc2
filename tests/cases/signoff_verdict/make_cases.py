#!/usr/bin/env python3
"""Small sign-off reports, own-check results and a pending list for the
verdict of make signoff, each bad case named by what it gets wrong."""

import json
import pathlib
import sys

target = pathlib.Path(sys.argv[1])
target.mkdir(parents=True, exist_ok=True)


def report(name, verdict, failing=()):
    checks = {"lock": {"status": "n/a", "items": []},
              "slack": {"status": "pass", "items": [{"name": "setup/func/slow", "status": "pass", "text": ""}]},
              "drc": {"status": "pass", "items": [{"name": "M1.a", "status": "pass", "text": ""}]}}
    for check, item in failing:
        checks[check]["status"] = "open" if verdict == "OPEN" else "fail"
        checks[check]["items"].append({"name": item, "status": checks[check]["status"], "text": "planted"})
    return {"name": name, "verdict": verdict, "figures": {}, "checks": checks}


cases = {
    "lane_pass": report("rsmp_lane", "PASS"),
    "top_open_listed": report("rsmp_top", "OPEN", [("drc", "M1.b")]),
    "top_open_unlisted": report("rsmp_top", "OPEN", [("drc", "M2.a")]),
    "top_fail": report("rsmp_top", "FAIL", [("slack", "hold/shift/fast")]),
    "top_partial": report("rsmp_top", "PARTIAL"),
}
for name, content in cases.items():
    (target / f"{name}.json").write_text(json.dumps(content, indent=1) + "\n")

(target / "pending").write_text("rsmp_top:drc:M1.b        planted open item\n"
                                "rc_correlation           planted open own check\n")
(target / "own_good.status").write_text("check-scan-shift-lane 0\ncheck-rc-correlation 2\n")
(target / "own_failing.status").write_text("check-scan-shift-lane 2\ncheck-rc-correlation 2\n")
(target / "own_listed_passing.status").write_text("check-scan-shift-lane 0\ncheck-rc-correlation 0\n")
print(f"{target}: {len(cases)} reports, 3 own-check results, pending list")
