import unittest

from model import floatref
from support import BAD, limit

# Carriers near a quarter and a third cycle per sample, where the 4f and 6f terms of a rectifier |d| would pass
# the low-pass, and the ends of the range.
NEAR = (8, 9, 120, 124, 125, 126, 127, 128, 129, 130, 131, 132, 168, 169, 170, 171, 172, 220, 222, 224)


class BurstTimeTest(unittest.TestCase):
    """Burst-time error of the centroid timer over the carrier (specification, section Centroid timer).

    Random burst pairs with Gaussian envelopes of sigma 12 to 24 samples,
    env_shift 2 to 4, random carrier phases and delays with random fractions.
    The error must stay within the specified bound, in samples and in carrier
    cycles, for k_c 8 to 224.
    """

    def check(self, figures):
        (worst, _), (cycles, _), untimed = figures
        self.assertEqual(untimed, 0)
        self.assertLess(worst, limit(floatref.BOUND_SAMPLES))
        self.assertLess(cycles, limit(floatref.BOUND_CYCLES))

    def test_float_over_range(self):
        self.check(floatref.burst_time_worst(floatref.BOUND_K, count=60, seed=71))

    def test_float_near_quarter_and_third(self):
        self.check(floatref.burst_time_worst(NEAR, count=300, seed=72))

    def test_integer_near_quarter_and_third(self):
        self.check(floatref.burst_time_worst(NEAR, count=30, seed=73, integer=True))

    def test_rectifier_exceeds_bound(self):
        # |d| in place of the power is a bad input: more than half a carrier cycle at k_c 126.
        (_, _), (cycles, _), _ = floatref.burst_time_worst([126], count=100, seed=74, detector=floatref.magnitude)
        self.assertGreater(cycles, 100.0 if BAD else 0.5)


if __name__ == "__main__":
    unittest.main()
