"""The cases unwrap, negative, busy and holdoff reach what they are written for."""

import unittest

from model import die as D
from model import gen_cases
from support import want

PERIOD_Q20 = 1 << 20


def case_model(name):
    for case, _, scene, extra, ops in gen_cases.case_definitions():
        if case == name:
            settings = gen_cases.BASE_SETTINGS + [(D.CARRIERS, scene.carriers_q8())] + extra + [(D.CTRL, 1)]
            return gen_cases.run_case(scene, settings, ops)[0]
    raise KeyError(name)


class UnwrapCaseTest(unittest.TestCase):
    def test_second_pair_unwrapped_by_one_period(self):
        model = case_model("unwrap")
        valid = [log for log in model.pairs if log.valid]
        first, second = valid[0], valid[1]
        periods = (second.coarse - first.coarse + (1 << 19)) >> 20
        self.assertEqual(periods, want(1))
        self.assertGreater(second.coarse - first.coarse, PERIOD_Q20 // 2)
        self.assertEqual(model.read(D.UNMATCHED) >> 16, want(1))


class NegativeCaseTest(unittest.TestCase):
    def test_coarse_negative_and_falling(self):
        model = case_model("negative")
        coarse = [log.coarse for log in model.pairs if log.valid]
        self.assertTrue(all(value < 0 for value in coarse))
        self.assertLess(coarse[1], coarse[0])
        # round(coarse_1 - coarse_0) is 0; a floor would give -1
        self.assertEqual((coarse[1] - coarse[0] + (1 << 19)) >> 20, want(0))
        self.assertEqual((coarse[1] - coarse[0]) >> 20, want(-1))

    def test_newer_reference_window_in_buffer_0(self):
        model = case_model("negative")
        gap = model.pairs[1]
        self.assertEqual((gap.ref.index, gap.ref.buf, gap.tgt.index), want((2, 0, 1)))
        self.assertEqual(model.read(D.UNMATCHED), want(1))


class BusyCaseTest(unittest.TestCase):
    def test_drops_for_lack_of_a_buffer(self):
        model = case_model("busy")
        self.assertEqual((model.read(D.DROP_REF), model.read(D.DROP_TGT)), want((2, 2)))
        self.assertEqual(model.read(D.NOPERIOD), want(3))
        self.assertEqual([log.ref.buf for log in model.pairs], want([1, 1, 1]))


class HoldoffCaseTest(unittest.TestCase):
    def test_events_to_the_sample(self):
        model = case_model("holdoff")
        # events: 1500, 3000, 3301 (dropped), 4900, 7700; 1800 is in the hold-off, 4700 is at the threshold;
        # 7700 is a negative pulse one power step above the threshold, within 4 of its magnitude
        self.assertEqual([log.ref.event_cnt for log in model.pairs], want([1, 2, 4, 5]))
        self.assertEqual((model.read(D.DROP_REF), model.read(D.DROP_TGT)), want((1, 1)))
        self.assertEqual([log.valid for log in model.pairs], want([False, True, False, True]))


if __name__ == "__main__":
    unittest.main()
