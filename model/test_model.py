#!/usr/bin/env python3
"""Reference model tests"""

import math
import os
import sys
import tempfile
import unittest

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import itx_model as model
from itx_matrices import DCT2, DST7, DCT8, matrix
from itx_model import (Beat, Block, Drain, Gap, SetBitDepth, encode_header,
                       pack16, run_stream, unpack16)

# Largest distance of an integer matrix entry from its scaled basis function.
# The standard's constants were tuned for orthogonality, not rounded, and the
# 4-point DCT-2 value 36 sits 1.36 away from 34.64.
ENTRY_TOLERANCE = 1.5

# Largest entry of M * transpose(M) - 4096 * N * I, as a share of 4096 * N.
ORTHOGONALITY_BOUND = 0.01

SIZES = {DCT2: [4, 8, 16, 32, 64], DST7: [4, 8, 16, 32], DCT8: [4, 8, 16, 32]}


def basis(transform_type, size, k, n):
    """Basis function k at position n, scaled like the integer matrices."""
    if transform_type == DCT2:
        if k == 0:
            return 64.0
        return 64 * math.sqrt(2) * math.cos(math.pi * (2 * n + 1) * k
                                            / (2 * size))
    scale = 128 * math.sqrt(size / (2 * size + 1))
    if transform_type == DST7:
        return scale * math.sin(math.pi * (2 * k + 1) * (n + 1)
                                / (2 * size + 1))
    return scale * math.cos(math.pi * (2 * k + 1) * (2 * n + 1)
                            / (4 * size + 2))


def header(**fields):
    return encode_header(**fields)


def stream_block(first_word, data_words, last=True):
    events = [Beat(1, last and not data_words, first_word)]
    for i, word in enumerate(data_words):
        events.append(Beat(0, last and i == len(data_words) - 1, word))
    return events


class MatrixTests(unittest.TestCase):

    def check_closed_form(self, transform_type):
        for size in SIZES[transform_type]:
            values = matrix(transform_type, size)
            for k in range(size):
                for n in range(size):
                    ideal = basis(transform_type, size, k, n)
                    self.assertLessEqual(
                        abs(values[k][n] - ideal), ENTRY_TOLERANCE,
                        "type %d size %d entry [%d][%d] is %d, basis %.2f"
                        % (transform_type, size, k, n, values[k][n], ideal))

    def test_dct2_closed_form(self):
        self.check_closed_form(DCT2)

    def test_dst7_closed_form(self):
        self.check_closed_form(DST7)

    def test_dct8_closed_form(self):
        self.check_closed_form(DCT8)
        for size in SIZES[DCT8]:
            sine = matrix(DST7, size)
            cosine = matrix(DCT8, size)
            for k in range(size):
                for n in range(size):
                    self.assertEqual(cosine[k][n],
                                     (-1) ** k * sine[k][size - 1 - n])

    def test_orthogonality(self):
        for transform_type, sizes in SIZES.items():
            for size in sizes:
                values = matrix(transform_type, size)
                norm = 4096 * size
                for i in range(size):
                    for j in range(size):
                        product = sum(values[i][n] * values[j][n]
                                      for n in range(size))
                        target = norm if i == j else 0
                        self.assertLessEqual(
                            abs(product - target),
                            ORTHOGONALITY_BOUND * norm,
                            "type %d size %d rows %d and %d give %d"
                            % (transform_type, size, i, j, product))

    def test_known_rows(self):
        # Rows as printed in the standard's matrix tables
        self.assertEqual(matrix(DCT2, 4), [[64, 64, 64, 64],
                                           [83, 36, -36, -83],
                                           [64, -64, -64, 64],
                                           [36, -83, 83, -36]])
        self.assertEqual(matrix(DST7, 4), [[29, 55, 74, 84],
                                           [74, 74, 0, -74],
                                           [84, -29, -74, 55],
                                           [55, -84, 74, -29]])
        self.assertEqual(matrix(DCT8, 4), [[84, 74, 55, 29],
                                           [74, 0, -74, -74],
                                           [55, -74, -29, 84],
                                           [29, -74, 84, -55]])
        self.assertEqual(matrix(DCT2, 8)[1],
                         [89, 75, 50, 18, -18, -50, -75, -89])
        self.assertEqual(matrix(DCT2, 8)[3],
                         [75, -18, -89, -50, 50, 89, 18, -75])
        self.assertEqual(matrix(DST7, 8)[1],
                         [46, 78, 86, 71, 32, -17, -60, -85])
        self.assertEqual(matrix(DCT2, 16)[1][:8],
                         [90, 87, 80, 70, 57, 43, 25, 9])
        self.assertEqual(matrix(DCT2, 32)[1][:16],
                         [90, 90, 88, 85, 82, 78, 73, 67,
                          61, 54, 46, 38, 31, 22, 13, 4])
        self.assertEqual(matrix(DCT2, 64)[1][:8],
                         [90, 90, 90, 89, 88, 87, 86, 84])
        self.assertEqual(matrix(DCT2, 64)[32][:4], [64, -64, -64, 64])


