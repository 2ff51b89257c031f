# Rules of the reference model; run with: python3 -m unittest discover -s model

import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dunstable_model as model  # noqa: E402

LINTAB = model.build_lintab()
FLAT_BANK = model.pack_bank([0x6000] * model.SHOT_SAMPLES)


def ramp_bank(start, step):
    return model.pack_bank([(start + step * n) & 0xFFFF for n in range(model.SHOT_SAMPLES)])


def fir_expected(taps, xs, n):
    y = sum(w * (xs[n - k] if n - k >= 0 else 0) for k, w in enumerate(taps))
    return min(4095, max(0, (y + 8192) >> 14))


class FirTest(unittest.TestCase):
    def test_unity_passes_x_rounded(self):
        fir = model.Fir()
        for x in [0, 1, 7, 8, 9, 23, 24, 0x1234, 0x8000, 0x8007, 0x8008, 65519, 65527]:
            fir.reset()
            self.assertEqual(fir.step(x, False), (x + 8) >> 4, x)

    def test_unity_steady_history(self):
        fir = model.Fir()
        for x in range(0, 65528, 997):
            self.assertEqual(fir.step(x, False), (x + 8) >> 4)

    def test_code_clamps_both_ends(self):
        fir = model.Fir()
        self.assertEqual(fir.step(65528, False), 4095)
        self.assertEqual(fir.step(65535, False), 4095)

        fir = model.Fir()
        fir.active = [-1024] + [0] * 7
        self.assertEqual(fir.step(30000, False), 0)

        fir = model.Fir()
        fir.active = [2047, 2047] + [0] * 6
        fir.step(40000, False)
        self.assertEqual(fir.step(40000, False), 4095)

    def test_history_starts_at_zero(self):
        fir = model.Fir()
        fir.active = [512, 512] + [0] * 6
        self.assertEqual(fir.step(32000, False), (512 * 32000 + 8192) >> 14)
        self.assertEqual(fir.step(32000, False), (1024 * 32000 + 8192) >> 14)


class LinearizerTest(unittest.TestCase):
    def test_interpolation(self):
        table = [model.pack_table_entry(1000 + j, -300) for j in range(512)]
        self.assertEqual(model.linearize(table, 0), 1000)
        self.assertEqual(model.linearize(table, 127), 1000 + ((-300 * 127) >> 7))
        self.assertEqual(model.linearize(table, 129), 1001 + ((-300 * 1) >> 7))
        self.assertEqual(model.linearize(table, 129), 998)

    def test_x_clamps_both_ends(self):
        datapath = model.Datapath(LINTAB, [FLAT_BANK] * 4)
        datapath.idle_level = 0
        datapath.write_bias(-32768)
        self.assertEqual(datapath.idle(1).x, [0])

        datapath.idle_level = 0xFFFF
        datapath.write_bias(32767)
        stream = datapath.idle(model.FIR_TAPS)
        self.assertEqual(stream.x[-1], 65535)
        self.assertEqual(stream.code[-1], 4095)

    def test_table_inverts_plant(self):
        plant = model.Plant()
        for s in range(0, 65536, 331):
            x = model.linearize(LINTAB, s)
            code = (x + 8) >> 4
            light = float(plant.transfer(code))
            self.assertAlmostEqual(light, s / 65536.0, delta=0.002, msg=s)


