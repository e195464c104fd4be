"""Receiver model: lane front ends, deskew, FEC decoder, framer and stream pipes.

It works from the pin-level stimulus alone. Lanes and deskew are stepped per
core cycle, so lock, alignment and deskew overflow come out as the hardware
should see them. From the FEC decoder on, the model keeps order and content
exactly but only estimates time. The pipes apply flush windows that the case
gives, and the pixel side is modelled only as a drain rate, which gives each
frame's end and the peak FIFO fill.
"""

from bisect import bisect_right
from collections import deque

from dprx_fec import CORRECTED, DATA_BEATS, FAILED, FRAME_BEATS, fec_decode
from dprx_link import (BLOCK_BITS, HEADER_BITS, HEADER_CONTROL, HEADER_DATA, LANES, LANE_SEEDS,
                       SLOTS, SYMBOL_BITS, WORD_BITS, block_payload,
                       scrambler_block, symbols_of)
from dprx_video import BPC_CODES, ENTRY_BYTES, line_bytes, unpack_frame

LOCK_BLOCKS = 16
UNLOCK_BLOCKS = 4
DESKEW_DEPTH = 512
FEC_LATENCY = 10
CORE_PERIOD_PS = 888.8
FIFO_ENTRIES = 128
# pixel clocks from an entry's write to its first possible read (Gray pointer sync and read)
FIFO_SYNC_CLOCKS = 4
BPC_OF_CODE = {code: bpc for bpc, code in BPC_CODES.items()}

REG_ID = 0x000
REG_LINK_STATUS = 0x004
REG_IRQ_STATUS = 0x008
REG_IRQ_ENABLE = 0x00C
REG_FEC_CORRECTED = 0x010
REG_FEC_FAILED = 0x014
REG_PIPE_CTRL = 0x100
REG_PIPE_SIZE = 0x104
REG_PIPE_STATUS = 0x108
REG_VC_SHADOW = 0x200
REG_VC_ACTIVE = 0x220

IRQ_DESKEW_OVERFLOW = 0
IRQ_ALIGN_LOST = 1
IRQ_UNCORRECTABLE = 2
IRQ_ACT = 3
IRQ_PIPE_OVERFLOW = 4


def header_distance(header, code):
    return bin((header ^ code) & 0xF).count("1")


# lane front end

