import os
import unittest

from model import gen_cases
from support import want

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "cases")


def differing(files):
    """Paths whose committed text differs from the given text."""
    result = []
    for path, text in sorted(files.items()):
        try:
            with open(os.path.join(CASES, path)) as handle:
                committed = handle.read()
        except OSError:
            committed = None
        if committed != text:
            result.append(path)
    return result


class CommittedCasesTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.files, cls.summary = gen_cases.generate(check_timing=False)

    def test_committed_cases_match_model(self):
        self.assertEqual(differing(self.files), want([]))

    def test_flipped_record_bit_detected(self):
        files = dict(self.files)
        path = "workload/expect.hex"
        lines = files[path].splitlines()
        last = lines[-1]
        lines[-1] = "%016x" % (int(last, 16) ^ (1 << 40))
        files[path] = "\n".join(lines) + "\n"
        self.assertEqual(differing(files), want([path]))

    def test_case_sizes(self):
        # Each die case must fit the bench's budget of about 30,000 CLK_SMP cycles.
        sizes = {name: samples for name, samples, _, _ in self.summary}
        self.assertEqual(len(sizes), want(13))
        self.assertLessEqual(max(sizes.values()), 21000)

    def test_record_counts(self):
        counts = {name: records for name, _, _, records in self.summary}
        self.assertEqual(counts, want({"workload": 5, "average": 1, "missed_tgt": 3, "missed_ref": 3,
                                       "overrange": 5, "snapshot": 2, "unwrap": 1, "negative": 1,
                                       "crossing": 2, "busy": 0, "quarter": 2, "moving": 1,
                                       "holdoff": 2}))


if __name__ == "__main__":
    unittest.main()
