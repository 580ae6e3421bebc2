#!/usr/bin/env python3
"""Writes the compared test cases at each speed grade and checks that each keeps its decision."""

import argparse
import contextlib
import copy
import importlib.util
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rsmp_model as model  # noqa: E402
import stimulus  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_ROOT = os.path.join(ROOT, "tests", "cases")

# Lane periods are whole picoseconds, so at 6,667 ps one step is 150 ppm and
# the offsets of the 7.5 ns cases (133 and 667 ppm) can only be approached.
GRADES = {
    "133": {"core": 7500, "lanes": (7500, 7499, 7501, 7500), "contention": 7495, "fast": 7000,
            "folder": CASES_ROOT},
    "150": {"core": 6667, "lanes": (6667, 6666, 6668, 6667), "contention": 6663, "fast": 6223,
            "folder": os.path.join(CASES_ROOT, "grade_150")},
}

# The core reset's minimum is 16 cycles, 120 ns at 7.5 ns. Its need is set on
# hclk, so the cases keep 120 ns at a faster core clock, in more cycles.
CORE_RESET_CYCLES = 16
CORE_RESET_MINIMUM_PS = 120000
LANE_RESET_CYCLES = 8
HCLK_RESET_CYCLES = 4
HCLK_PERIOD = 20000

CORE_FIRST_EDGE = 5000
CORE_RELEASE_EDGE = 19
LANE_RELEASE = 60000
SEND_START = 100000
EPOCH_LENGTH = 1000
MARKER_LEAD = 250

# The epoch_minimum case writes EPOCH_LEN below its minimum before the counter
# first reaches 511, so every epoch lasts 512 cycles.
SHORT_EPOCH_WRITE = 100

# Taken, the locked EPOCH_LEN and EPOCH_LOAD writes of the resync case must
# move a rollover by this many cycles. SKEW_LIMIT 0 would set STATUS.SKEW,
# which only the bench reads, so it is not searched.
LOCKED_WRITE_SHIFT = 400
LOCKED_SKEW_LIMIT = 0
RESYNC_LOAD = 300
RESYNC_STROBE = 200

# the resets case's core reset moves the rollovers this much later in the epoch
RESET_EPOCH_SHIFT = 100

# The workload's idle window in core cycles, where power activity is dumped.
# The busy window is its stretch of tracking before it.
IDLE_WINDOW = (22900, 24900)

# The bench reads SLIPS, OVERFLOWS and UNDERFLOWS this many cycles before the
# end of a run, so no slip may be granted between then and the end.
COUNT_READ_LEAD = 250

# data offsets of every contention lane, tried in turn for the jump parities
CONTENTION_DATA_OFFSETS = (0, 1, -1)

# the rollover case's slip meets the sync register of this rollover
ROLLOVER_NUMBER = 3
ROLLOVER_RANGE = {}

GRADE = None


def use_grade(name):
    """Makes every builder and helper below work at the grade's periods."""
    global GRADE, CORE_PERIOD, CORE_RELEASE, CORE_RESET, CASES_DIR
    GRADE = name
    settings = GRADES[name]
    CORE_PERIOD = settings["core"]
    CORE_RELEASE = core_edge(CORE_RELEASE_EDGE) + CORE_PERIOD // 3
    CORE_RESET = max(CORE_RESET_CYCLES, math.ceil(CORE_RESET_MINIMUM_PS / CORE_PERIOD))
    CASES_DIR = settings["folder"]


@contextlib.contextmanager
def grade(name):
    saved = GRADE
    use_grade(name)
    try:
        yield GRADES[name]
    finally:
        use_grade(saved)


def lane_period(lane):
    return GRADES[GRADE]["lanes"][lane]


def ppm(period):
    """Frequency offset of a lane clock against the core clock."""
    return (CORE_PERIOD / period - 1.0) * 1e6


def core_edge(cycle):
    return CORE_FIRST_EDGE + cycle * CORE_PERIOD


def mid_cycle(cycle):
    """A time half a period after the edge that starts the cycle."""
    return core_edge(cycle) + CORE_PERIOD // 2


use_grade("133")


def first_rollover(release_ps=None):
    edge = model.first_edge_after(CORE_RELEASE if release_ps is None else release_ps, CORE_FIRST_EDGE, CORE_PERIOD)
    return edge + 2


def marker_offset_for(lane_clock, start_ps, visible_cycle):
    """ADC sample index whose marker becomes visible near visible_cycle."""
    period = lane_clock["period_ps"]
    write_ps = core_edge(visible_cycle - model.WRITE_SYNC_LAG) - CORE_PERIOD // 2 - period
    edges = model.lane_edges(lane_clock, [], write_ps + period)
    sending = [time for time in edges if time >= start_ps and time <= write_ps]
    return len(sending) - 1


def place_markers(case, rollover, leads):
    for lane in range(4):
        case["lanes"][lane]["analog"]["marker_offset"] = marker_offset_for(
            case["clocks"]["lane_clk"][lane], case["lanes"][lane]["start_ps"], rollover - leads[lane])


def base_case(name, description, run_cycles):
    lane_clocks = [{"period_ps": lane_period(lane), "first_edge_ps": first}
                   for lane, first in enumerate((1300, 3100, 4900, 6400))]
    analog = [
        {"delay": 0.20, "amplitude_i": 820, "amplitude_q": -510, "noise_seed": 101},
        {"delay": 0.30, "amplitude_i": 760, "amplitude_q": 580, "noise_seed": 102},
        {"delay": 0.40, "amplitude_i": 700, "amplitude_q": -640, "noise_seed": 103},
        {"delay": 0.35, "amplitude_i": 880, "amplitude_q": 450, "noise_seed": 104},
    ]
    rollover = first_rollover() + EPOCH_LENGTH
    lanes = []
    for lane in range(4):
        settings = dict(analog[lane])
        settings.update({
            "ppm": None,
            "noise_rms": 3.0,
            "marker_offset": marker_offset_for(lane_clocks[lane], SEND_START, rollover - MARKER_LEAD),
            "data_offset": 0,
            "marker_moves": [],
            "marker_removed": [],
        })
        lanes.append({
            "start_ps": SEND_START,
            "lines": None,
            "valid_gaps_ps": [],
            "clock_stops_ps": [],
            "analog": settings,
        })
    return {
        "name": name,
        "description": description,
        "generator": "model/cases.py",
        "expect": True,
        "run_cycles": run_cycles,
        "num_lags": 4,
        "clocks": {
            "core_clk": {"period_ps": CORE_PERIOD, "first_edge_ps": CORE_FIRST_EDGE},
            "hclk": {"period_ps": HCLK_PERIOD, "first_edge_ps": 2000},
            "lane_clk": lane_clocks,
        },
        "resets": {
            "core_rst_n": [[0, CORE_RELEASE]],
            "hresetn": [[0, 100000]],
            "lane_rst_n": [[[0, LANE_RELEASE]] for _ in range(4)],
        },
        "rx_window": {"initial": 1, "changes": []},
        "epoch_strobe_ps": [],
        "registers": [],
        "pilot": {"period_chips": EPOCH_LENGTH, "chip_period_ps": CORE_PERIOD,
                  "rolloff": 0.35, "span_chips": 8},
        "lanes": lanes,
    }