# Type resolver cases: header fields, then trTypeHor, trTypeVer,
# ApplyLfnstFlag, nonZeroW, nonZeroH.
INTRA_EXPLICIT = dict(intra=1, mts_en=1, mts_intra_en=1)
INTRA_IMPLICIT = dict(intra=1, mts_en=1, mts_intra_en=0)
RESOLVER_CASES = [
    # chroma always DCT-2
    (dict(log2_w=4, log2_h=3, cidx=1, mts_idx=4, **INTRA_EXPLICIT),
     (DCT2, DCT2, 0, 16, 8)),
    (dict(log2_w=3, log2_h=3, cidx=2, **INTRA_IMPLICIT),
     (DCT2, DCT2, 0, 8, 8)),
    # ISP with LFNST forces DCT-2
    (dict(log2_w=4, log2_h=3, isp=1, lfnst_idx=1, **INTRA_IMPLICIT),
     (DCT2, DCT2, 1, 8, 8)),
    (dict(log2_w=2, log2_h=4, isp=2, lfnst_idx=2, mts_idx=1,
          **INTRA_EXPLICIT), (DCT2, DCT2, 1, 4, 4)),
    # implicit through ISP, even with explicit intra MTS enabled
    (dict(log2_w=3, log2_h=4, isp=2, **INTRA_EXPLICIT),
     (DST7, DST7, 0, 8, 16)),
    (dict(log2_w=5, log2_h=3, isp=1, mts_idx=4, **INTRA_EXPLICIT),
     (DCT2, DST7, 0, 32, 8)),
    # implicit through SBT
    (dict(log2_w=4, log2_h=5, sbt=1, sbt_hor=0, sbt_pos=0, mts_en=1),
     (DCT8, DST7, 0, 16, 16)),
    (dict(log2_w=4, log2_h=5, sbt=1, sbt_hor=0, sbt_pos=1, mts_en=1),
     (DST7, DST7, 0, 16, 16)),
    (dict(log2_w=5, log2_h=4, sbt=1, sbt_hor=1, sbt_pos=0, mts_en=1),
     (DST7, DCT8, 0, 16, 16)),
    (dict(log2_w=3, log2_h=2, sbt=1, sbt_hor=1, sbt_pos=1, mts_en=1),
     (DST7, DST7, 0, 8, 4)),
    # SBT on a 64 side is not implicit, so mts_idx decides
    (dict(log2_w=6, log2_h=4, sbt=1, mts_en=1, mts_idx=0),
     (DCT2, DCT2, 0, 32, 16)),
    # SBT needs sps_mts_enabled_flag
    (dict(log2_w=4, log2_h=4, sbt=1, mts_en=0), (DCT2, DCT2, 0, 16, 16)),
    # implicit for intra without explicit intra MTS
    (dict(log2_w=2, log2_h=5, **INTRA_IMPLICIT), (DST7, DCT2, 0, 4, 32)),
    (dict(log2_w=4, log2_h=2, **INTRA_IMPLICIT), (DST7, DST7, 0, 16, 4)),
    (dict(log2_w=6, log2_h=6, **INTRA_IMPLICIT), (DCT2, DCT2, 0, 32, 32)),
    (dict(log2_w=6, log2_h=3, **INTRA_IMPLICIT), (DCT2, DST7, 0, 32, 8)),
    # MIP or LFNST turn implicit off, mts_idx then decides
    (dict(log2_w=3, log2_h=3, mip=1, mts_idx=0, **INTRA_IMPLICIT),
     (DCT2, DCT2, 0, 8, 8)),
    (dict(log2_w=3, log2_h=3, mip=1, mts_idx=2, **INTRA_IMPLICIT),
     (DCT8, DST7, 0, 8, 8)),
    (dict(log2_w=4, log2_h=4, lfnst_idx=1, **INTRA_IMPLICIT),
     (DCT2, DCT2, 1, 8, 8)),
    # inter without SBT is never implicit
    (dict(log2_w=3, log2_h=3, intra=0, mts_en=1, mts_idx=3),
     (DST7, DCT8, 0, 8, 8)),
    (dict(log2_w=5, log2_h=5, intra=0, mts_en=1, mts_inter_en=1, mts_idx=1),
     (DST7, DST7, 0, 16, 16)),
    # explicit table
    (dict(log2_w=3, log2_h=4, mts_idx=0, **INTRA_EXPLICIT),
     (DCT2, DCT2, 0, 8, 16)),
    (dict(log2_w=3, log2_h=4, mts_idx=1, **INTRA_EXPLICIT),
     (DST7, DST7, 0, 8, 16)),
    (dict(log2_w=3, log2_h=4, mts_idx=2, **INTRA_EXPLICIT),
     (DCT8, DST7, 0, 8, 16)),
    (dict(log2_w=3, log2_h=4, mts_idx=3, **INTRA_EXPLICIT),
     (DST7, DCT8, 0, 8, 16)),
    (dict(log2_w=5, log2_h=5, mts_idx=4, **INTRA_EXPLICIT),
     (DCT8, DCT8, 0, 16, 16)),
    # without sps_mts_enabled_flag ISP is not implicit
    (dict(log2_w=3, log2_h=3, intra=1, isp=1, mts_en=0),
     (DCT2, DCT2, 0, 8, 8)),
    # LFNST by tree type and colour component
    (dict(log2_w=5, log2_h=5, cidx=1, tree_type=0, lfnst_idx=1, intra=1),
     (DCT2, DCT2, 0, 32, 32)),
    (dict(log2_w=5, log2_h=5, cidx=1, tree_type=2, lfnst_idx=1, intra=1),
     (DCT2, DCT2, 1, 8, 8)),
    (dict(log2_w=3, log2_h=5, cidx=0, tree_type=1, lfnst_idx=2, intra=1),
     (DCT2, DCT2, 1, 8, 8)),
    (dict(log2_w=2, log2_h=6, lfnst_idx=1, intra=1), (DCT2, DCT2, 1, 4, 4)),
    (dict(log2_w=6, log2_h=2, lfnst_idx=2, intra=1), (DCT2, DCT2, 1, 4, 4)),
    (dict(log2_w=2, log2_h=2, lfnst_idx=1, intra=1), (DCT2, DCT2, 1, 4, 4)),
    (dict(log2_w=3, log2_h=3, lfnst_idx=1, intra=1), (DCT2, DCT2, 1, 8, 8)),
    # the zero-out sizes without LFNST
    (dict(log2_w=6, log2_h=6), (DCT2, DCT2, 0, 32, 32)),
    (dict(log2_w=5, log2_h=6), (DCT2, DCT2, 0, 32, 32)),
]


