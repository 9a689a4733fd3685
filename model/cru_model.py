import math
from dataclasses import dataclass, field

import numpy as np

TEST_PHASES = 20

FRAME_CYCLES = 1024
PILOT_CYCLES = 16
PILOT_COUNT = 32
PORT_CYCLES = 1
DELAY_CYCLES = 2304
DELAY_POSITIONS = 2560
RESET_SYNC_CYCLES = 2
DEADLINE_CYCLES = 2200
LAG_LIMIT_CYCLES = 2072
GAP_LIMIT_CYCLES = 4096
FRAME_ERROR_CYCLES = 2
LOCK_LIMIT = 2048 << 16

# smoother schedule, counted from the input cycle of the frame's eq_sof
FORWARD_READY_CYCLES = 39
FORWARD_BUSY_CYCLES = 9
BACKWARD_READY_CYCLES = DEADLINE_CYCLES + 3
BACKWARD_BUSY_CYCLES = 14

# st_lock shows the result of a forward pass 10 cycles after the pass starts
LOCK_OUTPUT_CYCLES = 10
LOCK_CYCLES = FORWARD_READY_CYCLES + LOCK_OUTPUT_CYCLES
LOCK_END_WORD = 0xFFFFFFFF

# outputs are left open for 4 cycles after rst_core_n falls and are 0 after
RESET_OPEN_CYCLES = 4

# Acceptance is taken to open 160 cycles after the later reset ends. The
# interface bounds it at 4 cfg_clk plus 8 clk_core cycles after the
# synchronized reset (about 70 cycles), and stimulus must stay clear of it.
ACCEPT_DELAY_CYCLES = 160

# STATUS is compared only when nothing changes this close to the read
STATUS_QUIET_CYCLES = 300

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF

REG_ID = 0x00
REG_PILOT_LO = 0x01
REG_PILOT_HI = 0x02
REG_GAIN_FORWARD = 0x03
REG_GAIN_BACKWARD = 0x04
REG_COMMIT = 0x08
REG_STATUS = 0x10

ID_VALUE = 0x43525502
SHADOW_RESET = {
    REG_PILOT_LO: 0x6C93E41B,
    REG_PILOT_HI: 0x2DB471C8,
    REG_GAIN_FORWARD: 0x10008000,
    REG_GAIN_BACKWARD: 0x08008000,
}
STATUS_IN_RESET = 0x80000000

OP_WRITE = 1
OP_READ = 2
OP_READ_IGNORE = 3
OP_POLL_COMMIT = 4

QPSK, QAM16, QAM64 = 0, 1, 2
DECISION_SHIFT = (5, 4, 3, 3)
OUTER_LEVEL = (32, 48, 56, 56)
SYMBOL_LEVELS = (
    (-8192, 8192),
    (-12288, -4096, 4096, 12288),
    tuple(range(-14336, 14337, 4096)),
    tuple(range(-14336, 14337, 4096)),
)
PILOT_LEVEL = 8192
PILOT_COPY_LEVEL = 32


# arithmetic

