#!/usr/bin/env python3
# ============================================================================
# linlithgow_model.py  Bit-exact, cycle-exact model of the beamformer
# ============================================================================
import argparse
import cmath
import collections
import math
import os
import random
import sys

# ----------------------------------------------------------------------------
# Sizes and formats
# ----------------------------------------------------------------------------
PIXELS           = 8
BEAMS            = 8
BINS             = 512
GROUPS           = 64
FRAME_BEATS      = 512
FIRST_TESTED_BIN = 5
LAST_TESTED_BIN  = 506
FIFO_DEPTH       = 32
TAG_MASK         = 0x7FF
COUNTER_MAX      = 0xFFFF
MAX_PEAKS        = 4
RECIPROCAL_ROOT2 = 23170

# ----------------------------------------------------------------------------
# Edge offsets from T, the edge that samples a frame's last beat
# ----------------------------------------------------------------------------
READOUT_START   = 1
FIRST_READ_EDGE = 3
RANGE_EDGE      = 11
PEAK_COUNT_EDGE = 19
FIFO_WRITE_EDGE = 24
READOUT_END     = 513
RECORD_LATENCY  = 22
LATENCY_LIMIT   = 24

# Counters take an event this many edges after its cause. The port cannot see
# the offset, because the cases keep every counter access 48 cycles away.
FRAME_DROP_COUNT_DELAY = 2
FIFO_DROP_COUNT_DELAY  = 1

# Core reset is held for two edges after rst_core_n rises
RESET_RELEASE_EDGES = 2

# A register access lands some cycles after its start, so the cases keep it
# away from every event that its landing could move, and from other accesses
ACCESS_MARGIN  = 48
ACCESS_SPACING = 100

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
CONTROL             = 0
CFAR_SCALE          = 1
MAGNITUDE_THRESHOLD = 2
NOISE_FLOOR         = 3
PEAK_DROPS          = 4
FIFO_DROPS          = 5
FRAME_DROPS         = 6
STATUS              = 7
RANGE_START         = 8
REGISTER_COUNT      = 9

REGISTER_MASKS  = {CONTROL: 0x1, CFAR_SCALE: 0xFF, MAGNITUDE_THRESHOLD: 0x7FFFF, NOISE_FLOOR: 0x3FFFFF,
                   RANGE_START: 0x1FF}
REGISTER_RESETS = {CONTROL: 0, CFAR_SCALE: 0x30, MAGNITUDE_THRESHOLD: 0, NOISE_FLOOR: 0, RANGE_START: 0}


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


# ----------------------------------------------------------------------------
# Datapath arithmetic
# ----------------------------------------------------------------------------
def scale_root2(value):
    return (value * RECIPROCAL_ROOT2 + 16384) >> 15


def four_point(values):
    (r0, i0), (r1, i1), (r2, i2), (r3, i3) = values
    e0 = (r0 + r2, i0 + i2)
    e1 = (r1 + r3, i1 + i3)
    f0 = (r0 - r2, i0 - i2)
    f1 = (i1 - i3, r3 - r1)
    return [(e0[0] + e1[0], e0[1] + e1[1]),
            (f0[0] + f1[0], f0[1] + f1[1]),
            (e0[0] - e1[0], e0[1] - e1[1]),
            (f0[0] - f1[0], f0[1] - f1[1])]


def spatial_fft(samples):
    sums = []
    differences = []
    for n in range(4):
        (ra, ia), (rb, ib) = samples[n], samples[n + 4]
        sums.append((ra + rb, ia + ib))
        differences.append((ra - rb, ia - ib))

    # Twiddles W8^1, W8^2, W8^3
    dr, di = differences[1]
    twisted1 = (scale_root2(dr + di), scale_root2(di - dr))
    dr, di = differences[2]
    twisted2 = (di, -dr)
    dr, di = differences[3]
    twisted3 = (scale_root2(di - dr), scale_root2(-dr - di))

    even = four_point(sums)
    odd = four_point([differences[0], twisted1, twisted2, twisted3])
    beams = [None] * BEAMS
    for r in range(4):
        beams[2 * r] = even[r]
        beams[2 * r + 1] = odd[r]
    return beams


