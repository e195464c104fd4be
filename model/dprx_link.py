"""Link encoder: MTPs, FEC frames, blocks, scrambling and PHY words on four lanes."""

import random

from dprx_fec import DATA_BEATS, FRAME_BEATS, fec_encode
from dprx_video import ENTRY_BYTES, frame_size, pack_frame, reference_groups

LANES = 4
WORD_BITS = 33
BLOCK_BITS = 132
HEADER_BITS = 4
SYMBOL_BITS = 32
SYMBOLS_PER_BLOCK = 4
HEADER_DATA = 0b0101
HEADER_CONTROL = 0b1010
LLCP_SYMBOL = 0xC3C3C3C3
LANE_SEEDS = (0x1DBFBC, 0x0607BB, 0x1EC760, 0x18C0DB)
SCRAMBLER_MASK = (1 << 23) - 1

SLOTS = 64
MTP_DATA_BEATS = 64
FEC_FRAMES_PER_UNIT = 32
MAX_STREAMS = 4


# scrambler

def scrambler_step(state):
    """One payload bit: returns (key bit, next state)."""
    key = (state >> 22) & 1
    feedback = key ^ (state >> 20) ^ (state >> 15) ^ (state >> 7) ^ (state >> 4) ^ (state >> 1)
    return key, ((state << 1) | (feedback & 1)) & SCRAMBLER_MASK


def scrambler_serial(state, bits):
    key = 0
    for n in range(bits):
        bit, state = scrambler_step(state)
        key |= bit << n
    return key, state


def _block_tables():
    # The LFSR is linear, so a 128-bit step is the XOR of the steps of each set state bit.
    keys = []
    nexts = []
    for j in range(23):
        key, state = scrambler_serial(1 << j, 128)
        keys.append(key)
        nexts.append(state)
    return keys, nexts


_BLOCK_KEY, _BLOCK_NEXT = _block_tables()


def scrambler_block(state):
    """Key for one 128-bit payload and the state after it."""
    key = 0
    following = 0
    j = 0
    while state:
        if state & 1:
            key ^= _BLOCK_KEY[j]
            following ^= _BLOCK_NEXT[j]
        state >>= 1
        j += 1
    return key, following


# blocks

def make_block(header, payload):
    return header | (payload << HEADER_BITS)


def block_payload(block):
    return block >> HEADER_BITS


def block_header(block):
    return block & 0xF


def symbols_of(payload):
    return [(payload >> (SYMBOL_BITS * k)) & 0xFFFFFFFF for k in range(SYMBOLS_PER_BLOCK)]


def payload_of(symbols):
    payload = 0
    for k, symbol in enumerate(symbols):
        payload |= symbol << (SYMBOL_BITS * k)
    return payload


LLCP_PAYLOAD = payload_of([LLCP_SYMBOL] * SYMBOLS_PER_BLOCK)


class BitWriter:
    def __init__(self):
        self.value = 0
        self.count = 0
        self.words = []

    def push(self, value, bits):
        self.value |= value << self.count
        self.count += bits
        while self.count >= WORD_BITS:
            self.words.append(self.value & ((1 << WORD_BITS) - 1))
            self.value >>= WORD_BITS
            self.count -= WORD_BITS

    def flush(self, rng):
        if self.count:
            self.push(rng.getrandbits(WORD_BITS - self.count), WORD_BITS - self.count)


# valid patterns

def full_duty(cycles):
    return [1] * cycles


def paced_duty(cycles, rate, rng, slack=3.0, eagerness=0.7):
    """Valid at an average rate with random gaps, kept within a few words of the ideal."""
    pattern = []
    tokens = rng.random()
    for _ in range(cycles):
        tokens += rate
        if tokens >= 1.0 and (tokens >= slack or rng.random() < eagerness):
            pattern.append(1)
            tokens -= 1.0
        else:
            pattern.append(0)
    return pattern


# streams

