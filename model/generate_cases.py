#!/usr/bin/env python3
# ============================================================================
# generate_cases.py  Writes the testbench cases from the model
# ============================================================================
import argparse
import cmath
import collections
import math
import os
import random
import sys

import linlithgow_model as model
from linlithgow_model import (Beat, Model, Stimulus, CONTROL, CFAR_SCALE, MAGNITUDE_THRESHOLD, NOISE_FLOOR,
                              PEAK_DROPS, FIFO_DROPS, FRAME_DROPS, STATUS, RANGE_START)

INTERPOLATORS = 1
GENERATOR     = "model/generate_cases.py"
COMMAND       = "python3 model/generate_cases.py"


# ----------------------------------------------------------------------------
# Spectra
# ----------------------------------------------------------------------------
class Target:
    def __init__(self, bin_index, beam, amplitude, phase=0.0, spread=0.0):
        self.bin = bin_index
        self.beam = beam
        self.amplitude = amplitude
        self.phase = phase
        self.spread = spread


def quantize(value):
    return max(-32768, min(32767, int(round(value))))


def tone_samples(tones):
    samples = []
    for n in range(model.PIXELS):
        total = 0j
        for beam, amplitude, phase in tones:
            total += amplitude * cmath.exp(1j * (2 * math.pi * beam * n / 8 + phase))
        samples.append((quantize(total.real), quantize(total.imag)))
    return samples


def make_frame(rng, targets=(), noise=0.0, fixed=None):
    """Beats of one frame. fixed maps a bin to eight exact (I, Q) samples."""
    values = [[complex(rng.gauss(0, noise), rng.gauss(0, noise)) if noise else 0j
               for _ in range(model.BINS)] for _ in range(model.PIXELS)]
    for target in targets:
        for offset, weight in ((0, 1.0), (-1, target.spread), (1, target.spread)):
            b = target.bin + offset
            if not weight or not 0 <= b < model.BINS:
                continue
            for n in range(model.PIXELS):
                angle = 2 * math.pi * target.beam * n / 8 + target.phase
                values[n][b] += target.amplitude * weight * cmath.exp(1j * angle)

    samples = [[(quantize(v.real), quantize(v.imag)) for v in row] for row in values]
    for b, exact in (fixed or {}).items():
        for n in range(model.PIXELS):
            samples[n][b] = exact[n]

    beats = []
    for c in range(model.FRAME_BEATS):
        pixel, group = divmod(c, model.GROUPS)
        data = 0
        for j in range(8):
            real, imaginary = samples[pixel][8 * group + j]
            data |= ((real & 0xFFFF) | ((imaginary & 0xFFFF) << 16)) << (32 * j)
        beats.append(data)
    return beats


def random_targets(rng, count, low=12, high=498, spacing=14, amplitude=(1500.0, 9000.0)):
    bins = []
    while len(bins) < count:
        b = rng.randint(low, high)
        if all(abs(b - other) >= spacing for other in bins):
            bins.append(b)
    return [Target(b, rng.uniform(0, 8), rng.uniform(*amplitude), rng.uniform(0, 2 * math.pi),
                   rng.uniform(0.0, 0.3)) for b in sorted(bins)]


def bin_magnitudes(samples):
    return [model.magnitude(re, im) for re, im in model.spatial_fft(samples)]


def peak_beams(cell):
    return [k for k in range(model.BEAMS)
            if cell[k] > cell[(k - 1) % model.BEAMS] and cell[k] >= cell[(k + 1) % model.BEAMS]]


def search_bin(rng, beams, accept, amplitude=6000.0, jitter=0.3, attempts=20000):
    """Random tones near the given beams until accept(magnitudes) holds."""
    for _ in range(attempts):
        tones = [(beam + rng.uniform(-jitter, jitter), amplitude * rng.uniform(0.6, 1.0), rng.uniform(0, 2 * math.pi))
                 for beam in beams]
        samples = tone_samples(tones)
        if accept(bin_magnitudes(samples)):
            return samples
    raise RuntimeError("no bin found for beams %s" % (beams,))


def ready_runs(rng, cycles, high=(1, 300), low=(1, 80)):
    pattern = []
    level = 1
    while len(pattern) < cycles:
        pattern.extend([level] * rng.randint(*(high if level else low)))
        level ^= 1
    return pattern


