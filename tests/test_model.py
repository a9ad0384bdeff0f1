# ======================================================================
# test_model.py
# Checks of the reference model and its vectors
# ======================================================================

import random
import struct
import sys
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import make_vectors
import padauk_model as model

CASES   = ROOT / "tests" / "cases"
VECTORS = ROOT / "tb" / "vectors" / "arith_vectors.txt"


# ----------------------------------------------------------------------
# Hand-worked cases
# ----------------------------------------------------------------------

def read_cases():
    cases = []
    for path in sorted(CASES.glob("*.txt")):
        previous = ""
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if line.strip() and not line.startswith("#"):
                cases.append(pytest.param(line, previous, id=f"{path.name}:{number}"))
            previous = line
    return cases


CASE_LINES = read_cases()


def chunk_operands(pairs):
    weights = [0] * 16
    activations = [0] * 16
    for i, pair in enumerate(pairs):
        weight, activation = pair.split("*")
        weights[i], activations[i] = int(weight, 16), int(activation, 16)
    return weights, activations


def e4m3_text(byte):
    value = model.e4m3_value(byte)
    if value is None:
        return "nan"
    if value == 0 and byte & 0x80:
        return "-0"
    return str(value)


@pytest.mark.parametrize("line, comment", CASE_LINES)
def test_case(line, comment):
    assert comment.startswith("#"), "every case needs a comment line above it"
    inputs, expected = (part.split() for part in line.split("->"))
    kind = inputs[0]

    if kind == "E4M3":
        result = e4m3_text(int(inputs[1], 16))
    elif kind == "CHUNK":
        result = f"{model.chunk_sum(*chunk_operands(inputs[1:])):08X}"
    elif kind == "ADD":
        result = f"{model.fp32_add(int(inputs[1], 16), int(inputs[2], 16)):08X}"
    elif kind == "REQ":
        result = f"{model.requantize(int(inputs[1], 16), int(inputs[2])):02X}"
    else:
        pytest.fail(f"unknown case kind {kind}")
    assert result == expected[0].upper() or result == expected[0]


def test_every_kind_has_cases():
    kinds = [param.values[0].split()[0] for param in CASE_LINES]
    for kind in ("E4M3", "CHUNK", "ADD", "REQ"):
        assert kinds.count(kind) >= 10, kind


# ----------------------------------------------------------------------
# Independent references
# ----------------------------------------------------------------------

def reference_e4m3(byte):
    """(value, exponent) from the encoding, or None for NaN."""
    field = byte >> 3 & 0xF
    fraction = byte & 7
    if field == 15 and fraction == 7:
        return None
    if field == 0:
        magnitude = Fraction(fraction, 512)
    else:
        magnitude = Fraction(8 + fraction, 8) * Fraction(2) ** (field - 7)
    return (-magnitude if byte & 0x80 else magnitude), max(field, 1) - 7


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def reference_chunk(weights, activations):
    operands = [(reference_e4m3(x), reference_e4m3(y)) for x, y in zip(weights, activations)]
    if any(left is None or right is None for left, right in operands):
        return model.FP32_QNAN
    products = [(left[0] * right[0], left[1] + right[1])
                for left, right in operands if left[0] * right[0] != 0]
    if not products:
        return 0

    unit = Fraction(2) ** (max(exponent for _, exponent in products) - 30)
    total = sum(int(value / unit) * unit for value, _ in products)
    if total == 0:
        return 0
    # the total has at most 36 significant bits, so the double is exact
    return float_bits(float(total))


def reference_add(a, b):
    # binary64 carries more than 2 x 24 + 2 bits, so rounding its sum again to binary32 is exact RNE
    try:
        result = float_bits(bits_float(a) + bits_float(b))
    except OverflowError:
        result = 0x7F800000 | (a & 0x80000000)
    if model.fp32_is_subnormal(result):
        return result & 0x80000000
    return result


E4M3_GRID = [(model.e4m3_value(byte), byte) for byte in range(0x7F)]


def reference_requantize(bits, scale):
    value = model.fp32_value(bits)
    scaled = value * Fraction(2) ** scale
    sign = 0x80 if bits >> 31 else 0
    byte = min((abs(abs(scaled) - grid), byte & 1, byte) for grid, byte in E4M3_GRID)[2]
    if abs(scaled) > 448:
        byte = 0x7E
    return sign | byte


