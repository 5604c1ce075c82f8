#!/usr/bin/env python3
"""Bit-exact transaction model of the Rotifer-NCC matcher.

We cut the image stream into packets, keep the 24 templates with their valid
bits, and answer every region packet with one result word. A region that can
be matched is decimated, scored at every angle and half-resolution offset into
a top-4 list, and the four candidates are then rescored at full resolution on
the 3 x 3 offsets around twice their coarse position.
"""

import argparse
import sys

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

KIND_TEMPLATE = 1
KIND_REGION = 2

ANGLES = 24
PARTITIONS = 4
LOCAL_ANGLES = 6

TEMPLATE_SIDE = 32
REGION_SIDE = 64
TEMPLATE_WORDS = 128
REGION_WORDS = 512

COARSE_SIDE = 16
COARSE_OFFSETS = 16
COARSE_N = 256
FINE_N = 1024
FINE_STEPS = 3
TOP_ENTRIES = 4

RESET_THRESHOLD = 0x4000
ALL_VALID = (1 << ANGLES) - 1

LENGTH_ERROR_BIT = 56
TEMPLATE_ERROR_BIT = 57


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def signed8(value):
    value &= 0xFF
    return value - 0x100 if value & 0x80 else value


# Pixels and decimation

def unpack_pixels(words, side):
    raster = np.array(words, dtype="<u8").view(np.uint8)
    return raster.reshape(side, side).astype(np.int64)


def decimate(image):
    quad = image[0::2, 0::2] + image[0::2, 1::2] + image[1::2, 0::2] + image[1::2, 1::2]
    return (quad + 2) >> 2


# Score rule

def norm(value):
    exponent = value.bit_length() - 18
    if exponent >= 0:
        return value >> exponent, exponent
    return value << -exponent, exponent


def score_from_terms(num, var_w, var_t):
    num, var_w, var_t = int(num), int(var_w), int(var_t)
    if num == 0 or var_w == 0 or var_t == 0:
        return 0

    mn, en = norm(abs(num))
    mw, ew = norm(var_w)
    mt, et = norm(var_t)
    mp, ep = norm(mn * mn)
    mq, eq = norm(mw * mt)
    d = (2 * en + ep) - (ew + et + eq)
    q0 = (mp << 16) // mq

    if d >= 2:
        q = 1 << 17
    elif d <= -16:
        q = 0
    else:
        q = q0 >> (1 - d)

    if num > 0:
        return min(q, 32767)
    return -min(q, 32768)


def score(n, sw, sww, st, stt, swt):
    n, sw, sww, st, stt, swt = (int(v) for v in (n, sw, sww, st, stt, swt))
    num = n * swt - sw * st
    var_w = n * sww - sw * sw
    var_t = n * stt - st * st
    return score_from_terms(num, var_w, var_t)


# Templates

class Template:
    def __init__(self, full):
        self.full = full
        self.half = decimate(full)
        self.full_sum = int(full.sum())
        self.full_sumsq = int((full * full).sum())
        self.half_sum = int(self.half.sum())
        self.half_sumsq = int((self.half * self.half).sum())


# Coarse pass

def coarse_scores(region_half, templates):
    """Returns scores[angle][cy][cx] at N = 256."""
    windows = sliding_window_view(region_half, (COARSE_SIDE, COARSE_SIDE))
    windows = windows[:COARSE_OFFSETS, :COARSE_OFFSETS]
    sw = windows.sum(axis=(2, 3))
    sww = (windows * windows).sum(axis=(2, 3))
    var_w = COARSE_N * sww - sw * sw

    scores = []
    for template in templates:
        swt = np.einsum("yxrc,rc->yx", windows, template.half)
        num = COARSE_N * swt - sw * template.half_sum
        var_t = COARSE_N * template.half_sumsq - template.half_sum ** 2
        scores.append([[score_from_terms(num[cy][cx], var_w[cy][cx], var_t)
                        for cx in range(COARSE_OFFSETS)]
                       for cy in range(COARSE_OFFSETS)])
    return scores


def coarse_order():
    for local in range(LOCAL_ANGLES):
        for cy in range(COARSE_OFFSETS):
            for partition in range(PARTITIONS):
                for cx in range(COARSE_OFFSETS):
                    yield LOCAL_ANGLES * partition + local, cx, cy


# Top-4 list

def offer_to_top4(entries, value, candidate):
    for place in range(TOP_ENTRIES):
        if place == len(entries) or value > entries[place][0]:
            entries.insert(place, (value, candidate))
            del entries[TOP_ENTRIES:]
            return


def coarse_pass(region_half, templates):
    scores = coarse_scores(region_half, templates)
    entries = []
    for angle, cx, cy in coarse_order():
        offer_to_top4(entries, scores[angle][cy][cx], (angle, cx, cy))
    return entries


# Refinement pass

def refinement_origin(coarse_offset):
    return max(2 * coarse_offset - 1, 0)


def fine_score(region, template, x, y):
    window = region[y:y + TEMPLATE_SIDE, x:x + TEMPLATE_SIDE]
    return score(FINE_N, window.sum(), (window * window).sum(),
                 template.full_sum, template.full_sumsq, (window * template.full).sum())


def refinement_pass(region, templates, entries):
    """Returns (score, angle, x, y) of the best of the 36 full-resolution scores."""
    best = None
    for _, (angle, cx, cy) in entries:
        bx = refinement_origin(cx)
        by = refinement_origin(cy)
        for r in range(FINE_STEPS):
            for j in range(FINE_STEPS):
                x = bx + j
                y = by + r
                value = fine_score(region, templates[angle], x, y)
                if best is None or value > best[0]:
                    best = (value, angle, x, y)
    return best


