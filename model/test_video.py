"""Pixel packing and unpacking at every bits-per-component mode."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dprx_video import (frame_pixels, groups_from_pixels, line_bytes, pack_frame, reference_groups,
                        unpack_frame)


def test_line_sizes():
    assert line_bytes(64, 10) == 15 * 16
    assert line_bytes(60, 8) == 12 * 16
    assert line_bytes(32, 12) == 9 * 16


def test_round_trip_every_mode():
    for bpc in (6, 8, 10, 12):
        for width in (4, 36, 44, 60, 64):
            data = pack_frame(2, 7, width, 3, bpc)
            groups = unpack_frame(data, width, 3, bpc)
            assert groups == reference_groups(2, 7, width, 3, bpc), (bpc, width)
            assert len(groups) == 3 * width // 4


def test_group_layout():
    lines = frame_pixels(0, 0, 4, 1, 10)
    (sof, eol, word), = groups_from_pixels(lines, 10)
    assert sof and eol
    red = lines[0][0][0]
    assert word & 0xFFF == red << 2
    blue_last = lines[0][3][2]
    assert (word >> (36 * 3 + 24)) & 0xFFF == blue_last << 2


def test_truncated_frame_stops_at_whole_groups():
    data = pack_frame(1, 0, 64, 2, 8)
    groups = unpack_frame(data[:200], 64, 2, 8)
    full = reference_groups(1, 0, 64, 2, 8)
    assert groups == full[:len(groups)] and 0 < len(groups) < len(full)


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_"):
            function()
    print("test_video: pass")