def workload():
    case = base_case(
        "workload",
        f"Sustained traffic with lane 1 fast and lane 2 slow by about {round(ppm(lane_period(1)))} ppm, "
        "so that both slip directions occur, then an idle stretch with rx_window low.",
        25000)
    case["rx_window"]["changes"] = [[mid_cycle(cycle), level] for cycle, level in zip(IDLE_WINDOW, (0, 1))]
    return case


# The largest correlator that the specification allows (NUM_LAGS 4 to 12).
# Bit 14 of the generator is 1 in its first 15 states from reset, so at
# NUM_LAGS 4 to 10 the newest tap's chip at an epoch index, bit 14 of
# s(NUM_LAGS - 1 - c), is also that of every s(k) up to k = NUM_LAGS - 1 + c.
# At 12, s(17) gives 0, so only this size shows which state the lanes take
# that chip from. The testbench runs the case with every partition at 12.
WIDE_LAGS = 12


def num_lags_12():
    case = workload()
    case["name"] = "num_lags_12"
    case["description"] = (f"The workload case with every lane's correlator at NUM_LAGS {WIDE_LAGS} "
                           f"(centre lag {WIDE_LAGS // 2}), the largest size the specification allows, "
                           "so every search and update reads twelve lags.")
    case["num_lags"] = WIDE_LAGS
    return case


def marker():
    case = base_case(
        "marker",
        "Lane 2's fourth marker after acquisition is one sample late, so its epoch sample "
        "at the following rollover has the wrong tag and COUNT_FLAG 2 is set.",
        6000)
    case["lanes"][2]["analog"]["marker_moves"] = [[3, 1]]
    return case


def contention():
    case = base_case(
        "contention",
        f"Identical stimulus on all four lanes, all fast by about {round(ppm(GRADES[GRADE]['contention']))} ppm, "
        "so that four slip "
        "requests arrive in the same cycle. rx_window falls while requests are pending and "
        "reopens about 600 cycles later.",
        8000)
    for lane in range(4):
        case["clocks"]["lane_clk"][lane] = {"period_ps": GRADES[GRADE]["contention"], "first_edge_ps": 3100}
        case["lanes"][lane]["analog"] = copy.deepcopy(case["lanes"][1]["analog"])
    rollover = first_rollover() + EPOCH_LENGTH
    offset = marker_offset_for(case["clocks"]["lane_clk"][0], SEND_START, rollover - MARKER_LEAD)
    for lane in range(4):
        case["lanes"][lane]["analog"]["marker_offset"] = offset

    # A search jump by an odd number of samples shows the prefetch of the
    # second index before the move on out_data, and an even one that of the
    # last index, so every lane needs both among its compared jumps.
    for data_offset in CONTENTION_DATA_OFFSETS:
        trial = copy.deepcopy(case)
        for lane in range(4):
            trial["lanes"][lane]["analog"]["data_offset"] = data_offset
        if data_offset:
            trial["description"] += (f" Every lane's data is {abs(data_offset)} sample "
                                     f"{'late' if data_offset > 0 else 'early'} against its marker, so that "
                                     "its searches move it by an odd and by an even number of samples.")
        close = contention_close(trial)
        trial["rx_window"]["changes"] = [[mid_cycle(close), 0], [mid_cycle(close + 600), 1]]
        simulation, _ = run_model(trial)
        if not jump_parity_problems(simulation):
            return trial
    raise LostDecision("contention: no data offset gives every lane an odd and an even compared search jump")


def advance_parity():
    case = base_case(
        "advance_parity",
        f"Every lane fast by about {round(ppm(GRADES[GRADE]['contention']))} ppm, with its data on its "
        "marker, so that each lane enters TRACK with a net base move of 0 and is granted advance slips from "
        "an even and from an odd net, each compared by the count check at a later epoch of the same stretch.",
        5600)
    for lane in range(4):
        case["clocks"]["lane_clk"][lane]["period_ps"] = GRADES[GRADE]["contention"]
    place_markers(case, first_rollover() + EPOCH_LENGTH, [MARKER_LEAD] * 4)
    return case


def rollover_cycle(number):
    return first_rollover() + number * EPOCH_LENGTH


def held_line(case, lane, close):
    """Line in the lane's input registers when rx_window, falling in cycle close, stops its write clock."""
    core = case["clocks"]["core_clk"]
    clock = case["clocks"]["lane_clk"][lane]
    settings = case["lanes"][lane]
    end_ps = core["first_edge_ps"] + (close + 40) * core["period_ps"]
    edges = model.lane_edges(clock, settings.get("clock_stops_ps", []), end_ps)
    # the gate passes an edge if the partition's window copy was high two
    # lane edges before, and the copy follows the pin of three core edges before
    copy_lag = model.WINDOW_TOP_DELAY + model.WINDOW_PART_DELAY - 1
    line = -1
    held = None
    for index, time in enumerate(edges):
        if index >= 2 and (edges[index - 2] - core["first_edge_ps"]) // core["period_ps"] - copy_lag > close:
            return held
        if time >= settings["start_ps"]:
            line += 1
        held = line
    return None


def held_marker_close(case, lane, rollover):
    """First closure before the rollover that holds the lane's marker sample."""
    settings = case["lanes"][lane]["analog"]
    period = case["pilot"]["period_chips"]
    target = rollover_cycle(rollover)
    for close in range(target - MARKER_LEAD - 40, target - MARKER_LEAD + 20):
        line = held_line(case, lane, close)
        if line is not None and line >= settings["marker_offset"] \
                and (line - settings["marker_offset"]) % period == 0:
            return close
    raise SystemExit(f"no closure before rollover {rollover} holds a marker of lane {lane}")


def window():
    case = base_case(
        "window",
        "rx_window closed and reopened five times: between a slip request and its apply index, "
        "in mid-epoch, 100 cycles before a rollover with the next marker written but not read, "
        "just after a rollover, and for 100 cycles from the cycle that leaves lane 0's marker "
        "sample in its input registers, so that this marker, written after the opening, is not "
        "used. Every lane acquires again after each.",
        15300)
    case["lanes"][2]["analog"]["delay"] = 0.15
    request = window_slip_request(case)
    # A read side that records the marker toggle before the held marker's
    # toggle has crossed parks on that marker and acquires one epoch early.
    held = held_marker_close(case, 0, 13)
    closures = [
        (request + 2, rollover_cycle(3) + 500),
        (rollover_cycle(5) + 400, rollover_cycle(5) + 600),
        (rollover_cycle(7) + 900, rollover_cycle(8) + 300),
        (rollover_cycle(11) + 5, rollover_cycle(11) + 500),
        (held, held + 100),
    ]
    changes = []
    for close, reopen in closures:
        changes += [[mid_cycle(close), 0], [mid_cycle(reopen), 1]]
    case["rx_window"]["changes"] = changes
    return case