def rnd(value, shift):
    return (value + (1 << (shift - 1)) - (value < 0)) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, -high - 1, high)
    return max(-high - 1, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def signed32(value):
    return signed(value, 32)


def round_half_up(value):
    return math.floor(value + 0.5)


def select_cycles(test_phases):
    return -(-math.ceil(math.log2(test_phases)) // 2)


def read_pipeline_cycles(test_phases):
    return 2 + 3 + 3 + 9 + select_cycles(test_phases) + 2 + 3 + 2 + 1


def latency_cycles(test_phases=TEST_PHASES):
    return PORT_CYCLES + DELAY_CYCLES + read_pipeline_cycles(test_phases)


# tables

COARSE_SINE = tuple(round_half_up(128 * math.sin(2 * math.pi * j / 256)) for j in range(65))
FINE_SINE = tuple(round_half_up(32768 * math.sin(math.pi * i / 256)) for i in range(129))
CORDIC_ANGLES = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                 652, 326, 163, 81, 41, 20, 10, 5)


def test_phase_table(test_phases=TEST_PHASES):
    rows = []
    for b in range(test_phases):
        phi = (2 * b * 16384 + test_phases) // (2 * test_phases) - 8192
        angle = 2 * math.pi * phi / 65536
        rows.append((phi, round_half_up(128 * math.cos(angle)), round_half_up(128 * math.sin(angle))))
    return rows


def select_rank(test_phases=TEST_PHASES):
    phases = [row[0] for row in test_phase_table(test_phases)]
    order = sorted(range(test_phases), key=lambda b: (abs(phases[b]), b))
    rank = [0] * test_phases
    for position, b in enumerate(order):
        rank[b] = position
    return rank


def quadrant_map(quadrant, cr, sr):
    cos = np.choose(quadrant, (cr, -sr, -cr, sr))
    sin = np.choose(quadrant, (sr, cr, -sr, -cr))
    return cos, sin


def coarse_cos_sin(index):
    index = np.asarray(index, dtype=np.int64)
    table = np.array(COARSE_SINE, dtype=np.int64)
    j = index & 63
    return quadrant_map((index >> 6) & 3, table[64 - j], table[j])


def fine_cos_sin(phase):
    phase = np.asarray(phase, dtype=np.int64)
    table = np.array(FINE_SINE, dtype=np.int64)
    a = (phase >> 7) & 127
    f = phase & 127
    sr = table[a] + (((table[a + 1] - table[a]) * f + 64) >> 7)
    cr = table[128 - a] - (((table[128 - a] - table[127 - a]) * f + 64) >> 7)
    return quadrant_map((phase >> 14) & 3, cr, sr)


# configuration

@dataclass(frozen=True)
class Config:
    pilot_lo: int = SHADOW_RESET[REG_PILOT_LO]
    pilot_hi: int = SHADOW_RESET[REG_PILOT_HI]
    gain_forward: int = SHADOW_RESET[REG_GAIN_FORWARD]
    gain_backward: int = SHADOW_RESET[REG_GAIN_BACKWARD]

    @classmethod
    def from_shadow(cls, shadow):
        return cls(shadow[REG_PILOT_LO], shadow[REG_PILOT_HI],
                   shadow[REG_GAIN_FORWARD], shadow[REG_GAIN_BACKWARD])

    @property
    def pattern(self):
        return (self.pilot_hi << 32) | self.pilot_lo

    @property
    def alpha(self):
        return self.gain_forward & MASK16

    @property
    def beta(self):
        return self.gain_forward >> 16

    @property
    def gamma(self):
        return self.gain_backward & MASK16

    @property
    def delta(self):
        return self.gain_backward >> 16

    def pilot_code(self, k):
        return (self.pattern >> (2 * int(k))) & 3


def pilot_signs(code):
    return 1 - 2 * (code & 1), 1 - 2 * ((code >> 1) & 1)


# pilot estimator

def correlate_pilots(symbols, config):
    ci = cq = 0
    for k in range(PILOT_COUNT):
        a, b = pilot_signs(config.pilot_code(k))
        r_i, r_q = int(symbols[k, 0]), int(symbols[k, 1])
        ci += a * r_i + b * r_q
        cq += a * r_q - b * r_i
    return ci, cq


def cordic_phase(ci, cq):
    x, y, z = ci, cq, 0
    if x < 0:
        x, y, z = -ci, -cq, 1 << 19
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        z &= (1 << 20) - 1
        if signed(x, 26) != x or signed(y, 26) != y:
            raise OverflowError("cordic register overflow")
    return ((z + 8) >> 4) & MASK16


# kalman smoother

def forward_pass(frame, previous):
    config = frame.config
    z = frame.measurement << 16
    if previous is None or frame.start - previous.start > GAP_LIMIT_CYCLES:
        frame.p = z & MASK32
        frame.f = previous.f if previous is not None else 0
        frame.innovation = None
        return
    span = 2 * (frame.start - previous.start)
    predicted = (previous.p + previous.f * span) & MASK32
    error = signed32(z - predicted)
    frame.p = (predicted + ((config.alpha * error) >> 16)) & MASK32
    frame.f = signed32(previous.f + ((config.beta * error) >> 27))
    frame.innovation = error


def backward_chain(used, config):
    smoothed = [0] * len(used)
    frequency = [0] * len(used)
    smoothed[-1] = used[-1].p
    frequency[-1] = used[-1].f
    for j in range(len(used) - 2, -1, -1):
        frame = used[j]
        span = 2 * (used[j + 1].start - frame.start)
        predicted = (frame.p + frame.f * span) & MASK32
        error = signed32(smoothed[j + 1] - predicted)
        smoothed[j] = (frame.p + ((config.gamma * error) >> 16)) & MASK32
        frequency[j] = signed32(frame.f + ((config.delta * error) >> 27))
    return smoothed, frequency


# lock detector

LOCK_START = (0, 0, 0)


def lock_step(state, innovation):
    # state is (lock, in-range count, out-of-range count); a direct load has no innovation
    lock, inside, outside = state
    if innovation is None:
        return LOCK_START
    if abs(innovation) <= LOCK_LIMIT:
        inside = min(inside + 1, 2)
        return int(lock or inside == 2), inside, 0
    outside = min(outside + 1, 3)
    return int(lock and outside < 3), 0, outside


def forward_starts(group):
    # The smoother runs one pass at a time and starts a waiting forward pass first. A forward
    # pass that becomes ready while a backward pass runs waits for it, which delays st_lock.
    forward = sorted((frame.start + FORWARD_READY_CYCLES, frame.index) for frame in group)
    backward = sorted(frame.start + BACKWARD_READY_CYCLES for frame in group)
    starts = {}
    free = 0
    while forward:
        ready = min(forward[0][0], backward[0]) if backward else forward[0][0]
        cycle = max(free, ready)
        if forward[0][0] <= cycle:
            starts[forward.pop(0)[1]] = cycle
            free = cycle + FORWARD_BUSY_CYCLES
        else:
            backward.pop(0)
            free = cycle + BACKWARD_BUSY_CYCLES
    return starts


def lock_at(changes, cycle):
    value = 0
    for when, level in changes:
        if when > cycle:
            break
        value = level
    return value


# phase track and coarse derotation

def track_phases(anchor, step, symbols):
    k = np.arange(symbols, dtype=np.int64)
    return (anchor + (2 * k - 31) * step) & MASK32


def coarse_index(theta):
    return ((np.asarray(theta, dtype=np.int64) + (1 << 23)) >> 24) & 255


def coarse_copy(z_i, z_q, index):
    cos, sin = coarse_cos_sin(index)
    x_i = sat(rnd(z_i * cos + z_q * sin, 15), 8)
    x_q = sat(rnd(z_q * cos - z_i * sin, 15), 8)
    return x_i, x_q


# blind phase search

def decide(y, shift, outer):
    return np.clip(((y >> (shift + 1)) << (shift + 1)) + (1 << shift), -outer, outer)


def lane_distances(x_i, x_q, modulation, pilot, pilot_i, pilot_q, test_phases=TEST_PHASES):
    table = test_phase_table(test_phases)
    cb = np.array([row[1] for row in table], dtype=np.int64)
    sb = np.array([row[2] for row in table], dtype=np.int64)
    x_i = np.asarray(x_i, dtype=np.int64)[:, None]
    x_q = np.asarray(x_q, dtype=np.int64)[:, None]
    y_i = rnd(x_i * cb + x_q * sb, 7)
    y_q = rnd(x_q * cb - x_i * sb, 7)
    shift = np.array(DECISION_SHIFT, dtype=np.int64)[modulation][:, None]
    outer = np.array(OUTER_LEVEL, dtype=np.int64)[modulation][:, None]
    d_i = np.where(pilot[:, None], pilot_i[:, None], decide(y_i, shift, outer))
    d_q = np.where(pilot[:, None], pilot_q[:, None], decide(y_q, shift, outer))
    return np.minimum((y_i - d_i) ** 2 + (y_q - d_q) ** 2, 2047)


def window_sums(distances):
    # running sum over symbol pairs, 16-bit as in the loop register
    count, phases = distances.shape
    padded = np.zeros((count + 34, phases), dtype=np.int64)
    padded[17:17 + count] = distances
    sums = np.zeros((count, phases), dtype=np.int64)
    running = np.zeros(phases, dtype=np.int64)
    for k in range(-16, 16):
        running += padded[17 + k]
    for k in range(0, count, 2):
        sums[k] = running & MASK16
        if k + 1 < count:
            sums[k + 1] = (running + padded[17 + k + 16] - padded[17 + k - 16]) & MASK16
        entering = padded[17 + k + 16] + padded[17 + k + 17]
        leaving = padded[17 + k - 16] + padded[17 + k - 15]
        running = (running + (entering - leaving)) & MASK16
    return sums


def select_phase(sums, test_phases=TEST_PHASES):
    table = test_phase_table(test_phases)
    phases = np.array([row[0] for row in table], dtype=np.int64)
    rank = np.array(select_rank(test_phases), dtype=np.int64)
    best = np.argmin(sums * test_phases + rank, axis=1)
    return phases[best], best


# unwrap and slip correction

class Unwrap:
    def __init__(self):
        self.reset()

    def reset(self):
        self.quarters = 0
        self.previous = 0

    def step(self, residual, frame_first):
        difference = residual - self.previous
        if difference > 8192:
            self.quarters -= 1
        elif difference < -8192:
            self.quarters += 1
        self.quarters = ((self.quarters + 2) & 3) - 2
        slip = None
        if frame_first and self.quarters != 0:
            slip = 1 if self.quarters < 0 else 0
            self.quarters = 0
        self.previous = residual
        return (residual + 16384 * self.quarters) & MASK16, slip


# final rotator

def rotate(z_i, z_q, phase):
    cos, sin = fine_cos_sin(phase)
    o_i = sat(rnd(z_i * cos + z_q * sin, 15), 16)
    o_q = sat(rnd(z_q * cos - z_i * sin, 15), 16)
    return o_i, o_q


# port words

EXPECT_FIELDS = (("care", 71, 1), ("dm_valid", 70, 1), ("dm_sof", 69, 1), ("dm_mod", 67, 2),
                 ("st_slip", 66, 1), ("st_slip_dir", 65, 1), ("st_frame_error", 64, 1))


def pack_data(components):
    word = 0
    for n, value in enumerate(components):
        word |= (int(value) & MASK16) << (16 * n)
    return word


def unpack_data(word):
    return [signed((word >> (16 * n)) & MASK16, 16) for n in range(4)]


@dataclass
class Stimulus:
    rst_core_n: np.ndarray
    rst_cfg_n: np.ndarray
    eq_valid: np.ndarray
    eq_sof: np.ndarray
    eq_mod: np.ndarray
    eq_data: np.ndarray

    @classmethod
    def idle(cls, cycles):
        ones = np.ones(cycles, dtype=np.int64)
        zeros = np.zeros(cycles, dtype=np.int64)
        return cls(ones.copy(), ones.copy(), zeros.copy(), zeros.copy(), zeros.copy(),
                   np.zeros((cycles, 4), dtype=np.int64))

    @property
    def cycles(self):
        return len(self.eq_valid)

    def words(self):
        result = []
        for i in range(self.cycles):
            word = pack_data(self.eq_data[i])
            word |= int(self.rst_core_n[i]) << 71 | int(self.eq_valid[i]) << 70
            word |= int(self.eq_sof[i]) << 69 | (int(self.eq_mod[i]) & 3) << 67
            word |= int(self.rst_cfg_n[i]) << 65
            result.append(word)
        result.append(1 << 71 | 1 << 66 | 1 << 65)
        return result

    @classmethod
    def from_words(cls, words):
        body = []
        for word in words:
            if (word >> 66) & 1:
                break
            body.append(word)
        stim = cls.idle(len(body))
        for i, word in enumerate(body):
            stim.rst_core_n[i] = (word >> 71) & 1
            stim.eq_valid[i] = (word >> 70) & 1
            stim.eq_sof[i] = (word >> 69) & 1
            stim.eq_mod[i] = (word >> 67) & 3
            stim.rst_cfg_n[i] = (word >> 65) & 1
            stim.eq_data[i] = unpack_data(word)
        return stim


@dataclass
class CfgOp:
    cycle: int
    op: int
    register: int = 0
    data: int = None

    def word(self):
        return (self.cycle << 72) | (self.op << 68) | (self.register << 48) | ((self.data or 0) & MASK32)


def low_intervals(level):
    intervals = []
    start = None
    for i, value in enumerate(level):
        if not value and start is None:
            start = i
        elif value and start is not None:
            intervals.append((start, i))
            start = None
    if start is not None:
        intervals.append((start, len(level)))
    return intervals


# delay line

def delay_position(cycle, rise):
    # the position at which input cycle cycle is written, counted from the core reset that ended in
    # cycle rise; the counter leaves reset behind the synchronizer and the word behind its port register
    return (cycle + PORT_CYCLES - rise - RESET_SYNC_CYCLES) % DELAY_POSITIONS


def deadline_cycle(start, position, rise):
    # the input cycle in which the deadline counter, DEADLINE_CYCLES positions behind the write
    # position, meets the position recorded for the frame that started in cycle start
    wanted = (position + DEADLINE_CYCLES) % DELAY_POSITIONS
    return start + (wanted - delay_position(start, rise)) % DELAY_POSITIONS


# frame records

@dataclass
class Frame:
    index: int
    epoch: int
    start: int
    modulation: int
    config: Config
    length: int = 0
    symbols: np.ndarray = None
    measurement: int = None
    p: int = 0
    f: int = 0
    innovation: int = None
    smoothed: int = 0
    smoothed_frequency: int = 0
    anchor: int = 0
    step: int = 0
    successor_phase: int = None
    backward_config: Config = None
    position: int = 0
    deadline: int = None
    killed_at: int = None
    slip: int = None

    @property
    def measured(self):
        return self.length >= PILOT_CYCLES


@dataclass
class CoreReset:
    fall: int
    rise: int
    accept: int
    fetch: int


@dataclass
class Result:
    expect: list
    frames: list
    cfg_ops: list
    stream: dict
    core_resets: list
    frame_errors: list
    latency: int
    status: dict = field(default_factory=dict)
    lock: list = field(default_factory=list)

    def expect_words(self):
        words = []
        for row in self.expect:
            word = pack_data(row["dm_data"])
            for name, bit, width in EXPECT_FIELDS:
                word |= (int(row[name]) & ((1 << width) - 1)) << bit
            words.append(word)
        words.append(0)
        return words

    def lock_words(self):
        return [cycle << 4 | value for cycle, value in self.lock] + [LOCK_END_WORD]


class CruModel:
    def __init__(self, test_phases=TEST_PHASES, strict=True):
        if not 6 <= test_phases <= 20:
            raise ValueError("TEST_PHASES out of range")
        self.test_phases = test_phases
        self.strict = strict
        self.latency = latency_cycles(test_phases)

    # resets and configuration

    def core_resets(self, stim):
        cfg_lows = low_intervals(stim.rst_cfg_n)
        resets = []
        for fall, rise in low_intervals(stim.rst_core_n):
            end = rise
            for cfg_fall, cfg_rise in cfg_lows:
                if cfg_fall < end + ACCEPT_DELAY_CYCLES and cfg_rise > fall:
                    end = max(end, cfg_rise)
            resets.append(CoreReset(fall, rise, end + ACCEPT_DELAY_CYCLES, end))
        return resets

    def config_timeline(self, stim, cfg_ops, core_resets):
        events = []
        for fall, rise in low_intervals(stim.rst_cfg_n):
            events.append((fall, 0, "cfg_fall", None))
            events.append((rise, 1, "cfg_rise", None))
        for reset in core_resets:
            events.append((reset.fetch, 2, "fetch", None))
        for n, op in enumerate(cfg_ops):
            events.append((op.cycle, 3, "op", n))
        events.sort(key=lambda item: (item[0], item[1], item[3] if item[3] is not None else 0))

        shadow = dict(SHADOW_RESET)
        in_cfg_reset = False
        commits = []
        reads = {}
        for cycle, _, kind, n in events:
            if kind == "cfg_fall":
                shadow = dict(SHADOW_RESET)
                in_cfg_reset = True
            elif kind == "cfg_rise":
                in_cfg_reset = False
                commits.append((cycle, Config.from_shadow(shadow), "cfg reset"))
            elif kind == "fetch":
                commits.append((cycle, Config.from_shadow(shadow), "core reset"))
            else:
                op = cfg_ops[n]
                if in_cfg_reset:
                    if op.op == OP_READ and self.strict:
                        raise ValueError(f"compared read at cycle {op.cycle} inside a register reset")
                    continue
                if op.op == OP_WRITE:
                    if op.register in shadow:
                        shadow[op.register] = op.data & MASK32
                    elif op.register == REG_COMMIT and op.data & 1:
                        commits.append((cycle, Config.from_shadow(shadow), "commit"))
                elif op.op == OP_READ:
                    if op.register in shadow:
                        reads[n] = shadow[op.register]
                    elif op.register == REG_ID:
                        reads[n] = ID_VALUE
                    elif op.register == REG_STATUS:
                        reads[n] = "status"
                    elif op.register == REG_COMMIT:
                        raise ValueError("COMMIT reads depend on timing, use a poll or an ignored read")
                    else:
                        reads[n] = 0
        return commits, reads

    # input side

    def accept_frames(self, stim, core_resets, commits):
        frames = []
        frame_errors = []
        accepted_configs = []
        commit_index = 0
        active = Config()
        epoch = 0
        closed_until = -1
        open_frame = None
        last_start = None
        rise = 0
        resets_by_fall = {reset.fall: reset for reset in core_resets}

        for i in range(stim.cycles):
            if i in resets_by_fall:
                reset = resets_by_fall[i]
                epoch += 1
                rise = reset.rise
                closed_until = reset.accept
                if open_frame is not None:
                    open_frame.length = i - open_frame.start
                open_frame = None
                last_start = None
                for frame in frames:
                    if frame.killed_at is None:
                        frame.killed_at = i
                if self.strict:
                    for j in range(reset.rise + 1, min(reset.accept, stim.cycles)):
                        if stim.eq_valid[j] and stim.eq_sof[j]:
                            raise ValueError(f"eq_sof at cycle {j} in the window where acceptance may open")
            if i < closed_until:
                continue

            valid = bool(stim.eq_valid[i])
            sof = bool(stim.eq_sof[i])
            if open_frame is not None:
                position = i - open_frame.start
                if position >= FRAME_CYCLES:
                    open_frame.length = FRAME_CYCLES
                    open_frame = None
                elif not valid:
                    open_frame.length = position
                    frame_errors.append(i)
                    open_frame = None
                    continue
                elif sof:
                    frame_errors.append(i)
                    continue
                else:
                    continue
            if not (valid and sof):
                continue
            if last_start is not None and i - last_start < FRAME_CYCLES:
                frame_errors.append(i)
                continue
            while commit_index < len(commits) and commits[commit_index][0] < i:
                active = commits[commit_index][1]
                commit_index += 1
            frame = Frame(len(frames), epoch, i, int(stim.eq_mod[i]), active)
            frame.position = delay_position(i, rise)
            frame.deadline = deadline_cycle(i, frame.position, rise)
            frames.append(frame)
            accepted_configs.append((epoch, i, active))
            open_frame = frame
            last_start = i
        if open_frame is not None:
            open_frame.length = min(FRAME_CYCLES, stim.cycles - open_frame.start)

        for frame in frames:
            frame.symbols = np.zeros((2 * frame.length, 2), dtype=np.int64)
            data = stim.eq_data[frame.start:frame.start + frame.length]
            frame.symbols[0::2] = data[:, 0:2]
            frame.symbols[1::2] = data[:, 2:4]
        return frames, frame_errors, accepted_configs

    # pilots, smoother, track

    def config_at(self, accepted_configs, epoch, deadline):
        # backward gains are sampled the cycle after the deadline, so a frame accepted in it counts
        config = None
        for frame_epoch, start, active in accepted_configs:
            if frame_epoch != epoch or start > deadline:
                continue
            config = active
        return config

    def smooth(self, frames, accepted_configs):
        measured = [frame for frame in frames if frame.measured]
        for frame in measured:
            frame.measurement = cordic_phase(*correlate_pilots(frame.symbols, frame.config))

        by_epoch = {}
        for frame in measured:
            by_epoch.setdefault(frame.epoch, []).append(frame)
        for group in by_epoch.values():
            previous = None
            for frame in group:
                forward_pass(frame, previous)
                previous = frame
            by_start = {frame.start: frame for frame in group}
            for n, frame in enumerate(group):
                deadline = frame.deadline
                used = [frame] + [later for later in group[n + 1:]
                                  if later.start - frame.start <= LAG_LIMIT_CYCLES]
                config = self.config_at(accepted_configs, frame.epoch, deadline)
                frame.backward_config = config
                smoothed, frequency = backward_chain(used, config)
                frame.smoothed, frame.smoothed_frequency = smoothed[0], frequency[0]
                continuous = (len(used) > 1 and used[1].start - frame.start == FRAME_CYCLES
                              and frame.length == FRAME_CYCLES)
                frame.successor_phase = smoothed[1] if continuous else None
                before = by_start.get(frame.start - FRAME_CYCLES)
                if before is not None and before.successor_phase is not None:
                    frame.anchor = before.successor_phase
                else:
                    frame.anchor = frame.smoothed
                if continuous:
                    frame.step = signed32(frame.successor_phase - frame.anchor) >> 12
                else:
                    frame.step = frame.smoothed_frequency >> 1
        return measured

    # output side

    def output_stream(self, stim, frames, core_resets):
        cycles = stim.cycles
        count = 2 * cycles
        stream = {
            "z_i": np.zeros(count, dtype=np.int64),
            "z_q": np.zeros(count, dtype=np.int64),
            "live": np.zeros(count, dtype=bool),
            "output": np.zeros(count, dtype=bool),
            "first": np.zeros(count, dtype=bool),
            "modulation": np.zeros(count, dtype=np.int64),
            "pilot": np.zeros(count, dtype=bool),
            "pilot_i": np.zeros(count, dtype=np.int64),
            "pilot_q": np.zeros(count, dtype=np.int64),
            "theta": np.zeros(count, dtype=np.int64),
            "coarse": np.zeros(count, dtype=np.int64),
            "frame": np.full(count, -1, dtype=np.int64),
            "symbol": np.full(count, -1, dtype=np.int64),
        }
        for frame in frames:
            if not frame.measured:
                continue
            symbols = 2 * frame.length
            position = 2 * (frame.start + self.latency)
            if position + symbols > count:
                if frame.killed_at is None:
                    raise ValueError(f"frame at {frame.start} leaves after the end of the run")
                symbols = max(0, count - position)
                if symbols == 0:
                    continue
            k = np.arange(symbols)
            out_cycle = frame.start + self.latency + k // 2
            live = np.ones(symbols, dtype=bool)
            output = np.ones(symbols, dtype=bool)
            if frame.killed_at is not None:
                # reads issued before the reset still reach the windows of earlier symbols
                live = out_cycle < frame.killed_at + 20
                output = out_cycle < frame.killed_at
            theta = track_phases(frame.anchor, frame.step, symbols)
            span = slice(position, position + symbols)
            stream["z_i"][span] = frame.symbols[:symbols, 0]
            stream["z_q"][span] = frame.symbols[:symbols, 1]
            stream["live"][span] = live
            stream["output"][span] = output
            stream["first"][position] = output[0]
            stream["modulation"][span] = frame.modulation
            stream["pilot"][span] = k < PILOT_COUNT
            codes = np.array([frame.config.pilot_code(j) if j < PILOT_COUNT else 0 for j in k])
            stream["pilot_i"][span] = PILOT_COPY_LEVEL * (1 - 2 * (codes & 1))
            stream["pilot_q"][span] = PILOT_COPY_LEVEL * (1 - 2 * ((codes >> 1) & 1))
            stream["theta"][span] = theta
            stream["coarse"][span] = coarse_index(theta)
            stream["frame"][span] = frame.index
            stream["symbol"][span] = k
        return stream

    def search(self, stream):
        x_i, x_q = coarse_copy(stream["z_i"], stream["z_q"], stream["coarse"])
        live = stream["live"]
        x_i = np.where(live, x_i, 0)
        x_q = np.where(live, x_q, 0)
        distances = lane_distances(x_i, x_q, stream["modulation"], stream["pilot"],
                                   stream["pilot_i"], stream["pilot_q"], self.test_phases)
        distances[~live] = 0
        sums = window_sums(distances)
        residual, best = select_phase(sums, self.test_phases)
        stream.update(copy_i=x_i, copy_q=x_q, sums=sums, residual=residual, best=best)

    def correct(self, stream, core_resets):
        count = len(stream["residual"])
        corrected = np.zeros(count, dtype=np.int64)
        slips = {}
        unwrap = Unwrap()
        clear = np.zeros(count // 2, dtype=bool)
        for reset in core_resets:
            clear[reset.fall + RESET_OPEN_CYCLES:reset.rise + RESET_OPEN_CYCLES] = True
        for k in range(count):
            if clear[k // 2]:
                unwrap.reset()
            corrected[k], slip = unwrap.step(int(stream["residual"][k]), bool(stream["first"][k]))
            if slip is not None:
                slips[k // 2] = slip
        phase = (256 * stream["coarse"] + corrected) & MASK16
        o_i, o_q = rotate(stream["z_i"], stream["z_q"], phase)
        output = stream["output"]
        stream.update(corrected=corrected, phase=phase,
                      o_i=np.where(output, o_i, 0), o_q=np.where(output, o_q, 0))
        return slips

    # status register

    def lock_changes(self, frames, core_resets):
        falls = sorted(reset.fall for reset in core_resets)
        changes = [(0, 0)]
        by_epoch = {}
        for frame in frames:
            if frame.measured:
                by_epoch.setdefault(frame.epoch, []).append(frame)
        for group in by_epoch.values():
            end = min([fall for fall in falls if fall > group[0].start], default=None)
            starts = forward_starts(group)
            state = LOCK_START
            for frame in group:
                cycle = starts[frame.index] + LOCK_OUTPUT_CYCLES
                if end is not None and cycle >= end:
                    break
                state = lock_step(state, frame.innovation)
                if state[0] != changes[-1][1]:
                    changes.append((cycle, state[0]))
            if end is not None and changes[-1][1]:
                changes.append((end, 0))
        return changes

    def status_value(self, cycle, frames, frame_errors, slips, core_resets, lock):
        for reset in core_resets:
            if reset.fall <= cycle < reset.rise + RESET_OPEN_CYCLES:
                return STATUS_IN_RESET
        epoch_start = max([reset.fall for reset in core_resets if reset.fall <= cycle], default=0)
        accepted = sum(1 for frame in frames if epoch_start <= frame.start <= cycle)
        errors = sum(1 for i in frame_errors if epoch_start <= i <= cycle)
        slip_count = sum(1 for o in slips if epoch_start <= o <= cycle)
        return (min(slip_count, 255) | min(errors, 255) << 8 | (accepted % 16384) << 16
                | lock_at(lock, cycle) << 30)

    # whole run

    def run(self, stim, cfg_ops=()):
        cfg_ops = [CfgOp(op.cycle, op.op, op.register, op.data) for op in cfg_ops]
        if self.strict and stim.rst_core_n[0]:
            raise ValueError("a run must start in core reset")
        core_resets = self.core_resets(stim)
        commits, reads = self.config_timeline(stim, cfg_ops, core_resets)
        frames, frame_errors, accepted_configs = self.accept_frames(stim, core_resets, commits)
        if self.strict:
            self.check_commit_spacing(stim, commits, core_resets)
        self.smooth(frames, accepted_configs)
        stream = self.output_stream(stim, frames, core_resets)
        self.search(stream)
        slips = self.correct(stream, core_resets)

        expect = self.expect_rows(stim, stream, frames, frame_errors, slips, core_resets)
        lock = self.lock_changes(frames, core_resets)
        status = {}
        for n, value in reads.items():
            op = cfg_ops[n]
            if value == "status":
                value = self.status_value(op.cycle, frames, frame_errors, slips, core_resets, lock)
                if self.strict and value == STATUS_IN_RESET:
                    if not any(reset.fall + RESET_OPEN_CYCLES <= op.cycle <= reset.rise - 16
                               for reset in core_resets):
                        raise ValueError(f"STATUS read at {op.cycle} too close to a core reset edge")
                elif self.strict:
                    for probe in (op.cycle - STATUS_QUIET_CYCLES, op.cycle + STATUS_QUIET_CYCLES):
                        if self.status_value(probe, frames, frame_errors, slips, core_resets, lock) != value:
                            raise ValueError(f"STATUS read at {op.cycle} is not in a quiet window")
                status[n] = value
            op.data = value
        for frame in frames:
            first = frame.start + self.latency
            frame.slip = slips.get(first)
        return Result(expect, frames, cfg_ops, stream, core_resets, frame_errors, self.latency, status, lock)

    def check_commit_spacing(self, stim, commits, core_resets):
        starts = np.flatnonzero(stim.eq_valid & stim.eq_sof)
        for cycle, _, kind in commits:
            if any(reset.fall <= cycle <= reset.accept for reset in core_resets):
                continue
            near = starts[np.abs(starts - cycle) <= 200]
            if len(near):
                raise ValueError(f"{kind} at cycle {cycle} within 200 cycles of eq_sof at {near[0]}")

    def expect_rows(self, stim, stream, frames, frame_errors, slips, core_resets):
        cycles = stim.cycles
        rows = [dict(care=1, dm_valid=0, dm_sof=0, dm_mod=0, st_slip=0, st_slip_dir=0,
                     st_frame_error=0, dm_data=(0, 0, 0, 0)) for _ in range(cycles)]
        frame_by_index = {frame.index: frame for frame in frames}
        for o in range(cycles):
            k = 2 * o
            if not stream["output"][k]:
                continue
            frame = frame_by_index[int(stream["frame"][k])]
            row = rows[o]
            row["dm_valid"] = 1
            row["dm_sof"] = int(stream["symbol"][k] == 0)
            row["dm_mod"] = frame.modulation
            row["dm_data"] = (int(stream["o_i"][k]), int(stream["o_q"][k]),
                              int(stream["o_i"][k + 1]), int(stream["o_q"][k + 1]))
        for o, direction in slips.items():
            rows[o]["st_slip"] = 1
            rows[o]["st_slip_dir"] = direction
        for i in frame_errors:
            if i + FRAME_ERROR_CYCLES < cycles:
                rows[i + FRAME_ERROR_CYCLES]["st_frame_error"] = 1
        for reset in core_resets:
            for o in range(reset.fall, min(reset.fall + RESET_OPEN_CYCLES, cycles)):
                rows[o] = dict(rows[o], care=0)
        return rows


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")
