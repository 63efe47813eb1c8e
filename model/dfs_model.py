"""Bit-accurate reference model of dfs_detector.

The model replays a stimulus through the grid rule cycle by cycle and then
treats every frame as one block computation: window, radix-2^2 transform,
energy, floors and masks, followed by the track merger, the slope fit, the
pulse log and the burst voter. Cycle timing is only estimated, and only where
an outcome could depend on it. Wherever the estimate leaves an outcome open,
the model raises TimingHazard instead of guessing, and any value that would
wrap its width raises WrapError.
"""

import argparse
import copy
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

FRAME = 128
HOP = 64
GRID = 5
REQUEST_SAMPLE = 103

# Registers
DETECT = 0x004
TRACK = 0x008
SLOPE = 0x00C
WIDTH = 0x010
BINS = 0x014
TIMEBASE = 0x018
BURST = 0x01C
WINDOW = 0x020
IRQ = 0x030
VOTE_CLEAR = 0x034
LOG_ADDR = 0x080

# Timing estimates in clk cycles
TRANSFORM_START = 2
COMPARE_FROM = 100
COMPARE_TO = 330
MASK_DELAY = 300
SCAN_CYCLES = 136
SUM_PASS_CYCLES = 36
RESTART_DELAY = 300
EVENT_LATENCY = 300
FIT_CYCLES = 44
CLEAR_CYCLES = 300
FREE_MARGIN = 8
FIT_WINDOW = 4000
AGEING_STEP = 16
VOTE_ENTRIES = 256

# Voting margins in microseconds
GAP_MARGIN_US = 25
AGE_MARGIN_US = 25


class WrapError(ArithmeticError):
    pass


class TimingHazard(RuntimeError):
    pass


class StimulusError(ValueError):
    pass


def round_half_up(x):
    return math.floor(x + 0.5)