def magnitude(real, imaginary):
    a = abs(real)
    b = abs(imaginary)
    return max(a, b) + ((3 * min(a, b)) >> 3)


def pixel_samples(beats, bin_index):
    group = bin_index >> 3
    shift = 32 * (bin_index & 7)
    samples = []
    for pixel in range(PIXELS):
        word = (beats[GROUPS * pixel + group] >> shift) & 0xFFFFFFFF
        samples.append((to_signed(word, 16), to_signed(word >> 16, 16)))
    return samples


def frame_magnitudes(beats):
    result = []
    for b in range(BINS):
        beams = spatial_fft(pixel_samples(beats, b))
        result.append([magnitude(re, im) for re, im in beams])
    return result


def beam_position(magnitudes, beam):
    left = magnitudes[(beam - 1) % BEAMS]
    centre = magnitudes[beam]
    right = magnitudes[(beam + 1) % BEAMS]
    numerator = right - left
    denominator = 2 * centre - left - right
    fraction = (32 * abs(numerator)) // denominator
    if numerator < 0:
        fraction = -fraction
    return (64 * beam + fraction) % 512


def pack_record(bin_index, position, centre, tag):
    return bin_index | (position << 9) | (centre << 18) | ((tag & TAG_MASK) << 37)


def unpack_record(record):
    return {"bin": record & 0x1FF,
            "position": (record >> 9) & 0x1FF,
            "magnitude": (record >> 18) & 0x7FFFF,
            "tag": (record >> 37) & TAG_MASK}


def detect_bin(magnitudes, b, settings):
    scale, threshold, floor = settings
    cell = magnitudes[b]
    detected = []
    for k in range(BEAMS):
        reference = 0
        for offset in (-5, -4, -3, -2, 2, 3, 4, 5):
            reference += magnitudes[b + offset][k]
        if 128 * cell[k] > scale * max(reference, floor) and cell[k] >= threshold:
            detected.append(k)
    return detected


def process_frame(beats, settings, tag, interpolators):
    """Return, per tested bin, its records in slot order and its peak drops."""
    magnitudes = frame_magnitudes(beats)
    result = []
    for b in range(FIRST_TESTED_BIN, LAST_TESTED_BIN + 1):
        cell = magnitudes[b]
        peaks = []
        for k in detect_bin(magnitudes, b, settings):
            if cell[k] > cell[(k - 1) % BEAMS] and cell[k] >= cell[(k + 1) % BEAMS]:
                peaks.append(k)
        assert len(peaks) <= MAX_PEAKS
        records = [pack_record(b, beam_position(cell, k), cell[k], tag)
                   for k in peaks[:interpolators]]
        result.append((b, records, len(peaks) - len(records)))
    return result


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
class Beat:
    __slots__ = ("chirp", "pixel", "group", "data")

    def __init__(self, chirp, pixel, group, data):
        self.chirp = chirp
        self.pixel = pixel
        self.group = group
        self.data = data


class Stimulus:
    def __init__(self):
        self.setup = []
        self.beats = []
        self.ready = []
        self.writes = []
        self.reads = []
        self.resets = []

    @property
    def cycles(self):
        return len(self.beats)

    def add_beat(self, beat, ready):
        self.beats.append(beat)
        self.ready.append(ready)

    def add_idle(self, count, ready):
        self.beats.extend([None] * count)
        self.ready.extend([ready] * count)