class ResolverTests(unittest.TestCase):

    def test_type_resolver_table(self):
        for fields, expected in RESOLVER_CASES:
            block = Block(header(**fields), 8)
            got = (block.type_hor, block.type_ver, block.apply_lfnst,
                   block.nonzero_w, block.nonzero_h)
            self.assertEqual(got, expected, "header %r" % fields)
            self.assertFalse(block.err_header, "header %r" % fields)

    def test_inter_enable_ignored(self):
        for fields, _ in RESOLVER_CASES:
            plain = Block(header(**dict(fields, mts_inter_en=0)), 8)
            other = Block(header(**dict(fields, mts_inter_en=1)), 8)
            self.assertEqual(plain.output_header(), other.output_header())

    def test_substitutes(self):
        cases = [
            (dict(log2_w=7, log2_h=2), dict(log2_w=6, log2_h=2)),
            (dict(log2_w=0, log2_h=3), dict(log2_w=2, log2_h=3)),
            (dict(log2_w=1, log2_h=3), dict(log2_w=2, log2_h=3)),
            (dict(log2_w=2, log2_h=7), dict(log2_w=2, log2_h=6)),
            (dict(log2_w=3, log2_h=0), dict(log2_w=3, log2_h=2)),
            (dict(log2_w=3, log2_h=1), dict(log2_w=3, log2_h=2)),
            (dict(cidx=3, mts_idx=1, mts_en=1), dict(cidx=2, mts_idx=1,
                                                     mts_en=1)),
            (dict(tree_type=3, cidx=1, lfnst_idx=1),
             dict(tree_type=0, cidx=1, lfnst_idx=1)),
            (dict(isp=3, intra=1, mts_en=1, mts_intra_en=1),
             dict(isp=0, intra=1, mts_en=1, mts_intra_en=1)),
            (dict(lfnst_idx=3, intra=1), dict(lfnst_idx=0, intra=1)),
            (dict(mts_idx=5, mts_en=1), dict(mts_idx=0, mts_en=1)),
            (dict(mts_idx=6, mts_en=1), dict(mts_idx=0, mts_en=1)),
            (dict(mts_idx=7, mts_en=1), dict(mts_idx=0, mts_en=1)),
        ]
        error_bits = (1 << model.OUT_ERROR) | (1 << model.OUT_ERR_HEADER)
        for illegal, legal in cases:
            wrong = Block(header(**illegal), 8)
            right = Block(header(**legal), 8)
            self.assertTrue(wrong.err_header, "header %r" % illegal)
            self.assertFalse(right.err_header, "header %r" % legal)
            self.assertEqual(wrong.output_header(),
                             right.output_header() | error_bits,
                             "header %r" % illegal)
            self.assertEqual(wrong.expected_beats, right.expected_beats)

    def test_sixty_four_sample_rule(self):
        cases = [
            (dict(log2_w=6, log2_h=3, mts_idx=1, mts_en=1), DCT2, DST7, 32, 8),
            (dict(log2_w=3, log2_h=6, mts_idx=2, mts_en=1), DCT8, DCT2, 8, 32),
            (dict(log2_w=6, log2_h=6, mts_idx=4, mts_en=1), DCT2, DCT2, 32,
             32),
            # a code substitute first makes the side 64
            (dict(log2_w=7, log2_h=2, mts_idx=3, mts_en=1), DCT2, DCT8, 32, 4),
            # SBT on an intra header is implicit through the intra rule
            (dict(log2_w=6, log2_h=3, sbt=1, **INTRA_IMPLICIT), DCT2, DST7, 32,
             8),
        ]
        for fields, hor, ver, width, height in cases:
            block = Block(header(**fields), 8)
            self.assertTrue(block.err_header, "header %r" % fields)
            self.assertEqual((block.type_hor, block.type_ver,
                              block.nonzero_w, block.nonzero_h),
                             (hor, ver, width, height), "header %r" % fields)