def rollover():
    case = base_case(
        "rollover",
        "Lane 2's first retard request falls so that its grant register would be set in the "
        "cycle the sync register is set. The grant waits one cycle and the move comes in cycle 6.",
        4200)
    case["lanes"][2]["analog"]["delay"] = rollover_delay(case)
    return case


def resync():
    case = base_case(
        "resync",
        "EPOCH_LOAD = 300 and an armed strobe align the epoch before the lanes acquire. "
        "Strobes follow every epoch. Once every lane tracks, CTRL.LOCK is set and EPOCH_LEN, "
        "EPOCH_LOAD and SKEW_LIMIT are written with values that the lock refuses. One strobe "
        "comes a cycle late unarmed, then the strobes move one cycle late for good with a "
        "resync armed, which loads the held EPOCH_LOAD, and every lane acquires again.",
        6200)
    strobe = RESYNC_STROBE
    visible = [strobe, strobe + 1000, strobe + 2001, strobe + 3001, strobe + 4001, strobe + 5001]
    case["epoch_strobe_ps"] = [mid_cycle(cycle - 1) for cycle in visible]
    place_markers(case, strobe + 1 + 700, [MARKER_LEAD] * 4)
    length, load = locked_writes(case)
    case["registers"] = resync_writes(length, load)
    return case


def resync_writes(length, load, locked=True):
    writes = [
        {"time_ps": mid_cycle(40), "address": model.AHB_EPOCH_LOAD, "data": RESYNC_LOAD},
        {"time_ps": mid_cycle(60), "address": model.AHB_CTRL, "data": 1},
        {"time_ps": mid_cycle(400), "address": model.AHB_STATUS, "data": 0xFFFF},
        {"time_ps": mid_cycle(2000), "address": model.AHB_CTRL, "data": model.CTRL_LOCK},
        {"time_ps": mid_cycle(2100), "address": model.AHB_EPOCH_LEN, "data": length},
        {"time_ps": mid_cycle(2200), "address": model.AHB_EPOCH_LOAD, "data": load},
        {"time_ps": mid_cycle(2300), "address": model.AHB_SKEW_LIMIT, "data": LOCKED_SKEW_LIMIT},
        {"time_ps": mid_cycle(2600), "address": model.AHB_CTRL, "data": 1},
    ]
    if not locked:
        writes = [write for write in writes
                  if not (write["address"] == model.AHB_CTRL and write["data"] == model.CTRL_LOCK)]
    return writes


def fifo():
    case = base_case(
        "fifo",
        "Lane 1 delivers samples 7% fast while its pilot looks nominal, so its fill rises past "
        "500. Lane 3 acquires with a small fill and its clock stops for 800 lane cycles "
        "during its search, so its fill falls below 4 in SEARCH. Its markers then lead the "
        "rollovers by about 250 cycles and it acquires again one epoch later.",
        6000)
    case["clocks"]["lane_clk"][1] = {"period_ps": GRADES[GRADE]["fast"], "first_edge_ps": 3100}
    case["lanes"][1]["analog"]["ppm"] = 0.0
    place_markers(case, first_rollover() + EPOCH_LENGTH, [MARKER_LEAD, MARKER_LEAD, MARKER_LEAD, 40])
    case["lanes"][3]["clock_stops_ps"] = [[mid_cycle(1040), mid_cycle(1040) + 800 * lane_period(3)]]
    return case


def offsets():
    case = base_case(
        "offsets",
        "Lane 1's data is one sample late against its marker, so its peak is off the centre "
        "lag. Lane 2 has a delay of -0.1 sample and asks for a retard slip before its first "
        "qualifying rollover.",
        4200)
    case["lanes"][1]["analog"]["data_offset"] = 1
    case["lanes"][2]["analog"]["delay"] = -0.1
    return case


def resets():
    case = base_case(
        "resets",
        f"Workload stimulus. lane2_rst_n is pulsed alone for {LANE_RESET_CYCLES} lane cycles once every lane "
        f"tracks, then core_rst_n is pulsed alone for {CORE_RESET} core cycles, timed so that the new "
        f"rollovers come {RESET_EPOCH_SHIFT} cycles later in the epoch and the markers still fit.",
        7600)
    lane_assert = mid_cycle(2500)
    case["resets"]["lane_rst_n"][2].append([lane_assert, lane_assert + LANE_RESET_CYCLES * lane_period(2)])
    release_cycle = reset_core_release(case)
    case["resets"]["core_rst_n"].append([mid_cycle(release_cycle - CORE_RESET), mid_cycle(release_cycle)])
    return case


def marker_seen(case, lane, number):
    """Core cycle from which the read side sees the toggle of the lane's marker number, 0 the first."""
    clock = case["clocks"]["lane_clk"][lane]
    settings = case["lanes"][lane]
    line = settings["analog"]["marker_offset"] + number * case["pilot"]["period_chips"]
    end_ps = core_edge(case["run_cycles"] + 8)
    sending = [time for time in model.lane_edges(clock, [], end_ps) if time >= settings["start_ps"]]
    write_ps = sending[line] + clock["period_ps"]
    return model.first_edge_after(write_ps, CORE_FIRST_EDGE, CORE_PERIOD) + model.MARKER_SYNC_LAG


def settle():
    case = base_case(
        "settle",
        "EPOCH_LOAD = 300 and an armed strobe align the epoch before the lanes acquire. Two "
        "armed strobes on time then send every lane back to ACQUIRE. After the first, lane 0's "
        "read side records the marker toggle one cycle before it first sees the toggle of its "
        "next marker, so it uses that marker. After the second it records the toggle in the "
        "cycle in which it first sees it, so lane 0 waits one more epoch, while lanes 1 to 3, "
        "whose markers come 20 cycles later, use theirs. The case sits on this decision of the "
        "model, and summary.txt warns of it.",
        8600)
    # the first resync loads the counter, which the model's count from reset does not follow
    first = 200
    load = 300
    rollover = first + 1 + EPOCH_LENGTH - load
    place_markers(case, rollover + EPOCH_LENGTH, [MARKER_LEAD] + [MARKER_LEAD - 20] * 3)

    # the lanes take the resync pulse four cycles after the strobe register, and record seven after that
    record_lag = 4 + model.SETTLE_CYCLES
    strobes = [marker_seen(case, 0, 2) - 1 - record_lag, marker_seen(case, 0, 4) - record_lag]
    registers = [
        {"time_ps": mid_cycle(40), "address": model.AHB_EPOCH_LOAD, "data": load},
        {"time_ps": mid_cycle(60), "address": model.AHB_CTRL, "data": 1},
        {"time_ps": mid_cycle(400), "address": model.AHB_STATUS, "data": 0xFFFF},
    ]
    for strobe in strobes:
        registers += [
            {"time_ps": mid_cycle(strobe - 100), "address": model.AHB_EPOCH_LOAD,
             "data": (strobe - rollover) % EPOCH_LENGTH + 1},
            {"time_ps": mid_cycle(strobe - 80), "address": model.AHB_CTRL, "data": 1},
        ]
    case["registers"] = registers
    case["epoch_strobe_ps"] = [mid_cycle(strobe - 1) for strobe in [first] + strobes]
    return case