def read_stimulus(path):
    stimulus = Stimulus()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "B":
                    chirp, pixel, group, ready = (int(f) for f in fields[1:5])
                    stimulus.add_beat(Beat(chirp, pixel, group, int(fields[5], 16)), ready)
                elif kind == "I":
                    stimulus.add_idle(int(fields[1]), int(fields[2]))
                elif kind == "S":
                    stimulus.setup.append((int(fields[1]), int(fields[2], 16)))
                elif kind in "WR":
                    access = (int(fields[1]), int(fields[2]), int(fields[3], 16))
                    (stimulus.writes if kind == "W" else stimulus.reads).append(access)
                elif kind == "X" and fields[1] == "core":
                    stimulus.resets.append((int(fields[2]), int(fields[3])))
                else:
                    raise ValueError("unknown item")
            except (ValueError, IndexError) as error:
                raise SystemExit("%s:%d: %s: %s" % (path, number, error, line.strip()))
    return stimulus


def write_stimulus(path, stimulus, header):
    items = collections.defaultdict(list)
    for cycle, addr, data in stimulus.writes:
        items[cycle].append("W %d %d %x" % (cycle, addr, data))
    for cycle, addr, expected in stimulus.reads:
        items[cycle].append("R %d %d %x" % (cycle, addr, expected))
    for cycle, length in stimulus.resets:
        items[cycle].append("X core %d %d" % (cycle, length))

    lines = ["# " + text for text in header]
    lines += ["S %d %x" % pair for pair in stimulus.setup]
    idle_count = 0
    idle_ready = None
    for cycle in range(stimulus.cycles + 1):
        beat = stimulus.beats[cycle] if cycle < stimulus.cycles else None
        ready = stimulus.ready[cycle] if cycle < stimulus.cycles else None
        breaks = cycle in items or beat is not None or ready != idle_ready or cycle == stimulus.cycles
        if idle_count and breaks:
            lines.append("I %d %d" % (idle_count, idle_ready))
            idle_count = 0
        lines.extend(items.get(cycle, []))
        if cycle == stimulus.cycles:
            break
        if beat is None:
            idle_count += 1
            idle_ready = ready
        else:
            lines.append("B %d %d %d %d %064x" % (beat.chirp, beat.pixel, beat.group, ready, beat.data))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Cycle model
# ----------------------------------------------------------------------------
class Result:
    def __init__(self):
        self.transfers = []
        self.frames = []
        self.records = []
        self.history = [[] for _ in range(REGISTER_COUNT)]
        self.readout_starts = []
        self.range_samples = []
        self.chirp_edges = []
        self.counter_events = {PEAK_DROPS: [], FIFO_DROPS: [], FRAME_DROPS: []}
        self.reset_windows = []
        self.coverage = collections.Counter()
        self.trace = []
        self.counters = (0, 0, 0)
        self.level = 0
        self.quiet_at_end = True

    def value_at(self, addr, edge):
        if addr >= REGISTER_COUNT:
            return 0
        value = None
        for changed, new in self.history[addr]:
            if changed > edge:
                break
            value = new
        return value

    def changes_between(self, addr, first, last):
        if addr >= REGISTER_COUNT:
            return []
        return [edge for edge, _ in self.history[addr][1:] if first < edge <= last]


TraceRow = collections.namedtuple("TraceRow", "cycle ready transfer det_valid det_data frame_done level "
                                              "peak_drops fifo_drops frame_drops busy")


class FrameRecord:
    __slots__ = ("record", "frame", "done_edge", "bin", "load_edge", "leave_edge")

    def __init__(self, record, frame, done_edge, bin_index):
        self.record = record
        self.frame = frame
        self.done_edge = done_edge
        self.bin = bin_index
        self.load_edge = None
        self.leave_edge = None

    @property
    def latency(self):
        return self.load_edge - (self.done_edge + FIRST_READ_EDGE + self.bin)