class TransformTests(unittest.TestCase):

    def test_dc_only(self):
        for log2_w in range(2, 7):
            for log2_h in range(2, 7):
                for bit_depth in (8, 10):
                    for dc in (1000, -32768, 32767, 77):
                        block = Block(header(log2_w=log2_w, log2_h=log2_h),
                                      bit_depth)
                        coef = [[0] * block.width for _ in range(block.height)]
                        coef[0][0] = dc
                        residual = model.inverse_transform(
                            coef, DCT2, DCT2, block.nonzero_w,
                            block.nonzero_h, bit_depth)
                        middle = (64 * dc + 64) >> 7
                        shift = 20 - bit_depth
                        flat = (64 * middle + (1 << (shift - 1))) >> shift
                        for row in residual:
                            self.assertEqual(row, [flat] * block.width)

        # worked values, then rounding boundaries of both passes
        worked = [(1000, 8, 8), (1000, 10, 31), (63, 8, 1), (61, 8, 0),
                  (15, 10, 1), (13, 10, 0), (-66, 8, -1), (-65, 8, 0)]
        for dc, bit_depth, flat in worked:
            coef = [[dc, 0, 0, 0]] + [[0] * 4 for _ in range(3)]
            self.assertEqual(
                model.inverse_transform(coef, DCT2, DCT2, 4, 4, bit_depth),
                [[flat] * 4] * 4, "DC %d at %d bits" % (dc, bit_depth))

    def test_dst7_single_coefficient(self):
        # 1024 at k = 0 both ways: pass 1 gives 232, 440, 592, 672 down the
        # column, and pass 2 multiplies each by 29, 55, 74, 84 again.
        coef = [[1024, 0, 0, 0]] + [[0] * 4 for _ in range(3)]
        expected = [[2, 3, 4, 5], [3, 6, 8, 9], [4, 8, 11, 12],
                    [5, 9, 12, 14]]
        self.assertEqual(model.inverse_transform(coef, DST7, DST7, 4, 4, 8),
                         expected)

        # DCT-8 mirrors it in both directions
        mirrored = [row[::-1] for row in expected[::-1]]
        self.assertEqual(model.inverse_transform(coef, DCT8, DCT8, 4, 4, 8),
                         mirrored)

    def test_first_pass_clip(self):
        # With every coefficient at 32767 the column sums of the 4-point
        # DCT-2 are 247, -47, 47 and 9, so row 0 clips in pass 1.
        sums = [247, -47, 47, 9]
        coef = [[32767] * 4 for _ in range(4)]
        middle = [max(-32768, min(32767, (s * 32767 + 64) >> 7)) for s in sums]
        self.assertEqual(middle, [32767, -12032, 12032, 2304])
        expected = [[(g * s + 2048) >> 12 for s in sums] for g in middle]
        self.assertEqual(model.inverse_transform(coef, DCT2, DCT2, 4, 4, 8),
                         expected)

    def test_second_pass_clip(self):
        for value in (32767, -32768):
            coef = [[value] * 32 for _ in range(32)]
            residual = model.inverse_transform(coef, DCT2, DCT2, 32, 32, 10)
            samples = [v for row in residual for v in row]
            self.assertEqual(samples[0], 32767 if value > 0 else -32768)
            self.assertTrue(all(-32768 <= v <= 32767 for v in samples))

    def test_against_floating_point(self):
        rng = gen_cases.Random(5)
        for trial in range(60):
            width = 4 << rng.below(4)
            height = 4 << rng.below(4)
            type_hor = rng.below(3)
            type_ver = rng.below(3)
            bit_depth = rng.choice([8, 10])
            nonzero_w = min(width, 16 if type_hor else 32)
            nonzero_h = min(height, 16 if type_ver else 32)
            coef = [[0] * width for _ in range(height)]
            for y in range(nonzero_h):
                for x in range(nonzero_w):
                    coef[y][x] = (rng.below(6001) - 3000) // (1 + x + y)
            residual = model.inverse_transform(coef, type_hor, type_ver,
                                               nonzero_w, nonzero_h,
                                               bit_depth)

            # ideal transform with the same scaling
            middle = [[sum(basis(type_ver, height, k, y) * coef[k][x]
                           for k in range(nonzero_h)) / 128
                       for x in range(nonzero_w)] for y in range(height)]
            ideal = [[sum(basis(type_hor, width, k, x) * middle[y][k]
                          for k in range(nonzero_w)) / (1 << (20 - bit_depth))
                      for x in range(width)] for y in range(height)]
            peak = max(abs(v) for row in ideal for v in row)
            for y in range(height):
                for x in range(width):
                    self.assertLessEqual(
                        abs(residual[y][x] - ideal[y][x]), 1 + 0.04 * peak,
                        "trial %d %dx%d types %d/%d at (%d, %d)"
                        % (trial, width, height, type_hor, type_ver, x, y))


