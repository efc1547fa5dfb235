"""A target that moves within a record (specification, section Combiner): the die case tests/cases/moving.

The true distance of a pair is the carrier frequency times the delay of its
target burst.
"""

import unittest

from model import die as D
from model import fixed, gen_cases
from support import limit, want


def moving_case():
    for name, _, scene, extra, ops in gen_cases.case_definitions():
        if name == "moving":
            return scene, extra, ops
    raise AssertionError("no case named moving")


class MovingCaseTest(unittest.TestCase):
    """Pairs 1 and 2 at 30.25 and 30.95 cycles form one record, AVG 1."""

    @classmethod
    def setUpClass(cls):
        scene, extra, ops = moving_case()
        settings = gen_cases.BASE_SETTINGS + [(D.CARRIERS, scene.carriers_q8())] + extra + [(D.CTRL, 1)]
        cls.scene = scene
        cls.model, _, cls.records, _ = gen_cases.run_case(scene, settings, ops)

    def test_pairs(self):
        rows = [(log.ref.index, log.tgt.index, log.valid) for log in self.model.pairs]
        self.assertEqual(rows, want([(0, 0, False), (1, 1, True), (2, 2, True)]))

    def test_record_is_mean_distance(self):
        truth = [self.scene.truth[m]["distance"] for m in (1, 2)]
        self.assertAlmostEqual(truth[0], 30.25)
        self.assertAlmostEqual(truth[1], 30.95)
        self.assertEqual(len(self.records), want(1))
        distance = fixed.record_distance(self.records[0])
        self.assertLess(abs(distance - 30.60), limit(0.005))

    def test_record_phase_within_half_turn(self):
        fields = fixed.unpack_record(self.records[0])
        self.assertEqual((fields["n"], fields["mean_dphi"]), want((31, 26217)))


if __name__ == "__main__":
    unittest.main()