class Model:
    def __init__(self, interpolators=1, trace=False):
        assert 1 <= interpolators <= 4
        self.interpolators = interpolators
        self.keep_trace = trace

    # Reset state
    def clear(self):
        self.registers = dict(REGISTER_RESETS)
        self.counters = {PEAK_DROPS: 0, FIFO_DROPS: 0, FRAME_DROPS: 0}
        self.chirp_count = 0
        self.in_frame = False
        self.frame_beats = []
        self.frame_tag = 0
        self.events = collections.defaultdict(list)
        self.output = None
        self.queue = collections.deque()
        self.busy_until = -1

    def apply_register_write(self, addr, data, cleared):
        if addr in REGISTER_MASKS:
            self.registers[addr] = data & REGISTER_MASKS[addr]
        elif addr in self.counters:
            self.counters[addr] = 0
            cleared.add(addr)

    def register_value(self, addr, edge):
        if addr in REGISTER_MASKS:
            return self.registers[addr]
        if addr in self.counters:
            return self.counters[addr]
        if addr == STATUS:
            level = len(self.queue) + (self.output is not None)
            return level | ((edge < self.busy_until) << 8)
        return 0

    def count(self, edge, counter, amount):
        self.events[edge].append(("count", counter, amount))

    # Frame writer
    def write_beat(self, edge, beat):
        if beat.chirp:
            self.result.chirp_edges.append(edge)
            tag = self.chirp_count
            self.chirp_count = (self.chirp_count + 1) & TAG_MASK
            enabled = self.registers[CONTROL] & 1
            valid_start = enabled and beat.pixel == 0 and beat.group == 0
            if self.in_frame or (enabled and not valid_start):
                self.count(edge + FRAME_DROP_COUNT_DELAY, FRAME_DROPS, 1)
                self.result.coverage["drop_chirp_inside" if self.in_frame else "drop_bad_start"] += 1
            self.in_frame = False
            if valid_start:
                self.in_frame = True
                self.frame_tag = tag
                self.frame_beats = [beat.data]
            return

        if not self.in_frame:
            self.result.coverage["beat_outside_frame"] += 1
            return
        position = len(self.frame_beats)
        if beat.pixel != position // GROUPS or beat.group != position % GROUPS:
            self.count(edge + FRAME_DROP_COUNT_DELAY, FRAME_DROPS, 1)
            self.result.coverage["drop_sideband"] += 1
            self.in_frame = False
            return
        self.frame_beats.append(beat.data)
        if len(self.frame_beats) == FRAME_BEATS:
            self.in_frame = False
            index = len(self.result.frames)
            self.result.frames.append((index, edge, self.frame_tag))
            self.events[edge + READOUT_START].append(("start", index, edge, self.frame_tag, self.frame_beats))

    # Frame reader and detection pipeline
    def start_readout(self, edge, frame, done_edge, tag, beats):
        self.result.readout_starts.append(edge)
        self.busy_until = done_edge + READOUT_END
        settings = (self.registers[CFAR_SCALE], self.registers[MAGNITUDE_THRESHOLD],
                    self.registers[NOISE_FLOOR])
        bins = process_frame(beats, settings, tag, self.interpolators)
        self.events[done_edge + RANGE_EDGE].append(("range", frame, done_edge, bins))

    # Bins below the frame's range start give no peak, so they count no drop and give no record
    def apply_range_start(self, edge, frame, done_edge, bins):
        self.result.range_samples.append(edge)
        first = self.registers[RANGE_START]
        for b, records, dropped in bins:
            if b < first:
                if records or dropped:
                    self.result.coverage["range_suppressed"] += 1
                continue
            if dropped:
                self.count(done_edge + PEAK_COUNT_EDGE + b, PEAK_DROPS, dropped)
            if records:
                entries = [FrameRecord(r, frame, done_edge, b) for r in records]
                self.events[done_edge + FIFO_WRITE_EDGE + b].append(("arrive", entries))

    # Detection FIFO and output register
    def step_fifo(self, edge, ready, arrivals):
        if self.output is not None and ready:
            entry = self.output
            entry.leave_edge = edge
            self.result.transfers.append((edge, entry.record))
            self.result.records.append(entry)
            self.output = None

        queued = len(self.queue)
        left_queue = False
        if self.output is None and self.queue:
            self.output = self.queue.popleft()
            self.output.load_edge = edge
            left_queue = True

        room = FIFO_DEPTH - queued
        dropped = 0
        for entry in arrivals:
            if room > 0:
                self.queue.append(entry)
                room -= 1
            else:
                dropped += 1
        if dropped:
            self.count(edge + FIFO_DROP_COUNT_DELAY, FIFO_DROPS, dropped)
            self.result.coverage["fifo_drop"] += dropped
            if left_queue:
                self.result.coverage["fifo_drop_while_leaving"] += 1
            if dropped < len(arrivals):
                self.result.coverage["fifo_partial_room"] += 1
        level = len(self.queue) + (self.output is not None)
        if level == FIFO_DEPTH + 1:
            self.result.coverage["fifo_full"] += 1

    def run(self, stimulus):
        self.result = result = Result()
        self.clear()
        for addr, data in stimulus.setup:
            self.apply_register_write(addr, data, set())

        writes = collections.defaultdict(list)
        for cycle, addr, data in stimulus.writes:
            writes[cycle].append((addr, data))
        reset_edges = set()
        for cycle, length in stimulus.resets:
            last = cycle + length - 1 + RESET_RELEASE_EDGES
            result.reset_windows.append((cycle, last))
            reset_edges.update(range(cycle, last + 1))

        last_values = [None] * REGISTER_COUNT
        for edge in range(stimulus.cycles):
            beat = stimulus.beats[edge]
            ready = stimulus.ready[edge]
            transfers_before = len(result.transfers)
            frames_before = len(result.frames)
            presented = None if edge in reset_edges else self.output

            if edge in reset_edges:
                self.clear()
            else:
                # Settings and range start are sampled from the registers as they were before this edge
                for event in self.events.get(edge, []):
                    if event[0] == "start":
                        self.start_readout(edge, *event[1:])
                    elif event[0] == "range":
                        self.apply_range_start(edge, *event[1:])

                cleared = set()
                for addr, data in writes.get(edge, []):
                    self.apply_register_write(addr, data, cleared)

                arrivals = []
                for event in self.events.pop(edge, []):
                    if event[0] == "count":
                        counter, amount = event[1], event[2]
                        result.counter_events[counter].append(edge)
                        if counter not in cleared:
                            self.counters[counter] = min(COUNTER_MAX, self.counters[counter] + amount)
                            if self.counters[counter] == COUNTER_MAX:
                                result.coverage["saturated_%d" % counter] += 1
                    elif event[0] == "arrive":
                        arrivals.extend(event[1])
                self.step_fifo(edge, ready, arrivals)

                if beat is not None:
                    self.write_beat(edge, beat)

            for addr in range(REGISTER_COUNT):
                value = self.register_value(addr, edge)
                if value != last_values[addr]:
                    result.history[addr].append((edge, value))
                    last_values[addr] = value

            if self.keep_trace:
                result.trace.append(TraceRow(
                    edge, ready, int(len(result.transfers) > transfers_before), int(presented is not None),
                    presented.record if presented is not None else 0, int(len(result.frames) > frames_before),
                    len(self.queue) + (self.output is not None), self.counters[PEAK_DROPS],
                    self.counters[FIFO_DROPS], self.counters[FRAME_DROPS], int(edge < self.busy_until)))

        result.counters = (self.counters[PEAK_DROPS], self.counters[FIFO_DROPS], self.counters[FRAME_DROPS])
        result.level = len(self.queue) + (self.output is not None)
        pending = [e for e in self.events.values() if e]
        result.quiet_at_end = not pending and result.level == 0 and not self.in_frame
        return result