class StreamTests(unittest.TestCase):

    def test_beat_layout(self):
        # 8x8 DCT-2, two beats a column
        word = header(log2_w=3, log2_h=3, tag=0xBEEF)
        data = [pack16([b * 4 + i for i in range(4)]) for b in range(16)]
        result = run_stream(stream_block(word, data))
        block = result.blocks[0]
        coef = block.coefficients()
        self.assertEqual(coef[0][0], 0)
        self.assertEqual(coef[5][0], 5)
        self.assertEqual(coef[0][1], 8)
        self.assertEqual(coef[7][3], 31)
        self.assertEqual(coef[4][7], 60)

        # check the header and the two-beat rows
        self.assertEqual(len(result.beats), 17)
        self.assertEqual([last for last, _ in result.beats], [0] * 16 + [1])
        residual = model.inverse_transform(coef, DCT2, DCT2, 8, 8, 8)
        self.assertEqual(unpack16(result.beats[1][1]), residual[0][0:4])
        self.assertEqual(unpack16(result.beats[2][1]), residual[0][4:8])
        self.assertEqual(unpack16(result.beats[3][1]), residual[1][0:4])

    def test_output_header_layout(self):
        word = header(log2_w=5, log2_h=3, mts_idx=2, intra=1, mts_en=1,
                      mts_intra_en=1, tag=0x1234)
        result = run_stream([SetBitDepth(10)] + stream_block(word, []))
        self.assertEqual(result.beats[0][1],
                         0x1234 | 5 << 16 | 3 << 20 | 2 << 24 | 1 << 26
                         | 1 << 29 | 1 << 32 | 1 << 34)

        word = header(log2_w=2, log2_h=3, lfnst_idx=1, intra=1, tag=0xFFFF)
        result = run_stream(stream_block(word, [0] * 4))
        self.assertEqual(result.beats[0][1], 0xFFFF | 2 << 16 | 3 << 20
                         | 1 << 28)

        # reserved input bits are ignored
        for fields, _ in RESOLVER_CASES:
            plain = Block(header(**fields), 8)
            noisy = Block(header(reserved=model.HEADER_RESERVED_MASK,
                                 **fields), 8)
            self.assertEqual(plain.output_header(), noisy.output_header())

    def test_framing(self):
        small = header(log2_w=2, log2_h=2, tag=1)
        large = header(log2_w=3, log2_h=3, tag=2)
        beats4 = [pack16([100, 0, 0, 0])] * 4
        beats16 = [pack16([0, 50, 0, 0])] * 16
        short = 1 << model.OUT_ERROR | 1 << model.OUT_ERR_SHORT
        long = 1 << model.OUT_ERROR | 1 << model.OUT_ERR_LONG

        def flags(result):
            return [block.output_header() >> 32 << 32
                    for block in result.blocks]

        # end a block without coef_last at the next header
        events = stream_block(small, beats4, last=False) + \
            stream_block(large, beats16)
        result = run_stream(events)
        self.assertEqual(flags(result), [0, 0])
        self.assertEqual(len(result.beats), 5 + 17)

        # early coef_last
        result = run_stream(stream_block(large, beats16[:9]))
        self.assertEqual(flags(result), [short])
        self.assertEqual(len(result.blocks[0].beats), 9)

        # short block ended by the next header
        result = run_stream(stream_block(large, beats16[:3], last=False)
                            + stream_block(small, beats4))
        self.assertEqual(flags(result), [short, 0])

        # late coef_last drops the extra beats
        result = run_stream(stream_block(small, beats4 + [pack16([9] * 4)]))
        self.assertEqual(flags(result), [long])
        self.assertEqual(result.blocks[0].beats, beats4)

        # long block ended by the next header
        result = run_stream(stream_block(small, beats4 * 2, last=False)
                            + stream_block(small, beats4))
        self.assertEqual(flags(result), [long, 0])

        # beats outside a block only reach IRQ_STATUS
        events = [Beat(0, 0, 5), Beat(0, 1, 6)] + stream_block(small, beats4)
        events += [Beat(0, 0, 7), Beat(0, 1, 8)] + stream_block(small, beats4)
        result = run_stream(events)
        self.assertEqual(flags(result), [0, 0])
        self.assertEqual(result.dropped_outside, 4)
        self.assertEqual(result.irq_status,
                         model.IRQ_BLOCK_DONE | model.IRQ_ERR_LONG)

        # drop the beats after a header-only block
        events = [Beat(1, 1, large), Beat(0, 0, 7), Beat(0, 0, 8)]
        result = run_stream(events + stream_block(small, beats4))
        self.assertEqual(flags(result), [short, 0])
        self.assertEqual([word for _, word in result.beats[1:17]], [0] * 16)
        self.assertEqual(result.dropped_outside, 2)

        # four beats, a gap, then a fifth with coef_last
        events = stream_block(small, beats4, last=False)
        events += [Gap(50), Beat(0, 1, pack16([1] * 4))]
        result = run_stream(events)
        self.assertEqual(flags(result), [long])

        # a block that never ends is not output
        result = run_stream(stream_block(small, beats4)
                            + stream_block(large, beats16, last=False))
        self.assertEqual(len(result.blocks), 1)
        self.assertIsNotNone(result.open_block)
        self.assertEqual(result.blocks_in, 2)

    def test_bit_depth_per_block(self):
        word = header(log2_w=2, log2_h=2)
        data = [pack16([20000, -3000, 0, 0])] * 4

        # a change between header and data does not reach the block
        events = [SetBitDepth(8), Beat(1, 0, word), SetBitDepth(10)]
        events += [Beat(0, i == 3, data[i]) for i in range(4)]
        events += stream_block(word, data)
        result = run_stream(events)
        self.assertEqual([block.bit_depth for block in result.blocks], [8, 10])
        self.assertEqual(result.beats[0][1] >> model.OUT_DEPTH & 1, 0)
        self.assertEqual(result.beats[5][1] >> model.OUT_DEPTH & 1, 1)

        # ten-bit output is four times the eight-bit one before rounding
        eight = [unpack16(w) for _, w in result.beats[1:5]]
        ten = [unpack16(w) for _, w in result.beats[6:10]]
        for row8, row10 in zip(eight, ten):
            for a, b in zip(row8, row10):
                self.assertLessEqual(abs(4 * a - b), 4)

        # timing events change nothing
        plain = run_stream(stream_block(word, data))
        timed = run_stream([Gap(5)] + stream_block(word, data)[:2] + [Drain()]
                           + stream_block(word, data)[2:])
        self.assertEqual(plain.beats, timed.beats)