class ShotTest(unittest.TestCase):
    def test_bank_word_layout(self):
        samples = [(n * 37 + 5) & 0xFFFF for n in range(model.SHOT_SAMPLES)]
        words = model.pack_bank(samples)
        self.assertEqual(words[3], (samples[7] << 16) | samples[6])
        self.assertEqual([model.bank_sample(words, n) for n in range(model.SHOT_SAMPLES)], samples)

    def test_commit_at_shot_sample_zero(self):
        datapath = model.Datapath(LINTAB, [ramp_bank(0x4000, 17)] * 4)
        datapath.idle_level = 0x3000
        old = list(datapath.fir.active)
        new = [900, 200, -120, 60, -30, 10, 5, -1][:model.FIR_TAPS]

        before = datapath.idle(20)
        for tap, weight in enumerate(new):
            self.assertTrue(datapath.fir.host_write_shadow(tap, weight & 0xFFF))
        self.assertTrue(datapath.fir.host_commit())
        self.assertFalse(datapath.fir.host_write_shadow(0, 1024))
        self.assertFalse(datapath.fir.host_commit())

        waiting = datapath.idle(20)
        self.assertEqual(waiting.code, [fir_expected(old, waiting.x, n) for n in range(20)])
        self.assertTrue(datapath.fir.commit_pending)

        shot = datapath.shot(0)
        xs = before.x + waiting.x + shot.x
        first = len(before.x) + len(waiting.x)
        expected = [fir_expected(new, xs, first + n) for n in range(model.SHOT_SAMPLES)]
        self.assertEqual(shot.code, expected)
        self.assertNotEqual(shot.code[0], fir_expected(old, xs, first))
        self.assertFalse(datapath.fir.commit_pending)
        self.assertEqual(datapath.fir.active, new)

    def test_commit_in_shot_waits_for_next(self):
        datapath = model.Datapath(LINTAB, [ramp_bank(0x4000, 17)] * 4)
        datapath.idle(10)
        datapath.fir.host_write_shadow(0, 2000)
        datapath.fir.host_commit()
        datapath.fir.step(0x8000, False)
        self.assertEqual(datapath.fir.active[0], model.UNITY_TAP)
        datapath.shot(1)
        self.assertEqual(datapath.fir.active[0], 2000)

    def test_dither_restarts_at_shot_start(self):
        datapath = model.Datapath(LINTAB, [ramp_bank(0x5000, 9)] * 4)
        datapath.idle_level = 0x2000
        datapath.write_bias(-150)
        datapath.pilot.enabled = True
        datapath.pilot.half = 16
        datapath.pilot.amplitude = 100

        base = model.linearize(LINTAB, 0x2000) - 150
        idle = datapath.idle(37)
        self.assertEqual(idle.x, [base + (100 if n % 32 < 16 else -100) for n in range(37)])

        shot = datapath.shot(0)
        for n in range(model.SHOT_SAMPLES):
            undithered = model.linearize(LINTAB, shot.s[n]) - 150
            self.assertEqual(shot.x[n], undithered + (100 if n % 32 < 16 else -100), n)

    def test_bias_loaded_at_shot_start(self):
        datapath = model.Datapath(LINTAB, [FLAT_BANK] * 4)
        datapath.idle_level = 0x6000
        datapath.write_bias(40)
        level = model.linearize(LINTAB, 0x6000)
        datapath.tracker.acc = 300 << 8
        self.assertEqual(datapath.idle(4).x, [level + 40] * 4)
        self.assertEqual(datapath.shot(2).x[0], level + 300)

    def test_pilot_off_without_half_period(self):
        datapath = model.Datapath(LINTAB, [FLAT_BANK] * 4)
        datapath.pilot.enabled = True
        datapath.pilot.half = 0
        datapath.pilot.amplitude = 500
        self.assertEqual(len(set(datapath.idle(50).x)), 1)


