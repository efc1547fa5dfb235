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
        # pair 1: coarse 50 + 2^20, x_1 = 65,539 - 32,000 against x_0 = 65,529 + 32,000: one turn, dphi' = 33,536.
        # mean_dphi = 32,768 is 0.5 turn: its whole turn moves into N, and the record holds -0.5 turn.
        mean_mc = ((((1 << 20) - 100) * 256 >> 12) + (((1 << 20) + 50) * 256 >> 12)) >> 1
        self.assertEqual((mean_dphi, ovr), want((-32768, 1)))
        self.assertEqual(n, want(((mean_mc + 32768 + 0x8000) >> 16) - 1))

    def test_unwrap_turn_from_coarse(self):
        # M = 300.0. Pair 0: M * coarse = 30.2507 cycles, dphi = -0.25 turn. Pair 1: 30.9505 cycles, dphi =
        # +0.05 turn. x_0 - x_1 = -65,524, so dphi' = 3,277 - 65,536 = -0.95 turn, although dphi_1 lies within
        # half a turn of dphi_0. mean_dphi = -39,322, N = 30, one whole turn moves into N: N = 31 and
        # mean_dphi = 26,214, a distance of 30.60 cycles.
        averager = fixed.Averager(1)
        self.assertIsNone(averager.add(105734, -16384, 76800, 0))
        n, mean_dphi, _ = averager.add(108180, 3277, 76800, 0)
        self.assertEqual((n, mean_dphi), want((31, 26214)))

    def test_moving_target_a6(self):
        # A = 6, M = 300.0: the true distance moves from 30.20 to 30.83 cycles over the record, 0.01 cycle per
        # pair. Each pair's coarse and dphi are the exact values of its distance. The record is the mean
        # distance, 30.515 cycles, within the rounding of coarse (2.9e-4 cycle).
        averager = fixed.Averager(6)
        distances = [30.2 + 0.01 * i for i in range(64)]
        for distance in distances:
            coarse = round(distance / 300.0 * (1 << 20))
            dphi = round(-(distance - round(distance)) * 65536)
            done = averager.add(coarse, dphi, 76800, 0)
        n, mean_dphi, _ = done
        record = n - mean_dphi / 65536.0
        self.assertLess(abs(record - sum(distances) / 64), limit(1e-3))

    def test_unwrap_bound(self):
        # The largest M (CARRIERS = 0xFFFFFF, 65,536 cycles) and coarse values half a period apart give
        # |k_i| near 32,768 turns. The record's mean_dphi stays within [-0.5, 0.5) turn and its distance
        # equals N - mean_dphi / 65,536 before the whole turns move into N. Every coarse lies within half a
        # period of pair 0's, so no period is removed.
        carriers = 0xFFFFFF
        for avg, coarses, dphis in ((1, (0, (1 << 19) - 1), (32767, -32768)),
                                    (1, (0, -(1 << 19)), (-32768, 32767)),
                                    (6, [0] + [(i * 16411) % (1 << 20) - (1 << 19) for i in range(1, 64)],
                                     [(i * 7919) % 65536 - 32768 for i in range(64)])):
            averager = fixed.Averager(avg)
            mc = []
            for coarse, dphi in zip(coarses, dphis):
                done = averager.add(coarse, dphi, carriers, 0)
                mc.append((carriers * coarse) >> 12)
            n, mean_dphi, _ = done
            self.assertGreaterEqual(mean_dphi, want(-32768))
            self.assertLess(mean_dphi, 32768)
            # The same sums, unwrapped turn by turn, without the move into N.
            x0 = mc[0] + dphis[0]
            total = sum(dphi + (((x0 - m - dphi + 0x8000) >> 16) << 16) for m, dphi in zip(mc, dphis))
            full_dphi = total >> avg
            full_n = ((sum(mc) >> avg) + full_dphi + 0x8000) >> 16
            self.assertEqual(n * 65536 - mean_dphi, want(full_n * 65536 - full_dphi))
            self.assertLess(abs(full_dphi), 32770 * 65536)

    def test_record_fields(self):
        record = fixed.pack_record(-3, -32761, 1, 2, 0x1_0005)
        self.assertEqual(fixed.unpack_record(record), want({"n": -3, "mean_dphi": -32761, "ovr": 1, "avg": 2, "seq": 5}))


if __name__ == "__main__":
    unittest.main()
