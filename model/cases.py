#!/usr/bin/env python3
"""Writes case.json of the generated test cases."""

import argparse
import copy
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rsmp_model as model  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

CORE_PERIOD = 7500
CORE_FIRST_EDGE = 5000
CORE_RELEASE = 150000
LANE_RELEASE = 60000
SEND_START = 100000
EPOCH_LENGTH = 1000
MARKER_LEAD = 250

# The contention case has four same-cycle requests with cycle 0 at 2368 and
# 3507 (found with the model). The window closes one cycle after the second.
# The arbiter sees the close two edges later, so it grants three of them and
# lane 3's request is still pending.
CONTENTION_CLOSE = 3508

# With lane 2 at a delay of 0.15 sample its first retard request has cycle 0
# at 2880 (found with the model).
WINDOW_SLIP_REQUEST = 2880

# With lane 2 at this delay its first retard request has cycle 0 at 3020, two
# cycles before the sync register at 3022 (found with the model, which gives
# the same for 0.16419 to 0.16423).
ROLLOVER_DELAY = 0.16421

# The epoch_minimum case writes EPOCH_LEN below its minimum before the counter
# first reaches 511, so every epoch lasts 512 cycles.
SHORT_EPOCH_WRITE = 100

# Writes that the resync case makes while locked. Taken, EPOCH_LEN would end
# the next epoch 400 cycles early, and EPOCH_LOAD would move the epoch after
# the resync so that the markers lead it by more than the fill limit. SKEW_LIMIT
# 0 would set STATUS.SKEW, which only the bench reads.
RESYNC_LOCKED_WRITES = (599, 700, 0)

# The core reset of the resets case ends in the middle of cycle 5119, so the
# new counter starts at 5122 and the markers lead its rollovers by 350 cycles.
RESET_CORE_RELEASE = 5119


def core_edge(cycle):
    return CORE_FIRST_EDGE + cycle * CORE_PERIOD


def mid_cycle(cycle):
    """A time half a period after the edge that starts the cycle."""
    return core_edge(cycle) + CORE_PERIOD // 2


def first_rollover(release_ps=CORE_RELEASE):
    edge = model.first_edge_after(release_ps, CORE_FIRST_EDGE, CORE_PERIOD)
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
    lane_clocks = [
        {"period_ps": 7500, "first_edge_ps": 1300},
        {"period_ps": 7499, "first_edge_ps": 3100},
        {"period_ps": 7501, "first_edge_ps": 4900},
        {"period_ps": 7500, "first_edge_ps": 6400},
    ]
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
            "hclk": {"period_ps": 20000, "first_edge_ps": 2000},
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
        "Sustained traffic with lane 1 fast and lane 2 slow by about 133 ppm, "
        "so that both slip directions occur, then an idle stretch with rx_window low.",
        25000)
    case["rx_window"]["changes"] = [[mid_cycle(22900), 0], [mid_cycle(24900), 1]]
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
        "Identical stimulus on all four lanes, all fast by about 667 ppm, so that four slip "
        "requests arrive in the same cycle. rx_window falls while requests are pending and "
        "reopens about 600 cycles later.",
        8000)
    for lane in range(4):
        case["clocks"]["lane_clk"][lane] = {"period_ps": 7495, "first_edge_ps": 3100}
        case["lanes"][lane]["analog"] = copy.deepcopy(case["lanes"][1]["analog"])
    rollover = first_rollover() + EPOCH_LENGTH
    offset = marker_offset_for(case["clocks"]["lane_clk"][0], SEND_START, rollover - MARKER_LEAD)
    for lane in range(4):
        case["lanes"][lane]["analog"]["marker_offset"] = offset
    case["rx_window"]["changes"] = [[mid_cycle(CONTENTION_CLOSE), 0],
                                    [mid_cycle(CONTENTION_CLOSE + 600), 1]]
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
    # A read side that records the marker toggle before the held marker's
    # toggle has crossed parks on that marker and acquires one epoch early.
    held = held_marker_close(case, 0, 13)
    closures = [
        (WINDOW_SLIP_REQUEST + 2, rollover_cycle(3) + 500),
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
    case["lanes"][2]["analog"]["delay"] = ROLLOVER_DELAY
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
    strobe = 200
    case["registers"] = [
        {"time_ps": mid_cycle(40), "address": model.AHB_EPOCH_LOAD, "data": 300},
        {"time_ps": mid_cycle(60), "address": model.AHB_CTRL, "data": 1},
        {"time_ps": mid_cycle(400), "address": model.AHB_STATUS, "data": 0xFFFF},
        {"time_ps": mid_cycle(2000), "address": model.AHB_CTRL, "data": model.CTRL_LOCK},
        {"time_ps": mid_cycle(2100), "address": model.AHB_EPOCH_LEN, "data": RESYNC_LOCKED_WRITES[0]},
        {"time_ps": mid_cycle(2200), "address": model.AHB_EPOCH_LOAD, "data": RESYNC_LOCKED_WRITES[1]},
        {"time_ps": mid_cycle(2300), "address": model.AHB_SKEW_LIMIT, "data": RESYNC_LOCKED_WRITES[2]},
        {"time_ps": mid_cycle(2600), "address": model.AHB_CTRL, "data": 1},
    ]
    visible = [strobe, strobe + 1000, strobe + 2001, strobe + 3001, strobe + 4001, strobe + 5001]
    case["epoch_strobe_ps"] = [mid_cycle(cycle - 1) for cycle in visible]
    place_markers(case, strobe + 1 + 700, [MARKER_LEAD] * 4)
    return case


def fifo():
    case = base_case(
        "fifo",
        "Lane 1 delivers samples 7% fast while its pilot looks nominal, so its fill rises past "
        "500. Lane 3 acquires with a small fill and its clock stops for 800 lane cycles "
        "during its search, so its fill falls below 4 in SEARCH. Its markers then lead the "
        "rollovers by about 250 cycles and it acquires again one epoch later.",
        6000)
    case["clocks"]["lane_clk"][1] = {"period_ps": 7000, "first_edge_ps": 3100}
    case["lanes"][1]["analog"]["ppm"] = 0.0
    place_markers(case, first_rollover() + EPOCH_LENGTH, [MARKER_LEAD, MARKER_LEAD, MARKER_LEAD, 40])
    case["lanes"][3]["clock_stops_ps"] = [[mid_cycle(1040), mid_cycle(1040) + 800 * 7500]]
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
        "Workload stimulus. lane2_rst_n is pulsed alone for 8 lane cycles once every lane "
        "tracks, then core_rst_n is pulsed alone for 16 core cycles, timed so that the new "
        "rollovers come 100 cycles later in the epoch and the markers still fit.",
        7600)
    lane_assert = mid_cycle(2500)
    case["resets"]["lane_rst_n"][2].append([lane_assert, lane_assert + 8 * 7501])
    release_cycle = RESET_CORE_RELEASE
    case["resets"]["core_rst_n"].append([mid_cycle(release_cycle - 16), mid_cycle(release_cycle)])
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


BUILDERS = {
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
}


def write_case(case):
    folder = os.path.join(CASES_DIR, case["name"])
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "case.json"), "w") as handle:
        json.dump(case, handle, indent=2)
        handle.write("\n")
    return folder


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()
    for name in arguments.names or sorted(BUILDERS):
        print(write_case(copy.deepcopy(BUILDERS[name]())))


if __name__ == "__main__":
    main()
