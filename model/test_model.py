#!/usr/bin/env python3
# ============================================================================
# test_model.py
# Self-checks of the inverse transform reference model
# ============================================================================

import glob
import math
import os
import sys
import tempfile
import unittest
from dataclasses import replace

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import gen_vectors  # noqa: E402
import itx_model as itx  # noqa: E402

CASES = os.path.join(HERE, "..", "tests", "cases")
VECTOR_FILES = ("sizes.hex", "extremes.hex", "sec4x4.hex", "yuv.hex", "tu64.hex", "errors.hex")

# ============================================================================
# Closed forms, written apart from the model
# ============================================================================


def nearest(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def expected_entry(kind, size, k, n):
    if kind == itx.DCT2:
        if k == 0:
            return 32
        return nearest(32 * math.sqrt(2) * math.cos(math.pi * k * (2 * n + 1) / (2 * size)))
    scale = 32 * math.sqrt(2 * size / (size + 0.5))
    if kind == itx.DST7:
        return nearest(scale * math.sin(math.pi * (2 * k + 1) * (n + 1) / (2 * size + 1)))
    return nearest(scale * math.cos(math.pi * (2 * k + 1) * (2 * n + 1) / (4 * size + 2)))


def orthonormal(kind, size, k, n):
    if kind == itx.DCT2:
        weight = math.sqrt(1 / size) if k == 0 else math.sqrt(2 / size)
        return weight * math.cos(math.pi * k * (2 * n + 1) / (2 * size))
    weight = math.sqrt(4 / (2 * size + 1))
    if kind == itx.DST7:
        return weight * math.sin(math.pi * (2 * k + 1) * (n + 1) / (2 * size + 1))
    return weight * math.cos(math.pi * (2 * k + 1) * (2 * n + 1) / (4 * size + 2))


def log2(size):
    return size.bit_length() - 1


# ============================================================================
# Kernel tables
# ============================================================================


class KernelTables(unittest.TestCase):

    def test_every_entry_matches_closed_form(self):
        checked = 0
        for kind, sizes in ((itx.DCT2, (4, 8, 16, 32, 64)), (itx.DST7, (4, 8, 16, 32)),
                            (itx.DCT8, (4, 8, 16, 32))):
            for size in sizes:
                table = itx.kernel(kind, size)
                for k in range(size):
                    for n in range(size):
                        self.assertEqual(table[k][n], expected_entry(kind, size, k, n),
                                         f"{size}-point {kind} T[{k}][{n}]")
                        checked += 1
        self.assertEqual(checked, 5456 + 2 * 1360)

    def test_magnitudes_match_closed_form(self):
        self.assertEqual(len(itx.C), 65)
        for index, value in enumerate(itx.C):
            self.assertEqual(value, nearest(32 * math.sqrt(2) * math.cos(math.pi * index / 128)),
                             f"C[{index}]")
        for size in (4, 8, 16, 32):
            values = itx.S_N[size]
            self.assertEqual(len(values), size + 1)
            scale = 32 * math.sqrt(2 * size / (size + 0.5))
            for index, value in enumerate(values):
                self.assertEqual(value, nearest(scale * math.sin(math.pi * index / (2 * size + 1))),
                                 f"S_{size}[{index}]")

    def test_model_table_check_is_clean(self):
        self.assertEqual(itx.check_tables(), [])

    def test_known_rows(self):
        self.assertEqual(itx.kernel(itx.DCT2, 4),
                         ((32, 32, 32, 32), (42, 17, -17, -42), (32, -32, -32, 32), (17, -42, 42, -17)))
        self.assertEqual(itx.kernel(itx.DST7, 4)[0], (15, 27, 37, 42))
        self.assertEqual(itx.kernel(itx.DCT8, 4)[0], (42, 37, 27, 15))
        self.assertEqual(itx.kernel(itx.DCT2, 8)[1], (44, 38, 25, 9, -9, -25, -38, -44))

    def test_no_long_sine_kernels(self):
        with self.assertRaises(ValueError):
            itx.kernel(itx.DST7, 64)
        with self.assertRaises(ValueError):
            itx.kernel(itx.DCT8, 64)


# ============================================================================
# Kernel selection
# ============================================================================


class Selection(unittest.TestCase):

    def rule(self, ctrl=None, **fields):
        fields.setdefault("log2_w", 3)
        fields.setdefault("log2_h", 3)
        return itx.select_kernels(itx.Descriptor(**fields), ctrl or itx.Control())

    def test_rules_in_order(self):
        every = dict(intra=1, exp=1, exp_h=1, pbt=1, pos=3, parity=1)
        self.assertEqual(self.rule(chroma=1, **every), (2, itx.DCT2, itx.DCT2))
        self.assertEqual(self.rule(log2_w=6, **every), (3, itx.DCT2, itx.DCT2))
        self.assertEqual(self.rule(log2_h=6, **every), (3, itx.DCT2, itx.DCT2))
        self.assertEqual(self.rule(**every), (4, itx.DCT8, itx.DST7))
        self.assertEqual(self.rule(exp=1, exp_v=1), (4, itx.DST7, itx.DCT8))
        self.assertEqual(self.rule(intra=1, parity=1), (6, itx.DST7, itx.DST7))
        self.assertEqual(self.rule(intra=1, parity=0), (7, itx.DCT2, itx.DCT2))
        self.assertEqual(self.rule(), (7, itx.DCT2, itx.DCT2))

    def test_positions(self):
        expected = {0: (itx.DCT8, itx.DCT8), 1: (itx.DST7, itx.DCT8),
                    2: (itx.DCT8, itx.DST7), 3: (itx.DST7, itx.DST7)}
        for position, pair in expected.items():
            self.assertEqual(self.rule(pbt=1, pos=position), (5,) + pair)

    def test_enables(self):
        self.assertEqual(self.rule(itx.Control(exp_en=0), intra=1, exp=1, parity=1)[0], 6)
        self.assertEqual(self.rule(itx.Control(exp_en=0), exp=1, pbt=1)[0], 5)
        self.assertEqual(self.rule(itx.Control(pbt_en=0), pbt=1)[0], 7)
        self.assertEqual(self.rule(pbt=1, intra=1, parity=1)[0], 6)
        self.assertEqual(self.rule(itx.Control(ist_en=0), intra=1, parity=1)[0], 7)

    def test_secondary_conditions(self):
        ctrl = itx.Control()
        for log2_w, log2_h in ((3, 3), (2, 3), (3, 2), (5, 2)):
            size = dict(log2_w=log2_w, log2_h=log2_h)
            self.assertTrue(itx.secondary_applies(itx.Descriptor(intra=1, sec_h=1, **size), ctrl))
            self.assertTrue(itx.secondary_applies(itx.Descriptor(intra=1, sec_v=1, **size), ctrl))
            self.assertFalse(itx.secondary_applies(itx.Descriptor(intra=1, **size), ctrl))
            self.assertFalse(itx.secondary_applies(itx.Descriptor(sec_h=1, sec_v=1, **size), ctrl))
            self.assertFalse(itx.secondary_applies(itx.Descriptor(intra=1, chroma=1, sec_h=1, **size), ctrl))
            self.assertFalse(itx.secondary_applies(itx.Descriptor(intra=1, sec_h=1, **size),
                                                   itx.Control(sec_en=0)))

    def test_no_secondary_on_4x4(self):
        for sec_h, sec_v in ((1, 0), (0, 1), (1, 1)):
            desc = itx.Descriptor(intra=1, sec_h=sec_h, sec_v=sec_v)
            for ctrl in (itx.Control(), itx.Control(sec_en=0)):
                self.assertFalse(itx.secondary_applies(desc, ctrl))
        # A descriptor size outside 2 to 6 is taken as 4 samples.
        self.assertFalse(itx.secondary_applies(itx.Descriptor(log2_w=7, log2_h=1, intra=1, sec_h=1),
                                               itx.Control()))

    def test_intra4_ahead_of_every_rule(self):
        ctrl = itx.Control()
        for sec in range(4):
            for exp in range(2):
                for pbt in range(2):
                    for parity in range(2):
                        rule = self.rule(log2_w=2, log2_h=2, intra=1, sec_h=sec & 1, sec_v=sec >> 1,
                                         exp=exp, exp_h=1, exp_v=parity, pbt=pbt, pos=3, parity=parity)
                        self.assertEqual(rule, (1, itx.INTRA4, itx.INTRA4))
        self.assertEqual(self.rule(itx.Control(exp_en=0, pbt_en=0, ist_en=0), log2_w=2, log2_h=2,
                                   intra=1), (1, itx.INTRA4, itx.INTRA4))
        self.assertEqual(self.rule(log2_w=0, log2_h=7, intra=1, exp=1)[0], 1)

    def test_intra4_conditions(self):
        four = dict(log2_w=2, log2_h=2)
        self.assertEqual(self.rule(itx.Control(sec_en=0), intra=1, parity=1, sec_h=1, **four),
                         (6, itx.DST7, itx.DST7))
        self.assertEqual(self.rule(itx.Control(sec_en=0), intra=1, exp=1, exp_h=1, **four),
                         (4, itx.DCT8, itx.DST7))
        self.assertEqual(self.rule(intra=0, parity=1, sec_h=1, sec_v=1, **four), (7, itx.DCT2, itx.DCT2))
        self.assertEqual(self.rule(intra=0, pbt=1, pos=1, **four), (5, itx.DST7, itx.DCT8))
        self.assertEqual(self.rule(intra=1, chroma=1, sec_h=1, **four), (2, itx.DCT2, itx.DCT2))
        self.assertEqual(self.rule(log2_w=2, log2_h=3, intra=1, parity=1, sec_v=1), (6, itx.DST7, itx.DST7))
        self.assertEqual(self.rule(log2_w=3, log2_h=2, intra=1, parity=0), (7, itx.DCT2, itx.DCT2))

    def test_field_layout(self):
        desc = itx.Descriptor(log2_w=6, log2_h=2, intra=1, chroma=0, sec_h=1, sec_v=0, exp=1,
                              exp_h=0, exp_v=1, pbt=1, pos=2, parity=1)
        self.assertEqual(desc.encode(), 0b1_10_1_1_0_1_0_1_0_1_010_110)
        self.assertEqual(itx.Descriptor.decode(desc.encode()), desc)
        self.assertEqual(itx.Control.decode(itx.CONTROL_RESET), itx.Control())
        self.assertEqual(itx.Control(bd10=1).encode(), 0x1F)

    def test_size_outside_range(self):
        for value in (0, 1, 7):
            desc = itx.Descriptor(log2_w=value, log2_h=4)
            self.assertEqual((desc.width, desc.height), (4, 16))
            self.assertTrue(desc.size_error)
        self.assertFalse(itx.Descriptor(log2_w=6, log2_h=2).size_error)


# ============================================================================
# Arithmetic
# ============================================================================


class Arithmetic(unittest.TestCase):

    def test_dc_gives_flat_block(self):
        for log2_w in range(2, 7):
            for log2_h in range(2, 7):
                for bd10 in (0, 1):
                    desc = itx.Descriptor(log2_w=log2_w, log2_h=log2_h)
                    ctrl = itx.Control(bd10=bd10)
                    coefs = [[0] * desc.coded_width for _ in range(desc.coded_height)]
                    coefs[0][0] = 1000
                    shift = 20 - ctrl.bit_depth
                    level = (32 * 1000 + (1 << (shift - 1))) >> shift
                    result = itx.inverse_transform(desc, ctrl, coefs)
                    self.assertEqual(result, [[level] * desc.width for _ in range(desc.height)])

    def test_dc_levels(self):
        # 1000 gives 8 at 8 bits and 31 at 10 bits.
        desc = itx.Descriptor()
        coefs = [[1000, 0, 0, 0]] + [[0] * 4 for _ in range(3)]
        self.assertEqual(itx.inverse_transform(desc, itx.Control(), coefs)[0][0], 8)
        self.assertEqual(itx.inverse_transform(desc, itx.Control(bd10=1), coefs)[0][0], 31)

    def test_single_coefficient_4x4(self):
        # 2048 leaves the column pass unchanged, so r[n][m] = (2048 T[1][m] + 2048) >> 12.
        desc = itx.Descriptor()
        coefs = [[0, 64 * 32, 0, 0]] + [[0] * 4 for _ in range(3)]
        result = itx.inverse_transform(desc, itx.Control(), coefs)
        row = [(64 * 32 * value + 2048) >> 12 for value in (42, 17, -17, -42)]
        self.assertEqual(result, [row] * 4)

    def test_smooth_block_round_trip(self):
        # The integer DST-VII and DCT-VIII kernels are up to 2% from orthogonal
        # (16 points), so their limits are looser than those of DCT-II.
        limits = {(itx.DCT2, 8): 2, (itx.DCT2, 10): 4, (itx.DST7, 8): 3, (itx.DST7, 10): 12}
        pairs = ((itx.DCT2, itx.DCT2), (itx.DST7, itx.DCT8), (itx.DCT8, itx.DST7))
        for width in (4, 8, 16, 32, 64):
            for height in (4, 8, 16, 32, 64):
                for horizontal, vertical in pairs:
                    if horizontal != itx.DCT2 and 64 in (width, height):
                        continue
                    family = itx.DCT2 if horizontal == itx.DCT2 else itx.DST7
                    for bit_depth in (8, 10):
                        error = self.round_trip(width, height, horizontal, vertical, bit_depth)
                        self.assertLessEqual(error, limits[family, bit_depth],
                                             f"{width}x{height} {horizontal}/{vertical} {bit_depth} bits")

    def round_trip(self, width, height, horizontal, vertical, bit_depth):
        amplitude = 0.35 * (1 << bit_depth)
        block = [[amplitude * (0.6 * math.cos(math.pi * (n + 0.5) / (2 * height))
                               + 0.4 * math.sin(math.pi * (m + 0.5) / width)
                               * math.cos(math.pi * (n + m) / (width + height)))
                  for m in range(width)] for n in range(height)]
        block = [[nearest(value) for value in row] for row in block]

        coded_w = min(width, 32)
        coded_h = min(height, 32)
        scale = (1 << (20 - bit_depth)) / (32 * math.sqrt(width * height))
        horizontal_basis = [[orthonormal(horizontal, width, k, m) for m in range(width)]
                            for k in range(coded_w)]
        vertical_basis = [[orthonormal(vertical, height, k, n) for n in range(height)]
                          for k in range(coded_h)]
        rows = [[sum(horizontal_basis[c][m] * block[n][m] for m in range(width))
                 for c in range(coded_w)] for n in range(height)]
        coefs = [[nearest(scale * sum(vertical_basis[k][n] * rows[n][c] for n in range(height)))
                  for c in range(coded_w)] for k in range(coded_h)]

        exp_h = int(horizontal == itx.DCT8)
        exp_v = int(vertical == itx.DCT8)
        desc = itx.Descriptor(log2_w=log2(width), log2_h=log2(height),
                              exp=int(horizontal != itx.DCT2), exp_h=exp_h, exp_v=exp_v)
        ctrl = itx.Control(bd10=int(bit_depth == 10))
        self.assertEqual(itx.select_kernels(desc, ctrl)[1:], (horizontal, vertical))
        result = itx.inverse_transform(desc, ctrl, coefs)
        return max(abs(result[n][m] - block[n][m]) for n in range(height) for m in range(width))

    def test_column_clip(self):
        # 32767 on the first four rows of a 4-point DCT-II column sums 123 x 32767.
        counts = itx.ClipCounts()
        block = [[32767], [32767], [32767], [32767]]
        result = itx.column_pass(block, itx.DCT2, 4, counts)
        self.assertEqual([row[0] for row in result], [32767, -25599, 25599, 5120])
        self.assertEqual((counts.column_high, counts.column_low), (1, 0))
        block = [[-32768], [-32768], [-32768], [-32768]]
        self.assertEqual(itx.column_pass(block, itx.DCT2, 4)[0][0], -32768)
        self.assertEqual(itx.column_pass([[32767], [0], [0], [0]], itx.DCT2, 4)[0][0], 32767)

    def test_output_clip(self):
        for bit_depth in (8, 10):
            counts = itx.ClipCounts()
            high = itx.row_pass([[32767, 32767, 32767, 32767]], itx.DCT2, 4, bit_depth, counts)
            low = itx.row_pass([[-32768, -32768, -32768, -32768]], itx.DCT2, 4, bit_depth, counts)
            self.assertEqual(high[0][0], (1 << bit_depth) - 1)
            self.assertEqual(low[0][0], -(1 << bit_depth))
            self.assertEqual((counts.output_high, counts.output_low), (1, 1))
        # At 8 bits 32703 gives 255, and 32704 gives 256 before the clip.
        self.assertEqual(itx.row_pass([[32703, 0, 0, 0]], itx.DCT2, 4, 8)[0], [255] * 4)
        counts = itx.ClipCounts()
        self.assertEqual(itx.row_pass([[32704, 0, 0, 0]], itx.DCT2, 4, 8, counts)[0], [255] * 4)
        self.assertEqual(counts.output_high, 4)

    def test_intra4_example(self):
        # Residual beats of the example TU of the kernel's definition, with
        # and without the secondary flags.
        coefs = [[1000, -200, 0, 0], [300, 0, 0, 0], [0] * 4, [0] * 4]
        expected = [[3, 5, 8, 10], [3, 7, 11, 14], [2, 6, 10, 13], [1, 4, 8, 11]]
        ctrl = itx.Control.decode(0x1E)
        for value in (0x10252, 0x10052):
            desc = itx.Descriptor.decode(value)
            self.assertEqual(itx.inverse_transform(desc, ctrl, coefs), expected)
        beats = itx.transform_beats(0x10252, 0x1E, itx.coefficient_beats(coefs))
        self.assertEqual(beats, [itx.pack_samples(row) for row in expected])

    def test_intra4_arithmetic(self):
        matrix = itx.INTRA4_MATRIX
        self.assertEqual(itx.kernel(itx.INTRA4, 4), matrix)
        with self.assertRaises(ValueError):
            itx.kernel(itx.INTRA4, 8)
        coefs = [[-3000, 700, 0, 25], [0, 1200, -90, 0], [511, 0, 0, -2048], [0, 64, 0, 9]]
        desc = itx.Descriptor(intra=1, sec_h=1, sec_v=1)
        for bd10 in (0, 1):
            bit_depth = 10 if bd10 else 8
            column = [[max(-32768, min(32767, (sum(matrix[k][y] * coefs[k][n] for k in range(4)) + 16) >> 5))
                       for n in range(4)] for y in range(4)]
            shift = 22 - bit_depth
            expected = [[max(-(1 << bit_depth), min((1 << bit_depth) - 1,
                                                    (sum(matrix[k][x] * column[y][k] for k in range(4))
                                                     + (1 << (shift - 1))) >> shift))
                         for x in range(4)] for y in range(4)]
            self.assertEqual(itx.inverse_transform(desc, itx.Control(bd10=bd10), coefs), expected)

    def test_intra4_clips(self):
        counts = itx.ClipCounts()
        coefs = [[32767, -32768, 32767, -32768]] * 4
        result = itx.inverse_transform(itx.Descriptor(intra=1), itx.Control(), coefs, counts)
        self.assertGreater(counts.column_high + counts.column_low, 0)
        self.assertTrue(all(-256 <= value <= 255 for row in result for value in row))

    def test_secondary_single_coefficient(self):
        block = [[128, 0, 0, 0]] + [[0] * 4 for _ in range(3)]
        column = [row[0] for row in itx.SECONDARY]
        horizontal = itx.secondary_transform(block, 1, 0)
        self.assertEqual(horizontal[0], column)
        self.assertEqual([row[1:] for row in horizontal[1:]], [[0] * 3] * 3)
        vertical = itx.secondary_transform(block, 0, 1)
        self.assertEqual([row[0] for row in vertical], column)
        both = itx.secondary_transform(block, 1, 1)
        self.assertEqual(both, [[(itx.SECONDARY[i][0] * column[c] + 64) >> 7 for c in range(4)]
                                for i in range(4)])

    def test_secondary_horizontal_first(self):
        block = [[1000, -700, 300, 0], [-500, 250, 0, 90], [0, 120, -60, 0], [40, 0, 0, -30]]
        rows = [[(sum(itx.SECONDARY[i][k] * block[r][k] for k in range(4)) + 64) >> 7
                 for i in range(4)] for r in range(4)]
        both = [[(sum(itx.SECONDARY[i][k] * rows[k][c] for k in range(4)) + 64) >> 7
                 for c in range(4)] for i in range(4)]
        self.assertEqual(itx.secondary_transform(block, 1, 1), both)
        reverse = itx.secondary_transform(itx.secondary_transform(block, 0, 1), 1, 0)
        self.assertNotEqual(reverse, both)

    def test_secondary_only_top_left(self):
        block = [[(r * 8 + c) * 37 - 900 for c in range(8)] for r in range(8)]
        result = itx.secondary_transform(block, 1, 1)
        for r in range(8):
            for c in range(8):
                if r >= 4 or c >= 4:
                    self.assertEqual(result[r][c], block[r][c])

    def test_secondary_clip(self):
        block = [[32767, -32768, 32767, 32767]] + [[0] * 4 for _ in range(3)]
        counts = itx.ClipCounts()
        self.assertEqual(itx.secondary_transform(block, 1, 0, counts)[0][0], 32767)
        self.assertEqual(counts.secondary_high, 1)

    def test_zero_out_region(self):
        desc = itx.Descriptor(log2_w=6, log2_h=6)
        self.assertEqual((desc.coded_width, desc.coded_height), (32, 32))
        with self.assertRaises(ValueError):
            itx.inverse_transform(desc, itx.Control(), [[0] * 64 for _ in range(64)])
        with self.assertRaises(ValueError):
            itx.inverse_transform(itx.Descriptor(), itx.Control(), [[40000, 0, 0, 0]] + [[0] * 4] * 3)

    def test_sixty_four_point_column(self):
        desc = itx.Descriptor(log2_w=2, log2_h=6)
        coefs = [[0] * 4 for _ in range(32)]
        coefs[31][0] = 4096
        column = [(4096 * itx.kernel(itx.DCT2, 64)[31][n] + 16) >> 5 for n in range(64)]
        expected = [[(32 * value + 2048) >> 12] * 4 for value in column]
        self.assertEqual(itx.inverse_transform(desc, itx.Control(), coefs), expected)


# ============================================================================
# Beats, parity and counts
# ============================================================================


class Beats(unittest.TestCase):

    def test_coefficient_order(self):
        coefs = [[r * 8 + c for c in range(8)] for r in range(8)]
        beats = [itx.unpack_samples(word) for word in itx.coefficient_beats(coefs)]
        self.assertEqual(len(beats), 16)
        self.assertEqual(beats[0], [0, 1, 2, 3])
        self.assertEqual(beats[1], [8, 9, 10, 11])
        self.assertEqual(beats[7], [56, 57, 58, 59])
        self.assertEqual(beats[8], [4, 5, 6, 7])
        self.assertEqual(beats[15], [60, 61, 62, 63])
        self.assertEqual(itx.coefficients_from_beats(itx.coefficient_beats(coefs), 8, 8), coefs)

    def test_residual_order(self):
        width, height = 16, 4
        residuals = [[-(r * width + c) for c in range(width)] for r in range(height)]
        beats = itx.residual_beats(residuals)
        for index, word in enumerate(beats):
            row = 4 * index // width
            column = 4 * index % width
            self.assertEqual(itx.unpack_samples(word), residuals[row][column:column + 4])
        self.assertEqual(itx.residuals_from_beats(beats, width, height), residuals)

    def test_sample_packing(self):
        word = itx.pack_samples([1, -1, -32768, 32767])
        self.assertEqual(word, 0x7FFF_8000_FFFF_0001)
        self.assertEqual(itx.unpack_samples(word), [1, -1, -32768, 32767])

    def test_beat_counts(self):
        expected = {(2, 2): (4, 4), (6, 6): (256, 1024), (6, 2): (32, 64), (5, 6): (256, 512),
                    (3, 5): (64, 64)}
        for (log2_w, log2_h), counts in expected.items():
            desc = itx.Descriptor(log2_w=log2_w, log2_h=log2_h)
            self.assertEqual((itx.coefficient_beat_count(desc), itx.residual_beat_count(desc)), counts)

    def test_parity(self):
        self.assertEqual(itx.nonzero_parity([[0, 0], [0, 0]]), 0)
        self.assertEqual(itx.nonzero_parity([[0, -3], [0, 0]]), 1)
        self.assertEqual(itx.nonzero_parity([[5, -3], [0, 1]]), 1)
        self.assertEqual(itx.nonzero_parity([[5, -3], [2, 1]]), 0)


# ============================================================================
# Vector files
# ============================================================================


def check_vector_file(path):
    """Mismatches between a vector file and the model."""
    problems = []
    records = gen_vectors.read_vectors(path)
    for index, record in enumerate(records):
        desc = itx.Descriptor.decode(record["desc"])
        if len(record["coef"]) != itx.coefficient_beat_count(desc):
            problems.append(f"TU {index}: {len(record['coef'])} coefficient beats")
            continue
        if len(record["res"]) != itx.residual_beat_count(desc):
            problems.append(f"TU {index}: {len(record['res'])} residual beats")
            continue
        if record["res_last"] != [0] * (len(record["res"]) - 1) + [1]:
            problems.append(f"TU {index}: res_last misplaced")
        expected = itx.transform_beats(record["desc"], record["ctrl"], record["coef"])
        if expected != record["res"]:
            problems.append(f"TU {index} at line {record['line']}: residuals differ")
    return records, problems


class VectorFiles(unittest.TestCase):

    def test_files_agree_with_model(self):
        for name in VECTOR_FILES:
            path = os.path.join(CASES, name)
            self.assertTrue(os.path.isfile(path), f"{name} is missing")
            with open(path) as handle:
                first = handle.readline()
            self.assertTrue(first.startswith("// Generated by") and gen_vectors.COMMAND in first)
            records, problems = check_vector_file(path)
            self.assertGreater(len(records), 0)
            self.assertEqual(problems, [], name)

    def test_no_other_files(self):
        names = sorted(os.path.basename(path) for path in glob.glob(os.path.join(CASES, "*.hex")))
        self.assertEqual(names, sorted(VECTOR_FILES))

    def test_corrupted_residual_is_found(self):
        path = os.path.join(CASES, "sec4x4.hex")
        with open(path) as handle:
            lines = handle.readlines()
        target = next(index for index, text in enumerate(lines) if text.startswith("03"))
        lines[target] = f"{int(lines[target], 16) ^ 1:032x}\n"
        with tempfile.TemporaryDirectory() as folder:
            copy = os.path.join(folder, "sec4x4.hex")
            with open(copy, "w") as handle:
                handle.writelines(lines)
            _, problems = check_vector_file(copy)
        self.assertEqual(len(problems), 1)

    def test_error_file_counts(self):
        records = gen_vectors.read_vectors(os.path.join(CASES, "errors.hex"))
        parity_errors = 0
        length_errors = 0
        for record in records:
            desc = itx.Descriptor.decode(record["desc"])
            coefs = itx.coefficients_from_beats(record["coef"], desc.coded_width, desc.coded_height)
            parity_errors += itx.nonzero_parity(coefs) != desc.parity
            last = record["coef_last"]
            length_errors += desc.size_error or last != [0] * (len(last) - 1) + [1]
        with open(os.path.join(CASES, "errors.hex")) as handle:
            text = handle.read()
        self.assertIn(f"Totals: {parity_errors} parity errors, {length_errors} length errors", text)
        self.assertGreater(parity_errors, 0)
        self.assertGreater(length_errors, 0)

    def test_yuv_kernels(self):
        luma = None
        records = gen_vectors.read_vectors(os.path.join(CASES, "yuv.hex"))
        for record in records:
            desc = itx.Descriptor.decode(record["desc"])
            ctrl = itx.Control.decode(record["ctrl"])
            pair = itx.select_kernels(desc, ctrl)[1:]
            self.assertEqual(desc.parity, 1)
            if desc.chroma:
                self.assertEqual(replace(desc, chroma=0, log2_w=5, log2_h=5), luma)
                self.assertEqual(pair, (itx.DCT2, itx.DCT2))
                self.assertFalse(itx.secondary_applies(desc, ctrl))
            else:
                luma = desc
                self.assertEqual(pair, (itx.DST7, itx.DST7))
        self.assertEqual(len(records) % 3, 0)

    def test_regeneration_is_exact(self):
        for name, text in gen_vectors.vector_files().items():
            with open(os.path.join(CASES, name), newline="") as handle:
                self.assertEqual(handle.read(), text, f"{name} differs from its generator")


if __name__ == "__main__":
    program = unittest.main(exit=False, verbosity=1)
    result = program.result
    failed = len(result.failures) + len(result.errors)
    print(f"model: {result.testsRun - failed} passed, {failed} failed")
    sys.exit(1 if failed or not result.wasSuccessful() else 0)