def epoch_minimum():
    case = base_case(
        "epoch_minimum",
        f"EPOCH_LEN is written with {SHORT_EPOCH_WRITE} in the first epoch and stores 511, so every "
        "epoch lasts 512 cycles. The pilot and the markers repeat every 512 samples.",
        6000)
    length = model.EPOCH_LEN_MINIMUM + 1
    case["pilot"]["period_chips"] = length
    case["registers"] = [
        {"time_ps": mid_cycle(40), "address": model.AHB_EPOCH_LEN, "data": SHORT_EPOCH_WRITE},
    ]
    place_markers(case, first_rollover() + length, [MARKER_LEAD] * 4)
    return case


# searches with the model

class LostDecision(Exception):
    pass


def run_model(case, cycles=None, lines=None):
    trial = copy.deepcopy(case)
    if cycles is not None:
        trial["run_cycles"] = cycles
    if lines is None:
        lines = [stimulus.lane_samples(trial, lane) for lane in range(4)]
    simulation = model.Simulation(trial, lines)
    return simulation, simulation.run()


def lane_requests(simulation, lane):
    return [cycle for cycle, number, _ in simulation.request_cycles if number == lane]


def contention_close(case):
    """Closing cycle that lets the arbiter grant three of the second four same-cycle requests."""
    trial = copy.deepcopy(case)
    trial["rx_window"]["changes"] = []
    simulation, _ = run_model(trial)
    lanes = {}
    for cycle, lane, _ in simulation.request_cycles:
        lanes.setdefault(cycle, set()).add(lane)
    shared = sorted(cycle for cycle, seen in lanes.items() if len(seen) == 4)
    if len(shared) < 2:
        raise LostDecision(f"contention: {len(shared)} cycles with four requests, two needed")
    lines = [stimulus.lane_samples(trial, lane) for lane in range(4)]
    for close in range(shared[1] - 2, shared[1] + 6):
        trial["rx_window"]["changes"] = [[mid_cycle(close), 0], [mid_cycle(close + 600), 1]]
        simulation, _ = run_model(trial, close + 40, lines)
        granted = [lane for cycle, lane, _ in simulation.slip_cycles if shared[1] < cycle <= close + 8]
        if granted == [0, 1, 2]:
            return close
    raise LostDecision(f"contention: no closure near cycle {shared[1]} leaves lane 3 pending")


def window_slip_request(case):
    """Cycle 0 of lane 2's first retard request, with the window open throughout."""
    trial = copy.deepcopy(case)
    trial["rx_window"]["changes"] = []
    simulation, result = run_model(trial, rollover_cycle(3))
    requests = [cycle for cycle, lane, direction in simulation.request_cycles if lane == 2 and not direction]
    if not requests or not result["stretches"] or requests[0] <= result["stretches"][0]["first_cycle"]:
        raise LostDecision("window: lane 2 asks for no retard slip inside the first stretch")
    return requests[0]


def meets_sync(simulation, lane=2):
    requests = lane_requests(simulation, lane)
    if not requests:
        return None, False
    first = requests[0]
    return first, simulation.delayed_grants[:1] == [first + 2] and simulation.sync[first + 2] == model.SYNC_ROLLOVER


def rollover_delay(case):
    """Middle of the delays of lane 2 whose first request meets the sync register of the chosen rollover."""
    target = rollover_cycle(ROLLOVER_NUMBER) - 2
    cycles = target + 40
    lines = [stimulus.lane_samples(case, lane) for lane in range(4)]

    def trial(step):
        candidate = copy.deepcopy(case)
        candidate["lanes"][2]["analog"]["delay"] = round(step * 1e-5, 5)
        lines[2] = stimulus.lane_samples(candidate, 2)
        simulation, _ = run_model(candidate, cycles, lines)
        return meets_sync(simulation)

    # the first request comes later as the delay grows
    low, high = 5000, 30000
    for step in (low, high):
        first, _ = trial(step)
        if (first is None or first > target) != (step == high):
            raise LostDecision(f"rollover: delays {low * 1e-5} to {high * 1e-5} do not bracket cycle {target}")
    while high - low > 1:
        middle = (low + high) // 2
        first, _ = trial(middle)
        if first is not None and first < target:
            low = middle
        else:
            high = middle
    # the latest delay whose neighbours a step either side give the decision too
    hits = {step for step in range(high - 20, high + 40) if trial(step) == (target, True)}
    kept = [step for step in hits if step - 1 in hits and step + 1 in hits]
    if not kept:
        raise LostDecision(f"rollover: no delay puts lane 2's first request at cycle {target} with a step to spare")
    ROLLOVER_RANGE[GRADE] = (round(min(hits) * 1e-5, 5), round(max(hits) * 1e-5, 5))
    return round(max(kept) * 1e-5, 5)


def rollover_after(simulation, cycle):
    return next((t for t in range(cycle, simulation.cycles) if simulation.sync[t] == model.SYNC_ROLLOVER), None)


def write_shift(case, lines, length, load):
    """Cycles by which a taken EPOCH_LEN or EPOCH_LOAD write of the resync case moves the next rollover."""
    after = RESYNC_STROBE + 3001
    if length != model.EPOCH_LEN_RESET:
        after = model.first_edge_after(mid_cycle(2100), CORE_FIRST_EDGE, CORE_PERIOD) + model.REGISTER_WRITE_LAG
    trial = copy.deepcopy(case)
    trial["registers"] = resync_writes(model.EPOCH_LEN_RESET, RESYNC_LOAD, locked=False)
    held, _ = run_model(trial, RESYNC_STROBE + 3001 + EPOCH_LENGTH + 10, lines)
    trial["registers"] = resync_writes(length, load, locked=False)
    taken, _ = run_model(trial, RESYNC_STROBE + 3001 + EPOCH_LENGTH + 10, lines)
    return rollover_after(held, after) - rollover_after(taken, after)


