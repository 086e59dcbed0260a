#!/usr/bin/env python3
import argparse
import bisect
import heapq
import sys
from dataclasses import dataclass
from typing import NamedTuple

import numpy as np


@dataclass
class Settings:
    t_low: int = 64
    t_high: int = 128
    width: int = 1920
    height: int = 1080
    min_length: int = 16
    merge_dx: int = 2
    merge_dy: int = 2
    tag: int = 0

    def __post_init__(self):
        self.check()

    def check(self):
        # every value must fit its register field
        limits = {
            "t_low": 2047,
            "t_high": 2047,
            "height": 4095,
            "min_length": 8191,
            "merge_dx": 255,
            "merge_dy": 255,
            "tag": 15,
        }
        for name, top in limits.items():
            value = getattr(self, name)
            if not 0 <= value <= top:
                raise ValueError(f"{name} = {value} does not fit its register (0 to {top})")
        if self.width % 16 or not 0 <= self.width // 16 <= 255:
            raise ValueError(f"width = {self.width} is not 16 times an 8-bit WIDTH value")

    @property
    def frame_width(self):
        return 16 * min(max(self.width // 16, 2), 240)

    @property
    def frame_height(self):
        return min(max(self.height, 16), 4095)


class Segment(NamedTuple):
    x0: int
    y0: int
    x1: int
    y1: int
    k: int

    @property
    def length(self):
        return abs(self.x1 - self.x0) + abs(self.y1 - self.y0)


TANGENT_FACTORS = (51, 171, 383, 1287)

# class, gradient step d, edge step e
NMS_STEPS = (
    ((0, 7), (1, 0), (0, 1)),
    ((1, 2), (1, 1), (1, -1)),
    ((3, 4), (0, 1), (1, 0)),
    ((5, 6), (-1, 1), (1, 1)),
)

MERGE_WINDOW = 8


def _shift(a, dx, dy, margin):
    height, width = a.shape
    return a[margin + dy:height - margin + dy, margin + dx:width - margin + dx]


def _frame(rows, settings=None):
    if len(rows) == 0:
        if settings is None:
            raise ValueError("empty frame")
        return np.zeros((0, settings.frame_width), dtype=np.int64)
    frame = np.asarray(rows, dtype=np.int64)
    if frame.ndim != 2:
        raise ValueError("rows must be lines of equal length")
    if frame.min() < 0 or frame.max() > 255:
        raise ValueError("pixels must be 0 to 255")
    if settings is not None:
        if frame.shape[1] != settings.frame_width:
            raise ValueError(f"lines of {frame.shape[1]} pixels, settings give {settings.frame_width}")
        if frame.shape[0] > settings.frame_height:
            raise ValueError(f"{frame.shape[0]} lines, settings give {settings.frame_height}")
    return frame


def smooth(rows):
    p = _frame(rows)
    s = np.zeros_like(p)
    height, width = p.shape
    if height < 3 or width < 3:
        return s

    def at(dx, dy):
        return _shift(p, dx, dy, 1)

    total = (at(-1, -1) + 2 * at(0, -1) + at(1, -1)
             + 2 * at(-1, 0) + 4 * at(0, 0) + 2 * at(1, 0)
             + at(-1, 1) + 2 * at(0, 1) + at(1, 1))
    s[1:height - 1, 1:width - 1] = total >> 4
    return s


def gradients(s):
    s = np.asarray(s, dtype=np.int64)
    gx = np.zeros_like(s)
    gy = np.zeros_like(s)
    height, width = s.shape
    if height < 5 or width < 5:
        return gx, gy

    def at(dx, dy):
        return _shift(s, dx, dy, 2)

    gx[2:height - 2, 2:width - 2] = ((at(1, -1) - at(-1, -1))
                                     + 2 * (at(1, 0) - at(-1, 0))
                                     + (at(1, 1) - at(-1, 1)))
    gy[2:height - 2, 2:width - 2] = ((at(-1, 1) - at(-1, -1))
                                     + 2 * (at(0, 1) - at(0, -1))
                                     + (at(1, 1) - at(1, -1)))
    return gx, gy


def magnitude_class(gx, gy):
    scalar = np.ndim(gx) == 0 and np.ndim(gy) == 0
    gx = np.asarray(gx, dtype=np.int64)
    gy = np.asarray(gy, dtype=np.int64)
    ax = np.abs(gx)
    ay = np.abs(gy)
    m = ax + ay

    q = np.zeros(np.broadcast(gx, gy).shape, dtype=np.int64)
    for factor in TANGENT_FACTORS:
        q += 256 * ay >= factor * ax

    # zero counts as positive
    opposite = (gx < 0) != (gy < 0)
    k = np.where(opposite, (8 - q) % 8, q)
    if scalar:
        return int(m), int(k)
    return m, k


def _near(a, b):
    return np.isin((a - b) % 8, (0, 1, 7))


def suppress(m, k):
    m = np.asarray(m, dtype=np.int64)
    k = np.asarray(k, dtype=np.int64)
    n = np.zeros_like(m)
    height, width = m.shape
    if height < 7 or width < 7:
        return n

    centre = _shift(m, 0, 0, 3)
    centre_class = _shift(k, 0, 0, 3)
    kept = np.zeros_like(centre)
    for classes, (dx, dy), (ex, ey) in NMS_STEPS:
        behind = _shift(m, -dx, -dy, 3)
        ahead = _shift(m, dx, dy, 3)
        peak = (centre > behind) & (centre >= ahead)
        support = (((_shift(m, ex, ey, 3) > 0) & _near(_shift(k, ex, ey, 3), centre_class))
                   | ((_shift(m, -ex, -ey, 3) > 0) & _near(_shift(k, -ex, -ey, 3), centre_class)))
        selected = np.isin(centre_class, classes) & peak & support
        kept = np.where(selected, centre, kept)
    n[3:height - 3, 3:width - 3] = kept
    return n


def hysteresis(n, settings):
    n = np.asarray(n, dtype=np.int64)
    height, width = n.shape
    labels = np.zeros((height, width), dtype=np.int64)
    if height < 7 or width < 7:
        return labels

    interior = np.zeros(width, dtype=bool)
    interior[3:width - 3] = True
    for y in range(3, height - 3):
        values = n[y]
        strong = interior & (values >= settings.t_high) & (values > 0)
        candidate = interior & ~strong & (values >= settings.t_low) & (values > 0)

        edge_above = labels[y - 1] >= 2
        reach_above = np.zeros(width, dtype=bool)
        reach_above[1:width - 1] = edge_above[:-2] | edge_above[1:-1] | edge_above[2:]

        # the pass runs left to right, so a linked pixel can link the next one
        row = np.where(strong, 3, 0).tolist()
        above = reach_above.tolist()
        for x in np.flatnonzero(candidate).tolist():
            row[x] = 2 if above[x] or row[x - 1] >= 2 else 1
        labels[y] = row
    return labels


def runs(labels, classes):
    labels = np.asarray(labels)
    classes = np.asarray(classes, dtype=np.int64)
    height, width = labels.shape
    found = []
    for y in range(3, height - 3):
        edge = np.zeros(width + 2, dtype=np.int8)
        edge[4:width - 2] = labels[y, 3:width - 3] >= 2
        steps = np.diff(edge)
        starts = np.flatnonzero(steps == 1)
        ends = np.flatnonzero(steps == -1) - 1
        for xs, xe in zip(starts.tolist(), ends.tolist()):
            counts = np.bincount(classes[y, xs:xe + 1], minlength=8)
            # argmax takes the lowest class on a tie
            found.append((xs, xe, y, int(np.argmax(counts))))
    return found


def tokens(rows, settings):
    """("RUN", xs, xe, y, k), ("EOL", y) and ("EOF",) tuples of one frame"""
    frame = _frame(rows, settings)
    height = frame.shape[0]
    if height < 7:
        return [("EOF",)]

    s = smooth(frame)
    gx, gy = gradients(s)
    m, k = magnitude_class(gx, gy)
    n = suppress(m, k)
    labels = hysteresis(n, settings)

    by_line = {}
    for xs, xe, y, run_class in runs(labels, k):
        by_line.setdefault(y, []).append(("RUN", xs, xe, y, run_class))
    stream = []
    for y in range(3, height - 3):
        stream.extend(by_line.get(y, []))
        stream.append(("EOL", y))
    stream.append(("EOF",))
    return stream


class _Chain:
    __slots__ = ("fxs", "fxe", "y0", "lxs", "lxe", "k", "prev", "cur")

    def __init__(self, xs, xe, y, k):
        self.fxs = xs
        self.fxe = xe
        self.y0 = y
        self.lxs = xs
        self.lxe = xe
        self.k = k
        self.prev = False
        self.cur = True


def _near_class(a, b):
    return (a - b) % 8 in (0, 1, 7)


def chain_table(tokens, entries=64):
    """segments of the closed chains in close order, before the length filter, and the evicted flag"""
    if entries < 1:
        raise ValueError("the table needs at least one entry")
    table = [None] * entries
    open_entries = []
    free = list(range(entries))
    order = []
    segments = []
    evicted = False
    line = 3

    def close(index):
        chain = table[index]
        y1 = line if chain.cur else line - 1
        if chain.lxs + chain.lxe >= chain.fxs + chain.fxe:
            segment = Segment(chain.fxs, chain.y0, chain.lxe, y1, chain.k)
        else:
            segment = Segment(chain.fxe, chain.y0, chain.lxs, y1, chain.k)
        segments.append(segment)
        table[index] = None
        open_entries.remove(index)
        order.remove(index)
        heapq.heappush(free, index)

    for token in tokens:
        kind = token[0]
        if kind == "RUN":
            _, xs, xe, y, run_class = token
            if y != line:
                raise ValueError(f"run on line {y} while the table is at line {line}")

            # chains the run has passed
            for index in list(open_entries):
                chain = table[index]
                if chain.prev and chain.lxe + 1 < xs:
                    close(index)

            # extend
            winner = None
            for index in open_entries:
                chain = table[index]
                if (chain.prev and xs <= chain.lxe + 1 and xe + 1 >= chain.lxs
                        and _near_class(run_class, chain.k)):
                    winner = chain
                    break
            if winner is not None:
                winner.lxs = xs
                winner.lxe = xe
                winner.prev = False
                winner.cur = True
                continue

            # open, evicting the oldest chain when full
            if not free:
                evicted = True
                close(order[0])
            index = heapq.heappop(free)
            table[index] = _Chain(xs, xe, line, run_class)
            bisect.insort(open_entries, index)
            order.append(index)

        elif kind == "EOL":
            y = token[1]
            for index in list(open_entries):
                if table[index].prev:
                    close(index)
            for index in open_entries:
                chain = table[index]
                chain.prev = chain.cur
                chain.cur = False
            line = y + 1

        elif kind == "EOF":
            for index in list(open_entries):
                close(index)
            line = 3

        else:
            raise ValueError(f"unknown token {token!r}")
    return segments, evicted


def descriptor(segment):
    x0, y0, x1, y1, k = segment
    length = abs(x1 - x0) + abs(y1 - y0)
    return (x0 << 52) | (y0 << 40) | (x1 << 28) | (y1 << 16) | (length << 3) | k


def fields(word):
    return {
        "x0": (word >> 52) & 0xFFF,
        "y0": (word >> 40) & 0xFFF,
        "x1": (word >> 28) & 0xFFF,
        "y1": (word >> 16) & 0xFFF,
        "length": (word >> 3) & 0x1FFF,
        "class": word & 0x7,
    }


def merge(segments, settings):
    """descriptors of one frame in send order, after the length filter"""
    window = []
    sent = []
    for segment in segments:
        if segment.length < settings.min_length:
            continue
        x0, y0, x1, y1, k = segment
        for held in window:
            if (_near_class(k, held[4])
                    and abs(x0 - held[2]) <= settings.merge_dx
                    and abs(y0 - held[3]) <= settings.merge_dy):
                held[2] = x1
                held[3] = y1
                break
        else:
            if len(window) == MERGE_WINDOW:
                sent.append(descriptor(window.pop(0)))
            window.append([x0, y0, x1, y1, k])
    sent.extend(descriptor(held) for held in window)
    return sent


def detect(rows, settings, entries=64):
    """descriptors of one regular frame in send order, and the evicted flag"""
    settings.check()
    segments, evicted = chain_table(tokens(rows, settings), entries)
    return merge(segments, settings), evicted


def trailer(count, tag, evicted, malformed, abort=False):
    if abort:
        return 1 << 16
    if not 0 <= count < 1 << 32 or not 0 <= tag <= 15:
        raise ValueError("count or tag out of range")
    return (count << 32) | (tag << 28) | (int(bool(evicted)) << 18) | (int(bool(malformed)) << 17)


def regularize(beats, frame_settings):
    """(rows, malformed, settings) of every frame that ends within the (tdata, tuser, tlast) beats"""
    frames = []
    started = 0
    in_frame = False
    skipping = False
    stray = False
    settings = None
    malformed = False
    rows = []
    line = []

    def finish_line():
        nonlocal in_frame
        line.extend([0] * (settings.frame_width - len(line)))
        rows.append(list(line))
        line.clear()
        if len(rows) == settings.frame_height:
            frames.append((list(rows), malformed, settings))
            in_frame = False

    for tdata, tuser, tlast in beats:
        if tuser:
            # cut the frame in progress
            if in_frame:
                malformed = True
                if line:
                    finish_line()
                if in_frame:
                    frames.append((list(rows), malformed, settings))

            if started >= len(frame_settings):
                raise ValueError(f"no settings for frame {started}")
            settings = frame_settings[started]
            settings.check()
            started += 1
            in_frame = True
            skipping = False
            malformed = stray
            stray = False
            rows = []
            line = []
        elif not in_frame:
            stray = True
            continue
        elif skipping:
            if tlast:
                skipping = False
            continue

        line.append(tdata & 0xFF)
        if len(line) == settings.frame_width:
            if not tlast:
                malformed = True
                skipping = True
            finish_line()
        elif tlast:
            malformed = True
            finish_line()
    return frames


def run_stream(beats, frame_settings, entries=64, after_reset=False):
    """(tdata, tlast) items of the segment stream, led by the abort trailer when after_reset is set"""
    items = []
    if after_reset:
        items.append((trailer(0, 0, False, False, abort=True), 1))
    for rows, malformed, settings in regularize(beats, frame_settings):
        descriptors, evicted = detect(rows, settings, entries)
        items.extend((word, 0) for word in descriptors)
        items.append((trailer(len(descriptors), settings.tag, evicted, malformed), 1))
    return items


def read_pgm(path):
    with open(path, "rb") as handle:
        data = handle.read()

    # header words, skipping comments
    words = []
    position = 0
    while len(words) < 4:
        while position < len(data) and data[position:position + 1].isspace():
            position += 1
        if data[position:position + 1] == b"#":
            while position < len(data) and data[position:position + 1] not in (b"\n", b"\r"):
                position += 1
            continue
        start = position
        while position < len(data) and not data[position:position + 1].isspace():
            position += 1
        if start == position:
            raise ValueError(f"{path}: truncated header")
        words.append(data[start:position].decode("ascii"))
    magic, width, height, maxval = words[0], int(words[1]), int(words[2]), int(words[3])
    if maxval > 255:
        raise ValueError(f"{path}: only 8-bit images are read")

    if magic == "P5":
        body = np.frombuffer(data, dtype=np.uint8, count=width * height, offset=position + 1)
    elif magic == "P2":
        body = np.array(data[position:].split()[:width * height], dtype=np.int64)
    else:
        raise ValueError(f"{path}: not a PGM file")
    if body.size != width * height:
        raise ValueError(f"{path}: {body.size} pixels, header gives {width * height}")
    return body.reshape(height, width).tolist()


def frame_beats(image):
    beats = []
    for y, row in enumerate(image):
        for x, value in enumerate(row):
            beats.append((value, int(x == 0 and y == 0), int(x == len(row) - 1)))
    return beats


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Send a PGM image through the Dorab-LSD model as one frame and print "
                    "the segment stream in hex, one item per line, ending with the trailer.")
    parser.add_argument("image")
    parser.add_argument("--width", type=int, help="pixels, a multiple of 16 (default: image width)")
    parser.add_argument("--height", type=int, help="lines (default: image height)")
    parser.add_argument("--t-low", type=int, default=64)
    parser.add_argument("--t-high", type=int, default=128)
    parser.add_argument("--min-length", type=int, default=16)
    parser.add_argument("--merge-dx", type=int, default=2)
    parser.add_argument("--merge-dy", type=int, default=2)
    parser.add_argument("--tag", type=int, default=0)
    parser.add_argument("--entries", type=int, default=64)
    parser.add_argument("--fields", action="store_true", help="also print the decoded fields")
    args = parser.parse_args(argv)

    image = read_pgm(args.image)
    try:
        settings = Settings(
            t_low=args.t_low,
            t_high=args.t_high,
            width=args.width if args.width is not None else len(image[0]),
            height=args.height if args.height is not None else len(image),
            min_length=args.min_length,
            merge_dx=args.merge_dx,
            merge_dy=args.merge_dy,
            tag=args.tag,
        )
    except ValueError as error:
        parser.error(str(error))

    items = run_stream(frame_beats(image), [settings], args.entries)
    if not items:
        print(f"error: the image ends before line {settings.frame_height} of the frame", file=sys.stderr)
        return 1
    for word, last in items:
        if args.fields and not last:
            decoded = fields(word)
            print(f"{word:016x}  ({decoded['x0']}, {decoded['y0']}) to ({decoded['x1']}, {decoded['y1']})"
                  f"  length {decoded['length']}  class {decoded['class']}")
        else:
            print(f"{word:016x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
