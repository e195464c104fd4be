"""Encoder against receiver on short links, including the deskew depth."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dprx_link import (BLOCK_BITS, WORD_BITS, Stimulus, StreamSource, Transmitter, block_table,
                       full_duty, words_needed)
from dprx_receiver import FIFO_ENTRIES, LOCK_BLOCKS, Pipe, Receiver
from gen_cases import config_writes, lane_hunt, shape_hunt


def link(skew):
    streams = [StreamSource(0, 8, 32, 4, 3), StreamSource(1, 12, 32, 2, 3)]
    table = block_table([(0, 1, 30), (1, 31, 63)])
    tx = Transmitter(3, streams, {0: table}, [32], preamble_blocks=200)
    tx.build()
    delays = [0] + [WORD_BITS * skew] * 3
    cycles = max(words_needed(tx, d) for d in delays) + 8
    stim = Stimulus(tx, delays, [full_duty(cycles)] * 4, 4)
    rx = Receiver(stim.lines, 2, config_writes(streams, table))
    rx.run()
    return tx, rx


def test_round_trip():
    tx, rx = link(0)
    assert not rx.deskew.overflow_cycles and not rx.deskew.align_lost_cycles
    for stream, source in tx.streams.items():
        frames = rx.pipe_units[stream].frames
        assert len(frames) == source.frames
        for number, frame in enumerate(frames):
            assert frame["groups"] == source.reference(number)


def test_deskew_depth():
    _, rx = link(510)
    assert not rx.deskew.overflow_cycles
    assert len(rx.deskew.beats) > 900
    _, rx = link(511)
    assert rx.deskew.overflow_cycles


def test_bad_input_is_seen():
    _, rx = link(0)
    tx2 = Transmitter(3, [StreamSource(0, 8, 32, 4, 3), StreamSource(1, 12, 32, 2, 3)],
                      {0: block_table([(0, 1, 30), (1, 31, 63)])}, [32], preamble_blocks=200)
    tx2.frame_errors[5] = [(0, 1), (400, 1), (800, 1)]
    tx2.build()
    cycles = words_needed(tx2, 0) + 8
    stim = Stimulus(tx2, [0] * 4, [full_duty(cycles)] * 4, 4)
    rx2 = Receiver(stim.lines, 2, rx.writes).run()
    assert rx2.fec_failed + rx2.fec_corrected > 0


def test_lock_rules():
    # three bad headers in a row keep the lock, the fourth loses it, 16 exact ones lock again
    tx = Transmitter(5, [], {}, [32], preamble_blocks=40)
    for block in (20, 21, 22, 30, 31, 32, 33):
        tx.header_errors[(0, block)] = 0b0100
    tx.build()
    front = lane_hunt(tx.blocks[0][:80], 0, 0, 0)
    assert [p // BLOCK_BITS for p in front.lock_positions] == [15, 33 + LOCK_BLOCKS]
    assert len(front.unlock_cycles) == 1 and front.bad_headers == 7


def test_shaped_hunt():
    tx = Transmitter(6, [], {}, [32], preamble_blocks=150)
    tx.build()
    for delay in (101, 120, 233):
        shaped = shape_hunt(tx.blocks[0], 0, delay, 0, 149)
        assert shaped
        filler, blocks = shaped
        front = lane_hunt(blocks[:152], 0, delay, filler)
        assert front.lock_positions[0] == delay + BLOCK_BITS * 149


def fed_pipe(bpc, cycles=4000):
    # 16 bytes every second core cycle, 120 bits a pixel clock at 1666 ps
    pipe = Pipe(0)
    config = dict(enable=True, bpc=bpc, width=64, height=1000)
    for t in range(0, cycles, 2):
        pipe.slots.append(dict(time=t, key=t, data=bytes(16), count=16, start=t == 0, config=config))
    return pipe


def test_fifo_drain():
    rx = Receiver([], 2)
    slow = fed_pipe(8)
    slow.run([])
    assert rx.drain(slow, []) > FIFO_ENTRIES and slow.overflow_at is not None
    fast = fed_pipe(12)
    fast.run([])
    assert rx.drain(fast, []) < 8 and fast.overflow_at is None


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_"):
            function()
    print("test_link: pass")
