#!/usr/bin/env python3
"""Put the routes of the touched nets, made in a scratch database, into the ECO's DEF."""
import argparse
import re
import sys

ALLOWED_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}


def fail(message):
    sys.exit(f"FAIL splice_routes: {message}")


def sections(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match


def entries(body):
    """Entries of a DEF section, keyed by name, each with its full text."""
    found = {}
    order = []
    for match in re.finditer(r"^    - (\S+)(.*?;)\n", body, re.S | re.M):
        found[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return found, order


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the ECO's DEF, touched nets without wires")
    parser.add_argument("scratch", help="the scratch database's DEF with the touched nets routed")
    parser.add_argument("nets", help="the touched nets, one a line")
    parser.add_argument("out", help="DEF to write")
    parser.add_argument("--freed", help="held nets that the scratch database routed again, one a line")
    args = parser.parse_args()

    base = open(args.base).read()
    scratch = open(args.scratch).read()
    touched = [line.strip() for line in open(args.nets) if line.strip()]
    if not touched:
        fail("no touched nets listed")
    freed = [line.strip() for line in open(args.freed) if line.strip()] if args.freed else []

    base_nets = sections(base, "NETS")
    base_entries, base_order = entries(base_nets.group(2))
    scratch_entries, _ = entries(sections(scratch, "NETS").group(2))
    if int(base_nets.group(1)) != len(base_order):
        fail(f"NETS declares {base_nets.group(1)} nets, read {len(base_order)}")

    for name in touched + freed:
        if name not in base_entries or name not in scratch_entries:
            fail(f"net {name} missing from the base or the scratch DEF")
        old = base_entries[name]
        new = scratch_entries[name]
        if "+ ROUTED" in old and name not in freed:
            fail(f"net {name} still has wires in the base")
        if connections(old) != connections(new):
            fail(f"net {name} has other pins in the scratch DEF")
        if len(connections(new)) > 1 and "+ ROUTED" not in new:
            fail(f"net {name} was not routed")
        layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", new))
        if not layers <= ALLOWED_LAYERS:
            fail(f"net {name} uses {sorted(layers - ALLOWED_LAYERS)}")
        base_entries[name] = new

    # vias that the router made in the scratch database
    base_vias = sections(base, "VIAS")
    scratch_vias = sections(scratch, "VIAS")
    vias, via_order = entries(base_vias.group(2))
    new_vias, new_via_order = entries(scratch_vias.group(2))
    added = [name for name in new_via_order if name not in vias]
    for name in via_order:
        if name in new_vias and new_vias[name] != vias[name]:
            fail(f"via {name} differs between the base and the scratch DEF")
    via_body = "".join(vias[name] for name in via_order) + "".join(new_vias[name] for name in added)

    nets_body = "".join(base_entries[name] for name in base_order)
    out = base[:base_nets.start(2)] + nets_body + base[base_nets.end(2):]
    vias_match = sections(out, "VIAS")
    out = (out[:vias_match.start(1)] + str(len(via_order) + len(added)) + out[vias_match.end(1):vias_match.start(2)]
           + via_body + out[vias_match.end(2):])
    with open(args.out, "w") as handle:
        handle.write(out)
    print(f"{args.out}: {len(touched)} touched and {len(freed)} freed nets routed in the scratch database, "
          f"{len(added)} vias added")


if __name__ == "__main__":
    main()