class LaneFrontEnd:
    """Hunt and lock on one lane's bit stream, then descramble.

    words: list of (cycle, word) of the valid words of one reset period, and
    bit_base the lane bit position of the first of them since the stimulus
    started, used as a key.
    """

    def __init__(self, lane, words, bit_base):
        self.lane = lane
        self.words = words
        self.bit_base = bit_base
        self.blocks = []
        self.lock_cycle = None
        self.lock_cycles = []
        self.lock_positions = []
        self.unlock_cycles = []
        self.bad_headers = 0

    def bits(self, position, count):
        first = position // WORD_BITS
        last = (position + count - 1) // WORD_BITS
        value = 0
        for n, index in enumerate(range(first, last + 1)):
            value |= self.words[index][1] << (WORD_BITS * n)
        return (value >> (position - first * WORD_BITS)) & ((1 << count) - 1)

    def run(self):
        total = WORD_BITS * len(self.words)
        position = 0
        locked = False
        good = 0
        bad = 0
        state = 0
        while position + BLOCK_BITS <= total:
            block = self.bits(position, BLOCK_BITS)
            header = block & 0xF
            exact = header in (HEADER_DATA, HEADER_CONTROL)
            cycle = self.words[(position + BLOCK_BITS - 1) // WORD_BITS][0]
            if not locked:
                if not exact:
                    good = 0
                    position += BLOCK_BITS + 1
                    continue
                good += 1
                if good == LOCK_BLOCKS:
                    locked = True
                    bad = 0
                    if self.lock_cycle is None:
                        self.lock_cycle = cycle
                    self.lock_cycles.append(cycle)
                    self.lock_positions.append(self.bit_base + position)
                position += BLOCK_BITS
                continue
            if exact:
                bad = 0
            else:
                bad += 1
                self.bad_headers += 1
                # The block with the last bad header still leaves, since the lane was
                # locked when it arrived. Hunting starts with the next block.
                if bad == UNLOCK_BLOCKS:
                    locked = False
                    good = 0
                    self.unlock_cycles.append(cycle)
            control = header_distance(header, HEADER_CONTROL) < header_distance(header, HEADER_DATA)
            payload = block_payload(block)
            if control:
                state = LANE_SEEDS[self.lane]
            else:
                key, state = scrambler_block(state)
                payload ^= key
            self.blocks.append(dict(cycle=cycle, position=self.bit_base + position,
                                    control=control, payload=payload))
            position += BLOCK_BITS


# deskew

class Deskew:
    """Per-cycle model of the four lane FIFOs and the alignment rules."""

    def __init__(self):
        self.beats = []
        self.overflow_cycles = []
        self.align_lost_cycles = []

    def run(self, arrivals, cycles, resets, unlocks):
        """arrivals[lane]: dict cycle -> (symbol, block_start, control, key)."""
        fifos = [deque() for _ in range(LANES)]
        started = [False] * LANES
        reading = False
        aligned = False
        reset_cycles = set()
        for start, held in resets:
            reset_cycles.update(range(start, start + held))
        unlock_at = {}
        for lane, cycle in unlocks:
            unlock_at.setdefault(cycle, []).append(lane)

        def clear():
            for fifo in fifos:
                fifo.clear()
            for lane in range(LANES):
                started[lane] = False

        for t in range(cycles):
            if t in reset_cycles:
                clear()
                reading = False
                aligned = False
                continue
            if t in unlock_at and aligned:
                self.align_lost_cycles.append(t)
                clear()
                reading = False
                aligned = False
            if reading:
                entries = [fifo.popleft() for fifo in fifos]
                flags = {(entry[1], entry[2]) for entry in entries}
                if len(flags) != 1:
                    self.align_lost_cycles.append(t)
                    clear()
                    aligned = False
                else:
                    aligned = True
                    beat = 0
                    for lane, entry in enumerate(entries):
                        beat |= entry[0] << (SYMBOL_BITS * lane)
                    symbol, block_start, control, key = entries[0]
                    self.beats.append(dict(cycle=t, data=beat, control=control,
                                           block_start=block_start, key=key))
            overflow = False
            for lane in range(LANES):
                entry = arrivals[lane].get(t)
                if entry is None:
                    continue
                if not started[lane]:
                    if entry[1] and entry[2]:
                        started[lane] = True
                    else:
                        continue
                if len(fifos[lane]) >= DESKEW_DEPTH - 1:
                    overflow = True
                    break
                fifos[lane].append(entry)
            if overflow:
                self.overflow_cycles.append(t)
                clear()
                aligned = False
            reading = all(fifos)


# registers

class Registers:
    """AXI-side state, advanced in time order by the case's writes and resets."""

    def __init__(self, writes, axi_resets, pipes):
        self.pipes = pipes
        self.actions = sorted([(t, 0, "write", addr, data) for t, addr, data in writes]
                              + [(t, 1, "reset", held, 0) for t, held in axi_resets])
        self.next_action = 0
        self.time = -1
        self.active_log = []
        self.reset_state()
        self.act_log = []
        self.enable_log = {p: [(-1, False)] for p in range(pipes)}
        self.reset_log = []

    def reset_state(self):
        self.shadow = [0] * 8
        self.active = [0] * 8
        self.active_log.append((self.time, [0] * 8))
        self.ctrl = [0] * self.pipes
        self.size = [0] * self.pipes
        self.irq_enable = 0
        self.irq_events = set()

    def advance(self, t):
        while self.next_action < len(self.actions) and self.actions[self.next_action][0] <= t:
            when, _, kind, first, second = self.actions[self.next_action]
            self.next_action += 1
            if kind == "reset":
                self.time = when
                self.reset_state()
                self.reset_log.append((when, first))
                for p in range(self.pipes):
                    self.enable_log[p].append((when, False))
                continue
            self.write(when, first, second)
        self.time = t

    def write(self, when, addr, data):
        if REG_VC_SHADOW <= addr < REG_VC_SHADOW + 32:
            k = (addr - REG_VC_SHADOW) // 4
            value = data & 0x77777777
            if k == 0:
                value &= ~0xF
            self.shadow[k] = value
        elif REG_PIPE_CTRL <= addr < REG_PIPE_CTRL + 0x10 * self.pipes:
            p = (addr - REG_PIPE_CTRL) // 0x10
            offset = (addr - REG_PIPE_CTRL) % 0x10
            if offset == 0:
                self.ctrl[p] = data & 0x7
                self.enable_log[p].append((when, bool(data & 1)))
            elif offset == 4:
                self.size[p] = data & 0x1FFF1FFF
        elif addr == REG_IRQ_ENABLE:
            self.irq_enable = data & 0xFF
        elif addr == REG_IRQ_STATUS:
            self.irq_events = {bit for bit in self.irq_events if not data >> bit & 1}

    def table(self):
        entries = {}
        for slot in range(1, SLOTS):
            field = (self.active[slot // 8] >> (4 * (slot % 8))) & 0x7
            if field & 4:
                entries[slot] = field & 3
        return entries

    def act(self, t):
        self.advance(t)
        self.active = list(self.shadow)
        self.active_log.append((t, list(self.active)))
        self.irq_events.add(IRQ_ACT)
        self.act_log.append(t)

    def table_at(self, t):
        words = [0] * 8
        for when, active in self.active_log:
            if when <= t:
                words = active
        return {slot: (words[slot // 8] >> (4 * (slot % 8))) & 3 for slot in range(1, SLOTS)
                if (words[slot // 8] >> (4 * (slot % 8))) & 4}

    def enabled_at(self, p, t):
        enabled = False
        for when, state in sorted(self.enable_log[p]):
            if when <= t:
                enabled = state
        return enabled

    def pipe_config(self, p):
        ctrl = self.ctrl[p]
        return dict(enable=bool(ctrl & 1), bpc=BPC_OF_CODE[(ctrl >> 1) & 3],
                    width=self.size[p] & 0x1FFF, height=(self.size[p] >> 16) & 0x1FFF)


# stream pipe

class Pipe:
    """Write-side byte stream of one pipe, cut into frames at frame starts."""

    def __init__(self, index):
        self.index = index
        self.slots = []
        self.frames = []
        self.written = []

    def run(self, windows):
        """windows: list of (first, last) core cycles in which the pipe is flushed or held."""
        self.frames = []
        self.written = []
        current = None
        waiting = True
        for slot in self.slots:
            t = slot["time"]
            if any(first <= t <= last for first, last in windows):
                if current is not None:
                    config = current["config"]
                    if len(current["data"]) < config["height"] * line_bytes(config["width"], config["bpc"]):
                        current["cut"] = True
                    current = None
                waiting = True
                continue
            if slot["start"]:
                current = dict(key=slot["key"], data=bytearray(), first=t, last=t, cut=False,
                               config=slot["config"], arrivals=[])
                self.frames.append(current)
                waiting = False
            if waiting or current is None:
                continue
            current["data"] += slot["data"]
            current["last"] = t
            current["arrivals"].append((t, len(current["data"])))
            self.written.append(slot)
        for frame in self.frames:
            config = frame["config"]
            frame["groups"] = unpack_frame(bytes(frame["data"]), config["width"], config["height"],
                                           config["bpc"])
            frame["complete"] = len(frame["data"]) >= config["height"] * line_bytes(config["width"],
                                                                                   config["bpc"])


class Receiver:
    def __init__(self, lines, pipes, writes=(), events=(), pix_period_ps=1666):
        self.lines = lines
        self.pipes = pipes
        self.writes = sorted(writes)
        self.events = list(events)
        self.pix_period_ps = pix_period_ps
        self.core_resets = [(t, arg) for t, kind, arg in self.events if kind == "reset_core"]
        self.axi_resets = [(t, arg) for t, kind, arg in self.events if kind == "reset_axi"]
        self.fec_corrected = 0
        self.fec_failed = 0
        self.codeword_log = []
        self.irq_core_events = []

    # lanes

    def lane_words(self, lane):
        words = []
        position = 0
        for t, (valid, data) in enumerate(self.lines):
            if valid >> lane & 1:
                words.append((t, position, (data >> (WORD_BITS * lane)) & ((1 << WORD_BITS) - 1)))
                position += WORD_BITS
        return words

    def run_lanes(self):
        self.front_ends = []
        arrivals = [dict() for _ in range(LANES)]
        unlocks = []
        boundaries = sorted([0] + [t + held for t, held in self.core_resets])
        for lane in range(LANES):
            words = self.lane_words(lane)
            segments = []
            for n, start in enumerate(boundaries):
                stop = len(self.lines)
                for t, held in self.core_resets:
                    if t >= start:
                        stop = min(stop, t)
                segment = [(t, word) for t, _, word in words if start <= t < stop]
                base = next((position for t, position, _ in words if start <= t < stop), 0)
                segments.append((segment, base))
            lane_fronts = []
            for segment, base in segments:
                front = LaneFrontEnd(lane, segment, base)
                front.run()
                lane_fronts.append(front)
                for block in front.blocks:
                    for k, symbol in enumerate(symbols_of(block["payload"])):
                        key = block["position"] + HEADER_BITS + SYMBOL_BITS * k
                        arrivals[lane][block["cycle"] + 1 + k] = (symbol, k == 0, block["control"], key)
                unlocks.extend((lane, cycle) for cycle in front.unlock_cycles)
            self.front_ends.append(lane_fronts)
        self.deskew = Deskew()
        horizon = len(self.lines) + 8
        self.deskew.run(arrivals, horizon, self.core_resets, unlocks)

    # FEC and framer

    def run_fec(self):
        self.data_beats = []
        frame = []
        first_pending = False
        reset_marks = [t for t, _ in self.core_resets]
        for beat in self.deskew.beats:
            if beat["control"]:
                frame = []
                first_pending = True
                continue
            frame.append(beat)
            if len(frame) < FRAME_BEATS:
                continue
            parity_cycle = frame[-1]["cycle"]
            lost = any(parity_cycle < mark <= parity_cycle + FEC_LATENCY + DATA_BEATS
                       for mark in reset_marks)
            data, statuses = fec_decode([b["data"] for b in frame])
            if not lost:
                for status in statuses:
                    self.codeword_log.append((parity_cycle, status))
                    if status == CORRECTED:
                        self.fec_corrected += 1
                    elif status == FAILED:
                        self.fec_failed += 1
                        self.irq_core_events.append((parity_cycle, IRQ_UNCORRECTABLE))
                for j in range(DATA_BEATS):
                    self.data_beats.append(dict(time=parity_cycle + FEC_LATENCY + j, data=data[j],
                                                key=frame[j]["key"], first=first_pending and j == 0))
            first_pending = False
            frame = []

    def run_framer(self):
        self.registers = Registers(self.writes, self.axi_resets, self.pipes)
        self.pipe_units = [Pipe(p) for p in range(self.pipes)]
        self.headers = []
        slot = None
        snapshot = {}
        remaining = {}
        first_slot = {}
        starts = {}
        reset_marks = sorted(t for t, _ in self.core_resets)
        for beat in self.data_beats:
            t = beat["time"]
            self.registers.advance(t)
            if any(mark <= t for mark in reset_marks):
                while reset_marks and reset_marks[0] <= t:
                    reset_marks.pop(0)
                    slot = None
            if beat["first"]:
                slot = 0
            if slot is None:
                continue
            if slot == 0:
                header = beat["data"]
                snapshot = self.registers.table()
                remaining = {s: (header >> (16 * s)) & 0x3FF for s in range(4)}
                starts = {s: bool(header >> (16 * s + 10) & 1) for s in range(4)}
                first_slot = {s: True for s in range(4)}
                self.headers.append(dict(time=t, key=beat["key"], header=header,
                                         table=dict(snapshot)))
                if header >> 64 & 1:
                    self.registers.act(t + 2)
            else:
                stream = snapshot.get(slot)
                if stream is not None and stream < self.pipes:
                    count = min(ENTRY_BYTES, remaining[stream])
                    remaining[stream] -= count
                    data = beat["data"].to_bytes(16, "little")[:count]
                    config = self.registers.pipe_config(stream)
                    self.pipe_units[stream].slots.append(
                        dict(time=t, key=beat["key"], data=data, count=count,
                             start=starts[stream] and first_slot[stream], config=config))
                    first_slot[stream] = False
            slot = (slot + 1) % SLOTS
        self.registers.advance(len(self.lines) + 1000)

    # pipes

    def flush_windows(self, extra=None):
        """Per pipe, the core-cycle spans in which its write side drops data."""
        windows = {p: [] for p in range(self.pipes)}
        end = len(self.lines) + 100000
        for p in range(self.pipes):
            log = sorted(self.registers.enable_log[p])
            for n, (t, enabled) in enumerate(log):
                if not enabled:
                    following = [u for u, on in log[n + 1:] if on]
                    windows[p].append((t, following[0] if following else end))
        for t, kind, arg in self.events:
            if kind in ("reset_core", "reset_pix"):
                for p in range(self.pipes):
                    windows[p].append((t, t + arg))
        for p, spans in (extra or {}).items():
            windows[p].extend(spans)
        return windows

    def run_pipes(self, extra_windows=None):
        self.windows = self.flush_windows(extra_windows)
        for pipe in self.pipe_units:
            pipe.run(self.windows[pipe.index])
            self.drain(pipe, self.windows[pipe.index])
        # The peak fill ignores the case's extra windows, so that a pipe that a case
        # overflows on purpose shows a fill above the FIFO depth.
        base = self.flush_windows()
        self.fifo_peaks = {}
        self.fifo_overflows = {}
        for pipe in self.pipe_units:
            probe = Pipe(pipe.index)
            probe.slots = pipe.slots
            probe.run(base[pipe.index])
            self.fifo_peaks[pipe.index] = self.drain(probe, base[pipe.index])
            self.fifo_overflows[pipe.index] = probe.overflow_at

    def pix_period_at(self, t):
        """Pixel clock period in core cycles at core cycle t."""
        period = self.pix_period_ps
        for when, kind, arg in sorted(self.events):
            if kind == "pix_period" and when <= t:
                period = arg
        return period / CORE_PERIOD_PS

    def drain(self, pipe, windows):
        """Pixel side of one FIFO: returns the peak fill in entries and sets each frame's done time.

        The unpacker reads one entry a pixel clock at most and outputs one group a clock,
        so a line takes max(groups, entries) clocks, and a frame start one more. An entry
        holds a FIFO place from its first byte until its read starts.
        """
        entries = []
        filled = 0
        frame = -1
        for slot in pipe.written:
            t = slot["time"]
            config = slot["config"]
            groups = config["width"] // 4
            line_entries = line_bytes(config["width"], config["bpc"]) // ENTRY_BYTES
            cost = max(groups, line_entries) / line_entries
            if slot["start"]:
                frame += 1
                filled = 0
                cost_first = cost + 1
            else:
                cost_first = cost
            count = len(slot["data"])
            while count:
                if filled == 0:
                    entries.append(dict(occupy=t, complete=None, cost=cost_first, frame=frame))
                    cost_first = cost
                take = min(count, ENTRY_BYTES - filled)
                filled += take
                count -= take
                if filled == ENTRY_BYTES:
                    entries[-1]["complete"] = t
                    filled = 0

        busy = 0.0
        done = {}
        for entry in entries:
            if entry["complete"] is None:
                entry["read"] = float("inf")
                continue
            ready = entry["complete"] + FIFO_SYNC_CLOCKS * self.pix_period_at(entry["complete"])
            start = max(busy, ready)
            flushed = [first for first, _ in windows if entry["occupy"] < first <= start]
            if flushed:
                entry["read"] = min(flushed)
                continue
            entry["read"] = start
            busy = start + entry["cost"] * self.pix_period_at(start)
            done[entry["frame"]] = busy
        for number, record in enumerate(pipe.frames):
            record["done"] = done.get(number, record["last"])

        occupied = sorted(entry["occupy"] for entry in entries)
        reads = sorted(entry["read"] for entry in entries)
        peak = 0
        pipe.overflow_at = None
        for n, t in enumerate(occupied):
            fill = n + 1 - bisect_right(reads, t)
            peak = max(peak, fill)
            if fill > FIFO_ENTRIES and pipe.overflow_at is None:
                pipe.overflow_at = t
        return peak

    def run(self, extra_windows=None):
        self.run_lanes()
        self.run_fec()
        self.run_framer()
        self.run_pipes(extra_windows)
        return self

    # results

    def irq_status(self, pipe_overflows=()):
        """IRQ_STATUS after the stimulus, with the pipe overflows that the case caused."""
        status = self.irq_status_at(len(self.lines) + 1000, pipe_times=False)
        for p in pipe_overflows:
            status |= 1 << (IRQ_PIPE_OVERFLOW + p)
        return status

    def link_status(self):
        return self.link_status_at(len(self.lines) + 1000)

    # register values at a pin cycle, for reads during the stimulus

    def core_reset_end(self, t):
        """End of the latest core reset that starts at or before t, else -1."""
        return max([start + held for start, held in self.core_resets if start <= t], default=-1)

    def link_status_at(self, t):
        status = 0
        for lane in range(LANES):
            front = self.front_ends[lane][-1]
            for segment in self.front_ends[lane]:
                if segment.words and segment.words[0][0] <= t:
                    front = segment
            locks = [c for c in front.lock_cycles if c <= t]
            unlocks = [c for c in front.unlock_cycles if c <= t]
            if locks and (not unlocks or locks[-1] > unlocks[-1]):
                status |= 1 << lane
        outages = [c for c in self.deskew.overflow_cycles + self.deskew.align_lost_cycles if c <= t]
        outages += [start for start, _ in self.core_resets if start <= t]
        last = max(outages, default=-1)
        if any(last < beat["cycle"] <= t for beat in self.deskew.beats):
            status |= 1 << 4
        return status

    def irq_status_at(self, t, pipe_times=True):
        sets = [(c, IRQ_DESKEW_OVERFLOW) for c in self.deskew.overflow_cycles]
        sets += [(c, IRQ_ALIGN_LOST) for c in self.deskew.align_lost_cycles]
        sets += list(self.irq_core_events)
        sets += [(c, IRQ_ACT) for c in self.registers.act_log]
        if pipe_times:
            sets += [(c, IRQ_PIPE_OVERFLOW + p) for p, c in self.fifo_overflows.items() if c is not None]
        # an event in the cycle of a clear keeps its bit
        clears = [(w, data) for w, addr, data in self.writes if addr == REG_IRQ_STATUS]
        clears += [(w + held, 0xFF) for w, held in self.axi_resets]
        status = 0
        for bit in range(8):
            set_at = max([c for c, b in sets if b == bit and c <= t], default=None)
            clear_at = max([w for w, data in clears if data >> bit & 1 and w <= t], default=-1)
            if set_at is not None and set_at >= clear_at:
                status |= 1 << bit
        return status

    def fec_count_at(self, address, t):
        wanted = CORRECTED if address == REG_FEC_CORRECTED else FAILED
        start = max([w for w, addr, _ in self.writes if addr == address and w <= t]
                    + [self.core_reset_end(t)], default=-1)
        return min(sum(1 for c, status in self.codeword_log if status == wanted and start < c <= t), 0xFFFF)

    def pipe_status_at(self, p, t):
        registers = self.registers
        running = registers.enabled_at(p, t) and not any(
            first <= t <= last for first, last in self.flush_windows()[p])
        has_slots = p in registers.table_at(t).values()
        start = self.core_reset_end(t)
        starts = sum(1 for frame in self.pipe_units[p].frames if start < frame["first"] <= t) & 0xFFFF
        return int(running) | int(has_slots) << 1 | starts << 16

    def register_at(self, address, t):
        if address == REG_LINK_STATUS:
            return self.link_status_at(t)
        if address == REG_IRQ_STATUS:
            return self.irq_status_at(t)
        if address in (REG_FEC_CORRECTED, REG_FEC_FAILED):
            return self.fec_count_at(address, t)
        if REG_PIPE_STATUS <= address < REG_PIPE_STATUS + 0x10 * self.pipes and address % 0x10 == 8:
            return self.pipe_status_at((address - REG_PIPE_STATUS) // 0x10, t)
        raise ValueError("no model of register 0x%03x during the stimulus" % address)
