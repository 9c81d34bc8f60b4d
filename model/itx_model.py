#!/usr/bin/env python3
# ============================================================================
# itx_model.py
# Bit-exact reference model of the inverse transform
# ============================================================================
#
# The arithmetic and the kernels follow IEEE Std 1857.10, Standard for Third
# Generation Video Coding, clause on scaling and transformation, in the form
# given by the avs3_itx AVS3 Inverse Transform Block specification, section 3
# (transform), and the avs3_itx Interface, section 2 (streams).

import math
from dataclasses import dataclass
from functools import lru_cache
from operator import mul

# ============================================================================
# Distinct kernel magnitudes
# ============================================================================

C = (
    45, 45, 45, 45, 45, 45, 45, 45, 44, 44, 44, 44, 43, 43, 43, 42,
    42, 41, 41, 40, 40, 39, 39, 38, 38, 37, 36, 36, 35, 34, 34, 33,
    32, 31, 30, 30, 29, 28, 27, 26, 25, 24, 23, 22, 21, 20, 19, 18,
    17, 16, 15, 14, 13, 12, 11, 10, 9, 8, 7, 6, 4, 3, 2, 1,
    0,
)

S_N = {
    4:  (0, 15, 27, 37, 42),
    8:  (0, 8, 16, 23, 30, 35, 39, 42, 44),
    16: (0, 4, 8, 13, 17, 20, 24, 28, 31, 34, 36, 39, 41, 42, 43, 44, 45),
    32: (0, 2, 4, 6, 9, 11, 13, 15, 17, 19, 21, 23, 25, 26, 28, 30, 31,
         33, 34, 36, 37, 38, 39, 40, 41, 42, 43, 43, 44, 44, 45, 45, 45),
}

# S[i][k], output index i, input index k
SECONDARY = (
    (123, -32, 14, 8),
    (-35, -120, 25, 13),
    (-8, 30, 123, 19),
    (-3, 10, -22, 126),
)

# A[k][n], frequency k, sample n, of the 4x4 intra luma kernel, as IEEE Std
# 1857.10 lists it
INTRA4_MATRIX = (
    (34, 58, 72, 81),
    (77, 69, -7, -75),
    (79, -33, -75, 58),
    (55, -84, 73, -28),
)

DCT2 = "DCT-II"
DST7 = "DST-VII"
DCT8 = "DCT-VIII"
INTRA4 = "4x4 intra"

KERNEL_SIZES = {
    DCT2: (4, 8, 16, 32, 64),
    DST7: (4, 8, 16, 32),
    DCT8: (4, 8, 16, 32),
}

SAMPLE_MIN = -32768
SAMPLE_MAX = 32767
CODED_MAX = 32

# ============================================================================
# Closed forms
# ============================================================================


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def sine_scale(size):
    return 32.0 * math.sqrt(2.0 * size / (size + 0.5))


def closed_form(kind, size, k, n):
    if kind == DCT2:
        if k == 0:
            return 32
        value = 32.0 * math.sqrt(2.0) * math.cos(math.pi * k * (2 * n + 1) / (2 * size))
    elif kind == DST7:
        value = sine_scale(size) * math.sin(math.pi * (2 * k + 1) * (n + 1) / (2 * size + 1))
    elif kind == DCT8:
        value = sine_scale(size) * math.cos(math.pi * (2 * k + 1) * (2 * n + 1) / (4 * size + 2))
    else:
        raise ValueError(f"unknown kernel {kind}")
    return round_half_away(value)


# ============================================================================
# Kernel entries from the magnitudes
# ============================================================================


