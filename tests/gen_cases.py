#!/usr/bin/env python3
"""Write the testbench cases of dorab_lsd into tests/cases/ from model/lsd_model.py."""
import argparse
import dataclasses
import heapq
import random
import re
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import lsd_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
GENERATOR = "tests/gen_cases.py"

OP_END = 0x00
OP_PIXELS = 0x01
OP_IDLE = 0x02
OP_PIXEL_WAIT = 0x03
OP_PIXEL_GAPS = 0x04
OP_SEG_READY = 0x05
OP_RING_READY = 0x06
OP_RING_GAPS = 0x07
OP_FULL_RATE = 0x08
OP_RING_WRITE = 0x10
OP_RING_READ = 0x11
OP_RING_WAIT_IDLE = 0x13
OP_RING_PASS = 0x14
OP_RING_RESET = 0x15
OP_RING_SYNC = 0x16
OP_DRAIN = 0x20
OP_CHECK = 0x21
OP_ARM_RESET = 0x22
OP_PHASE = 0x23
OP_RESET_RELEASE = 0x24
OP_HEADER = 0x7F

# segment ready, pixel gap and ring patterns of the bench
READY_ALWAYS = 0
READY_RANDOM = 1
READY_PULSES = 2
READY_HOLD = 3
READY_SPARSE = 4
GAPS_NONE = 0
GAPS_RANDOM = 1
GAPS_BURSTS = 2
RING_READY_PULSES = 1
RING_READY_RANDOM = 2

CONTROL = 0x02
STATUS = 0x03
REGISTER_RESET = {
    0x04: 0x40, 0x05: 0x00, 0x06: 0x80, 0x07: 0x00, 0x08: 0x78, 0x09: 0x38,
    0x0A: 0x04, 0x0B: 0x10, 0x0C: 0x00, 0x0D: 0x02, 0x0E: 0x02,
}
REGISTER_MASK = {0x05: 0x07, 0x07: 0x07, 0x0A: 0x0F, 0x0C: 0x1F}
ABORT = (model.trailer(0, 0, False, False, abort=True), 1)


def chain_entries():
    text = (ROOT / "rtl" / "dorab_lsd.sv").read_text()
    found = re.search(r"parameter\s+int\s+ENTRIES\s*=\s*(\d+)", text)
    if not found:
        sys.exit("gen_cases.py: no 'parameter int ENTRIES = N' in rtl/dorab_lsd.sv")
    return int(found.group(1))


ENTRIES = chain_entries()


def registers_for(width=None, height=None, t_low=None, t_high=None, min_length=None,
                  merge_dx=None, merge_dy=None):
    values = {}
    if t_low is not None:
        values[0x04] = t_low & 0xFF
        values[0x05] = t_low >> 8
    if t_high is not None:
        values[0x06] = t_high & 0xFF
        values[0x07] = t_high >> 8
    if width is not None:
        assert width % 16 == 0
        values[0x08] = width // 16
    if height is not None:
        values[0x09] = height & 0xFF
        values[0x0A] = height >> 8
    if min_length is not None:
        values[0x0B] = min_length & 0xFF
        values[0x0C] = min_length >> 8
    if merge_dx is not None:
        values[0x0D] = merge_dx
    if merge_dy is not None:
        values[0x0E] = merge_dy
    return values


def settings_from(staged, tag):
    return model.Settings(
        t_low=staged[0x04] | staged[0x05] << 8,
        t_high=staged[0x06] | staged[0x07] << 8,
        width=16 * staged[0x08],
        height=staged[0x09] | staged[0x0A] << 8,
        min_length=staged[0x0B] | staged[0x0C] << 8,
        merge_dx=staged[0x0D],
        merge_dy=staged[0x0E],
        tag=tag,
    )


