#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py
# Test vector files of the inverse transform
# ============================================================================

import argparse
import os
import sys
from dataclasses import dataclass, replace
from random import Random

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import itx_model as itx  # noqa: E402

COMMAND = "python3 model/gen_vectors.py --out tests/cases"

KIND_HEADER = 0x01
KIND_COEF = 0x02
KIND_RESIDUAL = 0x03
KIND_END = 0xFF

LOG2_SIZES = (2, 3, 4, 5, 6)

# Quantizer step sizes, roughly six steps per doubling
STEPS = (4, 5, 6, 7, 8, 10, 11, 13, 16, 18, 20, 23, 26, 29, 32, 36, 40, 45, 51, 57,
         64, 72, 81, 91, 102, 114, 128, 144, 161, 181, 203, 228, 256, 287, 322, 362,
         406, 456, 512)

FORMAT_NOTE = (
    "Each line holds 128 bits as 32 hex digits, kind in bits 127:120.",
    "Kind 01 TU header: bits 4:0 CTRL[4:0], bits 21:5 coef_desc[16:0].",
    "Kind 02 coefficient beat: bits 63:0 coef_data, bit 64 coef_last.",
    "Kind 03 residual beat: bits 63:0 res_data, bit 64 res_last.",
    "Kind FF end of file.",
    "A TU is its header, its coefficient beats, then its residual beats.",
)

# ============================================================================
# Test cases
# ============================================================================


@dataclass
class Case:
    desc: itx.Descriptor
    ctrl: itx.Control
    coefs: list
    last_flags: list = None
    note: str = ""


def clip16(value):
    return max(itx.SAMPLE_MIN, min(itx.SAMPLE_MAX, value))


def zeros(desc):
    return [[0] * desc.coded_width for _ in range(desc.coded_height)]


def low_index(rng, limit):
    # Minimum of three draws, so low frequencies are the most likely.
    return min(rng.randrange(limit), rng.randrange(limit), rng.randrange(limit))


