import math
import unittest
from fractions import Fraction

import numpy as np

import cru_model as cru


def reference_rnd(value, shift):
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return -magnitude if value < 0 else magnitude


def build_stimulus(modulations, phase=0.0, frequency=0.0, spacing=1024, length=1024, seed=1,
                   config=cru.Config(), cycles=None, gain=1):
    rng = np.random.default_rng(seed)
    starts = [320 + spacing * n for n in range(len(modulations))]
    if cycles is None:
        cycles = starts[-1] + length + cru.latency_cycles() + 40
    stim = cru.Stimulus.idle(cycles)
    stim.rst_core_n[:128] = 0
    stim.rst_cfg_n[:128] = 0
    sent = {}
    for start, modulation in zip(starts, modulations):
        levels = np.array(cru.SYMBOL_LEVELS[modulation])
        points = gain * levels[rng.integers(0, len(levels), (2 * length, 2))]
        for k in range(cru.PILOT_COUNT):
            a, b = cru.pilot_signs(config.pilot_code(k))
            points[k] = (a * gain * cru.PILOT_LEVEL, b * gain * cru.PILOT_LEVEL)
        k = 2 * start + np.arange(2 * length)
        angle = 2 * np.pi * (phase + frequency * k)
        z_i = np.clip(np.rint(points[:, 0] * np.cos(angle) - points[:, 1] * np.sin(angle)), -32768, 32767)
        z_q = np.clip(np.rint(points[:, 0] * np.sin(angle) + points[:, 1] * np.cos(angle)), -32768, 32767)
        stim.eq_valid[start:start + length] = 1
        stim.eq_sof[start] = 1
        stim.eq_mod[start] = modulation
        stim.eq_data[start:start + length] = np.stack([z_i[0::2], z_q[0::2], z_i[1::2], z_q[1::2]], axis=1)
        sent[start] = points
    return stim, sent


def decision_errors(result, sent):
    stream = result.stream
    errors = 0
    for frame in result.frames:
        if frame.start not in sent:
            continue
        k = np.flatnonzero((stream["frame"] == frame.index) & stream["output"])
        levels = np.array(cru.SYMBOL_LEVELS[frame.modulation])
        symbol = stream["symbol"][k]
        points = sent[frame.start][symbol]
        for component, output in ((0, stream["o_i"][k]), (1, stream["o_q"][k])):
            nearest = levels[np.argmin(np.abs(output[:, None] - levels[None, :]), axis=1)]
            pilot = symbol < cru.PILOT_COUNT
            nearest = np.where(pilot, np.sign(output) * cru.PILOT_LEVEL, nearest)
            errors += int((nearest != points[:, component]).sum())
    return errors