class Case:
    """Commands, beats and expected items of one bench run."""

    def __init__(self, name):
        self.name = name
        self.commands = []
        self.beats = []
        self.items = []
        self.staged = dict(REGISTER_RESET)
        self.tag = 0
        self.held = settings_from(self.staged, 0)
        self.pending = self.held
        self.unsynced = False
        self.armed = None
        self.holding = False
        self.held_commits = 0
        self.phase_beats = []
        self.phase_settings = []
        self.phase_marks = []
        self.frames = []

    def emit(self, op, a=0, b=0):
        self.commands.append([op, a, b])
        return len(self.commands) - 1

    # ring
    def write(self, address, data):
        assert self.armed is None or self.holding, "settings may not change between arm_reset and phase"
        if address == CONTROL and data & 1:
            # frames already queued must take their first pixel before the commit
            self.emit(OP_PIXEL_WAIT)
        self.emit(OP_RING_WRITE, address, data)
        if 0x04 <= address <= 0x0E:
            self.staged[address] = data & REGISTER_MASK.get(address, 0xFF)
        elif address == CONTROL and data & 1:
            self.tag = (self.tag + 1) % 16
            self.held = settings_from(self.staged, self.tag)
            self.unsynced = True
            if self.holding:
                self.held_commits += 1

    def read(self, address):
        self.emit(OP_RING_READ, address)

    def configure(self, **fields):
        for address, value in registers_for(**fields).items():
            if self.staged[address] != value:
                self.write(address, value)

    def commit(self, wait=True):
        self.write(CONTROL, 1)
        if wait:
            self.sync()

    def sync(self):
        assert self.armed is None
        self.emit(OP_RING_WAIT_IDLE)
        self.emit(OP_RING_SYNC)
        if self.unsynced:
            self.pending = self.held
            self.unsynced = False

    def ring_sync(self):
        self.emit(OP_RING_SYNC)

    def ring_reset(self):
        assert self.armed is None
        self.emit(OP_RING_RESET)
        self.staged = dict(REGISTER_RESET)
        self.tag = 0
        self.held = settings_from(self.staged, 0)
        if self.unsynced:
            # the commit in progress may or may not have reached the main domain
            self.pending = None
            self.unsynced = False

    def ring_pass(self, count):
        self.emit(OP_RING_PASS, 0, count)

    # pixels and streams
    def pixels(self, beats, cut=False):
        """queue BEATS; with CUT the reset armed before them ends their frames early"""
        for _, tuser, _ in beats:
            if tuser and cut:
                assert self.armed is not None
                self.phase_settings.append(self.held)
            elif tuser:
                assert not self.unsynced and self.pending is not None, \
                    f"{self.name}: a frame starts while its settings are not known"
                self.phase_settings.append(self.pending)
        self.emit(OP_PIXELS, 0, len(beats))
        self.beats.extend(beats)
        self.phase_beats.extend(beats)

    def idle(self, cycles):
        self.emit(OP_IDLE, 0, cycles)

    def pixel_wait(self):
        self.emit(OP_PIXEL_WAIT)

    def pixel_gaps(self, mode):
        self.emit(OP_PIXEL_GAPS, mode)

    def seg_ready(self, mode, cycles=0):
        self.emit(OP_SEG_READY, mode, cycles)

    def ring_ready(self, mode):
        self.emit(OP_RING_READY, mode)

    def ring_gaps(self, mode):
        self.emit(OP_RING_GAPS, mode)

    def full_rate(self, on):
        """fail on any cycle in which a pixel is offered and not taken"""
        self.emit(OP_FULL_RATE, int(on))

    def drain(self, frames=None):
        """wait for every item of the first FRAMES frames of this phase (default: all begun)"""
        frames = len(self.phase_settings) if frames is None else frames
        self.phase_marks.append((self.emit(OP_DRAIN), frames))

    def check(self, frames=None):
        frames = len(self.phase_settings) if frames is None else frames
        self.phase_marks.append((self.emit(OP_CHECK), frames))

    def arm_reset(self, window, both=False, hold=False):
        """main reset (and ring reset with BOTH) at a random cycle within WINDOW from here;
        with HOLD the case goes on once the main domain is in reset, which lasts to release_reset"""
        assert self.armed is None
        assert not (both and self.unsynced), "a commit in flight across a ring reset"
        assert not (both and hold)
        self.emit(OP_RING_SYNC)
        self.armed = self.emit(OP_ARM_RESET, window | (1 << 20 if both else 0) | (1 << 21 if hold else 0))
        self.holding = hold
        self.held_commits = 0
        if both:
            self.staged = dict(REGISTER_RESET)
            self.tag = 0
            self.unsynced = False
        self.held = settings_from(self.staged, self.tag)

    def release_reset(self):
        """end a held reset once the ring has answered everything sent so far"""
        assert self.holding
        self.emit(OP_RING_SYNC)
        self.emit(OP_RESET_RELEASE)
        self.holding = False

    def phase(self):
        assert self.armed is not None and not self.holding
        self._close_phase(complete=False)
        self.commands[self.armed][2] = len(self.items)
        self.armed = None
        # the reload after the reset takes the held set, but a deferred commit lands later
        if self.held_commits > 1:
            self.pending = None
        else:
            self.pending = self.held
            self.unsynced = False
        self.emit(OP_PHASE, 0, len(self.beats))

    def _close_phase(self, complete):
        stream = model.run_stream(self.phase_beats, self.phase_settings, ENTRIES, after_reset=True)
        frames = model.regularize(self.phase_beats, self.phase_settings)
        if complete and len(frames) != len(self.phase_settings):
            raise AssertionError(f"{self.name}: the last frame does not end")
        base = len(self.items)
        ends = [base + i + 1 for i, (_, last) in enumerate(stream) if last and i > 0]
        for index, frames_due in self.phase_marks:
            assert frames_due <= len(ends), f"{self.name}: waiting on a frame that never ends"
            self.commands[index][2] = ends[frames_due - 1] if frames_due else base + 1
        start = 1
        for (rows, malformed, settings), end in zip(frames, ends):
            word = stream[end - base - 1][0]
            self.frames.append({
                "width": settings.frame_width, "height": len(rows), "tag": settings.tag,
                "count": word >> 32, "evicted": bool(word >> 18 & 1), "malformed": bool(malformed),
                "descriptors": [w for w, _ in stream[start:end - base - 1]],
                "rows": rows, "settings": settings,
            })
            start = end - base
        self.items.extend(stream)
        self.phase_beats = []
        self.phase_settings = []
        self.phase_marks = []

    def finish(self):
        assert self.armed is None and not self.unsynced
        self._close_phase(complete=True)
        self.emit(OP_END)
        self.commands.insert(0, [OP_HEADER, len(self.beats), len(self.items)])

    def write_files(self):
        note = f"// written by {GENERATOR}, do not edit\n"
        with open(CASES / f"{self.name}.cmd.hex", "w") as handle:
            handle.write(note)
            for op, a, b in self.commands:
                assert 0 <= a < 1 << 24 and 0 <= b < 1 << 32
                handle.write(f"{op:02x}{a:06x}{b:08x}\n")
        with open(CASES / f"{self.name}.pix.hex", "w") as handle:
            handle.write(note)
            handle.writelines(f"{tuser << 9 | tlast << 8 | data:03x}\n" for data, tuser, tlast in self.beats)
            handle.write("fff\n")
        with open(CASES / f"{self.name}.seg.hex", "w") as handle:
            handle.write(note)
            handle.writelines(f"{last:01x}{word:016x}\n" for word, last in self.items)
            handle.write(f"f{0:016x}\n")

    def summary(self):
        frames = ", ".join(
            f"{f['width']}x{f['height']}/t{f['tag']}:{f['count']}"
            + ("E" if f["evicted"] else "") + ("M" if f["malformed"] else "")
            for f in self.frames)
        return f"{self.name}: {len(self.beats)} beats, {len(self.items)} items; {frames}"


# chain table with events, and with the faults found in review
FAULTS = {
    "stale_order": "closed entries stay in the opening order and are skipped, so a reopened entry keeps "
                   "its first place",
    "late_pass": "entries that a run closes are freed only after that run has opened",
    "late_eol": "entries that an end-of-line token closes are freed only after the next run has opened",
}