class ErrBlockTests(unittest.TestCase):
    """ERR_BLOCK after a stream, each case worked by hand."""

    SHORT = model.IRQ_ERR_SHORT
    LONG = model.IRQ_ERR_LONG
    HEADER = model.IRQ_ERR_HEADER

    def word(self, kinds, number, log2_w, log2_h):
        return model.err_block_word(kinds, number, log2_w, log2_h)

    def zeros(self, count):
        return [0] * count

    def test_field_layout(self):
        self.assertEqual(model.err_block_word(0, 0, 0, 0), 0x0000_0001)
        self.assertEqual(self.word(self.SHORT, 4, 3, 3), 0x0004_0335)
        self.assertEqual(self.word(self.HEADER | self.SHORT | self.LONG,
                                   0xFFFF, 7, 7), 0xFFFF_077F)
        # BLOCK keeps the low 16 bits of the count
        self.assertEqual(self.word(self.LONG, 0x1_0002, 2, 2), 0x0002_0229)

    def test_no_error(self):
        small = header(log2_w=2, log2_h=2)
        result = run_stream(stream_block(small, self.zeros(4))
                            + stream_block(small, self.zeros(4), last=False)
                            + stream_block(small, self.zeros(4)))
        self.assertEqual(result.err_block, 0)
        self.assertEqual(result.error_cycles, [])

    def test_end_errors_take_the_ending_block(self):
        small = header(log2_w=2, log2_h=2)
        large = header(log2_w=3, log2_h=3)

        # early coef_last on block 2, 8x8
        result = run_stream(stream_block(small, self.zeros(4))
                            + stream_block(large, self.zeros(5)))
        self.assertEqual(result.err_block, self.word(self.SHORT, 2, 3, 3))

        # late coef_last on block 1, 4x8
        tall = header(log2_w=2, log2_h=3)
        result = run_stream(stream_block(tall, self.zeros(10))
                            + stream_block(small, self.zeros(4)))
        self.assertEqual(result.err_block, self.word(self.LONG, 1, 2, 3))

        # short block 1 ended by the header of block 2
        wide = header(log2_w=3, log2_h=2)
        result = run_stream(stream_block(wide, self.zeros(3), last=False)
                            + stream_block(small, self.zeros(4)))
        self.assertEqual(result.err_block, self.word(self.SHORT, 1, 3, 2))

    def test_two_errors_in_one_cycle(self):
        small = header(log2_w=2, log2_h=2)
        wide = header(log2_w=3, log2_h=2)
        zero_width = header(log2_w=0, log2_h=2)

        # a header with a substitute ends short block 2: both kinds, block 2
        result = run_stream(stream_block(small, self.zeros(4))
                            + stream_block(wide, self.zeros(3), last=False)
                            + stream_block(zero_width, self.zeros(4)))
        self.assertEqual(result.err_block,
                         self.word(self.SHORT | self.HEADER, 2, 3, 2))
        self.assertEqual(len(result.error_cycles), 1)

        # the same with a long block 1 and a height code of 1
        result = run_stream(stream_block(small, self.zeros(6), last=False)
                            + stream_block(header(log2_w=2, log2_h=1),
                                           self.zeros(4)))
        self.assertEqual(result.err_block,
                         self.word(self.LONG | self.HEADER, 1, 2, 2))

    def test_header_error_takes_its_own_block(self):
        small = header(log2_w=2, log2_h=2)

        # the size is the code as received, 7, not the substitute 6
        result = run_stream(stream_block(small, self.zeros(4), last=False)
                            + stream_block(header(log2_w=7, log2_h=2),
                                           self.zeros(32)))
        self.assertEqual(result.err_block, self.word(self.HEADER, 2, 7, 2))

        # a field substitute leaves the size codes as they are
        result = run_stream(stream_block(header(log2_w=3, log2_h=4, cidx=3),
                                         self.zeros(32)))
        self.assertEqual(result.err_block, self.word(self.HEADER, 1, 3, 4))

    def test_header_only_blocks(self):
        small = header(log2_w=2, log2_h=2)

        # no block open: ERR_SHORT in the header's cycle, its own block
        result = run_stream(stream_block(small, self.zeros(4))
                            + [Beat(1, 1, header(log2_w=3, log2_h=2))])
        self.assertEqual(result.err_block, self.word(self.SHORT, 2, 3, 2))

        result = run_stream([Beat(1, 1, header(log2_w=1, log2_h=6))])
        self.assertEqual(result.err_block,
                         self.word(self.SHORT | self.HEADER, 1, 1, 6))

        # inside a complete block: its own ERR_SHORT one cycle later
        result = run_stream(stream_block(small, self.zeros(4), last=False)
                            + [Beat(1, 1, header(log2_w=2, log2_h=3))])
        self.assertEqual(result.err_block, self.word(self.SHORT, 2, 2, 3))

        # with a substitute inside a complete block, ERR_HEADER comes first
        # and the late ERR_SHORT is a cycle of its own
        result = run_stream(stream_block(small, self.zeros(4), last=False)
                            + [Beat(1, 1, header(log2_w=0, log2_h=0))])
        self.assertEqual(result.err_block, self.word(self.HEADER, 2, 0, 0))
        self.assertEqual(result.error_cycles,
                         [self.word(self.HEADER, 2, 0, 0),
                          self.word(self.SHORT, 2, 0, 0)])

        # inside a short block: the open block's ERR_SHORT is captured
        result = run_stream(stream_block(header(log2_w=3, log2_h=3),
                                         self.zeros(3), last=False)
                            + [Beat(1, 1, small)])
        self.assertEqual(result.err_block, self.word(self.SHORT, 1, 3, 3))
        self.assertEqual(len(result.error_cycles), 2)

        # with a substitute inside a long block
        result = run_stream(stream_block(small, self.zeros(5), last=False)
                            + [Beat(1, 1, header(log2_w=7, log2_h=7))])
        self.assertEqual(result.err_block,
                         self.word(self.LONG | self.HEADER, 1, 2, 2))

    def test_beats_outside_blocks(self):
        small = header(log2_w=2, log2_h=2)
        outside = [Beat(0, 0, 1), Beat(0, 1, 2)]

        # ERR_LONG in IRQ_STATUS only
        result = run_stream(outside)
        self.assertEqual(result.err_block, 0)
        self.assertEqual(result.irq_status, model.IRQ_ERR_LONG)

        # they neither capture nor disturb a later capture
        events = outside + stream_block(small, self.zeros(4)) + outside
        events += [Beat(1, 1, header(log2_w=0, log2_h=0))] + outside
        result = run_stream(events)
        self.assertEqual(result.err_block,
                         self.word(self.SHORT | self.HEADER, 2, 0, 0))
        self.assertEqual(len(result.error_cycles), 1)

    def test_first_error_is_kept(self):
        small = header(log2_w=2, log2_h=2)
        events = stream_block(small, self.zeros(2))
        events += stream_block(header(log2_w=7, log2_h=2), self.zeros(40))
        result = run_stream(events)
        self.assertEqual(result.err_block, self.word(self.SHORT, 1, 2, 2))
        self.assertEqual(result.error_cycles[1:],
                         [self.word(self.HEADER, 2, 7, 2),
                          self.word(self.LONG, 2, 7, 2)])

    def test_error_set(self):
        # block 3 of the error set, an 8x8 block with 10 of 16 beats, is the
        # first error, with BLOCKS_IN at 4
        events, _ = read_input(os.path.join(gen_cases.CASES, "errors.in.hex"))
        result = run_stream(events)
        self.assertEqual(result.err_block, 0x0004_0335)

        # after the only drain point the first error is the surplus beat of
        # block 73, a 4x4 block
        drain = [i for i, event in enumerate(events)
                 if isinstance(event, Drain)][0]
        before = run_stream(events[:drain])
        self.assertEqual(result.error_cycles[len(before.error_cycles)],
                         self.word(self.LONG, 73, 2, 2))