class Arithmetic(unittest.TestCase):
    def test_rnd_ties_away_from_zero(self):
        self.assertEqual(cru.rnd(3, 1), 2)
        self.assertEqual(cru.rnd(-3, 1), -2)
        self.assertEqual(cru.rnd(1 << 14, 15), 1)
        self.assertEqual(cru.rnd(-(1 << 14), 15), -1)
        self.assertEqual(cru.rnd((1 << 14) - 1, 15), 0)
        self.assertEqual(cru.rnd(-(1 << 14) + 1, 15), 0)
        for shift in range(1, 9):
            values = np.arange(-1500, 1501)
            expected = [reference_rnd(int(v), shift) for v in values]
            self.assertEqual(list(cru.rnd(values, shift)), expected)

    def test_saturation(self):
        self.assertEqual(cru.sat(40000, 16), 32767)
        self.assertEqual(cru.sat(-40000, 16), -32768)
        self.assertEqual(cru.sat(127, 8), 127)
        self.assertEqual(cru.sat(-129, 8), -128)
        self.assertEqual(list(cru.sat(np.array([-300, 5, 300]), 9)), [-256, 5, 255])
        o_i, o_q = cru.rotate(np.array([32767, -32768]), np.array([32767, -32768]), np.array([8192, 8192]))
        self.assertEqual(list(o_i), [32767, -32768])
        self.assertEqual(list(o_q), [0, 0])
        o_i, o_q = cru.rotate(np.array([-32768, 32767]), np.array([32767, -32768]), np.array([8192, 8192]))
        self.assertEqual(list(o_q), [32767, -32768])

    def test_distance_clip_and_exact_window_sums(self):
        rng = np.random.default_rng(7)
        count = 600
        x_i = rng.integers(-128, 128, count)
        x_q = rng.integers(-128, 128, count)
        modulation = rng.integers(0, 4, count)
        pilot = np.zeros(count, dtype=bool)
        zeros = np.zeros(count, dtype=np.int64)
        distances = cru.lane_distances(x_i, x_q, modulation, pilot, zeros, zeros)
        self.assertLessEqual(distances.max(), 2047)
        self.assertGreater((distances == 2047).sum(), 0)
        distances[100:164] = 2047
        sums = cru.window_sums(distances)
        padded = np.vstack([np.zeros((16, distances.shape[1]), dtype=np.int64), distances,
                            np.zeros((16, distances.shape[1]), dtype=np.int64)])
        direct = np.array([padded[k:k + 32].sum(axis=0) for k in range(count)])
        np.testing.assert_array_equal(sums, direct)
        self.assertEqual(sums.max(), 32 * 2047)

    def test_select_tie_rule(self):
        for test_phases in range(6, 21):
            table = cru.test_phase_table(test_phases)
            phases = [row[0] for row in table]
            flat = np.zeros((1, test_phases), dtype=np.int64)
            residual, best = cru.select_phase(flat, test_phases)
            nearest = min(range(test_phases), key=lambda b: (abs(phases[b]), b))
            self.assertEqual(int(best[0]), nearest)
            self.assertEqual(int(residual[0]), phases[nearest])
        sums = np.full((1, 16), 500, dtype=np.int64)
        sums[0, 7] = sums[0, 9] = 100
        self.assertEqual(int(cru.select_phase(sums, 16)[1][0]), 7)
        sums[0, 15] = sums[0, 0] = 50
        self.assertEqual(int(cru.select_phase(sums, 16)[1][0]), 15)
        sums[0, 3] = 49
        self.assertEqual(int(cru.select_phase(sums, 16)[1][0]), 3)


class Tables(unittest.TestCase):
    def test_test_phase_table_every_count(self):
        for test_phases in range(6, 21):
            table = cru.test_phase_table(test_phases)
            self.assertEqual(len(table), test_phases)
            for b, (phi, cb, sb) in enumerate(table):
                exact = Fraction(b * 16384, test_phases)
                self.assertEqual(phi, math.floor(exact + Fraction(1, 2)) - 8192)
                angle = 2 * math.pi * phi / 65536
                for value, coefficient in ((128 * math.cos(angle), cb), (128 * math.sin(angle), sb)):
                    self.assertLessEqual(abs(value - coefficient), 0.5)
                    self.assertGreater(abs(abs(value - math.floor(value)) - 0.5), 1e-6)
            phases = [row[0] for row in table]
            self.assertEqual(phases[0], -8192)
            self.assertTrue(all(later > earlier for earlier, later in zip(phases, phases[1:])))
            self.assertLess(phases[-1], 8192)
            self.assertEqual(sorted(cru.select_rank(test_phases)), list(range(test_phases)))
            expected = 2332 if test_phases <= 16 else 2333
            self.assertEqual(cru.latency_cycles(test_phases), expected)

    def test_sine_tables(self):
        for j, value in enumerate(cru.COARSE_SINE):
            self.assertLessEqual(abs(value - 128 * math.sin(2 * math.pi * j / 256)), 0.5)
        for i, value in enumerate(cru.FINE_SINE):
            self.assertLessEqual(abs(value - 32768 * math.sin(math.pi * i / 256)), 0.5)
        self.assertEqual(cru.FINE_SINE[128], 32768)
        index = np.arange(256)
        cos, sin = cru.coarse_cos_sin(index)
        angle = 2 * np.pi * index / 256
        self.assertLessEqual(np.abs(cos - 128 * np.cos(angle)).max(), 0.5)
        self.assertLessEqual(np.abs(sin - 128 * np.sin(angle)).max(), 0.5)
        phase = np.arange(65536)
        cos, sin = cru.fine_cos_sin(phase)
        angle = 2 * np.pi * phase / 65536
        # the chord alone is up to 0.62 LSB below the arc, the table and the fraction add 0.5 each
        self.assertLess(np.abs(cos - 32768 * np.cos(angle)).max(), 1.5)
        self.assertLess(np.abs(sin - 32768 * np.sin(angle)).max(), 1.5)
        self.assertLess(np.abs(sin - 32768 * np.sin(angle)).mean(), 0.5)

    def test_cordic_against_atan2(self):
        for i, angle in enumerate(cru.CORDIC_ANGLES):
            self.assertEqual(angle, round(2 ** 20 * math.atan(2.0 ** -i) / (2 * math.pi)))
        self.assertEqual(cru.cordic_phase(1 << 20, 0), 0)
        self.assertEqual(cru.cordic_phase(0, 1 << 20), 16384)
        self.assertEqual(cru.cordic_phase(-(1 << 20), 0), 32768)
        self.assertEqual(cru.cordic_phase(0, -(1 << 20)), 49152)
        rng = np.random.default_rng(3)
        # below 2^17 the shifted terms of the last steps vanish and the error grows past 1 LSB
        for _ in range(20000):
            magnitude = rng.uniform(2 ** 17, 2 ** 21)
            angle = rng.uniform(0, 2 * math.pi)
            ci = int(round(magnitude * math.cos(angle)))
            cq = int(round(magnitude * math.sin(angle)))
            expected = math.atan2(cq, ci) / (2 * math.pi) * 65536
            measured = cru.cordic_phase(ci, cq)
            self.assertLessEqual(abs((measured - round(expected) + 32768) % 65536 - 32768), 1, (ci, cq))
            self.assertLess(abs((measured - expected + 32768) % 65536 - 32768), 1.1, (ci, cq))