def locked_writes(case):
    """EPOCH_LEN and EPOCH_LOAD values that, taken, move a rollover by LOCKED_WRITE_SHIFT cycles."""
    lines = [stimulus.lane_samples(case, lane) for lane in range(4)]

    def shift(length, load):
        return write_shift(case, lines, length, load)

    # the largest length, and the smallest load, that move it far enough
    low, high = model.EPOCH_LEN_MINIMUM, model.EPOCH_LEN_RESET
    if shift(low, RESYNC_LOAD) < LOCKED_WRITE_SHIFT:
        raise LostDecision("resync: no EPOCH_LEN write ends the epoch early enough")
    while high - low > 1:
        middle = (low + high) // 2
        if shift(middle, RESYNC_LOAD) >= LOCKED_WRITE_SHIFT:
            low = middle
        else:
            high = middle
    length = low
    low, high = RESYNC_LOAD, model.EPOCH_LEN_RESET
    if shift(model.EPOCH_LEN_RESET, high) < LOCKED_WRITE_SHIFT:
        raise LostDecision("resync: no EPOCH_LOAD write moves the epoch far enough")
    while high - low > 1:
        middle = (low + high) // 2
        if shift(model.EPOCH_LEN_RESET, middle) >= LOCKED_WRITE_SHIFT:
            high = middle
        else:
            low = middle
    return length, high


def reset_core_release(case):
    """Cycle whose middle ends the core reset so that the counter restarts RESET_EPOCH_SHIFT into the epoch."""
    target = rollover_cycle(5) + RESET_EPOCH_SHIFT
    lines = [stimulus.lane_samples(case, lane) for lane in range(4)]
    for release in range(target - 8, target + 1):
        trial = copy.deepcopy(case)
        trial["resets"]["core_rst_n"].append([mid_cycle(release - CORE_RESET), mid_cycle(release)])
        simulation, _ = run_model(trial, target + 10, lines)
        if rollover_after(simulation, release - CORE_RESET) == target:
            return release
    raise LostDecision(f"resets: no core reset release restarts the counter at cycle {target}")


BUILDERS = {
    "advance_parity": advance_parity,
    "epoch_minimum": epoch_minimum,
    "settle": settle,
    "fifo": fifo,
    "offsets": offsets,
    "resets": resets,
    "resync": resync,
    "rollover": rollover,
    "contention": contention,
    "window": window,
    "marker": marker,
    "workload": workload,
    "num_lags_12": num_lags_12,
}


# decisions

def changes_in_cycles(simulation, case):
    return [(simulation.core_cycle_of(time), level) for time, level in case["rx_window"]["changes"]]


def epoch_spacing(result):
    spacing = set()
    for stretch in result["stretches"]:
        lines = result["lines"][stretch["first_line"]:stretch["first_line"] + stretch["lines"]]
        epochs = [cycle for cycle, value in lines if value >> 96]
        spacing |= {later - earlier for earlier, later in zip(epochs, epochs[1:])}
    return spacing


def searches(simulation, lane):
    return [cycle for cycle, text in simulation.events if text.startswith(f"lane {lane} search")]


def check_workload(case, lines, simulation, result):
    problems = []
    stretches = result["stretches"]
    if simulation.status["count"] or len(stretches) != 1:
        return [f"{len(stretches)} stretches and COUNT_FLAG {simulation.status['count']:04b}, one clean stretch expected"]
    stretch = stretches[0]
    cycles = stretch["last_cycle"] - stretch["first_cycle"] + 1
    if cycles - stretch["lines"] - result["slips_in_stretches"] != 0:
        problems.append("vectors and slips do not add up to the stretch")
    if cycles < 20000 or result["slips_in_stretches"] < 2:
        problems.append(f"stretch of {cycles} cycles with {result['slips_in_stretches']} slips")
    if not (simulation.slips[1][0] >= 1 and simulation.slips[1][1] == 0):
        problems.append(f"lane 1 slips {simulation.slips[1]}, advance only expected")
    if not (simulation.slips[2][1] >= 1 and simulation.slips[2][0] == 0):
        problems.append(f"lane 2 slips {simulation.slips[2]}, retard only expected")
    if epoch_spacing(result) != {EPOCH_LENGTH}:
        problems.append(f"epoch vectors {sorted(epoch_spacing(result))} apart")
    if changes_in_cycles(simulation, case) != [(IDLE_WINDOW[0], 0), (IDLE_WINDOW[1], 1)]:
        problems.append("the idle window is not at its core cycles")
    if stretch["last_cycle"] > IDLE_WINDOW[0] + model.WINDOW_TOP_DELAY + 1:
        problems.append("the busy stretch runs into the idle window")
    return problems


def check_num_lags_12(case, lines, simulation, result):
    problems = [] if case["num_lags"] == WIDE_LAGS else [f"NUM_LAGS {case['num_lags']}, {WIDE_LAGS} expected"]
    problems += check_workload(case, lines, simulation, result)
    centre = case["num_lags"] // 2
    for lane in range(4):
        peaks = [text for _, text in simulation.events if text.startswith(f"lane {lane} peak lag")]
        if not peaks or not all(text.startswith(f"lane {lane} peak lag {centre},") for text in peaks):
            problems.append(f"lane {lane}: {len(peaks)} searches, not all on the centre lag {centre}")
    return problems


def checked_advances(simulation, lane):
    """Nets of base moves before the lane's advance grants that the count check compares at a later epoch,
    with no new acquisition between."""
    entries = [cycle for cycle, number in simulation.track_entries if number == lane]
    checks = [(cycle, taken) for cycle, number, taken in simulation.count_checks if number == lane]
    nets = []
    for cycle, number, direction in simulation.slip_cycles:
        if number != lane or not direction:
            continue
        following = [check for check, taken in checks if taken is not None and taken > cycle]
        if following and not any(cycle < entry <= following[0] for entry in entries):
            nets.append(simulation.grant_nets[cycle, lane])
    return nets


def check_advance_parity(case, lines, simulation, result):
    problems = []
    length = simulation.epoch_len + 1
    if simulation.status["count"] or len(result["stretches"]) != 1:
        problems.append(f"{len(result['stretches'])} stretches and COUNT_FLAG {simulation.status['count']:04b}, "
                        "one clean stretch expected")
    for lane in range(4):
        nets = checked_advances(simulation, lane)
        if not any(net % 2 == 0 and net < length - 1 for net in nets) or not any(net % 2 for net in nets):
            problems.append(f"lane {lane} advances from nets {nets} before a compared epoch, "
                            "an even and an odd net needed")
    return problems