class GeneratorTests(unittest.TestCase):

    def test_deterministic(self):
        with tempfile.TemporaryDirectory() as first, \
                tempfile.TemporaryDirectory() as second:
            gen_cases.generate(first, quiet=True)
            gen_cases.generate(second, quiet=True)
            self.assertEqual(gen_cases.compare(first, second), [])
            self.assertTrue(os.path.isdir(gen_cases.CASES),
                            "%s is missing" % gen_cases.CASES)
            self.assertEqual(gen_cases.compare(gen_cases.CASES, first), [],
                             "committed vectors differ from the generator")

    def test_vector_files(self):
        names = sorted(name[:-7] for name in os.listdir(gen_cases.CASES)
                       if name.endswith(".in.hex"))
        self.assertEqual(names, sorted(["short", "workload", "alternating",
                                        "sizes", "random1", "random2",
                                        "random3", "lfnst", "errors",
                                        "drain"]))
        for name in names:
            events, drains = read_input(os.path.join(gen_cases.CASES,
                                                      name + ".in.hex"))
            expected = read_output(os.path.join(gen_cases.CASES,
                                                name + ".out.hex"))
            self.assertIsInstance(events[0], SetBitDepth, name)
            result = run_stream(events)
            self.assertEqual(result.beats, expected, name)
            self.assertIsNone(result.open_block, name)
            self.assertEqual(drains, result.drain_marks, name)


