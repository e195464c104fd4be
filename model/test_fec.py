"""RS(198,194) encoder and decoder, and the FEC frame layout."""

import random
import sys
import os

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dprx_fec import (CORRECTED, DATA_BEATS, FAILED, GENERATOR, OK, fec_decode, fec_encode, gf_mul,
                      gf_pow_alpha, rs_decode, rs_encode, rs_syndromes, symbol_straddles_beats)

rng = random.Random(5)
POSITIONS = {
    "first data": 0,
    "last data": 191,
    "tag": 192,
    "second tag": 193,
    "first parity": 194,
    "last parity": 197,
}


def message():
    return [rng.randrange(1024) for _ in range(194)]


def evaluate(poly, x):
    value = 0
    for coefficient in poly:
        value = gf_mul(value, x) ^ coefficient
    return value


def test_generator_roots():
    for j in range(4):
        assert evaluate(GENERATOR, gf_pow_alpha(j)) == 0
    assert evaluate(GENERATOR, gf_pow_alpha(4)) != 0


def test_clean_codeword():
    codeword = rs_encode(message())
    assert rs_syndromes(codeword) == [0, 0, 0, 0]
    assert rs_decode(codeword) == (OK, codeword)


def test_one_error_everywhere():
    straddling = next(p for p in range(192) if symbol_straddles_beats(0, p))
    for name, position in list(POSITIONS.items()) + [("straddling", straddling)]:
        codeword = rs_encode(message())
        received = list(codeword)
        received[position] ^= rng.randrange(1, 1024)
        status, output = rs_decode(received)
        assert status == CORRECTED and output == codeword, name


def test_two_errors():
    for first, second in [(0, 191), (192, 193), (194, 197), (0, 197), (5, 6), (100, 193)]:
        codeword = rs_encode(message())
        received = list(codeword)
        received[first] ^= rng.randrange(1, 1024)
        received[second] ^= rng.randrange(1, 1024)
        status, output = rs_decode(received)
        assert status == CORRECTED and output == codeword, (first, second)


def test_three_errors():
    codeword = rs_encode([0] * 194)
    received = list(codeword)
    for position, value in [(34, 0x2A7), (109, 0x155), (161, 0x3F0)]:
        received[position] ^= value
    status, output = rs_decode(received)
    assert status in (FAILED, CORRECTED)
    assert output != codeword
    if status == FAILED:
        assert output == received


def test_flipped_parity_bit_is_reported():
    codeword = rs_encode(message())
    received = list(codeword)
    received[195] ^= 1 << 3
    assert rs_syndromes(received) != [0, 0, 0, 0]
    status, output = rs_decode(received)
    assert status == CORRECTED and output == codeword


def test_frame_round_trip():
    data = [rng.getrandbits(128) for _ in range(DATA_BEATS)]
    beats = fec_encode(data, 1234)
    assert (beats[30] & 0x7FF) == 1234 & 0x7FF
    decoded, statuses = fec_decode(beats)
    assert decoded == data and statuses == [OK, OK]
    # one bit in the first data beat and the reserved bits of the parity beat
    beats[0] ^= 1
    beats[30] ^= 0xFF << 120
    decoded, statuses = fec_decode(beats)
    assert decoded == data and statuses == [CORRECTED, OK]


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_"):
            function()
    print("test_fec: pass")