class LockinTest(unittest.TestCase):
    def test_known_sinusoid(self):
        half = 16
        periods = 4
        amplitude = 1000.0
        level = 2048.0
        angle = 0.5
        samples = []
        for j in range(2 * half * periods):
            theta = math.pi * (j - (half - 1) / 2.0) / half
            samples.append(int(math.floor(level + amplitude * math.cos(theta + angle) + 0.5)))
        i_sum, q_sum, p_sum = model.lockin(samples, half)

        gain = 2.0 * periods * amplitude / math.sin(math.pi / (2 * half))
        rounding = len(samples) / 2.0
        self.assertLess(abs(i_sum - gain * math.cos(angle)), rounding)
        self.assertLess(abs(q_sum - gain * math.sin(angle)), rounding)
        self.assertLess(abs(p_sum - level * len(samples)), rounding)
        self.assertEqual(model.divide(i_sum, p_sum), (i_sum << 14) // p_sum)

    def test_divider_matches_exact_division(self):
        rng = random.Random(7)
        cases = [(0, 1), (1, 1), (-1, 1), (5, 7), (-5, 7), (4095 * 130050, 4095 * 130050),
                 (-4095 * 130050, 4095 * 130050), (1, 4095 * 130050), (-1, 4095 * 130050)]
        for _ in range(20000):
            power = rng.randint(1, 4095 * 130050 if rng.random() < 0.5 else 4000)
            cases.append((rng.randint(-power, power), power))
        for numerator, power in cases:
            exact = (abs(numerator) << 14) // power
            if numerator < 0:
                exact = -exact
            self.assertEqual(model.divide(numerator, power), exact, (numerator, power))

    def test_window_schedule(self):
        starts = model.window_starts(4096, 7, 16, 4)
        self.assertEqual(starts[0], (7, "shot"))
        self.assertEqual(starts[1], (1031, "idle"))
        self.assertEqual(starts[-1][0] + 128, 1031 + 128 * 23)
        self.assertEqual(len(starts), 1 + 23)
        self.assertEqual(model.window_starts(4096, 0, 16, 0), [])
        self.assertEqual(model.window_starts(4096, 0, 0, 4), [])
        self.assertEqual(model.window_starts(3000, 1000, 16, 1)[0], (2024, "idle"))
        self.assertEqual(model.window_starts(2055, 1000, 16, 1), [])

    def test_dark_window_holds_bias(self):
        tracker = model.BiasTracker()
        tracker.enabled = True
        tracker.half = 2
        tracker.floor = 10
        tracker.write(77)
        result = tracker.window([900, 900, 100, 100], 0)
        self.assertTrue(result.dark)
        self.assertEqual(result.quot, 0)
        self.assertEqual(result.i, 1600)
        self.assertEqual(tracker.bias, 77)
        self.assertTrue(tracker.dark_seen)


class IntegratorTest(unittest.TestCase):
    def test_clamp_both_limits(self):
        tracker = model.BiasTracker()
        tracker.enabled = True
        tracker.half = 2
        tracker.minimum = -100
        tracker.maximum = 100

        tracker.window([1000, 1000, 0, 0], 0)
        self.assertEqual(tracker.last.quot, 16384)
        self.assertEqual(tracker.acc, 16384)
        self.assertEqual(tracker.bias, 64)
        self.assertFalse(tracker.clamp_seen)

        tracker.window([1000, 1000, 0, 0], 0)
        self.assertEqual(tracker.acc, 100 << 8)
        self.assertTrue(tracker.clamp_seen)

        for _ in range(4):
            tracker.window([0, 0, 1000, 1000], 0)
        self.assertEqual(tracker.acc, -100 << 8)

    def test_clamp_at_full_range_does_not_wrap(self):
        tracker = model.BiasTracker()
        tracker.enabled = True
        tracker.half = 2
        tracker.write(32760)
        tracker.window([1000, 1000, 0, 0], -32768)
        self.assertEqual(tracker.bias, 32767)
        self.assertTrue(tracker.clamp_seen)

    def test_gain_and_negate(self):
        tracker = model.BiasTracker()
        tracker.enabled = True
        tracker.half = 2
        tracker.gain = 3
        tracker.negate = True
        tracker.window([600, 600, 200, 200], 100)
        self.assertEqual(tracker.last.quot, 8192)
        self.assertEqual(tracker.acc, -((8192 - 100) >> 3))

        tracker.acc = 0
        tracker.negate = False
        tracker.window([200, 200, 600, 600], 0)
        self.assertEqual(tracker.acc, -8192 >> 3)


class LmsTest(unittest.TestCase):
    def test_full_scale_error_saturates(self):
        drive_s = [60000] * 512
        drive_x = [0x8000] * 512
        monitor = [2000] * 1024
        active = [1024] + [0] * 7

        result = model.lms_pass(drive_s, drive_x, monitor, 0, 256, 0, active)
        self.assertEqual(set(result.error), {32767})
        self.assertTrue(all(delta > 0 for delta in result.deltas))
        self.assertEqual(result.taps, [2047] * 8)
        self.assertEqual(result.lms_error, 512 * 32767)

        result = model.lms_pass(drive_s, drive_x, monitor, 0, 256, 15, active)
        self.assertEqual(result.accumulators[0], 512 * 32767 * 0x4000)
        self.assertEqual(result.deltas[0], (512 * 32767 * 0x4000 + (1 << 34)) >> 35)
        self.assertEqual(result.taps[0], 1024 + result.deltas[0])

    def test_flat_section_below_mid_scale_raises_taps(self):
        drive_s = [0x6000] * 512
        drive_x = [0x4000] * 512
        monitor = [1000] * 1024
        active = [1000, 30, -20, 10, 0, 0, 0, 0]

        result = model.lms_pass(drive_s, drive_x, monitor, 3, 5243, 4, active)
        self.assertEqual(set(result.error), {0x6000 - 0x5000})
        self.assertTrue(all(delta > 0 for delta in result.deltas))
        self.assertTrue(all(new > old for new, old in zip(result.taps, active)))

    def test_alignment_and_scale(self):
        rng = random.Random(11)
        drive_s = [rng.randrange(65536) for _ in range(512)]
        drive_x = [rng.randrange(65536) for _ in range(512)]
        monitor = [rng.randrange(4096) for _ in range(1024)]
        result = model.lms_pass(drive_s, drive_x, monitor, 511, 4415, 2, [0] * 8)
        for i in (0, 100, 511):
            scaled = (monitor[i + 511] * 4415) >> 8
            self.assertEqual(result.error[i], max(-32768, min(32767, drive_s[i] - scaled)))
        acc = sum(result.error[i] * (drive_x[i - 7] >> 1) for i in range(7, 512))
        self.assertEqual(result.accumulators[7], acc)
        self.assertEqual(result.deltas[7], (acc + (1 << 21)) >> 22)

    def test_engine_write_sets_commit(self):
        fir = model.Fir()
        fir.engine_write([(-5) & 0xFFF] + [1] * 7)
        self.assertTrue(fir.commit_pending)
        self.assertEqual(fir.shadow[0], -5)


class BiasLoopTest(unittest.TestCase):
    DRIFT = 37
    CYCLES = 40

    def loop(self, bias, setpoints, drift, enabled=True):
        datapath = model.Datapath(LINTAB, [FLAT_BANK] * 4)
        datapath.idle_level = 0x2000
        datapath.pilot.enabled = True
        datapath.pilot.half = 16
        datapath.pilot.amplitude = 2048
        tracker = datapath.tracker
        tracker.half = 16
        tracker.periods = 4
        tracker.offset = model.DELAY_SAMPLES + 1
        tracker.setpoints = [setpoints[0]] * 4
        tracker.idle_setpoint = setpoints[1]
        tracker.enabled = enabled
        datapath.write_bias(bias)
        return datapath, model.Plant(bias_error=drift)

    def calibrate(self):
        datapath, plant = self.loop(0, (0, 0), 0, enabled=False)
        for _ in range(3):
            _, _, windows = model.shot_cycle(datapath, plant, 0, 3072)
        return windows[0][1].quot, windows[-1][1].quot

    def run_loop(self, start, setpoints, cycles):
        datapath, plant = self.loop(start, setpoints, self.DRIFT)
        history = []
        for _ in range(cycles):
            model.shot_cycle(datapath, plant, 0, 3072)
            history.append(datapath.tracker.bias)
        return history

    def test_setpoint_holds_correct_bias(self):
        correct = -16 * self.DRIFT
        history = self.run_loop(correct, self.calibrate(), self.CYCLES)
        self.assertTrue(all(abs(bias - correct) <= 8 for bias in history), history)

    def test_setpoint_pulls_bias_back(self):
        correct = -16 * self.DRIFT
        setpoints = self.calibrate()
        for start in (correct + 600, correct - 600):
            history = self.run_loop(start, setpoints, 60)
            self.assertLess(abs(history[-1] - correct), 150, history)
            self.assertLess(abs(history[-1] - correct), abs(history[len(history) // 2] - correct))

    def test_without_setpoint_bias_drifts(self):
        correct = -16 * self.DRIFT
        history = self.run_loop(correct, (0, 0), self.CYCLES)
        self.assertGreater(abs(history[-1] - correct), 4000, history)


if __name__ == "__main__":
    unittest.main()


class RecordTimingTest(unittest.TestCase):
    def delays(self, high_ns, c=3):
        flips = [0.05 * k for k in range(800)]
        return [model.record_start_ns(flip, c, high_ns=high_ns) - flip for flip in flips]

    def test_spread_is_the_half_cycle(self):
        delays = self.delays(10.0)
        self.assertAlmostEqual(max(delays) - min(delays), 10.0, delta=0.06)
        self.assertGreater(min(delays), 4 * model.MON_PERIOD_NS)

    def test_spread_follows_the_longer_half_cycle(self):
        for high in (9.0, 11.0):
            delays = self.delays(high)
            self.assertAlmostEqual(max(delays) - min(delays), 11.0, delta=0.06)

    def test_averaged_gain(self):
        release = [8.695, 20.0]
        self.assertAlmostEqual(model.alignment_gain(10e6, release), 0.92, delta=0.005)
        self.assertAlmostEqual(model.alignment_gain(25e6, release), 0.59, delta=0.005)
        self.assertAlmostEqual(model.alignment_gain(10e6, [10.0]), 0.98, delta=0.005)
        self.assertAlmostEqual(model.alignment_gain(25e6, [10.0]), 0.90, delta=0.005)
        self.assertAlmostEqual(model.alignment_gain(50e6, [10.0]), 0.64, delta=0.005)
