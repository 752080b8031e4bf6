# Reference model self-tests

import math
import os
import random
import struct
import sys
import tempfile
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
from decoder import Model
from dequant import dequantize, dequantize_integer
from encoder import Cluster, Group, choose_group, quantize_positions


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def float_reference(corner_bits, step, q):
    """FP32 result by double arithmetic, or None where the double sum is not exact."""
    exponent = (corner_bits >> 23) & 0xFF
    corner = struct.unpack("<f", struct.pack("<I", corner_bits))[0]
    if exponent == 0:
        corner = 0.0
    product = math.ldexp(q, step)
    total = corner + product
    if Fraction(total) != Fraction(corner) + Fraction(product):
        return None
    if total == 0:
        return 0
    sign = 0x80000000 if total < 0 else 0

    # below the normal range the result is 2^-126 or a signed zero
    if abs(total) < 2.0 ** -126:
        return sign | 0x00800000 if abs(total) >= 2.0 ** -126 - 2.0 ** -151 else sign
    try:
        return struct.unpack("<I", struct.pack("<f", total))[0]
    except OverflowError:
        return sign | 0x7F800000


def random_cluster(rng, slot):
    vertex_count = rng.randint(1, 64)
    triangle_count = rng.randint(1, 64)
    spread = rng.choice([1, 7, 60, 900, 9000, 30000])
    position = [rng.randrange(65536) for _ in range(3)]
    vertices = []
    for index in range(vertex_count):
        if index % 8 == 0 and spread > 16000:
            position = [32768, 32768, 32768]
        else:
            position = [min(max(p + rng.randint(-spread, spread), 0), 65535) for p in position]
        vertices.append(tuple(position))
    triangles = [tuple(rng.randrange(vertex_count) for _ in range(3)) for _ in range(triangle_count)]
    corner = tuple(rng.getrandbits(32) & 0xBFFFFFFF for _ in range(3))
    step = rng.randint(-128, 127)
    cluster = Cluster(slot, corner, step, triangles, vertices=vertices, junk=rng if rng.random() < 0.5 else None)
    if rng.random() < 0.3:
        cluster.stream_beats = rng.randint(cluster.stream_beats, 32)
    return cluster, vertices


