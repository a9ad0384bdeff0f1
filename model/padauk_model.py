# ======================================================================
# padauk_model.py
# Bit-exact reference model of the block
# ======================================================================

from dataclasses import dataclass
from fractions import Fraction

FP32_QNAN     = 0x7FC00000
FP32_INFINITY = 0x7F800000
E4M3_NAN      = 0x7F
E4M3_MAX      = 0x7E

RANKS         = 16
SLICE_WIDTH   = 1024
TILE_OUTPUTS  = 1024
CHUNK         = 16
TILE_WORDS    = 256
PASS_BEATS    = 256


# ----------------------------------------------------------------------
# E4M3
# ----------------------------------------------------------------------

def _decode_e4m3(byte):
    sign = (byte >> 7) & 1
    field = (byte >> 3) & 0xF
    fraction = byte & 0x7
    if field == 0xF and fraction == 0x7:
        return None
    if field == 0:
        return sign, fraction, -6
    return sign, 8 + fraction, field - 7


E4M3_TABLE = [_decode_e4m3(byte) for byte in range(256)]


def e4m3_decode(byte):
    """(sign, significand, exponent) with value significand * 2**(exponent - 3), or None for NaN."""
    return E4M3_TABLE[byte & 0xFF]


def e4m3_value(byte):
    fields = e4m3_decode(byte)
    if fields is None:
        return None
    sign, significand, exponent = fields
    value = Fraction(significand) * Fraction(2) ** (exponent - 3)
    return -value if sign else value


# ----------------------------------------------------------------------
# Rounding
# ----------------------------------------------------------------------

def round_nearest_even(numerator, exponent, precision, quantum_min):
    """Round numerator * 2**exponent (numerator > 0) to precision bits.

    Returns (q, quantum) with value q * 2**quantum and q < 2**precision.
    The quantum never falls below quantum_min, which gives the subnormals.
    """
    top = numerator.bit_length() - 1 + exponent
    quantum = max(top - precision + 1, quantum_min)
    shift = quantum - exponent
    if shift > 0:
        q = numerator >> shift
        remainder = numerator & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and q & 1):
            q += 1
    else:
        q = numerator << -shift
    if q >> precision:
        q >>= 1
        quantum += 1
    return q, quantum


def fp32_round(negative, numerator, exponent):
    """IEEE binary32 of (-1)**negative * numerator * 2**exponent, RNE, gradual underflow."""
    sign = 0x80000000 if negative else 0
    if numerator == 0:
        return sign
    q, quantum = round_nearest_even(numerator, exponent, 24, -149)
    if q < (1 << 23):
        return sign | q
    biased = quantum + 23 + 127
    if biased >= 255:
        return sign | FP32_INFINITY
    return sign | (biased << 23) | (q - (1 << 23))


# ----------------------------------------------------------------------
# FP32 fields
# ----------------------------------------------------------------------

def fp32_is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF) != 0


def fp32_is_infinite(bits):
    return (bits & 0x7FFFFFFF) == FP32_INFINITY


def fp32_is_subnormal(bits):
    return (bits & 0x7F800000) == 0 and (bits & 0x007FFFFF) != 0


def fp32_integer(bits):
    """Finite binary32 as (sign, magnitude) with value magnitude * 2**-149."""
    sign = (bits >> 31) & 1
    field = (bits >> 23) & 0xFF
    mantissa = bits & 0x7FFFFF
    if field == 0:
        return sign, mantissa
    return sign, (mantissa | 0x800000) << (field - 1)


def fp32_value(bits):
    if fp32_is_nan(bits) or fp32_is_infinite(bits):
        return None
    sign, magnitude = fp32_integer(bits)
    value = Fraction(magnitude, 1 << 149)
    return -value if sign else value


# ----------------------------------------------------------------------
# Chunk sum
# ----------------------------------------------------------------------

def vector_bytes(vector):
    """Sixteen E4M3 bytes from a 128-bit vector, element i at bits 8i+7:8i."""
    if isinstance(vector, int):
        return [(vector >> (8 * i)) & 0xFF for i in range(CHUNK)]
    return list(vector)


def chunk_window(weights, activations):
    """Window sum of a chunk as (total, emax), or None when an operand is NaN.

    The chunk value is total * 2**(emax - 30). A chunk of zero products gives (0, None).
    """
    products = []
    for x, y in zip(vector_bytes(weights), vector_bytes(activations)):
        left = E4M3_TABLE[x]
        right = E4M3_TABLE[y]
        if left is None or right is None:
            return None
        significand = left[1] * right[1]
        if significand:
            products.append((left[0] ^ right[0], significand, left[2] + right[2]))
    if not products:
        return 0, None

    emax = max(product[2] for product in products)
    total = 0
    for sign, significand, exponent in products:
        magnitude = (significand << 24) >> (emax - exponent)
        total += -magnitude if sign else magnitude
    return total, emax


def chunk_sum(weights, activations):
    window = chunk_window(weights, activations)
    if window is None:
        return FP32_QNAN
    total, emax = window
    if total == 0:
        return 0
    return fp32_round(total < 0, abs(total), emax - 30)