def signed_range(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


HEADROOM = {}


def check_width(values, bits, where):
    low, high = signed_range(bits)
    values = np.asarray(values)
    if not values.size:
        return
    peak = max(-int(values.min()), int(values.max())) / (1 << (bits - 1))
    HEADROOM[where] = max(HEADROOM.get(where, 0.0), peak)
    if values.min() < low or values.max() > high:
        raise WrapError(f"{where}: value {int(values.min())}..{int(values.max())} "
                        f"outside {bits} bits")


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BIT_REVERSE = np.array([bit_reverse(p, 7) for p in range(FRAME)])

# Window and twiddle tables

WINDOW_COEFFICIENTS = np.array(
    [min(65535, round_half_up(65536 * (0.5 - 0.5 * math.cos(2 * math.pi * n / FRAME))))
     for n in range(FRAME)], dtype=np.int64)

QUARTER_ORDER = (0, 2, 1, 3)
K_W8 = 11585


def twiddle_exponents(length):
    quarter = length // 4
    return np.array([i * QUARTER_ORDER[m] for m in range(4) for i in range(quarter)])


def twiddle_table(length):
    exponents = twiddle_exponents(length)
    cosine = np.array([round_half_up(2**14 * math.cos(2 * math.pi * e / length)) for e in exponents],
                      dtype=np.int64)
    sine = np.array([round_half_up(2**14 * math.sin(2 * math.pi * e / length)) for e in exponents],
                    dtype=np.int64)
    return exponents, cosine, sine


TWIDDLES = {length: twiddle_table(length) for length in (128, 32)}
W8_EXPONENTS = twiddle_exponents(8)


def round14(x):
    return (x + (1 << 13)) >> 14


def exact14(x):
    return x / 16384.0


# Window and transform

def apply_window(samples_i, samples_q):
    samples_i = np.asarray(samples_i, dtype=np.int64)
    samples_q = np.asarray(samples_q, dtype=np.int64)
    check_width(samples_i, 12, "sample I")
    check_width(samples_q, 12, "sample Q")
    windowed_i = (samples_i * WINDOW_COEFFICIENTS + (1 << 11)) >> 12
    windowed_q = (samples_q * WINDOW_COEFFICIENTS + (1 << 11)) >> 12
    check_width(windowed_i, 16, "window I")
    check_width(windowed_q, 16, "window Q")
    return windowed_i, windowed_q


def _butterfly(re, im, span, width, where):
    # Butterflies of the given span inside every block of 2 * span positions
    re = re.reshape(-1, 2, span)
    im = im.reshape(-1, 2, span)
    out_re = np.concatenate((re[:, 0] + re[:, 1], re[:, 0] - re[:, 1]), axis=1).reshape(-1)
    out_im = np.concatenate((im[:, 0] + im[:, 1], im[:, 0] - im[:, 1]), axis=1).reshape(-1)
    check_width(out_re, width, where)
    check_width(out_im, width, where)
    return out_re, out_im


def _trivial_rotation(re, im, length, width, where):
    re = re.reshape(-1, length).copy()
    im = im.reshape(-1, length).copy()
    start = 3 * length // 4
    rotated_re = im[:, start:].copy()
    rotated_im = -re[:, start:]
    re[:, start:] = rotated_re
    im[:, start:] = rotated_im
    check_width(re, width, where)
    check_width(im, width, where)
    return re.reshape(-1), im.reshape(-1)


def _general_twiddle(re, im, length, width, where, scale):
    _, cosine, sine = TWIDDLES[length]
    re = re.reshape(-1, length)
    im = im.reshape(-1, length)
    out_re = scale(re * cosine + im * sine)
    out_im = scale(im * cosine - re * sine)
    check_width(out_re, width, where)
    check_width(out_im, width, where)
    return out_re.reshape(-1), out_im.reshape(-1)


def _w8_rotation(re, im, width, where, scale):
    re = re.reshape(-1, 8).copy()
    im = im.reshape(-1, 8).copy()
    out_re = re.copy()
    out_im = im.copy()
    for position, exponent in enumerate(W8_EXPONENTS):
        a = re[:, position]
        b = im[:, position]
        if exponent == 1:
            out_re[:, position] = scale((a + b) * K_W8)
            out_im[:, position] = scale((b - a) * K_W8)
        elif exponent == 2:
            out_re[:, position] = b
            out_im[:, position] = -a
        elif exponent == 3:
            out_re[:, position] = scale((b - a) * K_W8)
            out_im[:, position] = scale(-(a + b) * K_W8)
    check_width(out_re, width, where)
    check_width(out_im, width, where)
    return out_re.reshape(-1), out_im.reshape(-1)


def transform(windowed_i, windowed_q, exact=False, probe=None):
    """Return the transform output in output-position order (bin = bitrev7(position)).

    With exact set, the same structure and coefficients run in floating point without
    rounding, which separates rounding error from structural error in the tests. A probe
    dictionary receives the inputs of the three rotations.
    """
    dtype = np.float64 if exact else np.int64
    scale = exact14 if exact else round14
    re = np.asarray(windowed_i, dtype=dtype).copy()
    im = np.asarray(windowed_q, dtype=dtype).copy()
    check_width(re, 16, "transform input")
    check_width(im, 16, "transform input")
    width = 16
    stage = 1
    for length in (128, 32, 8):
        width += 1
        re, im = _butterfly(re, im, length // 2, width, f"stage {stage}")
        re, im = _trivial_rotation(re, im, length, width, f"stage {stage} rotation")
        stage += 1

        width += 1
        re, im = _butterfly(re, im, length // 4, width, f"stage {stage}")
        if probe is not None:
            probe[f"W{length}"] = (re.copy(), im.copy())
        if length == 8:
            re, im = _w8_rotation(re, im, width, "W8 rotation", scale)
        else:
            re, im = _general_twiddle(re, im, length, width, f"W{length} twiddle", scale)
        stage += 1

    width += 1
    re, im = _butterfly(re, im, 1, width, "stage 7")
    return re, im


def spectrum(samples_i, samples_q):
    """Transform of one frame of 12-bit samples, in natural bin order."""
    windowed_i, windowed_q = apply_window(samples_i, samples_q)
    out_re, out_im = transform(windowed_i, windowed_q)
    bin_re = np.empty(FRAME, dtype=np.int64)
    bin_im = np.empty(FRAME, dtype=np.int64)
    bin_re[BIT_REVERSE] = out_re
    bin_im[BIT_REVERSE] = out_im
    return bin_re, bin_im


def energy(bin_re, bin_im):
    value = (bin_re * bin_re + bin_im * bin_im) >> 14
    if value.max() >= 1 << 32:
        raise WrapError("energy outside 32 bits")
    return value


# Configuration

@dataclass
class Config:
    threshold: int = 0x40
    floor_shift: int = 4
    pulse_max: int = 400
    gap_frames: int = 2
    width_limit: int = 400
    slope_min: int = 41
    slope_max: int = 328
    width_min: int = 150
    width_max: int = 320
    bins_min: int = 1
    bins_max: int = 65535
    cycles_per_us: int = 999
    burst_gap: int = 5000
    vote_count: int = 8
    window: int = 12_000_000
    log_addr: int = 0

    def write(self, address, data):
        address &= 0xFFC
        if address == DETECT:
            self.threshold = data & 0xFF
            self.floor_shift = (data >> 8) & 0xF
            self.pulse_max = (data >> 16) & 0xFFFF
        elif address == TRACK:
            self.gap_frames = data & 0xF
            self.width_limit = (data >> 16) & 0x1FF
        elif address == SLOPE:
            self.slope_min = data & 0xFFFF
            self.slope_max = (data >> 16) & 0xFFFF
        elif address == WIDTH:
            self.width_min = data & 0x1FF
            self.width_max = (data >> 16) & 0x1FF
        elif address == BINS:
            self.bins_min = data & 0xFFFF
            self.bins_max = (data >> 16) & 0xFFFF
        elif address == TIMEBASE:
            self.cycles_per_us = data & 0xFFFF
        elif address == BURST:
            self.burst_gap = data & 0xFFFF
            self.vote_count = (data >> 16) & 0xFF
        elif address == WINDOW:
            self.window = data & 0xFFFFFF
        elif address == LOG_ADDR:
            self.log_addr = data & 0x3FF

    def registers(self):
        return [
            (DETECT, self.threshold | self.floor_shift << 8 | self.pulse_max << 16),
            (TRACK, self.gap_frames | self.width_limit << 16),
            (SLOPE, self.slope_min | self.slope_max << 16),
            (WIDTH, self.width_min | self.width_max << 16),
            (BINS, self.bins_min | self.bins_max << 16),
            (TIMEBASE, self.cycles_per_us),
            (BURST, self.burst_gap | self.vote_count << 16),
            (WINDOW, self.window),
        ]


UNIT_FIELDS = {
    "detect": ("threshold", "floor_shift", "pulse_max"),
    "track": ("gap_frames", "width_limit"),
    "fit": ("slope_min", "slope_max", "width_min", "width_max", "bins_min", "bins_max"),
    "vote": ("burst_gap", "vote_count", "window"),
}


class ConfigTimeline:
    """Configuration as seen by a unit during a window of cycles."""

    def __init__(self, writes, events):
        self.base = Config()
        for address, data in writes:
            self.base.write(address, data)
        self.events = sorted(events, key=lambda event: event[0])
        for cycle, address, data in self.events:
            if address & 0xFFC == TIMEBASE:
                raise TimingHazard(f"TIMEBASE written at cycle {cycle}: record times would be unknown")

    def at(self, unit, low, high):
        config = copy.copy(self.base)
        for cycle, address, data in self.events:
            updated = copy.copy(config)
            updated.write(address, data)
            changed = any(getattr(updated, name) != getattr(config, name)
                          for name in UNIT_FIELDS[unit])
            if cycle + EVENT_LATENCY < low:
                config = updated
            elif cycle > high:
                break
            elif changed:
                raise TimingHazard(f"write of 0x{address:03x} at cycle {cycle} meets the "
                                   f"{unit} window {low}..{high}")
        return config


# Grid rule and framing

@dataclass
class Frame:
    stream: int
    epoch: int
    index: int
    samples_i: np.ndarray
    samples_q: np.ndarray
    last_cycle: int
    request_cycle: int
    start: int = 0
    mask: int = 0
    mask_time: int = 0


@dataclass
class InputError:
    stream: int
    epoch: int
    cycle: int
    kind: str


@dataclass
class Framing:
    frames: list
    errors: list
    aborted_requests: list


def frame_stream(stream, samples):
    """Apply the grid rule to one stream's samples, given as (cycle, i, q) in cycle order."""
    frames = []
    errors = []
    aborted_requests = []
    running = False
    grid = 0
    epoch = 0
    cycles = []
    values_i = []
    values_q = []

    def fail(cycle, kind):
        nonlocal running, epoch
        count = len(cycles)
        for m in range(max(0, (count - REQUEST_SAMPLE - 1) // HOP + 1)):
            if HOP * m + REQUEST_SAMPLE < count <= HOP * m + FRAME - 1:
                aborted_requests.append(cycles[HOP * m + REQUEST_SAMPLE])
        errors.append(InputError(stream, epoch, cycle, kind))
        running = False
        epoch += 1
        cycles.clear()
        values_i.clear()
        values_q.clear()

    def accept(cycle, i, q):
        cycles.append(cycle)
        values_i.append(i)
        values_q.append(q)
        k = len(cycles) - 1
        if k >= FRAME - 1 and (k - FRAME + 1) % HOP == 0:
            m = (k - FRAME + 1) // HOP
            first = HOP * m
            frames.append(Frame(stream, epoch, m,
                                np.array(values_i[first:first + FRAME], dtype=np.int64),
                                np.array(values_q[first:first + FRAME], dtype=np.int64),
                                cycle, cycles[first + REQUEST_SAMPLE]))

    previous = None
    for cycle, i, q in samples:
        if previous is not None and cycle <= previous:
            raise StimulusError(f"stream {stream}: two samples in cycle {cycle} or out of order")
        previous = cycle
        if running:
            if cycle > grid + 6:
                fail(grid + 6, "gap")
            elif cycle in (grid + 2, grid + 3):
                fail(cycle, "off-grid")
                continue
            elif cycle <= grid + 1:
                raise StimulusError(f"stream {stream}: sample at cycle {cycle}, grid point {grid}: "
                                    "a valid one or two cycles after a grid point is not specified")
            else:
                grid += GRID
                accept(cycle, i, q)
                continue
        running = True
        grid = cycle
        accept(cycle, i, q)
    if running:
        fail(grid + 6, "gap")
    return Framing(frames, errors, aborted_requests)


# Bin detection

class BinDetector:
    def __init__(self):
        self.floors = np.full(FRAME, 0xFFFFFFFF, dtype=np.int64)
        self.counts = np.zeros(FRAME, dtype=np.int64)

    def compare(self, energies, config):
        above = energies * 16 > self.floors * config.threshold
        counts = np.where(above, np.minimum(self.counts + 1, 65535), 0)
        update = ~above | (counts > config.pulse_max)
        floors = np.where(update, self.floors + ((energies - self.floors) >> config.floor_shift),
                          self.floors)
        if floors.min() < 0 or floors.max() >= 1 << 32:
            raise WrapError("floor outside 32 bits")
        self.floors = floors
        self.counts = counts
        return above


def mask_word(above):
    return sum(1 << int(k) for k in np.flatnonzero(above))


def merger_order(above):
    return np.array([above[f ^ 64] for f in range(FRAME)], dtype=bool)


# Track merger

SUM_WIDTHS = {"n": 16, "s_t": 25, "s_tt": 34, "s_f": 23, "s_tf": 32}


@dataclass
class Slot:
    state: str = "free"
    age: int = 0
    start: int = 0
    previous: tuple = None
    low: int = 0
    high: int = 0
    extended: bool = False
    t_last: int = 0
    misses: int = 0
    f_min: int = 0
    f_max: int = 0
    bins: int = 0
    f_sum: int = 0
    fresh: bool = True
    sums: dict = field(default_factory=dict)
    token: int = None


@dataclass
class Track:
    stream: int
    slot: int
    width: int
    f_min: int
    f_max: int
    n: int
    s_t: int
    s_tt: int
    s_f: int
    s_tf: int
    cause: str
    close_frame: int
    last_cycle: int
    close_time: int = 0
    release_time: int = 0
    token: int = None


class FitterTiming:
    """Pessimistic timing of the fitter, used only to find runs that depend on slot freeing."""

    def __init__(self):
        self.free_at = 0
        self.pending = []
        self.release = {}
        self.stalls = []
        self.next_token = 0

    def add(self, ready, stream, slot):
        token = self.next_token
        self.next_token += 1
        self.pending.append((ready, stream, slot, token))
        return token

    def add_stall(self, stream, low, high):
        self.stalls.append((stream, low, high))

    def advance(self, until):
        while self.pending:
            start = max(self.free_at, min(item[0] for item in self.pending))
            if start >= until:
                break
            ready = [item for item in self.pending if item[0] <= start]
            item = min(ready, key=lambda entry: (entry[1], entry[2]))
            self.pending.remove(item)
            # Only clears written before the record reaches the voter hold it, because
            # a clear that comes while a record waits runs after that record
            handed = start + FIT_CYCLES
            done = handed
            for stream, low, high in self.stalls:
                if stream == item[1] and low <= handed and start <= high:
                    done = max(done, high + FIT_CYCLES)
            self.free_at = done
            self.release[item[3]] = done

    def finish(self):
        self.advance(float("inf"))


class TrackMerger:
    def __init__(self, stream, open_tracks):
        if not 16 <= open_tracks <= 32:
            raise ValueError("OPEN_TRACKS must be 16 to 32")
        self.stream = stream
        self.slots = [Slot() for _ in range(open_tracks)]
        self.frame = 0
        self.serial = 0
        self.dropped = 0

    @staticmethod
    def runs(mask_f):
        runs = []
        f = 0
        while f < FRAME:
            if mask_f[f]:
                a = f
                while f + 1 < FRAME and mask_f[f + 1]:
                    f += 1
                runs.append((a, f))
            f += 1
        return runs

    def _candidates(self, a, b):
        return [slot for slot in self.slots
                if slot.state == "open" and slot.previous is not None
                and slot.previous[0] <= b + 1 and slot.previous[1] >= a - 1]

    def _surely_free(self, slot, scan_start, fitter):
        if slot.state != "free":
            return False
        if slot.token is None:
            return True
        release = fitter.release.get(slot.token)
        return release is not None and release <= scan_start - FREE_MARGIN

    def _close(self, index, slot, cause, last_cycle):
        slot.state = "closed"
        return Track(self.stream, index, slot.t_last + 1, slot.f_min, slot.f_max,
                     slot.sums["n"], slot.sums["s_t"], slot.sums["s_tt"], slot.sums["s_f"],
                     slot.sums["s_tf"], cause, self.frame, last_cycle)

    def scan(self, mask_f, config, scan_start, fitter, last_cycle):
        # Closed slots count as free from the stream's next scan on
        for slot in self.slots:
            if slot.state == "closed":
                slot.state = "free"

        runs = self.runs(mask_f)

        # Allocations that depend on when the fitter frees slots
        fitter.advance(scan_start)
        needed = sum(1 for a, b in runs if not self._candidates(a, b))
        free = sum(1 for slot in self.slots if slot.state == "free")
        sure = sum(1 for slot in self.slots if self._surely_free(slot, scan_start, fitter))
        if needed > sure and free > sure:
            raise TimingHazard(f"stream {self.stream} merger frame {self.frame} at cycle "
                               f"{scan_start}: {needed} runs need slots, {free} free only if the "
                               f"fitter has freed them, {sure} surely free")

        # Runs in frequency order
        for a, b in runs:
            candidates = self._candidates(a, b)
            if candidates:
                slot = min(candidates, key=lambda s: s.age)
                slot.low = min(slot.low, a) if slot.extended else a
                slot.high = b
                slot.extended = True
                slot.bins += b - a + 1
                slot.f_sum += (a + b) * (b - a + 1) // 2
                continue
            free_slots = [slot for slot in self.slots if slot.state == "free"]
            if not free_slots:
                self.dropped += 1
                continue
            slot = free_slots[0]
            slot.state = "open"
            slot.age = self.serial
            self.serial += 1
            slot.start = self.frame
            slot.previous = None
            slot.low, slot.high = a, b
            slot.extended = True
            slot.misses = 0
            slot.f_min, slot.f_max = a, b
            slot.bins = b - a + 1
            slot.f_sum = (a + b) * (b - a + 1) // 2
            slot.fresh = True
            slot.token = None

        # End of frame
        closed = []
        for index, slot in enumerate(self.slots):
            if slot.state != "open":
                continue
            t = self.frame - slot.start
            if slot.extended:
                slot.previous = (slot.low, slot.high)
                slot.misses = 0
                slot.t_last = t
                slot.f_min = min(slot.f_min, slot.low)
                slot.f_max = max(slot.f_max, slot.high)
                self._sum_pass(slot, t)
            else:
                slot.misses += 1
            slot.extended = False
            slot.bins = 0
            slot.f_sum = 0
            if slot.misses >= config.gap_frames:
                closed.append(self._close(index, slot, "misses", last_cycle))
            elif t + 1 >= config.width_limit:
                closed.append(self._close(index, slot, "width limit", last_cycle))
        self.frame += 1
        return closed

    def _sum_pass(self, slot, t):
        partial = {"n": slot.bins, "s_t": t * slot.bins, "s_tt": t * t * slot.bins,
                   "s_f": slot.f_sum, "s_tf": t * slot.f_sum}
        if slot.fresh:
            slot.sums = partial
            slot.fresh = False
        else:
            slot.sums = {name: slot.sums[name] + partial[name] for name in partial}
        for name, bits in SUM_WIDTHS.items():
            if slot.sums[name] >= 1 << bits:
                raise WrapError(f"track sum {name} outside {bits} bits")

    def restart(self, error_cycle):
        closed = []
        for index, slot in enumerate(self.slots):
            if slot.state == "open":
                closed.append(self._close(index, slot, "restart", error_cycle))
        return closed


# Slope fit and records

@dataclass
class Record:
    stream: int
    chirp: bool
    slope: int
    width: int
    f_min: int
    f_max: int
    n: int
    time_us: int
    track: Track

    def word(self, with_time=False):
        value = (self.stream << 63 | int(self.chirp) << 62 | (self.slope & 0xFFFF) << 46
                 | self.width << 37 | self.f_min << 30 | self.f_max << 23)
        if with_time:
            value |= self.time_us & 0x7FFFFF
        return value


def fit(track, config):
    n = track.n
    denominator = n * track.s_tt - track.s_t ** 2
    numerator = n * track.s_tf - track.s_t * track.s_f
    if track.width < 2:
        slope = 0
    else:
        if denominator <= 0:
            raise ArithmeticError("track of two or more frames with D = 0")
        quotient = min(32767, abs(numerator) * 4096 // denominator)
        slope = -quotient if numerator < 0 else quotient
    chirp = (track.width >= 2
             and config.slope_min <= abs(slope) <= config.slope_max
             and config.width_min <= track.width <= config.width_max
             and config.bins_min <= n <= config.bins_max)
    return slope, chirp


# Burst voting

@dataclass
class VoteEvent:
    low: int
    high: int
    stream: int
    kind: str
    record: Record = None


class BurstVoter:
    def __init__(self):
        self.entries = [[None] * VOTE_ENTRIES for _ in range(2)]
        self.pointer = [0, 0]
        self.open = [False, False]
        self.last = [0, 0]
        self.irq = [0, 0]
        self.changes = []
        self.bursts = [[], []]

    def clear(self, stream, interrupt, low, high):
        self.entries[stream] = [None] * VOTE_ENTRIES
        self.pointer[stream] = 0
        self.open[stream] = False
        if interrupt and self.irq[stream]:
            self.irq[stream] = 0
            self.changes.append((low, high, stream, 0))

    def vote(self, record, config, low, high):
        s = record.stream
        now = record.time_us
        if self.open[s]:
            distance = now - self.last[s]
            if abs(distance - config.burst_gap) <= GAP_MARGIN_US:
                raise TimingHazard(f"stream {s} chirped pulses {distance} us apart at {now} us, "
                                   f"too close to the burst gap of {config.burst_gap} us")
        if not self.open[s] or now - self.last[s] > config.burst_gap:
            self._age(s, now, config)
            self.entries[s][self.pointer[s]] = now
            self.pointer[s] = (self.pointer[s] + 1) % VOTE_ENTRIES
            count = self.count(s)
            self.bursts[s].append((now, count))
            if count >= config.vote_count and not self.irq[s]:
                self.irq[s] = 1
                self.changes.append((low, high, s, 1))
        self.last[s] = now
        self.open[s] = True

    def _age(self, s, now, config):
        # The ageing pass visits an entry only every 4,096 cycles, so an entry may outlive
        # its window by that long. Entries inside that band would make the count uncertain.
        lag = math.ceil(AGEING_STEP * VOTE_ENTRIES / (config.cycles_per_us + 1))
        for position, stamp in enumerate(self.entries[s]):
            if stamp is None:
                continue
            age = (now - stamp) % (1 << 31)
            if age > config.window + lag + AGE_MARGIN_US:
                self.entries[s][position] = None
            elif age > config.window - AGE_MARGIN_US:
                raise TimingHazard(f"stream {s} vote of {stamp} us has age {age} us at {now} us, "
                                   f"too close to the window of {config.window} us")

    def count(self, stream):
        return sum(1 for stamp in self.entries[stream] if stamp is not None)


# Whole detector

@dataclass
class Result:
    config: Config
    masks: list
    records: list
    input_errors: list
    dropped: list
    frames_lost: list
    log_overruns: int
    irq: list
    irq_changes: list
    bursts: list
    stimulus_length: int
    frames: list

    def masks_of(self, stream):
        return [mask for mask in self.masks if mask.stream == stream]

    def irq_at(self, cycle, margin=100):
        state = [0, 0]
        for low, high, stream, value in sorted(self.irq_changes):
            if low - margin <= cycle <= high + margin:
                raise TimingHazard(f"irq check at cycle {cycle} meets a change of stream {stream} "
                                   f"in {low}..{high}")
            if high < cycle:
                state[stream] = value
        return state[0] | state[1] << 1


class DetectorModel:
    def __init__(self, open_tracks=16, report_ready_low=False):
        self.open_tracks = open_tracks
        self.report_ready_low = report_ready_low

    def run(self, writes, events, stimulus, voting=True):
        timeline = ConfigTimeline(writes, events)
        per_stream = [[], []]
        for cycle, stream, i, q in sorted(stimulus, key=lambda sample: (sample[0], sample[1])):
            per_stream[stream].append((cycle, i, q))
        framings = [frame_stream(s, per_stream[s]) for s in (0, 1)]
        stimulus_length = max((sample[0] for sample in stimulus), default=-1) + 1

        # Transform schedule
        requests = []
        for s in (0, 1):
            requests += [(frame.request_cycle, s, frame) for frame in framings[s].frames]
            requests += [(cycle, s, None) for cycle in framings[s].aborted_requests]
        requests.sort(key=lambda request: (request[0], request[1]))
        transform_free = 0
        for cycle, s, frame in requests:
            start = max(cycle + TRANSFORM_START, transform_free)
            transform_free = start + FRAME
            if frame is not None:
                frame.start = start
                frame.mask_time = start + MASK_DELAY

        # Bin detection per stream in frame order
        detectors = [BinDetector(), BinDetector()]
        for s in (0, 1):
            for frame in framings[s].frames:
                config = timeline.at("detect", frame.start + COMPARE_FROM, frame.start + COMPARE_TO)
                bin_re, bin_im = spectrum(frame.samples_i, frame.samples_q)
                frame.mask = detectors[s].compare(energy(bin_re, bin_im), config)

        # Merger inputs: masks, then each restart after the masks before it
        items = []
        for s in (0, 1):
            last_mask = {}
            for frame in framings[s].frames:
                items.append((frame.mask_time, 0, s, frame))
                last_mask[frame.epoch] = frame.mask_time
            for error in framings[s].errors:
                time = max(error.cycle + RESTART_DELAY, last_mask.get(error.epoch, 0) + 1)
                items.append((time, 1, s, error))
        items.sort(key=lambda item: (item[0], item[2], item[1]))

        # Voter commands delay chirped records in the fitter
        fitter = FitterTiming()
        commands = []
        for cycle, address, data in timeline.events:
            for s in (0, 1):
                if address & 0xFFC in (IRQ, VOTE_CLEAR) and data >> s & 1:
                    kind = "irq" if address & 0xFFC == IRQ else "votes"
                    commands.append(VoteEvent(cycle, cycle + EVENT_LATENCY, s, kind))
                    fitter.add_stall(s, cycle, cycle + EVENT_LATENCY + CLEAR_CYCLES)

        # Merger
        mergers = [TrackMerger(s, self.open_tracks) for s in (0, 1)]
        merger_free = 0
        sum_end = [0, 0]
        waiting = []
        frames_lost = [0, 0]
        tracks = []
        masks = []
        for time, kind, s, item in items:
            # Only masks take queue entries. A mask is never lost: one that might meet a
            # full queue raises instead.
            waiting = [start for start in waiting if start > time]
            if kind == 0 and len(waiting) >= 2:
                raise TimingHazard(f"stream {s} mask at cycle {time} may meet a full merger queue")
            scan_start = max(time, merger_free, sum_end[s])
            if kind == 0:
                waiting.append(scan_start)
                config = timeline.at("track", scan_start, scan_start + SCAN_CYCLES)
                closed = mergers[s].scan(merger_order(item.mask), config, scan_start, fitter,
                                         item.last_cycle)
                masks.append(item)
                scan_end = scan_start + SCAN_CYCLES
                sum_end[s] = scan_end + SUM_PASS_CYCLES
            else:
                closed = mergers[s].restart(item.cycle)
                scan_end = scan_start + 4
            merger_free = scan_end
            for track in closed:
                track.close_time = max(scan_end, sum_end[s])
                track.token = fitter.add(track.close_time, s, track.slot)
                mergers[s].slots[track.slot].token = track.token
            tracks += closed
        fitter.finish()

        # Fit and records
        records = []
        for track in tracks:
            track.release_time = fitter.release[track.token]
            config = timeline.at("fit", track.close_time, track.close_time + FIT_WINDOW)
            slope, chirp = fit(track, config)
            time_us = (track.last_cycle + 400) // (timeline.base.cycles_per_us + 1)
            records.append(Record(track.stream, chirp, slope, track.width, track.f_min,
                                  track.f_max, track.n, time_us, track))

        # Burst voting
        voter = BurstVoter()
        vote_items = list(commands)
        for record in records:
            if record.chirp:
                vote_items.append(VoteEvent(record.track.close_time, record.track.release_time,
                                            record.stream, "record", record))
        vote_items.sort(key=lambda event: (event.low, event.high))
        for index, event in enumerate(vote_items if voting else []):
            for other in vote_items[index + 1:]:
                if other.low > event.high:
                    break
                if other.stream == event.stream and "record" in (event.kind, other.kind) \
                        and event.kind != other.kind:
                    raise TimingHazard(f"stream {event.stream}: a vote clear at "
                                       f"{min(event.low, other.low)} meets a chirped record")
            if event.kind == "record":
                config = timeline.at("vote", event.low, event.high)
                voter.vote(event.record, config, event.low, event.high)
            else:
                voter.clear(event.stream, event.kind == "irq", event.low, event.high)

        # Log
        # With report_ready held low one record waits in the output register and 1,024
        # in the log, so every further record overwrites an unloaded one.
        overruns = max(0, len(records) - 1025) if self.report_ready_low else 0

        return Result(timeline.base, masks, records,
                      [len(framings[s].errors) for s in (0, 1)],
                      [mergers[s].dropped for s in (0, 1)], frames_lost, overruns,
                      list(voter.irq), voter.changes, voter.bursts, stimulus_length,
                      [framings[s].frames for s in (0, 1)])


# Case files

HEADER = "// generated by model/gen_cases.py; do not edit"


def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def replay(case_dir, open_tracks):
    """Derive a case's expectations again from its own config, events and stimulus."""
    case_dir = Path(case_dir)
    writes = [((word >> 32) & 0xFFF, word & 0xFFFFFFFF) for word in read_hex(case_dir / "config.hex")]
    events = [(word >> 64, (word >> 32) & 0xFFF, word & 0xFFFFFFFF)
              for word in read_hex(case_dir / "events.hex")]
    stimulus = []
    for word in read_hex(case_dir / "stim.hex"):
        i = word & 0xFFF
        q = (word >> 12) & 0xFFF
        stimulus.append((word >> 32, (word >> 31) & 1, i - ((i & 0x800) << 1), q - ((q & 0x800) << 1)))
    counts = read_hex(case_dir / "counts.hex")
    result = DetectorModel(open_tracks, report_ready_low=counts[16] > 0).run(writes, events, stimulus)
    problems = []
    expected_masks = read_hex(case_dir / "masks.hex")
    for s in (0, 1):
        mine = [mask_word(frame.mask) for frame in result.masks_of(s)]
        theirs = [word & ((1 << 128) - 1) for word in expected_masks if (word >> 128) & 1 == s]
        if mine != theirs:
            problems.append(f"stream {s} masks differ")
    if sorted(record.word() for record in result.records) != read_hex(case_dir / "records.hex"):
        problems.append("records differ")
    # Input error and dropped-run counts are the saturating 16-bit registers
    figures = {6: len(result.masks_of(0)), 7: len(result.masks_of(1)),
               8: min(result.input_errors[0], 0xFFFF), 9: min(result.input_errors[1], 0xFFFF),
               10: min(result.dropped[0], 0xFFFF), 11: min(result.dropped[1], 0xFFFF),
               14: result.irq[0] | result.irq[1] << 1, 16: result.log_overruns}
    for index, value in figures.items():
        if counts[index] != value:
            problems.append(f"counts[{index}] is {counts[index]}, model gives {value}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Replay test cases through the model")
    parser.add_argument("cases", nargs="+", help="case folders, e.g. tests/cases/workload")
    parser.add_argument("--open-tracks", type=int, default=None)
    args = parser.parse_args()
    failed = False
    for case in args.cases:
        if not (Path(case) / "counts.hex").is_file():
            print(f"{case}: not a case folder")
            failed = True
            continue
        open_tracks = args.open_tracks
        if open_tracks is None:
            name = Path(case).name
            open_tracks = int(name[6:]) if name.startswith("tracks") else 16
        problems = replay(case, open_tracks)
        print(f"{case}: {'ok' if not problems else '; '.join(problems)}")
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
