#!/usr/bin/env python3
"""Self-test of the reference model: python3 tests/model/test_model.py (or pytest)."""

import inspect
import json
import os
import random
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import cases  # noqa: E402
import expect  # noqa: E402
import rsmp_model as model  # noqa: E402
import stimulus  # noqa: E402

WORKLOAD = os.path.join(ROOT, "tests", "cases", "workload")

# The decision tests run on the case root of each speed grade.
GRADES = sorted(cases.GRADES)

# Set RSMP_MODEL_WRONG=1 to replace one expected value with a wrong one, so
# that the run must fail.
WRONG = os.environ.get("RSMP_MODEL_WRONG") == "1"


def pytest_generate_tests(metafunc):
    if "grade" in metafunc.fixturenames:
        metafunc.parametrize("grade", GRADES)


def compare_lines(expected, actual):
    """First differing line number, or None when both lists are equal."""
    for number, (left, right) in enumerate(zip(expected, actual)):
        if left != right:
            return number
    if len(expected) != len(actual):
        return min(len(expected), len(actual))
    return None


# pilot

def test_lfsr_sequence():
    chips = model.pilot_chips(20)
    assert chips[:15] == [1] * 15
    assert chips[15] == 0
    assert model.lfsr_step(0x7FFF) == 0x7FFE
    state = model.lfsr_step(0x7FFF)
    period = 1
    while state != 0x7FFF:
        state = model.lfsr_step(state)
        period += 1
    assert period == 32767


# farrow

def test_farrow_hand_vector():
    expected = -64 if WRONG else -65
    assert model.farrow(100, 200, -300, 50, 1 << 23) == expected


def test_farrow_end_points():
    generator = random.Random(5)
    for _ in range(2000):
        a, b, c1, d = (generator.randint(-2048, 2047) for _ in range(4))
        assert model.farrow(a, b, c1, d, 0) == b
        assert model.farrow(a, b, c1, d, model.ONE) == c1


def test_farrow_against_float():
    generator = random.Random(7)
    for _ in range(5000):
        a, b, c1, d = (generator.randint(-1024, 1023) for _ in range(4))
        mu = generator.randint(model.MU_MIN, model.MU_MAX)
        t = (mu >> 10) / 16384.0
        exact = 0.5 * (2 * b + (c1 - a) * t + (2 * a - 5 * b + 4 * c1 - d) * t * t
                       + (d - a + 3 * (b - c1)) * t ** 3)
        value = model.farrow(a, b, c1, d, mu)
        if -2048 <= exact <= 2047:
            assert abs(value - exact) <= 1.5, (a, b, c1, d, mu, value, exact)