def check_marker(case, lines, simulation, result):
    if simulation.status["count"] != 0b0100 or simulation.count_sync[2] != rollover_cycle(4):
        return [f"COUNT_FLAG {simulation.status['count']:04b} at {simulation.count_sync[2]}, "
                f"lane 2 at rollover {rollover_cycle(4)} expected"]
    if result["stretches"][-1]["last_cycle"] != simulation.count_sync[2] + 2:
        return ["the stretch does not end at the count check"]
    return []


def jump_parity_problems(simulation):
    """Lanes whose search jumps, as the bench compares them, lack an odd or an even move."""
    compared = {(cycle, lane) for cycle, lane, _, _ in simulation.jump_samples()}
    problems = []
    for lane in range(4):
        moves = [simulation.jump_moves[jump, number] for jump, number in simulation.jump_cycles
                 if number == lane and (jump, number) in compared]
        if {move % 2 for move in moves} != {0, 1}:
            problems.append(f"lane {lane} jumps by {moves} where compared, an odd and an even move needed")
    return problems


def check_contention(case, lines, simulation, result):
    problems = []
    order = [lane for _, lane, _ in simulation.slip_cycles]
    cycles = [cycle for cycle, _, _ in simulation.slip_cycles[:4]]
    if order[:4] != [0, 1, 2, 3] or cycles != list(range(cycles[0], cycles[0] + 4)):
        problems.append(f"first grants {simulation.slip_cycles[:4]}, four in a row expected")
    if order[4:6] != [0, 1] or order[6:10] != [2, 3, 0, 1]:
        problems.append(f"grant order {order[:10]}")
    close = changes_in_cycles(simulation, case)[0][0]
    grants = [cycle for cycle, _, _ in simulation.slip_cycles if close - 4 <= cycle <= close + 8]
    if not grants or grants[-1] != close + 3:
        problems.append(f"grants {grants} around the close at {close}, the last at {close + 3} expected")
    if not (simulation.window_top[close + 2] and not simulation.window_top[close + 3]):
        problems.append("the arbiter does not see the close two edges after it")
    lanes = {}
    for cycle, lane, _ in simulation.request_cycles:
        lanes.setdefault(cycle, set()).add(lane)
    shared = sorted(cycle for cycle, seen in lanes.items() if len(seen) == 4)
    reopen = changes_in_cycles(simulation, case)[1][0]
    before = [lane for cycle, lane, _ in simulation.slip_cycles if len(shared) > 1 and shared[1] < cycle <= close + 8]
    after = [cycle for cycle, lane, _ in simulation.slip_cycles if lane == 3 and cycle > close + 8]
    if len(shared) < 2 or before != [0, 1, 2] or not after or after[0] < reopen:
        problems.append(f"grants {before} at the close, lane 3 must wait for the opening")
    problems += jump_parity_problems(simulation)
    return problems


def check_window(case, lines, simulation, result):
    problems = []
    close = changes_in_cycles(simulation, case)[0][0]
    request = close - 2
    lane2 = [cycle for cycle, lane, _ in simulation.request_cycles if lane == 2]
    grants = [cycle for cycle, lane, _ in simulation.slip_cycles if lane == 2]
    stretches = result["stretches"]
    if not lane2 or lane2[0] != request or not grants or grants[0] != request + 2:
        problems.append(f"lane 2 requests {lane2[:1]} and grants {grants[:1]}, request at {request} expected")
    elif stretches[0]["last_cycle"] >= request + 2 + model.GRANT_TO_APPLY:
        problems.append("the first stretch reaches the apply index")
    if len(stretches) != 5:
        problems.append(f"{len(stretches)} stretches, 5 expected")
    elif stretches[-1]["first_cycle"] != rollover_cycle(15) + model.SYNC_TO_EPOCH:
        problems.append(f"the last stretch starts at {stretches[-1]['first_cycle']}, "
                        f"the held marker must not be used")
    if len(simulation.jump_samples()) != len(simulation.jump_cycles) * 6:
        problems.append("a search jump has not its six samples")
    return problems


def check_rollover(case, lines, simulation, result):
    first, meets = meets_sync(simulation)
    if not meets:
        return [f"lane 2's first request at {first} does not meet the sync register"]
    grants = [cycle for cycle, lane, _ in simulation.slip_cycles if lane == 2]
    read = {cycle for cycle, _ in result["lines"]}
    epoch = {cycle for cycle, value in result["lines"] if value >> 96}
    apply = first + 6
    if grants[0] != first + 3 or apply in read or apply - 1 not in read or apply + 1 not in read \
            or apply - 1 not in epoch:
        return [f"the held grant does not move lane 2 in cycle {apply}"]
    if first + 2 != rollover_cycle(ROLLOVER_NUMBER):
        return [f"the slip meets rollover {first + 2}, not {rollover_cycle(ROLLOVER_NUMBER)}"]
    return []


def check_resync(case, lines, simulation, result):
    problems = []
    first = result["stretches"][0]
    if first["last_cycle"] + 1 not in simulation.resync_cycles or first["tail"] != model.WINDOW_TAIL_LINES:
        problems.append("the first stretch does not end at the resync")
    if simulation.status_word() != 0x7000:
        problems.append(f"STATUS {simulation.status_word():04x}, 7000 expected")
    loads = [text for _, text in simulation.events if "loaded with" in text]
    if len(loads) != 2 or not all(text.endswith(f"loaded with {RESYNC_LOAD}") for text in loads):
        problems.append(f"loads {loads}")
    if epoch_spacing(result) != {EPOCH_LENGTH}:
        problems.append(f"epoch vectors {sorted(epoch_spacing(result))} apart")
    writes = {write["address"]: write["data"] for write in case["registers"][4:7]}
    unlocked = copy.deepcopy(case)
    unlocked["registers"] = [write for write in case["registers"]
                             if not (write["address"] == model.AHB_CTRL and write["data"] & model.CTRL_LOCK)]
    taken = model.Simulation(unlocked, lines)
    taken_result = taken.run()
    if taken.register_read(model.AHB_EPOCH_LEN) != writes.get(model.AHB_EPOCH_LEN) \
            or [value for _, value in taken_result["lines"]] == [value for _, value in result["lines"]]:
        problems.append("taken, the locked writes would not change the vectors")
    shifts = (write_shift(case, lines, writes.get(model.AHB_EPOCH_LEN), RESYNC_LOAD),
              write_shift(case, lines, model.EPOCH_LEN_RESET, writes.get(model.AHB_EPOCH_LOAD)))
    if min(shifts) < LOCKED_WRITE_SHIFT:
        problems.append(f"taken, the locked writes move the rollovers by {shifts} cycles")
    return problems


