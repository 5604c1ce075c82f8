"""Tests of the case generator: the committed cases are what it writes, and its
model of one divider fault is the divider's rule when the fault is left out."""

import random
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import make_cases  # noqa: E402
import ncc_model as model  # noqa: E402


class DividerFaultModel(unittest.TestCase):
    def test_without_the_fault_it_is_the_rule(self):
        rng = random.Random(5)
        for _ in range(20000):
            terms = (rng.randrange(-2 ** 40, 2 ** 40), rng.randrange(1, 2 ** 40), rng.randrange(1, 2 ** 40))
            self.assertEqual(make_cases.faulty_score_from_terms(*terms, divisor_bit=None),
                             model.score_from_terms(*terms), terms)

    def test_the_fault_moves_some_scores(self):
        rng = random.Random(6)
        moved = 0
        for _ in range(20000):
            terms = (rng.randrange(1, 2 ** 40), rng.randrange(1, 2 ** 40), rng.randrange(1, 2 ** 40))
            moved += make_cases.faulty_score_from_terms(*terms) != model.score_from_terms(*terms)
        self.assertGreater(moved, 0)

    def test_check_fails_where_the_fault_moves_nothing(self):
        # A saturated exact paste hides the lowest quotient bits, so the case's
        # own check must reject it.
        templates = make_cases.standard_templates()
        region = make_cases.paste(make_cases.background(950), templates[4], 11, 19)
        best = model.match_region(region, [model.Template(t) for t in templates])
        word = model.result_word(0x0801, best, model.RESET_THRESHOLD)
        expect = make_cases.FaultMoves(4, 11, 19, 0x7000, 0x7FFF)
        problems = expect.check(make_cases.decode(word), word, region, templates, model.RESET_THRESHOLD)
        self.assertIn("the divider fault does not move this result", problems)


class CommittedCases(unittest.TestCase):
    def test_generator_writes_the_committed_cases(self):
        with tempfile.TemporaryDirectory() as folder:
            self.assertEqual(make_cases.main(["--out", folder]), 0)
            written = sorted(Path(folder).iterdir())
            self.assertGreater(len(written), 0)
            for path in written:
                committed = ROOT / "tests" / "cases" / path.name
                self.assertTrue(committed.exists(), path.name)
                self.assertEqual(path.read_text(), committed.read_text(), path.name)


if __name__ == "__main__":
    unittest.main()
