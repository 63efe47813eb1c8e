"""Generate the testbench cases in tests/cases/ from the reference model."""

import argparse
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import dfs_model as dm  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
NOISE_SIGMA = 16.0


# Signals

class Signal:
    """Complex baseband of one stream, one value per sample slot."""

    def __init__(self, slots, rng, sigma=NOISE_SIGMA):
        self.rng = rng
        self.noise = (rng.normal(0.0, sigma, slots) + 1j * rng.normal(0.0, sigma, slots))
        self.gain = np.ones(slots)
        self.tones = np.zeros(slots, dtype=complex)

    @staticmethod
    def _envelope(length, ramp):
        envelope = np.ones(length)
        if ramp:
            rise = 0.5 - 0.5 * np.cos(np.pi * (np.arange(ramp) + 0.5) / ramp)
            envelope[:ramp] = rise
            envelope[-ramp:] = rise[::-1]
        return envelope

    def chirp(self, f_start, slope, start, stop, amplitude, ramp=0, phase=None):
        """A linear FM pulse from f_start in the merger's f index, slope in bins per frame."""
        n = np.arange(stop - start)
        if phase is None:
            phase = self.rng.uniform(0, 2 * np.pi)
        angle = 2 * np.pi / dm.FRAME * ((f_start - 64) * n + slope * n * n / (2 * dm.HOP)) + phase
        self.tones[start:stop] += amplitude * self._envelope(len(n), ramp) * np.exp(1j * angle)

    def tone(self, f, start, stop, amplitude, ramp=0, phase=None):
        self.chirp(f, 0.0, start, stop, amplitude, ramp, phase)

    def step(self, start, factor):
        self.gain[start:] = factor

    def quantize(self):
        value = self.noise * self.gain + self.tones
        i = np.clip(np.floor(value.real + 0.5), -2048, 2047).astype(int)
        q = np.clip(np.floor(value.imag + 0.5), -2048, 2047).astype(int)
        return i, q


def frames_to_slots(frames):
    return dm.HOP * frames


def regular_times(slots, first):
    return [first + dm.GRID * k for k in range(slots)]


def jittered_times(slot_list, first, rng, restarts=()):
    """Times on the 5-cycle grid with +-1 cycle of jitter, exact at every restart."""
    times = []
    restarts = set(restarts)
    for position, slot in enumerate(slot_list):
        exact = position == 0 or slot in restarts
        times.append(first + dm.GRID * slot + (0 if exact else int(rng.integers(-1, 2))))
    return times


def samples(stream, signal, times, slot_list=None):
    i, q = signal.quantize()
    if slot_list is None:
        slot_list = range(len(times))
    return [(int(t), stream, int(i[slot]), int(q[slot])) for t, slot in zip(times, slot_list)]


# Cases

@dataclass
class Emitter:
    stream: int
    f_low: float
    f_high: float
    first_frame: int
    last_frame: int
    chirped: bool


@dataclass
class Case:
    name: str
    config: dm.Config
    stimulus: list
    writes: list = None
    events: list = field(default_factory=list)
    check_cycles: list = field(default_factory=list)
    open_tracks: int = 16
    report_ready_low: bool = False
    emitters: list = field(default_factory=list)
    notes: dict = field(default_factory=dict)

    def register_writes(self):
        return self.writes if self.writes is not None else self.config.registers()


def short_config(**changes):
    config = dm.Config(threshold=0xC0, floor_shift=2, pulse_max=400, gap_frames=2,
                       width_limit=100, slope_min=256, slope_max=4096, width_min=6,
                       width_max=60, cycles_per_us=99)
    for name, value in changes.items():
        setattr(config, name, value)
    return config


def workload():
    rng = np.random.default_rng(101)
    frames = 160
    slots = frames_to_slots(frames + 1)
    signals = [Signal(slots, rng), Signal(slots, rng)]
    emitters = []

    def chirp(stream, f_start, slope, first, last, amplitude, chirped=True):
        start, stop = frames_to_slots(first), frames_to_slots(last + 1)
        signals[stream].chirp(f_start, slope, start, stop, amplitude, ramp=32)
        f_end = f_start + slope * (last + 1 - first)
        emitters.append(Emitter(stream, min(f_start, f_end), max(f_start, f_end), first, last,
                                chirped))

    # Stream 0
    chirp(0, 20.0, 0.25, 62, 86, 300)
    chirp(0, 90.0, 0.0, 70, 80, 200, chirped=False)
    chirp(0, 61.5, 0.25, 95, 111, 300)
    chirp(0, 112.0, -0.5, 100, 112, 250)
    chirp(0, 30.0, 0.25, 108, 147, 300)
    chirp(0, 100.0, 0.0, 120, 126, 400, chirped=False)

    # Stream 1
    chirp(1, 40.0, 0.4, 65, 85, 300)
    chirp(1, 100.0, 0.0, 75, 82, 250, chirped=False)
    chirp(1, 10.0, 0.0, 90, 98, 200, chirped=False)
    chirp(1, 80.0, -0.3, 100, 130, 300)
    chirp(1, 50.0, 0.0, 120, 135, 300, chirped=False)

    stimulus = (samples(0, signals[0], regular_times(slots, 0))
                + samples(1, signals[1], regular_times(slots, 160)))
    return Case("workload", short_config(), stimulus, emitters=emitters)