# ----------------------------------------------------------------------------
# Figures and checks
# ----------------------------------------------------------------------------
def frame_cycles(result):
    starts = {}
    for entry in result.records:
        value = entry.leave_edge - entry.bin
        starts[entry.frame] = min(value, starts.get(entry.frame, value))
    frames = sorted(starts)
    gaps = [starts[b] - starts[a] for a, b in zip(frames, frames[1:])]
    return max(gaps) if gaps else None


def latencies(result):
    return [entry.latency for entry in result.records]


def check_access_margins(stimulus, result):
    """List register accesses whose outcome would depend on when they land."""
    problems = []
    windows = result.reset_windows

    def near(edges, cycle):
        return [e for e in edges if abs(e - cycle) <= ACCESS_MARGIN]

    accesses = sorted([(c, "W", a) for c, a, _ in stimulus.writes] + [(c, "R", a) for c, a, _ in stimulus.reads])
    for (first, _, _), (second, kind, addr) in zip(accesses, accesses[1:]):
        if second - first < ACCESS_SPACING:
            problems.append("%s at %d is %d cycles after the previous access" % (kind, second, second - first))
    for cycle, kind, addr in accesses:
        for start, last in windows:
            if start - ACCESS_MARGIN <= cycle <= last + ACCESS_MARGIN:
                problems.append("%s at %d is near the core reset at %d" % (kind, cycle, start))

    for cycle, addr, _ in stimulus.writes:
        if addr in (CFAR_SCALE, MAGNITUDE_THRESHOLD, NOISE_FLOOR) and near(result.readout_starts, cycle):
            problems.append("W %d to %d is near readout start %s" % (cycle, addr, near(result.readout_starts, cycle)))
        if addr == RANGE_START and near(result.range_samples, cycle):
            problems.append("W %d to RANGE_START is near sampling edge %s" % (cycle, near(result.range_samples, cycle)))
        if addr == CONTROL and near(result.chirp_edges, cycle):
            problems.append("W %d to CONTROL is near chirp start %s" % (cycle, near(result.chirp_edges, cycle)))
        if addr in result.counter_events and near(result.counter_events[addr], cycle):
            problems.append("W %d clears %d near its events" % (cycle, addr))
    for cycle, addr, _ in stimulus.reads:
        if result.changes_between(addr, cycle - ACCESS_MARGIN, cycle + ACCESS_MARGIN):
            problems.append("R %d of %d changes within the access window" % (cycle, addr))
    return problems