def latency_with_ready(beats, settings):
    """Largest record latency of one frame when det_ready stays high."""
    waiting = collections.deque()
    worst = 0
    edge = model.FIRST_TESTED_BIN
    for edge, records, _ in model.process_frame(beats, settings, 0, INTERPOLATORS):
        if waiting:
            worst = max(worst, edge - waiting.popleft() + model.RECORD_LATENCY - 1)
        waiting.extend([edge] * len(records))
    while waiting:
        edge += 1
        worst = max(worst, edge - waiting.popleft() + model.RECORD_LATENCY - 1)
    return worst


def records_of(result, frame, first=0, last=model.BINS):
    return sorted((e.bin, e.record) for e in result.records if e.frame == frame and first <= e.bin <= last)


def tags_of(result):
    return [tag for _, _, tag in result.frames]


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------
class CaseBuilder:
    def __init__(self, name, seed, description, enable=True):
        self.name = name
        self.description = description
        self.rng = random.Random(seed)
        self.stimulus = Stimulus()
        if enable:
            self.setup(CONTROL, 1)
        self.ready = lambda cycle: 1
        self.completions = []
        self.checks = []

    def check(self, message, condition):
        self.checks.append((message, condition))

    @property
    def cycle(self):
        return self.stimulus.cycles

    def setup(self, addr, data):
        self.stimulus.setup.append((addr, data))

    def scene(self, low, high, noise):
        return make_frame(self.rng, random_targets(self.rng, self.rng.randint(low, high)), noise=noise)

    def ready_at(self, ready):
        return self.ready(self.cycle) if ready is None else ready

    def idle(self, count, ready=None):
        for _ in range(count):
            self.stimulus.add_idle(1, self.ready_at(ready))

    def beat(self, chirp, pixel, group, data=0, ready=None):
        self.stimulus.add_beat(Beat(chirp, pixel, group, data), self.ready_at(ready))

    def frame(self, beats, gap=0.0, until=model.FRAME_BEATS, corrupt=None, first=0):
        corrupt = corrupt or {}
        for c in range(first, until):
            while gap and self.rng.random() < gap:
                self.idle(1)
            chirp, pixel, group = corrupt.get(c, (int(c == 0), c // model.GROUPS, c % model.GROUPS))
            self.beat(chirp, pixel, group, beats[c])
        if first == 0 and until == model.FRAME_BEATS and not corrupt:
            self.completions.append(self.cycle - 1)
        return self.cycle - 1

    def write(self, addr, data, cycle=None):
        self.stimulus.writes.append((self.cycle if cycle is None else cycle, addr, data))

    def read(self, addr, cycle=None):
        self.stimulus.reads.append((self.cycle if cycle is None else cycle, addr, 0))

    def core_reset(self, length, after=0):
        self.stimulus.resets.append((self.cycle, length))
        self.idle(length + model.RESET_RELEASE_EDGES + after)

    def drain(self, extra=200):
        self.idle(model.READOUT_END + model.FIFO_WRITE_EDGE + 2 * (model.FIFO_DEPTH + 1) + extra, ready=1)

    def quiet_cycles(self, result, first, last, addr, read):
        """Cycles in [first, last] at which an access to addr has a single outcome."""
        blocked = set()
        busy = [c for c, _, _ in self.stimulus.writes] + [c for c, _, _ in self.stimulus.reads]
        for c in busy:
            blocked.update(range(c - model.ACCESS_SPACING, c + model.ACCESS_SPACING + 1))
        for start, end in result.reset_windows:
            blocked.update(range(start - model.ACCESS_MARGIN, end + model.ACCESS_MARGIN + 1))
        if read:
            edges = [edge for edge, _ in result.history[addr][1:]] if addr < model.REGISTER_COUNT else []
        elif addr in (CFAR_SCALE, MAGNITUDE_THRESHOLD, NOISE_FLOOR):
            edges = result.readout_starts
        elif addr == RANGE_START:
            edges = result.range_samples
        elif addr == CONTROL:
            edges = result.chirp_edges
        else:
            edges = result.counter_events.get(addr, [])
        for e in edges:
            blocked.update(range(e - model.ACCESS_MARGIN, e + model.ACCESS_MARGIN + 1))
        return [c for c in range(max(first, 0), min(last, self.cycle - model.ACCESS_MARGIN)) if c not in blocked]

    def run(self, trace=False):
        return Model(INTERPOLATORS, trace).run(self.stimulus)

    def finish(self):
        result = self.run(trace=True)
        reads = []
        for cycle, addr, _ in self.stimulus.reads:
            reads.append((cycle, addr, result.value_at(addr, cycle)))
        self.stimulus.reads = reads
        problems = model.check_access_margins(self.stimulus, result)
        if not result.quiet_at_end:
            problems.append("stream ends with records or frames pending")
        completed = [edge for _, edge, _ in result.frames]
        if completed != self.completions:
            problems.append("frames completed at %s, planned %s" % (completed, self.completions))
        problems += [message for message, condition in self.checks if not condition(result)]
        if problems:
            raise RuntimeError("%s: %s" % (self.name, "; ".join(problems)))
        return result

    def save(self, folder, result):
        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)
        header = ["tests/cases/%s/%%s" % self.name,
                  "Generated by %s, do not edit. Rebuild with: %s" % (GENERATOR, COMMAND),
                  "Model model/linlithgow_model.py, INTERPOLATORS = %d" % INTERPOLATORS]
        header += self.description
        stimulus_header = [header[0] % "stimulus.txt"] + header[1:]
        model.write_stimulus(os.path.join(path, "stimulus.txt"), self.stimulus, stimulus_header)
        with open(os.path.join(path, "expected.txt"), "w") as handle:
            handle.write("# " + header[0] % "expected.txt" + "\n")
            for text in header[1:3]:
                handle.write("# " + text + "\n")
            for line in model.expected_lines(self.stimulus, result):
                handle.write(line + "\n")


def place_accesses(builder, accesses, first, last):
    """Spread (addr, data) writes, then (addr, None) reads, over quiet cycles."""
    span = (last - first) // max(len(accesses), 1)
    for reads in (False, True):
        result = builder.run()
        for i, (addr, data) in enumerate(accesses):
            if (data is None) != reads:
                continue
            low = first + i * span
            choices = builder.quiet_cycles(result, low, low + span, addr, reads)
            if not choices:
                continue
            cycle = builder.rng.choice(choices)
            if reads:
                builder.read(addr, cycle)
            else:
                builder.write(addr, data, cycle)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def case_workload():
    builder = CaseBuilder("workload", 101, [
        "Ten frames back to back at one beat per clock with point targets and noise,",
        "then idle cycles. det_ready stays high."])
    rng = builder.rng
    settings = (0x30, 0, 0)
    for _ in range(10):
        while True:
            targets = random_targets(rng, rng.randint(3, 5))
            partner = rng.choice(targets)
            targets.append(Target(partner.bin, (partner.beam + rng.uniform(2.5, 5.5)) % 8,
                                  rng.uniform(2000, 6000), rng.uniform(0, 2 * math.pi), 0.1))
            beats = make_frame(rng, targets, noise=120)
            if latency_with_ready(beats, settings) <= model.LATENCY_LIMIT:
                break
        builder.frame(beats)
    builder.idle(model.READOUT_END + 2100)
    builder.check("every frame gives records", lambda r: all(records_of(r, f) for f in range(10)))
    builder.check("latency within the limit", lambda r: max(model.latencies(r)) <= model.LATENCY_LIMIT)
    builder.check("frames follow at 512 cycles", lambda r: model.frame_cycles(r) == model.FRAME_BEATS)
    builder.check("no record or frame dropped", lambda r: r.counters[1:] == (0, 0))
    return builder


def case_random(seed):
    builder = CaseBuilder("random_seed%d" % seed, 200 + seed, [
        "Random frames, gaps inside and between frames, det_ready and settings writes."])
    rng = builder.rng
    builder.ready = lambda cycle, pattern=ready_runs(rng, 12000): pattern[cycle] if cycle < len(pattern) else 1
    for _ in range(6):
        builder.idle(rng.choice([0, 0, rng.randint(1, 40), rng.randint(100, 700)]))
        targets = random_targets(rng, rng.randint(2, 16), spacing=rng.choice([2, 8, 20]))
        gap = rng.choice([0.0, 0.02, 0.15])
        builder.frame(make_frame(rng, targets, noise=rng.choice([60, 150, 400])), gap=gap)
    builder.drain()

    accesses = []
    for _ in range(10):
        addr = rng.choice([CFAR_SCALE, MAGNITUDE_THRESHOLD, NOISE_FLOOR])
        value = {CFAR_SCALE: rng.randint(0x18, 0x60), MAGNITUDE_THRESHOLD: rng.randint(0, 6000),
                 NOISE_FLOOR: rng.randint(0, 40000)}[addr]
        accesses.append((addr, value))
        accesses.append((rng.choice([CFAR_SCALE, MAGNITUDE_THRESHOLD, NOISE_FLOOR, FRAME_DROPS, STATUS]), None))
    place_accesses(builder, accesses, 100, builder.cycle - 300)
    return builder


def case_settings():
    builder = CaseBuilder("settings", 300, [
        "Settings written during back-to-back frames, each about 100 cycles after a",
        "readout start, so that the next frame takes them and the tail of the frame",
        "being read keeps its own. Every frame has the same scene."])
    rng = builder.rng
    targets = [Target(b, rng.uniform(0, 8), a, rng.uniform(0, 2 * math.pi), 0.1) for b, a in (
        (6, 5000), (9, 1200), (40, 900), (75, 2500), (130, 600), (200, 4000), (260, 1500), (333, 800),
        (410, 3000), (470, 1000), (499, 2500), (503, 900), (506, 4000))]
    scene = make_frame(rng, targets, noise=100)
    plan = [[(MAGNITUDE_THRESHOLD, 9000)],
            [(MAGNITUDE_THRESHOLD, 0), (NOISE_FLOOR, 12000)],
            [(NOISE_FLOOR, 0), (CFAR_SCALE, 0x80)],
            [(CFAR_SCALE, 0x24)],
            [(CFAR_SCALE, 0x30), (MAGNITUDE_THRESHOLD, 3000), (NOISE_FLOOR, 60000)],
            []]
    for writes in plan:
        done = builder.frame(scene)
        for i, (addr, value) in enumerate(writes):
            builder.write(addr, value, done + 1 + 100 + 150 * i)
    builder.drain()
    for i, addr in enumerate((CFAR_SCALE, MAGNITUDE_THRESHOLD, NOISE_FLOOR)):
        builder.read(addr, builder.cycle - 600 + 120 * i)

    def tails_differ(result):
        tails = [[(b, r & ((1 << 37) - 1)) for b, r in records_of(result, f, 495)] for f in range(len(plan))]
        return all(a != b for a, b in zip(tails, tails[1:]))
    builder.check("each frame's tail shows its own settings", tails_differ)
    builder.check("no record dropped", lambda r: r.counters[1] == 0)
    return builder


def case_frame_errors():
    builder = CaseBuilder("frame_errors", 400, [
        "Early chirp starts, sideband errors, invalid chirp starts and beats outside",
        "frames while a readout runs. The frames that complete must stay exact."])

    def scene():
        return builder.scene(4, 8, 150)

    # A dropped frame during a readout must not reach the set being read
    builder.frame(scene())
    builder.frame(scene(), until=101)
    builder.frame(scene())

    # Sideband error, then the rest of its beats outside any frame
    beats = scene()
    builder.frame(beats, corrupt={300: (0, 4, 45)})
    builder.idle(40)
    builder.beat(1, 3, 0)
    builder.beat(1, 0, 7)
    builder.idle(30)

    # Chirp start on the last beat begins the next frame
    builder.frame(scene(), until=511)
    builder.frame(scene())

    # Wrong pixel, invalid chirp start inside a frame, error on the last beat
    builder.frame(scene(), corrupt={64 * 3 + 5: (0, 2, 5)})
    builder.frame(scene(), corrupt={200: (1, 2, 0)})
    builder.frame(scene(), corrupt={511: (0, 7, 62)})
    builder.idle(20)
    builder.frame(scene(), gap=0.05)
    builder.frame(scene())
    builder.drain()

    place_accesses(builder, [(FRAME_DROPS, None)] * 3, 1500, builder.cycle - 200)
    builder.check("eight frame drops", lambda r: r.counters[2] == 8)
    builder.check("frame read during a drop keeps its late bins", lambda r: records_of(r, 0, 120))
    return builder


def case_fifo_full():
    builder = CaseBuilder("fifo_full", 500, [
        "det_ready held low until the detection FIFO is full and records are dropped,",
        "then released, then toggled while dense detections arrive."])
    rng = builder.rng

    def dense():
        targets = random_targets(rng, 60, low=8, high=503, spacing=3)
        targets += [Target(t.bin, (t.beam + 4) % 8, t.amplitude, 0.5, 0.0) for t in targets[::2]]
        return make_frame(rng, targets, noise=80)

    builder.ready = lambda cycle: 0
    done = builder.frame(dense())
    builder.idle(700)
    builder.read(STATUS, done + 600)
    builder.read(FIFO_DROPS, done + 700)
    builder.idle(200, ready=1)
    builder.write(FIFO_DROPS, 0)
    builder.idle(200, ready=1)

    # Short runs of det_ready low around a full FIFO
    # With one interpolator a single record arrives per edge, so the room can't be partial
    for _ in range(50):
        pattern = ready_runs(rng, 1400, high=(1, 12), low=(1, 40))
        start = builder.cycle
        builder.ready = lambda cycle: pattern[cycle - start] if cycle - start < len(pattern) else 1
        builder.frame(dense())
        builder.frame(dense(), gap=0.05)
        builder.ready = lambda cycle: 1
        builder.drain()
        result = builder.run()
        coverage = result.coverage
        partial = coverage["fifo_partial_room"] or INTERPOLATORS == 1
        if coverage["fifo_drop_while_leaving"] and partial and coverage["fifo_full"]:
            builder.check("FIFO read full", lambda r: r.value_at(STATUS, done + 600) == model.FIFO_DEPTH + 1)
            return builder
        del builder.stimulus.beats[start:]
        del builder.stimulus.ready[start:]
        del builder.completions[1:]
    raise SystemExit("fifo_full: no ready pattern reached every FIFO corner in 50 tries")


def case_peaks():
    builder = CaseBuilder("peaks", 600, [
        "Bins with four and three peaks across beams, equal neighbours, and peaks at",
        "beams 0 and 7 whose positions wrap."])
    rng = builder.rng
    four = search_bin(rng, [0.1, 2.1, 4.0, 6.2], lambda m: len(peak_beams(m)) == 4)
    four_odd = search_bin(rng, [1.0, 3.0, 5.0, 7.0], lambda m: len(peak_beams(m)) == 4)
    three = search_bin(rng, [1.0, 3.8, 6.0], lambda m: len(peak_beams(m)) == 3)
    tie = search_bin(rng, [2.0, 3.0], lambda m: m[2] == m[3] and peak_beams(m) == [2], jitter=0.05)
    tie_low = search_bin(rng, [6.0, 7.0], lambda m: m[6] == m[7] and peak_beams(m) == [6], jitter=0.05)
    fixed = {50: four, 51: four_odd, 120: three, 180: tie, 240: tie_low, 300: four, 301: three}
    wrap = [Target(360, -0.3, 7000, 0.3), Target(420, 7.35, 7000, 1.1), Target(460, 0.45, 5000, 2.0),
            Target(480, 3.0, 6000, 0.0)]
    builder.frame(make_frame(rng, wrap, noise=60, fixed=fixed))
    builder.idle(100)
    builder.frame(make_frame(rng, wrap[:2], noise=60, fixed={30: four, 31: four, 32: four, 33: three}))
    builder.frame(make_frame(rng, wrap, noise=60, fixed=fixed))
    builder.drain()
    place_accesses(builder, [(PEAK_DROPS, None), (PEAK_DROPS, 0), (PEAK_DROPS, None)], 600, 1700)

    def slots(result, frame, b):
        return [(r >> 9) & 0x1FF for bin_index, r in records_of(result, frame) if bin_index == b]

    for frame in (0, 2):
        for b in (50, 51, 120, 300, 301):
            builder.check("bin %d of frame %d fills every slot" % (b, frame),
                          lambda r, f=frame, b=b: len(slots(r, f, b)) == INTERPOLATORS)
        builder.check("equal neighbours give one peak", lambda r, f=frame: [p >> 6 for p in slots(r, f, 180)] == [2]
                      and [p >> 6 for p in slots(r, f, 240)] == [6])
    return builder


def case_saturation():
    builder = CaseBuilder("saturation", 700, [
        "Invalid chirp starts push FRAME_DROPS to 65535, where it must stay, then a",
        "write clears it. The chirp tag wraps on the way."])
    for _ in range(model.COUNTER_MAX + 4):
        builder.beat(1, 1, 0)
    builder.idle(200)
    builder.read(FRAME_DROPS, builder.cycle - 100)
    builder.write(FRAME_DROPS, 0)
    builder.idle(150)
    builder.read(FRAME_DROPS)
    builder.idle(150)
    for pixel in (5, 2, 1):
        builder.beat(1, pixel, 0)
    builder.idle(100)
    builder.frame(builder.scene(3, 3, 100))
    builder.drain()
    reads = builder.stimulus.reads
    builder.check("FRAME_DROPS held at 65535", lambda r: r.value_at(FRAME_DROPS, reads[0][0]) == model.COUNTER_MAX)
    builder.check("FRAME_DROPS cleared", lambda r: r.value_at(FRAME_DROPS, reads[1][0]) == 0)
    builder.check("chirp tag wrapped", lambda r: tags_of(r) == [(model.COUNTER_MAX + 7) & model.TAG_MASK])
    builder.check("three frame drops after the clear", lambda r: r.counters[1:] == (0, 3))
    return builder


def case_core_reset():
    builder = CaseBuilder("core_reset", 800, [
        "Core resets mid-readout with records waiting, mid-frame, and during a",
        "readout with records leaving. Frames sent before ENABLE is written again",
        "give no record, and the frames after it are exact."])
    rng = builder.rng
    builder.setup(CFAR_SCALE, 0x40)
    builder.setup(NOISE_FLOOR, 2000)

    def scene():
        return builder.scene(5, 9, 150)

    # Records waiting in the FIFO while the next frame is written
    builder.frame(scene())
    builder.beat(1, 6, 0)
    done = builder.frame(scene())
    builder.ready = lambda cycle: 0 if cycle > done + 60 else 1
    third = scene()
    builder.frame(third, until=300)
    builder.ready = lambda cycle: 1
    builder.core_reset(20)
    builder.frame(third, first=322)
    builder.idle(100)

    # Registers back at reset values, frames ignored until ENABLE
    builder.read(CONTROL)
    builder.idle(100)
    builder.read(FRAME_DROPS)
    builder.idle(100)
    builder.read(CFAR_SCALE)
    builder.idle(100)
    builder.frame(scene())
    builder.completions.pop()
    builder.idle(150)
    builder.write(CONTROL, 1)
    builder.idle(150)
    builder.frame(scene())
    builder.idle(800)

    # Mid-frame, no readout running
    builder.frame(scene(), until=250)
    builder.core_reset(3, after=5)
    builder.idle(100)
    builder.write(CONTROL, 1)
    builder.idle(150)
    builder.frame(scene())

    # Mid-readout with records leaving
    builder.frame(scene())
    builder.idle(200)
    builder.core_reset(40)
    builder.idle(100)
    builder.write(CONTROL, 1)
    builder.idle(150)
    builder.frame(scene())
    builder.drain()

    first_reset = builder.stimulus.resets[0][0]
    last_reset = builder.stimulus.resets[-1][0]

    def silent_until_enabled(result):
        resumed = min(edge for _, edge, _ in result.frames if edge > first_reset)
        return not [c for c, _ in result.transfers if first_reset <= c <= resumed]
    builder.check("records waiting at the first reset", lambda r: r.trace[first_reset - 1].level > 1)
    builder.check("records leaving at the last reset", lambda r: r.trace[last_reset - 1].busy and
                  [c for c, _ in r.transfers if last_reset - 150 < c < last_reset])
    builder.check("no record before ENABLE is written again", silent_until_enabled)
    return builder


def case_chirp_tag():
    builder = CaseBuilder("chirp_tag", 900, enable=False, description=[
        "One hundred chirp starts with ENABLE = 0, some of them invalid and one",
        "followed by a whole frame, then ENABLE and two frames tagged 100 and 101."])
    rng = builder.rng
    beats = builder.scene(4, 4, 100)
    builder.frame(beats)
    builder.completions.pop()
    for i in range(99):
        builder.beat(1, rng.choice([0, 0, 1, 7]), rng.choice([0, 0, 5]))
        builder.idle(rng.randint(0, 3))
        if i % 10 == 0:
            builder.frame(beats, first=1, until=rng.randint(2, 40))
    builder.idle(150)
    builder.write(CONTROL, 1)
    builder.idle(150)
    builder.frame(builder.scene(5, 5, 100))
    builder.frame(builder.scene(5, 5, 100))
    builder.drain()
    builder.check("frames tagged 100 and 101", lambda r: tags_of(r) == [100, 101])
    builder.check("no frame drop while ENABLE is 0", lambda r: r.counters[2] == 0)
    return builder


def case_range_start():
    builder = CaseBuilder("range_start", 1200, [
        "Frames back to back, each judged with its own RANGE_START, which is written",
        "during the readout of the frame before. Every frame has detections at bins",
        "5, 6, 254, 255, 505 and 506, the lower of each pair with four peaks. Then a",
        "core reset during a readout, after which RANGE_START reads 0 and low bins",
        "give records again. Words 9 to 15 are written and read on the way."])
    rng = builder.rng
    four = search_bin(rng, [0.1, 2.1, 4.0, 6.2], lambda m: len(peak_beams(m)) == 4)
    single = search_bin(rng, [3.0], lambda m: len(peak_beams(m)) == 1)
    fixed = {5: four, 6: single, 254: four, 255: single, 505: four, 506: single}
    targets = [Target(b, rng.uniform(0, 8), rng.uniform(2000, 6000), rng.uniform(0, 2 * math.pi))
               for b in (40, 120, 200, 300, 380, 450)]
    scene = make_frame(rng, targets, noise=80, fixed=fixed)
    full = [(b, [r & ((1 << 37) - 1) for r in records], dropped)
            for b, records, dropped in model.process_frame(scene, (0x30, 0, 0), 0, INTERPOLATORS)]

    def expected(first):
        return [(b, r) for b, records, _ in full if b >= first for r in records]

    # The write for the next frame lands about 100 cycles after this frame's
    # sampling edge, and about 420 before the next one
    values = [0, 507, 0, 6, 255, 506, 507, 5, 511, 0]
    for i, value in enumerate(values):
        done = builder.frame(scene)
        if i + 1 < len(values):
            builder.write(RANGE_START, values[i + 1], done + 100)
            builder.read(RANGE_START, done + 200)
            builder.write(9 + i % 7, rng.getrandbits(32), done + 300)
            builder.read(9 + i % 7, done + 400)
    builder.idle(1000)
    drops_read = builder.cycle - 350
    builder.read(PEAK_DROPS, drops_read)

    # Core reset while records of bins from 300 up leave
    builder.write(RANGE_START, 300, builder.cycle - 200)
    builder.idle(150)
    builder.frame(scene)
    builder.idle(399)
    builder.core_reset(20)
    builder.idle(100)
    builder.read(RANGE_START)
    builder.idle(100)
    builder.write(CONTROL, 1)
    builder.idle(150)
    builder.frame(scene)
    builder.drain()

    def frame_records(result, frame):
        return [(b, r & ((1 << 37) - 1)) for b, r in records_of(result, frame)]

    for b in fixed:
        builder.check("bin %d detected with RANGE_START 0" % b, lambda r, b=b: [x for x in expected(0) if x[0] == b])
    for frame, value in enumerate(values):
        builder.check("frame %d judged with %d" % (frame, value),
                      lambda r, f=frame, v=value: frame_records(r, f) == expected(v))
    builder.check("bin 506 kept before a frame with 507",
                  lambda r: [b for b, _ in frame_records(r, 0)][-1] == model.LAST_TESTED_BIN)
    builder.check("suppressed bins count no peak drops", lambda r: r.value_at(PEAK_DROPS, drops_read)
                  == sum(dropped for v in values for b, _, dropped in full if b >= v))
    last = len(values) + 1
    builder.check("records from bin 5 after the core reset", lambda r: frame_records(r, last) == expected(0))
    return builder


def case_plain(name, seed, frames, description):
    builder = CaseBuilder(name, seed, description)
    rng = builder.rng
    for _ in range(frames):
        builder.frame(builder.scene(3, 6, 120), gap=0.01)
        builder.idle(rng.randint(0, 200))
    builder.drain()
    return builder


CASES = {
    "workload": case_workload,
    "random_seed1": lambda: case_random(1),
    "random_seed2": lambda: case_random(2),
    "settings": case_settings,
    "frame_errors": case_frame_errors,
    "fifo_full": case_fifo_full,
    "peaks": case_peaks,
    "saturation": case_saturation,
    "core_reset": case_core_reset,
    "chirp_tag": case_chirp_tag,
    "range_start": case_range_start,
    "cfg_reset": lambda: case_plain("cfg_reset", 1000, 3, [
        "Core traffic for the register port reset run."]),
    "register_port": lambda: case_plain("register_port", 1100, 2, [
        "Core traffic for the register port run."]),
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the model.")
    parser.add_argument("names", nargs="*", default=sorted(CASES), help="cases to write (default all)")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    arguments = parser.parse_args()

    for name in arguments.names:
        builder = CASES[name]()
        result = builder.finish()
        builder.save(arguments.out, result)
        for line in model.summary(name, builder.stimulus, result):
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
