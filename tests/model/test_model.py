"""Unit tests of the reference model: score rule, decimation, lists and packet rules."""

import random
import sys
import unittest
from fractions import Fraction
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import ncc_model as model  # noqa: E402


def sums(window, template):
    w = [int(v) for v in np.ravel(window)]
    t = [int(v) for v in np.ravel(template)]
    return (len(w), sum(w), sum(v * v for v in w), sum(t), sum(v * v for v in t),
            sum(a * b for a, b in zip(w, t)))


def exact_score(n, sw, sww, st, stt, swt):
    num = n * swt - sw * st
    var_w = n * sww - sw * sw
    var_t = n * stt - st * st
    if num == 0 or var_w == 0 or var_t == 0:
        return Fraction(0)
    value = Fraction(num * num, var_w * var_t) * 32768
    return value if num > 0 else -value


def texture(rng, side, low=0, high=255):
    return np.array([[rng.randint(low, high) for _ in range(side)] for _ in range(side)],
                    dtype=np.int64)


def pack(image):
    pixels = [int(v) for v in image.reshape(-1)]
    return [sum(pixels[i + k] << (8 * k) for k in range(8)) for i in range(0, len(pixels), 8)]


def packet(header, payload):
    if not payload:
        return [(1, header)]
    return [(0, header)] + [(int(i == len(payload) - 1), w) for i, w in enumerate(payload)]


def template_packet(angle, image=None, length=128):
    payload = pack(image) if image is not None else []
    payload = (payload + [0x0123456789ABCDEF] * length)[:length]
    return packet(1 | angle << 8, payload)


def region_packet(tag, image=None, length=512):
    payload = pack(image) if image is not None else []
    payload = (payload + [0xFEDCBA9876543210] * length)[:length]
    return packet(2 | tag << 16, payload)


class ScoreRule(unittest.TestCase):
    def test_norm(self):
        self.assertEqual(model.norm(1), (1 << 17, -17))
        self.assertEqual(model.norm((1 << 18) - 1), ((1 << 18) - 1, 0))
        self.assertEqual(model.norm(1 << 18), (1 << 17, 1))
        self.assertEqual(model.norm((1 << 40) + 12345), (1 << 17, 23))

    def test_zero_terms(self):
        self.assertEqual(model.score_from_terms(0, 100, 100), 0)
        self.assertEqual(model.score_from_terms(7, 0, 100), 0)
        self.assertEqual(model.score_from_terms(-7, 100, 0), 0)

    def test_worked_value(self):
        # num 3, varW 4, varT 5: mantissas 196608, 131072, 163840, then mp 147456 (ep 18),
        # mq 163840 (eq 17), d = -1, q0 = 58982 and q = 58982 >> 2.
        self.assertEqual(model.score_from_terms(3, 4, 5), 14745)
        self.assertEqual(model.score_from_terms(-3, 4, 5), -14745)

    def test_smallest_scores(self):
        self.assertEqual(model.score_from_terms(1, 1 << 15, 1), 1)
        self.assertEqual(model.score_from_terms(-1, 1 << 15, 1), -1)
        self.assertEqual(model.score_from_terms(1, 1 << 16, 1), 0)
        self.assertEqual(model.score_from_terms(1, 1 << 36, 1 << 36), 0)

    def test_saturation(self):
        self.assertEqual(model.score_from_terms(1 << 30, 1, 1), 32767)
        self.assertEqual(model.score_from_terms(-(1 << 30), 1, 1), -32768)
        self.assertEqual(model.score_from_terms(12345, 12345, 12345), 32767)
        self.assertEqual(model.score_from_terms(-12345, 12345, 12345), -32768)

    def test_perfect_matches(self):
        rng = random.Random(1)
        for side in (16, 32):
            template = texture(rng, side, 0, 125)
            self.assertEqual(model.score(*sums(template, template)), 32767)
            self.assertEqual(model.score(*sums(2 * template + 5, template)), 32767)
            self.assertEqual(model.score(*sums(255 - template, template)), -32768)
            small = texture(rng, side, 0, 84)
            near = model.score(*sums(3 * small + 3, small))
            self.assertTrue(32760 <= near <= 32767, near)

    def test_against_exact_ratio(self):
        rng = random.Random(2)
        for trial in range(300):
            side = 16 if trial % 2 else 32
            template = texture(rng, side)
            low = rng.randint(0, 200)
            window = texture(rng, side, low, rng.randint(low, 255))
            if trial % 3 == 0:
                window = np.clip(template + texture(rng, side, -40, 40), 0, 255)
            if trial % 5 == 0:
                window = np.clip(255 - template + texture(rng, side, -20, 20), 0, 255)
            terms = sums(window, template)
            value = model.score(*terms)
            exact = exact_score(*terms)
            reference = min(max(exact, -32768), 32767)
            self.assertLessEqual(abs(value - reference), 3, (trial, value, float(exact)))
            if value != 0:
                self.assertEqual(value > 0, exact > 0)