def check_fifo(case, lines, simulation, result):
    problems = []
    if simulation.status["overflow"] != 0b0010 or simulation.status["underflow"] != 0b1000:
        problems.append(f"OVERFLOW {simulation.status['overflow']:04b} UNDERFLOW {simulation.status['underflow']:04b}")
    overflow = [cycle for cycle, text in simulation.events if text.startswith("lane 1 overflow")]
    if not overflow or simulation.trace[1]["mu"][overflow[0] - 1] is None or \
            simulation.state[1][overflow[0] - 1] != model.STATE_TRACK:
        problems.append("lane 1 does not overflow in TRACK")
    lane3 = searches(simulation, 3)
    underflow = [cycle for cycle, text in simulation.events if text.startswith("lane 3 underflow")]
    if not underflow or len(lane3) < 2 or not lane3[0] < underflow[0] < lane3[0] + model.DUMP_LENGTH:
        problems.append("lane 3 does not underflow in SEARCH")
    elif lane3[1] != rollover_cycle(3) + model.SYNC_TO_EPOCH:
        problems.append(f"lane 3 searches again at {lane3[1]}, not one epoch after the next")
    return problems


def check_offsets(case, lines, simulation, result):
    problems = []
    if simulation.lanes[1].move != 1:
        problems.append(f"lane 1 moves {simulation.lanes[1].move}, 1 expected")
    grants = [cycle for cycle, lane, direction in simulation.slip_cycles if lane == 2 and not direction]
    if len(result["stretches"]) != 1 or not grants or grants[0] >= result["stretches"][0]["first_cycle"]:
        problems.append("lane 2 does not slip back before its first qualifying rollover")
    return problems


def check_resets(case, lines, simulation, result):
    problems = []
    release = simulation.core_cycle_of(case["resets"]["core_rst_n"][1][1])
    restart = rollover_after(simulation, release - CORE_RESET)
    if restart != rollover_cycle(5) + RESET_EPOCH_SHIFT:
        problems.append(f"the counter restarts at {restart}, not {rollover_cycle(5) + RESET_EPOCH_SHIFT}")
    stretches = result["stretches"]
    if len(stretches) != 3 or stretches[2]["first_cycle"] != (restart or 0) + 2 * EPOCH_LENGTH + model.SYNC_TO_EPOCH:
        problems.append(f"stretches start at {[stretch['first_cycle'] for stretch in stretches]}")
    lane_reset = simulation.core_cycle_of(case["resets"]["lane_rst_n"][2][1][0])
    if not any(lane_reset < cycle < release for cycle in searches(simulation, 2)):
        problems.append("lane 2 does not search again after its reset")
    if any("marker dropped" in text for _, text in simulation.events):
        problems.append("a marker is dropped")
    return problems


def check_settle(case, lines, simulation, result):
    problems = []
    resyncs = sorted(simulation.resync_cycles)[1:]
    records = [warning for warning in simulation.warnings if "lane 0 marker visible" in warning]
    if len(resyncs) != 2 or len(records) != 2:
        return [f"{len(resyncs)} resyncs on time and {len(records)} record warnings, two of each expected"]
    early, meet = [[int(number) for number in re.search(r"visible at (\d+), settle ends at (\d+)", warning).groups()]
                   for warning in records]
    if early[0] != early[1] + 1 or meet[0] != meet[1]:
        problems.append(f"record warnings {records}")
    first = {}
    for resync in resyncs:
        for lane in range(4):
            first[resync, lane] = min(cycle for cycle in searches(simulation, lane) if cycle > resync)
    early, meet = resyncs
    if not all(first[early, lane] == first[early, 0] for lane in range(4)):
        problems.append("after the first resync the lanes do not search together")
    if not all(first[meet, lane] == first[meet, 1] for lane in (2, 3)) \
            or first[meet, 0] != first[meet, 1] + EPOCH_LENGTH:
        problems.append("after the second resync lane 0 does not wait one epoch")
    return problems


def check_epoch_minimum(case, lines, simulation, result):
    length = model.EPOCH_LEN_MINIMUM + 1
    if simulation.register_read(model.AHB_EPOCH_LEN) != model.EPOCH_LEN_MINIMUM \
            or epoch_spacing(result) != {length} or len(result["lines"]) <= 8 * length:
        return [f"EPOCH_LEN {simulation.register_read(model.AHB_EPOCH_LEN)}, epochs {sorted(epoch_spacing(result))}"]
    return []


def check_edge_lags(case, lines, simulation, result):
    problems = []
    centre = case["num_lags"] // 2
    for lane, settings in enumerate(case["lanes"]):
        peak = simulation.lanes[lane].peak
        if peak is None or peak[0] != centre - settings["analog"]["data_offset"]:
            problems.append(f"lane {lane} peak {peak}")
    reset = simulation.core_cycle_of(case["resets"]["lane_rst_n"][0][1][0])
    after = [cycle for cycle in searches(simulation, 0) if cycle > reset]
    if not after or after[0] != rollover_after(simulation, reset) + model.SYNC_TO_EPOCH:
        problems.append(f"lane 0 searches at {after[:1]}, at the first epoch after its reset expected")
    return problems


def check_search_phases(case, lines, simulation, result):
    problems = []
    centre = case["num_lags"] // 2
    tries = len(case["resets"]["lane_rst_n"][0]) - 1
    for lane in range(4):
        peaks = [text for _, text in simulation.events if text.startswith(f"lane {lane} peak lag")]
        if len(peaks) != tries + 1 or not all(text.startswith(f"lane {lane} peak lag {centre},") for text in peaks):
            problems.append(f"lane {lane}: {len(peaks)} searches, not all on the centre lag")
    return problems


CHECKS = {
    "workload": check_workload,
    "num_lags_12": check_num_lags_12,
    "advance_parity": check_advance_parity,
    "marker": check_marker,
    "contention": check_contention,
    "window": check_window,
    "rollover": check_rollover,
    "resync": check_resync,
    "fifo": check_fifo,
    "offsets": check_offsets,
    "resets": check_resets,
    "settle": check_settle,
    "epoch_minimum": check_epoch_minimum,
    "edge_lags": check_edge_lags,
    "search_phases": check_search_phases,
}

# warnings of decisions nearer than the model's margin that a case is known to carry
KNOWN_WARNINGS = {
    "fifo": ("lane 3 fill", "lane 1 fill"),
    "settle": ("lane 0 marker visible",),
}


def edges_in(clock, assert_ps, release_ps):
    return sum(1 for time in model.lane_edges(clock, [], release_ps) if assert_ps <= time < release_ps)