def chain_events(tokens, fault=None, unpassed=None):
    """segments and events of the chain table of the specification, or of it with one of FAULTS or
    with entry UNPASSED closed only at an end of line"""
    table = [None] * ENTRIES
    free = list(range(ENTRIES))
    order = []
    closing = []
    segments = []
    events = []
    passed = []
    line = 3

    def release(index):
        table[index] = None
        heapq.heappush(free, index)
        if fault != "stale_order":
            order.remove(index)

    def close(index, reason, late=False):
        chain = table[index]
        y1 = line if chain.cur else line - 1
        if chain.lxs + chain.lxe >= chain.fxs + chain.fxe:
            segments.append(model.Segment(chain.fxs, chain.y0, chain.lxe, y1, chain.k))
        else:
            segments.append(model.Segment(chain.fxe, chain.y0, chain.lxs, y1, chain.k))
        events.append(("close", index, reason, line, order.index(index), len(order)))
        if late:
            table[index] = "closing"
            closing.append(index)
        else:
            release(index)

    def chains():
        return [(index, chain) for index, chain in enumerate(table) if isinstance(chain, model._Chain)]

    for token in tokens:
        if token[0] == "RUN":
            _, xs, xe, _, run_class = token
            full = not free
            passed_before = passed
            passed = []
            for index, chain in chains():
                if chain.prev and chain.lxe + 1 < xs and index != unpassed:
                    close(index, "pass", late=fault == "late_pass")
                    passed.append(index)
            for index, chain in chains():
                if (chain.prev and xs <= chain.lxe + 1 and xe + 1 >= chain.lxs
                        and model._near_class(run_class, chain.k)):
                    chain.lxs, chain.lxe, chain.prev, chain.cur = xs, xe, False, True
                    events.append(("extend", index, xs, len(chains())))
                    break
            else:
                victims = [index for index in order if isinstance(table[index], model._Chain)]
                if not free and not victims:
                    events.append(("lost", xs, line))
                elif not free:
                    close(victims[0], "evict")
                if free:
                    index = heapq.heappop(free)
                    table[index] = model._Chain(xs, xe, line, run_class)
                    order.append(index)
                    events.append(("open", index, line, full and index in passed, index in passed_before))
            while closing:
                release(closing.pop())
        elif token[0] == "EOL":
            passed = []
            ending = [index for index, chain in chains() if chain.prev]
            events.append(("eol", token[1], len(ending), len(chains())))
            for index in ending:
                close(index, "eol", late=fault == "late_eol")
            for _, chain in chains():
                chain.prev, chain.cur = chain.cur, False
            line = token[1] + 1
        else:
            while closing:
                release(closing.pop())
            for index, _ in chains():
                close(index, "eof")
            line = 3
    return segments, events


def run_class_counts(frame):
    """pixels of each class in every run of a frame, by (xs, y)"""
    settings = frame["settings"]
    pixels = np.asarray(frame["rows"])
    magnitude, classes = model.magnitude_class(*model.gradients(model.smooth(pixels)))
    labels = model.hysteresis(model.suppress(magnitude, classes), settings)
    return {(xs, y): np.bincount(classes[y, xs:xe + 1], minlength=8).tolist()
            for xs, xe, y, _ in model.runs(labels, classes)}


def frame_events(frame):
    """events of one case frame, after checking the trace against the model"""
    tokens = model.tokens(frame["rows"], frame["settings"])
    segments, events = chain_events(tokens)
    assert segments == model.chain_table(tokens, ENTRIES)[0], "chain_events departs from the model"
    return events


def faults_caught(frame, faults):
    """assert that each fault changes the descriptors of the frame"""
    tokens = model.tokens(frame["rows"], frame["settings"])
    for fault in faults:
        segments, _ = chain_events(tokens, fault)
        assert model.merge(segments, frame["settings"]) != frame["descriptors"], \
            f"frame {frame['width']}x{frame['height']} passes with the fault: {FAULTS[fault]}"