class StreamSource:
    """One stream's frames, fed into MTPs as their slot capacity allows.

    formats maps a frame number to the (bpc, width, height) that holds from that
    frame on, for a pipe that is reconfigured between frames. start_bytes caps the
    valid bytes of the MTP in which a frame starts, and tail_bytes follow every frame
    as valid bytes that belong to no frame, which the receiver must drop.
    """

    def __init__(self, stream, bpc, width, height, frames, start_mtp=0,
                 frame_starts=None, byte_cap=None, formats=None, start_bytes=None, tail_bytes=0):
        self.stream = stream
        self.bpc = bpc
        self.width = width
        self.height = height
        self.frames = frames
        self.frame_starts = dict(frame_starts or {})
        self.start_mtp = start_mtp
        self.byte_cap = byte_cap
        self.start_bytes = start_bytes
        self.tail_bytes = tail_bytes
        self.formats = {0: (bpc, width, height)}
        self.formats.update(formats or {})
        for format_bpc, format_width, format_height in self.formats.values():
            assert frame_size(format_width, format_height, format_bpc) % ENTRY_BYTES == 0
        self.frame = 0
        self.data = None
        self.position = 0
        self.end_mtp = {}
        self.begin_mtp = {}

    def copy(self):
        return StreamSource(self.stream, self.bpc, self.width, self.height, self.frames,
                            self.start_mtp, self.frame_starts, self.byte_cap, self.formats,
                            self.start_bytes, self.tail_bytes)

    def format(self, frame):
        """(bpc, width, height) of a frame."""
        return self.formats[max(first for first in self.formats if first <= frame)]

    def reference(self, frame):
        bpc, width, height = self.format(frame)
        return reference_groups(self.stream, frame, width, height, bpc)

    def take(self, mtp, capacity):
        """Bytes for this MTP: (valid count, frame start, data)."""
        if capacity == 0 or mtp < self.start_mtp:
            return 0, False, b""
        start = False
        if self.data is None:
            if self.frame >= self.frames or mtp < self.frame_starts.get(self.frame, 0):
                return 0, False, b""
            bpc, width, height = self.format(self.frame)
            self.data = pack_frame(self.stream, self.frame, width, height, bpc) + self.tail(self.frame)
            self.position = 0
            self.begin_mtp[self.frame] = mtp
            start = True
        limit = capacity
        if self.byte_cap is not None:
            limit = min(limit, self.byte_cap(mtp, capacity))
        if start and self.start_bytes is not None:
            limit = min(limit, self.start_bytes)
        count = min(limit, len(self.data) - self.position)
        chunk = self.data[self.position:self.position + count]
        self.position += count
        if self.position == len(self.data):
            self.end_mtp[self.frame] = mtp
            self.frame += 1
            self.data = None
        return count, start, chunk

    def tail(self, frame):
        return bytes((29 * frame + 71 * self.stream + 13 * n + 1) & 0xFF for n in range(self.tail_bytes))


class VcTable:
    def __init__(self, entries=None):
        self.entries = dict(entries or {})

    def slots_of(self, stream):
        return [slot for slot in range(1, SLOTS) if self.entries.get(slot) == stream]

    def register_words(self):
        words = []
        for k in range(8):
            word = 0
            for j in range(8):
                slot = 8 * k + j
                if slot and slot in self.entries:
                    word |= (4 | self.entries[slot]) << (4 * j)
            words.append(word)
        return words


def interleaved_table(streams, slots=range(1, SLOTS)):
    return VcTable({slot: streams[n % len(streams)] for n, slot in enumerate(slots)})


def block_table(assignments):
    """assignments: list of (stream, first slot, last slot)."""
    entries = {}
    for stream, first, last in assignments:
        for slot in range(first, last + 1):
            entries[slot] = stream
    return VcTable(entries)


# transmitter

