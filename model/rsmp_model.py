"""Bit-accurate reference model of Aracari-RSMP on core cycles."""

import json
import os

STATE_RESET = 0
STATE_ACQUIRE = 1
STATE_TRACK = 2
STATE_IDLE = 3

# read side phases, SEARCH reports as ACQUIRE on delay_state
PHASE_RESET = "reset"
PHASE_IDLE = "idle"
PHASE_ACQUIRE = "acquire"
PHASE_SEARCH = "search"
PHASE_TRACK = "track"

ONE = 1 << 24
MU_MIN = -(ONE // 4)
MU_MAX = ONE + ONE // 4 - 1
FREQ_MIN = -(1 << 23)
FREQ_MAX = (1 << 23) - 1

DUMP_LENGTH = 256
UPDATE_DELAY = 32
SETTLE_CYCLES = 7

# Cycles from the read side's first running cycle to the record of the marker
# toggle, where the restart is not a resync or a fill failure. The RTL restarts
# in the cycle in which the partition's window register first reads open, one
# before the gated clock runs. Out of a lane reset it counts its wait of 7 from
# the release of its two-stage reset synchronizer, one cycle before the end of
# lane_reset here, and the first cycle out of reset holds the wait of 7. After
# the core reset the partition's window register is cleared too, and the
# window copy reaches it two cycles after the read side leaves reset here.
RECORD_AFTER_OPENING = SETTLE_CYCLES - 1
RECORD_AFTER_LANE_RESET = SETTLE_CYCLES - 2
RECORD_AFTER_CORE_RESET = SETTLE_CYCLES + 2
FILL_MIN = 4
FILL_MAX = 500
MARKER_FILL_LIMIT = 448
FIFO_POINTER_MOD = 1024

# epoch_sync codes seen by the lanes
SYNC_NONE = 0
SYNC_ROLLOVER = 1
SYNC_RESYNC = 3

# core cycles from the sync register to the epoch index, and from the
# arbiter grant register to the apply index
SYNC_TO_EPOCH = 3
GRANT_TO_APPLY = 3

# The arbiter and the count check see the rx_window pin through the top's
# two synchronizer stages. The read side sees it two cycles later, through
# the register beside the partition and the partition's own register, whose
# output enables the gated clock for the following edge. The lane clock gate
# takes the partition's register one cycle before the read side does.
WINDOW_TOP_DELAY = 2
WINDOW_PART_DELAY = 2

# A written sample enters the synchronized write pointer this many core cycles
# after the first core edge that follows its write edge. The marker toggle has
# no decode register after its two synchronizer stages, so the read side sees
# a marker one cycle earlier than its sample.
WRITE_SYNC_LAG = 2
MARKER_SYNC_LAG = 1

# A lane register or CTRL write issued by the bench at time t takes effect
# this many core cycles after the first core edge that follows t.
REGISTER_WRITE_LAG = 8

# The last lines of an output stretch that a window close, a fill limit, a
# resync or a reset ends may be missing from the design's output, because
# out_valid falls for the samples still in the pipeline.
WINDOW_TAIL_LINES = 32

DECISION_MARGIN = 8

# Samples around each search jump that the bench finds on out_data whatever
# out_valid is, and the cycles after them that must be free of closures and
# resets so that they leave the read side's pipeline in time.
JUMP_SAMPLES_BEFORE = 2
JUMP_SAMPLES_AFTER = 3
JUMP_CLEAR_CYCLES = 24

AHB_CTRL = 0x004
AHB_EPOCH_LEN = 0x008
AHB_EPOCH_LOAD = 0x00C
AHB_STATUS = 0x010
AHB_SKEW_LIMIT = 0x014
AHB_IRQ_MASK = 0x024
AHB_LANE_BASE = 0x100
AHB_LANE_STRIDE = 0x40

LOOP_KP_RESET = 4
LOOP_KI_RESET = 14
EPOCH_LEN_RESET = 999
EPOCH_LEN_MINIMUM = 511
EPOCH_LOAD_RESET = 0
IRQ_MASK_RESET = 0xFFFF
SKEW_LIMIT_RESET = 0x3FFFF

# CTRL bits
CTRL_RESYNC_ARM = 1 << 0
CTRL_IRQ_EN = 1 << 1
CTRL_LOCK = 1 << 2

# registers that take no write while CTRL.LOCK is set, from release 2.1
LOCKED_REGISTERS = (AHB_EPOCH_LEN, AHB_EPOCH_LOAD, AHB_SKEW_LIMIT)


# pilot

def lfsr_step(state):
    feedback = ((state >> 14) ^ (state >> 13)) & 1
    return ((state << 1) & 0x7FFF) | feedback


def lfsr_state(k):
    state = 0x7FFF
    for _ in range(k):
        state = lfsr_step(state)
    return state


def pilot_chips(count):
    chips = []
    state = 0x7FFF
    for _ in range(count):
        chips.append((state >> 14) & 1)
        state = lfsr_step(state)
    return chips


# farrow interpolator

def saturate12(value):
    return max(-2048, min(2047, value))


def farrow(a, b, c1, d, mu):
    k3 = d - a + 3 * (b - c1)
    k2 = 2 * a - 5 * b + 4 * c1 - d
    k1 = c1 - a
    k0 = 2 * b
    u = mu >> 10
    h1 = ((k3 * u + (1 << 13)) >> 14) + k2
    h2 = ((h1 * u + (1 << 13)) >> 14) + k1
    h3 = ((h2 * u + (1 << 13)) >> 14) + k0
    return saturate12((h3 + 1) >> 1)


def clamp24(value):
    return max(FREQ_MIN, min(FREQ_MAX, value))


def clamp_mu(value):
    return max(MU_MIN, min(MU_MAX, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# interrupt

def interrupt_level(irq_en, status, mask):
    """Level of irq: IRQ_EN and a STATUS flag of 15:0 whose IRQ_MASK bit is set."""
    return bool(irq_en) and (status & mask & 0xFFFF) != 0


# clocks

def first_edge_after(time_ps, first_edge_ps, period_ps):
    """Index of the first edge strictly after time_ps."""
    if time_ps < first_edge_ps:
        return 0
    return (time_ps - first_edge_ps) // period_ps + 1


def lane_edges(lane_clock, stops, end_ps):
    """Rising edge times of a lane clock up to end_ps, with its stops."""
    period = lane_clock["period_ps"]
    edges = []
    segments = []
    start = lane_clock["first_edge_ps"]
    for stop, restart in sorted(stops):
        segments.append((start, stop))
        start = restart
    segments.append((start, end_ps))
    for begin, finish in segments:
        time = begin
        while time < finish and time <= end_ps:
            edges.append(time)
            time += period
    return edges


def level_at(time_ps, initial, changes):
    level = initial
    for change_time, change_level in changes:
        if change_time <= time_ps:
            level = change_level
        else:
            break
    return level


def reset_level_at(time_ps, pulses):
    """Pin level (0 asserted) of an active-low reset with the given pulses."""
    for assert_ps, release_ps in pulses:
        if assert_ps <= time_ps < release_ps:
            return 0
    return 1


def in_intervals(time_ps, intervals):
    for begin, finish in intervals:
        if begin <= time_ps < finish:
            return True
    return False


# case files

def load_case(case_dir):
    with open(os.path.join(case_dir, "case.json")) as handle:
        return json.load(handle)


def read_hex_lines(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def unpack_lane_word(word):
    marker = (word >> 24) & 1
    i_value = to_signed(word >> 12, 12)
    q_value = to_signed(word, 12)
    return marker, i_value, q_value


def pack_lane_word(marker, i_value, q_value):
    return (marker << 24) | ((i_value & 0xFFF) << 12) | (q_value & 0xFFF)


# write side

class WriteTimeline:
    """Samples each lane has written, with the core cycle from which each counts in ws."""

    def __init__(self, case, lane, lines, window_part, core_cycle_of):
        clock = case["clocks"]["lane_clk"][lane]
        settings = case["lanes"][lane]
        core = case["clocks"]["core_clk"]
        period = clock["period_ps"]
        pulses = case["resets"]["lane_rst_n"][lane]
        end_ps = core["first_edge_ps"] + (case["run_cycles"] + 8) * core["period_ps"]
        edges = lane_edges(clock, settings.get("clock_stops_ps", []), end_ps)
        gaps = settings.get("valid_gaps_ps", [])
        self.segments = []
        self.segment_starts = []
        release_edges = 0
        line = 0
        tag = 0
        history = []
        for time in edges:
            history.append(time)
            if reset_level_at(time, pulses) == 0:
                if release_edges != 0 or not self.segments:
                    self._new_segment(time)
                release_edges = 0
                tag = 0
            else:
                release_edges += 1
            sending = time >= settings["start_ps"] and not in_intervals(time, gaps)
            if not sending:
                continue
            current = line
            line += 1
            if current >= len(lines):
                continue
            if release_edges < 3:
                continue
            # the lane gate opens two lane edges after the partition's window copy
            gate_time = history[-3] if len(history) >= 3 else history[0]
            if not window_part(core_cycle_of(gate_time)):
                continue
            marker, i_value, q_value = unpack_lane_word(lines[current])
            tag = 0 if marker else (tag + 1) % 128
            write_ps = time + period
            crossed = first_edge_after(write_ps, core["first_edge_ps"], core["period_ps"])
            visible = crossed + WRITE_SYNC_LAG
            segment = self.segments[-1]
            segment["visible"].append(visible)
            segment["line"].append(current)
            segment["i"].append(i_value)
            segment["q"].append(q_value)
            segment["tag"].append(tag)
            if marker:
                segment["markers"].append((crossed + MARKER_SYNC_LAG, len(segment["visible"]) - 1))

    def segment_at(self, time_ps):
        current = self.segments[0]
        for start, segment in zip(self.segment_starts, self.segments):
            if start <= time_ps:
                current = segment
        return current

    def _new_segment(self, time):
        self.segment_starts.append(time)
        self.segments.append({"visible": [], "line": [], "i": [], "q": [], "tag": [], "markers": []})


class LaneView:
    """Core-domain view of one write segment: ws and the marker toggle."""

    def __init__(self, segment):
        self.segment = segment
        self.written = 0
        self.markers_seen = 0

    def advance(self, cycle):
        visible = self.segment["visible"]
        while self.written < len(visible) and visible[self.written] <= cycle:
            self.written += 1
        markers = self.segment["markers"]
        while self.markers_seen < len(markers) and markers[self.markers_seen][0] <= cycle:
            self.markers_seen += 1

    def latest_marker(self):
        return self.segment["markers"][self.markers_seen - 1][1]

    def sample(self, pointer):
        if 0 <= pointer < len(self.segment["i"]):
            return self.segment["i"][pointer], self.segment["q"][pointer]
        return 0, 0

    def tag(self, pointer):
        if 0 <= pointer < len(self.segment["tag"]):
            return self.segment["tag"][pointer]
        return 0


# read side

class ReadSide:

    def __init__(self, lane, num_lags):
        self.lane = lane
        self.num_lags = num_lags
        self.centre = num_lags // 2
        self.seed = lfsr_state(num_lags - 1 - self.centre)
        self.kp = LOOP_KP_RESET
        self.ki = LOOP_KI_RESET
        self.overflows = 0
        self.underflows = 0
        self.peak = None
        self.move = 0
        self.reset_cause = "core"
        self.reset()

    def reset(self):
        self.phase = PHASE_RESET
        self.view = None
        self.generator = self.seed
        self.delay_line = [0] * (self.num_lags - 1)
        self.request = 0
        self.request_dir = 0
        self.mu = 0
        self.freq = 0
        self._clear_loop()

    # mu and freq hold through acquisition until the epoch index clears them
    def _clear_loop(self):
        self.entry = None
        self.settle_end = None
        self.dropped_cycle = None
        self.reference = None
        self.parked = None
        self.base = 0
        self.dump = None
        self.update = None

    def enter_acquire(self, cycle, settle=SETTLE_CYCLES):
        self._clear_loop()
        self.phase = PHASE_ACQUIRE
        self.entry = cycle
        self.settle_end = cycle + settle
        self.request = 0

    def start_dump(self, kind):
        self.dump = {"kind": kind, "count": 0,
                     "ci": [0] * self.num_lags, "cq": [0] * self.num_lags}

    def delay_state(self):
        if self.phase == PHASE_RESET:
            return STATE_RESET
        if self.phase == PHASE_IDLE:
            return STATE_IDLE
        if self.phase == PHASE_TRACK:
            return STATE_TRACK
        return STATE_ACQUIRE


# whole block

class Simulation:

    def __init__(self, case, lane_lines):
        self.case = case
        self.num_lags = case["num_lags"]
        self.centre = self.num_lags // 2
        core = case["clocks"]["core_clk"]
        self.core_period = core["period_ps"]
        self.core_first = core["first_edge_ps"]
        self.cycles = case["run_cycles"]
        self.warnings = []
        self.events = []

        horizon = self.cycles + 16
        window = case["rx_window"]
        pin_window = [level_at(self.edge(t), window["initial"], window["changes"]) for t in range(horizon)]
        self.window_top = [0] * WINDOW_TOP_DELAY + pin_window[:-WINDOW_TOP_DELAY]
        self.window_part = [0] * WINDOW_PART_DELAY + self.window_top[:-WINDOW_PART_DELAY]
        core_pin = [reset_level_at(self.edge(t), case["resets"]["core_rst_n"]) for t in range(horizon)]
        self.top_reset = [not all(core_pin[max(0, t - 2):t + 1]) or t < 2 for t in range(horizon)]
        self.part_reset = [True] + self.top_reset[:-1]
        self.lane_reset = []
        for lane in range(4):
            pin = [reset_level_at(self.edge(t), case["resets"]["lane_rst_n"][lane]) for t in range(horizon)]
            self.lane_reset.append([not all(pin[max(0, t - 2):t + 1]) or t < 2 for t in range(horizon)])

        self.timelines = []
        for lane in range(4):
            self.timelines.append(WriteTimeline(case, lane, lane_lines[lane],
                                                lambda cycle: self.window_part[min(max(cycle + 1, 0), horizon - 1)],
                                                self.core_cycle_of))

        self.strobe = [False] * horizon
        for time_ps in case.get("epoch_strobe_ps", []):
            for t in range(horizon):
                if time_ps <= self.edge(t) < time_ps + self.core_period:
                    self.strobe[t] = True
        self.writes = {}
        for write in case.get("registers", []):
            cycle = first_edge_after(write["time_ps"], self.core_first, self.core_period) + REGISTER_WRITE_LAG
            self.writes.setdefault(cycle, []).append((write["address"], write["data"]))

        self.lanes = [ReadSide(lane, self.num_lags) for lane in range(4)]
        size = self.cycles
        self.sync = [SYNC_NONE] * (size + 1)
        self.grant = [None] * (size + 1)
        self.busy = [[0] * (size + 1) for _ in range(4)]
        self.request = [[0] * (size + 2) for _ in range(4)]
        self.request_dir = [[0] * (size + 2) for _ in range(4)]
        self.state = [[STATE_RESET] * (size + 1) for _ in range(4)]
        self.valid = [[False] * size for _ in range(4)]
        self.epoch = [[False] * size for _ in range(4)]
        self.data = [[(0, 0)] * size for _ in range(4)]
        self.tracking = [[False] * size for _ in range(4)]
        self.running = [[False] * size for _ in range(4)]
        self.trace = [{"mu": [None] * size, "base": [None] * size, "fill": [None] * size,
                       "updates": []} for _ in range(4)]
        self.slips = [[0, 0] for _ in range(4)]
        self.slip_cycles = []
        self.request_cycles = []
        self.fill_fault_cycles = set()
        self.resync_cycles = set()
        self.jump_cycles = []
        self.jump_moves = {}
        self.grant_nets = {}
        self.count_checks = []
        self.track_entries = []
        self.delayed_grants = []
        self.status = {"count": 0, "overflow": 0, "underflow": 0, "sync_gen": 0,
                       "sync_noroll": 0, "strobe_mismatch": 0}
        self.count_time = [None] * 4
        self.count_sync = [None] * 4
        self.qualify_open = [False] * 4
        self.fill_warned = [False] * 4
        self.records = []

    def edge(self, cycle):
        return self.core_first + cycle * self.core_period

    def core_cycle_of(self, time_ps):
        if time_ps < self.core_first:
            return -1
        return (time_ps - self.core_first) // self.core_period

    def warn(self, cycle, text):
        self.warnings.append(f"cycle {cycle}: {text}")

    # top registers

    def _reset_registers(self):
        self.epoch_len = EPOCH_LEN_RESET
        self.epoch_load = EPOCH_LOAD_RESET
        self.resync_arm = 0
        self.irq_en = 0
        self.irq_mask = IRQ_MASK_RESET
        self.lock = 0
        self.skew_limit = SKEW_LIMIT_RESET
        self.counter = 0
        self.epoch_number = 0
        self.resync_next = False
        self.round_robin = 0
        self.net = [0] * 4
        self.expected = [None] * 4
        self.expected_cycle = [None] * 4
        self.lane_tracking = [False] * 4
        for lane in self.lanes:
            lane.kp = LOOP_KP_RESET
            lane.ki = LOOP_KI_RESET
            lane.overflows = 0
            lane.underflows = 0

    def _register_write(self, address, data):
        if self.lock and address in LOCKED_REGISTERS:
            return
        if address == AHB_CTRL:
            self.resync_arm = data & CTRL_RESYNC_ARM
            self.irq_en = int(bool(data & CTRL_IRQ_EN))
            self.lock = int(self.lock or bool(data & CTRL_LOCK))
        elif address == AHB_IRQ_MASK:
            self.irq_mask = data & 0xFFFF
        elif address == AHB_EPOCH_LEN:
            self.epoch_len = max(data & 0xFFF, EPOCH_LEN_MINIMUM)
        elif address == AHB_EPOCH_LOAD:
            self.epoch_load = data & 0xFFF
        elif address == AHB_SKEW_LIMIT:
            self.skew_limit = data & 0x3FFFF
        elif address == AHB_STATUS:
            self.status["count"] &= ~data & 0xF
            self.status["overflow"] &= ~(data >> 4) & 0xF
            self.status["underflow"] &= ~(data >> 8) & 0xF
            self.status["sync_gen"] &= ~(data >> 12) & 1
            self.status["sync_noroll"] &= ~(data >> 13) & 1
            self.status["strobe_mismatch"] &= ~(data >> 14) & 1
        elif AHB_LANE_BASE <= address < AHB_LANE_BASE + 4 * AHB_LANE_STRIDE:
            lane = self.lanes[(address - AHB_LANE_BASE) // AHB_LANE_STRIDE]
            word = ((address - AHB_LANE_BASE) % AHB_LANE_STRIDE) // 4
            if word == 0:
                lane.kp = data & 0xF
                lane.ki = (data >> 8) & 0x1F
            elif word == 3:
                lane.overflows = 0
            elif word == 4:
                lane.underflows = 0

    def status_word(self):
        status = self.status
        return (status["count"] | status["overflow"] << 4 | status["underflow"] << 8
                | status["sync_gen"] << 12 | status["sync_noroll"] << 13 | status["strobe_mismatch"] << 14)

    # SKEW (bit 15) is not modelled, so the model's STATUS and irq leave it out
    def register_read(self, address):
        if address == AHB_CTRL:
            return self.resync_arm | (CTRL_IRQ_EN if self.irq_en else 0) | (CTRL_LOCK if self.lock else 0)
        if address == AHB_EPOCH_LEN:
            return self.epoch_len
        if address == AHB_EPOCH_LOAD:
            return self.epoch_load
        if address == AHB_SKEW_LIMIT:
            return self.skew_limit
        if address == AHB_STATUS:
            return self.status_word()
        if address == AHB_IRQ_MASK:
            return self.irq_mask
        raise ValueError(f"register 0x{address:03x} is not modelled")

    def irq(self):
        return interrupt_level(self.irq_en, self.status_word(), self.irq_mask)

    def time_stamp(self):
        return ((self.epoch_number & 0xFFFFF) << 12) | (self.counter & 0xFFF)

    def _epoch_generator(self, t):
        """Sets sync[t] and prepares the counter of cycle t + 1."""
        if self.top_reset[t]:
            self._reset_registers()
            self.sync[t] = SYNC_NONE
            return
        length = self.epoch_len + 1
        if self.resync_next:
            self.sync[t] = SYNC_RESYNC
        elif self.counter == 0:
            self.sync[t] = SYNC_ROLLOVER
        else:
            self.sync[t] = SYNC_NONE
        self.resync_next = False
        expected = (self.epoch_load - 1) % length
        following = 0 if self.counter >= length - 1 else self.counter + 1
        if self.strobe[t]:
            if self.resync_arm:
                self.status["sync_gen"] = 1
                if self.counter != expected:
                    self.status["sync_noroll"] = 1
                self.events.append((t, f"resync pulse, counter {self.counter} loaded with {self.epoch_load}"))
                following = self.epoch_load
                self.resync_next = True
                self.resync_arm = 0
            elif self.counter != expected:
                self.status["strobe_mismatch"] = 1
                self.events.append((t, f"strobe mismatch at counter {self.counter}"))
        if following == 0 and self.counter != 0:
            self.epoch_number += 1
        self.counter = following
        self.next_sync = self.resync_next or following == 0
        for address, data in self.writes.get(t, []):
            self._register_write(address, data)

    # read side of one lane at core cycle t

    def _lane_step(self, side, t):
        number = side.lane
        timeline = self.timelines[number]

        if self.part_reset[t] or self.lane_reset[number][t]:
            if side.phase != PHASE_RESET:
                side.reset()
            side.reset_cause = "core" if self.part_reset[t] else "lane"
            self.request[number][t + 1] = 0
            self.state[number][t] = STATE_RESET
            return
        if not self.window_part[t]:
            if side.phase != PHASE_IDLE:
                side.phase = PHASE_IDLE
                side.request = 0
            self.request[number][t + 1] = 0
            self.state[number][t] = STATE_IDLE
            return

        self.running[number][t] = True
        if side.phase == PHASE_RESET:
            side.enter_acquire(t, RECORD_AFTER_CORE_RESET if side.reset_cause == "core" else RECORD_AFTER_LANE_RESET)
        elif side.phase == PHASE_IDLE:
            side.enter_acquire(t, RECORD_AFTER_OPENING)
        segment = timeline.segment_at(self.edge(t))
        if side.view is None or side.view.segment is not segment:
            side.view = LaneView(segment)
        view = side.view
        view.advance(t)

        epoch_in = self.sync[t - SYNC_TO_EPOCH] if t >= SYNC_TO_EPOCH else SYNC_NONE
        grant = self.grant[t - GRANT_TO_APPLY] if t >= GRANT_TO_APPLY else None
        acknowledge = self.busy[number][t - 2] if t >= 2 else 0
        dropped = grant is not None
        slip = 0
        if grant is not None and grant[0] == number and side.phase == PHASE_TRACK:
            slip = 1 if grant[1] else -1

        # pilot reference and delay line
        # A reset leaves the generator as an epoch index does, so the first
        # index out of reset steps it like any other. After a core reset with
        # the window open this side runs three indices before the RTL's read
        # side does, and the last of them is always the epoch index of the
        # restarted counter, which leaves the generator in that same state.
        if epoch_in == SYNC_ROLLOVER:
            side.generator = side.seed
        else:
            side.generator = lfsr_step(side.generator)
        taps = side.delay_line + [(side.generator >> 14) & 1]
        side.delay_line = taps[1:]

        if epoch_in == SYNC_RESYNC:
            self.resync_cycles.add(t)
            self.events.append((t, f"lane {number} resync, back to acquisition"))
            side.enter_acquire(t)

        if side.phase == PHASE_ACQUIRE:
            self._acquire(side, view, t, epoch_in)
        elif side.phase == PHASE_SEARCH:
            side.base += 1
            if side.update is not None and side.update["index"] == t:
                side.base += side.move
                side.mu = 0
                side.freq = 0
                side.phase = PHASE_TRACK
                side.update = None
                side.start_dump("track")
                self.jump_cycles.append((t, number))
                self.jump_moves[t, number] = side.move
        elif side.phase == PHASE_TRACK:
            side.base += 1 + slip
            kp_term = 0
            if side.update is not None and side.update["index"] == t:
                levels = side.update["levels"]
                error = levels[self.centre - 1] - levels[self.centre + 1]
                side.freq = clamp24(side.freq + ((error << 8) >> side.ki))
                kp_term = (error << 8) >> side.kp
                self.trace[number]["updates"].append((t, error, side.freq, side.mu))
                side.update = None
            side.mu = clamp_mu(side.mu + side.freq + kp_term - slip * ONE)

        if side.phase in (PHASE_SEARCH, PHASE_TRACK):
            fill = (view.written - side.base) % FIFO_POINTER_MOD
            self.trace[number]["fill"][t] = fill
            if fill < FILL_MIN or fill > FILL_MAX:
                if fill < FILL_MIN:
                    side.underflows += 1
                    self.status["underflow"] |= 1 << number
                    self.events.append((t, f"lane {number} underflow, fill {fill}"))
                else:
                    side.overflows += 1
                    self.status["overflow"] |= 1 << number
                    self.events.append((t, f"lane {number} overflow, fill {fill}"))
                self.fill_fault_cycles.add(t)
                side.enter_acquire(t)
            elif (fill < FILL_MIN + DECISION_MARGIN or fill > FILL_MAX - DECISION_MARGIN) \
                    and not self.fill_warned[number]:
                self.fill_warned[number] = True
                self.warn(t, f"lane {number} fill {fill} within {DECISION_MARGIN} of a limit")

        if side.phase in (PHASE_SEARCH, PHASE_TRACK):
            self._output(side, view, t, taps, dropped, epoch_in == SYNC_ROLLOVER)

        # slip request register
        request = side.request
        if side.phase != PHASE_TRACK:
            request = 0
        elif side.request and acknowledge:
            request = 0
        elif not side.request and not acknowledge:
            if side.mu >= ONE:
                request = 1
                side.request_dir = 1
            elif side.mu < 0:
                request = 1
                side.request_dir = 0
        if request and not side.request:
            self.request_cycles.append((t + 1, number, side.request_dir))
        side.request = request
        self.request[number][t + 1] = request
        self.request_dir[number][t + 1] = side.request_dir
        self.state[number][t] = side.delay_state()
        self.trace[number]["mu"][t] = side.mu
        self.trace[number]["base"][t] = side.base

    def _acquire(self, side, view, t, epoch_in):
        number = side.lane
        settle_end = side.settle_end
        if t == settle_end:
            self.records.append((t, number))
            side.reference = view.markers_seen
            for visible, _ in view.segment["markers"]:
                if abs(visible - settle_end) <= DECISION_MARGIN:
                    self.warn(t, f"lane {number} marker visible at {visible}, settle ends at {settle_end}")
        if side.reference is None:
            return
        if view.markers_seen > side.reference:
            side.parked = view.latest_marker()
            side.reference = view.markers_seen
        if side.parked is None:
            if epoch_in == SYNC_ROLLOVER and side.dropped_cycle is not None \
                    and t - side.dropped_cycle <= DECISION_MARGIN:
                self.warn(t, f"lane {number} marker dropped {t - side.dropped_cycle} cycles before the epoch index")
            return
        fill = (view.written - side.parked) % FIFO_POINTER_MOD
        if epoch_in == SYNC_ROLLOVER:
            if fill < FILL_MIN + DECISION_MARGIN or fill > MARKER_FILL_LIMIT - DECISION_MARGIN:
                self.warn(t, f"lane {number} parked marker fill {fill} at the epoch index")
            if fill < FILL_MIN:
                self.events.append((t, f"lane {number} marker fill {fill} at epoch, waits"))
                side.parked = None
                return
            side.phase = PHASE_SEARCH
            self.qualify_open[number] = True
            side.base = side.parked
            side.mu = 0
            side.freq = 0
            side.parked = None
            side.start_dump("search")
            self.events.append((t, f"lane {number} search from pointer {side.base}, fill {fill}"))
        elif fill > MARKER_FILL_LIMIT:
            self.events.append((t, f"lane {number} marker dropped, fill {fill}"))
            side.dropped_cycle = t
            side.parked = None

    def _output(self, side, view, t, taps, dropped, epoch):
        number = side.lane
        base = side.base
        window = [view.sample(base + offset) for offset in (-1, 0, 1, 2)]
        i_value = farrow(window[0][0], window[1][0], window[2][0], window[3][0], side.mu)
        q_value = farrow(window[0][1], window[1][1], window[2][1], window[3][1], side.mu)
        self.data[number][t] = (i_value, q_value)
        self.valid[number][t] = not dropped
        self.epoch[number][t] = epoch
        if epoch and side.phase == PHASE_TRACK:
            self._count_check(number, t, view.tag(base))
        dump = side.dump
        if dump is None or dropped:
            return
        for lag in range(self.num_lags):
            if taps[lag]:
                dump["ci"][lag] -= i_value
                dump["cq"][lag] -= q_value
            else:
                dump["ci"][lag] += i_value
                dump["cq"][lag] += q_value
        dump["count"] += 1
        if dump["count"] < DUMP_LENGTH:
            return
        levels = [abs(dump["ci"][lag]) + abs(dump["cq"][lag]) for lag in range(self.num_lags)]
        side.update = {"index": t + UPDATE_DELAY, "levels": levels}
        if dump["kind"] == "search":
            peak = max(range(self.num_lags), key=lambda lag: (levels[lag], -lag))
            side.peak = (peak, levels[peak])
            side.move = self.centre - peak
            side.dump = None
            self.events.append((t, f"lane {number} peak lag {peak}, levels {levels}"))
        else:
            side.start_dump("track")

    def _count_check(self, number, t, tag):
        # a lane qualifies once per search, so after a mismatch it stays
        # out of out_valid until it has acquired again
        expected = self.expected[number]
        self.count_checks.append((t, number, self.expected_cycle[number]))
        if expected is not None and tag == expected:
            if self.qualify_open[number]:
                self.events.append((t, f"lane {number} tracking, tag {tag}"))
                self.lane_tracking[number] = True
                self.qualify_open[number] = False
        else:
            self.status["count"] |= 1 << number
            if self.count_time[number] is None:
                self.count_time[number] = self.time_stamp()
                self.count_sync[number] = t - SYNC_TO_EPOCH
            self.events.append((t, f"lane {number} count mismatch, tag {tag}, expected {expected}"))
            self.lane_tracking[number] = False

    # top: count check snapshot, arbiter

    def _count_state(self, t):
        if self.top_reset[t]:
            return
        length = self.epoch_len + 1
        for number in range(4):
            now = self.state[number][t - 2] if t >= 2 else STATE_RESET
            before = self.state[number][t - 3] if t >= 3 else STATE_RESET
            if now != STATE_TRACK:
                self.net[number] = 0
            elif before != STATE_TRACK:
                self.net[number] = self.lanes[number].move % length
                self.track_entries.append((t, number))
            if self.sync[t] == SYNC_ROLLOVER:
                self.expected[number] = (self.net[number] % length) % 128
                self.expected_cycle[number] = t

    def _arbiter(self, t):
        if self.top_reset[t]:
            self.next_sync = False
            return
        length = self.epoch_len + 1
        candidates = []
        for number in range(4):
            request = self.request[number][t - 1] if t >= 1 else 0
            top_state = self.state[number][t - 2] if t >= 2 else STATE_RESET
            if request and not self.busy[number][t] and top_state == STATE_TRACK and self.window_top[t]:
                candidates.append(number)
        chosen = None
        if candidates:
            if self.next_sync:
                self.delayed_grants.append(t + 1)
                self.events.append((t + 1, "grant held for the sync register"))
            else:
                for step in range(4):
                    number = (self.round_robin + step) % 4
                    if number in candidates:
                        chosen = number
                        break
        for number in range(4):
            request = self.request[number][t - 1] if t >= 1 else 0
            self.busy[number][t + 1] = 1 if number == chosen else (self.busy[number][t] and request)
        if chosen is not None:
            direction = self.request_dir[chosen][t - 1]
            self.grant[t + 1] = (chosen, direction)
            self.round_robin = (chosen + 1) % 4
            self.slips[chosen][0 if direction else 1] += 1
            self.grant_nets[t + 1, chosen] = self.net[chosen]
            self.net[chosen] = (self.net[chosen] + (1 if direction else -1)) % length
            self.slip_cycles.append((t + 1, chosen, direction))
            self.events.append((t + 1, f"grant lane {chosen} {'advance' if direction else 'retard'}"))

    def run(self):
        self._reset_registers()
        self.next_sync = False
        for t in range(self.cycles):
            self._epoch_generator(t)
            self._count_state(t)
            for side in self.lanes:
                self._lane_step(side, t)
                number = side.lane
                if side.phase != PHASE_TRACK or not self.window_top[t]:
                    self.lane_tracking[number] = False
                self.tracking[number][t] = self.lane_tracking[number]
            self._arbiter(t)
        return self.result()

    def jump_samples(self):
        """Samples of each lane around its search jump, as (read cycle, lane, I, Q).

        They reach out_data whether out_valid is high or not. Only samples whose
        way to out_data no window closure, reset or resync stops are given."""
        samples = []
        for jump, number in self.jump_cycles:
            first = jump - JUMP_SAMPLES_BEFORE
            last = jump + JUMP_SAMPLES_AFTER
            span = range(first, min(last + JUMP_CLEAR_CYCLES, self.cycles))
            if last + JUMP_CLEAR_CYCLES > self.cycles or first < 0:
                continue
            if not all(self.window_part[t] and self.window_top[t] and not self.top_reset[t]
                       and not self.lane_reset[number][t] and t not in self.resync_cycles for t in span):
                continue
            for t in range(first, last + 1):
                if self.running[number][t] and self.valid[number][t]:
                    samples.append((t, number) + self.data[number][t])
        return sorted(samples)

    # output aligner

    def result(self):
        lines = []
        stretches = []
        current = None
        for t in range(self.cycles):
            tracking = all(self.tracking[number][t] for number in range(4))
            if tracking:
                if current is None:
                    current = {"first_line": len(lines), "first_cycle": t, "tail": 0}
                    stretches.append(current)
                if all(self.valid[number][t] for number in range(4)):
                    epoch = self.epoch[0][t]
                    value = int(epoch) << 96
                    for number in range(4):
                        i_value, q_value = self.data[number][t]
                        value |= ((i_value & 0xFFF) | ((q_value & 0xFFF) << 12)) << (24 * number)
                    lines.append((t, value))
                current["lines"] = len(lines) - current["first_line"]
                current["last_cycle"] = t
            elif current is not None:
                # the cycle at which a window close, a fill limit, a resync or a
                # reset ends a stretch depends on pipeline and synchronizer
                # timing the model fixes
                reset = self.top_reset[t] or any(self.state[number][t] == STATE_RESET for number in range(4))
                ended = t in self.fill_fault_cycles or t in self.resync_cycles
                if not self.window_top[t] or ended or reset:
                    current["tail"] = min(WINDOW_TAIL_LINES, current["lines"])
                current = None
        inside = 0
        for stretch in stretches:
            for cycle, _, _ in self.slip_cycles:
                apply = cycle + GRANT_TO_APPLY
                if stretch["first_cycle"] < apply <= stretch["last_cycle"]:
                    inside += 1
        return {"lines": lines, "stretches": stretches, "slips_in_stretches": inside}


def simulate(case_dir):
    case = load_case(case_dir)
    lane_lines = [read_hex_lines(os.path.join(case_dir, f"lane{lane}.hex")) for lane in range(4)]
    simulation = Simulation(case, lane_lines)
    return simulation, simulation.run()