# images
def padded(width):
    """the frame width, a multiple of 16, that holds WIDTH pixels"""
    return 16 * -(-width // 16)


def canvas(width, height, level):
    return np.full((height, width), float(level))


def draw_line(image, x0, y0, x1, y1, half_width, value):
    height, width = image.shape
    ys, xs = np.mgrid[0:height, 0:width]
    dx = x1 - x0
    dy = y1 - y0
    span = dx * dx + dy * dy
    t = np.clip(((xs - x0) * dx + (ys - y0) * dy) / span, 0.0, 1.0) if span else 0.0
    distance = np.hypot(xs - (x0 + t * dx), ys - (y0 + t * dy))
    image[distance <= half_width] = value


def fill_box(image, x0, y0, x1, y1, value):
    image[max(y0, 0):max(y1, 0), max(x0, 0):max(x1, 0)] = value


def fill_side(image, x0, y0, x1, y1, value):
    """fill the side of the line through (x0, y0) and (x1, y1) on its left hand"""
    height, width = image.shape
    ys, xs = np.mgrid[0:height, 0:width]
    image[(x1 - x0) * (ys - y0) - (y1 - y0) * (xs - x0) < 0] = value


def add_noise(image, rng, amplitude):
    height, width = image.shape
    noise = np.array([[rng.randint(-amplitude, amplitude) for _ in range(width)] for _ in range(height)])
    image += noise


def scene(rng, width, height, lines, noise=4, boxes=1):
    image = canvas(width, height, rng.randint(20, 70))
    for _ in range(boxes):
        x0 = rng.randrange(0, width - 8)
        y0 = rng.randrange(0, max(height - 8, 1))
        fill_box(image, x0, y0, x0 + rng.randint(6, width // 3), y0 + rng.randint(5, max(height // 2, 5)),
                 rng.randint(100, 200))
    for _ in range(lines):
        x0, x1 = rng.uniform(0, width - 1), rng.uniform(0, width - 1)
        y0, y1 = rng.uniform(0, height - 1), rng.uniform(0, height - 1)
        draw_line(image, x0, y0, x1, y1, rng.choice((1.0, 1.5, 2.0, 2.5)), rng.randint(130, 250))
    add_noise(image, rng, noise)
    return image


def beats_of(image, first=True):
    pixels = np.clip(np.rint(image), 0, 255).astype(int)
    height, width = pixels.shape
    beats = []
    for y in range(height):
        row = pixels[y].tolist()
        for x, value in enumerate(row):
            beats.append((value, int(first and x == 0 and y == 0), int(x == width - 1)))
    return beats


def stripes(image, x0, x1, period, bar, value):
    for x in range(x0, x1, period):
        image[:, x:min(x + bar, x1)] = value


def dashes(image, rng, x0, x1, rows, length, gap, value):
    height = image.shape[0]
    for y in range(3, height - 5, rows):
        x = x0 + rng.randrange(0, gap + length)
        while x + length < x1:
            image[y:y + 2, x:x + length] = value
            x += length + gap + rng.randrange(0, 3)


# cases
def workload():
    rng = random.Random(11)
    case = Case("workload")
    case.configure(width=256, height=48, t_low=40, t_high=100, min_length=8, merge_dx=2, merge_dy=2)
    case.commit()
    beats = []
    for _ in range(5):
        beats += beats_of(scene(rng, 256, 48, lines=7, noise=5, boxes=2))
    case.full_rate(True)
    case.pixels(beats)
    case.pixel_wait()
    case.full_rate(False)
    case.drain()
    case.finish()
    return case


def full_width():
    rng = random.Random(12)
    case = Case("full_width")
    case.configure(width=3840, height=16, t_low=48, t_high=110, min_length=10)
    case.commit()
    image = canvas(3840, 16, 40)
    fill_side(image, 0, 4, 3839, 12, 170)
    draw_line(image, 3, 2, 3836, 13, 1.5, 230)
    draw_line(image, 3834, 0, 3834, 15, 1.0, 220)
    draw_line(image, 2, 0, 6, 15, 1.0, 210)
    fill_box(image, 3800, 8, 3840, 16, 200)
    draw_line(image, 3700, 1, 3835, 14, 1.0, 240)
    for _ in range(30):
        x = rng.randrange(0, 3600)
        draw_line(image, x, rng.uniform(0, 15), x + rng.uniform(-8, 30), rng.uniform(0, 15), 1.0,
                  rng.randint(150, 250))
    add_noise(image, rng, 4)
    case.pixels(beats_of(image))
    case.finish()
    frame = case.frames[0]
    right = max(max(w >> 52 & 0xFFF, w >> 28 & 0xFFF) for w in frame["descriptors"])
    assert right >= 3800, "no segment reaches the right end of a full-width line"
    return case


def overflow():
    rng = random.Random(13)
    case = Case("overflow")
    case.configure(width=256, height=32, min_length=4)
    case.commit()
    crowded = canvas(256, 32, 30)
    stripes(crowded, 0, 256, 6, 3, 200)
    add_noise(crowded, rng, 3)
    sparse = scene(rng, 256, 32, lines=5)
    # forty-odd edges fill most of the table, and a dashed band overflows it
    dense = canvas(256, 32, 30)
    stripes(dense, 0, 256, 12, 6, 200)
    dense[14:18, :] = 30
    for x in range(0, 256, 6):
        dense[15, x:x + 3] = 220
    add_noise(dense, rng, 3)
    case.pixel_gaps(GAPS_RANDOM)
    case.seg_ready(READY_RANDOM)
    case.pixels(beats_of(crowded) + beats_of(sparse) + beats_of(dense))

    # a long edge opened first, dashes beside it reopening the same few entries, then a bank of bars
    # whose tops step down until the table overflows
    bars = ENTRIES // 2
    width = padded(62 + 6 * bars)
    case.configure(width=width, height=72, t_low=40, t_high=100, min_length=2, merge_dx=0, merge_dy=0)
    case.commit()
    ordered = canvas(width, 72, 30)
    fill_box(ordered, 0, 0, 8, 40, 190)
    for y in range(4, 66, 4):
        for column in range(4):
            fill_box(ordered, 14 + 9 * column, y, 19 + 9 * column, y + 2, 200)
    for bar in range(bars):
        fill_box(ordered, 54 + 6 * bar, 46 + bar // 2, 57 + 6 * bar, 72, 200)
    add_noise(ordered, rng, 2)
    case.pixels(beats_of(ordered))

    # bars start one line apart, so the open count climbs two a line while a dash at the right end
    # closes one of the newest chains; a lone edge on the left in the second frame moves the dash
    # to the other queue positions
    width = padded(30 + 7 * bars)
    height = bars + 12
    case.configure(width=width, height=height)
    case.commit()
    for lone in (False, True):
        climbing = canvas(width, height, 30)
        if lone:
            climbing[:, :7] = 150
        for bar in range(bars):
            climbing[4 + bar:, 12 + 7 * bar:15 + 7 * bar] = 210
        for y in range(3, height - 4, 2):
            climbing[y, 14 + 7 * bars:22 + 7 * bars] = 200
        add_noise(climbing, random.Random(7), 1)
        case.pixels(beats_of(climbing))
    case.finish()
    assert [f["evicted"] for f in case.frames] == [True, False, True, True, True, True], case.summary()
    positions = set()
    for frame in case.frames[4:]:
        events = frame_events(frame)
        positions |= {e[4] for e in events if e[0] == "close" and e[2] != "eof" and e[5] - e[4] <= 4}
    assert positions >= set(range(ENTRIES - 2)), sorted(set(range(ENTRIES)) - positions)

    events = frame_events(case.frames[3])
    first = events.index(next(e for e in events if e[0] == "open"))
    last = events.index(next(e for e in events[first:] if e[0] == "close" and e[1] == events[first][1]))
    reopened = [e for e in events[first:last] if e[0] == "open"]
    evictions = [e for e in events[last:] if e[0] == "close" and e[2] == "evict"]
    assert len(reopened) > ENTRIES and len({e[1] for e in reopened}) < 16 and evictions, case.summary()
    assert not [e for e in events[:last] if e[0] == "close" and e[2] == "evict"], case.summary()
    faults_caught(case.frames[3], ["stale_order"])
    return case


def backpressure():
    rng = random.Random(14)
    case = Case("backpressure")
    case.configure(width=128, height=27, t_low=40, t_high=90, min_length=6)
    case.commit()
    case.seg_ready(READY_PULSES)
    case.pixel_gaps(GAPS_BURSTS)
    case.ring_ready(RING_READY_PULSES)
    case.ring_gaps(1)
    case.pixels(beats_of(scene(rng, 128, 27, lines=10, noise=6, boxes=2)))
    case.ring_pass(40)
    for address in range(0x00, 0x10):
        case.read(address)
    case.pixels(beats_of(scene(rng, 128, 27, lines=12, noise=6, boxes=3)))
    case.ring_pass(40)
    case.pixels(beats_of(scene(rng, 128, 27, lines=10, noise=8, boxes=1)))
    case.seg_ready(READY_SPARSE)
    case.pixels(beats_of(scene(rng, 128, 27, lines=8, noise=5, boxes=2)))
    case.drain()
    case.finish()
    assert sum(f["count"] for f in case.frames) >= 60, case.summary()
    return case


def malformed():
    rng = random.Random(15)
    width, height = 64, 24
    case = Case("malformed")
    case.configure(width=width, height=height, min_length=4)
    case.commit()
    case.pixel_gaps(GAPS_RANDOM)
    case.seg_ready(READY_RANDOM)

    def picture():
        return beats_of(scene(rng, width, height, lines=4))

    def line_start(line):
        return line * width

    stray = [(rng.randint(0, 255), 0, int(i == 4)) for i in range(5)]
    beats = stray + picture()

    # short line 5
    frame = picture()
    cut = line_start(5) + 40
    frame[cut - 1] = (frame[cut - 1][0], 0, 1)
    beats += frame[:cut] + frame[line_start(6):]

    # long line 7
    frame = picture()
    end = line_start(7) + width - 1
    frame[end] = (frame[end][0], 0, 0)
    extra = [(rng.randint(0, 255), 0, int(i == 9)) for i in range(10)]
    beats += frame[:end + 1] + extra + frame[end + 1:]

    # long line 9, and a frame start among the discarded pixels
    frame = picture()
    end = line_start(9) + width - 1
    frame[end] = (frame[end][0], 0, 0)
    beats += frame[:end + 1] + [(17, 0, 0), (18, 0, 0)]

    # frame start in mid-line 12
    frame = picture()
    beats += frame[:line_start(12) + 20]

    # frame start after 15 whole lines
    frame = picture()
    beats += frame[:line_start(15)]

    # a frame of four lines, with no interior line
    frame = picture()
    beats += frame[:line_start(4)]

    # pixels after a complete frame
    beats += picture() + [(rng.randint(0, 255), 0, 0) for _ in range(7)]
    beats += picture() + picture()
    case.pixels(beats)

    # the only edges of this frame are those of the fill, and they sit exactly at the thresholds
    case.configure(t_low=80, t_high=80)
    case.commit()
    frame = beats_of(canvas(width, height, 40))
    cut = line_start(10) + 30
    frame[cut - 1] = (40, 0, 1)
    case.pixels(frame[:cut] + frame[line_start(11):])

    # the narrowest lines, frames back to back at one pixel per clock
    case.pixel_gaps(GAPS_NONE)
    case.seg_ready(READY_ALWAYS)
    for narrow in (32, 48):
        case.configure(width=narrow, height=20, t_low=40, t_high=100, min_length=3)
        case.commit()
        beats = []
        for _ in range(3):
            beats += beats_of(scene(rng, narrow, 20, lines=3, noise=4))
        case.full_rate(True)
        case.pixels(beats)
        case.pixel_wait()
        case.full_rate(False)

    # short, long and cut lines with no gap between pixels, so pixels queue at the input during fills
    case.configure(width=width, height=height, t_low=40, t_high=100, min_length=4)
    case.commit()

    def shorten(frame, line, x):
        start = line_start(line)
        frame[start + x] = (frame[start + x][0], frame[start + x][1], 1)
        del frame[start + x + 1:start + width]

    frame = picture()
    for line, x in ((7, 0), (4, 45), (3, 20)):
        shorten(frame, line, x)
    beats = frame
    frame = picture()
    end = line_start(5) + width - 1
    frame[end] = (frame[end][0], 0, 0)
    beats += frame[:end + 1] + [(rng.randint(0, 255), 0, int(i == 2)) for i in range(3)] + frame[end + 1:]
    beats += picture()[:line_start(9) + 20]
    frame = picture()
    shorten(frame, 4, 30)
    beats += frame[:line_start(5) - width + 31] + picture()
    case.pixels(beats)

    # both thresholds at zero, so every pixel that survives suppression is strong
    case.configure(t_low=0, t_high=0)
    case.commit()
    case.pixels(beats_of(scene(random.Random(22), width, height, lines=4)))
    case.drain()
    case.finish()
    flags = [f["malformed"] for f in case.frames]
    heights = [f["height"] for f in case.frames]
    assert flags == [True, True, True, True, True, True, True, False, True, False, True] + [False] * 6 \
        + [True, True, True, True, False, False], case.summary()
    assert heights == [24, 24, 24, 10, 13, 15, 4, 24, 24, 24, 24] + [20] * 6 + [24, 24, 10, 5, 24, 24], \
        case.summary()
    assert case.frames[10]["count"] > 0, case.summary()
    assert all(f["count"] > 0 for f in case.frames[11:17]), case.summary()

    zero = case.frames[-1]
    magnitude, classes = model.magnitude_class(*model.gradients(model.smooth(np.asarray(zero["rows"]))))
    suppressed = model.suppress(magnitude, classes)
    labels = model.hysteresis(suppressed, zero["settings"])
    assert zero["settings"].t_high == 0 and zero["count"] > 0, case.summary()
    assert suppressed[labels == 3].min() < 30, "no strong pixel below the other frames' thresholds"
    return case


def main_reset():
    rng = random.Random(16)
    width, height = 64, 32
    case = Case("main_reset")

    def picture():
        return beats_of(scene(rng, width, height, lines=7, noise=5, boxes=2))

    case.configure(width=width, height=height, t_low=40, t_high=90, min_length=4)
    case.commit()
    case.seg_ready(READY_SPARSE)
    case.pixel_gaps(GAPS_RANDOM)

    # during a frame, with ring traffic across the reset
    first = picture() + picture() + picture()
    case.pixels(first[:2600])
    case.pixel_wait()
    case.arm_reset(3000)
    case.pixels(first[2600:])
    case.ring_pass(6)
    case.read(0x04)
    case.read(0x00)
    case.phase()

    # stray pixel first, then a commit in progress across the next reset
    case.pixels([(99, 0, 0)] + picture() + picture())
    case.drain()
    case.configure(t_low=60, t_high=120, min_length=8, merge_dx=3)
    case.commit(wait=False)
    case.arm_reset(40)
    case.pixels(picture(), cut=True)
    case.phase()

    # frame start offered as the reset ends, then queued segments dropped by a reset
    case.pixels(picture())
    case.sync()
    case.pixels(picture())
    case.drain()
    case.seg_ready(READY_HOLD, 3000)
    case.arm_reset(2500)
    case.pixels(picture() + picture())
    case.phase()

    # reset with nothing in flight
    case.seg_ready(READY_ALWAYS)
    case.pixels(picture())
    case.drain()
    case.arm_reset(0)
    case.phase()
    case.seg_ready(READY_RANDOM)
    case.pixels(picture())
    case.drain()
    case.finish()
    return case


def ring_reset():
    rng = random.Random(17)
    width, height = 64, 32
    case = Case("ring_reset")

    def picture(w=width, h=height, lines=6):
        return beats_of(scene(rng, w, h, lines=lines, noise=5))

    # set A, then a ring reset in mid-frame that the main domain rides through
    case.configure(width=width, height=height, t_low=40, t_high=90, min_length=6)
    case.commit()
    case.seg_ready(READY_RANDOM)
    case.pixels(picture())
    frame = picture()
    case.pixels(frame[:700])
    case.pixel_wait()
    case.ring_reset()
    for address in range(0x00, 0x10):
        case.read(address)
    case.pixels(frame[700:] + picture())
    case.drain()

    # set B in flight when the ring resets, then set C
    case.configure(width=width, height=height, t_low=70, t_high=140, min_length=10, merge_dx=0)
    case.commit(wait=False)
    case.ring_sync()
    case.ring_reset()
    case.read(0x00)
    case.configure(width=width, height=24, t_low=30, t_high=80, min_length=5, merge_dy=4)
    case.commit()
    case.pixels(picture(h=24))
    case.drain()

    # two commits with no video, the later one applies
    case.configure(width=96, height=24, t_low=50, t_high=100, min_length=12)
    case.commit()
    case.configure(width=80, height=20, t_low=35, t_high=95, min_length=7)
    case.commit()
    case.ring_pass(10)
    case.pixels(picture(w=80, h=20))
    case.drain()

    # both resets: the reset values apply, 1920 wide, cut after eight lines
    case.arm_reset(0, both=True)
    case.phase()
    wide = beats_of(scene(rng, 1920, 8, lines=10, noise=5, boxes=3))
    case.pixels(wide)
    case.configure(width=width, height=height, min_length=6)
    case.commit()
    case.pixels(picture())
    case.drain()
    case.finish()
    tags = [f["tag"] for f in case.frames]
    assert tags == [1, 1, 1, 1, 3, 0, 1], case.summary()
    return case


def settings():
    rng = random.Random(18)
    case = Case("settings")

    def picture(w, h):
        return beats_of(scene(rng, w, h, lines=9, noise=5, boxes=2))

    case.seg_ready(READY_PULSES)
    case.configure(width=96, height=32, t_low=40, t_high=100, min_length=8)
    case.commit()
    first = picture(96, 32)
    case.pixels(first[:1000])

    # commit during frame 1 for frame 2
    case.configure(width=64, height=24, t_low=80, t_high=150, min_length=12, merge_dx=0, merge_dy=0)
    case.commit(wait=False)
    case.pixels(first[1000:])
    case.sync()
    second = picture(64, 24)
    case.pixels(second[:600])

    # two commits during frame 2, the later one for frame 3
    case.configure(width=96, height=28, t_low=30, t_high=60, min_length=4, merge_dx=6, merge_dy=4)
    case.commit()
    case.configure(width=96, height=28, t_low=35, t_high=70, min_length=14, merge_dx=6, merge_dy=4)
    case.commit(wait=False)
    case.pixels(second[600:])
    case.sync()
    third = picture(96, 28)
    case.pixels(third[:1000])

    # a second commit while the first is busy
    case.configure(width=112, height=20, t_low=180, t_high=300, min_length=9, merge_dx=17, merge_dy=9)
    case.commit(wait=False)
    case.write(CONTROL, 1)
    case.pixels(third[1000:])
    case.sync()
    fourth = beats_of(scene(rng, 112, 20, lines=9, noise=5, boxes=2) * 1.2)
    case.pixels(fourth[:800])

    # upper bits of every setting, on one long edge across 512 pixels
    case.configure(width=512, height=24, t_low=300, t_high=600, min_length=260, merge_dx=130, merge_dy=70)
    case.commit(wait=False)
    case.pixels(fourth[800:])
    case.sync()
    wide = canvas(512, 24, 20)
    fill_side(wide, 0, 4, 511, 9, 250)
    wide[14:24, 300:360] += 110
    case.pixels(beats_of(wide))
    case.drain()

    # three frames in flight behind a held segment stream, the last two differing only in MIN_LENGTH
    case.seg_ready(READY_HOLD, 40000)
    case.configure(width=64, height=24, t_low=50, t_high=110, min_length=24, merge_dx=2, merge_dy=2)
    case.commit()
    case.pixels(picture(64, 24))
    case.configure(width=32, height=27, t_low=40, t_high=90, min_length=10)
    case.commit()
    upright = canvas(32, 27, 40)
    fill_box(upright, 16, 0, 32, 27, 180)
    case.pixels(beats_of(upright))
    case.configure(min_length=30)
    case.commit()
    case.pixels(beats_of(upright))
    case.pixel_wait()
    case.check(5)
    case.seg_ready(READY_ALWAYS)
    case.drain()

    # two commits while the main domain is held in reset, the second one deferred
    case.arm_reset(0, hold=True)
    case.configure(width=96, height=24, t_low=45, t_high=95, min_length=5, merge_dx=4, merge_dy=3)
    case.commit(wait=False)
    case.configure(width=80, height=20, t_low=70, t_high=140, min_length=11, merge_dx=1, merge_dy=1)
    case.commit(wait=False)
    case.release_reset()
    case.phase()
    case.sync()
    case.seg_ready(READY_PULSES)
    soft = scene(random.Random(2), 80, 20, lines=9, noise=5, boxes=2)
    case.pixels(beats_of(40 + (soft - 40) * 0.3))
    case.drain()
    case.finish()
    assert [f["tag"] for f in case.frames] == [1, 2, 4, 6, 7, 8, 9, 10, 12], case.summary()
    assert case.frames[4]["count"] >= 1, case.summary()
    assert [f["count"] for f in case.frames[6:8]] == [1, 0], case.summary()
    assert case.frames[6]["descriptors"][0] >> 3 & 0x1FFF == 20, case.summary()

    # the frame after the held reset under the first set, or under the second with some fields of the first
    last = case.frames[8]
    first_set = settings_from({**REGISTER_RESET, **registers_for(width=96, height=24, t_low=45, t_high=95,
                                                                   min_length=5, merge_dx=4, merge_dy=3)}, 11)
    for fields in (("t_low", "t_high"), ("min_length",), ("merge_dx", "merge_dy")):
        mixed = dataclasses.replace(last["settings"], **{name: getattr(first_set, name) for name in fields})
        assert model.detect(last["rows"], mixed, ENTRIES)[0] != last["descriptors"], fields

    # a frame run under its neighbour's thresholds and lengths must give another list
    for index in range(len(case.frames)):
        frame = case.frames[index]
        for other in case.frames[max(index - 1, 0):index + 2]:
            if other is frame:
                continue
            mixed = dataclasses.replace(other["settings"], width=frame["settings"].width,
                                        height=frame["settings"].height)
            assert model.detect(frame["rows"], mixed, ENTRIES)[0] != frame["descriptors"], case.summary()
    return case


def back_to_back_opens():
    rng = random.Random(19)
    case = Case("back_to_back_opens")
    case.configure(width=256, height=32, t_low=40, t_high=100, min_length=2, merge_dx=0, merge_dy=0)
    case.commit()

    free = canvas(256, 32, 30)
    dashes(free, rng, 0, 256, 4, 5, 5, 200)
    add_noise(free, rng, 2)
    full = canvas(256, 32, 30)
    stripes(full, 0, 128, 4, 1, 200)
    dashes(full, rng, 132, 256, 4, 5, 5, 200)
    add_noise(full, rng, 2)

    for image in (free, full):
        beats = beats_of(image)
        step = len(beats) // 4
        for part in range(4):
            case.seg_ready(READY_HOLD, 900)
            case.pixels(beats[part * step:(part + 1) * step if part < 3 else len(beats)])
            case.pixel_wait()

    # thin bars fill the table exactly (for an odd count, one more bar sits on the left border, where
    # only its right edge is seen). A gap across all of them closes every entry at one end of line.
    # Then all but the last eight bars end on the line where the next one moves right, so its run
    # passes their chains and opens in the first entry they free.
    count = ENTRIES // 2
    moved = count - 8
    width = padded(26 + 7 * count)
    case.configure(width=width, height=36, t_low=60, t_high=120)
    case.commit()
    bars = canvas(width, 36, 30)
    if ENTRIES % 2:
        bars[:, 2:5] = 210
    for bar in range(count):
        x = 12 + 7 * bar + (6 if bar > moved else 0)
        if bar == moved:
            bars[:26, x:x + 3] = 210
            bars[26:, x + 5:x + 8] = 210
        else:
            bars[:, x:x + 3] = 210
    bars[26:, :10 + 7 * moved] = 30
    bars[12:14, :] = 30
    beats = beats_of(bars)
    case.seg_ready(READY_ALWAYS)
    case.full_rate(True)
    case.pixels(beats)
    case.pixel_wait()
    case.full_rate(False)

    # the same frame with the segment stream held until the run queue backs up, so runs reach the
    # table back to back after each mass close
    case.seg_ready(READY_HOLD, 6000)
    case.pixels(beats[:20 * width])
    case.pixel_wait()
    case.seg_ready(READY_HOLD, 5000)
    case.pixels(beats[20 * width:])

    # the table filled with bars, all but the last three ending on one line. The third bar from the
    # right passes their chains and the last bar then passes the second-last, so a chain that its
    # passing run did not close would reach the merge stage after that bar's segment
    case.configure(height=16)
    case.commit()
    ending = canvas(width, 16, 30)
    continuing = (count - 3, count - 1)
    for bar in range(count):
        x = 12 + 7 * bar
        ending[:16 if bar in continuing else 10, x:x + 3] = 210
    case.pixels(beats_of(ending))

    # a column on the left border begins once ten chains are open, so its runs start at column 3 and
    # extend entry 10, which compares against the second copy of the token
    case.configure(width=64, height=24)
    case.commit()
    border = canvas(64, 24, 30)
    for bar in range(5):
        border[:, 20 + 8 * bar:23 + 8 * bar] = 210
    border[8:, :4] = 200
    case.seg_ready(READY_ALWAYS)
    case.pixels(beats_of(border))
    case.drain()
    case.finish()
    assert [f["evicted"] for f in case.frames] == [False, True, True, True, False, False], case.summary()
    assert case.frames[2]["descriptors"] == case.frames[3]["descriptors"]

    events = frame_events(case.frames[2])
    emptied = [i for i, e in enumerate(events) if e[0] == "eol" and e[2] == e[3] == ENTRIES]
    assert emptied, case.summary()
    evictions = [e for e in events if e[0] == "close" and e[2] == "evict"]
    following = next(e for e in events[emptied[0] + 1:] if e[0] == "open" or e in evictions)
    assert following[:2] == ("open", 0), following
    assert any(e[0] == "open" and e[3] for e in events), "no run opens in an entry that it freed"
    assert any(e[0] == "open" and e[4] for e in events), "no run opens in an entry that the run before freed"
    faults_caught(case.frames[2], ["late_pass", "late_eol"])

    frame = case.frames[4]
    tokens = model.tokens(frame["rows"], frame["settings"])
    unseen = [entry for entry in range(ENTRIES)
              if model.merge(chain_events(tokens, unpassed=entry)[0], frame["settings"]) == frame["descriptors"]]
    assert len(unseen) <= 6, f"entries whose close by a passing run is not seen in the descriptors: {unseen}"

    events = frame_events(case.frames[5])
    assert any(e[:3] == ("extend", 10, 3) and e[3] > 10 for e in events), "no run at column 3 extends entry 10"
    return case


def ramp():
    case = Case("ramp")
    case.configure(width=4080, height=32, min_length=1000)
    case.commit()

    # a level ten-line ramp over lines 3 to 12, then a falling one that drops six lines across the width
    ys, xs = np.mgrid[0:32, 0:3840]
    level = 40 + 18 * np.clip(ys - 3, 0, 9)
    sloped = 18 * np.clip(ys - 18 - xs * 6 / 3840, 0, 9)
    case.pixels(beats_of(level - sloped))

    # a short horizontal step on two ramps of different slope, so the step's run has a majority of
    # one class and nine pixels or more of the next; one frame for each majority class from 2 to 6
    case.configure(width=80, height=16, t_low=30, t_high=60, min_length=2)
    case.commit()
    for rise, start, slopes in ((20, 20, [(14, 0), (10, 3)]), (20, 20, [(10, 3), (12, 6)]),
                                  (20, 215, [(10, -3), (12, -6)]), (20, 20, [(10, 10), (12, 3)]),
                                  (30, 205, [(10, -6), (12, 0)])):
        levels = np.full(80, float(start))
        x = 12
        for length, slope in slopes:
            levels[x:x + length] = start + slope * np.arange(length)
            start += slope * length
            x += length
        levels[x:] = start
        step = np.tile(levels, (16, 1))
        step[8:, 12:x] += rise
        case.pixels(beats_of(step))
    case.finish()
    majorities = set()
    for frame in case.frames[1:]:
        for counts in run_class_counts(frame).values():
            ranked = sorted(range(8), key=lambda k: (-counts[k], k))
            if counts[ranked[0]] >= 10 and counts[ranked[1]] >= 9:
                majorities.add(ranked[0])
    assert majorities >= {2, 3, 4, 5, 6}, sorted(majorities)
    descriptors = case.frames[0]["descriptors"]
    lengths = [w >> 3 & 0x1FFF for w in descriptors]
    spans = [(w >> 16 & 0xFFF) - (w >> 40 & 0xFFF) for w in descriptors]
    assert lengths and max(lengths) >= 3830, case.summary()
    assert any(length > 1000 and span >= 2 for length, span in zip(lengths, spans)), case.summary()
    return case


def last_line():
    rng = random.Random(21)
    case = Case("last_line")

    # the tallest frame, with an edge down to its last interior line that leans far enough to
    # set bit 12 of the length
    case.configure(width=32, height=4095, min_length=4)
    case.commit()
    tall = canvas(32, 4095, 30)
    fill_side(tall, 14, 0, 27, 4094, 170)
    for top in range(40, 4000, 230):
        draw_line(tall, 3, top, 12, top + 90, 1.0, 220)
    add_noise(tall, rng, 3)
    case.pixels(beats_of(tall))
    case.idle(10000)
    case.pixel_wait()
    case.check()

    width, height = 64, 24
    case.configure(width=width, height=height, min_length=4)
    case.commit()
    image = canvas(width, height, 30)
    fill_box(image, 30, 0, width, height, 180)
    draw_line(image, 6, 4, 22, height - 1, 1.0, 220)
    fill_box(image, 40, height - 4, 56, height, 60)
    beats = beats_of(image)
    for _ in range(2):
        case.pixels(beats)
        case.idle(10000)
        case.pixel_wait()
        case.check()
    case.finish()
    tall, first, second = case.frames
    assert first["descriptors"] == second["descriptors"]
    assert any((w >> 16 & 0xFFF) == height - 4 for w in first["descriptors"]), case.summary()
    assert any((w >> 16 & 0xFFF) == 4091 for w in tall["descriptors"]), case.summary()
    assert max(w >> 3 & 0x1FFF for w in tall["descriptors"]) > 4095, case.summary()
    return case


def ring_registers():
    rng = random.Random(20)
    case = Case("ring_registers")
    case.ring_ready(RING_READY_PULSES)
    case.ring_gaps(1)
    for address in list(range(0x00, 0x10)) + [0x10, 0x40, 0x7F, 0x80, 0xC3, 0xFF]:
        case.read(address)
    for value in (0xFF, 0x00, 0x5A, 0xA5):
        for address in range(0x04, 0x0F):
            case.write(address, value)
        for address in range(0x00, 0x10):
            case.read(address)
        case.ring_pass(5)
    for address in (0x00, 0x01, 0x03, 0x0F, 0x10, 0x55, 0xFF):
        case.write(address, 0xFF)
        case.read(address)
    case.write(CONTROL, 0x00)
    case.write(CONTROL, 0xFE)
    case.read(STATUS)
    case.ring_pass(30)

    # WIDTH 1 and HEIGHT 5 clamp to 32 by 16
    for address, value in REGISTER_RESET.items():
        case.write(address, value)
    case.configure(width=16, height=5, min_length=3)
    case.commit()
    case.read(STATUS)
    image = canvas(32, 16, 40)
    draw_line(image, 4, 2, 28, 13, 1.5, 220)
    fill_box(image, 0, 9, 14, 16, 160)
    case.pixels(beats_of(image))
    case.ring_pass(20)
    for _ in range(20):
        address = rng.randrange(0x04, 0x0F)
        case.write(address, rng.randrange(0, 256))
        case.read(address)
    case.ring_ready(RING_READY_RANDOM)
    case.ring_pass(30)
    case.drain()
    case.finish()
    assert case.frames[0]["width"] == 32 and case.frames[0]["height"] == 16, case.summary()
    return case


CASE_BUILDERS = [workload, full_width, overflow, backpressure, malformed, main_reset, ring_reset, settings,
                 back_to_back_opens, ramp, last_line, ring_registers]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args()
    builders = [b for b in CASE_BUILDERS if not args.names or b.__name__ in args.names]
    if args.names and len(builders) != len(args.names):
        sys.exit(f"unknown case among {args.names}")
    CASES.mkdir(parents=True, exist_ok=True)
    print(f"ENTRIES = {ENTRIES}")
    for builder in builders:
        case = builder()
        case.write_files()
        print(case.summary())


if __name__ == "__main__":
    main()