class Decimation(unittest.TestCase):
    def test_rounds_half_up(self):
        image = np.array([[1, 2, 0, 0],
                          [3, 4, 0, 1],
                          [0, 1, 255, 255],
                          [1, 0, 255, 255]], dtype=np.int64)
        self.assertEqual(model.decimate(image).tolist(), [[3, 0], [1, 255]])

    def test_template_sizes(self):
        rng = random.Random(3)
        template = model.Template(texture(rng, 32))
        self.assertEqual(template.half.shape, (16, 16))
        block = template.full[6:8, 10:12]
        self.assertEqual(template.half[3][5], (int(block.sum()) + 2) // 4)
        self.assertEqual(template.half_sum, int(template.half.sum()))

    def test_pixel_order(self):
        words = [0x0807060504030201] * 128
        image = model.unpack_pixels(words, 32)
        self.assertEqual(image[0][:9].tolist(), [1, 2, 3, 4, 5, 6, 7, 8, 1])
        self.assertEqual(image[31][31], 8)


class Schedule(unittest.TestCase):
    def test_coarse_order(self):
        order = list(model.coarse_order())
        self.assertEqual(len(order), 24 * 256)
        self.assertEqual(len(set(order)), 24 * 256)
        self.assertEqual(order[0], (0, 0, 0))
        self.assertEqual(order[16], (6, 0, 0))
        self.assertEqual(order[63], (18, 15, 0))
        self.assertEqual(order[64], (0, 0, 1))
        self.assertEqual(order[1024], (1, 0, 0))

    def test_scores_of_windows(self):
        rng = random.Random(8)
        region = texture(rng, 64)
        template = model.Template(texture(rng, 32))
        half = model.decimate(region)
        coarse = model.coarse_scores(half, [template])[0]
        for cx, cy in [(0, 0), (15, 15), (3, 11), (12, 2)]:
            window = half[cy:cy + 16, cx:cx + 16]
            self.assertEqual(coarse[cy][cx], model.score(*sums(window, template.half)))
        for x, y in [(0, 0), (31, 31), (7, 20)]:
            window = region[y:y + 32, x:x + 32]
            self.assertEqual(model.fine_score(region, template, x, y),
                             model.score(*sums(window, template.full)))

    def test_top4_ties_and_order(self):
        entries = []
        for value, name in [(-5, "a"), (3, "b"), (3, "c"), (7, "d"), (3, "e"), (1, "f")]:
            model.offer_to_top4(entries, value, name)
        self.assertEqual(entries, [(7, "d"), (3, "b"), (3, "c"), (3, "e")])

    def test_refinement_origin(self):
        self.assertEqual([model.refinement_origin(c) for c in (0, 1, 2, 15)], [0, 1, 3, 29])

    def test_refinement_keeps_first_of_equal(self):
        region = np.full((64, 64), 9, dtype=np.int64)
        templates = [model.Template(texture(random.Random(4), 32))] * 24
        entries = [(0, (13, 4, 0)), (0, (2, 0, 7)), (0, (5, 1, 1)), (0, (6, 9, 9))]
        self.assertEqual(model.refinement_pass(region, templates, entries), (0, 13, 7, 0))


class Packets(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        rng = random.Random(5)
        cls.images = [texture(rng, 32) for _ in range(24)]
        cls.loaded = [word for angle in range(24) for word in template_packet(angle, cls.images[angle])]

    def test_region_before_templates(self):
        matcher = model.run_stream(region_packet(0x1234, texture(random.Random(6), 64)))
        self.assertEqual(matcher.results, [1 << 57 | 0x1234])

    def test_header_only_region(self):
        matcher = model.run_stream(self.loaded + region_packet(0x00AB, length=0))
        self.assertEqual(matcher.results, [1 << 56 | 0x00AB])
        matcher = model.run_stream(region_packet(0x00AC, length=0))
        self.assertEqual(matcher.results, [3 << 56 | 0x00AC])

    def test_region_lengths(self):
        stream = self.loaded + region_packet(1, length=511) + region_packet(2, length=513)
        matcher = model.run_stream(stream)
        self.assertEqual(matcher.results, [1 << 56 | 1, 1 << 56 | 2])
        self.assertEqual(matcher.errors, 2)

    def test_template_lengths(self):
        matcher = model.run_stream(self.loaded)
        self.assertEqual(matcher.valid_bits(), 0xFFFFFF)
        for length, valid in [(100, 0xFFFFF7), (130, 0xFFFFF7), (0, 0xFFFFF7), (128, 0xFFFFFF)]:
            matcher = model.run_stream(self.loaded + template_packet(3, self.images[3], length))
            self.assertEqual(matcher.valid_bits(), valid, length)
            self.assertEqual(matcher.errors, int(length != 128), length)

    def test_out_of_range_angle(self):
        stream = self.loaded + template_packet(27, 255 - self.images[3])
        matcher = model.run_stream(stream)
        self.assertEqual(matcher.valid_bits(), 0xFFFFFF)
        self.assertEqual(matcher.errors, 1)
        self.assertTrue(np.array_equal(matcher.templates[3].full, self.images[3]))

    def test_unfinished_packet(self):
        stream = self.loaded + template_packet(6, self.images[6])[:50]
        matcher = model.run_stream(stream)
        self.assertEqual(matcher.valid_bits(), 0xFFFFBF)
        self.assertEqual(matcher.errors, 0)

    def test_unknown_kinds(self):
        stream = self.loaded + packet(0, [1, 2, 3]) + packet(0x12F, []) + packet(3, [0] * 512)
        matcher = model.run_stream(stream)
        self.assertEqual(matcher.results, [])
        self.assertEqual(matcher.errors, 3)

    def test_match_and_result_word(self):
        region = texture(random.Random(7), 64)
        region[9:41, 5:37] = self.images[13]
        header_junk = 0xA5A5_0000_0000_00F0
        stream = self.loaded + packet(2 | 0x0C0F << 16 | header_junk, pack(region))
        matcher = model.run_stream(stream)
        expected = 0x0C0F | 0x7FFF << 16 | 0xF5 << 32 | 0xF9 << 40 | 1 << 48 | 1 << 52 | 1 << 53
        self.assertEqual(matcher.results, [expected])

    def test_threshold_is_signed(self):
        stream = self.loaded + region_packet(9, np.full((64, 64), 40))
        for threshold, presence in [(0x0000, 1), (0x0001, 0), (0xFFFF, 1), (0x8000, 1)]:
            matcher = model.run_stream(stream, threshold)
            self.assertEqual(matcher.results, [9 | 0xF0F0 << 32 | presence << 53], threshold)


if __name__ == "__main__":
    unittest.main()