def expected_lines(stimulus, result):
    lines = []
    events = [(edge, 0, "F %d %d %d" % (index, edge, tag)) for index, edge, tag in result.frames]
    events += [(edge, 1, "T %d %012x" % (edge, record)) for edge, record in result.transfers]
    lines += [text for _, _, text in sorted(events)]
    lines.append("C %d %d %d" % result.counters)
    lines.append("L %d" % result.level)
    return lines


def compare_expected(path, lines):
    with open(path) as handle:
        wanted = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    for number, (have, want) in enumerate(zip(lines, wanted)):
        if have != want:
            return "item %d: model gives '%s', file has '%s'" % (number, have, want)
    if len(lines) != len(wanted):
        return "model gives %d items, file has %d" % (len(lines), len(wanted))
    return None


def write_trace(path, result):
    """Inputs and outputs as sampled at each edge, then the state after it."""
    with open(path, "w") as handle:
        handle.write(" ".join(TraceRow._fields) + "\n")
        for row in result.trace:
            handle.write("%d %d %d %d %012x %d %d %d %d %d %d\n" % row)


def write_records(path, result):
    with open(path, "w") as handle:
        handle.write("frame bin position magnitude tag loaded left latency\n")
        for entry in result.records:
            fields = unpack_record(entry.record)
            handle.write("%d %d %d %d %d %d %d %d\n" % (
                entry.frame, fields["bin"], fields["position"], fields["magnitude"], fields["tag"],
                entry.load_edge, entry.leave_edge, entry.latency))