def _dct2_entry(size, k, n):
    if k == 0:
        return 32
    index = k * (2 * n + 1) * (64 // size) % 256
    if index > 128:
        index = 256 - index
    if index > 64:
        return -C[128 - index]
    return C[index]


def _sine_entry(size, m):
    period = 2 * size + 1
    m %= 2 * period
    sign = 1
    if m >= period:
        m -= period
        sign = -1
    if m > size:
        m = period - m
    return sign * S_N[size][m]


def _dst7_entry(size, k, n):
    return _sine_entry(size, (2 * k + 1) * (n + 1))


def _dct8_entry(size, k, n):
    # cos(pi q / (4N+2)) is sin(pi (2N+1-q) / (4N+2)), and 2N+1-q is even
    # for odd q, so the angle is a whole multiple of pi / (2N+1).
    return _sine_entry(size, (2 * size + 1 - (2 * k + 1) * (2 * n + 1)) // 2)


_ENTRY = {DCT2: _dct2_entry, DST7: _dst7_entry, DCT8: _dct8_entry}


@lru_cache(maxsize=None)
def kernel(kind, size):
    """T[k][n] of an N-point kernel, frequency k, sample n."""
    if kind == INTRA4 and size == 4:
        return INTRA4_MATRIX
    if size not in KERNEL_SIZES.get(kind, ()):
        raise ValueError(f"no {size}-point {kind} kernel")
    entry = _ENTRY[kind]
    return tuple(tuple(entry(size, k, n) for n in range(size)) for k in range(size))


def check_tables():
    """Mismatches between the typed-in tables and the closed forms."""
    mismatches = []

    for index, value in enumerate(C):
        expected = round_half_away(32.0 * math.sqrt(2.0) * math.cos(math.pi * index / 128))
        if value != expected:
            mismatches.append(f"C[{index}] is {value}, closed form {expected}")

    for size, values in S_N.items():
        for index, value in enumerate(values):
            expected = round_half_away(sine_scale(size) * math.sin(math.pi * index / (2 * size + 1)))
            if value != expected:
                mismatches.append(f"S_{size}[{index}] is {value}, closed form {expected}")

    for kind, sizes in KERNEL_SIZES.items():
        for size in sizes:
            table = kernel(kind, size)
            for k in range(size):
                for n in range(size):
                    expected = closed_form(kind, size, k, n)
                    if table[k][n] != expected:
                        mismatches.append(
                            f"{size}-point {kind} T[{k}][{n}] is {table[k][n]}, closed form {expected}")
    return mismatches


# ============================================================================
# Descriptor and configuration
# ============================================================================

DESCRIPTOR_FIELDS = (
    ("log2_w", 0, 3),
    ("log2_h", 3, 3),
    ("intra", 6, 1),
    ("chroma", 7, 1),
    ("sec_h", 8, 1),
    ("sec_v", 9, 1),
    ("exp", 10, 1),
    ("exp_h", 11, 1),
    ("exp_v", 12, 1),
    ("pbt", 13, 1),
    ("pos", 14, 2),
    ("parity", 16, 1),
)

CONTROL_FIELDS = (
    ("bd10", 0, 1),
    ("sec_en", 1, 1),
    ("ist_en", 2, 1),
    ("exp_en", 3, 1),
    ("pbt_en", 4, 1),
)

CONTROL_RESET = 0x1E


def _encode(record, layout):
    value = 0
    for name, low, width in layout:
        field = getattr(record, name)
        if not 0 <= field < (1 << width):
            raise ValueError(f"{name} = {field} does not fit {width} bits")
        value |= field << low
    return value


def _decode(cls, value, layout):
    return cls(**{name: (value >> low) & ((1 << width) - 1) for name, low, width in layout})


def _side(log2_size):
    return 1 << log2_size if 2 <= log2_size <= 6 else 4


@dataclass(frozen=True)
class Descriptor:
    log2_w: int = 2
    log2_h: int = 2
    intra: int = 0
    chroma: int = 0
    sec_h: int = 0
    sec_v: int = 0
    exp: int = 0
    exp_h: int = 0
    exp_v: int = 0
    pbt: int = 0
    pos: int = 0
    parity: int = 0

    def encode(self):
        return _encode(self, DESCRIPTOR_FIELDS)

    @classmethod
    def decode(cls, value):
        return _decode(cls, value, DESCRIPTOR_FIELDS)

    @property
    def width(self):
        return _side(self.log2_w)

    @property
    def height(self):
        return _side(self.log2_h)

    @property
    def coded_width(self):
        return min(self.width, CODED_MAX)

    @property
    def coded_height(self):
        return min(self.height, CODED_MAX)

    @property
    def size_error(self):
        return not (2 <= self.log2_w <= 6 and 2 <= self.log2_h <= 6)


@dataclass(frozen=True)
class Control:
    bd10: int = 0
    sec_en: int = 1
    ist_en: int = 1
    exp_en: int = 1
    pbt_en: int = 1

    def encode(self):
        return _encode(self, CONTROL_FIELDS)

    @classmethod
    def decode(cls, value):
        return _decode(cls, value & 0x1F, CONTROL_FIELDS)

    @property
    def bit_depth(self):
        return 10 if self.bd10 else 8


# ============================================================================
# Kernel selection
# ============================================================================


def intra4_applies(desc, ctrl):
    return bool(desc.intra and not desc.chroma and ctrl.sec_en and desc.width == 4 and desc.height == 4)


def select_kernels(desc, ctrl):
    """(rule, horizontal kernel, vertical kernel), first rule that applies."""
    if intra4_applies(desc, ctrl):
        return 1, INTRA4, INTRA4
    if desc.chroma:
        return 2, DCT2, DCT2
    if desc.width == 64 or desc.height == 64:
        return 3, DCT2, DCT2
    if desc.exp and ctrl.exp_en:
        return 4, (DCT8 if desc.exp_h else DST7), (DCT8 if desc.exp_v else DST7)
    if desc.pbt and not desc.intra and ctrl.pbt_en:
        return 5, (DST7 if desc.pos & 1 else DCT8), (DST7 if desc.pos & 2 else DCT8)
    if desc.intra and desc.parity and ctrl.ist_en:
        return 6, DST7, DST7
    return 7, DCT2, DCT2


def secondary_applies(desc, ctrl):
    return bool(desc.intra and not desc.chroma and ctrl.sec_en and (desc.sec_h or desc.sec_v)
                and (desc.width > 4 or desc.height > 4))


# ============================================================================
# Arithmetic
# ============================================================================


@dataclass
class ClipCounts:
    secondary_high: int = 0
    secondary_low: int = 0
    column_high: int = 0
    column_low: int = 0
    output_high: int = 0
    output_low: int = 0


def _clip(value, low, high, counts, stage):
    if value > high:
        if counts is not None:
            setattr(counts, stage + "_high", getattr(counts, stage + "_high") + 1)
        return high
    if value < low:
        if counts is not None:
            setattr(counts, stage + "_low", getattr(counts, stage + "_low") + 1)
        return low
    return value


def secondary_transform(coefs, sec_h, sec_v, counts=None):
    block = [list(row) for row in coefs]

    # horizontal pass first
    if sec_h:
        for r in range(4):
            source = block[r][:4]
            for i in range(4):
                total = sum(map(mul, SECONDARY[i], source))
                block[r][i] = _clip((total + 64) >> 7, SAMPLE_MIN, SAMPLE_MAX, counts, "secondary")

    if sec_v:
        for c in range(4):
            source = [block[k][c] for k in range(4)]
            for i in range(4):
                total = sum(map(mul, SECONDARY[i], source))
                block[i][c] = _clip((total + 64) >> 7, SAMPLE_MIN, SAMPLE_MAX, counts, "secondary")
    return block


def column_pass(coefs, kind, height, counts=None):
    """t[n][c] for n < H and c < Wc, from the coded rows of x."""
    table = kernel(kind, height)
    coded = len(coefs)
    basis = [[table[k][n] for k in range(coded)] for n in range(height)]
    columns = [[coefs[k][c] for k in range(coded)] for c in range(len(coefs[0]))]
    return [
        [_clip((sum(map(mul, weights, column)) + 16) >> 5, SAMPLE_MIN, SAMPLE_MAX, counts, "column")
         for column in columns]
        for weights in basis
    ]


def row_pass(intermediate, kind, width, bit_depth, counts=None):
    """r[n][m] for n < H and m < W, from the coded columns of t."""
    table = kernel(kind, width)
    coded = len(intermediate[0])
    basis = [[table[k][m] for k in range(coded)] for m in range(width)]
    # The 4x4 intra kernel is twice the scale of the others, and the row pass
    # takes off the extra bit of both passes.
    shift = (22 if kind == INTRA4 else 20) - bit_depth
    offset = 1 << (shift - 1)
    low = -(1 << bit_depth)
    high = (1 << bit_depth) - 1
    return [
        [_clip((sum(map(mul, weights, row)) + offset) >> shift, low, high, counts, "output")
         for weights in basis]
        for row in intermediate
    ]


def check_coefficients(desc, coefs):
    if len(coefs) != desc.coded_height or any(len(row) != desc.coded_width for row in coefs):
        raise ValueError(f"coefficients must be {desc.coded_height} rows of {desc.coded_width}")
    for row in coefs:
        for value in row:
            if not SAMPLE_MIN <= value <= SAMPLE_MAX:
                raise ValueError(f"coefficient {value} outside 16 bits")


def inverse_transform(desc, ctrl, coefs, counts=None):
    """Residuals r[n][m] (H rows of W) of the coded coefficients x[k][c]."""
    check_coefficients(desc, coefs)
    _, horizontal, vertical = select_kernels(desc, ctrl)

    block = coefs
    if secondary_applies(desc, ctrl):
        block = secondary_transform(block, desc.sec_h, desc.sec_v, counts)

    intermediate = column_pass(block, vertical, desc.height, counts)
    return row_pass(intermediate, horizontal, desc.width, ctrl.bit_depth, counts)


# ============================================================================
# Beats
# ============================================================================


def pack_samples(samples):
    word = 0
    for index, sample in enumerate(samples):
        word |= (sample & 0xFFFF) << (16 * index)
    return word


def unpack_samples(word):
    samples = []
    for index in range(4):
        value = (word >> (16 * index)) & 0xFFFF
        samples.append(value - 0x10000 if value & 0x8000 else value)
    return samples


def coefficient_beat_count(desc):
    return desc.coded_width * desc.coded_height // 4


def residual_beat_count(desc):
    return desc.width * desc.height // 4


def coefficient_beats(coefs):
    """Strips of four columns, strip 0 first, rows in order within a strip."""
    beats = []
    for strip in range(len(coefs[0]) // 4):
        for row in coefs:
            beats.append(pack_samples(row[4 * strip:4 * strip + 4]))
    return beats


def coefficients_from_beats(beats, coded_width, coded_height):
    if len(beats) != coded_width * coded_height // 4:
        raise ValueError(f"{len(beats)} beats for {coded_width}x{coded_height} coefficients")
    coefs = [[0] * coded_width for _ in range(coded_height)]
    for index, word in enumerate(beats):
        strip, row = divmod(index, coded_height)
        coefs[row][4 * strip:4 * strip + 4] = unpack_samples(word)
    return coefs


def residual_beats(residuals):
    """Raster order, four residuals of one row in each beat."""
    beats = []
    for row in residuals:
        for group in range(0, len(row), 4):
            beats.append(pack_samples(row[group:group + 4]))
    return beats


def residuals_from_beats(beats, width, height):
    if len(beats) != width * height // 4:
        raise ValueError(f"{len(beats)} beats for {width}x{height} residuals")
    samples = []
    for word in beats:
        samples.extend(unpack_samples(word))
    return [samples[row * width:(row + 1) * width] for row in range(height)]


def nonzero_count(coefs):
    return sum(1 for row in coefs for value in row if value)


def nonzero_parity(coefs):
    return nonzero_count(coefs) & 1


def transform_beats(desc_value, ctrl_value, beats):
    """Residual beats of one TU from its descriptor, CTRL and coefficient beats."""
    desc = Descriptor.decode(desc_value)
    ctrl = Control.decode(ctrl_value)
    coefs = coefficients_from_beats(beats, desc.coded_width, desc.coded_height)
    return residual_beats(inverse_transform(desc, ctrl, coefs))
