"""Lane scrambler: parallel form against the bit-serial rule, and the round trip."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dprx_link import LANE_SEEDS, scrambler_block, scrambler_serial, scrambler_step


def test_parallel_matches_serial():
    rng = random.Random(9)
    for state in list(LANE_SEEDS) + [rng.getrandbits(23) for _ in range(20)]:
        assert scrambler_block(state) == scrambler_serial(state, 128)


def test_first_key_bits_from_seed():
    # key bit n is s[22] before the n-th shift, so the first bit is the seed's top bit
    key, _ = scrambler_serial(LANE_SEEDS[0], 1)
    assert key == LANE_SEEDS[0] >> 22
    bit, state = scrambler_step(1 << 22)
    assert bit == 1 and state == 1


def test_round_trip():
    rng = random.Random(10)
    payloads = [rng.getrandbits(128) for _ in range(50)]
    state = LANE_SEEDS[2]
    sent = []
    for payload in payloads:
        key, state = scrambler_block(state)
        sent.append(payload ^ key)
    state = LANE_SEEDS[2]
    for payload, word in zip(payloads, sent):
        key, state = scrambler_block(state)
        assert word ^ key == payload


def test_period():
    # a primitive polynomial of degree 23 never returns to the seed early
    state = LANE_SEEDS[1]
    for _ in range(4096):
        _, state = scrambler_step(state)
        assert state != LANE_SEEDS[1]


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_"):
            function()
    print("test_scrambler: pass")