# ----------------------------------------------------------------------
# Properties
# ----------------------------------------------------------------------

def random_e4m3(rng, fields):
    while True:
        byte = rng.randrange(2) << 7 | rng.choice(fields) << 3 | rng.randrange(8)
        if byte & 0x7F != 0x7F or rng.random() < 0.02:
            return byte


def test_chunk_against_rationals():
    rng = random.Random(11)
    spans = [range(16), range(0, 3), range(12, 16), range(0, 2), [0, 15], [0, 1, 14, 15]]
    for _ in range(1500):
        fields = rng.choice(spans)
        weights = [random_e4m3(rng, fields) if rng.random() < 0.8 else 0 for _ in range(16)]
        activations = [random_e4m3(rng, rng.choice(spans)) for _ in range(16)]
        if rng.random() < 0.3:
            half = rng.randrange(1, 8)
            weights[half:2 * half] = [x ^ 0x80 for x in weights[:half]]
            activations[half:2 * half] = activations[:half]
        assert model.chunk_sum(weights, activations) == reference_chunk(weights, activations)


def test_add_against_float():
    rng = random.Random(12)
    for _ in range(20000):
        a = rng.getrandbits(32)
        exponent = (a >> 23 & 0xFF) + rng.randint(-30, 30)
        b = rng.getrandbits(1) << 31 | min(max(exponent, 0), 254) << 23 | rng.getrandbits(23)
        if rng.random() < 0.1:
            b = a ^ 0x80000000 ^ rng.getrandbits(rng.randrange(1, 24))
        if model.fp32_is_nan(a) or model.fp32_is_nan(b):
            continue
        if model.fp32_is_infinite(a) or model.fp32_is_infinite(b):
            continue
        assert model.fp32_add(a, b) == reference_add(a, b), f"{a:08x} {b:08x}"
        assert model.fp32_add(a, b) == model.fp32_add(b, a)


def test_requantize_against_grid():
    rng = random.Random(13)
    for _ in range(3000):
        scale = rng.randint(-48, 46)
        exponent = 127 + rng.randint(-14, 11) - scale
        bits = rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(rng.choice([1, 3, 6, 23])) << rng.randrange(0, 20) & 0x7FFFFF
        assert model.requantize(bits, scale) == reference_requantize(bits, scale), f"{bits:08x} {scale}"


def reference_saturates(bits, scale):
    """Counting rule of interface 6.4 on rationals: not NaN, and infinite or above 464."""
    if model.fp32_is_nan(bits):
        return False
    if model.fp32_is_infinite(bits):
        return True
    return abs(model.fp32_value(bits) * Fraction(2) ** scale) > 464


def test_saturation_count_rule():
    # 448, 464 (rounds to even, to 448) and NaN do not count; 465, 480, 512 and infinity do
    cases = [(448, False), (464, False), (465, True), (480, True), (512, True), (449, False), (463.5, False)]
    for scale in (-9, -1, 0, 3, 20):
        for value, counts in cases:
            for sign in (0, 0x80000000):
                bits = float_bits(float(value) / 2.0 ** scale) | sign
                assert model.requantize_saturates(bits, scale) == counts, f"{value} {scale}"
                assert model.requantize_saturates(bits, scale) == reference_saturates(bits, scale)
    for bits in (0x7F800000, 0xFF800000):
        assert model.requantize_saturates(bits, -48)
    for bits in (0x7FC00000, 0xFFC00001, 0x7F800001):
        assert not model.requantize_saturates(bits, 46)


def test_saturation_against_rationals():
    rng = random.Random(14)
    for _ in range(3000):
        scale = rng.randint(-48, 46)
        exponent = 127 + rng.randint(5, 11) - scale
        bits = rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(rng.choice([1, 3, 6, 23])) << rng.randrange(0, 20) & 0x7FFFFF
        counted = model.requantize_saturates(bits, scale)
        assert counted == reference_saturates(bits, scale), f"{bits:08x} {scale}"
        if counted:
            assert model.requantize(bits, scale) & 0x7F == model.E4M3_MAX


def test_e4m3_round_trip():
    for byte in range(256):
        value = model.e4m3_value(byte)
        if value is None:
            assert byte & 0x7F == 0x7F
            continue
        bits = float_bits(float(value)) | (byte & 0x80) << 24
        assert model.requantize(bits, 0) == byte


# ----------------------------------------------------------------------
# Vector file
# ----------------------------------------------------------------------

