#!/usr/bin/env python3
import argparse
import copy
import pathlib
import sys
from dataclasses import dataclass, field

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import cru_model as cru  # noqa: E402

LATENCY = cru.latency_cycles()
FIRST_FRAME = 320
RESET_CYCLES = 128
CFG_RESET_CYCLES = 108
CORE_RESET_CYCLES = 64

# bench time of one register transfer, and of one that crosses to the core
OP_CYCLES = 100
CROSSING_OP_CYCLES = 200


@dataclass
class FrameSpec:
    start: int
    modulation: int
    length: int = 1024
    config: cru.Config = cru.Config()
    noise: float = 0.0
    clean: bool = False
    gain: float = 1
    turns: tuple = None
    live: bool = True
    killed_at: int = None
    early_sof: tuple = ()
    sent: np.ndarray = None
    directed: set = field(default_factory=set)
    corners: list = field(default_factory=list)
    overloads: dict = field(default_factory=dict)
    step: tuple = None


class Scenario:
    def __init__(self, name, cycles, seed, covers):
        self.name = name
        self.covers = covers
        self.rng = np.random.default_rng(seed)
        self.stim = cru.Stimulus.idle(cycles)
        self.stim.eq_data[:] = self.rng.integers(-32768, 32768, (cycles, 4))
        self.stim.eq_mod[:] = self.rng.integers(0, 4, cycles)
        # eq_sof toggles while eq_valid is low, where it must not be looked at
        self.stim.eq_sof[:] = self.rng.integers(0, 2, cycles)
        self.phase = np.zeros(2 * cycles)
        self.frames = []
        self.ops = []
        self.ops_free = 0
        self.extra_sof = []
        self.busy = []

    @property
    def cycles(self):
        return self.stim.cycles

    # resets

    def reset_core(self, start, length):
        self.stim.rst_core_n[start:start + length] = 0

    def reset_cfg(self, start, length):
        self.stim.rst_cfg_n[start:start + length] = 0

    # carrier

    def carrier(self, offset, frequency=0.0, phase_noise=0.0, start=0):
        k = np.arange(len(self.phase) - 2 * start)
        walk = np.cumsum(self.rng.normal(0.0, phase_noise, len(k))) if phase_noise else 0.0
        self.phase[2 * start:] = offset + frequency * k + walk

    def sweep(self, first, last, symbols, start=0):
        # frequency moving linearly from first to last phase LSB per symbol over the given symbols
        k = np.arange(len(self.phase) - 2 * start)
        self.phase[2 * start:] += (first * k + 0.5 * (last - first) / symbols * k * k) / 65536

    def ramp(self, symbol, turns, span):
        k = np.arange(len(self.phase)) - symbol
        self.phase += turns * np.clip(k / span, 0.0, 1.0)

    # traffic

    def frame(self, start, modulation, **options):
        spec = FrameSpec(start, modulation, **options)
        self.frames.append(spec)
        return spec

    def sof(self, cycle):
        self.extra_sof.append(cycle)

    def valid_burst(self, start, length):
        self.busy.append((start, length))

    def op(self, cycle, op, register=0, data=None, queued=False):
        if not queued and cycle < self.ops_free:
            raise AssertionError(f"{self.name}: register operation at {cycle} starts before "
                                 f"the one ahead of it ends ({self.ops_free})")
        self.ops.append(cru.CfgOp(cycle, op, register, data))
        self.ops_free = max(cycle, self.ops_free) + transfer_cycles(self.ops[-1])

    def write(self, cycle, register, data, queued=False):
        self.op(cycle, cru.OP_WRITE, register, data, queued)

    def read(self, cycle, register, compare=True, queued=False):
        self.op(cycle, cru.OP_READ if compare else cru.OP_READ_IGNORE, register, queued=queued)

    def commit(self, cycle, queued=False):
        self.write(cycle, cru.REG_COMMIT, 1, queued)

    def program(self, cycle, config, registers=(cru.REG_PILOT_LO, cru.REG_PILOT_HI,
                                                cru.REG_GAIN_FORWARD, cru.REG_GAIN_BACKWARD)):
        values = {cru.REG_PILOT_LO: config.pilot_lo, cru.REG_PILOT_HI: config.pilot_hi,
                  cru.REG_GAIN_FORWARD: config.gain_forward, cru.REG_GAIN_BACKWARD: config.gain_backward}
        for n, register in enumerate(registers):
            self.write(cycle + OP_CYCLES * n, register, values[register])
        return cycle + OP_CYCLES * len(registers)

    def build(self):
        stim = self.stim
        for start, length in self.busy:
            stim.eq_valid[start:start + length] = 1
            stim.eq_sof[start:start + length] = 0
        for spec in self.frames:
            span = slice(spec.start, spec.start + spec.length)
            stim.eq_valid[span] = 1
            stim.eq_sof[span] = 0
            stim.eq_sof[spec.start] = 1
            stim.eq_mod[spec.start] = spec.modulation
            end = spec.start + spec.length
            if spec.length < 1024 and end < self.cycles:
                stim.eq_valid[end] = 0
            for cycle in spec.early_sof:
                stim.eq_sof[cycle] = 1
            spec.sent = spec.gain * ideal_symbols(self.rng, spec.modulation, 2 * spec.length, spec.config)
            phase = self.phase[2 * spec.start:2 * end].copy()
            if spec.turns is not None:
                # the data turns against the pilots through the given (symbol, turn) points
                data = np.arange(cru.PILOT_COUNT, 2 * spec.length)
                points = np.array(spec.turns, dtype=float)
                phase[data] += np.interp(data, points[:, 0], points[:, 1])
            stim.eq_data[span] = channel(self.rng, spec.sent, phase, spec.noise)
        for cycle in self.extra_sof:
            stim.eq_valid[cycle] = 1
            stim.eq_sof[cycle] = 1


def transfer_cycles(op):
    crossing = op.op == cru.OP_POLL_COMMIT or op.register == cru.REG_STATUS
    crossing |= op.op == cru.OP_WRITE and op.register == cru.REG_COMMIT
    return CROSSING_OP_CYCLES if crossing else OP_CYCLES


def bench_schedule(scenario):
    # an op cut by a register reset is restarted by the host when the reset ends
    resets = cru.low_intervals(scenario.stim.rst_cfg_n)
    free = 0
    schedule = []
    for op in scenario.ops:
        start = max(op.cycle, free)
        for fall, rise in resets:
            if fall <= start < rise:
                start = rise
        end = start + transfer_cycles(op)
        for fall, rise in resets:
            if start < fall < end:
                start, end = rise, rise + transfer_cycles(op)
        schedule.append((op, start, end))
        free = end
    return schedule


def check_register_timing(scenario):
    starts = np.flatnonzero(scenario.stim.eq_valid & scenario.stim.eq_sof)
    windows = [(start, end) for op, start, end in bench_schedule(scenario)
               if op.op == cru.OP_WRITE and op.register == cru.REG_COMMIT]
    windows += [(rise, rise + CROSSING_OP_CYCLES) for fall, rise in cru.low_intervals(scenario.stim.rst_cfg_n)]
    core = cru.CruModel().core_resets(scenario.stim)
    for start, end in windows:
        if any(reset.fall <= start <= reset.accept for reset in core):
            continue
        near = starts[(starts > start - 200) & (starts < end + 200)]
        if len(near):
            raise AssertionError(f"{scenario.name}: commit between {start} and {end} is near eq_sof at {near[0]}")


def ideal_symbols(rng, modulation, count, config):
    levels = np.array(cru.SYMBOL_LEVELS[modulation], dtype=np.int64)
    points = levels[rng.integers(0, len(levels), (count, 2))]
    for k in range(min(cru.PILOT_COUNT, count)):
        a, b = cru.pilot_signs(config.pilot_code(k))
        points[k] = (a * cru.PILOT_LEVEL, b * cru.PILOT_LEVEL)
    return points