def check_resets_long_enough(case):
    """Every reset pulse spans the specification's minimum in edges of its clock, and the core reset 120 ns."""
    problems = []
    clocks = case["clocks"]
    pins = [("core_rst_n", clocks["core_clk"], case["resets"]["core_rst_n"], CORE_RESET_CYCLES),
            ("hresetn", clocks["hclk"], case["resets"]["hresetn"], HCLK_RESET_CYCLES)]
    pins += [(f"lane{lane}_rst_n", clocks["lane_clk"][lane], pulses, LANE_RESET_CYCLES)
             for lane, pulses in enumerate(case["resets"]["lane_rst_n"])]
    for pin, clock, pulses, least in pins:
        for assert_ps, release_ps in pulses:
            edges = edges_in(clock, assert_ps, release_ps)
            if edges < least:
                problems.append(f"{pin} pulse at {assert_ps} ps spans {edges} edges, below {least}")
    for assert_ps, release_ps in case["resets"]["core_rst_n"]:
        if release_ps - assert_ps < CORE_RESET_MINIMUM_PS:
            problems.append(f"core_rst_n pulse at {assert_ps} ps lasts {release_ps - assert_ps} ps, "
                            f"below {CORE_RESET_MINIMUM_PS}")
    return problems


def grade_of(case):
    period = case["clocks"]["core_clk"]["period_ps"]
    for name, settings in GRADES.items():
        if settings["core"] == period:
            return name
    raise LostDecision(f"no grade has a core period of {period} ps")


def check_folder(folder):
    """Problems of the case in folder, or an empty list when it makes its decision."""
    case = model.load_case(folder)
    lines = [model.read_hex_lines(os.path.join(folder, f"lane{lane}.hex")) for lane in range(4)]
    with grade(grade_of(case)):
        simulation = model.Simulation(case, lines)
        result = simulation.run()
        problems = check_resets_long_enough(case)
        problems += [f"slip granted at {cycle}, after the bench reads the counts" for cycle in late_grants(simulation)]
        problems += CHECKS[case["name"]](case, lines, simulation, result)
        known = KNOWN_WARNINGS.get(case["name"], ())
        problems += [f"near decision: {warning}" for warning in simulation.warnings
                     if not any(text in warning for text in known)]
    return problems


def tuned_constants():
    """The searched constants as the current grade's case files hold them."""
    def load(name):
        return model.load_case(os.path.join(CASES_DIR, name))

    def cycle(time_ps):
        return (time_ps - CORE_FIRST_EDGE) // CORE_PERIOD

    writes = {write["address"]: write["data"] for write in load("resync")["registers"][4:7]}
    release = load("resets")["resets"]["core_rst_n"][1]
    return {
        "contention close": cycle(load("contention")["rx_window"]["changes"][0][0]),
        "contention data offset": load("contention")["lanes"][3]["analog"]["data_offset"],
        "window slip request": cycle(load("window")["rx_window"]["changes"][0][0]) - 2,
        "rollover delay": load("rollover")["lanes"][2]["analog"]["delay"],
        "resync locked writes": (writes[model.AHB_EPOCH_LEN], writes[model.AHB_EPOCH_LOAD],
                                 writes[model.AHB_SKEW_LIMIT]),
        "resets core release": cycle(release[1]),
        "resets core reset cycles": cycle(release[1]) - cycle(release[0]),
        "window held closure": cycle(load("window")["rx_window"]["changes"][8][0]),
        "run cycles": {name: load(name)["run_cycles"] for name in sorted(CHECKS)},
    }


# writing

BUILDER_SCRIPTS = {
    "edge_lags": os.path.join(CASES_ROOT, "edge_lags", "make_case.py"),
    "search_phases": os.path.join(CASES_ROOT, "search_phases", "make_case.py"),
}


def script_builder(name):
    """Builder of a case that its own script makes, run at the current grade."""
    sys.modules.setdefault("cases", sys.modules[__name__])
    spec = importlib.util.spec_from_file_location(f"make_{name}", BUILDER_SCRIPTS[name])
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)

    # the scripts give these in 7.5 ns units
    if name == "edge_lags":
        module.LANE0_RESET_PS = LANE_RESET_CYCLES * lane_period(0)
    else:
        module.LANE_PERIOD = CORE_PERIOD
    return getattr(module, name)


def late_grants(simulation):
    end = simulation.cycles
    return [cycle for cycle, _, _ in simulation.slip_cycles
            if end - COUNT_READ_LEAD - model.DECISION_MARGIN <= cycle < end]


def fit_run_length(case):
    """Longest run, in steps of 100 cycles, whose slips all come before the bench reads the counts."""
    lines = None
    for cycles in range(case["run_cycles"], case["run_cycles"] - 600, -100):
        trial = copy.deepcopy(case)
        trial["run_cycles"] = cycles
        lines = lines or [stimulus.lane_samples(case, lane) for lane in range(4)]
        simulation, _ = run_model(trial, lines=lines)
        if not late_grants(simulation):
            return cycles
    raise LostDecision(f"{case['name']}: every run length ends with a slip after the count read")


def build(name):
    case = BUILDERS[name]() if name in BUILDERS else script_builder(name)()
    case["run_cycles"] = fit_run_length(case)
    if GRADE != "133":
        case["builder"] = case["generator"]
        case["generator"] = f"model/cases.py --grade {GRADE}"
    return case


def write_case(case):
    folder = os.path.join(CASES_DIR, case["name"])
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "case.json"), "w") as handle:
        json.dump(case, handle, indent=2)
        handle.write("\n")
    return folder


def generate(name):
    """Writes every file of one case at the current grade and returns its problems."""
    import expect

    folder = write_case(build(name))
    stimulus.generate(folder)
    expect.generate(folder)
    return folder, check_folder(folder)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--grade", choices=sorted(GRADES), default="133", help="speed grade (default 133)")
    parser.add_argument("--all", action="store_true",
                        help="also write the stimulus and expected output, and check each case's decision")
    parser.add_argument("--check", nargs="+", metavar="FOLDER", help="only check the decisions of these case folders")
    parser.add_argument("--constants", action="store_true", help="list the grade's searched constants")
    arguments = parser.parse_args()
    sys.modules.setdefault("cases", sys.modules[__name__])
    use_grade(arguments.grade)
    lost = 0
    try:
        if arguments.constants:
            for key, value in tuned_constants().items():
                print(f"{key}: {value}")
            rollover()
            print(f"rollover delays that give the decision: {ROLLOVER_RANGE[GRADE]}")
        elif arguments.check:
            for folder in arguments.check:
                problems = check_folder(folder)
                lost += bool(problems)
                print(f"{folder}: {'; '.join(problems) if problems else 'decision kept'}")
        elif arguments.all:
            for name in arguments.names or sorted(CHECKS):
                folder, problems = generate(name)
                lost += bool(problems)
                print(f"{folder}: {'; '.join(problems) if problems else 'decision kept'}")
        else:
            for name in arguments.names or sorted(BUILDERS):
                print(write_case(copy.deepcopy(build(name))))
    except LostDecision as error:
        print(f"FAIL {error}")
        return 1
    if lost:
        print(f"FAIL {lost} case(s) lost their decision")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