def test_vectors_current():
    lines = VECTORS.read_text().splitlines()
    assert lines == make_vectors.generate(), "regenerate with model/make_vectors.py"
    assert lines[0].startswith("#") and "make_vectors.py" in lines[0]
    assert 1900 <= len(lines) <= 2200


def test_vectors_format():
    widths = {"CHUNK": (32, 32, 8), "ADD": (8, 8, 8), "REQ": (8, None, 2)}
    for line in VECTORS.read_text().splitlines()[1:]:
        kind, *fields = line.split()
        assert len(fields) == 3
        for field, width in zip(fields, widths[kind]):
            if width is None:
                assert -48 <= int(field) <= 46
            else:
                assert len(field) == width
                int(field, 16)


# ----------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------

ONE   = 0x38
TWO   = 0x40
FOUR  = 0x48
EIGHT = 0x50


def blank_segment(tokens, slices, tiles, scale=0, adapter=0x21):
    return model.Segment(
        adapter=adapter,
        tiles=tiles,
        scale=scale,
        activations=[[0] * (1024 * slices) for _ in range(tokens)],
        down=[[0] * 4096 for _ in range(16)],
        up=[[0] * 16 for _ in range(4096)],
    )


def test_descriptor_fields():
    segment = blank_segment(3, 2, 4, scale=-3, adapter=0x5A)
    # 0x5A | 2 << 8 | 1 << 11 | 3 << 13 | 61 << 16
    assert model.descriptor(segment) == 0x3D6A5A
    assert model.decode_descriptor(0x3D6A5A) == {
        "adapter": 0x5A, "tokens": 3, "slices": 2, "tiles": 4, "scale": -3}
    assert model.scale_bias_of(0x00001801) == -8
    assert model.scale_bias_of(0x00000F01) == 15


def test_request_order():
    first = blank_segment(1, 2, 1, adapter=7)
    second = blank_segment(2, 1, 2, adapter=9)
    assert model.tile_requests([first, second]) == [
        (7, 0), (7, 1), (7, 4), (9, 0), (9, 4), (9, 5)]


def test_activation_stream():
    segment = blank_segment(2, 2, 1)
    for t in range(2):
        segment.activations[t] = [(e * 5 + t * 3) & 0x77 for e in range(2048)]
    beats = model.activation_stream([segment, blank_segment(1, 1, 1)])

    assert len(beats) == 1 + 2 * 2 * 64 + 1 + 64
    assert [user for _, user, _ in beats] == [1] + [0] * 256 + [1] + [0] * 64
    assert [index for index, beat in enumerate(beats) if beat[2]] == [256, 321]

    # slice 1, token 0, beat 3 is beat 1 + (1 x 2 + 0) x 64 + 3
    data = beats[132][0]
    for i in range(16):
        assert (data >> (8 * i)) & 0xFF == segment.activations[0][1024 + 48 + i]


def test_tile_layout():
    segment = blank_segment(1, 4, 4)
    segment.down = [[(r * 13 + c) & 0x77 for c in range(4096)] for r in range(16)]
    segment.up = [[(o * 7 + i) & 0x77 for i in range(16)] for o in range(4096)]

    down = model.weight_tile(segment, 1)
    assert len(down) == 512
    assert [index for index, beat in enumerate(down) if beat[1]] == [511]
    # word 5 is k 1, g 1, lane 2 in bits 127:0 of beat 11, A[9][1024 + 16 + i]
    for i in range(16):
        assert (down[11][0] >> (8 * i)) & 0xFF == segment.down[9][1040 + i]
    # word 0 lane 1 in bits 255:128 of beat 0 is A[4][i]
    for i in range(16):
        assert (down[0][0] >> (128 + 8 * i)) & 0xFF == segment.down[4][1024 + i]

    up = model.weight_tile(segment, 6)
    # word 3 of up tile 2 is m 515, lane 3 in bits 255:128 of beat 7 is B[2063]
    for i in range(16):
        assert (up[7][0] >> (128 + 8 * i)) & 0xFF == segment.up[2063][i]