def channel(rng, points, phase, noise):
    angle = 2 * np.pi * phase
    cos, sin = np.cos(angle), np.sin(angle)
    z_i = points[:, 0] * cos - points[:, 1] * sin
    z_q = points[:, 0] * sin + points[:, 1] * cos
    if noise:
        z_i = z_i + rng.normal(0.0, noise, len(z_i))
        z_q = z_q + rng.normal(0.0, noise, len(z_q))
    data = np.zeros((len(points) // 2, 4), dtype=np.int64)
    data[:, 0] = np.clip(np.rint(z_i[0::2]), -32768, 32767)
    data[:, 1] = np.clip(np.rint(z_q[0::2]), -32768, 32767)
    data[:, 2] = np.clip(np.rint(z_i[1::2]), -32768, 32767)
    data[:, 3] = np.clip(np.rint(z_q[1::2]), -32768, 32767)
    return data


def nearest_level(values, modulation):
    levels = np.array(cru.SYMBOL_LEVELS[modulation], dtype=np.int64)
    return levels[np.argmin(np.abs(values[:, None] - levels[None, :]), axis=1)]


# self-checks on the model's answer

def output_symbols(result, spec):
    stream = result.stream
    frame = next(f for f in result.frames if f.start == spec.start)
    k = np.flatnonzero((stream["frame"] == frame.index) & stream["output"])
    return frame, k, stream["o_i"][k], stream["o_q"][k]


def symbol_errors(result, spec):
    frame, k, o_i, o_q = output_symbols(result, spec)
    symbol = result.stream["symbol"][k]
    sent = spec.sent[symbol]
    pilot = symbol < cru.PILOT_COUNT
    gain = spec.gain
    d_i = gain * np.where(pilot, np.sign(o_i) * cru.PILOT_LEVEL, nearest_level(o_i / gain, spec.modulation))
    d_q = gain * np.where(pilot, np.sign(o_q) * cru.PILOT_LEVEL, nearest_level(o_q / gain, spec.modulation))
    wrong = (d_i != sent[:, 0]) | (d_q != sent[:, 1])
    keep = np.array([s not in spec.directed for s in symbol], dtype=bool)
    z_i, z_q = result.stream["z_i"][k], result.stream["z_q"][k]
    clipped = (np.abs(z_i) >= 32767) | (np.abs(z_q) >= 32767)
    return wrong & keep, symbol, keep & ~clipped


def check_latency(scenario, result):
    expected = np.zeros(scenario.cycles, dtype=bool)
    for spec in scenario.frames:
        if not spec.live:
            continue
        end = spec.start + spec.length
        for i in range(spec.start, end):
            o = i + LATENCY
            if spec.killed_at is None or o < spec.killed_at:
                expected[o] = True
    valid = np.array([row["dm_valid"] for row in result.expect], dtype=bool)
    care = np.array([row["care"] for row in result.expect], dtype=bool)
    mismatch = np.flatnonzero((valid != expected) & care)
    if len(mismatch):
        raise AssertionError(f"{scenario.name}: dm_valid differs from inputs shifted by {LATENCY} "
                             f"at cycle {mismatch[0]}")
    if result.latency != LATENCY:
        raise AssertionError(f"{scenario.name}: model latency {result.latency}")
    for spec in scenario.frames:
        if spec.live and (spec.killed_at is None or spec.start + LATENCY < spec.killed_at):
            row = result.expect[spec.start + LATENCY]
            if not (row["dm_sof"] and row["dm_mod"] == spec.modulation):
                raise AssertionError(f"{scenario.name}: dm_sof or dm_mod wrong for frame {spec.start}")


def check_decisions(scenario, result):
    figures = []
    for spec in scenario.frames:
        if not spec.live:
            continue
        wrong, symbol, unclipped = symbol_errors(result, spec)
        errors, symbols = int(wrong.sum()), len(wrong)
        clean_errors = int((wrong & unclipped).sum())
        if spec.clean and (errors or not unclipped.all()):
            raise AssertionError(f"{scenario.name}: clean frame {spec.start} has {errors} decision errors "
                                 f"and {int((~unclipped).sum())} clipped or directed symbols")
        figures.append((spec.start, spec.modulation, errors, clean_errors, int(unclipped.sum()), symbols))
    return figures


# rounding ties in the final rotator

def place_ties(scenario, result, frames, count):
    stream = result.stream
    wanted = {"i+": count, "i-": count, "q+": count, "q-": count}
    offsets = np.arange(-24, 25)
    d_i, d_q = np.meshgrid(offsets, offsets, indexing="ij")
    for spec in frames:
        frame = next(f for f in result.frames if f.start == spec.start)
        base = 2 * (spec.start + LATENCY)
        for symbol in range(64, 2 * spec.length, 37):
            if symbol in spec.directed:
                continue
            k = base + symbol
            cos, sin = (int(v) for v in cru.fine_cos_sin(int(stream["phase"][k])))
            c = int(stream["coarse"][k])
            i, half = spec.start + symbol // 2, 2 * (symbol % 2)
            z_i = int(scenario.stim.eq_data[i, half]) + d_i
            z_q = int(scenario.stim.eq_data[i, half + 1]) + d_q
            copy_i, copy_q = cru.coarse_copy(z_i, z_q, np.full(z_i.shape, c))
            same = (copy_i == stream["copy_i"][k]) & (copy_q == stream["copy_q"][k])
            same &= (np.abs(z_i) < 32768) & (np.abs(z_q) < 32768)
            product_i = z_i * cos + z_q * sin
            product_q = z_q * cos - z_i * sin
            for key, product in (("i", product_i), ("q", product_q)):
                for sign in "+-":
                    if wanted[key + sign] <= 0:
                        continue
                    hit = same & ((product & 0x7FFF) == 0x4000)
                    hit &= (product > 0) if sign == "+" else (product < 0)
                    where = np.argwhere(hit)
                    if len(where):
                        a, b = where[0]
                        scenario.stim.eq_data[i, half] = z_i[a, b]
                        scenario.stim.eq_data[i, half + 1] = z_q[a, b]
                        spec.directed.add(symbol)
                        wanted[key + sign] -= 1
                        break
                else:
                    continue
                break
    return count * 4 - sum(wanted.values())


def count_ties(result):
    stream = result.stream
    output = stream["output"]
    cos, sin = cru.fine_cos_sin(stream["phase"])
    products = (stream["z_i"] * cos + stream["z_q"] * sin, stream["z_q"] * cos - stream["z_i"] * sin)
    ties = {}
    for key, product in zip("iq", products):
        hit = output & ((product & 0x7FFF) == 0x4000)
        ties[key + "+"] = int((hit & (product > 0)).sum())
        ties[key + "-"] = int((hit & (product < 0)).sum())
    return ties


# ties in the rounding of the coarse copies

def place_copy_ties(scenario, result, spec):
    # Every early data symbol that can have a positive I copy below the limit is moved by at most
    # 140 LSB per component onto a rounding tie of that copy.
    stream = result.stream
    base = 2 * (spec.start + LATENCY)
    offsets = np.arange(-140, 141)
    d_i, d_q = np.meshgrid(offsets, offsets, indexing="ij")
    for symbol in range(cru.PILOT_COUNT, 2 * spec.length, 2):
        if symbol in spec.directed:
            continue
        cos, sin = (int(v) for v in cru.coarse_cos_sin(int(stream["coarse"][base + symbol])))
        i = spec.start + symbol // 2
        z_i = int(scenario.stim.eq_data[i, 0]) + d_i
        z_q = int(scenario.stim.eq_data[i, 1]) + d_q
        product = z_i * cos + z_q * sin
        hit = (product > 0) & (product < 127 << 15) & ((product & 0x7FFF) == 0x4000)
        hit &= (z_i >= -32768) & (z_i < 32768) & (z_q >= -32768) & (z_q < 32768)
        if not hit.any():
            continue
        a, b = np.unravel_index(np.argmin(np.where(hit, d_i ** 2 + d_q ** 2, 1 << 40)), hit.shape)
        scenario.stim.eq_data[i, 0] = z_i[a, b]
        scenario.stim.eq_data[i, 1] = z_q[a, b]
        spec.directed.add(symbol)


def check_copy_ties(scenario, result):
    # an early I copy that rounded its positive ties down would move the selection of some symbols
    stream = result.stream
    cos, sin = cru.coarse_cos_sin(stream["coarse"])
    product = stream["z_i"] * cos + stream["z_q"] * sin
    early = (np.arange(len(product)) % 2) == 0
    tie = early & stream["live"] & (product > 0) & (product < 127 << 15) & ((product & 0x7FFF) == 0x4000)
    copy_i = np.where(tie, stream["copy_i"] - 1, stream["copy_i"])
    distances = cru.lane_distances(copy_i, stream["copy_q"], stream["modulation"], stream["pilot"],
                                   stream["pilot_i"], stream["pilot_q"])
    distances[~stream["live"]] = 0
    best = cru.select_phase(cru.window_sums(distances))[1]
    moved = int(((best != stream["best"]) & stream["output"]).sum())
    if moved < 16:
        raise AssertionError(f"arith: {int(tie.sum())} copy ties rounded down move only {moved} selections")
    return moved


# copies at the positive limit

OVERLOAD_KINDS = (("i", 0), ("i", 1), ("q", 0), ("q", 1))


def place_overloads(scenario, result, spec, first, span=96):
    # A full-scale point along the track, or a quarter turn ahead of it, takes the I or Q component
    # of its copy past +127. Each lane and component gets its own stretch, one point every 4 symbols.
    stream = result.stream
    base = 2 * (spec.start + LATENCY)
    for n, (component, part) in enumerate(OVERLOAD_KINDS):
        symbols = [symbol for symbol in range(first + n * span, first + (n + 1) * span)
                   if symbol % 4 == part and symbol not in spec.directed]
        for symbol in symbols:
            turns = int(stream["theta"][base + symbol]) / 2.0 ** 32 + (0.25 if component == "q" else 0.0)
            cos, sin = np.cos(2 * np.pi * turns), np.sin(2 * np.pi * turns)
            radius = 32767 / max(abs(cos), abs(sin))
            i, half = spec.start + symbol // 2, 2 * (symbol % 2)
            scenario.stim.eq_data[i, half] = np.clip(np.rint(radius * cos), -32767, 32767)
            scenario.stim.eq_data[i, half + 1] = np.clip(np.rint(radius * sin), -32767, 32767)
            spec.directed.add(symbol)
        spec.overloads[(component, part)] = symbols


# a jump of the search by exactly 10 test phases

def place_step(scenario, result, spec):
    # The data is written against the coarse index of the frame's track, which the data does not
    # move, so each copy sits on the wanted test phase whatever the track's error.
    symbol, before, after = spec.step
    stream = result.stream
    base = 2 * (spec.start + LATENCY)
    phases = [row[0] for row in cru.test_phase_table()]
    data = np.arange(cru.PILOT_COUNT, 2 * spec.length)
    coarse = stream["coarse"][base + data]
    offset = np.where(data <= symbol, phases[before], phases[after])
    phase = np.zeros(2 * spec.length)
    phase[data] = coarse / 256 + offset / 65536
    written = channel(scenario.rng, spec.sent, phase, 0.0)
    pilots = cru.PILOT_COUNT // 2
    scenario.stim.eq_data[spec.start + pilots:spec.start + spec.length] = written[pilots:]


def check_step(scenario, result):
    # the early symbol after the step rises by exactly 8,192 from the late symbol before it, which
    # the unwrap must not count as a quarter turn
    spec = scenario.stepped
    _, before, after = spec.step
    stream = result.stream
    base = 2 * (spec.start + LATENCY)
    best = stream["best"][base:base + 2 * spec.length]
    rises = [k for k in range(cru.PILOT_COUNT, 2 * spec.length, 2)
             if best[k - 1] == before and best[k] == after]
    if not rises:
        raise AssertionError(f"{scenario.name}: no early symbol of frame {spec.start} steps from test "
                             f"phase {before} to {after}")
    return rises


def wrapped_search(stream, component, part):
    # the search as it would run if the positive saturation of one copy component wrapped instead
    cos, sin = cru.coarse_cos_sin(stream["coarse"])
    full = {"i": cru.rnd(stream["z_i"] * cos + stream["z_q"] * sin, 15),
            "q": cru.rnd(stream["z_q"] * cos - stream["z_i"] * sin, 15)}
    live = stream["live"]
    lane = (np.arange(len(live)) % 2) == part
    copies = {"i": stream["copy_i"].copy(), "q": stream["copy_q"].copy()}
    wrap = lane & live & (full[component] > 127)
    copies[component][wrap] = ((full[component][wrap] + 128) & 255) - 128
    distances = cru.lane_distances(copies["i"], copies["q"], stream["modulation"], stream["pilot"],
                                   stream["pilot_i"], stream["pilot_q"])
    distances[~live] = 0
    return cru.select_phase(cru.window_sums(distances))[1]


def check_overloads(scenario, result):
    stream = result.stream
    moved = {}
    for spec in scenario.overload:
        base = 2 * (spec.start + LATENCY)
        for (component, part), symbols in spec.overloads.items():
            k = base + np.array(symbols)
            if not (stream["copy_" + component][k] == 127).all():
                raise AssertionError(f"arith: overload copies of frame {spec.start} not at +127")
            best = wrapped_search(stream, component, part)
            low, high = k.min() - 16, k.max() + 16
            moved[component + str(part)] = int((best[low:high] != stream["best"][low:high]).sum())
    if min(moved.values()) < 64:
        raise AssertionError(f"arith: wrapped copies move too few selections {moved}")


def squared_distances(stream):
    # lane distances before the clip at 2,047
    table = cru.test_phase_table()
    cb = np.array([row[1] for row in table], dtype=np.int64)
    sb = np.array([row[2] for row in table], dtype=np.int64)
    x_i = stream["copy_i"][:, None]
    x_q = stream["copy_q"][:, None]
    y_i = cru.rnd(x_i * cb + x_q * sb, 7)
    y_q = cru.rnd(x_q * cb - x_i * sb, 7)
    shift = np.array(cru.DECISION_SHIFT, dtype=np.int64)[stream["modulation"]][:, None]
    outer = np.array(cru.OUTER_LEVEL, dtype=np.int64)[stream["modulation"]][:, None]
    pilot = stream["pilot"][:, None]
    d_i = np.where(pilot, stream["pilot_i"][:, None], cru.decide(y_i, shift, outer))
    d_q = np.where(pilot, stream["pilot_q"][:, None], cru.decide(y_q, shift, outer))
    distances = (y_i - d_i) ** 2 + (y_q - d_q) ** 2
    distances[~stream["live"]] = 0
    return distances


def check_clamp(scenario, result):
    # every lane of test phases 1 to 19, clipped at 1,791 instead of 2,047, would move the
    # selection of some symbols, and each of them is selected with a window sum above 32,767
    spec = scenario.clamped
    stream = result.stream
    k = np.flatnonzero(stream["frame"] == record(result, spec).index)
    low, high = k.min(), k.max() + 17
    raw = squared_distances(stream)[low - 17:high + 17]
    clipped = np.minimum(raw, 2047)
    sums = stream["sums"][low - 17:high + 17]
    best = stream["best"][low - 17:high + 17]
    parity = (np.arange(low - 17, high + 17) % 2)
    moved = {}
    for b in range(1, cru.TEST_PHASES):
        for part in (0, 1):
            lane = clipped[:, b].copy()
            hit = (parity == part) & (raw[:, b] > 1791) & (raw[:, b] <= 2047)
            lane[hit] = 2047
            changed = sums.copy()
            changed[:, b] = cru.window_sums(lane[:, None])[:, 0]
            moved[(b, part)] = int((cru.select_phase(changed)[1] != best).sum())
    high_sums = {b: int(((best == b) & (sums[np.arange(len(best)), best] > 32767)).sum())
                 for b in range(1, cru.TEST_PHASES)}
    if min(moved.values()) < 1 or min(high_sums.values()) < 1:
        raise AssertionError(f"modswitch: lanes clipped at 1,791 move {moved}, selections above 32,767 {high_sums}")
    return moved, high_sums


def check_saturation(scenario, result):
    # a full-scale corner has magnitude 46,340, so one component must leave at the limit
    stream = result.stream
    count = 0
    for spec in scenario.saturate:
        base = 2 * (spec.start + LATENCY)
        for symbol in spec.corners:
            k = base + symbol
            limits = [value for value in (stream["o_i"][k], stream["o_q"][k]) if value in (32767, -32768)]
            if not limits:
                raise AssertionError(f"arith: corner symbol {symbol} of frame {spec.start} not saturated")
            count += 1
    return count


# outputs under a changed search or track

def corrected_outputs(result, best):
    stream = dict(result.stream)
    phases = np.array([row[0] for row in cru.test_phase_table()], dtype=np.int64)
    stream["residual"] = phases[best]
    cru.CruModel().correct(stream, result.core_resets)
    return stream


def changed_words(result, stream):
    # output cycles whose symbols differ from the model's answer
    before = np.stack([result.stream["o_i"], result.stream["o_q"]], axis=1)
    after = np.stack([stream["o_i"], stream["o_q"]], axis=1)
    return np.unique(np.flatnonzero((before != after).any(axis=1)) // 2)


def frame_cycles(result, spec):
    frame = record(result, spec)
    k = np.flatnonzero((result.stream["frame"] == frame.index) & result.stream["output"])
    return np.unique(k // 2)


# a search lane that decides 64-QAM as QPSK

DECISION_LANE = 3


def check_lane_decisions(scenario, result):
    # The late lane of test phase 3 with bit 1 of its modulation stuck at 0 decides 64-QAM as QPSK,
    # which raises only its own window sums. The turned 64-QAM frame must then leave other words.
    spec = scenario.turned
    stream = result.stream
    copies = (stream["copy_i"], stream["copy_q"])
    pilots = (stream["pilot"], stream["pilot_i"], stream["pilot_q"])
    distances = cru.lane_distances(*copies, stream["modulation"], *pilots)
    distances[~stream["live"]] = 0
    if (cru.select_phase(cru.window_sums(distances))[1] != stream["best"]).any():
        raise AssertionError(f"{scenario.name}: the search does not repeat the model's selection")
    wrong = cru.lane_distances(*copies, stream["modulation"] & 1, *pilots)
    late = (np.arange(len(wrong)) % 2 == 1) & stream["live"]
    distances[late, DECISION_LANE] = wrong[late, DECISION_LANE]
    best = cru.select_phase(cru.window_sums(distances))[1]
    words = changed_words(result, corrected_outputs(result, best))
    inside = np.intersect1d(words, frame_cycles(result, spec))
    k = np.flatnonzero((stream["frame"] == record(result, spec).index) & stream["output"])
    selected = int((stream["best"][k] == DECISION_LANE).sum())
    if len(inside) < 256:
        raise AssertionError(f"{scenario.name}: test phase {DECISION_LANE} is selected for {selected} symbols "
                             f"of frame {spec.start}, and its late lane deciding 64-QAM as QPSK changes "
                             f"only {len(inside)} output words there")
    return len(inside), selected


# runs

def standard_start(scenario):
    scenario.reset_core(0, RESET_CYCLES)
    scenario.reset_cfg(0, RESET_CYCLES)


def continuous(scenario, modulations, first=FIRST_FRAME, **options):
    return [scenario.frame(first + 1024 * n, modulation, **options) for n, modulation in enumerate(modulations)]


def run_workload():
    s = Scenario("workload", 7800, 101, "continuous frames, mixed modulation, noise, frequency offset")
    standard_start(s)
    s.carrier(0.07, frequency=2.0e-5, phase_noise=1.0e-4)
    continuous(s, [cru.QAM64, cru.QAM16, cru.QPSK, cru.QAM64, cru.QAM16], noise=350.0)
    return s


def run_modulations():
    s = Scenario("modulations", 7800, 202, "every modulation with noise, phase noise and frequency offset")
    standard_start(s)
    s.carrier(-0.21, frequency=-3.0e-5, phase_noise=2.0e-4)
    frames = continuous(s, [cru.QPSK, cru.QAM16, cru.QAM64, cru.QAM64, cru.QAM16])
    for spec, noise in zip(frames, (2000.0, 1000.0, 650.0, 450.0, 600.0)):
        spec.noise = noise
    # A backward gain with many low bits gives the joined track starts low bytes of their own. With
    # this value four symbols of the frame at 2,368 lie within them of a coarse index boundary.
    s.write(600, cru.REG_GAIN_BACKWARD, 0x08004858)
    s.commit(700)
    return s


def run_modswitch():
    s = Scenario("modswitch", 7800, 303, "modulation switching frame to frame at full scale, clipped "
                                         "distances and exact window sums")
    standard_start(s)
    s.carrier(0.245, frequency=1.2e-6)
    frames = continuous(s, [cru.QPSK, cru.QAM64, cru.QPSK, cru.QAM16, cru.QAM64], clean=True)
    # QPSK at twice its level clips every lane at 2,047, so the sums reach 65,504 before each switch
    for spec in frames:
        if spec.modulation == cru.QPSK:
            spec.gain = 2
    # Just under twice the level, the best test phase has distances of 1,792 to 2,047 and sums
    # above 32,767. The data turns through test phases 1 to 19 against the pilots. At this level
    # test phase 19 beats test phase 0 even at -45 degrees, because its coefficients are shorter.
    frames[2].gain = 1.95
    frames[2].turns = ((32, -0.122), (2047, 0.117))
    s.clamped = frames[2]
    # The last 64-QAM frame turns against its pilots to test phase 3 (-31.5 degrees) and stays there,
    # so that the search takes that test phase for most of the frame. The turn is slow enough for the
    # window to follow it without a decision error.
    phase = cru.test_phase_table()[DECISION_LANE][0] / 65536
    frames[4].turns = ((32, 0.0), (288, phase), (2047, phase))
    s.turned = frames[4]
    return s


# Each frame has its start after the frame before, its pilot offset from the carrier in phase LSB
# and the innovation it must give (d direct load, i within the lock range, o outside it). The
# sequence holds one, two and three outliers in a row, in-range innovations between outliers and
# a direct load between two outliers. The frame 2,170 cycles after the direct load waits with its
# forward pass for that frame's backward pass.
LOCK_STEPS = (
    ("lock", ((0, 0, "d"), (1024, 0, "i"), (1024, 0, "i"))),
    ("outlier", ((1024, 3072, "o"),)),
    ("in range between outliers", ((1024, 768, "i"),)),
    ("two outliers", ((1024, -2176, "o"), (1024, 2304, "o"))),
    ("third outlier", ((1024, -2816, "o"),)),
    ("lock again", ((1024, 0, "i"), (1024, 0, "i"))),
    ("two outliers, then in range", ((1024, 2816, "o"), (1024, -2560, "o"), (1024, 512, "i"),
                                     (1024, 0, "i"), (1024, -3072, "o"))),
    ("direct load after the gap", ((4200, 0, "d"),)),
    ("outlier after the direct load", ((1100, 3072, "o"),)),
    ("lock after the direct load", ((1070, 0, "i"), (1024, 0, "i"))),
)
LOCK_MARGIN = 512 << 16


def lock_sequence(scenario, first):
    steps = []
    start = first
    for name, frames in LOCK_STEPS:
        for after, offset, kind in frames:
            start += after
            spec = scenario.frame(start, cru.QAM16)
            pilots = slice(2 * start, 2 * start + cru.PILOT_COUNT)
            scenario.phase[pilots] += offset / 65536
            steps.append((spec, kind, name))
    return steps


def run_pilots():
    s = Scenario("pilots", 30974, 404, "lock detector through outliers, a direct load and a core reset, "
                                       "then noise-free 16-QAM and 64-QAM, pilots decided against the "
                                       "pattern, carrier frequency sweeping so that the track must stay "
                                       "continuous")
    standard_start(s)
    s.carrier(0.74)
    s.lock_steps = lock_sequence(s, FIRST_FRAME)
    last = s.lock_steps[-1][0].start
    fall = last + 1024 + 100
    s.reset_core(fall, CORE_RESET_CYCLES)
    for spec, _, _ in s.lock_steps:
        if spec.start + LATENCY + spec.length > fall:
            spec.killed_at = fall
            spec.live = spec.start + LATENCY < fall
    s.lock_reset = fall
    # STATUS once locked, after two outliers in a row and after the third
    locked = [spec for spec, _, name in s.lock_steps if name == "lock"][-1]
    second, third = [spec for spec, _, name in s.lock_steps if name in ("two outliers", "third outlier")][1:]
    for spec in (locked, second, third):
        s.read(spec.start + 512, cru.REG_STATUS)
    sweep = fall + CORE_RESET_CYCLES + 256
    s.sweep(1.5, 3.5, 5 * 2048, start=sweep)
    frames = continuous(s, [cru.QAM16, cru.QAM64, cru.QAM64, cru.QAM64, cru.QAM64], first=sweep, clean=True)
    s.boundaries = frames[1:]
    return s


def run_slip():
    s = Scenario("slip", 7600, 505, "quarter-turn carrier jumps inside frames, flagged on st_slip at "
                                    "the next frame start")
    standard_start(s)
    s.carrier(0.02, frequency=4.0e-6)
    # Frame 2420 starts 2,100 cycles after the first, just past the lag limit, and frame 3528
    # 2,158 cycles after the second, so that its forward pass runs at the second's deadline.
    starts = [FIRST_FRAME, 1370, 2420, 3528, 4816]
    modulations = [cru.QAM16, cru.QPSK, cru.QAM16, cru.QPSK, cru.QPSK]
    for start, modulation in zip(starts, modulations):
        s.frame(start, modulation, clean=True)
    # The last frame is QPSK just under twice its level, so that each test phase has a narrow notch
    # of its own. Its data jumps from test phase 7 to test phase 17 between the two symbols of a
    # cycle pair, a rise of exactly a quarter of the search range.
    last = s.frames[-1]
    last.length = 400
    last.gain = 1.87
    last.step = (400, 7, 17)
    s.stepped = last
    s.ramp(2 * 1370 + 900, 0.25, 160)
    s.ramp(2 * 3528 + 1200, -0.25, 160)
    s.expected_slips = {2420: 0, 4816: 1}
    s.expected_errors = [5216]
    s.read(5600, cru.REG_STATUS)
    return s


def run_arith():
    s = Scenario("arith", 7800, 606, "phase wrap, rounding ties, output and copy saturation")
    standard_start(s)
    s.carrier(0.10, frequency=-2.5e-5)
    frames = continuous(s, [cru.QAM16, cru.QAM64, cru.QPSK, cru.QAM16, cru.QAM64], noise=150.0)
    s.saturate = frames[:3]
    # the last frame's track is the furthest from the axes, where full-scale points overload a copy most
    s.overload = frames[4:]
    # ties in the coarse copies of the noisy QPSK frame, whose selection often sits between two test phases
    s.copy_ties = frames[2]
    return s


def run_framing():
    s = Scenario("framing", 7990, 707, "valid dropping in a frame, early eq_sof, gaps, short frame, "
                                       "zero outputs after a burst")
    standard_start(s)
    s.carrier(-0.4, frequency=1.5e-5, phase_noise=1.0e-4)
    s.frame(FIRST_FRAME, cru.QAM16, noise=300.0, early_sof=(FIRST_FRAME + 500,))
    s.frame(1344, cru.QPSK, length=700, noise=300.0)
    s.sof(2150)
    s.valid_burst(2200, 50)
    s.frame(2400, cru.QAM64, length=10, live=False)
    s.frame(3424, cru.QAM64, noise=300.0, early_sof=(3424 + 1, 3424 + 1023))
    s.frame(4600, cru.QPSK, noise=300.0)
    s.valid_burst(5624, 80)
    s.expected_errors = [820, 2044, 2150, 2410, 3425, 4447]
    return s


def run_reset_core():
    s = Scenario("reset_core", 7800, 808, "core reset alone in mid-traffic at 64 cycles, eq_sof in the "
                                          "first cycle after it, shadow fetch, clean QPSK at zero phase after it")
    standard_start(s)
    s.carrier(0.18, frequency=1.0e-5, phase_noise=5.0e-5)
    fall = 2368 + 520
    rise = fall + CORE_RESET_CYCLES
    frames = continuous(s, [cru.QAM16, cru.QAM64, cru.QPSK], noise=200.0)
    frames[0].killed_at = fall
    frames[1].live = frames[2].live = False
    fetched = cru.Config(0x1B6C93E4, cru.SHADOW_RESET[cru.REG_PILOT_HI], 0x20006000, 0x10006000)
    s.program(1500, fetched, (cru.REG_PILOT_LO, cru.REG_GAIN_FORWARD, cru.REG_GAIN_BACKWARD))
    s.read(1850, cru.REG_STATUS)
    s.read(fall + 8, cru.REG_STATUS)
    s.reset_core(fall, CORE_RESET_CYCLES)
    s.valid_burst(fall, 3392 - fall)
    s.sof(rise)
    s.carrier(0.0, start=3392)
    first = s.frame(3392, cru.QPSK, config=fetched, clean=True)
    s.frame(4416, cru.QAM16, config=fetched, noise=200.0)
    s.after_reset = (rise, first, fetched)
    s.read(3392 + 400, cru.REG_STATUS)
    s.read(3392 + 600, cru.REG_PILOT_LO)
    return s


def run_reset_cfg():
    s = Scenario("reset_cfg", 7990, 909, "register reset alone in mid-traffic and in each cycle of a "
                                         "commit and a status read, long gap with direct load")
    standard_start(s)
    s.carrier(-0.07, frequency=2.5e-5)
    other = cru.Config(0xA5A5C33C, 0x0FF0936C, 0x18006000, 0x0C006000)
    commit = s.program(360, other)
    s.commit(commit)
    # A register reset 34 cycles into the commit falls just after the core has captured the shadow
    # registers and before the request drops. It lasts past the next frame, which must still take
    # the captured configuration and not the reset values.
    fall = commit + 34
    s.reset_cfg(fall, 1600 - fall)
    s.read(1600, cru.REG_PILOT_LO, queued=True)
    s.frame(FIRST_FRAME, cru.QAM16, noise=200.0)
    before = s.frame(1344, cru.QAM64, config=other, clean=True)
    s.inside_reset = (fall, before)
    cycle = 1900
    cases = [("commit", 0), ("commit", 14), ("commit", 41), ("commit", 81), ("status", 0), ("status", 27)]
    for kind, offset in cases:
        if kind == "commit":
            cycle = s.program(cycle, other, (cru.REG_PILOT_LO, cru.REG_PILOT_HI))
            s.commit(cycle)
        else:
            s.read(cycle, cru.REG_STATUS, compare=False)
        fall = cycle + offset
        rise = fall + CFG_RESET_CYCLES
        s.reset_cfg(fall, CFG_RESET_CYCLES)
        s.read(rise, cru.REG_PILOT_LO, queued=True)
        cycle = rise + CROSSING_OP_CYCLES + OP_CYCLES
    s.read(cycle, cru.REG_GAIN_FORWARD)
    after = s.frame(5620, cru.QAM16, length=16, clean=True)
    s.expected_errors = [5636]
    s.long_gap = (before, after)
    return s


def run_reset_both():
    s = Scenario("reset_both", 7800, 1010, "both resets together at their minimum lengths in mid-traffic, "
                                           "then traffic on the reset values")
    standard_start(s)
    s.carrier(0.29, frequency=-1.0e-5)
    other = cru.Config(0x3C3CA5A5, 0x936C0FF0, 0x08004000, 0x10004000)
    s.commit(s.program(360, other))
    fall = 2368 + 500
    s.frame(FIRST_FRAME, cru.QAM64, noise=200.0, killed_at=fall)
    s.frame(1344, cru.QAM16, config=other, noise=200.0, live=False)
    s.frame(2368, cru.QPSK, config=other, noise=200.0, live=False)
    s.reset_core(fall, CORE_RESET_CYCLES)
    s.reset_cfg(fall, CFG_RESET_CYCLES)
    s.valid_burst(fall, 3392 - fall)
    s.sof(fall + CORE_RESET_CYCLES)
    s.read(fall + CFG_RESET_CYCLES, cru.REG_PILOT_LO)
    s.read(fall + CFG_RESET_CYCLES + OP_CYCLES, cru.REG_PILOT_HI)
    s.frame(3392, cru.QAM16, noise=200.0)
    # the register reset of reset_cfg at the other clock phase of the testbench
    commit = s.program(3200, other)
    s.commit(commit)
    s.reset_cfg(commit + 34, 4700 - commit - 34)
    inside = s.frame(4416, cru.QAM64, config=other, noise=200.0)
    s.inside_reset = (commit + 34, inside)
    s.read(4416 + 400, cru.REG_STATUS)
    return s


def run_config():
    s = Scenario("config", 7990, 1111, "commit of a new pattern and gains with frames in flight, write "
                                       "during a pending commit, backward gains changed just after a "
                                       "deadline, register and status reads")
    standard_start(s)
    s.carrier(-0.33, frequency=2.0e-6, phase_noise=5.0e-5)
    # The first frame must start at an even delay-line position with bit 3 clear, which meets the
    # deadline counter on time only if the counter is right in every cycle (check_deadline_position).
    start = FIRST_FRAME - 9
    # a carrier step late in the first frame gives its backward step a large error, so gamma shows
    s.ramp(2 * start + 1700, 0.02, 200)
    first = cru.Config(0x93E41B6C, 0xB471C82D, 0x20006000, 0x04004000)
    late = cru.Config(first.pilot_lo, first.pilot_hi, first.gain_forward, 0x0400F000)
    second = cru.Config(late.pilot_lo, 0x71C82DB4, late.gain_forward, late.gain_backward)
    cycle = s.program(340, first)
    s.commit(cycle)
    s.write(cycle + 1, cru.REG_GAIN_BACKWARD, late.gain_backward, queued=True)
    s.read(cycle + 2, cru.REG_GAIN_BACKWARD, queued=True)
    s.op(cycle + 3, cru.OP_POLL_COMMIT, cru.REG_COMMIT, queued=True)
    s.read(cycle + 4, cru.REG_COMMIT, compare=False, queued=True)
    for n, register in enumerate((cru.REG_PILOT_LO, cru.REG_GAIN_FORWARD, cru.REG_PILOT_HI)):
        s.read(1450 + OP_CYCLES * n, register)
    s.read(1750, cru.REG_STATUS)
    s.commit(1950)
    s.read(2150, cru.REG_ID)
    s.read(2250, 0x20)
    s.write(2350, cru.REG_ID, 0x12345678)
    s.read(2450, cru.REG_ID)
    s.write(2550, cru.REG_PILOT_HI, second.pilot_hi)
    s.commit(2750)
    s.commit(2751, queued=True)
    s.op(2752, cru.OP_POLL_COMMIT, cru.REG_COMMIT, queued=True)
    s.commit(s.program(3560, cru.Config()))
    # written after the commit has been captured, so the frame at 4570 keeps the committed pattern
    s.write(4200, cru.REG_PILOT_LO, first.pilot_lo)
    s.read(4950, cru.REG_STATUS)
    s.write(5150, 0x31, 0xFFFFFFFF)
    s.read(5250, 0x31)
    s.read(5350, cru.REG_PILOT_HI)
    s.read(6200, cru.REG_STATUS)
    s.frame(start, cru.QAM16, noise=250.0)
    s.frame(1344, cru.QAM64, config=first, noise=250.0)
    # Accepted two cycles after the deadline of the first frame, this frame applies the new
    # backward gains, which the first frame's backward pass must not take.
    s.frame(start + cru.DEADLINE_CYCLES + 2, cru.QPSK, config=late, noise=250.0)
    s.frame(3546, cru.QAM16, config=second, noise=250.0)
    s.frame(4570, cru.QAM64, noise=250.0)
    s.late_gains = (start, first, late)
    return s


def run_gaps():
    s = Scenario("gaps", 7400, 1212, "first frame after reset at 0.45 turn, gap of 1,536 cycles with a "
                                     "frequency offset, frames of 12, 15 and 16 cycles")
    standard_start(s)
    s.carrier(0.45)
    s.carrier(0.45, frequency=4.0 / 65536, start=1344)
    # a faster frequency gain learns the offset before the gap, so the elapsed time matters
    s.write(560, cru.REG_GAIN_FORWARD, 0x8000C000)
    s.commit(760)
    first = s.frame(FIRST_FRAME, cru.QAM16, clean=True)
    s.frame(1344, cru.QAM64, clean=True)
    before = s.frame(2368, cru.QAM64, clean=True)
    after = s.frame(3904, cru.QAM64, clean=True)
    s.frame(4940, cru.QAM16, length=16, clean=True)
    s.frame(5964, cru.QAM16, length=12, live=False)
    s.frame(6988, cru.QAM64, length=15, live=False)
    s.expected_errors = [4956, 5976, 7003]
    s.first_after_reset = first
    s.short_gap = (before, after)
    return s


RUNS = [run_workload, run_modulations, run_modswitch, run_pilots, run_slip, run_arith, run_framing,
        run_reset_core, run_reset_cfg, run_reset_both, run_config, run_gaps]


def generate(make, model):
    scenario = make()
    scenario.build()
    if scenario.name == "arith":
        for spec in scenario.saturate:
            for n, corner in enumerate(((32767, 32767), (-32768, -32768), (-32768, 32767), (32767, -32768))):
                for symbol in range(100 + 2 * n, 2 * spec.length - 64, 128):
                    i, half = spec.start + symbol // 2, 2 * (symbol % 2)
                    scenario.stim.eq_data[i, half:half + 2] = corner
                    spec.directed.add(symbol)
                    spec.corners.append(symbol)
        first = model.run(scenario.stim, scenario.ops)
        for spec in scenario.overload:
            place_overloads(scenario, first, spec, 100)
        second = model.run(scenario.stim, scenario.ops)
        placed = place_ties(scenario, second, scenario.frames, 6)
        scenario.placed_ties = placed
        place_copy_ties(scenario, second, scenario.copy_ties)
    stepped = [spec for spec in scenario.frames if spec.step is not None]
    if stepped:
        first = model.run(scenario.stim, scenario.ops)
        for spec in stepped:
            place_step(scenario, first, spec)
    result = model.run(scenario.stim, scenario.ops)
    scenario.figures = checks(scenario, result)
    return scenario, result


def checks(scenario, result):
    check_latency(scenario, result)
    check_register_timing(scenario)
    errors = [i for i in result.frame_errors]
    expected = getattr(scenario, "expected_errors", None)
    if expected is not None and errors != expected:
        raise AssertionError(f"{scenario.name}: framing errors {errors}, expected {expected}")
    if expected is None and errors:
        raise AssertionError(f"{scenario.name}: unexpected framing errors {errors}")
    slips = {f.start: f.slip for f in result.frames if f.slip is not None}
    wanted = getattr(scenario, "expected_slips", {})
    if slips != wanted:
        raise AssertionError(f"{scenario.name}: slips {slips}, expected {wanted}")
    if scenario.name == "slip":
        check_step(scenario, result)
    if scenario.name == "modswitch":
        sums = result.stream["sums"]
        if sums.max() > 65504 or sums.max() < 60000:
            raise AssertionError(f"modswitch: largest window sum {sums.max()}, wanted 60,000 to 65,504")
        check_clamp(scenario, result)
        check_lane_decisions(scenario, result)
    if scenario.name == "modulations":
        check_carried_start(scenario, result)
    if scenario.name == "arith":
        ties = count_ties(result)
        if min(ties.values()) < 1 or check_saturation(scenario, result) < 1:
            raise AssertionError(f"arith: ties {ties}")
        check_overloads(scenario, result)
        check_copy_ties(scenario, result)
    if scenario.name == "config":
        check_late_gains(scenario, result)
        check_deadline_position(scenario, result)
        check_pattern_in_flight(scenario, result)
    if scenario.name == "pilots":
        check_boundaries(scenario, result)
        check_lock_steps(scenario, result)
    if scenario.name == "reset_core":
        check_window_after_reset(scenario, result)
        check_first_frame_after_reset(scenario, result)
    if scenario.name == "gaps":
        check_direct_load_after_reset(scenario, result)
        check_elapsed_prediction(scenario, result)
    if scenario.name == "reset_both":
        check_frame_in_register_reset(scenario, result)
    if scenario.name == "reset_cfg":
        check_frame_in_register_reset(scenario, result)
        check_direct_load_after_gap(scenario, result)
    return check_decisions(scenario, result)


def check_carried_start(scenario, result):
    # a joined track that took the low byte of its start from the frame's own smoothed phase would
    # change more than one output word
    frames = copy.deepcopy(result.frames)
    by_start = {f.start: f for f in frames if f.measured}
    for frame in by_start.values():
        before = by_start.get(frame.start - cru.FRAME_CYCLES)
        if before is None or before.epoch != frame.epoch or before.successor_phase is None:
            continue
        frame.anchor = (frame.anchor & ~0xFF) | (frame.smoothed & 0xFF)
        if frame.successor_phase is not None:
            frame.step = cru.signed32(frame.successor_phase - frame.anchor) >> 12
    model = cru.CruModel()
    stream = model.output_stream(scenario.stim, frames, result.core_resets)
    model.search(stream)
    model.correct(stream, result.core_resets)
    words = changed_words(result, stream)
    if len(words) < 2:
        raise AssertionError(f"{scenario.name}: a joined track start with its own low byte changes "
                             f"{len(words)} output words")
    return words


def deadline_counter(steps, flip, wrapped):
    # The deadline counter from its reset value with the bits of flip inverted in the sum, and also
    # in the wrap to 0 where wrapped is set.
    last = cru.DELAY_POSITIONS - 1
    value = cru.DELAY_POSITIONS - cru.DEADLINE_CYCLES
    values = [value]
    for _ in range(steps):
        value = (0 if value == last else (value + 1) ^ flip) ^ (flip if wrapped and value == last else 0)
        values.append(value)
    return values


def check_deadline_position(scenario, result):
    # A deadline counter with bit 3 of its next value inverted must meet the first frame after the
    # gains applied 2 cycles past its deadline, which check_late_gains shows to matter.
    start, _, _ = scenario.late_gains
    frame = next(f for f in result.frames if f.start == start)
    applied = min(f.start for f in result.frames if f.start > frame.deadline)
    ready = frame.position + cru.FORWARD_READY_CYCLES + cru.FORWARD_BUSY_CYCLES
    found = {}
    for wrapped in (False, True):
        values = deadline_counter(ready + cru.DELAY_POSITIONS, 8, wrapped)
        meets = [n for n, value in enumerate(values) if n > ready and value == frame.position]
        late = frame.start + meets[0] - frame.position if meets else None
        if late is not None and late < applied:
            raise AssertionError(f"config: frame {start} at delay-line position {frame.position} meets a "
                                 f"deadline counter with bit 3 inverted in cycle {late}, before the gains "
                                 f"applied in cycle {applied} (deadline {frame.deadline})")
        found[wrapped] = late
    return frame.position, found


def check_late_gains(scenario, result):
    start, before, after = scenario.late_gains
    frame = next(f for f in result.frames if f.start == start)
    if frame.backward_config != before:
        raise AssertionError(f"config: frame {start} took the gains applied after its deadline")
    used = [frame] + [later for later in result.frames if later.measured and later.epoch == frame.epoch
                      and 0 < later.start - start <= cru.LAG_LIMIT_CYCLES]
    moved = cru.signed32(cru.backward_chain(used, after)[0][0] - frame.smoothed)
    if abs(moved) < 256 << 16:
        raise AssertionError(f"config: the later backward gains move frame {start} by only {moved >> 16}")


def record(result, spec):
    return next(f for f in result.frames if f.start == spec.start)


def edge_errors(result, spec, span=64):
    wrong, symbol, _ = symbol_errors(result, spec)
    near = (symbol < span) | (symbol >= 2 * spec.length - span)
    return int((wrong & near).sum()), int((wrong & (symbol < span)).sum())


def check_boundaries(scenario, result):
    # the frequency changes from frame to frame, so a frame derotated by its own phase or frequency
    # alone jumps against the next at the boundary
    slopes = []
    for spec in scenario.boundaries:
        phase = scenario.phase[2 * spec.start:2 * (spec.start + spec.length)]
        wander = (phase.max() - phase.min()) * 360
        slopes.append(np.polyfit(np.arange(len(phase)), phase, 1)[0] * 65536)
        if wander < 18:
            raise AssertionError(f"pilots: carrier wanders only {wander:.1f} degrees in frame {spec.start}")
        errors, _ = edge_errors(result, spec)
        if errors:
            raise AssertionError(f"pilots: frame {spec.start} has {errors} decision errors in its first and "
                                 f"last 64 symbols")
    if min(np.abs(np.diff(slopes))) < 0.25:
        raise AssertionError(f"pilots: frame frequencies {slopes} too close for a constant frequency to fail")
    successors = [spec for spec in scenario.boundaries if record(result, spec).successor_phase is not None]
    if len(successors) < 3:
        raise AssertionError("pilots: fewer than three swept frames have a continuous successor")


def check_lock_steps(scenario, result):
    for spec, kind, name in scenario.lock_steps:
        innovation = record(result, spec).innovation
        if kind == "d":
            right = innovation is None
        elif kind == "i":
            right = innovation is not None and abs(innovation) <= cru.LOCK_LIMIT - LOCK_MARGIN
        else:
            right = innovation is not None and abs(innovation) > cru.LOCK_LIMIT + LOCK_MARGIN
        if not right:
            shown = "none" if innovation is None else innovation >> 16
            raise AssertionError(f"pilots: frame {spec.start} ({name}) has innovation {shown}, wanted {kind}")
    # both rules hold lock before the direct load and before the core reset
    direct = next(spec for spec, _, name in scenario.lock_steps if name.startswith("direct load"))
    for cycle in (direct.start + cru.LOCK_CYCLES - 1, scenario.lock_reset - 1):
        if not cru.lock_at(result.lock, cycle):
            raise AssertionError(f"pilots: st_lock low in cycle {cycle}")
    group = [record(result, spec) for spec, _, _ in scenario.lock_steps if spec.start >= direct.start]
    meeting = next(frame for frame in group if frame.start - direct.start == 2170)
    late = cru.forward_starts(group)[meeting.index] - meeting.start - cru.FORWARD_READY_CYCLES
    if late < 1:
        raise AssertionError(f"pilots: forward pass of frame {meeting.start} does not meet a backward pass")


def check_window_after_reset(scenario, result):
    # nominal QPSK copies sit at +-32, where a zero copy is 2,047 from every decision
    rise, spec, _ = scenario.after_reset
    frame, k, _, _ = output_symbols(result, spec)
    stream = result.stream
    if not ((np.abs(stream["copy_i"][k]) == 32).all() and (np.abs(stream["copy_q"][k]) == 32).all()):
        raise AssertionError(f"reset_core: copies of frame {spec.start} are not all at +-32")
    phases = [row[0] for row in cru.test_phase_table()]
    nearest = min(phases, key=abs)
    moved = int((stream["residual"][k] != nearest).sum())
    wrong, _, _ = symbol_errors(result, spec)
    if moved or wrong.any():
        raise AssertionError(f"reset_core: first frame after the reset has {moved} residuals other than "
                             f"{nearest} and {int(wrong.sum())} decision errors")


def check_first_frame_after_reset(scenario, result):
    rise, spec, fetched = scenario.after_reset
    if any(f.start == rise for f in result.frames) or rise in result.frame_errors:
        raise AssertionError(f"reset_core: eq_sof at {rise}, the first cycle after the reset, was looked at")
    row = result.expect[rise + LATENCY]
    if row["dm_valid"] or row["dm_sof"]:
        raise AssertionError(f"reset_core: output for the eq_sof at {rise}")
    frame = record(result, spec)
    reset_pattern = cru.Config()
    changed = sum(fetched.pilot_code(k) != reset_pattern.pilot_code(k) for k in range(cru.PILOT_COUNT))
    if frame.config != fetched or changed < 16:
        raise AssertionError("reset_core: first frame after the reset does not take the fetched pattern")
    wrong, symbol, _ = symbol_errors(result, spec)
    pilots = int((wrong & (symbol < cru.PILOT_COUNT)).sum())
    if pilots:
        raise AssertionError(f"reset_core: {pilots} pilots of frame {spec.start} decided wrongly")


def check_direct_load_after_reset(scenario, result):
    spec = scenario.first_after_reset
    frame = record(result, spec)
    pilots = scenario.phase[2 * spec.start:2 * (spec.start + cru.PILOT_CYCLES)]
    if np.abs(pilots - 0.45).max() > 1e-9 or scenario.phase[2 * (spec.start + spec.length) - 1] != 0.45:
        raise AssertionError("gaps: first frame is not at 0.45 turn with zero frequency")
    if frame.innovation is not None or frame.p != frame.measurement << 16 or frame.f != 0:
        raise AssertionError("gaps: first frame after the reset is not loaded directly")
    wrong, _, _ = symbol_errors(result, spec)
    if wrong.any():
        raise AssertionError(f"gaps: first frame after the reset has {int(wrong.sum())} decision errors")


def check_elapsed_prediction(scenario, result):
    before, after = scenario.short_gap
    previous, frame = record(result, before), record(result, after)
    if frame.innovation is None or not 1024 < frame.start - previous.start <= cru.GAP_LIMIT_CYCLES:
        raise AssertionError("gaps: the frame after the short gap is not predicted")
    # the same step predicted over one frame instead of the elapsed time
    z = frame.measurement << 16
    predicted = (previous.p + previous.f * 2048) & cru.MASK32
    shifted = (predicted + ((frame.config.alpha * cru.signed32(z - predicted)) >> 16)) & cru.MASK32
    moved = abs(cru.signed32(shifted - frame.p)) >> 16
    if moved < 512:
        raise AssertionError(f"gaps: a prediction over 2,048 symbols moves frame {after.start} by only "
                             f"{moved} phase LSB")
    for spec in (before, after):
        wrong, _, _ = symbol_errors(result, spec)
        if wrong.any():
            raise AssertionError(f"gaps: frame {spec.start} next to the gap has {int(wrong.sum())} errors")


def check_frame_in_register_reset(scenario, result):
    fall, spec = scenario.inside_reset
    rise = next(rise for low, rise in cru.low_intervals(scenario.stim.rst_cfg_n) if low == fall)
    frame = record(result, spec)
    reset_pattern = cru.Config()
    changed = sum(frame.config.pilot_code(k) != reset_pattern.pilot_code(k) for k in range(cru.PILOT_COUNT))
    if not fall < frame.start < rise or frame.config != spec.config or changed < 16:
        raise AssertionError(f"{scenario.name}: frame {spec.start} does not take the committed pattern inside "
                             f"the register reset")


def check_direct_load_after_gap(scenario, result):
    before, after = scenario.long_gap
    previous, frame = record(result, before), record(result, after)
    measured = [f for f in result.frames if f.measured and previous.start < f.start < frame.start]
    if measured or frame.start - previous.start <= cru.GAP_LIMIT_CYCLES:
        raise AssertionError("reset_cfg: no gap of more than 4,096 cycles before the last frame")
    if frame.innovation is not None or frame.p != frame.measurement << 16 or frame.f != previous.f:
        raise AssertionError("reset_cfg: the frame after the long gap is not loaded directly")
    if abs(previous.f) < 1 << 12:
        raise AssertionError("reset_cfg: no frequency estimate to carry over the gap")
    for spec in (before, after):
        wrong, _, _ = symbol_errors(result, spec)
        if wrong.any():
            raise AssertionError(f"reset_cfg: frame {spec.start} next to the gap has {int(wrong.sum())} errors")


def check_pattern_in_flight(scenario, result):
    # a frame leaving after a later frame has applied another pattern keeps the one of its record
    shown = 0
    for spec in scenario.frames:
        frame = record(result, spec)
        leaving = frame.start + LATENCY
        active = [f.config for f in result.frames if f.epoch == frame.epoch and f.start <= leaving][-1]
        quarter = sum(bin(frame.config.pilot_code(k) ^ active.pilot_code(k)).count("1") == 1
                      for k in range(cru.PILOT_COUNT))
        if not quarter:
            continue
        _, errors = edge_errors(result, spec)
        if frame.config != spec.config or errors or frame.slip is not None:
            raise AssertionError(f"config: frame {spec.start} has {errors} decision errors in its first 64 "
                                 f"symbols under a later pattern")
        shown = max(shown, quarter)
    if shown < 8:
        raise AssertionError("config: no frame leaves under a pattern a quarter turn off on 8 pilots")


def write_run(scenario, result, directory):
    cru.write_hex(directory / f"{scenario.name}.stim", scenario.stim.words(), 18)
    cru.write_hex(directory / f"{scenario.name}.expect", result.expect_words(), 18)
    words = [op.word() for op in result.cfg_ops] + [0]
    cru.write_hex(directory / f"{scenario.name}.cfg", words, 24)
    cru.write_hex(directory / f"{scenario.name}.lock", result.lock_words(), 8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=HERE)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()
    if args.list:
        for make in RUNS:
            scenario = make()
            print(f"{scenario.name:12s} {scenario.cycles:5d}  {scenario.covers}")
        return
    model = cru.CruModel()
    args.out.mkdir(parents=True, exist_ok=True)
    for make in RUNS:
        name = make.__name__[4:]
        if args.only and name not in args.only:
            continue
        scenario, result = generate(make, model)
        write_run(scenario, result, args.out)
        figures = scenario.figures
        errors = sum(row[2] for row in figures)
        symbols = sum(row[5] for row in figures)
        unclipped_errors = sum(row[3] for row in figures)
        unclipped = sum(row[4] for row in figures)
        slips = sum(1 for f in result.frames if f.slip is not None)
        rate = errors / symbols if symbols else 0.0
        unclipped_rate = unclipped_errors / unclipped if unclipped else 0.0
        print(f"{scenario.name:12s} cycles {scenario.cycles:5d}  symbols {symbols:6d}  errors {errors:4d}  "
              f"ser {rate:.2e}  unclipped ser {unclipped_rate:.2e}  slips {slips}  "
              f"frame errors {len(result.frame_errors)}")


if __name__ == "__main__":
    main()