def sparse_coefficients(rng, desc):
    coefs = zeros(desc)
    area = desc.coded_width * desc.coded_height
    count = 1 + rng.randrange(1 + area // 16)
    while count < area and rng.randrange(3):
        count += 1
    step = rng.choice(STEPS)
    for _ in range(count):
        row = low_index(rng, desc.coded_height)
        column = low_index(rng, desc.coded_width)
        level = 1
        while level < 64 and rng.randrange(2):
            level += 1
        if row + column == 0:
            level *= 1 + rng.randrange(8)
        coefs[row][column] = clip16(rng.choice((-1, 1)) * level * step)
    return coefs


def dense_coefficients(rng, desc):
    amplitude = rng.choice((256, 512, 1024, 2048, 4096, 8192))
    coefs = zeros(desc)
    for row in range(desc.coded_height):
        for column in range(desc.coded_width):
            bound = amplitude // (1 + row + column)
            coefs[row][column] = rng.randrange(-bound, bound + 1)
    return coefs


def realistic_coefficients(rng, desc):
    if rng.randrange(4) == 0:
        return dense_coefficients(rng, desc)
    return sparse_coefficients(rng, desc)


def force_parity(rng, coefs, parity):
    if itx.nonzero_parity(coefs) == parity:
        return coefs
    empty = [(r, c) for r, row in enumerate(coefs) for c, value in enumerate(row) if value == 0]
    if empty:
        row, column = rng.choice(empty)
        coefs[row][column] = rng.choice((-1, 1)) * rng.choice(STEPS)
    else:
        row = rng.randrange(len(coefs))
        column = rng.randrange(len(coefs[0]))
        coefs[row][column] = 0
    return coefs


# ============================================================================
# Descriptors by kernel choice
# ============================================================================

EXPECTED_RULE = {
    "dct2_inter": 7,
    "dct2_intra": 7,
    "implicit": 6,
    "explicit": 4,
    "pbt": 5,
    "chroma": 2,
    "large": 3,
}


def secondary_bits(direction):
    return {"sec_h": direction & 1, "sec_v": direction >> 1}


def make_case(rng, log2_w, log2_h, choice, bd10, direction=0, variant=0, coefs=None,
              ctrl=None, density=realistic_coefficients):
    """One TU whose kernels come from the named rule.

    variant is the explicit pair (exp_h + 2 exp_v) or the sub-block position.
    Descriptor bits that the rule leaves without effect are drawn at random.
    """
    fields = {"log2_w": log2_w, "log2_h": log2_h}
    parity = None
    noise_sec = secondary_bits(rng.randrange(4))

    large = log2_w == 6 or log2_h == 6
    if choice == "dct2_inter":
        fields.update(intra=0, **noise_sec)
        if large:
            fields.update(pbt=rng.randrange(2), pos=rng.randrange(4))
    elif choice == "dct2_intra":
        fields.update(intra=1, **secondary_bits(direction))
        parity = 0
    elif choice == "implicit":
        fields.update(intra=1, **secondary_bits(direction))
        parity = 1
    elif choice == "explicit":
        fields.update(intra=1, exp=1, exp_h=variant & 1, exp_v=variant >> 1,
                      pbt=rng.randrange(2), pos=rng.randrange(4), **secondary_bits(direction))
    elif choice == "pbt":
        fields.update(intra=0, pbt=1, pos=variant, **noise_sec)
    elif choice == "chroma":
        fields.update(chroma=1, intra=rng.randrange(2), exp=rng.randrange(2),
                      exp_h=rng.randrange(2), exp_v=rng.randrange(2), pbt=rng.randrange(2),
                      pos=rng.randrange(4), **noise_sec)
    elif choice == "large":
        fields.update(intra=1, exp=rng.randrange(2), exp_h=rng.randrange(2),
                      exp_v=rng.randrange(2), **secondary_bits(direction))
    else:
        raise ValueError(choice)

    desc = itx.Descriptor(**fields)
    if coefs is None:
        coefs = density(rng, desc)
    if parity is not None:
        coefs = force_parity(rng, coefs, parity)
    desc = replace(desc, parity=itx.nonzero_parity(coefs))
    if ctrl is None:
        ctrl = itx.Control(bd10=bd10)

    expected = EXPECTED_RULE["large"] if large and choice != "chroma" else EXPECTED_RULE[choice]
    if itx.intra4_applies(desc, ctrl):
        expected = 1
    rule, _, _ = itx.select_kernels(desc, ctrl)
    if rule != expected:
        raise RuntimeError(f"{choice} {desc} selects rule {rule}")
    return Case(desc, ctrl, coefs)


# ============================================================================
# Vector file format
# ============================================================================


def line(kind, payload):
    return f"{(kind << 120) | payload:032x}"


def tu_lines(case):
    beats = itx.coefficient_beats(case.coefs)
    if len(beats) != itx.coefficient_beat_count(case.desc):
        raise RuntimeError("coefficient block does not match the descriptor")
    flags = case.last_flags
    if flags is None:
        flags = [int(index == len(beats) - 1) for index in range(len(beats))]

    residuals = itx.inverse_transform(case.desc, case.ctrl, case.coefs)
    results = itx.residual_beats(residuals)

    lines = [line(KIND_HEADER, (case.desc.encode() << 5) | case.ctrl.encode())]
    lines += [line(KIND_COEF, (flag << 64) | word) for word, flag in zip(beats, flags)]
    lines += [line(KIND_RESIDUAL, (int(index == len(results) - 1) << 64) | word)
              for index, word in enumerate(results)]
    return lines


def render(title, notes, cases):
    body = []
    for case in cases:
        body += tu_lines(case)
    body.append(line(KIND_END, 0))

    comments = [
        f"Generated by '{COMMAND}'. Do not edit.",
        title,
        f"{len(cases)} TUs.",
        *FORMAT_NOTE,
        *notes,
    ]
    return "".join(f"// {text}\n" for text in comments) + "".join(f"{text}\n" for text in body)


def read_vectors(path):
    """TU records of a vector file, checked against the line format."""
    records = []
    current = None
    ended = False
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text.startswith("//"):
                continue
            if ended:
                raise ValueError(f"{path}:{number}: line after the end mark")
            if len(text) != 32:
                raise ValueError(f"{path}:{number}: not 32 hex digits")
            value = int(text, 16)
            kind = value >> 120
            payload = value & ((1 << 120) - 1)

            if kind == KIND_HEADER:
                if payload >> 22:
                    raise ValueError(f"{path}:{number}: header bits above 21 set")
                current = {"ctrl": payload & 0x1F, "desc": payload >> 5,
                           "coef": [], "coef_last": [], "res": [], "res_last": [], "line": number}
                records.append(current)
            elif kind in (KIND_COEF, KIND_RESIDUAL):
                if current is None:
                    raise ValueError(f"{path}:{number}: beat before any header")
                if payload >> 65:
                    raise ValueError(f"{path}:{number}: beat bits above 64 set")
                if kind == KIND_COEF and current["res"]:
                    raise ValueError(f"{path}:{number}: coefficient beat after residual beats")
                key = "coef" if kind == KIND_COEF else "res"
                current[key].append(payload & ((1 << 64) - 1))
                current[key + "_last"].append(payload >> 64)
            elif kind == KIND_END:
                ended = True
            else:
                raise ValueError(f"{path}:{number}: unknown kind {kind:#04x}")
    if not ended:
        raise ValueError(f"{path}: no end mark")
    return records


# ============================================================================
# sizes.hex
# ============================================================================


def sizes_cases():
    rng = Random(0x1857_0001)
    cases = []

    for size_index, (log2_w, log2_h) in enumerate((w, h) for w in LOG2_SIZES for h in LOG2_SIZES):
        if log2_w == 6 or log2_h == 6:
            # Only DCT-II is reachable, whatever the other descriptor bits say.
            direction = 1 + size_index % 3
            cases.append(make_case(rng, log2_w, log2_h, "dct2_inter", 1))
            cases.append(make_case(rng, log2_w, log2_h, "large", 0, direction=direction))
            cases.append(make_case(rng, log2_w, log2_h, "large", 1))
            if size_index % 2 == 0:
                cases.append(make_case(rng, log2_w, log2_h, "chroma", size_index // 2 & 1))
            continue

        # DCT-II inter at 8 bits and intra at 10 bits
        direction = 1 + size_index % 3
        cases.append(make_case(rng, log2_w, log2_h, "dct2_inter", 0))
        cases.append(make_case(rng, log2_w, log2_h, "dct2_intra", 1,
                               direction=direction if size_index & 1 else 0))

        # Intra luma pairs, secondary transform at one of the two bit depths
        intra_pairs = [("implicit", 0)] + [("explicit", variant) for variant in range(4)]
        for pair_index, (choice, variant) in enumerate(intra_pairs):
            with_secondary = (size_index + pair_index) & 1
            for bd10 in (0, 1):
                direction = 1 + (size_index + pair_index) % 3 if bd10 == with_secondary else 0
                cases.append(make_case(rng, log2_w, log2_h, choice, bd10,
                                       direction=direction, variant=variant))

        for position in range(4):
            for bd10 in (0, 1):
                cases.append(make_case(rng, log2_w, log2_h, "pbt", bd10, variant=position))

        for bd10 in (0, 1):
            cases.append(make_case(rng, log2_w, log2_h, "chroma", bd10))

    # Rules that fall through when an enable is clear
    for log2_w, log2_h in ((2, 2), (3, 3), (3, 4), (5, 2)):
        for bd10 in (0, 1):
            cases += fallthrough_cases(rng, log2_w, log2_h, bd10)
    return cases


def fallthrough_cases(rng, log2_w, log2_h, bd10):
    def tu(expected_rule, ctrl_fields, parity=None, **fields):
        desc = itx.Descriptor(log2_w=log2_w, log2_h=log2_h, **fields)
        coefs = realistic_coefficients(rng, desc)
        if parity is not None:
            coefs = force_parity(rng, coefs, parity)
        desc = replace(desc, parity=itx.nonzero_parity(coefs))
        ctrl = itx.Control(bd10=bd10, **ctrl_fields)
        if itx.intra4_applies(desc, ctrl):
            expected_rule = 1
        rule, _, _ = itx.select_kernels(desc, ctrl)
        if rule != expected_rule:
            raise RuntimeError(f"{desc} {ctrl} selects rule {rule}, not {expected_rule}")
        return Case(desc, ctrl, coefs)

    return [
        tu(6, {"exp_en": 0}, parity=1, intra=1, exp=1, exp_h=1, exp_v=1),
        tu(5, {"exp_en": 0}, intra=0, exp=1, exp_h=1, pbt=1, pos=1),
        tu(4, {}, intra=0, exp=1, exp_h=1, pbt=1, pos=3),
        tu(7, {"pbt_en": 0}, intra=0, pbt=1, pos=3),
        tu(6, {}, parity=1, intra=1, pbt=1, pos=0),
        tu(7, {"ist_en": 0}, parity=1, intra=1),
        tu(7, {"ist_en": 0, "sec_en": 0}, parity=1, intra=1, sec_h=1, sec_v=1),
        tu(7, {"sec_en": 0}, parity=0, intra=1, sec_h=1),
        tu(2, {}, parity=1, intra=1, chroma=1, sec_h=1, sec_v=1),
        tu(7, {}, intra=0, sec_h=1, sec_v=1),
    ]


# ============================================================================
# extremes.hex
# ============================================================================


def sign(value):
    return -1 if value < 0 else 1


def extreme(value_sign):
    return itx.SAMPLE_MAX if value_sign > 0 else itx.SAMPLE_MIN


def clips_needed(desc, ctrl):
    needed = ["column_high", "column_low", "output_high", "output_low"]
    if itx.secondary_applies(desc, ctrl):
        needed.append("secondary")
    return needed


def clip_hits(desc, ctrl, coefs):
    counts = itx.ClipCounts()
    itx.inverse_transform(desc, ctrl, coefs, counts)
    hits = {name: getattr(counts, name) for name in
            ("column_high", "column_low", "output_high", "output_low")}
    hits["secondary"] = counts.secondary_high + counts.secondary_low
    return hits


def targeted_extremes(rng, desc, ctrl):
    """Full-scale coefficients that clip both stages in both directions.

    Each column is signed to saturate one row of the column pass, and the
    column polarities follow one kernel column of the row pass, so that row
    saturates the output as well.
    """
    _, horizontal, vertical = itx.select_kernels(desc, ctrl)
    vertical_table = itx.kernel(vertical, desc.height)
    horizontal_table = itx.kernel(horizontal, desc.width)
    needed = clips_needed(desc, ctrl)

    for _ in range(1000):
        rows = (rng.randrange(desc.height), rng.randrange(desc.height))
        outputs = (rng.randrange(desc.width), rng.randrange(desc.width))
        coefs = zeros(desc)
        for column in range(desc.coded_width):
            choice = rng.randrange(2)
            polarity = sign(horizontal_table[column][outputs[choice]]) * (1 - 2 * choice)
            for k in range(desc.coded_height):
                coefs[k][column] = extreme(polarity * sign(vertical_table[k][rows[choice]]))

        for _ in range(rng.randrange(1 + desc.coded_width * desc.coded_height // 8)):
            row = rng.randrange(desc.coded_height)
            column = rng.randrange(desc.coded_width)
            coefs[row][column] = rng.choice(
                (itx.SAMPLE_MAX, itx.SAMPLE_MIN, 0, rng.randrange(itx.SAMPLE_MIN, itx.SAMPLE_MAX + 1)))

        hits = clip_hits(desc, ctrl, coefs)
        if all(hits[name] for name in needed):
            return coefs
    raise RuntimeError(f"no pattern clips every stage of {desc}")


def uniform_pattern(desc, pattern):
    coefs = zeros(desc)
    for row in range(desc.coded_height):
        for column in range(desc.coded_width):
            if pattern == "high":
                coefs[row][column] = itx.SAMPLE_MAX
            elif pattern == "low":
                coefs[row][column] = itx.SAMPLE_MIN
            else:
                coefs[row][column] = extreme(1 if (row + column) & 1 else -1)
    return coefs


def extremes_cases():
    rng = Random(0x1857_0002)
    cases = []

    # Targeted full-scale patterns
    for log2_w in LOG2_SIZES:
        for log2_h in LOG2_SIZES:
            if log2_w == 6 or log2_h == 6:
                pairs = [("large", 0)]
            else:
                pairs = [("dct2_inter", 0), ("explicit", 2), ("explicit", 1)]
            for pair_index, (choice, variant) in enumerate(pairs):
                for bd10 in (0, 1):
                    direction = 3 if bd10 == pair_index % 2 and choice != "dct2_inter" else 0
                    case = make_case(rng, log2_w, log2_h, choice, bd10, direction=direction,
                                     variant=variant, coefs=[])
                    case.coefs = targeted_extremes(rng, case.desc, case.ctrl)
                    case.desc = replace(case.desc, parity=itx.nonzero_parity(case.coefs))
                    cases.append(case)

    # Uniform full-scale blocks on the smaller sizes
    pairs = [("dct2_inter", 0), ("explicit", 0), ("explicit", 3), ("explicit", 1)]
    for log2_w in (2, 3, 4):
        for log2_h in (2, 3, 4):
            for pattern_index, pattern in enumerate(("high", "low", "checker")):
                for bd10 in (0, 1):
                    choice, variant = pairs[(pattern_index + bd10 + log2_w + log2_h) % len(pairs)]
                    case = make_case(rng, log2_w, log2_h, choice, bd10, variant=variant, coefs=[])
                    case.coefs = uniform_pattern(case.desc, pattern)
                    case.desc = replace(case.desc, parity=itx.nonzero_parity(case.coefs))
                    cases.append(case)

    # DC sweep across the output limits of a 4x4 DCT-II
    for bd10 in (0, 1):
        for value in (32767, 32766, 32752, 32751, 32704, 32703, 32640, 32639,
                      -32768, -32767, -32752, -32751, -32704, -32703):
            desc = itx.Descriptor(log2_w=2, log2_h=2, parity=1)
            coefs = zeros(desc)
            coefs[0][0] = value
            cases.append(Case(desc, itx.Control(bd10=bd10), coefs))
    return cases


# ============================================================================
# sec4x4.hex
# ============================================================================


def secondary_extremes(rng, desc):
    coefs = zeros(desc)
    target = rng.randrange(4)
    polarity = rng.choice((-1, 1))
    for row in range(4):
        for column in range(4):
            coefs[row][column] = extreme(polarity * sign(itx.SECONDARY[target][column]))
    for _ in range(rng.randrange(4)):
        coefs[rng.randrange(4)][rng.randrange(4)] = rng.randrange(itx.SAMPLE_MIN, itx.SAMPLE_MAX + 1)
    return coefs


def sec4x4_cases():
    rng = Random(0x1857_0003)
    cases = []
    densities = (sparse_coefficients, dense_coefficients, secondary_extremes)
    pairs = [("dct2_intra", 0), ("implicit", 0)] + [("explicit", variant) for variant in range(4)]

    # 4x4 intra luma with SEC_EN: the 4x4 intra kernel whatever the flags
    for direction in (1, 2, 3):
        for choice, variant in pairs:
            for bd10 in (0, 1):
                for density in densities:
                    cases.append(make_case(rng, 2, 2, choice, bd10, direction=direction,
                                           variant=variant, density=density))
    for choice, variant in pairs:
        for bd10 in (0, 1):
            cases.append(make_case(rng, 2, 2, choice, bd10, variant=variant))

    # The same flags with SEC_EN clear keep the rules of the table.
    for direction in (0, 1, 2, 3):
        for choice, variant in pairs:
            bd10 = (direction + variant) & 1
            ctrl = itx.Control(bd10=bd10, sec_en=0)
            cases.append(make_case(rng, 2, 2, choice, bd10, direction=direction, variant=variant,
                                   ctrl=ctrl, density=densities[direction % 2]))

    # The secondary transform on the smallest TUs that take it
    for log2_w, log2_h in ((2, 3), (3, 2), (3, 3)):
        for direction in (1, 2, 3):
            for choice, variant in pairs[:3]:
                for density in densities:
                    bd10 = (direction + log2_w) & 1
                    cases.append(make_case(rng, log2_w, log2_h, choice, bd10, direction=direction,
                                           variant=variant, density=density))

    # Both directions must run horizontal first, so the file has to tell the orders apart.
    differ = 0
    for case in cases:
        if case.desc.sec_h and case.desc.sec_v and itx.secondary_applies(case.desc, case.ctrl):
            forward = itx.secondary_transform(case.coefs, 1, 1)
            reverse = itx.secondary_transform(itx.secondary_transform(case.coefs, 0, 1), 1, 0)
            differ += forward != reverse
    if differ == 0:
        raise RuntimeError("no TU distinguishes the order of the secondary passes")
    return cases


# ============================================================================
# yuv.hex and tu64.hex
# ============================================================================


def yuv_cases():
    rng = Random(0x1857_0004)
    ctrl = itx.Control(bd10=1)
    cases = []
    for repeat in range(4):
        luma = itx.Descriptor(log2_w=5, log2_h=5, intra=1, parity=1, **secondary_bits(repeat))
        coefs = force_parity(rng, realistic_coefficients(rng, luma), 1)
        cases.append(Case(luma, ctrl, coefs))
        if itx.select_kernels(luma, ctrl)[0] != 6:
            raise RuntimeError("luma does not take implicit selection")

        chroma = replace(luma, log2_w=4, log2_h=4, chroma=1)
        for _ in ("U", "V"):
            coefs = force_parity(rng, realistic_coefficients(rng, chroma), 1)
            cases.append(Case(chroma, ctrl, coefs))
        if itx.select_kernels(chroma, ctrl)[1:] != (itx.DCT2, itx.DCT2):
            raise RuntimeError("chroma does not take DCT-II")
        if itx.secondary_applies(chroma, ctrl):
            raise RuntimeError("chroma takes the secondary transform")
    return cases


def tu64_cases():
    rng = Random(0x1857_0005)
    ctrl = itx.Control(bd10=1)
    cases = []
    settings = (
        (dict(intra=1, exp=1, exp_h=1), sparse_coefficients),
        (dict(intra=0, pbt=1, pos=2), sparse_coefficients),
        (dict(chroma=1), dense_coefficients),
    )
    for fields, density in settings:
        desc = itx.Descriptor(log2_w=6, log2_h=6, **fields)
        coefs = density(rng, desc)
        cases.append(Case(replace(desc, parity=itx.nonzero_parity(coefs)), ctrl, coefs))
    return cases


# ============================================================================
# errors.hex
# ============================================================================


def errors_cases():
    """Cases with their expected parity and length error counts."""
    rng = Random(0x1857_0006)
    entries = []

    def add(case, parity_errors, length_errors):
        entries.append((case, parity_errors, length_errors))

    def wrong_parity(case):
        case.desc = replace(case.desc, parity=1 - case.desc.parity)
        return case

    sizes = ((2, 2), (3, 3), (4, 2), (3, 2), (2, 4), (5, 3))
    for index, (log2_w, log2_h) in enumerate(sizes):
        bd10 = index & 1
        add(make_case(rng, log2_w, log2_h, "dct2_inter", bd10), 0, 0)

        # Descriptor parity selects the kernels, so these change type. A 4x4
        # TU keeps the 4x4 intra kernel.
        four = "parity error, 4x4 intra kernel whatever the parity"
        case = make_case(rng, log2_w, log2_h, "implicit", bd10)
        case.note = four if index == 0 else "parity error, odd count with parity 0, so DCT-II"
        add(wrong_parity(case), 1, 0)
        case = make_case(rng, log2_w, log2_h, "dct2_intra", bd10, direction=1 + index % 3)
        case.note = four if index == 0 else "parity error, even count with parity 1, so DST-VII"
        add(wrong_parity(case), 1, 0)

        case = make_case(rng, log2_w, log2_h, "pbt", bd10, variant=index % 4)
        case.note = "parity error on an inter TU"
        add(wrong_parity(case), 1, 0)
        case = make_case(rng, log2_w, log2_h, "chroma", bd10)
        case.note = "parity error on a chroma TU"
        add(wrong_parity(case), 1, 0)

        # coef_last misplaced, the beat count still ends the TU
        case = make_case(rng, log2_w, log2_h, "explicit", bd10, variant=index % 4)
        beats = itx.coefficient_beat_count(case.desc)
        early = rng.randrange(beats - 1)
        case.last_flags = [int(beat in (early, beats - 1)) for beat in range(beats)]
        case.note = f"length error, coef_last also on beat {early}"
        add(case, 0, 1)
        case = make_case(rng, log2_w, log2_h, "dct2_inter", bd10)
        case.last_flags = [0] * itx.coefficient_beat_count(case.desc)
        case.note = "length error, coef_last missing on the last beat"
        add(case, 0, 1)

    # All-zero TU with parity 1 on intra luma
    desc = itx.Descriptor(log2_w=3, log2_h=3, intra=1, parity=1)
    add(Case(desc, itx.Control(), zeros(desc), note="parity error, no nonzero coefficient"), 1, 0)

    # Parity error on a 64-point TU, where parity has no effect on the kernels
    case = make_case(rng, 6, 4, "large", 1)
    case.note = "parity error on a 64x16 TU"
    add(wrong_parity(case), 1, 0)

    # Sizes outside 2 to 6 are taken as 4 samples.
    for log2_w, log2_h in ((7, 3), (3, 0), (1, 7), (0, 2)):
        desc = itx.Descriptor(log2_w=log2_w, log2_h=log2_h, intra=1)
        coefs = realistic_coefficients(rng, desc)
        desc = replace(desc, parity=itx.nonzero_parity(coefs))
        case = Case(desc, itx.Control(bd10=log2_h & 1), coefs,
                    note=f"length error, log2_w {log2_w} and log2_h {log2_h} give "
                         f"{desc.width}x{desc.height}")
        add(case, 0, 1)

    # Both kinds in one TU
    case = make_case(rng, 3, 3, "implicit", 0)
    beats = itx.coefficient_beat_count(case.desc)
    case.last_flags = [int(beat in (2, beats - 1)) for beat in range(beats)]
    case.note = "parity error and length error, coef_last also on beat 2"
    entries.append((wrong_parity(case), 1, 1))

    add(make_case(rng, 4, 4, "implicit", 1), 0, 0)
    return entries


def errors_notes(entries):
    notes = [
        "Expected residuals follow the kernels that the descriptor parity selects.",
        "A misplaced coef_last leaves the beats and residuals as the descriptor gives them.",
    ]
    for index, (case, _, _) in enumerate(entries):
        if case.note:
            notes.append(f"TU {index}: {case.note}.")
    parity_total = sum(entry[1] for entry in entries)
    length_total = sum(entry[2] for entry in entries)
    notes.append(f"Totals: {parity_total} parity errors, {length_total} length errors "
                 f"(ERRORS = 0x{length_total:04X}{parity_total:04X}).")
    return notes


# ============================================================================
# Files
# ============================================================================


def vector_files():
    entries = errors_cases()
    return {
        "sizes.hex": render(
            "Every TU size with each reachable kernel pair, 8 and 10 bits.", [], sizes_cases()),
        "extremes.hex": render(
            "Full-scale coefficients that drive the secondary, column and output clips.", [],
            extremes_cases()),
        "sec4x4.hex": render(
            "4x4 intra luma TUs with and without SEC_EN, and the secondary transform on "
            "4x8, 8x4 and 8x8.", [], sec4x4_cases()),
        "yuv.hex": render(
            "4:2:0 stream of Y 32x32, U 16x16 and V 16x16, luma with implicit selection.",
            ["CTRL is 0x1F throughout."], yuv_cases()),
        "tu64.hex": render(
            "64x64 DCT-II TUs for the sustained workload.", ["CTRL is 0x1F throughout."],
            tu64_cases()),
        "errors.hex": render(
            "TUs with parity and length errors between correct TUs.", errors_notes(entries),
            [entry[0] for entry in entries]),
    }


def main():
    parser = argparse.ArgumentParser(description="Write the inverse transform test vectors.")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    mismatches = itx.check_tables()
    if mismatches:
        for text in mismatches[:20]:
            print(f"gen_vectors: {text}", file=sys.stderr)
        print(f"gen_vectors: {len(mismatches)} kernel entries differ from the closed forms",
              file=sys.stderr)
        return 1

    os.makedirs(args.out, exist_ok=True)
    total = 0
    for name, text in vector_files().items():
        with open(os.path.join(args.out, name), "w", newline="\n") as handle:
            handle.write(text)
        total += len(text)
        print(f"{name:14s} {len(text):9d} bytes")
    print(f"{'total':14s} {total:9d} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