# ----------------------------------------------------------------------
# FP32 add
# ----------------------------------------------------------------------

def fp32_add(a, b):
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_QNAN
    if fp32_is_infinite(a) and fp32_is_infinite(b):
        return a if a == b else FP32_QNAN
    if fp32_is_infinite(a):
        return a
    if fp32_is_infinite(b):
        return b

    sign_a, magnitude_a = fp32_integer(a)
    sign_b, magnitude_b = fp32_integer(b)
    total = (-magnitude_a if sign_a else magnitude_a) + (-magnitude_b if sign_b else magnitude_b)
    if total == 0:
        return 0x80000000 if sign_a and sign_b else 0

    result = fp32_round(total < 0, abs(total), -149)
    if fp32_is_subnormal(result):
        return result & 0x80000000
    return result


# ----------------------------------------------------------------------
# Requantization
# ----------------------------------------------------------------------

def requantize(bits, scale):
    """FP32 bits times 2**scale rounded to E4M3 (RNE, subnormals, saturation at 448)."""
    if fp32_is_nan(bits):
        return E4M3_NAN
    sign = 0x80 if bits >> 31 else 0
    if fp32_is_infinite(bits):
        return sign | E4M3_MAX
    magnitude = fp32_integer(bits)[1]
    if magnitude == 0:
        return sign

    q, quantum = round_nearest_even(magnitude, scale - 149, 4, -9)
    if q == 0:
        return sign
    if quantum > 5 or (quantum == 5 and q > 14):
        return sign | E4M3_MAX
    if q < 8:
        return sign | q
    return sign | ((quantum + 10) << 3) | (q - 8)


def requantize_saturates(bits, scale):
    """True when requantize clamps the value: not NaN, and infinite or above 464 after scaling.

    448 and 464 (which rounds to even, to 448) do not count; 465 does.
    """
    if fp32_is_nan(bits):
        return False
    if fp32_is_infinite(bits):
        return True
    magnitude = fp32_integer(bits)[1]
    if magnitude == 0:
        return False
    q, quantum = round_nearest_even(magnitude, scale - 149, 4, -9)
    return q != 0 and (quantum > 5 or (quantum == 5 and q > 14))


def scale_bias_of(control):
    """Signed SCALE_BIAS from CONTROL[12:8]."""
    field = (control >> 8) & 0x1F
    return field - 32 if field & 0x10 else field


# ----------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------

@dataclass
class Segment:
    """One segment with its adapter's weights.

    activations[t] holds token t's 1,024 x slices input bytes, down[r] row r of A
    (4,096 bytes) and up[o] row o of B (16 bytes).
    """
    adapter:     int
    tiles:       int
    scale:       int
    activations: list
    down:        list
    up:          list

    @property
    def tokens(self):
        return len(self.activations)

    @property
    def slices(self):
        return len(self.activations[0]) // SLICE_WIDTH

    def check(self):
        assert 0 <= self.adapter < 256
        assert 1 <= self.tokens <= 8
        assert 1 <= self.slices <= 4
        assert 1 <= self.tiles <= 4
        assert -32 <= self.scale <= 31
        for vector in self.activations:
            assert len(vector) == SLICE_WIDTH * self.slices
        assert len(self.down) == RANKS
        assert len(self.up) >= TILE_OUTPUTS * self.tiles


def descriptor(segment):
    return (segment.adapter
            | (segment.tokens - 1) << 8
            | (segment.slices - 1) << 11
            | (segment.tiles - 1) << 13
            | (segment.scale & 0x3F) << 16)


def decode_descriptor(beat):
    scale = (beat >> 16) & 0x3F
    return {
        "adapter": beat & 0xFF,
        "tokens":  ((beat >> 8) & 0x7) + 1,
        "slices":  ((beat >> 11) & 0x3) + 1,
        "tiles":   ((beat >> 13) & 0x3) + 1,
        "scale":   scale - 64 if scale & 0x20 else scale,
    }


def pack_vector(elements):
    value = 0
    for i, element in enumerate(elements):
        value |= (element & 0xFF) << (8 * i)
    return value


# ----------------------------------------------------------------------
# Streams in
# ----------------------------------------------------------------------

def activation_stream(segments):
    """Beats as (tdata, tuser, tlast)."""
    beats = []
    for segment in segments:
        segment.check()
        beats.append((descriptor(segment), 1, 0))
        for s in range(segment.slices):
            for t in range(segment.tokens):
                for b in range(64):
                    start = SLICE_WIDTH * s + CHUNK * b
                    data = pack_vector(segment.activations[t][start:start + CHUNK])
                    beats.append((data, 0, 0))
        beats[-1] = (beats[-1][0], 0, 1)
    return beats


def tile_requests(segments):
    """Requests as (adapter, tile code)."""
    requests = []
    for segment in segments:
        requests += [(segment.adapter, s) for s in range(segment.slices)]
        requests += [(segment.adapter, 4 | u) for u in range(segment.tiles)]
    return requests