class Transmitter:
    """Builds every lane's block sequence and the bookkeeping that cases need.

    Beats are numbered from the first LL-CP on, control beats included, so
    link beat n is symbol n % 4 of block preamble_blocks + n // 4 on every
    lane. Each link frame is an LL-CP and whole 32-FEC-frame units, so MTPs
    never straddle an LL-CP.
    """

    def __init__(self, seed, streams, tables, link_frames, preamble_blocks=200, tail_blocks=2):
        self.rng = random.Random(seed)
        self.streams = {source.stream: source for source in streams}
        self.tables = tables
        self.link_frames = list(link_frames)
        for fec_frames in self.link_frames:
            assert fec_frames % FEC_FRAMES_PER_UNIT == 0
        self.preamble_blocks = preamble_blocks
        self.tail_blocks = tail_blocks
        self.frame_errors = {}
        self.header_errors = {}
        self.reserved_fill = {}
        self.blocks = [[] for _ in range(LANES)]
        self.slots = []
        self.mtps = []
        self.fec_frames = []
        self.llcp_beats = []
        self.frame_first_beat = {}
        self.frame_last_beat = {}
        self.built = False

    def table_for(self, mtp):
        """Table in force for an MTP: the one set by the latest ACT in an earlier MTP."""
        table = VcTable()
        for act_mtp in sorted(self.tables):
            if act_mtp < mtp:
                table = self.tables[act_mtp]
        return table

    def build_mtp(self, mtp):
        table = self.table_for(mtp)
        header = 0
        if mtp in self.tables:
            header |= 1 << 64
        slot_data = [None] * SLOTS
        records = []
        for stream, source in sorted(self.streams.items()):
            slots = table.slots_of(stream)
            count, start, chunk = source.take(mtp, ENTRY_BYTES * len(slots))
            frame = source.frame if source.data is not None else source.frame - 1
            header |= count << (16 * stream)
            if start:
                header |= 1 << (16 * stream + 10)
            for n, slot in enumerate(slots):
                piece = chunk[ENTRY_BYTES * n:ENTRY_BYTES * (n + 1)]
                padding = bytes(self.rng.getrandbits(8) for _ in range(ENTRY_BYTES - len(piece)))
                slot_data[slot] = int.from_bytes(piece + padding, "little")
                records.append((slot, stream, len(piece), start and n == 0, frame if piece or start else None))
        for slot in range(1, SLOTS):
            if slot_data[slot] is None:
                slot_data[slot] = self.rng.getrandbits(128)
        slot_data[0] = header
        return slot_data, header, table, sorted(records)

    def build(self):
        if self.built:
            return
        self.built = True
        rng = self.rng
        for lane in range(LANES):
            for _ in range(self.preamble_blocks):
                self.blocks[lane].append(make_block(HEADER_DATA, rng.getrandbits(128)))
        mtp = 0
        beat = 0
        for fec_frames in self.link_frames:
            self.llcp_beats.append(beat)
            for lane in range(LANES):
                self.blocks[lane].append(make_block(HEADER_CONTROL, LLCP_PAYLOAD))
            first_data = beat + 4

            def link_beat(data_beat):
                return first_data + FRAME_BEATS * (data_beat // DATA_BEATS) + data_beat % DATA_BEATS

            data_beats = []
            for local in range(fec_frames * DATA_BEATS // MTP_DATA_BEATS):
                slot_data, header, table, records = self.build_mtp(mtp)
                base = MTP_DATA_BEATS * local
                self.mtps.append(dict(mtp=mtp, beat=link_beat(base), header=header, table=table,
                                      act=mtp in self.tables))
                for slot, stream, count, start, frame in records:
                    at = link_beat(base + slot)
                    self.slots.append(dict(beat=at, mtp=mtp, slot=slot, stream=stream, count=count,
                                           start=start, frame=frame))
                    if frame is not None and count:
                        self.frame_first_beat.setdefault((stream, frame), at)
                        self.frame_last_beat[(stream, frame)] = at
                data_beats.extend(slot_data)
                mtp += 1

            beats = []
            for index in range(fec_frames):
                number = len(self.fec_frames)
                chunk = data_beats[DATA_BEATS * index:DATA_BEATS * (index + 1)]
                frame = fec_encode(chunk, index, self.reserved_fill.get(number, 0))
                for position, mask in self.frame_errors.get(number, []):
                    frame[position // 128] ^= (mask << (position % 128)) & ((1 << 128) - 1)
                    if position % 128 + mask.bit_length() > 128:
                        frame[position // 128 + 1] ^= mask >> (128 - position % 128)
                self.fec_frames.append(dict(beat=first_data + FRAME_BEATS * index, index=index))
                beats.extend(frame)
            for start in range(0, len(beats), SYMBOLS_PER_BLOCK):
                group = beats[start:start + SYMBOLS_PER_BLOCK]
                for lane in range(LANES):
                    symbols = [(b >> (SYMBOL_BITS * lane)) & 0xFFFFFFFF for b in group]
                    self.blocks[lane].append(make_block(HEADER_DATA, payload_of(symbols)))
            beat = first_data + len(beats)
        self.total_beats = beat
        self.total_mtps = mtp
        for lane in range(LANES):
            for _ in range(self.tail_blocks):
                self.blocks[lane].append(make_block(HEADER_DATA, rng.getrandbits(128)))
        self._scramble()
        for (lane, block), mask in self.header_errors.items():
            self.blocks[lane][block] ^= mask

    def _scramble(self):
        for lane in range(LANES):
            state = self.rng.getrandbits(23)
            scrambled = []
            for block in self.blocks[lane]:
                if block_header(block) == HEADER_CONTROL:
                    state = LANE_SEEDS[lane]
                    scrambled.append(block)
                    continue
                key, state = scrambler_block(state)
                scrambled.append(make_block(HEADER_DATA, block_payload(block) ^ key))
            self.blocks[lane] = scrambled

    def block_of_beat(self, beat):
        return self.preamble_blocks + beat // SYMBOLS_PER_BLOCK, beat % SYMBOLS_PER_BLOCK

    def mtp_header_beat(self, mtp):
        return self.mtps[mtp]["beat"]


class Stimulus:
    """PHY words of the four lanes on the core cycles of their valid patterns.

    Lane L starts with delay[L] filler bits ahead of its first block, which
    sets both its bit offset (delay mod 33) and its skew in symbols. The filler
    bits are random, or fillers[L] where a case needs to know them beforehand.
    """

    def __init__(self, transmitter, delays, patterns, seed, tail_cycles=8, fillers=None):
        self.tx = transmitter
        self.delays = list(delays)
        rng = random.Random(seed)
        # stop a few cycles after the last lane has sent every block, so the words that
        # follow never make up a whole FEC frame
        last = 0
        for lane in range(LANES):
            cycles = [t for t, v in enumerate(patterns[lane]) if v]
            needed = words_needed(transmitter, self.delays[lane])
            if len(cycles) < needed:
                raise ValueError("lane %d needs %d valid cycles, pattern has %d" % (lane, needed, len(cycles)))
            last = max(last, cycles[needed - 1])
        self.cycles = min(len(patterns[0]), last + 1 + tail_cycles)
        self.valid = [list(p[:self.cycles]) for p in patterns]
        self.words = []
        self.word_cycles = []
        for lane in range(LANES):
            writer = BitWriter()
            remaining = self.delays[lane]
            if fillers is not None:
                writer.push(fillers[lane], remaining)
                remaining = 0
            while remaining:
                step = min(remaining, 64)
                writer.push(rng.getrandbits(step), step)
                remaining -= step
            for block in transmitter.blocks[lane]:
                writer.push(block, BLOCK_BITS)
            cycles = [t for t in range(self.cycles) if self.valid[lane][t]]
            # the link goes on with data blocks until the pattern ends
            while len(writer.words) < len(cycles):
                writer.push(make_block(HEADER_DATA, rng.getrandbits(128)), BLOCK_BITS)
            del writer.words[len(cycles):]
            self.words.append(writer.words)
            self.word_cycles.append(cycles)
        self.lines = []
        positions = [0] * LANES
        for t in range(self.cycles):
            valid = 0
            data = 0
            for lane in range(LANES):
                if self.valid[lane][t]:
                    word = self.words[lane][positions[lane]]
                    positions[lane] += 1
                    valid |= 1 << lane
                else:
                    word = rng.getrandbits(WORD_BITS)
                data |= word << (WORD_BITS * lane)
            self.lines.append((valid, data))

    def bit_cycle(self, lane, position):
        return self.word_cycles[lane][(self.delays[lane] + position) // WORD_BITS]

    def block_first_cycle(self, lane, block):
        return self.bit_cycle(lane, BLOCK_BITS * block)

    def block_last_cycle(self, lane, block):
        return self.bit_cycle(lane, BLOCK_BITS * block + BLOCK_BITS - 1)

    def beat_first_cycle(self, beat):
        """Earliest pin cycle of any payload bit of a beat, over the lanes."""
        block, symbol = self.tx.block_of_beat(beat)
        offset = BLOCK_BITS * block + HEADER_BITS + SYMBOL_BITS * symbol
        return min(self.bit_cycle(lane, offset) for lane in range(LANES))

    def beat_last_cycle(self, beat):
        block, _ = self.tx.block_of_beat(beat)
        return max(self.block_last_cycle(lane, block) for lane in range(LANES))

    def hex_lines(self):
        return ["%034x" % ((valid << (WORD_BITS * LANES)) | data) for valid, data in self.lines]


def words_needed(transmitter, delay):
    bits = delay + BLOCK_BITS * len(transmitter.blocks[0])
    return -(-bits // WORD_BITS)