class Smoother(unittest.TestCase):
    def frame(self, start, measurement, length=1024):
        frame = cru.Frame(0, 0, start, 0, cru.Config(), length=length)
        frame.measurement = measurement
        return frame

    def test_direct_load_after_reset(self):
        first = self.frame(320, 29491)
        cru.forward_pass(first, None)
        self.assertEqual(first.p, 29491 << 16)
        self.assertEqual(first.f, 0)
        self.assertIsNone(first.innovation)

    def test_direct_load_after_long_gap(self):
        previous = self.frame(320, 1000)
        previous.p, previous.f = 1000 << 16, 12345
        late = self.frame(320 + 4097, 5000)
        cru.forward_pass(late, previous)
        self.assertEqual((late.p, late.f, late.innovation), (5000 << 16, 12345, None))
        edge = self.frame(320 + 4096, 5000)
        cru.forward_pass(edge, previous)
        predicted = ((1000 << 16) + 12345 * 8192) & cru.MASK32
        self.assertEqual(edge.innovation, cru.signed32((5000 << 16) - predicted))

    def test_direct_load_in_model_runs(self):
        stim, _ = build_stimulus([cru.QPSK, cru.QPSK], phase=0.3, spacing=4200, length=64, seed=5)
        result = cru.CruModel().run(stim)
        first, late = result.frames
        self.assertIsNone(first.innovation)
        self.assertEqual(first.f, 0)
        self.assertEqual(first.p, first.measurement << 16)
        self.assertIsNone(late.innovation)
        self.assertEqual(late.p, late.measurement << 16)

    def test_backward_gains_sampled_after_the_deadline(self):
        old, new = cru.Config(), cru.Config(gain_backward=0x0400F000)
        deadline = 320 + cru.DEADLINE_CYCLES
        model = cru.CruModel()
        for start, expected in ((deadline - 1, new), (deadline + 1, old), (deadline + 4, old)):
            accepted = [(0, 320, old), (0, 1344, old), (0, start, new)]
            self.assertEqual(model.config_at(accepted, 0, deadline), expected)
        self.assertEqual(model.config_at([(0, 320, old), (1, deadline - 1, new)], 0, deadline), old)
        self.assertEqual(model.config_at([(0, 320, old), (0, deadline, old)], 0, deadline), old)
        self.assertEqual(model.config_at([(0, 320, old), (0, deadline, new)], 0, deadline), new)

    def test_deadline_at_the_delay_line_position(self):
        stim, _ = build_stimulus([cru.QPSK, cru.QPSK], spacing=2900, length=64, seed=7)
        stim.rst_core_n[1500:1564] = 0
        first, second = cru.CruModel().run(stim).frames
        self.assertEqual((first.position, second.position), (191, 1655))
        self.assertEqual((first.deadline, second.deadline), (320 + 2200, 3220 + 2200))
        self.assertEqual(cru.delay_position(2700, 128), 11)
        self.assertEqual(cru.deadline_cycle(2700, 11, 128), 2700 + 2200)

    def test_constant_frequency_track_has_no_drift(self):
        rng = np.random.default_rng(11)
        position = 2 * np.arange(2048) - 31
        for _ in range(200):
            anchor = int(rng.integers(0, 1 << 32))
            rise = int(rng.integers(-(1 << 28), 1 << 28))
            frequency = int(rng.integers(-(1 << 24), 1 << 24))
            for step, slope in ((rise >> 12, Fraction(rise, 4096)), (frequency >> 1, Fraction(frequency, 2))):
                theta = cru.track_phases(anchor, step, 2048)
                for value, p in zip(theta[::89], position[::89]):
                    error = (int(value) - anchor - int(p) * slope + (1 << 31)) % (1 << 32) - (1 << 31)
                    self.assertLess(abs(error), 1 << 12)
            ending = (anchor + 4096 * (rise >> 12)) & cru.MASK32
            self.assertLess(abs(cru.signed32(ending - ((anchor + rise) & cru.MASK32))), 1 << 12)

    def test_constant_frequency_over_frames(self):
        frequency = 1.5e-5
        stim, sent = build_stimulus([cru.QPSK] * 4, phase=0.1, frequency=frequency, seed=9)
        result = cru.CruModel().run(stim)
        frames = result.frames
        stream = result.stream
        for earlier, later in zip(frames, frames[1:]):
            self.assertEqual(later.anchor, earlier.successor_phase)
            k = np.flatnonzero(stream["frame"] == earlier.index)
            rise = Fraction(cru.signed32(later.anchor - earlier.anchor), 4096)
            for index in k[::101]:
                p = 2 * int(stream["symbol"][index]) - 31
                line = earlier.anchor + p * rise
                error = (int(stream["theta"][index]) - line + (1 << 31)) % (1 << 32) - (1 << 31)
                self.assertLess(abs(error), 1 << 12)
        last = frames[-1]
        self.assertIsNone(last.successor_phase)
        self.assertEqual(last.step, last.smoothed_frequency >> 1)
        self.assertEqual(decision_errors(result, sent), 0)