def test_farrow_saturates():
    assert model.farrow(-2048, 2047, 2047, -2048, model.ONE // 2) == 2047
    assert model.farrow(2047, -2048, -2048, 2047, model.ONE // 2) == -2048


def test_loop_arithmetic():
    assert model.clamp_mu(model.MU_MAX + 5) == model.MU_MAX
    assert model.clamp_mu(-(1 << 30)) == -(1 << 22)
    assert model.clamp24(1 << 30) == (1 << 23) - 1
    assert (-3 << 8) >> 4 == -48


def test_lane_word():
    word = model.pack_lane_word(1, -1, 2047)
    assert word == 0x1FFF7FF
    assert model.unpack_lane_word(word) == (1, -1, 2047)


# workload

def test_workload_accounting(grade):
    simulation, result = model.simulate(case_dir("workload", grade))
    assert simulation.status["count"] == 0
    assert len(result["stretches"]) == 1
    stretch = result["stretches"][0]
    cycles = stretch["last_cycle"] - stretch["first_cycle"] + 1
    assert cycles - stretch["lines"] - result["slips_in_stretches"] == 0
    assert cycles >= 20000
    assert result["slips_in_stretches"] >= 2
    assert simulation.slips[1][0] >= 1 and simulation.slips[1][1] == 0
    assert simulation.slips[2][1] >= 1 and simulation.slips[2][0] == 0
    assert result["lines"][0][1] >> 96 == 1
    epochs = [cycle for cycle, value in result["lines"] if value >> 96]
    assert all(later - earlier == 1000 for earlier, later in zip(epochs, epochs[1:]))


def case_dir(name, grade="133"):
    return os.path.join(cases.GRADES[grade]["folder"], name)


def close_cycle(simulation):
    """Core cycle in whose middle rx_window first falls."""
    return simulation.core_cycle_of(simulation.case["rx_window"]["changes"][0][0])


def test_slip_plan(grade):
    simulation, result = model.simulate(case_dir("rollover", grade))
    requests = [cycle for cycle, lane, _ in simulation.request_cycles if lane == 2]
    grants = [cycle for cycle, lane, _ in simulation.slip_cycles if lane == 2]
    assert simulation.delayed_grants == [requests[0] + 2]
    assert simulation.sync[requests[0] + 2] == model.SYNC_ROLLOVER
    assert grants[0] == requests[0] + 3
    read = [cycle for cycle, _ in result["lines"]]
    apply = requests[0] + 6
    assert apply not in read and apply - 1 in read and apply + 1 in read
    epoch = [cycle for cycle, value in result["lines"] if value >> 96]
    assert apply - 1 in epoch
    workload, _ = model.simulate(case_dir("workload", grade))
    for (request, _, _), (grant, _, _) in zip(workload.request_cycles, workload.slip_cycles):
        assert grant == request + 2


def test_round_robin(grade):
    simulation, _ = model.simulate(case_dir("contention", grade))
    order = [lane for _, lane, _ in simulation.slip_cycles]
    assert order[:4] == [0, 1, 2, 3]
    cycles = [cycle for cycle, _, _ in simulation.slip_cycles[:4]]
    assert cycles == list(range(cycles[0], cycles[0] + 4))
    assert order[4:6] == [0, 1]
    assert order[6:10] == [2, 3, 0, 1]


def test_window_seen_through_synchronizers(grade):
    simulation, _ = model.simulate(case_dir("contention", grade))
    close = close_cycle(simulation)
    grants = [cycle for cycle, _, _ in simulation.slip_cycles if close - 4 <= cycle <= close + 8]
    assert grants[-1] == close + 3
    assert simulation.window_top[close + 2] and not simulation.window_top[close + 3]
    assert simulation.window_part[close + 4] and not simulation.window_part[close + 5]


def test_resync_tail(grade):
    simulation, result = model.simulate(case_dir("resync", grade))
    first = result["stretches"][0]
    assert first["last_cycle"] + 1 in simulation.resync_cycles
    assert first["tail"] == model.WINDOW_TAIL_LINES


def test_count_flag(grade):
    simulation, result = model.simulate(case_dir("marker", grade))
    assert simulation.status["count"] == 0b0100
    with cases.grade(grade):
        assert simulation.count_sync[2] % 1000 == cases.first_rollover() % cases.EPOCH_LENGTH == 22
    assert result["stretches"][-1]["last_cycle"] == simulation.count_sync[2] + 2


# the count check with every advance from an even net lost, as with bit 0 of the advanced net stuck at 0
class LostEvenAdvance(model.Simulation):
    lane = 2

    def _arbiter(self, t):
        super()._arbiter(t)
        net = self.grant_nets.get((t + 1, self.lane))
        if net is not None and self.grant[t + 1][1] and net % 2 == 0:
            self.net[self.lane] = net


def test_lost_even_advance(grade):
    folder = case_dir("advance_parity", grade)
    case = model.load_case(folder)
    lines = [model.read_hex_lines(os.path.join(folder, f"lane{lane}.hex")) for lane in range(4)]
    simulation, result = model.simulate(folder)
    assert simulation.status["count"] == 0
    for lane in range(4):
        LostEvenAdvance.lane = lane
        lost = LostEvenAdvance(case, lines)
        lost_result = lost.run()
        assert lost.status["count"] == 1 << lane, f"lane {lane}"
        assert lost_result["lines"] != result["lines"], f"lane {lane}"


def test_resync_status(grade):
    simulation, _ = model.simulate(case_dir("resync", grade))
    assert simulation.status_word() == 0x7000
    assert simulation.status["count"] == 0


def test_marker_seen_before_its_sample(grade):
    simulation, _ = model.simulate(case_dir("resync", grade))
    for timeline in simulation.timelines:
        markers = [marker for segment in timeline.segments for marker in segment["markers"]]
        assert len(markers) >= 5
        for segment in timeline.segments:
            for seen, index in segment["markers"]:
                assert seen == segment["visible"][index] - model.WRITE_SYNC_LAG + model.MARKER_SYNC_LAG
    assert model.MARKER_SYNC_LAG == model.WRITE_SYNC_LAG - 1


def searches_after_resyncs(lag, grade):
    saved = model.MARKER_SYNC_LAG
    model.MARKER_SYNC_LAG = lag
    try:
        simulation, _ = model.simulate(case_dir("settle", grade))
    finally:
        model.MARKER_SYNC_LAG = saved
    resyncs = sorted(simulation.resync_cycles)
    first = {}
    for resync in resyncs[1:]:
        for lane in range(4):
            first[resync, lane] = min(cycle for cycle, event in simulation.events
                                      if cycle > resync and event.startswith(f"lane {lane} search"))
    return simulation, resyncs[1:], first


# record warnings of the settle case: one cycle before the marker, then in its cycle
SETTLE_RECORDS = {"133": (3648, 5649), "150": (3649, 5650)}


def test_marker_in_the_record_cycle(grade):
    simulation, (early, meet), first = searches_after_resyncs(model.MARKER_SYNC_LAG, grade)
    before, meeting = SETTLE_RECORDS[grade]
    assert f"cycle {before}: lane 0 marker visible at {before + 1}, settle ends at {before}" in simulation.warnings
    assert f"cycle {meeting}: lane 0 marker visible at {meeting}, settle ends at {meeting}" in simulation.warnings
    assert all(first[early, lane] == first[early, 0] for lane in range(4))
    assert all(first[meet, lane] == first[meet, 1] for lane in (2, 3))
    assert first[meet, 0] == first[meet, 1] + cases.EPOCH_LENGTH

    # a model that takes the toggle with its sample uses the marker met by the record
    _, (early, meet), late = searches_after_resyncs(model.WRITE_SYNC_LAG, grade)
    assert all(late[meet, lane] == first[meet, 1] for lane in range(4))
    assert late[early, 0] == first[early, 0]


# Cycles in which the RTL's read sides record the marker toggle, from
# scripts/marker_record_probe.sv (make check-marker-record): after the core
# reset, a resync, a window opening and lane 2's reset. The 150 MHz ones are
# from the same probe run with +period_ns=6.667 on the grade_150 cases.
RTL_RECORDS = {
    "133": {
        "resync": {lane: [32, 211, 3212] for lane in range(4)},
        "window": {lane: [32, 3533, 5633, 8333, 11533, 12873] for lane in range(4)},
        "resets": {0: [32, 5132], 1: [32, 5132], 2: [32, 2516, 5132], 3: [32, 5132]},
    },
    "150": {
        "resync": {lane: [32, 211, 3212] for lane in range(4)},
        "window": {lane: [32, 3533, 5633, 8333, 11533, 12874] for lane in range(4)},
        "resets": {0: [32, 5132], 1: [32, 5132], 2: [32, 2516, 5132], 3: [32, 5132]},
    },
}


def test_record_cycles_of_the_rtl(grade):
    for name, lanes in RTL_RECORDS[grade].items():
        simulation, _ = model.simulate(case_dir(name, grade))
        for lane, cycles in lanes.items():
            recorded = sorted(cycle for cycle, number in simulation.records if number == lane)
            assert recorded == cycles, f"{name} lane {lane}: {recorded}, the RTL {cycles}"


# Pilot generator states s(k), as k, at read indices of search_phases from a
# trace of the RTL: the first index out of the lane resets at 600 and 614
# cycles after a rollover, and the index before the next epoch index
RTL_PILOT_STATES = {1637: 2, 2024: 389, 8651: 2, 9024: 375}


class PilotTrace(model.Simulation):

    def __init__(self, case, lane_lines):
        super().__init__(case, lane_lines)
        self.pilot = [{} for _ in range(4)]

    def _lane_step(self, side, t):
        super()._lane_step(side, t)
        if self.running[side.lane][t]:
            self.pilot[side.lane][t] = side.generator


def test_pilot_after_lane_reset():
    folder = case_dir("search_phases")
    lane_lines = [model.read_hex_lines(os.path.join(folder, f"lane{lane}.hex")) for lane in range(4)]
    simulation = PilotTrace(model.load_case(folder), lane_lines)
    simulation.run()
    for cycle, steps in RTL_PILOT_STATES.items():
        for lane in range(4):
            assert simulation.pilot[lane].get(cycle) == model.lfsr_state(steps), f"lane {lane} index {cycle}"


# interrupt mask

def test_interrupt_rule():
    for bit in range(16):
        flag = 1 << bit
        assert not model.interrupt_level(1, flag, 0xFFFF & ~flag)
        assert model.interrupt_level(1, flag, flag)
        assert model.interrupt_level(1, flag | 0xF0000, 0xFFFF)
        for mask in (0, flag, 0xFFFF):
            assert not model.interrupt_level(0, flag, mask)
    assert not model.interrupt_level(1, 0xF0000, 0xFFFFFFFF)
    assert not model.interrupt_level(1, 0xFFFF, 0xFFFF0000)
    assert not model.interrupt_level(1, 0, 0xFFFF)


def test_irq_mask_register():
    simulation = model.Simulation(model.load_case(case_dir("resync")), [[] for _ in range(4)])
    simulation._reset_registers()
    assert simulation.register_read(model.AHB_IRQ_MASK) == model.IRQ_MASK_RESET == 0xFFFF
    simulation._register_write(model.AHB_IRQ_MASK, 0xFFFFFFFF)
    assert simulation.register_read(model.AHB_IRQ_MASK) == 0xFFFF
    simulation._register_write(model.AHB_IRQ_MASK, 0x1234A5C3)
    assert simulation.register_read(model.AHB_IRQ_MASK) == 0xA5C3
    simulation._register_write(model.AHB_CTRL, 0x3)
    assert simulation.register_read(model.AHB_CTRL) == 0x3
    simulation._reset_registers()
    assert simulation.register_read(model.AHB_IRQ_MASK) == 0xFFFF
    assert simulation.register_read(model.AHB_CTRL) == 0


def test_resync_irq():
    simulation, _ = model.simulate(case_dir("resync"))
    assert not simulation.irq()
    simulation._register_write(model.AHB_CTRL, model.CTRL_IRQ_EN)
    for bit in range(16):
        simulation._register_write(model.AHB_IRQ_MASK, 1 << bit)
        assert simulation.irq() == bool(0x7000 >> bit & 1), bit
    simulation._register_write(model.AHB_IRQ_MASK, 0x8FFF)
    assert not simulation.irq()
    simulation._register_write(model.AHB_STATUS, 0x7000)
    simulation._register_write(model.AHB_IRQ_MASK, 0xFFFF)
    assert not simulation.irq()


# configuration lock

LOCKED = {model.AHB_EPOCH_LEN: (model.EPOCH_LEN_RESET, 0x5A5, 0xFFF),
          model.AHB_EPOCH_LOAD: (model.EPOCH_LOAD_RESET, 0x123, 0xFFF),
          model.AHB_SKEW_LIMIT: (model.SKEW_LIMIT_RESET, 0x2F00F, 0x3FFFF)}


def test_lock_register():
    simulation = model.Simulation(model.load_case(case_dir("resync")), [[] for _ in range(4)])
    simulation._reset_registers()
    assert simulation.register_read(model.AHB_CTRL) == 0
    for address, (reset, _, _) in LOCKED.items():
        assert simulation.register_read(address) == reset

    # the write that sets LOCK writes RESYNC_ARM and IRQ_EN too, and a write of 0 leaves it set
    simulation._register_write(model.AHB_CTRL, 0xFFFFFFFF)
    assert simulation.register_read(model.AHB_CTRL) == 0x7
    simulation._register_write(model.AHB_CTRL, 0x0)
    assert simulation.register_read(model.AHB_CTRL) == model.CTRL_LOCK
    simulation._register_write(model.AHB_CTRL, model.CTRL_RESYNC_ARM)
    assert simulation.register_read(model.AHB_CTRL) == model.CTRL_LOCK | model.CTRL_RESYNC_ARM
    simulation._register_write(model.AHB_CTRL, model.CTRL_IRQ_EN)
    assert simulation.register_read(model.AHB_CTRL) == model.CTRL_LOCK | model.CTRL_IRQ_EN

    # the locked registers keep their values, every other register takes its write
    for address, (reset, written, _) in LOCKED.items():
        simulation._register_write(address, written)
        assert simulation.register_read(address) == reset, hex(address)
    simulation._register_write(model.AHB_IRQ_MASK, 0x00A5)
    assert simulation.register_read(model.AHB_IRQ_MASK) == 0x00A5
    simulation.status["strobe_mismatch"] = 1
    simulation._register_write(model.AHB_STATUS, 0x4000)
    assert simulation.register_read(model.AHB_STATUS) == 0
    simulation._register_write(model.AHB_LANE_BASE + model.AHB_LANE_STRIDE, 0x0C05)
    assert (simulation.lanes[1].kp, simulation.lanes[1].ki) == (5, 12)

    # only the core reset clears it
    simulation._reset_registers()
    assert simulation.register_read(model.AHB_CTRL) == 0
    for address, (reset, written, mask) in LOCKED.items():
        simulation._register_write(address, written | ~mask & 0xFFFFFFFF)
        assert simulation.register_read(address) == written, hex(address)


def test_lock_in_case(grade):
    with cases.grade(grade):
        lock_in_case(grade)


def lock_in_case(grade):
    case = model.load_case(case_dir("resync", grade))
    lines = [model.read_hex_lines(os.path.join(case_dir("resync", grade), f"lane{lane}.hex")) for lane in range(4)]
    simulation = model.Simulation(case, lines)
    simulation.run()
    assert any("loaded with 300" in text for _, text in simulation.events)

    # LOCK set before the EPOCH_LOAD write: the armed strobe loads 0, and the later CTRL writes keep LOCK
    locked = model.load_case(case_dir("resync", grade))
    locked["registers"].insert(0, {"time_ps": cases.mid_cycle(20), "address": model.AHB_CTRL,
                                   "data": model.CTRL_LOCK})
    simulation = model.Simulation(locked, lines)
    simulation.run()
    loads = [text for _, text in simulation.events if "loaded with" in text]
    assert loads and all(text.endswith("loaded with 0") for text in loads), loads
    assert simulation.register_read(model.AHB_CTRL) & model.CTRL_LOCK
    assert simulation.register_read(model.AHB_EPOCH_LOAD) == 0

    # the core reset of the resets case clears LOCK, and a write after it is taken
    case = model.load_case(case_dir("resets", grade))
    lines = [model.read_hex_lines(os.path.join(case_dir("resets", grade), f"lane{lane}.hex")) for lane in range(4)]
    release = case["resets"]["core_rst_n"][1][1]
    case["registers"] = [
        {"time_ps": cases.mid_cycle(3000), "address": model.AHB_CTRL, "data": model.CTRL_LOCK},
        {"time_ps": release + 200 * case["clocks"]["core_clk"]["period_ps"], "address": model.AHB_EPOCH_LOAD,
         "data": 0x0AB},
    ]
    simulation = model.Simulation(case, lines)
    simulation.run()
    assert simulation.register_read(model.AHB_CTRL) == 0
    assert simulation.register_read(model.AHB_EPOCH_LOAD) == 0x0AB


epoch_spacing = cases.epoch_spacing


def test_lock_in_resync_case(grade):
    simulation, result = model.simulate(case_dir("resync", grade))
    assert simulation.register_read(model.AHB_CTRL) & model.CTRL_LOCK
    for address, (reset, _, _) in LOCKED.items():
        expected = 300 if address == model.AHB_EPOCH_LOAD else reset
        assert simulation.register_read(address) == expected, hex(address)
    loads = [text for _, text in simulation.events if "loaded with" in text]
    assert len(loads) == 2 and all(text.endswith("loaded with 300") for text in loads), loads
    assert epoch_spacing(result) == {1000}

    # without the lock the case's writes are taken and its vectors change
    case = model.load_case(case_dir("resync", grade))
    written = [write["data"] for write in case["registers"] if write["address"] == model.AHB_EPOCH_LEN]
    case["registers"] = [write for write in case["registers"]
                         if not (write["address"] == model.AHB_CTRL and write["data"] & model.CTRL_LOCK)]
    lines = [model.read_hex_lines(os.path.join(case_dir("resync", grade), f"lane{lane}.hex")) for lane in range(4)]
    unlocked = model.Simulation(case, lines)
    taken = unlocked.run()
    assert written and unlocked.register_read(model.AHB_EPOCH_LEN) == written[0] != model.EPOCH_LEN_RESET
    assert compare_lines([value for _, value in result["lines"]], [value for _, value in taken["lines"]]) is not None


# epoch length

def test_epoch_len_minimum(grade):
    simulation = model.Simulation(model.load_case(case_dir("resync")), [[] for _ in range(4)])
    simulation._reset_registers()
    for written, stored in ((100, 511), (0, 511), (510, 511), (511, 511), (512, 512), (0xFFF, 0xFFF),
                            (0x1000 | 100, 511), (0xFFFFF200, 512)):
        simulation._register_write(model.AHB_EPOCH_LEN, written)
        assert simulation.register_read(model.AHB_EPOCH_LEN) == stored, (hex(written), stored)

    simulation, result = model.simulate(case_dir("epoch_minimum", grade))
    assert simulation.register_read(model.AHB_EPOCH_LEN) == model.EPOCH_LEN_MINIMUM
    assert epoch_spacing(result) == {model.EPOCH_LEN_MINIMUM + 1}
    assert len(result["lines"]) > 8 * (model.EPOCH_LEN_MINIMUM + 1)


def test_jump_samples(grade):
    simulation, result = model.simulate(case_dir("workload", grade))
    samples = simulation.jump_samples()
    assert [jump for jump, _ in simulation.jump_cycles] == [1312] * 4
    assert len(samples) == 4 * (model.JUMP_SAMPLES_BEFORE + model.JUMP_SAMPLES_AFTER + 1)
    assert all(cycle < result["lines"][0][0] for cycle, _, _, _ in samples)
    for cycle, lane, i_value, q_value in samples:
        assert (i_value, q_value) == simulation.data[lane][cycle]
    window, _ = model.simulate(case_dir("window", grade))
    assert len(window.jump_samples()) == len(window.jump_cycles) * 6


def test_case_files_current(grade):
    folder = tempfile.mkdtemp(prefix="rsmp_model_")
    checked = 0
    try:
        for name in sorted(os.listdir(cases.GRADES[grade]["folder"])):
            source = case_dir(name, grade)
            if not os.path.isfile(os.path.join(source, "case.json")):
                continue
            work = os.path.join(folder, name)
            os.makedirs(work)
            shutil.copy(os.path.join(source, "case.json"), work)
            stimulus.generate(work)
            expect.generate(work)
            for item in ("params.hex", "lane0.hex", "lane1.hex", "lane2.hex", "lane3.hex",
                         "expect.hex", "summary.hex"):
                fresh = model.read_hex_lines(os.path.join(work, item))
                stored = model.read_hex_lines(os.path.join(source, item))
                assert compare_lines(stored, fresh) is None, f"{name}/{item}"
            checked += 1
    finally:
        shutil.rmtree(folder)
    assert checked == len(cases.CHECKS), f"{checked} case folders at grade {grade}"


def test_decisions(grade):
    for name in sorted(cases.CHECKS):
        problems = cases.check_folder(case_dir(name, grade))
        assert not problems, f"{name} at grade {grade}: {problems}"


# Copies of cases with a searched constant about one cycle off, a locked
# EPOCH_LOAD equal to the held one, contention without its data offset, and
# advance_parity with its lanes at the core rate.
# Each must lose its decision, so that the generator's check is seen to fail
# with the case's own problem.
def shift_close(case, period):
    case["rx_window"]["changes"][0][0] += period


def shift_release(case, period):
    case["resets"]["core_rst_n"][1][1] += period


def shift_delay(case, period):
    case["lanes"][2]["analog"]["delay"] = round(case["lanes"][2]["analog"]["delay"] + 5e-5, 5)


def shift_load(case, period):
    for write in case["registers"]:
        if write["address"] == model.AHB_EPOCH_LOAD and write["data"] != cases.RESYNC_LOAD:
            write["data"] = cases.RESYNC_LOAD


def clear_data_offset(case, period):
    for lane in case["lanes"]:
        lane["analog"]["data_offset"] = 0


def lanes_at_core_rate(case, period):
    for clock in case["clocks"]["lane_clk"]:
        clock["period_ps"] = period


PLANTED = [
    ("150", "contention", shift_close, "lane 3 must wait for the opening"),
    ("150", "contention", clear_data_offset, "an odd and an even move needed"),
    ("150", "window", shift_close, "request at"),
    ("150", "rollover", shift_delay, "does not meet the sync register"),
    ("150", "resets", shift_release, "the counter restarts at"),
    ("150", "resync", shift_load, "the locked writes move the rollovers"),
    ("133", "contention", shift_close, "lane 3 must wait for the opening"),
    ("150", "advance_parity", lanes_at_core_rate, "an even and an odd net needed"),
    ("133", "advance_parity", lanes_at_core_rate, "an even and an odd net needed"),
]


def test_planted_cases_lose_their_decision():
    folder = tempfile.mkdtemp(prefix="rsmp_planted_")
    try:
        for grade, name, shift, problem in PLANTED:
            work = os.path.join(folder, f"{name}_{grade}_{shift.__name__}")
            os.makedirs(work)
            case = model.load_case(case_dir(name, grade))
            shift(case, case["clocks"]["core_clk"]["period_ps"])
            with open(os.path.join(work, "case.json"), "w") as handle:
                json.dump(case, handle)
            stimulus.generate(work)
            expect.generate(work)
            run = subprocess.run([sys.executable, os.path.join(ROOT, "model", "cases.py"), "--check", work],
                                 capture_output=True, text=True)
            assert run.returncode == 1 and problem in run.stdout, f"{name} at {grade}: {run.stdout}"
    finally:
        shutil.rmtree(folder)


def test_warning_near_marker_limit(grade):
    folder = tempfile.mkdtemp(prefix="rsmp_model_")
    try:
        with cases.grade(grade):
            case = cases.base_case("near", "marker close to the fill limit", 1500)
            cases.place_markers(case, cases.first_rollover() + cases.EPOCH_LENGTH, [444, 250, 250, 250])
        with open(os.path.join(folder, "case.json"), "w") as handle:
            json.dump(case, handle)
        stimulus.generate(folder)
        simulation, _, _ = expect.generate(folder)
        assert any("lane 0 parked marker fill" in warning for warning in simulation.warnings)
        assert not any("lane 1" in warning for warning in simulation.warnings)
    finally:
        shutil.rmtree(folder)


def test_comparison_sees_a_wrong_vector():
    stored = model.read_hex_lines(os.path.join(WORKLOAD, "expect.hex"))
    corrupted = list(stored)
    corrupted[1234] ^= 1 << 40
    assert compare_lines(stored, corrupted) == 1234
    assert compare_lines(stored, stored[:-1]) == len(stored) - 1


def main():
    failures = 0
    tests = []
    for name, item in globals().items():
        if name.startswith("test_") and callable(item):
            if "grade" in inspect.signature(item).parameters:
                tests += [(f"{name} [{grade}]", lambda item=item, grade=grade: item(grade)) for grade in GRADES]
            else:
                tests.append((name, item))
    for name, test in tests:
        try:
            test()
            print(f"pass {name}")
        except AssertionError as error:
            failures += 1
            print(f"FAIL {name} {error}")
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