def summary(name, stimulus, result):
    lines = ["%s: %d cycles, %d frames, %d records, counters %d %d %d, level %d" % (
        name, stimulus.cycles, len(result.frames), len(result.transfers),
        result.counters[0], result.counters[1], result.counters[2], result.level)]
    values = latencies(result)
    if values:
        lines.append("FIGURE latency_cycles %d" % max(values))
        spread = collections.Counter(min(v, LATENCY_LIMIT + 1) for v in values)
        lines.append("records by latency: %d at 22, %d at 23, %d at 24, %d above 24" % tuple(
            spread[v] for v in range(RECORD_LATENCY, LATENCY_LIMIT + 2)))
    figure = frame_cycles(result)
    if figure is not None:
        lines.append("FIGURE frame_cycles %d" % figure)
    return lines


# ----------------------------------------------------------------------------
# Arithmetic self-test against floating point
# ----------------------------------------------------------------------------
def self_test(trials=2000):
    rng = random.Random(7)
    failures = 0
    for _ in range(trials):
        samples = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(PIXELS)]
        beams = spatial_fft(samples)
        for k, (re, im) in enumerate(beams):
            exact = sum(complex(*samples[n]) * cmath.exp(-2j * math.pi * n * k / 8) for n in range(PIXELS))
            if abs(re - exact.real) > 4 or abs(im - exact.imag) > 4:
                failures += 1
            if not (-(1 << 19) <= re < (1 << 19) and -(1 << 19) <= im < (1 << 19)):
                failures += 1
            size = abs(exact)
            approx = magnitude(re, im)
            if approx >= 1 << 19 or not (0.96 * size - 3 <= approx <= 1.07 * size + 3):
                failures += 1

    for _ in range(trials):
        cell = [rng.randint(0, 1000) for _ in range(BEAMS)]
        k = rng.randrange(BEAMS)
        cell[k] = max(cell[(k - 1) % BEAMS] + 1, cell[(k + 1) % BEAMS], cell[k])
        position = beam_position(cell, k)
        offset = (position - 64 * k + 256) % 512 - 256
        if not -31 <= offset <= 32:
            failures += 1
        record = pack_record(100, position, cell[k], 2047)
        if unpack_record(record) != {"bin": 100, "position": position, "magnitude": cell[k], "tag": 2047}:
            failures += 1
    return failures


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Run cases through the beamformer model.")
    parser.add_argument("cases", nargs="*", help="case folders holding stimulus.txt and expected.txt")
    parser.add_argument("--interpolators", type=int, default=1)
    parser.add_argument("--trace", help="folder for a per-cycle trace and a record list of each case")
    parser.add_argument("--self-test", action="store_true", help="check the arithmetic against floating point")
    arguments = parser.parse_args()

    status = 0
    if arguments.self_test:
        failures = self_test()
        print("self-test: %s" % ("pass" if not failures else "%d failures" % failures))
        status |= bool(failures)

    for folder in arguments.cases:
        name = os.path.basename(os.path.normpath(folder))
        stimulus = read_stimulus(os.path.join(folder, "stimulus.txt"))
        result = Model(arguments.interpolators, trace=bool(arguments.trace)).run(stimulus)
        for line in summary(name, stimulus, result):
            print(line)

        problems = check_access_margins(stimulus, result)
        for cycle, addr, expected in stimulus.reads:
            value = result.value_at(addr, cycle)
            if value != expected:
                problems.append("R %d of %d reads %d, file expects %d" % (cycle, addr, value, expected))
        if not result.quiet_at_end:
            problems.append("records or frames still pending when the stream ends")
        expected_path = os.path.join(folder, "expected.txt")
        if os.path.exists(expected_path):
            mismatch = compare_expected(expected_path, expected_lines(stimulus, result))
            if mismatch:
                problems.append(mismatch)
        else:
            problems.append("no expected.txt")
        for problem in problems:
            print("%s: FAIL %s" % (name, problem))
        print("%s: %s" % (name, "FAIL" if problems else "PASS"))
        status |= bool(problems)

        if arguments.trace:
            os.makedirs(arguments.trace, exist_ok=True)
            write_trace(os.path.join(arguments.trace, name + ".trace"), result)
            write_records(os.path.join(arguments.trace, name + ".records"), result)
    return status


if __name__ == "__main__":
    sys.exit(main())