def ramped_comb(signal, rng, f_list, first, last, amplitude, ramp_frames=3):
    """Tones at the given f, ramped on from frame `first` and off after `last` (or a list)."""
    ramp = frames_to_slots(ramp_frames)
    for index, f in enumerate(f_list):
        end = last[index] if isinstance(last, list) else last
        start, stop = frames_to_slots(first), frames_to_slots(end + 1) + ramp
        signal.tone(f, start, stop, amplitude, ramp=ramp, phase=rng.uniform(0, 2 * np.pi))


def gated_comb(signal, rng, f_list, first, last, amplitude):
    """Tones at the given f, switched so that they show in frames first to last only.

    A tone starts 3/8 of a frame before the end of frame first - 1 and stops 1/8 of a
    frame into frame last + 1. Those two frames see it only at the window's very edge and
    stay below threshold, so every tone of the comb appears and vanishes in one frame.
    """
    for f in f_list:
        start = frames_to_slots(first) + 3 * dm.FRAME // 8
        stop = frames_to_slots(last + 1) + dm.FRAME // 8
        signal.tone(f, start, stop, amplitude, phase=rng.uniform(0, 2 * np.pi))


def tracks(open_tracks):
    rng = np.random.default_rng(202)
    frames = 124
    slots = frames_to_slots(frames + 1)
    signals = [Signal(slots, rng), Signal(slots, rng)]
    f_list = list(range(2, 128, 4))
    # the highest tones stop first, so tracked tones stop after every untracked one
    last = [102 + (len(f_list) - 1 - j) // 4 for j in range(len(f_list))]
    for s in (0, 1):
        ramped_comb(signals[s], rng, f_list, 58, last, 40)
    stimulus = (samples(0, signals[0], regular_times(slots, 0))
                + samples(1, signals[1], regular_times(slots, 160)))
    case = Case(f"tracks{open_tracks}", short_config(), stimulus, open_tracks=open_tracks)
    case.notes["steady"] = (64, 100)
    return case


def jitter():
    rng = np.random.default_rng(303)
    # Stream 0 slots with the errors cut in
    off_grid_after = frames_to_slots(70) + 127 + 20
    gap_slot = off_grid_after + 1 + frames_to_slots(10) + 127 + 50
    stop_from = gap_slot + 1 + frames_to_slots(15) + 127 + 30
    stop_slots = 600
    total = stop_from + stop_slots + frames_to_slots(22)
    slot_list = ([s for s in range(total) if s != gap_slot
                  and not stop_from <= s < stop_from + stop_slots])
    restarts = [off_grid_after + 1, gap_slot + 1, stop_from + stop_slots]
    signal0 = Signal(total, rng)
    signal0.chirp(30.0, 0.3, frames_to_slots(60), frames_to_slots(67), 300, ramp=32)
    signal0.tone(88.0, off_grid_after - frames_to_slots(4), off_grid_after + frames_to_slots(6),
                 250, ramp=32)
    pulse_start = stop_from - frames_to_slots(8)
    signal0.tone(70.0, pulse_start, stop_from + stop_slots // 2, 300, ramp=32)
    signal0.chirp(100.0, -0.4, stop_from + stop_slots + frames_to_slots(4),
                  stop_from + stop_slots + frames_to_slots(16), 300, ramp=32)
    times0 = jittered_times(slot_list, 0, rng, restarts)
    stimulus = samples(0, signal0, times0, slot_list)

    # The off-grid sample, three cycles after the grid point of the last accepted one
    stimulus.append((dm.GRID * off_grid_after + 3, 0, 100, -100))

    # Stream 1 keeps running
    signal1 = Signal(total, rng)
    signal1.chirp(50.0, 0.35, frames_to_slots(64), frames_to_slots(84), 300, ramp=32)
    signal1.tone(20.0, frames_to_slots(100), frames_to_slots(110), 250, ramp=32)
    signal1.chirp(90.0, 0.2, frames_to_slots(112), frames_to_slots(130), 300, ramp=32)
    stimulus += samples(1, signal1, jittered_times(range(total), 160, rng))
    stimulus.sort(key=lambda sample: (sample[0], sample[1]))
    # A time base of three cycles per microsecond, the smallest nonzero setting but one
    case = Case("jitter", short_config(cycles_per_us=2), stimulus)
    case.notes["stop"] = (dm.GRID * stop_from, dm.GRID * (stop_from + stop_slots))
    return case


def collide():
    rng = np.random.default_rng(5)
    frames = 132
    slots = frames_to_slots(frames + 1)
    signals = [Signal(slots, rng), Signal(slots, rng)]

    # Overflow: 20 runs for 16 slots, the untracked tones stop first
    overflow = [2 + 4 * j for j in range(20)]
    overflow_last = [68 if j >= 16 else 69 + (15 - j) // 3 for j in range(20)]

    # 10 tracks of each stream close at the end of one frame, 20 fits or about 500
    # cycles for the fitter, and 4 new tones appear in the next. Seven bins between
    # tones keep the switching frames from joining neighbouring runs.
    closing = [2 + 7 * j for j in range(10)]
    arriving = [19, 47, 75, 103]
    last = 111
    for s in (0, 1):
        ramped_comb(signals[s], rng, overflow, 56, overflow_last, 40)
        gated_comb(signals[s], rng, closing, 100, last, 35)
        gated_comb(signals[s], rng, arriving, last + 3, last + 12, 35)
    times = regular_times(slots, 0)
    stimulus = samples(0, signals[0], times) + samples(1, signals[1], times)
    stimulus.sort(key=lambda sample: (sample[0], sample[1]))
    return Case("collide", short_config(), stimulus)


def backpressure():
    rng = np.random.default_rng(505)
    frames = 190
    slots = frames_to_slots(frames + 1)
    signals = [Signal(slots, rng), Signal(slots, rng)]
    for s in (0, 1):
        for lane in range(10):
            f = 6 + 12 * lane + 4 * s
            first = 16 + lane % 3
            for start_frame in range(first, frames - 4, 3):
                start = frames_to_slots(start_frame)
                signals[s].tone(f, start, start + dm.HOP, 400)
    stimulus = (samples(0, signals[0], regular_times(slots, 0))
                + samples(1, signals[1], regular_times(slots, 160)))
    config = short_config(floor_shift=1, gap_frames=1)
    return Case("backpressure", config, stimulus, report_ready_low=True)


def apb():
    rng = np.random.default_rng(606)
    frames = 22
    slots = frames_to_slots(frames + 1)
    signal = Signal(slots, rng)
    signal.chirp(40.0, 1.0, frames_to_slots(10), frames_to_slots(19), 1000, ramp=32)
    config = dm.Config(threshold=0x50, floor_shift=1, pulse_max=300, gap_frames=1,
                       width_limit=5, slope_min=100, slope_max=20000, width_min=2,
                       width_max=200, bins_min=2, bins_max=5000, cycles_per_us=49,
                       burst_gap=100, vote_count=1, window=100000, log_addr=3)
    writes = config.registers() + [(dm.LOG_ADDR, config.log_addr)]
    stimulus = samples(0, signal, regular_times(slots, 0))
    return Case("apb", config, stimulus, writes=writes)


def reset_config():
    return dm.Config(threshold=0xA0, floor_shift=1, pulse_max=200, gap_frames=3,
                     width_limit=30, slope_min=256, slope_max=4096, width_min=4,
                     width_max=40, bins_min=1, bins_max=65535, cycles_per_us=99)


def reset_core():
    rng = np.random.default_rng(707)
    frames = 44
    slots = frames_to_slots(frames + 1)
    signals = [Signal(slots, rng), Signal(slots, rng)]
    signals[0].chirp(30.0, 0.5, frames_to_slots(26), frames_to_slots(36), 300, ramp=32)
    signals[1].tone(80.0, frames_to_slots(28), frames_to_slots(34), 300, ramp=32)
    stimulus = (samples(0, signals[0], regular_times(slots, 0))
                + samples(1, signals[1], regular_times(slots, 160)))
    return Case("reset_core", reset_config(), stimulus)


def reset_apb():
    rng = np.random.default_rng(808)
    frames = 100
    slots = frames_to_slots(frames + 1)
    signals = [Signal(slots, rng), Signal(slots, rng)]
    signals[0].tone(45.0, frames_to_slots(78), frames_to_slots(88), 1950, ramp=32)
    signals[1].chirp(70.0, 0.25, frames_to_slots(80), frames_to_slots(93), 1950, ramp=32)
    config = dm.Config(cycles_per_us=99)
    stimulus = (samples(0, signals[0], regular_times(slots, 0))
                + samples(1, signals[1], regular_times(slots, 160)))
    return Case("reset_apb", config, stimulus)


def reset_min():
    rng = np.random.default_rng(909)
    frames = 14
    slots = frames_to_slots(frames + 1)
    signal = Signal(slots, rng)
    signal.tone(100.0, frames_to_slots(7), frames_to_slots(11), 1500, ramp=16)
    config = dm.Config(threshold=0x30, floor_shift=1, gap_frames=1, width_limit=20,
                       cycles_per_us=99)
    stimulus = samples(0, signal, regular_times(slots, 0))
    return Case("reset_min", config, stimulus)


def floor():
    rng = np.random.default_rng(1010)
    frames = 140
    slots = frames_to_slots(frames + 1)
    signals = [Signal(slots, rng), Signal(slots, rng)]

    # Spectrum widening at a frame edge: f 40..42, then 38..42
    signals[0].tone(41.0, frames_to_slots(62), frames_to_slots(73), 100, ramp=32)
    signals[0].tone(39.0, frames_to_slots(67), frames_to_slots(73), 100, ramp=32)

    # Chirp across DC
    signals[0].chirp(61.0, 0.4, frames_to_slots(76), frames_to_slots(91), 300, ramp=32)

    # Gain step of the noise, held to the end
    step_frame = 96
    signals[0].step(frames_to_slots(step_frame), 50.0)

    signals[1].tone(100.0, frames_to_slots(70), frames_to_slots(80), 200, ramp=32)
    stimulus = (samples(0, signals[0], regular_times(slots, 0))
                + samples(1, signals[1], regular_times(slots, 160)))
    case = Case("floor", short_config(pulse_max=20), stimulus)
    case.notes["step_frame"] = step_frame
    return case


def votes():
    rng = np.random.default_rng(1111)
    config = short_config(floor_shift=1, cycles_per_us=9, burst_gap=300, window=3000,
                          vote_count=3)
    # Frames are 32 us apart. Eleven frames (352 us) clear the burst gap of 300 us. Burst 3
    # comes 108 frames (3,456 us) after burst 1, beyond the window plus one ageing pass
    # (410 us at this time base), while burst 2 is 92 frames (2,944 us) old, inside it.
    first = 16
    gap = 11
    # Burst 6 has a second pulse 4 frames after its first, and the interrupt clear
    # falls between the two, so the second pulse must start a new burst.
    starts = [first, first + 16, first + 108]
    starts += [starts[-1] + gap, starts[-1] + 2 * gap, starts[-1] + 3 * gap]
    double = starts[-1] + 4
    starts += [double + gap, double + 2 * gap, double + 3 * gap]
    frames = starts[-1] + 8 + 8
    slots = frames_to_slots(frames + 1)
    signals = [Signal(slots, rng), Signal(slots, rng)]
    length = 8
    for index, start in enumerate(starts):
        f = 20.0 + 12 * (index % 8)
        signals[0].chirp(f, 0.5, frames_to_slots(start), frames_to_slots(start + length),
                         1000, ramp=32)
    signals[0].chirp(110.0, -0.5, frames_to_slots(double), frames_to_slots(double + length),
                     1000, ramp=32)
    signals[1].chirp(60.0, 0.5, frames_to_slots(40), frames_to_slots(40 + length), 1000, ramp=32)
    stimulus = (samples(0, signals[0], regular_times(slots, 0))
                + samples(1, signals[1], regular_times(slots, 160)))
    return Case("votes", config, stimulus)


def votes_schedule(case):
    """Place the clears and the interrupt checks between the bursts of a first model run."""
    result = dm.DetectorModel(case.open_tracks).run(case.register_writes(), [], case.stimulus,
                                                     voting=False)
    chirped = [record for record in result.records if record.chirp and record.stream == 0]
    closes = sorted({record.track.close_time for record in chirped})
    bursts = []
    for close in closes:
        if not bursts or close - bursts[-1][-1] > 2000:
            bursts.append([close])
        else:
            bursts[-1].append(close)
    ends = [burst[-1] for burst in bursts]
    # after burst 3 the votes are cleared, between the two pulses of burst 6 the interrupt
    case.events = [(ends[2] + 1500, dm.VOTE_CLEAR, 1), (bursts[5][0] + 500, dm.IRQ, 1)]
    case.check_cycles = [200] + [end + 1000 for end in ends]
    case.check_cycles += [ends[2] + 2500, ends[5] + 2500]
    case.check_cycles = sorted(c for c in case.check_cycles if c < result.stimulus_length)


def vote_timing():
    rng = np.random.default_rng(1414)
    # One microsecond a cycle. A series of five chirps closes one every two frames (640 us,
    # beyond the 100 us burst gap), then two chirps close in one frame, then two single
    # chirps follow, each far from the others. The bench times its own BURST and
    # VOTE_CLEAR writes against these records.
    length = 8
    series = [20 + 2 * j for j in range(5)]
    pair = 42
    singles = [56, 78]
    frames = singles[-1] + length + 6
    slots = frames_to_slots(frames + 1)
    signal = Signal(slots, rng)
    starts = series + [pair, pair] + singles
    bands = [10.0 + 24 * j for j in range(5)] + [20.0, 80.0, 50.0, 50.0]
    for f, start in zip(bands, starts):
        signal.chirp(f, 0.5, frames_to_slots(start), frames_to_slots(start + length), 300,
                     ramp=32)
    config = short_config(floor_shift=1, width_min=8, cycles_per_us=0, burst_gap=100,
                          vote_count=200, window=0xFFFFFF)
    stimulus = samples(0, signal, regular_times(slots, 0))
    case = Case("vote_timing", config, stimulus)
    case.notes["starts"] = starts
    return case


def twiddle():
    rng = np.random.default_rng(1212)
    settle = frames_to_slots(12)
    sweep = dm.HOP * 128
    pure_bins = list(range(16))
    pure = dm.FRAME * len(pure_bins)
    slots = settle + sweep + pure + frames_to_slots(5)
    signal = Signal(slots, rng)
    for f in range(128):
        start = settle + dm.HOP * f
        signal.tone(float(f), start, start + dm.HOP, 2047, phase=0.0)
    for index, k in enumerate(pure_bins):
        start = settle + sweep + dm.FRAME * index
        signal.tone(float(k ^ 64), start, start + dm.FRAME, 2047, phase=0.0)
    config = short_config(floor_shift=1)
    stimulus = samples(0, signal, regular_times(slots, 0))
    case = Case("twiddle", config, stimulus)
    return case


def saturation():
    rng = np.random.default_rng(1313)
    # Stream 0 alone: noise until the floors settle, then three pulse trains, each
    # started by a restart. One pulse every 64 samples, 32 off the frame grid, sets every
    # even bin and no odd one, so the 16 slots take the lowest of 64 runs and 48 are
    # dropped per frame. A train must not start inside a frame, because a frame that holds
    # a single pulse sets every bin and its wide track would take in all later runs. Trains
    # end before the width limit, so their tracks close at the restart, while the stream is
    # quiet and the fitter can free every slot.
    settle = 56
    trains = [462, 462, 462]
    gap = 500
    parts = [(settle, False)] + [(length, True) for length in trains]
    slots = sum(frames_to_slots(length + 1) for length, _ in parts)
    signal = Signal(slots, rng)
    times = []
    first = 0
    start = 0
    for length, pulses in parts:
        count = frames_to_slots(length + 1)
        if pulses:
            signal.tones[start + dm.HOP // 2:start + count:dm.HOP] += 2047
        times += regular_times(count, first)
        first = times[-1] + gap
        start += count
    config = short_config(threshold=0xFF, pulse_max=0xFFFF, gap_frames=1, width_limit=511)
    return Case("saturation", config, samples(0, signal, times))


def split():
    rng = np.random.default_rng(1313)
    frames = 28
    slots = frames_to_slots(frames + 1)
    signal = Signal(slots, rng)
    # Nine tones take slots 0 to 8 and the band above them takes slot 9. From frame 21 only
    # the band's edge tones stay. The upper edge run then touches the slot only through
    # its previous range, because the lower edge run has already extended it in that frame.
    for f in range(6, 60, 6):
        signal.tone(f, frames_to_slots(16), slots, 400, ramp=32)
    for f in range(80, 87, 2):
        stop = slots if f in (80, 86) else frames_to_slots(22)
        signal.tone(f, frames_to_slots(18), stop, 400, ramp=32, phase=0.0)
    stimulus = samples(0, signal, regular_times(slots, 0))
    return Case("split", short_config(floor_shift=1), stimulus)


def queue():
    rng = np.random.default_rng(1414)
    frames = 112
    slots = frames_to_slots(frames + 1)
    signals = [Signal(slots + 64, rng), Signal(slots + 64, rng)]

    # Chirps of eight frames, a new one every five frames, so that a track of each
    # stream is open in every frame from 56 on
    for s in (0, 1):
        for index, first in enumerate(range(56, frames - 8, 5)):
            signals[s].chirp(10.0 + 23 * (index % 5) + 7 * s, 0.3, frames_to_slots(first),
                             frames_to_slots(first + 8), 300, ramp=32)

    # Input errors shortly after the last sample S of a kept frame: the valids at S + offset,
    # then the stream resumes on a grid whose frames end phase cycles after stream 0's. Each
    # phase puts the restarts of the next burst into the merger's queue just before the
    # other stream's next mask arrives.
    times = [regular_times(slots, 0), regular_times(slots, 180)]
    bursts = [
        (1, 62, (5, 8, 10, 13), 170),                  # two off-grid samples 5 cycles apart
        (1, 72, (5, 7, 10, 15, 20, 25, 27), 180),      # two off-grid samples 20 cycles apart
        (1, 82, (5, 8, 11, 14, 17, 20), 140),          # a valid every third cycle
        (0, 94, (5, 8, 10, 13), 0),                    # the same on stream 0
    ]
    for stream, frame, offsets, phase in bursts:
        framing = dm.frame_stream(stream, [(t, 0, 0) for t in times[stream]])
        last = next(f.last_cycle for f in framing.frames
                    if f.last_cycle >= dm.GRID * frames_to_slots(frame))
        resume = last + offsets[-1] + 2
        resume += (phase - resume) % (dm.GRID * dm.HOP)
        count = len([t for t in times[stream] if t > last])
        times[stream] = ([t for t in times[stream] if t <= last] + [last + o for o in offsets]
                         + regular_times(count, resume))
    end = dm.GRID * slots
    stimulus = []
    for s in (0, 1):
        stimulus += samples(s, signals[s], [t for t in times[s] if t < end])
    stimulus.sort(key=lambda sample: (sample[0], sample[1]))
    case = Case("queue", short_config(), stimulus)
    return case


# Checks of the scenarios themselves

def runs_per_mask(result, stream, first, last):
    counts = []
    for frame in result.frames[stream]:
        if first <= frame.index <= last and frame.epoch == 0:
            counts.append(len(dm.TrackMerger.runs(dm.merger_order(frame.mask))))
    return counts


def verify(case, result):
    """Assert the properties the scenario was designed for; return a summary line."""
    records = result.records
    lost = sum(result.frames_lost)
    assert lost == 0
    chirped = [r for r in records if r.chirp]
    summary = (f"masks {len(result.masks_of(0))}/{len(result.masks_of(1))}, records {len(records)} "
               f"({len(chirped)} chirped), dropped {result.dropped[0]}/{result.dropped[1]}, "
               f"input errors {result.input_errors[0]}/{result.input_errors[1]}, "
               f"irq {result.irq[1]}{result.irq[0]}")

    for emitter in case.emitters:
        length = emitter.last_frame - emitter.first_frame + 1
        matches = [r for r in records if r.stream == emitter.stream
                   and r.f_min <= emitter.f_high + 1 and r.f_max >= emitter.f_low - 1
                   and emitter.first_frame - 2 <= r.track.close_frame - r.width + 1
                   <= emitter.last_frame + 2 and r.width > 2]
        assert len(matches) == 1, f"{case.name}: emitter {emitter} gives {len(matches)} records"
        assert abs(matches[0].width - length) <= 2, \
            f"{case.name}: emitter {emitter} gives width {matches[0].width}"
        assert matches[0].chirp == emitter.chirped, \
            f"{case.name}: emitter {emitter} gives chirp {matches[0].chirp}, slope {matches[0].slope}"

    if case.name == "workload":
        assert result.dropped == [0, 0]
        dc = [r for r in records if r.stream == 0 and r.f_min <= 62 and r.f_max >= 65]
        assert len(dc) == 1 and dc[0].chirp

    if case.name.startswith("tracks"):
        first, last = case.notes["steady"]
        for s in (0, 1):
            counts = runs_per_mask(result, s, first, last)
            separate = sum(1 for count in counts if count >= 32)
            assert separate >= 0.9 * len(counts), f"{case.name}: runs per mask {counts}"
            if case.open_tracks < 32:
                assert result.dropped[s] >= (32 - case.open_tracks) * len(counts)
        summary += f", runs per steady mask {min(counts)}..{max(counts)}"

    if case.name == "jitter":
        assert result.input_errors == [4, 1], result.input_errors
        low, high = case.notes["stop"]
        at_stop = [r for r in records if r.stream == 0 and r.track.cause == "restart"
                   and low <= r.track.last_cycle <= low + 10]
        assert len(at_stop) >= 1 and any(r.f_min <= 70 <= r.f_max for r in at_stop)

    if case.name == "collide":
        # Both streams' closes of one frame share the fitter: more than 320 cycles of fits
        closes = {}
        for r in records:
            closes[r.track.close_frame] = closes.get(r.track.close_frame, 0) + 1
        assert max(closes.values()) >= 18, closes
        assert min(result.dropped) > 0

    if case.name == "backpressure":
        assert len(records) > 1100, len(records)
        summary += f", overruns {result.log_overruns}"

    if case.name == "floor":
        step = case.notes["step_frame"]
        masks = {frame.index: int(frame.mask.sum()) for frame in result.frames[0]}
        assert max(masks[m] for m in range(step + 1, step + 4)) == dm.FRAME, \
            [masks[m] for m in range(step, step + 6)]
        limit = case.config.pulse_max
        assert masks[step + limit + 4] < 64, [masks[m] for m in range(step, step + 40)]
        assert masks[max(masks)] <= 12
        summary += (f", mask bits after the step {[masks[m] for m in range(step, step + 4)]}, "
                    f"at pulse_max + 4 frames {masks[step + limit + 4]}, "
                    f"at the end {masks[max(masks)]}")
        widened = [r for r in records if r.stream == 0 and r.f_min <= 38 and r.f_max >= 42
                   and r.f_max < 50]
        assert len(widened) == 1, widened
        dc = [r for r in records if r.stream == 0 and r.f_min <= 62 and r.f_max >= 65
              and r.width < 40]
        assert len(dc) == 1 and dc[0].chirp and dc[0].f_min < 64 < dc[0].f_max

    if case.name == "votes":
        bursts = result.bursts[0]
        counts = [count for _, count in bursts]
        assert len(bursts) == 10 and counts == [1, 2, 2, 1, 2, 3, 1, 2, 3, 4], bursts
        assert result.irq == [1, 0]
        assert len(result.bursts[1]) == 1
        summary += f", votes at each burst {counts}"

    if case.name == "vote_timing":
        # One chirped record of stream 0 per chirp, each closing as long after its start
        closes = sorted(r.track.close_frame for r in chirped)
        starts = sorted(case.notes["starts"])
        assert all(r.stream == 0 for r in chirped) and len(closes) == len(starts), closes
        assert len({close - start for close, start in zip(closes, starts)}) == 1, closes
        summary += f", chirped records close in frames {closes}"

    if case.name == "split":
        band = [r for r in records if r.f_min <= 80 and r.f_max >= 86]
        assert len(band) == 1 and band[0].track.slot == 9 and not result.dropped[0], band
        split = [frame.index for frame in result.frames[0]
                 if len([run for run in dm.TrackMerger.runs(dm.merger_order(frame.mask))
                         if run[0] >= 79 and run[1] <= 87]) == 2]
        assert len(split) >= 4, split
        summary += f", band split in frames {split[0]} to {split[-1]}"

    if case.name == "apb":
        assert result.irq[0] == 1 and any(r.track.cause == "width limit" for r in records)
        defaults = dict(dm.Config().registers())
        assert all(defaults[address] != data for address, data in case.register_writes()
                   if address in defaults)

    if case.name == "twiddle":
        # Every position of both general multipliers sees a full-scale pure tone
        tone = 2 * 2047 * 16
        peak = {128: np.zeros(dm.FRAME), 32: np.zeros(dm.FRAME)}
        for frame in result.frames[0]:
            probe = {}
            dm.transform(*dm.apply_window(frame.samples_i, frame.samples_q), probe=probe)
            for length in peak:
                peak[length] = np.maximum(peak[length], np.hypot(*probe[f"W{length}"]))
        assert peak[128].min() >= 0.98 * tone and peak[32].min() >= 0.98 * 4 * tone
        summary += (f", multiplier inputs at least {peak[128].min() / tone:.3f} (W128) and "
                    f"{peak[32].min() / (4 * tone):.3f} (W32) of a full-scale tone")
        summary += ", largest component " + ", ".join(
            f"{where} {value:.2f}" for where, value in dm.HEADROOM.items()
            if where.startswith(("stage 7", "W")))

    if case.name == "queue":
        # Each stream's masks and records are those of the stream alone
        assert result.input_errors[0] >= 3 and result.input_errors[1] >= 8, result.input_errors
        for s in (0, 1):
            alone = dm.DetectorModel(case.open_tracks).run(
                case.register_writes(), case.events,
                [sample for sample in case.stimulus if sample[1] == s])
            assert [dm.mask_word(f.mask) for f in alone.masks_of(s)] == \
                [dm.mask_word(f.mask) for f in result.masks_of(s)]
            assert sorted(r.word() for r in alone.records) == \
                sorted(r.word() for r in records if r.stream == s)

    if case.name == "saturation":
        runs = [len(dm.TrackMerger.runs(dm.merger_order(frame.mask)))
                for frame in result.frames[0] if frame.epoch > 0]
        assert result.dropped[0] > 0xFFFF + 100, (result.dropped, min(runs), max(runs))
        summary += f", runs per train mask {min(runs)}..{max(runs)}"
    return summary


# Case files

def write_hex(path, words, digits):
    lines = [dm.HEADER] + [f"{word:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")
    return len(words)


def write_case(case, result, directory):
    directory.mkdir(parents=True, exist_ok=True)
    writes = case.register_writes()
    config_lines = write_hex(directory / "config.hex",
                             [address << 32 | data for address, data in writes], 16)
    event_lines = write_hex(directory / "events.hex",
                            [cycle << 64 | address << 32 | data
                             for cycle, address, data in sorted(case.events)], 24)
    stimulus = sorted(case.stimulus, key=lambda sample: (sample[0], sample[1]))
    stim_lines = write_hex(directory / "stim.hex",
                           [cycle << 32 | stream << 31 | (q & 0xFFF) << 12 | (i & 0xFFF)
                            for cycle, stream, i, q in stimulus], 16)
    mask_lines = write_hex(directory / "masks.hex",
                           [frame.stream << 128 | dm.mask_word(frame.mask)
                            for frame in result.masks], 33)
    record_lines = write_hex(directory / "records.hex",
                             sorted(record.word() for record in result.records), 16)
    checks = [(cycle, result.irq_at(cycle)) for cycle in case.check_cycles]
    check_lines = write_hex(directory / "checks.hex",
                            [cycle << 32 | irq for cycle, irq in checks], 16)
    counts = [0] * 32
    counts[0] = config_lines
    counts[1] = event_lines
    counts[2] = stim_lines
    counts[3] = mask_lines
    counts[4] = record_lines
    counts[5] = result.stimulus_length
    counts[6] = len(result.masks_of(0))
    counts[7] = len(result.masks_of(1))
    counts[8], counts[9] = (min(value, 0xFFFF) for value in result.input_errors)
    counts[10], counts[11] = (min(value, 0xFFFF) for value in result.dropped)
    counts[12], counts[13] = result.frames_lost
    counts[14] = result.irq[0] | result.irq[1] << 1
    counts[15] = check_lines
    counts[16] = result.log_overruns
    counts[17] = record_lines
    write_hex(directory / "counts.hex", counts, 8)


BUILDERS = {
    "workload": workload,
    "tracks24": lambda: tracks(24),
    "tracks16": lambda: tracks(16),
    "tracks32": lambda: tracks(32),
    "jitter": jitter,
    "collide": collide,
    "backpressure": backpressure,
    "apb": apb,
    "reset_core": reset_core,
    "reset_apb": reset_apb,
    "reset_min": reset_min,
    "floor": floor,
    "votes": votes,
    "vote_timing": vote_timing,
    "twiddle": twiddle,
    "saturation": saturation,
    "split": split,
    "queue": queue,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to generate (default: all)")
    parser.add_argument("--output", type=Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()
    names = args.names or list(BUILDERS)
    failed = False
    for name in names:
        began = time.time()
        dm.HEADROOM.clear()
        case = BUILDERS[name]()
        if name == "votes":
            votes_schedule(case)
        try:
            result = dm.DetectorModel(case.open_tracks, case.report_ready_low).run(
                case.register_writes(), case.events, case.stimulus)
            summary = verify(case, result)
        except (AssertionError, dm.TimingHazard, dm.WrapError, dm.StimulusError) as error:
            print(f"{name}: FAILED: {type(error).__name__}: {error}")
            failed = True
            continue
        write_case(case, result, args.output / name)
        print(f"{name}: {result.stimulus_length} cycles, {summary} ({time.time() - began:.1f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