@pytest.mark.parametrize("slices, h_byte, result", [
    (2, 0x44, 0x40600000),      # h 1 + 2 = 3, 0.5 + 3 = 3.5
    (3, 0x4E, 0x40F00000),      # h 1 + 2 + 4 = 7, 7.5
    (4, 0x57, 0x41780000),      # h 1 + 2 + 4 + 8 = 15, 15.5
], ids=["two_slices", "three_slices", "four_slices"])
def test_one_token_keeps_every_slice(slices, h_byte, result):
    segment = blank_segment(1, slices, 1)
    for s, weight in enumerate([ONE, TWO, FOUR, EIGHT][:slices]):
        segment.activations[0][1024 * s] = ONE
        segment.down[0][1024 * s] = weight
    for o in range(1024):
        segment.up[o][0] = ONE

    assert model.intermediates(segment) == [[h_byte] + [0] * 15]
    beats = model.base_beats_for(segment, lambda t, o: 0x3F000000)
    results, errors = model.segment_results(segment, beats)
    assert errors == 0
    assert len(results) == 256
    assert {data for data, _, _ in results} == {result << 96 | result << 64 | result << 32 | result}


def test_accumulation_order():
    # chunk 0 is 16 x 16 + 4 x 4 = 272, chunks 5 and 64 are 2^-8 x 2^-8 = 2^-16 each.
    # Each 2^-16 is half an ulp of 272 and ties back to 272, so h is 272 and
    # 272 x 2^-8 = 1.0625 ties to 1.0. Adding the small chunks first would give 1.125.
    segment = blank_segment(1, 2, 1, scale=-10)
    segment.down[0][0] = segment.activations[0][0] = 0x58
    segment.down[0][1] = segment.activations[0][1] = 0x48
    segment.down[0][80] = segment.activations[0][80] = 0x02
    segment.down[0][1024] = segment.activations[0][1024] = 0x02
    for o in range(1024):
        segment.up[o][0] = ONE

    assert model.down_projection(segment, 0)[0] == 0x43880000
    assert model.intermediates(segment, scale_bias=2)[0][0] == ONE
    beats = model.base_beats_for(segment, lambda t, o: 0)
    results, _ = model.segment_results(segment, beats, scale_bias=2)
    assert results[0][0] & 0xFFFFFFFF == 0x3F800000


def test_passes_lanes_and_tags():
    segment = blank_segment(2, 1, 2)
    segment.down[0][0] = ONE
    segment.activations[0][0] = ONE
    segment.activations[1][0] = TWO
    # lane j of tile 0 weighs 1, 2, 3, 4, tile 1 weighs 8
    for o in range(1024):
        segment.up[o][0] = [ONE, TWO, 0x44, FOUR][o % 4]
        segment.up[1024 + o][0] = EIGHT

    order = lambda u, t: reversed(range(256))
    beats = model.base_beats_for(segment, lambda t, o: 0x3F800000, order)
    assert [(column, token) for _, column, token in beats[255:258]] == [(0, 0), (255, 1), (254, 1)]

    # beat 300 is in pass (0, 1) at m 211, retagged as column 0x107 token 0
    beats[300] = (beats[300][0], 0x107, 0)
    results, errors = model.segment_results(segment, beats)
    assert errors == 1

    # token 0 tile 0: 1 + h x (1, 2, 3, 4) with h = 1
    assert results[0][0] == 0x40A00000 << 96 | 0x40800000 << 64 | 0x40400000 << 32 | 0x40000000
    # token 1 tile 0, h = 2: 3, 5, 7, 9
    assert results[256] == (0x41100000 << 96 | 0x40E00000 << 64 | 0x40A00000 << 32 | 0x40400000, 255, 1)
    # the retagged beat uses word 7 of tile 0 and token 1: still 3, 5, 7, 9
    assert results[300] == (results[256][0], 0x107, 0)
    # token 1 tile 1: 1 + 2 x 8 = 17
    assert results[768][0] & 0xFFFFFFFF == 0x41880000


def test_run_block():
    segments = [blank_segment(1, 1, 1, adapter=3), blank_segment(2, 2, 1, adapter=4)]
    base = [model.base_beats_for(segment, lambda t, o: 0x3F800000) for segment in segments]
    run = model.run_block(segments, scale_bias=0, base_beats=base)
    assert run.requests == [(3, 0), (3, 4), (4, 0), (4, 1), (4, 4)]
    assert len(run.weights) == 5 * 512
    assert len(run.activations) == 1 + 64 + 1 + 256
    assert len(run.results) == 256 + 512
    assert run.tag_errors == 0
    assert {data for data, _, _ in run.results} == {0x3F800000_3F800000_3F800000_3F800000}