INSIDE = 100 << 16
OUTSIDE = 3000 << 16


def lock_levels(innovations):
    state = cru.LOCK_START
    levels = []
    for innovation in innovations:
        state = cru.lock_step(state, innovation)
        levels.append(state[0])
    return levels


RTL_LOCK_START = (0, 0, 0)


def rtl_lock_step(state, innovation):
    # lock, streak and streak_before of cru_smoother.v at the end of a forward pass
    lock, streak, streak_before = state
    direct = innovation is None
    in_range = not direct and abs(innovation) <= cru.LOCK_LIMIT
    lock = not direct and (in_range and (lock or streak) or lock and (streak or streak_before))
    return int(lock), int(in_range), streak


def measured_frames(starts, innovations, epoch=1):
    frames = []
    for n, (start, innovation) in enumerate(zip(starts, innovations)):
        frame = cru.Frame(n, epoch, start, 0, cru.Config(), length=1024)
        frame.innovation = innovation
        frames.append(frame)
    return frames


class LockDetector(unittest.TestCase):
    def test_set_by_two_innovations_in_range(self):
        self.assertEqual(lock_levels([INSIDE]), [0])
        self.assertEqual(lock_levels([INSIDE, -INSIDE, INSIDE]), [0, 1, 1])

    def test_range_holds_its_limits(self):
        for limit in (cru.LOCK_LIMIT, -cru.LOCK_LIMIT):
            self.assertEqual(lock_levels([limit, limit]), [0, 1])
        for beyond in (cru.LOCK_LIMIT + 1, -cru.LOCK_LIMIT - 1):
            self.assertEqual(lock_levels([beyond, beyond]), [0, 0])

    def test_outlier_breaks_the_pair(self):
        self.assertEqual(lock_levels([INSIDE, OUTSIDE, INSIDE]), [0, 0, 0])
        self.assertEqual(lock_levels([INSIDE, OUTSIDE, INSIDE, INSIDE]), [0, 0, 0, 1])

    # release 1.0 cleared lock at the first outlier, so these gave [0, 1, 0] and [0, 1, 0, 0, 1]
    def test_held_through_one_outlier(self):
        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE]), [0, 1, 1])
        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, INSIDE, INSIDE]), [0, 1, 1, 1, 1])

    # release 1.4 cleared lock at the second outlier: [0, 1, 1, 0] and [0, 1, 1, 0, 0, 1]
    def test_held_through_two_outliers_in_a_row(self):
        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, OUTSIDE]), [0, 1, 1, 1])
        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, -OUTSIDE, INSIDE, INSIDE]), [0, 1, 1, 1, 1, 1])
        self.assertEqual(lock_levels([OUTSIDE, OUTSIDE, INSIDE, INSIDE]), [0, 0, 0, 1])

    # release 1.4 gave [0, 1, 1, 0, 0], [0, 1, 1, 0, 0, 0, 1, 1] and [0, 1, 1, 0, 0, 0]
    def test_cleared_by_three_outliers_in_a_row(self):
        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, OUTSIDE, OUTSIDE]), [0, 1, 1, 1, 0])
        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, -OUTSIDE, OUTSIDE, INSIDE, INSIDE, INSIDE]),
                         [0, 1, 1, 1, 0, 0, 1, 1])
        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, OUTSIDE, OUTSIDE, OUTSIDE]), [0, 1, 1, 1, 0, 0])
        self.assertEqual(lock_levels([OUTSIDE, OUTSIDE, OUTSIDE, INSIDE, INSIDE]), [0, 0, 0, 0, 1])

    # release 1.4 gave [0, 1, 1, 1, 1, 0], [0, 1, 1, 0, 0, 0, 0] and [0, 1, 1, 1, 1, 0, 0]
    def test_in_range_between_outliers_starts_the_count_again(self):
        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, INSIDE, OUTSIDE]), [0, 1, 1, 1, 1])
        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, INSIDE, OUTSIDE, OUTSIDE]), [0, 1, 1, 1, 1, 1])
        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, OUTSIDE, INSIDE, OUTSIDE, OUTSIDE]),
                         [0, 1, 1, 1, 1, 1, 1])
        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, INSIDE, OUTSIDE, OUTSIDE, OUTSIDE]),
                         [0, 1, 1, 1, 1, 1, 0])

    # the direct load also clears the outlier count
    def test_cleared_by_a_direct_load(self):
        self.assertEqual(lock_levels([INSIDE, INSIDE, None, INSIDE, INSIDE]), [0, 1, 0, 0, 1])
        self.assertEqual(lock_levels([INSIDE, None, INSIDE]), [0, 0, 0])
        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, None, INSIDE, INSIDE, OUTSIDE]),
                         [0, 1, 1, 0, 0, 1, 1])
        self.assertEqual(lock_levels([OUTSIDE, None, OUTSIDE]), [0, 0, 0])
        self.assertEqual(cru.lock_step((1, 0, 2), None), cru.LOCK_START)

    # release 1.4 gave [0, 1, 1, 0, 0, 0] and [0, 1, 1, 0, 0, 0, 1, 1, 0]
    def test_direct_load_between_outliers(self):
        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, OUTSIDE, None, OUTSIDE]), [0, 1, 1, 1, 0, 0])
        self.assertEqual(lock_levels([INSIDE, INSIDE, OUTSIDE, OUTSIDE, None, INSIDE, INSIDE, OUTSIDE, OUTSIDE]),
                         [0, 1, 1, 1, 0, 0, 1, 1, 1])

    def test_smoother_registers_give_the_count_rule(self):
        # every pair of register and count states that innovations and direct loads reach from reset
        start = (RTL_LOCK_START, cru.LOCK_START)
        seen = {start}
        waiting = [start]
        while waiting:
            registers, counts = waiting.pop()
            for innovation in (INSIDE, OUTSIDE, None):
                pair = (rtl_lock_step(registers, innovation), cru.lock_step(counts, innovation))
                self.assertEqual(pair[0][0], pair[1][0], (registers, counts, innovation))
                if pair not in seen:
                    seen.add(pair)
                    waiting.append(pair)
        self.assertEqual(len(seen), 11)

    def test_cleared_by_the_core_reset(self):
        model = cru.CruModel()
        frames = measured_frames([320, 1344, 2368], [None, INSIDE, INSIDE])
        frames += measured_frames([3600, 4624, 5648], [None, INSIDE, INSIDE], epoch=2)
        resets = [cru.CoreReset(0, 128, 288, 128), cru.CoreReset(3000, 3064, 3224, 3064)]
        self.assertEqual(model.lock_changes(frames, resets), [(0, 0), (2417, 1), (3000, 0), (5697, 1)])
        # a result that would be seen after the fall is lost
        resets[1] = cru.CoreReset(2410, 2474, 2634, 2474)
        self.assertEqual(model.lock_changes(frames, resets), [(0, 0), (5697, 1)])
        # two outliers before the reset; release 1.4 gave [(0, 0), (2417, 1), (4465, 0), (7697, 1)]
        frames = measured_frames([320, 1344, 2368, 3392, 4416], [None, INSIDE, INSIDE, OUTSIDE, OUTSIDE])
        frames += measured_frames([5600, 6624, 7648, 8672], [None, INSIDE, INSIDE, OUTSIDE], epoch=2)
        resets[1] = cru.CoreReset(5000, 5064, 5224, 5064)
        self.assertEqual(model.lock_changes(frames, resets), [(0, 0), (2417, 1), (5000, 0), (7697, 1)])

    def test_change_seen_49_cycles_after_eq_sof(self):
        self.assertEqual(cru.LOCK_CYCLES, 49)
        model = cru.CruModel()
        resets = [cru.CoreReset(0, 128, 288, 128)]
        for spacing, seen in ((2164, 49), (2165, 62), (2170, 57), (2177, 50), (2178, 49)):
            # the last forward pass meets the first frame's backward pass
            frames = measured_frames([320, 1420, 320 + spacing], [None, INSIDE, INSIDE])
            changes = model.lock_changes(frames, resets)
            self.assertEqual(changes, [(0, 0), (320 + spacing + seen, 1)], spacing)

    def test_status_lock_bit_follows_st_lock(self):
        stim, _ = build_stimulus([cru.QPSK, cru.QPSK, cru.QPSK], phase=0.1, seed=12)
        ops = [cru.CfgOp(1844, cru.OP_READ, cru.REG_STATUS), cru.CfgOp(2868, cru.OP_READ, cru.REG_STATUS)]
        result = cru.CruModel().run(stim, ops)
        self.assertEqual(result.lock, [(0, 0), (2368 + cru.LOCK_CYCLES, 1)])
        self.assertEqual([result.status[n] >> 30 & 1 for n in (0, 1)], [0, 1])
        self.assertEqual(result.lock_words(), [0, (2368 + cru.LOCK_CYCLES) << 4 | 1, cru.LOCK_END_WORD])