def tile_word(segment, code, word):
    """Four 16-byte lanes of one tile word."""
    if code & 4:
        m = TILE_WORDS * (code & 3) + word
        return [segment.up[4 * m + j] for j in range(4)]
    k, g = divmod(word, 4)
    start = SLICE_WIDTH * (code & 3) + CHUNK * k
    return [segment.down[4 * j + g][start:start + CHUNK] for j in range(4)]


def weight_tile(segment, code):
    """Beats of one tile as (tdata, tlast)."""
    beats = []
    for word in range(TILE_WORDS):
        lanes = [pack_vector(lane) for lane in tile_word(segment, code, word)]
        beats.append((lanes[0] | lanes[1] << 128, 0))
        beats.append((lanes[2] | lanes[3] << 128, int(word == TILE_WORDS - 1)))
    return beats


def weight_stream(segments):
    beats = []
    for segment in segments:
        for adapter, code in tile_requests([segment]):
            beats += weight_tile(segment, code)
    return beats


# ----------------------------------------------------------------------
# Projections
# ----------------------------------------------------------------------

def down_projection(segment, token):
    """h[0..15] of one token as FP32 bits, accumulated in order of k over all slices."""
    vector = segment.activations[token]
    h = []
    for r in range(RANKS):
        row = segment.down[r]
        accumulator = 0
        for start in range(0, SLICE_WIDTH * segment.slices, CHUNK):
            partial = chunk_sum(row[start:start + CHUNK], vector[start:start + CHUNK])
            accumulator = fp32_add(accumulator, partial)
        h.append(accumulator)
    return h


def intermediates(segment, scale_bias=0):
    """Requantized h of every token as 16 E4M3 bytes."""
    scale = segment.scale + scale_bias
    return [[requantize(value, scale) for value in down_projection(segment, t)]
            for t in range(segment.tokens)]


def saturations(segment, scale_bias=0):
    """Intermediate values of a segment that the requantizer clamps (ERRORS[31:24] counts them)."""
    scale = segment.scale + scale_bias
    return sum(requantize_saturates(value, scale)
               for t in range(segment.tokens) for value in down_projection(segment, t))


def up_output(segment, intermediate, base, output):
    return fp32_add(base, chunk_sum(segment.up[output], intermediate))


# ----------------------------------------------------------------------
# Base beats and results
# ----------------------------------------------------------------------

def pass_order(segment):
    """Passes as (u, t), output tile by output tile, token by token."""
    return [(u, t) for u in range(segment.tiles) for t in range(segment.tokens)]


def segment_results(segment, base_beats, scale_bias=0, h=None):
    """Result beats for one segment's base beats, given in acceptance order.

    A base beat is (data, column, token). Beat n belongs to pass n // 256 whatever
    its tag, and a beat whose tag differs from its pass counts as a tag error.
    Returns (results, tag_errors) with results as (data, column, token).
    """
    passes = pass_order(segment)
    assert len(base_beats) == PASS_BEATS * len(passes)
    if h is None:
        h = intermediates(segment, scale_bias)

    results = []
    tag_errors = 0
    for n, (data, column, token) in enumerate(base_beats):
        u, t = passes[n // PASS_BEATS]
        if column >> 8 != u or token != t:
            tag_errors += 1
        m = TILE_WORDS * u + (column & 0xFF)
        lanes = 0
        for j in range(4):
            base = (data >> (32 * j)) & 0xFFFFFFFF
            lanes |= up_output(segment, h[t], base, 4 * m + j) << (32 * j)
        results.append((lanes, column, token))
    return results, tag_errors


def base_beats_for(segment, base, order=None):
    """Base beats with correct tags. base(t, o) gives FP32 bits, order(u, t) the m sequence."""
    beats = []
    for u, t in pass_order(segment):
        columns = order(u, t) if order else range(PASS_BEATS)
        for a in columns:
            m = TILE_WORDS * u + a
            data = 0
            for j in range(4):
                data |= base(t, 4 * m + j) << (32 * j)
            beats.append((data, m, t))
    return beats


# ----------------------------------------------------------------------
# Whole block
# ----------------------------------------------------------------------

@dataclass
class Transactions:
    requests:    list
    weights:     list
    activations: list
    results:     list
    tag_errors:  int
    requant_saturated: int


def run_block(segments, scale_bias=0, base_beats=None):
    """Every transaction of a run of segments.

    base_beats[i] lists segment i's base beats in acceptance order. When it is
    absent, no result beats are produced.
    """
    results = []
    tag_errors = 0
    if base_beats is not None:
        for segment, beats in zip(segments, base_beats, strict=True):
            segment_beats, errors = segment_results(segment, beats, scale_bias)
            results += segment_beats
            tag_errors += errors
    return Transactions(
        requests=tile_requests(segments),
        weights=weight_stream(segments),
        activations=activation_stream(segments),
        results=results,
        tag_errors=min(tag_errors, 255),
        requant_saturated=min(sum(saturations(segment, scale_bias) for segment in segments), 255),
    )