def read_words(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if lines[0] != "// " + gen_cases.BANNER:
        raise AssertionError("%s: no generator line" % path)
    words = []
    for number, line in enumerate(lines[1:], 2):
        if len(line) != 17:
            raise AssertionError("%s:%d: not 17 hex digits" % (path, number))
        words.append((int(line[0], 16), int(line[1:], 16)))
    if words[-1] != (gen_cases.FLAG_END, 0):
        raise AssertionError("%s: no end word" % path)
    if any(flags & gen_cases.FLAG_END for flags, _ in words[:-1]):
        raise AssertionError("%s: end word before the end" % path)
    return words[:-1]


def read_input(path):
    events = []
    drains = []
    for flags, data in read_words(path):
        if flags & gen_cases.FLAG_CONTROL:
            if flags != gen_cases.FLAG_CONTROL:
                raise AssertionError("%s: control word with beat flags" % path)
            opcode = data & 0xFF
            if opcode == gen_cases.OP_BIT_DEPTH:
                events.append(SetBitDepth(10 if data >> 8 & 1 else 8))
            elif opcode == gen_cases.OP_GAP:
                events.append(Gap(data >> 16 & 0xFFFF))
            elif opcode == gen_cases.OP_DRAIN:
                events.append(Drain())
                drains.append(data >> 32)
            else:
                raise AssertionError("%s: opcode %d" % (path, opcode))
        else:
            events.append(Beat(flags & 1, flags >> 1 & 1, data))
    return events, drains


def read_output(path):
    beats = []
    for flags, data in read_words(path):
        if flags & ~gen_cases.FLAG_LAST:
            raise AssertionError("%s: output flags %x" % (path, flags))
        beats.append((flags >> 1 & 1, data))
    return beats


class ProgressResult(unittest.TextTestResult):

    def startTest(self, test):
        super().startTest(test)
        print("running %s" % test.id().split(".", 1)[1], flush=True)

    def addSuccess(self, test):
        super().addSuccess(test)
        print("  passed", flush=True)

    def addFailure(self, test, error):
        super().addFailure(test, error)
        print("  FAILED: %s" % error[1], flush=True)

    def addError(self, test, error):
        super().addError(test, error)
        print("  ERROR: %s: %s" % (error[0].__name__, error[1]), flush=True)


def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(
        sys.modules[__name__])
    runner = unittest.TextTestRunner(stream=open(os.devnull, "w"),
                                     resultclass=ProgressResult, verbosity=0)
    result = runner.run(suite)
    failed = len(result.failures) + len(result.errors) + \
        len(result.unexpectedSuccesses)
    passed = result.testsRun - failed - len(result.skipped)
    if result.skipped:
        print("%d skipped, counted as failed" % len(result.skipped))
        failed += len(result.skipped)
    if result.testsRun == 0:
        print("no tests ran")
        failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