class Slip(unittest.TestCase):
    def test_unwrap_follows_the_edge_and_flags_the_slip(self):
        unwrap = cru.Unwrap()
        corrected = [unwrap.step(r, False)[0] for r in (0, 4000, 8000, -8000, -4000)]
        self.assertEqual(corrected, [0, 4000, 8000, 8384, 12384])
        self.assertEqual(unwrap.step(-4000, True), (61536, 0))
        self.assertEqual(unwrap.step(-4000, False), (61536, None))
        for r in (8000, -8000, -8000, 8000):
            unwrap.step(r, False)
        self.assertEqual(unwrap.step(8000, True), (8000, 1))
        self.assertEqual(unwrap.step(8000, True), (8000, None))


class Pipeline(unittest.TestCase):
    def test_latency_and_framing(self):
        stim, _ = build_stimulus([cru.QAM16, cru.QPSK], seed=2)
        result = cru.CruModel().run(stim)
        valid = [row["dm_valid"] for row in result.expect]
        for frame in result.frames:
            for t in (0, 511, 1023):
                self.assertEqual(valid[frame.start + t + cru.latency_cycles()], 1)
            self.assertEqual(result.expect[frame.start + cru.latency_cycles()]["dm_sof"], 1)
            self.assertEqual(valid[frame.start + cru.latency_cycles() - 1], 0 if frame.index == 0 else 1)
        self.assertEqual(sum(valid), 2048)

    def test_modulation_switch_at_full_scale(self):
        # twice the nominal levels, so that far lanes clip at 2,047
        stim, sent = build_stimulus([cru.QPSK, cru.QAM16, cru.QPSK, cru.QAM64, cru.QPSK], phase=0.001, seed=4,
                                    gain=2)
        result = cru.CruModel().run(stim)
        stream = result.stream
        distances = np.zeros_like(stream["sums"])
        live = stream["live"]
        distances[live] = cru.lane_distances(stream["copy_i"][live], stream["copy_q"][live],
                                             stream["modulation"][live], stream["pilot"][live],
                                             stream["pilot_i"][live], stream["pilot_q"][live])
        self.assertGreater((distances == 2047).sum(), 1000)
        cumulative = np.vstack([np.zeros((1, distances.shape[1]), dtype=np.int64),
                                np.cumsum(distances, axis=0)])
        k = np.arange(len(distances))
        direct = cumulative[np.minimum(k + 16, len(k))] - cumulative[np.maximum(k - 16, 0)]
        np.testing.assert_array_equal(stream["sums"], direct)
        self.assertLessEqual(stream["sums"].max(), 65504)
        self.assertGreater(stream["sums"].max(), 60000)

    def test_wrong_pilot_pattern_is_detected(self):
        stim, sent = build_stimulus([cru.QPSK, cru.QAM16], phase=0.02, seed=6)
        right = cru.CruModel().run(stim)
        self.assertEqual(decision_errors(right, sent), 0)
        default = cru.Config()
        wrong_pattern = cru.Config(default.pilot_lo ^ cru.MASK32, default.pilot_hi ^ cru.MASK32)
        ops = [cru.CfgOp(130, cru.OP_WRITE, cru.REG_PILOT_LO, wrong_pattern.pilot_lo),
               cru.CfgOp(131, cru.OP_WRITE, cru.REG_PILOT_HI, wrong_pattern.pilot_hi),
               cru.CfgOp(132, cru.OP_WRITE, cru.REG_COMMIT, 1)]
        wrong = cru.CruModel().run(stim, ops)
        self.assertEqual(wrong.frames[0].config, wrong_pattern)
        self.assertGreater(decision_errors(wrong, sent), 100)

    def test_strict_checks_reject_unsafe_stimulus(self):
        stim, _ = build_stimulus([cru.QPSK], seed=8)
        late = stim.eq_valid.copy()
        stim.eq_valid[200] = stim.eq_sof[200] = 1
        with self.assertRaises(ValueError):
            cru.CruModel().run(stim)
        stim.eq_valid[:] = late
        stim.eq_sof[200] = 0
        with self.assertRaises(ValueError):
            cru.CruModel().run(stim, [cru.CfgOp(300, cru.OP_WRITE, cru.REG_COMMIT, 1)])
        cru.CruModel().run(stim, [cru.CfgOp(100, cru.OP_WRITE, cru.REG_COMMIT, 1)])

    def test_words_round_trip(self):
        stim, _ = build_stimulus([cru.QAM64], seed=10, length=32)
        again = cru.Stimulus.from_words(stim.words())
        for name in ("rst_core_n", "rst_cfg_n", "eq_valid", "eq_sof", "eq_mod", "eq_data"):
            np.testing.assert_array_equal(getattr(again, name), getattr(stim, name))


if __name__ == "__main__":
    unittest.main()
