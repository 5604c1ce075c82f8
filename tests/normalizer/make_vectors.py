#!/usr/bin/env python3
"""Writes the item vectors of the normalizer's testbench, with every expected score from the model.

Each vector is one item as the sequencer offers it, with the cycles since the
previous item: a template item with St and Stt as its sum and sum of squares
and with N, or a score item with Sw and Sww as its sum and sum of squares and
with Swt. Fields that an item does not use are filled with random bits, so
that the unit is seen to ignore them. A negative variance cannot come
from real pixels, and the unit scores it as 0, as for a variance of 0.
"""

import argparse
import math
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import ncc_model as model  # noqa: E402

TEMPLATE = 1
SCORE = 2

SUM_MAX = (1 << 18) - 1
SQUARES_MAX = (1 << 26) - 1
SPACING = 2
FIELDS = [("gap", 8), ("kind", 2), ("fine", 1), ("sum", 18), ("sumsq", 26), ("swt", 26), ("expected", 16)]
WORD_BITS = 100


def detail(num, var_w, var_t):
    """Returns d and q0 of the score rule, or None where the score is 0 by step 1."""
    if num == 0 or var_w <= 0 or var_t <= 0:
        return None
    mn, en = model.norm(abs(num))
    mw, ew = model.norm(var_w)
    mt, et = model.norm(var_t)
    mp, ep = model.norm(mn * mn)
    mq, eq = model.norm(mw * mt)
    return (2 * en + ep) - (ew + et + eq), (mp << 16) // mq


class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.items = []
        self.template = None
        self.counts = {}

    def count(self, name):
        self.counts[name] = self.counts.get(name, 0) + 1

    def gap(self, spacing):
        return SPACING if spacing is None else spacing

    def template_item(self, fine, st, stt, spacing=None):
        r = self.rng
        self.template = (fine, st, stt)
        self.items.append({"gap": self.gap(spacing), "kind": TEMPLATE, "fine": fine,
                           "sum": st, "sumsq": stt, "swt": r.getrandbits(26), "expected": 0})
        self.count("template")
        if fine:
            self.count("template N = 1024")
        else:
            self.count("template N = 256")

    def score_item(self, swt, sw, sww, spacing=None):
        r = self.rng
        fine, st, stt = self.template
        n = model.FINE_N if fine else model.COARSE_N
        num = n * swt - sw * st
        var_w = n * sww - sw * sw
        var_t = n * stt - st * st
        expected = model.score_from_terms(num, max(var_w, 0), max(var_t, 0))
        self.classify(num, var_w, var_t, expected)
        self.items.append({"gap": self.gap(spacing), "kind": SCORE, "fine": r.getrandbits(1),
                           "sum": sw, "sumsq": sww, "swt": swt, "expected": expected & 0xFFFF})
        return expected

    def classify(self, num, var_w, var_t, expected):
        self.count("score")
        if num == 0:
            self.count("num = 0")
        for name, value in (("varW", var_w), ("varT", var_t)):
            if value == 0:
                self.count(f"{name} = 0")
            elif value < 0:
                self.count(f"{name} < 0")
        found = detail(num, var_w, var_t)
        if found is not None:
            d, _ = found
            if d >= 2:
                self.count("d >= 2")
            if d == 2:
                self.count("d = 2")
            if d == 1:
                self.count("d = 1")
            if d == -15:
                self.count("d = -15")
            if d == -16:
                self.count("d = -16")
            if d <= -16:
                self.count("d <= -16")
        if expected == 32767:
            self.count("score 0x7fff")
        if expected == -32768:
            self.count("score 0x8000")
        if 0 < expected < 32767:
            self.count("score positive")
        if -32768 < expected < 0:
            self.count("score negative")


def flat_sums(n, value):
    return n * value, n * value * value


# Sums of real pixels

def pixel_sums(window, template):
    w = window.astype(np.int64)
    t = template.astype(np.int64)
    return int(w.sum()), int((w * w).sum()), int(t.sum()), int((t * t).sum()), int((w * t).sum())