class DequantTest(unittest.TestCase):

    def test_directed(self):
        cases = [
            (0x7F7FFFFF, 104, 1, 0x7F800000),     # exactly 2^128
            (0x7F7FFFFF, 103, 1, 0x7F800000),     # tie above the largest float goes to even
            (0x7F7FFFFF, 102, 1, 0x7F7FFFFF),
            (0xFF7FFFFF, 104, 1, 0xFF7FFFFE),
            (0x00000000, 127, 1, 0x7F000000),
            (0x00000000, 127, 2, 0x7F800000),
            (0x00000000, 127, 65535, 0x7F800000),
            (0x00000000, -128, 1, 0x00000000),
            (0x00000000, -128, 4, 0x00800000),
            (0x00000000, -128, 65535, 0x077FFF00),
            (0x80000000, 0, 0, 0x00000000),       # exact zero is +0
            (0x807FFFFF, 0, 0, 0x00000000),       # subnormal corner flushed
            (0x807FFFFF, 0, 5, 0x40A00000),
            (0x00800000, -128, 1, 0x00A00000),    # product alone would be subnormal
            (0x81000000, -128, 4, 0x80800000),
            (0x81000000, -128, 5, 0x80000000),    # flushed with its sign
            (0x81000000, -128, 8, 0x00000000),    # cancels exactly
            (float_bits(1.0), -24, 1, 0x3F800000),
            (float_bits(1.0), -24, 3, 0x3F800002),
            (float_bits(16777216.0), 0, 1, 0x4B800000),
            (float_bits(16777216.0), 0, 3, 0x4B800002),
            (float_bits(-1.0), -8, 256, 0x00000000),
            (0xFF7FFFFF, 113, 65535, 0x7F7FFE01),
        ]
        for corner, step, q, expected in cases:
            with self.subTest(corner=hex(corner), step=step, q=q):
                self.assertEqual(dequantize(corner, step, q), expected)
                self.assertEqual(dequantize_integer(corner, step, q), expected)
        print("\n  dequantizer: %d directed cases" % len(cases))

    def test_against_float(self):
        rng = random.Random(11)
        checked = 0
        total = 20000
        for number in range(total):
            step = rng.randint(-128, 127)
            q = rng.choice([0, 1, 65535, rng.randrange(65536)])
            exponent = rng.randint(0, 254) if number % 4 == 0 else min(max(step + 127 + rng.randint(-24, 40), 0), 254)
            corner = rng.randrange(2) << 31 | exponent << 23 | rng.getrandbits(23)
            expected = float_reference(corner, step, q)
            result = dequantize(corner, step, q)
            self.assertEqual(result, dequantize_integer(corner, step, q))
            if expected is None:
                continue
            checked += 1
            self.assertEqual(result, expected, "corner %08x step %d q %d" % (corner, step, q))
        self.assertGreater(checked, total // 2)
        print("\n  dequantizer: %d of %d random cases checked against double arithmetic" % (checked, total))

    def test_generated_vectors(self):
        for corner, step, q, result in gen_cases.dequant_vectors():
            expected = float_reference(corner, step, q)
            if expected is not None:
                self.assertEqual(result, expected)


class EncodingTest(unittest.TestCase):

    def test_layout_by_hand(self):
        cluster = Cluster(3, (float_bits(1.0), float_bits(-2.0), 0), -2, [(0, 1, 1)],
                          groups=[Group((0x1234, 0x5678, 0x9ABC), [(0, 0, 0, (1, -1, 2))], (4, 4, 4))])
        header = (0b101 | 3 << 3 | 1 << 7 | 0 << 13 | 0 << 19 | 0xFE << 24
                  | 0x3F800000 << 32 | 0xC0000000 << 64)
        row_0 = (0 | 1 << 6 | 1 << 12) | 0 << 72 | 4 << 84 | 4 << 89 | 4 << 94
        stream = 0x9ABC56781234 | 1 << 57 | 0xF << 61 | 2 << 65
        self.assertEqual(cluster.beats(), [header, row_0] + [0] * 15 + [stream])

        model = Model()
        self.assertEqual(model.fill(cluster.beats()), 0)
        self.assertEqual(model.slots[3].vertex(1), (False, (0x1235, 0x5677, 0x9ABE)))
        error, data = model.hit(3, 0)
        self.assertFalse(error)
        self.assertEqual(data & 0xFFFFFFFF, float_bits(1.0 + 0x1234 / 4))
        self.assertEqual((data >> 224) & 0xFFFFFFFF, float_bits(-2.0 + 0x5677 / 4))
        print("\n  packet layout matches the hand-built beats")

    def test_round_trip(self):
        rng = random.Random(22)
        model = Model()
        clusters = 300
        for number in range(clusters):
            cluster, vertices = random_cluster(rng, number % 16)
            self.assertEqual(model.fill(cluster.beats()), 0)
            slot = model.slots[cluster.slot]
            for index, vertex in enumerate(vertices):
                self.assertEqual(slot.vertex(index), (False, vertex))
            for triangle in range(64):
                error, data = model.hit(cluster.slot, triangle)
                if triangle >= len(cluster.triangles):
                    self.assertEqual((error, data), (True, 0))
                    continue
                expected = 0
                for k, index in enumerate(cluster.triangles[triangle]):
                    for axis in range(3):
                        value = dequantize(cluster.corner[axis], cluster.step, vertices[index][axis])
                        expected |= value << (96 * k + 32 * axis)
                self.assertEqual((error, data), (False, expected))
        print("\n  round trip: %d random clusters" % clusters)

    def test_smallest_widths(self):
        line = [(100 + 9 * i, 200 - 3 * i, 300) for i in range(8)]
        self.assertEqual(choose_group(line).widths, (5, 4, 4))
        plane = [(1000 + 40 * (i % 3) + 500 * (i // 3), 2000 + 9 * i, 3000 - 900 * (i % 3)) for i in range(8)]
        group = choose_group(plane)
        self.assertLessEqual(max(group.widths), 13)
        self.assertTrue(all(max(abs(d) for d in record[3]) <= 2 ** 12 for record in group.records[3:]))

    def test_quantize(self):
        corner = (float_bits(-1.0), float_bits(0.0), float_bits(2.0))
        quantized = quantize_positions([(0.0, 0.375, 2.0), (-1.0, 1e9, -5.0), (-0.99951171875, 0.125, 2.0)],
                                       corner, -10)
        self.assertEqual(quantized, [(1024, 384, 0), (0, 65535, 0), (0, 128, 0)])


class DecodeErrorTest(unittest.TestCase):

    def fill_group(self, records, anchor=(100, 200, 300), triangles=None):
        group = Group(anchor, records, (16, 16, 16))
        count = 1 + len(records)
        triangles = triangles or [(v, v, v) for v in range(count)]
        model = Model()
        self.assertEqual(model.fill(Cluster(0, (0, 0, 0), 0, triangles, groups=[group]).beats()), 0)
        return model

    def errors(self, model):
        slot = model.slots[0]
        return [slot.vertex(v)[0] for v in range(slot.vertex_count)]

    def test_reference_at_or_above_index(self):
        model = self.fill_group([(0, 0, 0, (0, 0, 0)), (2, 0, 0, (0, 0, 0)), (0, 3, 0, (0, 0, 0)),
                                 (0, 0, 7, (0, 0, 0)), (1, 1, 0, (0, 0, 0))])
        self.assertEqual(self.errors(model), [False, False, True, True, True, False])
        print("\n  decode error: references at or above the index")

    def test_result_out_of_range(self):
        model = self.fill_group([(0, 0, 0, (65435, 0, 0)), (0, 0, 0, (0, -201, 0)),
                                 (0, 0, 0, (-100, -200, -300)), (0, 0, 3, (0, 0, 0))],
                                anchor=(100, 200, 300))
        self.assertEqual(self.errors(model), [False, True, True, False, False])
        self.assertEqual(model.slots[0].vertex(4)[1], (200, 400, 600))

    def test_error_propagates(self):
        # vertex 1 references entry 5, vertex 2 references 1, 0, 0 with a legal sum
        model = self.fill_group([(5, 0, 0, (0, 0, 0)), (1, 0, 0, (0, 0, 0)), (0, 0, 0, (1, 1, 1)),
                                 (3, 3, 2, (0, 0, 0))])
        self.assertEqual(self.errors(model), [False, True, True, False, True])
        print("\n  decode error: propagation through references")

    def test_hit_rules(self):
        model = self.fill_group([(0, 0, 0, (1, 1, 1)), (7, 0, 0, (0, 0, 0))],
                                triangles=[(0, 1, 0), (0, 3, 1), (1, 2, 0)])
        self.assertFalse(model.hit(0, 0)[0])
        self.assertEqual(model.hit(0, 1), (True, 0))     # vertex index beyond the count
        self.assertEqual(model.hit(0, 2), (True, 0))     # decode error
        self.assertEqual(model.hit(0, 3), (True, 0))     # triangle beyond the count
        self.assertEqual(model.hit(1, 0), (True, 0))     # slot never filled
        print("\n  hit errors: slot, triangle, vertex index, decode")


class PacketCheckTest(unittest.TestCase):

    def cluster(self, slot=2):
        rng = random.Random(33)
        vertices = [(1000 + rng.randint(-50, 50), 2000, 3000 + i) for i in range(30)]
        return Cluster(slot, (float_bits(1.0), float_bits(2.0), float_bits(3.0)), -4,
                       [(0, 1, 2), (27, 28, 29)], vertices=vertices, junk=rng)

    def check(self, beats, cause, slot=2):
        model = Model()
        self.assertEqual(model.fill(self.cluster(slot).beats()), 0)
        self.assertEqual(model.fill(beats), cause)
        self.assertEqual(model.slots[slot].valid, cause == 0)
        if cause:
            self.assertEqual((model.fill_error, model.fill_error_cause), (True, cause))
            self.assertEqual(model.hit(slot, 0), (True, 0))
        return model

    def test_passes(self):
        self.check(self.cluster().beats(), 0)

    def test_format_and_corner(self):
        bad = self.cluster()
        bad.format_code = 0b111
        self.check(bad.beats(), 1)
        for value in (0x7F800000, 0xFF800000, 0x7FC00001):
            bad = self.cluster()
            bad.corner = (float_bits(1.0), float_bits(1.0), value)
            self.check(bad.beats(), 2)
        bad.format_code = 0
        self.check(bad.beats(), 1)
        print("\n  packet checks: format and corner")

    def test_widths(self):
        for width in (0, 3, 17, 31):
            bad = self.cluster()
            bad.widths[3] = (4, width, 4)
            self.check(bad.beats(), 3)

    def test_offsets(self):
        bad = self.cluster()
        bad.offsets[2] -= 1
        self.check(bad.beats(), 4)
        bad = self.cluster()
        bad.offsets[0] = 8
        self.check(bad.beats(), 4)
        bad = self.cluster()
        bad.stream_beats -= 1
        self.check(bad.beats(), 4)
        bad = self.cluster()
        bad.stream_beats += 1
        self.check(bad.beats(), 0)

    def test_first_failing_beat(self):
        bad = self.cluster()
        bad.offsets[1] += 4
        bad.widths[2] = (1, 1, 1)
        self.check(bad.beats(), 4)
        bad = self.cluster()
        bad.widths[1] = (1, 1, 1)
        bad.offsets[2] += 4
        self.check(bad.beats(), 3)
        bad = self.cluster()
        bad.corner = (0x7F800000, 0, 0)
        self.check(bad.beats()[:3], 2)

    def test_unused_groups_ignored(self):
        good = self.cluster()
        beats = good.beats()
        beats[5] |= (0x1F << 84) | (0xFFF << 72)
        beats[9] |= (1 << 56) - 1 << 72
        self.check(beats, 0)

    def test_tlast(self):
        beats = self.cluster().beats()
        self.check(beats[:1], 5)
        self.check(beats[:9], 5)
        self.check(beats[:-1], 5)
        model = self.check(beats + [beats[0]] * 3, 5)
        self.assertEqual(model.fill(beats), 0)
        print("\n  packet checks: early and late tlast")

    def test_sticky_cause(self):
        model = Model()
        bad = self.cluster()
        bad.widths[0] = (2, 4, 4)
        self.assertEqual(model.fill(bad.beats()), 3)
        self.assertEqual(model.fill(self.cluster().beats()[:4]), 5)
        self.assertEqual((model.fill_error_cause, model.fill_error_count), (3, 2))
        model.clear_fill_error()
        self.assertEqual(model.fill(self.cluster().beats()[:4]), 5)
        self.assertEqual(model.fill_error_cause, 5)


class GeneratedCaseTest(unittest.TestCase):

    def test_files_up_to_date(self):
        with tempfile.TemporaryDirectory() as directory:
            gen_cases.main(directory)
            names = sorted(n for n in os.listdir(directory))
            for name in names:
                with open(os.path.join(directory, name)) as fresh, \
                        open(os.path.join(gen_cases.CASES, name)) as committed:
                    self.assertEqual(fresh.read(), committed.read(), name + " differs from a fresh run")
        size = sum(os.path.getsize(os.path.join(gen_cases.CASES, n)) for n in os.listdir(gen_cases.CASES))
        self.assertLess(size, 2 * 1024 * 1024)
        print("  generated cases: %d files match a fresh run, %d bytes" % (len(names), size))

    def test_throughput_cluster(self):
        cluster = gen_cases.base_clusters()[0]
        self.assertEqual((cluster.slot, cluster.vertex_count, len(cluster.triangles)), (0, 64, 64))
        for triangle in cluster.triangles:
            self.assertEqual(len({v % 4 for v in triangle}), 3)


if __name__ == "__main__":
    unittest.main(verbosity=2)
