#!/usr/bin/env python3
"""Write copies of a good layout's DEF with spare-cell faults, one fault a
copy, for scripts/spare_cells.py to fail on."""

import argparse
import os
import re
import sys

CASES = ("output_wired", "input_real", "input_floating", "cluster_removed", "spare_removed", "flop_clock",
         "tie_overload", "master_changed", "unknown_master", "no_spares")


class Layout:
    """the COMPONENTS and NETS statements of a DEF, edited in place"""

    def __init__(self, text):
        self.parts = []
        self.sections = {}
        at = 0
        for name in ("COMPONENTS", "NETS"):
            match = re.compile(rf"^{name}\s+\d+\s*;\n(.*?)^END\s+{name}\b", re.S | re.M).search(text, at)
            if not match:
                sys.exit(f"make_bad.py: no {name} section")
            self.parts.append(text[at:match.start()])
            self.sections[name] = [part for part in re.split(r"(?<=;)\n", match.group(1)) if part.strip()]
            at = match.end(1)
        self.parts.append(text[at:])

    @property
    def text(self):
        pieces = [self.parts[0]]
        for name, tail in zip(("COMPONENTS", "NETS"), self.parts[1:]):
            statements = self.sections[name]
            pieces.append(f"{name} {len(statements)} ;\n")
            pieces.extend(statement.rstrip("\n") + "\n" for statement in statements)
            pieces.append(tail)
        return "".join(pieces)

    @staticmethod
    def name(statement):
        return statement.split(None, 2)[1]

    @staticmethod
    def connections(statement):
        head = statement.split(" + ")[0]
        return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)

    def find_net(self, test):
        for statement in self.sections["NETS"]:
            if test(self.name(statement), statement):
                return self.name(statement)
        sys.exit("make_bad.py: no net fits")

    def net(self, name):
        for at, statement in enumerate(self.sections["NETS"]):
            if self.name(statement) == name:
                return at
        sys.exit(f"make_bad.py: no net {name}")

    def disconnect(self, instance, pin, required=True):
        pattern = re.compile(rf"\s*\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)")
        nets = self.sections["NETS"]
        found = 0
        for at, statement in enumerate(nets):
            if instance in statement:
                nets[at], count = pattern.subn("", statement)
                found += count
        if required and found != 1:
            sys.exit(f"make_bad.py: {instance}/{pin} is on {found} nets")

    def connect(self, net, instance, pin):
        at = self.net(net)
        self.sections["NETS"][at] = self.sections["NETS"][at].replace(f"- {net} ", f"- {net} ( {instance} {pin} ) ", 1)

    def remove(self, instances):
        instances = set(instances)
        self.sections["COMPONENTS"] = [statement for statement in self.sections["COMPONENTS"]
                                       if self.name(statement) not in instances]
        nets = []
        for statement in self.sections["NETS"]:
            if self.name(statement) in instances:
                continue
            for instance, pin in self.connections(statement):
                if instance in instances:
                    statement = re.sub(rf"\s*\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)", "", statement)
            nets.append(statement)
        self.sections["NETS"] = nets

    def set_master(self, instance, master):
        components = self.sections["COMPONENTS"]
        for at, statement in enumerate(components):
            words = statement.split()
            if words[1] == instance:
                components[at] = statement.replace(f"- {instance} {words[2]} ", f"- {instance} {master} ", 1)
                return
        sys.exit(f"make_bad.py: no component {instance}")

    def spares(self, prefix="spare_"):
        return sorted(self.name(statement) for statement in self.sections["COMPONENTS"]
                      if self.name(statement).startswith(prefix))


def real_net(layout):
    """a plain signal net between ordinary cells"""
    def test(name, statement):
        connections = layout.connections(statement)
        return (not name.startswith("spare_") and "+ USE SIGNAL" in statement and len(connections) >= 2
                and all(instance != "PIN" and not instance.startswith("spare_") for instance, _ in connections))
    return layout.find_net(test)


def make_case(text, case, cluster):
    layout = Layout(text)
    spares = layout.spares()
    if not spares:
        sys.exit("make_bad.py: the layout has no spare cell")
    first = re.match(r"(spare_x\d+_y\d+)_", spares[0]).group(1)

    if case == "output_wired":
        layout.connect(real_net(layout), f"{first}_inv_0", "Y")
    elif case == "input_real":
        layout.disconnect(f"{first}_nand2_0", "A")
        layout.connect(real_net(layout), f"{first}_nand2_0", "A")
    elif case == "input_floating":
        layout.disconnect(f"{first}_buf_0", "A")
    elif case == "cluster_removed":
        members = layout.spares(f"{cluster}_")
        if not members:
            sys.exit(f"make_bad.py: no cluster {cluster}")
        layout.remove(members)
    elif case == "spare_removed":
        layout.remove([f"{first}_mux2_0"])
    elif case == "flop_clock":
        clock = layout.find_net(lambda name, statement: "+ USE CLOCK" in statement)
        layout.disconnect(f"{first}_flop_0", "CLK", required=False)
        layout.connect(clock, f"{first}_flop_0", "CLK")
    elif case == "tie_overload":
        # every load of the cluster's second tie onto its first
        second = layout.sections["NETS"][layout.net(f"{first}_low_1")]
        loads = [connection for connection in layout.connections(second) if connection[0] != f"{first}_tie_1"]
        for instance, pin in loads:
            layout.disconnect(instance, pin)
            layout.connect(f"{first}_low_0", instance, pin)
    elif case == "master_changed":
        layout.set_master(f"{first}_nand2_0", "sg13g2_nand2_2")
    elif case == "unknown_master":
        layout.set_master(f"{first}_nor2_0", "spare_nor2_unknown")
    elif case == "no_spares":
        layout.remove(spares)
    return layout.text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("good", help="DEF of a layout with spare cells")
    parser.add_argument("out", help="folder for CASE.def")
    parser.add_argument("--cluster", required=True, help="the cluster that cluster_removed takes out")
    args = parser.parse_args()

    with open(args.good) as handle:
        text = handle.read()
    os.makedirs(args.out, exist_ok=True)
    for case in CASES:
        with open(os.path.join(args.out, f"{case}.def"), "w") as out:
            out.write(f"# generated by tests/cases/spare_cells/make_bad.py from {args.good}: {case}\n")
            out.write(make_case(text, case, args.cluster))
        print(f"{args.out}/{case}.def")


if __name__ == "__main__":
    main()
