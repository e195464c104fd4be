"""RS(198,194) over GF(2^10) and the 31-beat FEC frame of the link format."""

GF_BITS = 10
GF_SIZE = 1 << GF_BITS
GF_POLY = 0x409
GF_ORDER = GF_SIZE - 1

CODE_LENGTH = 198
MESSAGE_LENGTH = 194
DATA_SYMBOLS = 192
PARITY_SYMBOLS = 4

FRAME_BEATS = 31
DATA_BEATS = 30
BEAT_BITS = 128
FRAME_SYMBOLS = 2 * CODE_LENGTH
TAG_BITS = 40
RESERVED_SHIFT = 120

OK = "ok"
CORRECTED = "corrected"
FAILED = "failed"

# field tables

EXP = [0] * (2 * GF_ORDER)
LOG = [0] * GF_SIZE
_value = 1
for _power in range(GF_ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & GF_SIZE:
        _value ^= GF_POLY
for _power in range(GF_ORDER, 2 * GF_ORDER):
    EXP[_power] = EXP[_power - GF_ORDER]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF division by zero")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % GF_ORDER]


def gf_pow_alpha(exponent):
    return EXP[exponent % GF_ORDER]


# z^2 + z = c has two roots z and z + 1 when the trace of c is zero, none otherwise
QUADRATIC_ROOT = [None] * GF_SIZE
for _z in range(GF_SIZE):
    _c = gf_mul(_z, _z) ^ _z
    if QUADRATIC_ROOT[_c] is None:
        QUADRATIC_ROOT[_c] = _z


def _generator():
    poly = [1]
    for j in range(PARITY_SYMBOLS):
        root = gf_pow_alpha(j)
        product = [0] * (len(poly) + 1)
        for k, coefficient in enumerate(poly):
            product[k] ^= coefficient
            product[k + 1] ^= gf_mul(coefficient, root)
        poly = product
    return poly


# highest power first: x^4 + g[1] x^3 + g[2] x^2 + g[3] x + g[4]
GENERATOR = _generator()


def rs_parity(message):
    """Remainder of message(x) x^4 by the generator, highest power first."""
    assert len(message) == MESSAGE_LENGTH
    remainder = [0] * PARITY_SYMBOLS
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for k in range(PARITY_SYMBOLS):
                remainder[k] ^= gf_mul(feedback, GENERATOR[k + 1])
    return remainder


def rs_encode(message):
    return list(message) + rs_parity(message)


def rs_syndromes(codeword):
    syndromes = []
    for j in range(PARITY_SYMBOLS):
        root = gf_pow_alpha(j)
        value = 0
        for symbol in codeword:
            value = gf_mul(value, root) ^ symbol
        syndromes.append(value)
    return syndromes


def locator_position(locator):
    """Symbol position i of a locator alpha^(197-i), or None if it is not valid."""
    if locator == 0:
        return None
    exponent = LOG[locator]
    if exponent > CODE_LENGTH - 1:
        return None
    return CODE_LENGTH - 1 - exponent


def rs_solve(syndromes):
    """Apply the decision rules. Returns (status, [(position, value), ...])."""
    s0, s1, s2, s3 = syndromes
    if s0 == 0 and s1 == 0 and s2 == 0 and s3 == 0:
        return OK, []

    d = gf_mul(s0, s2) ^ gf_mul(s1, s1)
    if d == 0:
        if s0 == 0 or s1 == 0:
            return FAILED, []
        locator = gf_div(s1, s0)
        if s2 != gf_mul(s1, locator) or s3 != gf_mul(s2, locator):
            return FAILED, []
        position = locator_position(locator)
        if position is None:
            return FAILED, []
        return CORRECTED, [(position, s0)]

    l1 = gf_div(gf_mul(s0, s3) ^ gf_mul(s1, s2), d)
    l2 = gf_div(gf_mul(s1, s3) ^ gf_mul(s2, s2), d)
    if l1 == 0:
        return FAILED, []
    z = QUADRATIC_ROOT[gf_div(l2, gf_mul(l1, l1))]
    if z is None:
        return FAILED, []
    x1 = gf_mul(l1, z)
    x2 = x1 ^ l1
    p1 = locator_position(x1)
    p2 = locator_position(x2)
    if p1 is None or p2 is None:
        return FAILED, []
    y1 = gf_div(s1 ^ gf_mul(s0, x2), l1)
    y2 = s0 ^ y1
    return CORRECTED, [(p1, y1), (p2, y2)]


def rs_decode(codeword):
    """Returns (status, output codeword). A failed codeword comes back unchanged."""
    status, errors = rs_solve(rs_syndromes(codeword))
    output = list(codeword)
    for position, value in errors:
        output[position] ^= value
    return status, output


# FEC frame as one integer of 31 x 128 bits, beat b in bits 128b+127..128b

def frame_from_beats(beats):
    frame = 0
    for index, beat in enumerate(beats):
        frame |= beat << (BEAT_BITS * index)
    return frame


def beats_from_frame(frame):
    mask = (1 << BEAT_BITS) - 1
    return [(frame >> (BEAT_BITS * index)) & mask for index in range(FRAME_BEATS)]


def frame_symbols(frame):
    return [(frame >> (GF_BITS * s)) & GF_ORDER for s in range(FRAME_SYMBOLS)]


def codewords_from_symbols(symbols):
    """Codeword A holds the even frame symbols, codeword B the odd ones."""
    return symbols[0::2], symbols[1::2]


def frame_symbol_index(codeword, position):
    return 2 * position + codeword


def fec_encode(data_beats, frame_index, reserved=0):
    assert len(data_beats) == DATA_BEATS
    frame = frame_from_beats(list(data_beats) + [0])
    frame |= (frame_index & 0x7FF) << (DATA_BEATS * BEAT_BITS)
    symbols = frame_symbols(frame)
    cw_a, cw_b = codewords_from_symbols(symbols)
    for codeword, message in enumerate((cw_a, cw_b)):
        parity = rs_parity(message[:MESSAGE_LENGTH])
        for k, value in enumerate(parity):
            s = frame_symbol_index(codeword, MESSAGE_LENGTH + k)
            frame |= value << (GF_BITS * s)
    frame |= (reserved & 0xFF) << (DATA_BEATS * BEAT_BITS + RESERVED_SHIFT)
    return beats_from_frame(frame)


def fec_decode(beats):
    """Correct one received frame. Returns (30 data beats, [status A, status B])."""
    frame = frame_from_beats(beats)
    symbols = frame_symbols(frame)
    statuses = []
    for codeword, received in enumerate(codewords_from_symbols(symbols)):
        status, errors = rs_solve(rs_syndromes(received))
        statuses.append(status)
        for position, value in errors:
            if position < DATA_SYMBOLS:
                frame ^= value << (GF_BITS * frame_symbol_index(codeword, position))
    return beats_from_frame(frame)[:DATA_BEATS], statuses


def symbol_bit_range(codeword, position):
    """Frame bits (first, last) of a codeword symbol."""
    s = frame_symbol_index(codeword, position)
    return GF_BITS * s, GF_BITS * s + GF_BITS - 1


def symbol_straddles_beats(codeword, position):
    first, last = symbol_bit_range(codeword, position)
    return first // BEAT_BITS != last // BEAT_BITS
