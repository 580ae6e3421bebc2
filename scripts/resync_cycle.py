#!/usr/bin/env python3
"""Cycles of the epoch pulses in the RTL, against the specification and the model.

The log is a run of scripts/resync_probe.sv. The specification's cycles are
judged on every pulse of the run: a strobe armed in the strobe register in
cycle t is a resync pulse in the sync register in t + 2 and in the lanes'
epoch_sync registers in t + 4, and a rollover in cycle s is in the lanes in
s + 3. The counter reads 0 in the cycle that starts at the second core edge
sampling core_rst_n high, and that 0 sends no pulse. The lanes' resync
indices and the epoch indices from the first resync on must be the model's.
The model's counter restarts one cycle after the RTL's after a core reset,
so its pulses before the first resync are printed and not compared.

The pilot command prints where the RTL's pilot generator (a run with
+pilot_trace) and the model's differ, as a trace, and judges nothing.
"""

import argparse
import importlib
import json
import os
import re
import sys

PROBE = re.compile(r"^PROBE (\d+) (.*)$")
KINDS = [
    ("release", re.compile(r"^core_reset_n released count (\d+)$")),
    ("strobe", re.compile(r"^strobe_q 1 count (\d+) resync_arm ([01])$")),
    ("event", re.compile(r"^sync_event 1 count (\d+)$")),
    ("rollover", re.compile(r"^rollover 1 count (\d+)$")),
    ("sync", re.compile(r"^sync (01|11)$")),
    ("partition", re.compile(r"^partition_epoch_sync (01|11) \1 \1 \1$")),
    ("lanes", re.compile(r"^lane_epoch_sync (01|11) \1 \1 \1$")),
]
PILOT = re.compile(r"^PILOT (\d+) lane ([0-3]) generator ([0-9a-f]{4}) epoch ([01])$")
EXIT = re.compile(r"^simulator exit (\d+)$")

# core cycles from the read side forming an index to the pilot taking it
PILOT_LAG = 12


def read_log(path):
    lines = {name: {} for name, _ in KINDS}
    pilot = {}
    status = None
    for text in open(path):
        text = text.strip()
        if text.startswith("PROBE "):
            match = PROBE.match(text)
            parsed = None
            for name, pattern in KINDS:
                found = pattern.match(match.group(2)) if match else None
                if found:
                    parsed = (name, int(match.group(1)), found.groups())
                    break
            if parsed is None:
                raise ValueError(f"unparsed line {text!r}")
            name, cycle, values = parsed
            if cycle in lines[name]:
                raise ValueError(f"two {name} lines in cycle {cycle}")
            lines[name][cycle] = values
        elif text.startswith("PILOT "):
            match = PILOT.match(text)
            if not match:
                raise ValueError(f"unparsed line {text!r}")
            pilot[(int(match.group(1)), int(match.group(2)))] = (int(match.group(3), 16), match.group(4) == "1")
        elif EXIT.match(text):
            status = int(EXIT.match(text).group(1))
    return lines, pilot, status


