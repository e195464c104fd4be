"""Pixel packing into a stream's bytes and the pipe's output groups."""

BPC_CODES = {6: 0, 8: 1, 10: 2, 12: 3}
ENTRY_BYTES = 16
GROUP_PIXELS = 4
FIELD_BITS = 12


def _mix(value):
    value = (value ^ (value >> 33)) * 0xFF51AFD7ED558CCD & 0xFFFFFFFFFFFFFFFF
    value = (value ^ (value >> 33)) * 0xC4CEB9FE1A85EC53 & 0xFFFFFFFFFFFFFFFF
    return value ^ (value >> 33)


def pixel(stream, frame, line, index, bpc):
    """Three components (R, G, B) of one pixel, each bpc bits."""
    key = (stream << 56) ^ (frame << 40) ^ (line << 20) ^ index
    value = _mix(key + 0x9E3779B97F4A7C15)
    mask = (1 << bpc) - 1
    return [(value >> (16 * c)) & mask for c in range(3)]


def line_bytes(width, bpc):
    bits = 3 * bpc * width
    return -(-bits // (8 * ENTRY_BYTES)) * ENTRY_BYTES


def frame_size(width, height, bpc):
    return height * line_bytes(width, bpc)


def pack_line(pixels, bpc, width):
    value = 0
    for k, components in enumerate(pixels):
        for c, component in enumerate(components):
            value |= component << ((3 * k + c) * bpc)
    return value.to_bytes(line_bytes(width, bpc), "little")


def unpack_line(data, bpc, width):
    value = int.from_bytes(data[:line_bytes(width, bpc)], "little")
    mask = (1 << bpc) - 1
    return [[(value >> ((3 * k + c) * bpc)) & mask for c in range(3)] for k in range(width)]


def frame_pixels(stream, frame, width, height, bpc):
    return [[pixel(stream, frame, line, k, bpc) for k in range(width)] for line in range(height)]


def pack_frame(stream, frame, width, height, bpc):
    lines = frame_pixels(stream, frame, width, height, bpc)
    return b"".join(pack_line(line, bpc, width) for line in lines)


def group_word(pixels, bpc):
    """144-bit pix_data of four pixels, components left-aligned in 12-bit fields."""
    word = 0
    for k, components in enumerate(pixels):
        for c, component in enumerate(components):
            word |= (component << (FIELD_BITS - bpc)) << (36 * k + FIELD_BITS * c)
    return word


def groups_from_pixels(lines, bpc):
    """Output groups (sof, eol, pix_data) of a frame given as lines of pixels."""
    groups = []
    for line_index, line in enumerate(lines):
        count = len(line) // GROUP_PIXELS
        for g in range(count):
            sof = line_index == 0 and g == 0
            eol = g == count - 1
            groups.append((sof, eol, group_word(line[GROUP_PIXELS * g:GROUP_PIXELS * g + GROUP_PIXELS], bpc)))
    return groups


def unpack_frame(data, width, height, bpc):
    """Groups the unpacker outputs for a frame's bytes, as far as they reach.

    Entries are whole 16-byte units, so a trailing part entry is never seen.
    Groups of a line that the data does not complete are cut at the last
    whole group.
    """
    visible = len(data) - len(data) % ENTRY_BYTES
    data = data[:visible]
    step = line_bytes(width, bpc)
    group_bits = 3 * bpc * GROUP_PIXELS
    groups = []
    for line_index in range(height):
        start = line_index * step
        if start >= len(data):
            break
        chunk = data[start:start + step]
        available = min(width // GROUP_PIXELS, (8 * len(chunk)) // group_bits)
        pixels = unpack_line(chunk + bytes(step - len(chunk)), bpc, width)
        count = width // GROUP_PIXELS
        for g in range(available):
            sof = line_index == 0 and g == 0
            eol = g == count - 1
            groups.append((sof, eol, group_word(pixels[GROUP_PIXELS * g:GROUP_PIXELS * g + GROUP_PIXELS], bpc)))
        if len(chunk) < step:
            break
    return groups


def reference_groups(stream, frame, width, height, bpc):
    return groups_from_pixels(frame_pixels(stream, frame, width, height, bpc), bpc)
