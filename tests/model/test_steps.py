import math
import unittest

from model import fixed, tables
from support import limit, want


def word(value, over=0):
    return (over << 14) | (value & 0x3FFF)


class EnvelopeTest(unittest.TestCase):
    def test_rise(self):
        # a = floor(1000 * 1000 / 8192) = 122, e = 122 >>> 3
        self.assertEqual(fixed.envelope_step(0, 1000, 0, 3), want(15))

    def test_power_floor(self):
        # 90 * 90 = 8100 is below 8192; 91 * 91 = 8281 is not
        self.assertEqual(fixed.envelope_step(0, 90, 0, 0), want(0))
        self.assertEqual(fixed.envelope_step(0, -91, 0, 0), want(1))

    def test_fall_is_floor_shift(self):
        # (0 - 100) >>> 3 is -13, not the truncated -12
        self.assertEqual(fixed.envelope_step(100, 0, 0, 3), want(87))

    def test_offset_and_extremes(self):
        # d = -16,383 gives the largest a, floor(268,402,689 / 8192) = 32,764
        self.assertEqual(fixed.envelope_step(0, -8192, 8191, 0), want(32764))
        self.assertEqual(fixed.envelope_step(0, -8192, 0, 0), want(8192))


class CentroidTest(unittest.TestCase):
    def test_rectangle(self):
        words = [word(1000) if 100 <= j < 200 else 0 for j in range(512)]
        s0, s1, c = fixed.centroid(words, 0, 0, 0)
        # a = floor(1000 * 1000 / 8192) = 122
        self.assertEqual((s0, s1, c), want((12200, 1823900, 9568)))

    def test_untimed(self):
        s0, _, c = fixed.centroid([word(50)] * 512, 0, 100, 3)
        self.assertEqual((s0, c), want((0, None)))


class DftTest(unittest.TestCase):
    def setUp(self):
        self.car = [tables.carrier_table()] * 4
        self.win = tables.hann_window()

    def test_single_sample_exact(self):
        words = [0] * 512
        words[3] = word(1000)
        flat = [16384] * 512
        bins = fixed.dft_bank(words, 60, flat, self.car)
        entry = self.car[0][180]
        cos = fixed.wrap_s(entry >> 16, 16)
        sin = fixed.wrap_s(entry, 16)
        self.assertEqual(bins[0], want(((1000 * cos) >> 17, (-1000 * sin) >> 17)))

    def test_full_scale_no_wrap(self):
        words = [word(8191)] * 512
        flat = [65535] * 512
        re, im = fixed.dft_bank(words, 0, flat, self.car)[0]
        xw = (8191 * 65535) >> 14
        self.assertEqual((re, im), want(((512 * xw * 32767) >> 17, 0)))

    def test_or_bit_ignored(self):
        plain = [word((j * 37) % 2000 - 1000) for j in range(512)]
        flagged = [w | (1 << 14) for w in plain]
        self.assertEqual(fixed.dft_bank(plain, 61, self.win, self.car),
                         want(fixed.dft_bank(flagged, 61, self.win, self.car)))

    def test_tone_phase(self):
        turns = 0.1
        words = [word(int(round(4000 * math.cos(2 * math.pi * (62 * j / 512 + turns))))) for j in range(512)]
        bins = fixed.dft_bank(words, 60, self.win, self.car)
        _, phase = fixed.cordic(*bins[2])
        self.assertLess(abs(phase - turns * 65536), limit(20))

    def test_lanes_use_own_table(self):
        words = [word(1000)] * 512
        flat = [16384] * 512
        car = [list(self.car[0]) for _ in range(4)]
        car[2][0] = 0
        intact = fixed.dft_bank(words, 0, flat, self.car)
        changed = fixed.dft_bank(words, 0, flat, car)
        self.assertEqual([b for b in range(8) if intact[b] != changed[b]], want([2, 6]))


class CordicTest(unittest.TestCase):
    def test_against_atan2(self):
        worst = 0
        for i in range(64):
            angle = 2 * math.pi * (i + 0.37) / 64
            radius = 3e6
            re = int(radius * math.cos(angle))
            im = int(radius * math.sin(angle))
            mag, phase = fixed.cordic(re, im)
            expected = (angle / (2 * math.pi)) * 65536
            error = (phase - expected + 32768) % 65536 - 32768
            worst = max(worst, abs(error))
            self.assertLess(abs(mag - 1.64676 * radius / 2) / (radius / 2), limit(1e-3))
        self.assertLessEqual(worst, limit(8))

    def test_negative_real_axis(self):
        self.assertEqual(fixed.cordic(-100000, 0)[1], want(0x8000))

    def test_zero_input(self):
        self.assertEqual(fixed.cordic(0, 0), want((0, sum(fixed.ATAN))))


class CombinerTest(unittest.TestCase):
    def test_coarse(self):
        self.assertEqual(fixed.coarse_delay(102 * 64, 0, 3000 * 64), want(35651))
        self.assertEqual(fixed.coarse_delay(-1, 0, 3000 * 64), want(-6))
        self.assertEqual(fixed.coarse_delay(9 * 3000 * 64, 0, 3000 * 64), want((1 << 23) - 1))

    def test_dphi_wraps(self):
        self.assertEqual(fixed.phase_difference(0, 0, 64, 102, 0), want(16384))
        self.assertEqual(fixed.phase_difference(40000, 0, 0, 0, 0), want(40000 - 65536))

    def test_unwrap_phase_and_period(self):
        averager = fixed.Averager(1)
        self.assertIsNone(averager.add((1 << 20) - 100, 32000, 256, 0))
        n, mean_dphi, ovr = averager.add(50, -32000, 256, 1)
        # pair 1: coarse 50 + 2^20, dphi 32000 + wrap16(-64000) = 33536
        mean_mc = ((((1 << 20) - 100) * 256 >> 12) + (((1 << 20) + 50) * 256 >> 12)) >> 1
        self.assertEqual((mean_dphi, ovr), want((32768, 1)))
        self.assertEqual(n, want((mean_mc + 32768 + 0x8000) >> 16))

    def test_record_fields(self):
        record = fixed.pack_record(-3, -32761, 1, 2, 0x1_0005)
        self.assertEqual(fixed.unpack_record(record), want({"n": -3, "mean_dphi": -32761, "ovr": 1, "avg": 2, "seq": 5}))


if __name__ == "__main__":
    unittest.main()