def first_edge_at_or_after(time_ps, clock):
    index = max(0, -(-(time_ps - clock["first_edge_ps"]) // clock["period_ps"]))
    return index, clock["first_edge_ps"] + index * clock["period_ps"]


def judge_specification(lines, case):
    problems = []
    explained = {"sync": set(), "partition": set(), "lanes": set()}

    # counter start after each core reset
    clock = case["clocks"]["core_clk"]
    for _, release_ps in case["resets"]["core_rst_n"]:
        edge, edge_ps = first_edge_at_or_after(release_ps, clock)
        if edge_ps == release_ps:
            problems.append(f"core_rst_n rises on core edge {edge}, the case gives no release cycle")
            continue
        start = edge + 1
        if lines["release"].get(start) != ("0",):
            problems.append(f"core_rst_n rises before edge {edge}: the counter should read 0 from cycle {start}, "
                            f"the probe gives releases {sorted(lines['release'].items())}")
        if start in lines["rollover"]:
            problems.append(f"the counter's first 0 after the core reset, cycle {start}, sends a rollover pulse")
        print(f"core reset: core_rst_n rises at {release_ps} ps, first sampled high by edge {edge}, "
              f"counter 0 from cycle {start}")

    # armed strobes and rollovers to the lanes
    armed = sorted(cycle for cycle, (_, arm) in lines["strobe"].items() if arm == "1")
    paths = [(cycle, "11", 2) for cycle in armed] + [(cycle, "01", 1) for cycle in sorted(lines["rollover"])]
    paths = [path for path in sorted(paths) if path[0] + 4 < case["run_cycles"]]
    for cycle, code, to_sync in paths:
        name = "armed strobe" if code == "11" else "rollover"
        found = []
        if code == "11" and cycle + 1 not in lines["event"]:
            found.append(f"{name} in cycle {cycle}: no sync_event in {cycle + 1}")
        for offset, stage in enumerate(["sync", "partition", "lanes"]):
            at = cycle + to_sync + offset
            if lines[stage].get(at) != (code,):
                found.append(f"{name} in cycle {cycle}: {stage} should hold {code} in {at}, "
                             f"holds {lines[stage].get(at)}")
            explained[stage].add(at)
        if not found:
            print(f"{name} in cycle {cycle}: sync register {cycle + to_sync}, lanes {cycle + to_sync + 2}")
        problems += found
    for stage, cycles in explained.items():
        stray = sorted(set(lines[stage]) - cycles)
        if stray:
            problems.append(f"{stage} holds a pulse that no strobe or rollover explains in cycles {stray}")
    if not armed:
        problems.append("the run has no armed strobe")
    return problems


def judge_model(lines, simulation, model):
    problems = []
    end = simulation.cycles - model.DECISION_MARGIN
    resync_rtl = sorted(cycle for cycle, (code,) in lines["lanes"].items() if code == "11" and cycle < end)
    resync_model = sorted(cycle for cycle in simulation.resync_cycles if cycle < end)
    if not resync_model:
        return ["the model has no resync in the case"]
    if resync_rtl != resync_model:
        problems.append(f"lanes' resync indices {resync_rtl}, the model's {resync_model}")
    else:
        print(f"resync indices {resync_rtl} in the RTL and the model")

    first = resync_model[0]
    epoch_model = sorted(cycle + model.SYNC_TO_EPOCH for cycle, code in enumerate(simulation.sync)
                         if code == model.SYNC_ROLLOVER and cycle + model.SYNC_TO_EPOCH < end)
    epoch_rtl = sorted(cycle for cycle, (code,) in lines["lanes"].items() if code == "01" and cycle < end)
    compared_model = [cycle for cycle in epoch_model if cycle > first]
    compared_rtl = [cycle for cycle in epoch_rtl if cycle > first]
    if compared_rtl != compared_model:
        problems.append(f"epoch indices after the first resync {compared_rtl}, the model's {compared_model}")
    else:
        print(f"epoch indices after the first resync {compared_rtl} in the RTL and the model")
    print(f"not compared, before the first resync: epoch indices {[c for c in epoch_rtl if c <= first]} in the RTL, "
          f"{[c for c in epoch_model if c <= first]} in the model")

    loaded = [(cycle, text) for cycle, text in simulation.events if text.startswith("resync pulse")]
    for cycle, text in loaded:
        load = int(text.split()[-1])
        event = lines["event"].get(cycle + 1)
        strobe = lines["strobe"].get(cycle)
        if event != (str(load),):
            problems.append(f"model {text!r} in cycle {cycle}: the RTL's counter reads {event} in {cycle + 1}")
        print(f"cycle {cycle}: model {text}, RTL strobe register at count {strobe[0] if strobe else None}")
    return problems


def pilot_trace(pilot, simulation_class, case_dir, model):
    states = {}
    step = simulation_class._lane_step

    def traced(self, side, t):
        step(self, side, t)
        if self.running[side.lane][t]:
            epoch = t >= model.SYNC_TO_EPOCH and self.sync[t - model.SYNC_TO_EPOCH] == model.SYNC_ROLLOVER
            states[(t, side.lane)] = (side.generator, epoch)

    simulation_class._lane_step = traced
    simulation, _ = model.simulate(case_dir)
    differ = []
    for (cycle, lane), (state, epoch) in sorted(pilot.items()):
        index = cycle - PILOT_LAG
        if (index, lane) not in states:
            continue
        # the RTL's generator runs one chip ahead of the newest tap, so it holds the model's state of the index
        model_state, model_epoch = states[(index, lane)]
        if epoch != model_epoch or (not epoch and state != model_state):
            differ.append(index)
    spans = []
    for index in sorted(set(differ)):
        if spans and index == spans[-1][1] + 1:
            spans[-1][1] = index
        else:
            spans.append([index, index])
    print(f"pilot: {len(pilot)} lane indices traced, {len(differ)} differ, in read indices {spans}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=["check", "pilot"])
    parser.add_argument("log")
    parser.add_argument("--case", required=True, help="the case folder of the run")
    parser.add_argument("--model", default="model", help="folder of the reference model")
    arguments = parser.parse_args()

    sys.path.insert(0, os.path.abspath(arguments.model))
    model = importlib.import_module("rsmp_model")
    try:
        lines, pilot, status = read_log(arguments.log)
        case = json.load(open(os.path.join(arguments.case, "case.json")))
    except (OSError, ValueError) as error:
        print(f"FAIL resync cycle: {error}")
        sys.exit(1)

    if arguments.command == "pilot":
        if not pilot:
            print("FAIL resync cycle: no PILOT lines, run the probe with +pilot_trace")
            sys.exit(1)
        pilot_trace(pilot, model.Simulation, arguments.case, model)
        return

    problems = []
    if status is None:
        problems.append("no simulator exit line")
    elif status != 0:
        problems.append(f"simulator exit {status}")
    problems += judge_specification(lines, case)
    simulation, _ = model.simulate(arguments.case)
    problems += judge_model(lines, simulation, model)
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FAIL resync cycle: {len(problems)} problems")
        sys.exit(1)
    print("PASS resync cycle: every pulse in the specification's cycle, resyncs in the model's")


if __name__ == "__main__":
    main()