def unload_of_pixels(stream, fine, rng, spacing_of):
    """One partition's unload: a template item and its 16 lanes (3 in refinement)."""
    side = 32 if fine else 16
    lanes = 3 if fine else 16
    nprng = np.random.default_rng(rng.getrandbits(32))
    template = nprng.integers(0, 256, (side, side))
    kind = rng.randrange(4)
    if kind == 1:
        template = np.full((side, side), rng.randrange(256))
    _, _, st, stt, _ = pixel_sums(template, template)
    stream.template_item(fine, st, stt, spacing_of(0))
    for lane in range(lanes):
        choice = rng.randrange(6)
        if choice == 0:
            window = template.copy()
        elif choice == 1:
            window = 255 - template
        elif choice == 2:
            window = np.clip(template * 2 + rng.randrange(-40, 40), 0, 255) if rng.random() < 0.5 else template // 2 + 7
        elif choice == 3:
            window = np.full((side, side), rng.randrange(256))
        else:
            window = nprng.integers(0, 256, (side, side))
            if rng.random() < 0.5:
                window = np.minimum((window + template * rng.randrange(1, 4)) // rng.randrange(2, 5), 255)
        sw, sww, _, _, swt = pixel_sums(window, template)
        stream.score_item(swt, sw, sww, spacing_of(lane + 1))


# Sums chosen for the score rule's corners

def corner_cases(stream, rng):
    for fine in (0, 1):
        n = model.FINE_N if fine else model.COARSE_N
        unit = 32 if fine else 16

        # Flat template: varT = 0, every score 0
        st, stt = flat_sums(n, 77)
        stream.template_item(fine, st, stt)
        for _ in range(3):
            stream.score_item(rng.getrandbits(26), rng.getrandbits(18), rng.getrandbits(26))

        # Negative varT
        st = rng.randrange(1000, math.isqrt(n * SQUARES_MAX))
        stream.template_item(fine, st, st * st // n - 1)
        for _ in range(3):
            stream.score_item(rng.getrandbits(26), rng.getrandbits(18), rng.getrandbits(26))

        # A template with a varT of ordinary size
        st = rng.randrange(1000, 60000)
        stt = (st * st + n * rng.randrange(1 << 20, 1 << 24)) // n
        stream.template_item(fine, st, stt)

        # varW = 0 and varW < 0
        for value in (0, 1, 128, 255):
            sw, sww = flat_sums(n, value)
            if sw <= SUM_MAX and sww <= SQUARES_MAX:
                stream.score_item(rng.getrandbits(26), sw, sww)
        sw = unit * rng.randrange(1, math.isqrt(n * SQUARES_MAX) // unit)
        stream.score_item(rng.getrandbits(26), sw, sw * sw // n)
        stream.score_item(rng.getrandbits(26), sw, sw * sw // n - 1)
        stream.score_item(rng.getrandbits(26), sw, 0)

        # num = 0
        st_template = stream.template[1]
        for _ in range(4):
            sw = rng.randrange(0, SUM_MAX)
            product = sw * st_template
            if product % n == 0 and product // n <= SQUARES_MAX:
                stream.score_item(product // n, sw, min(SQUARES_MAX, (sw * sw) // n + rng.randrange(1, 1 << 20)))
        st = unit * rng.randrange(1, 2000)
        stream.template_item(fine, st, (st * st) // n + rng.randrange(1, 1 << 22))
        for _ in range(4):
            sw = unit * rng.randrange(1, SUM_MAX // unit)
            if sw * st // n <= SQUARES_MAX:
                stream.score_item(sw * st // n, sw, min(SQUARES_MAX, sw * sw // n + rng.randrange(1, 1 << 22)))

        # The largest sums at the ports
        stream.template_item(fine, SUM_MAX, SQUARES_MAX)
        stream.score_item(SQUARES_MAX, SUM_MAX, SQUARES_MAX)
        stream.score_item(0, SUM_MAX, SQUARES_MAX)
        stream.score_item(SQUARES_MAX, 0, SQUARES_MAX)
        stream.template_item(fine, 0, SQUARES_MAX)
        stream.score_item(SQUARES_MAX, 0, SQUARES_MAX)
        stream.score_item(1, 0, 1)
        stream.score_item(SQUARES_MAX, SUM_MAX, SQUARES_MAX)
        stream.template_item(fine, 1, 1)
        stream.score_item(1, 1, 1)
        stream.score_item(0, 1, 1)


def targeted_d(stream, rng, target, fine, sign, tries=4000):
    """A score whose exponent difference d is the target, around a template kept as is."""
    _, st, stt = stream.template
    n = model.FINE_N if fine else model.COARSE_N
    var_t = n * stt - st * st
    for _ in range(tries):
        sw = rng.randrange(0, SUM_MAX + 1)
        low = (sw * sw) // n + 1
        if low > SQUARES_MAX:
            continue
        sww = rng.randrange(low, min(SQUARES_MAX, low + (1 << rng.randrange(1, 26))) + 1)
        var_w = n * sww - sw * sw
        if var_w <= 0:
            continue
        ratio = 2.0 ** (target - 1) * rng.uniform(1.0, 4.0)
        num = int(math.isqrt(int(ratio * var_w * var_t))) if ratio * var_w * var_t >= 1 else 1
        num = max(num, 1) * sign
        swt = (num + sw * st) // n
        if not 0 <= swt <= SQUARES_MAX:
            continue
        found = detail(n * swt - sw * st, var_w, var_t)
        if found is not None and found[0] == target:
            stream.score_item(swt, sw, sww)
            return True
    return False


def d_sweep(stream, rng):
    missed = []
    for fine in (0, 1):
        n = model.FINE_N if fine else model.COARSE_N
        for size in (1 << 8, 1 << 16, 1 << 24):
            st = rng.randrange(100, 60000)
            stt = min(SQUARES_MAX, (st * st) // n + rng.randrange(1, size))
            stream.template_item(fine, st, stt)
            for target in range(-18, 5):
                for sign in (1, -1):
                    if not targeted_d(stream, rng, target, fine, sign):
                        missed.append((fine, size, target, sign))
    return missed


def near_miss_step(num, var_w, var_t, margin):
    """The first step of the division whose doubled remainder falls short of mq by at most margin."""
    mn, _ = model.norm(abs(num))
    mw, _ = model.norm(var_w)
    mt, _ = model.norm(var_t)
    mp, _ = model.norm(mn * mn)
    mq, _ = model.norm(mw * mt)
    partial = mp
    for step in range(16):
        if mq - margin <= partial < mq:
            return step
        partial = 2 * (partial - mq if partial >= mq else partial)
    return None


def near_misses(stream, rng, per_step, margin=64):
    """Scores with d from -3 to 0 whose division just misses a quotient bit, at each of its 16 steps.

    Such a step turns over with a small error in the divisor or the remainder,
    and d keeps the quotient's low bits in the score.
    """
    found = [0] * 16
    for attempt in range(400000):
        if min(found) >= per_step:
            break
        if attempt % 2000 == 0:
            fine = rng.getrandbits(1)
            n = model.FINE_N if fine else model.COARSE_N
            st = rng.randrange(100, 60000)
            stream.template_item(fine, st, min(SQUARES_MAX, (st * st) // n + rng.randrange(1, 1 << 24)))
        _, st, stt = stream.template
        var_t = n * stt - st * st
        sw = rng.randrange(0, 1 << 16)
        sww = (sw * sw) // n + rng.randrange(1, 1 << 20)
        var_w = n * sww - sw * sw
        num = math.isqrt(int(2.0 ** rng.randrange(-4, 0) * rng.uniform(1.0, 4.0) * var_w * var_t))
        swt = (rng.choice((1, -1)) * num + sw * st) // n
        if not 0 <= swt <= SQUARES_MAX:
            continue
        num = n * swt - sw * st
        found_d = detail(num, var_w, var_t)
        if found_d is None or not -3 <= found_d[0] <= 0:
            continue
        step = near_miss_step(num, var_w, var_t, margin)
        if step is not None and found[step] < per_step:
            found[step] += 1
            stream.score_item(swt, sw, sww)
    return found


def random_bits(stream, rng, count):
    for index in range(count):
        if index % 9 == 0:
            fine = rng.getrandbits(1)
            n = model.FINE_N if fine else model.COARSE_N
            st = rng.getrandbits(rng.randrange(1, 19))
            if rng.random() < 0.8:
                stt = min(SQUARES_MAX, (st * st) // n + rng.getrandbits(rng.randrange(1, 27)))
            else:
                stt = rng.getrandbits(26)
            stream.template_item(fine, st, stt)
        if index % 2 and targeted_d(stream, rng, rng.randrange(-17, 3), fine, rng.choice((1, -1)), tries=50):
            continue
        sw = rng.getrandbits(rng.randrange(1, 19))
        sww = min(SQUARES_MAX, (sw * sw) // n + rng.getrandbits(rng.randrange(1, 27)))
        swt = rng.getrandbits(rng.randrange(1, 27))
        stream.score_item(swt, sw, sww)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", help="vector file to write, $readmemh format with a leading count")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=3000, help="scores from random sums")
    args = parser.parse_args(argv)

    rng = random.Random(args.seed)
    stream = Stream(rng)

    # Full rate: coarse unloads back to back, the next template item two
    # cycles after the last lane, so its scores are still in flight
    for _ in range(8):
        unload_of_pixels(stream, 0, rng, lambda _: SPACING)

    # Refinement unloads with gaps between them
    for _ in range(8):
        unload_of_pixels(stream, 1, rng, lambda k: rng.choice((2, 3, 40)) if k == 0 else SPACING)

    # Random spacing, with a long gap now and then so that the clock stops
    for _ in range(12):
        unload_of_pixels(stream, rng.getrandbits(1), rng,
                         lambda _: rng.choice((2, 2, 2, 3, 4, 5, 17, 30)))

    # Two template items in a row, and a template with no scores
    stream.template_item(0, 1000, 300000)
    stream.template_item(1, 3000, 1 << 20)
    stream.score_item(1 << 20, 2000, 1 << 22)
    stream.template_item(0, 5, 5)

    corner_cases(stream, rng)
    missed = d_sweep(stream, rng)
    steps = near_misses(stream, rng, 16)
    missed += [f"near miss at step {step}" for step, count in enumerate(steps) if count < 16]
    random_bits(stream, rng, args.random)

    # Random spacing over the rest of the run, after the first items
    for item in stream.items[600:]:
        if rng.random() < 0.3:
            item["gap"] = rng.choice((3, 4, 5, 6, 15, 25))

    required = ["num = 0", "varW = 0", "varW < 0", "varT = 0", "varT < 0", "score 0x7fff", "score 0x8000",
                "d = 2", "d = 1", "d = -15", "d = -16", "score positive", "score negative",
                "template N = 256", "template N = 1024"]
    for name in sorted(stream.counts):
        print(f"vectors: {stream.counts[name]:6d} {name}")
    absent = [name for name in required if stream.counts.get(name, 0) == 0]
    if missed:
        print(f"vectors: no score found for d targets {missed}", file=sys.stderr)
        return 1
    if absent:
        print(f"vectors: no score of {absent}", file=sys.stderr)
        return 1

    path = Path(args.out)
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as handle:
        handle.write("// generated by tests/normalizer/make_vectors.py\n")
        handle.write(f"{len(stream.items):025x}\n")
        for item in stream.items:
            word = 0
            for name, width in FIELDS:
                value = item[name]
                if not 0 <= value < (1 << width):
                    raise ValueError(f"{name} = {value} does not fit {width} bits")
                word = (word << width) | value
            word <<= WORD_BITS - sum(width for _, width in FIELDS)
            handle.write(f"{word:025x}\n")
    print(f"vectors: {len(stream.items)} items written to {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