def match_region(region, templates):
    entries = coarse_pass(decimate(region), templates)
    return refinement_pass(region, templates, entries)


# Result word

def result_word(tag, best, threshold):
    value, angle, x, y = best
    presence = value >= signed16(threshold)
    word = tag & 0xFFFF
    word |= (value & 0xFFFF) << 16
    word |= ((x - 16) & 0xFF) << 32
    word |= ((y - 16) & 0xFF) << 40
    word |= (angle % 12) << 48
    word |= int(angle >= 12) << 52
    word |= int(presence) << 53
    return word


def error_word(tag, length_error, template_error):
    word = tag & 0xFFFF
    word |= int(length_error) << LENGTH_ERROR_BIT
    word |= int(template_error) << TEMPLATE_ERROR_BIT
    return word


# Packets

def split_packets(words):
    """Yields (header, payload, complete) in stream order.

    A stream that stops inside a packet yields it as incomplete. We then apply only
    what its header does at once, which is to clear a template's valid bit.
    """
    packet = []
    for tlast, data in words:
        packet.append(data)
        if tlast:
            yield packet[0], packet[1:], True
            packet = []
    if packet:
        yield packet[0], packet[1:], False


class Matcher:
    def __init__(self, threshold=RESET_THRESHOLD):
        self.threshold = threshold & 0xFFFF
        self.templates = [None] * ANGLES
        self.valid = [False] * ANGLES
        self.errors = 0
        self.results = []

    def valid_bits(self):
        return sum(1 << angle for angle in range(ANGLES) if self.valid[angle])

    def template_packet(self, header, payload, complete):
        angle = (header >> 8) & 0x1F
        if angle >= ANGLES:
            if complete:
                self.errors += 1
            return

        self.valid[angle] = False
        if not complete:
            return
        if len(payload) != TEMPLATE_WORDS:
            self.errors += 1
            return
        self.templates[angle] = Template(unpack_pixels(payload, TEMPLATE_SIDE))
        self.valid[angle] = True

    def region_packet(self, header, payload, complete):
        if not complete:
            return
        tag = (header >> 16) & 0xFFFF
        template_error = self.valid_bits() != ALL_VALID
        length_error = len(payload) != REGION_WORDS
        if template_error or length_error:
            self.errors += 1
            self.results.append(error_word(tag, length_error, template_error))
            return
        region = unpack_pixels(payload, REGION_SIDE)
        best = match_region(region, self.templates)
        self.results.append(result_word(tag, best, self.threshold))

    def packet(self, header, payload, complete=True):
        kind = header & 0xF
        if kind == KIND_TEMPLATE:
            self.template_packet(header, payload, complete)
        elif kind == KIND_REGION:
            self.region_packet(header, payload, complete)
        elif complete:
            self.errors += 1

    def run(self, words):
        for header, payload, complete in split_packets(words):
            self.packet(header, payload, complete)
        return self.results


def run_stream(words, threshold=RESET_THRESHOLD):
    matcher = Matcher(threshold)
    matcher.run(words)
    return matcher


# Case files

def read_hex_file(path):
    """Returns (values, comments) of a $readmemh file with a leading count."""
    values = []
    comments = []
    with open(path) as handle:
        for line in handle:
            text, _, comment = line.partition("//")
            if comment.strip():
                comments.append(comment.strip())
            values.extend(int(token, 16) for token in text.split())
    if not values or values[0] != len(values) - 1:
        raise ValueError(f"{path}: count does not match the number of words")
    return values[1:], comments


def read_stream_file(path):
    values, comments = read_hex_file(path)
    words = [(value >> 64, value & (2 ** 64 - 1)) for value in values]
    threshold = RESET_THRESHOLD
    for comment in comments:
        fields = comment.split()
        if len(fields) == 2 and fields[0] == "threshold":
            threshold = int(fields[1], 16)
    return words, threshold


def decode_word(word):
    tag = word & 0xFFFF
    if word >> LENGTH_ERROR_BIT & 3:
        length = word >> LENGTH_ERROR_BIT & 1
        template = word >> TEMPLATE_ERROR_BIT & 1
        return f"tag {tag:04x} error length {length} template {template}"
    return (f"tag {tag:04x} score {signed16(word >> 16):6d}"
            f" x {signed8(word >> 32):3d} y {signed8(word >> 40):3d}"
            f" angle {word >> 48 & 0xF:2d} polarity {word >> 52 & 1} presence {word >> 53 & 1}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected result words of a stream case.")
    parser.add_argument("stream", help="NAME.stream.hex")
    parser.add_argument("--threshold", type=lambda text: int(text, 0),
                        help="THRESHOLD, by default the file's threshold comment or 0x4000")
    parser.add_argument("--decode", action="store_true", help="print the fields of each word")
    args = parser.parse_args(argv)

    words, threshold = read_stream_file(args.stream)
    if args.threshold is not None:
        threshold = args.threshold
    matcher = run_stream(words, threshold)

    for word in matcher.results:
        if args.decode:
            print(f"{word:016x}  {decode_word(word)}")
        else:
            print(f"{word:016x}")
    if args.decode:
        print(f"valid {matcher.valid_bits():06x} errors {matcher.errors} results {len(matcher.results)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
