#!/usr/bin/env python3
"""Copy a netlist for eqcheck without the named output ports and fill in the job file.

Usage: eqcheck_prepare.py NETLIST OUT_NETLIST TEMPLATE OUT_JOB KEY=VALUE.. -- PORT..

LIBS and CLOCKS are lists and RESETS a list of active-low resets, all
separated by blanks; the other values are written as given.
"""

import re
import sys


def drop_ports(text, ports):
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("eqcheck_prepare: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"eqcheck_prepare: no ports {missing} in the netlist")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck_prepare: no output declaration of {port}")
    return text


def main():
    netlist, out_netlist, template, out_job = sys.argv[1:5]
    rest = sys.argv[5:]
    split = rest.index("--") if "--" in rest else len(rest)
    values = dict(item.split("=", 1) for item in rest[:split])
    for key in ("LIBS", "CLOCKS"):
        values[key] = ", ".join(f"'{word}'" for word in values[key].split())
    values["RESETS"] = ", ".join(f"{word}: 0" for word in values["RESETS"].split())
    ports = rest[split + 1:]

    with open(netlist) as source:
        text = source.read()
    with open(out_netlist, "w") as out:
        out.write(drop_ports(text, ports))

    with open(template) as source:
        job = source.read()
    for key, value in values.items():
        job = job.replace("@" + key + "@", value)
    left = re.findall(r"@\w+@", job)
    if left:
        sys.exit(f"eqcheck_prepare: no value for {left}")
    with open(out_job, "w") as out:
        out.write(job)


if __name__ == "__main__":
    main()
