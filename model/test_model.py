"""Checks of the reference model against the specification's formulas and numpy."""

import math
import sys
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import dfs_model as dm  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def full_scale_tone(k, amplitude=2047, phase=0.0):
    n = np.arange(dm.FRAME)
    x = amplitude * np.exp(1j * (2 * np.pi * k * n / dm.FRAME + phase))
    return np.floor(x.real + 0.5).astype(int), np.floor(x.imag + 0.5).astype(int)


def natural_order(re, im):
    result = np.empty(dm.FRAME, dtype=complex)
    result[dm.BIT_REVERSE] = re + 1j * im
    return result


# Tables

def test_window_table():
    for n in range(dm.FRAME):
        w = 0.5 - 0.5 * math.cos(2 * math.pi * n / dm.FRAME)
        assert dm.WINDOW_COEFFICIENTS[n] == min(65535, math.floor(65536 * w + 0.5))
    assert dm.WINDOW_COEFFICIENTS[0] == 0
    assert dm.WINDOW_COEFFICIENTS[32] == 32768
    assert dm.WINDOW_COEFFICIENTS[64] == 65535
    for n in range(1, dm.FRAME):
        assert dm.WINDOW_COEFFICIENTS[n] == dm.WINDOW_COEFFICIENTS[dm.FRAME - n]


def test_twiddle_tables():
    for length in (128, 32):
        exponents, cosine, sine = dm.TWIDDLES[length]
        quarter = length // 4
        for position in range(length):
            m, i = divmod(position, quarter)
            e = i * (0, 2, 1, 3)[m]
            assert exponents[position] == e
            assert cosine[position] == math.floor(2**14 * math.cos(2 * math.pi * e / length) + 0.5)
            assert sine[position] == math.floor(2**14 * math.sin(2 * math.pi * e / length) + 0.5)
            assert abs(cosine[position]) < 1 << 15 and abs(sine[position]) < 1 << 15
    assert dm.K_W8 == math.floor(2**14 / math.sqrt(2) + 0.5)
    assert list(dm.W8_EXPONENTS) == [0, 0, 0, 2, 0, 1, 0, 3]


def test_rounding_is_half_up():
    assert dm.round_half_up(2.5) == 3 and dm.round_half_up(-2.5) == -2
    assert int(dm.round14(np.int64(8192))) == 1 and int(dm.round14(np.int64(-8193))) == -1
    assert int(dm.round14(np.int64(-8192))) == 0


# Transform

def random_frames(rng, count):
    frames = []
    for index in range(count):
        kind = index % 3
        if kind == 0:
            frames.append((rng.integers(-2048, 2048, dm.FRAME), rng.integers(-2048, 2048, dm.FRAME)))
        elif kind == 1:
            frames.append(full_scale_tone(rng.integers(0, dm.FRAME), phase=rng.uniform(0, 2 * np.pi)))
        else:
            frames.append((np.round(rng.normal(0, 16, dm.FRAME)).astype(int),
                           np.round(rng.normal(0, 16, dm.FRAME)).astype(int)))
    return frames


def test_transform_matches_numpy_fft():
    rng = np.random.default_rng(1)
    worst_rounding = 0.0
    worst_rms = 0.0
    for samples_i, samples_q in random_frames(rng, 150):
        windowed_i, windowed_q = dm.apply_window(samples_i, samples_q)
        reference = np.fft.fft(windowed_i + 1j * windowed_q)
        integer = natural_order(*dm.transform(windowed_i, windowed_q))
        exact = natural_order(*dm.transform(windowed_i, windowed_q, exact=True))

        # Structure and coefficients: the unrounded transform is the DFT to 14-bit accuracy
        assert np.abs(exact - reference).max() <= 1e-4 * np.abs(reference).max() + 1e-6

        # Rounding: the integer transform stays within a few LSB of the unrounded one
        error = np.abs(integer - exact)
        worst_rounding = max(worst_rounding, error.max())
        worst_rms = max(worst_rms, math.sqrt(np.mean(error**2)))
        assert np.abs(integer - reference).max() <= 12 + 1e-4 * np.abs(reference).max()
    assert worst_rounding <= 12, worst_rounding
    assert worst_rms <= 4, worst_rms


def test_tone_lands_in_its_bin():
    for k in (0, 1, 37, 63, 64, 100, 127):
        bin_re, bin_im = dm.spectrum(*full_scale_tone(k, amplitude=1000))
        energies = dm.energy(bin_re, bin_im)
        assert int(np.argmax(energies)) == k
        assert abs(int(energies[k]) - 64 * 1000**2) < 0.01 * 64 * 1000**2


def test_headroom_at_full_scale():
    # Tones at every bin, on the circle and at the corners of the input square
    dm.HEADROOM.clear()
    for k in range(dm.FRAME):
        dm.spectrum(*full_scale_tone(k))
        n = np.arange(dm.FRAME)
        corner = np.exp(1j * (2 * np.pi * k * n / dm.FRAME))
        dm.spectrum(np.where(corner.real >= 0, 2047, -2048), np.where(corner.imag >= 0, 2047, -2048))
    peak = max(value for where, value in dm.HEADROOM.items() if where.startswith(("stage", "W")))
    assert peak < 0.75, dm.HEADROOM


def test_wrap_is_raised():
    try:
        dm.transform(np.full(dm.FRAME, 40000), np.zeros(dm.FRAME))
    except dm.WrapError:
        pass
    else:
        raise AssertionError("a 17-bit transform input did not raise")
    try:
        dm.apply_window(np.full(dm.FRAME, 2048), np.zeros(dm.FRAME))
    except dm.WrapError:
        pass
    else:
        raise AssertionError("a 13-bit sample did not raise")


# Bin detection

def test_floor_and_pulse_state():
    detector = dm.BinDetector()
    config = dm.Config(threshold=0x80, floor_shift=2, pulse_max=2)
    detector.floors[:] = 1000
    energies = np.full(dm.FRAME, 900, dtype=np.int64)
    energies[5] = 8001
    energies[6] = 8000
    above = detector.compare(energies, config)
    assert above[5] and not above[6] and not above[0]
    assert detector.floors[5] == 1000 and detector.counts[5] == 1
    assert detector.floors[0] == 1000 + ((900 - 1000) >> 2) == 975
    assert detector.floors[6] == 1000 + (7000 >> 2)

    # Frozen until the count exceeds pulse_max, then averaging again
    detector.compare(energies, config)
    assert detector.floors[5] == 1000 and detector.counts[5] == 2
    detector.compare(energies, config)
    assert detector.counts[5] == 3 and detector.floors[5] == 1000 + (7001 >> 2)


# Grid rule

def test_grid_rule():
    regular = [(5 * k, 0, 0) for k in range(300)]
    framing = dm.frame_stream(0, regular)
    assert [frame.index for frame in framing.frames] == [0, 1, 2]
    assert framing.frames[0].last_cycle == 5 * 127
    assert [(error.cycle, error.kind) for error in framing.errors] == [(5 * 299 + 6, "gap")]

    jitter = [(5 * k + (0 if k == 0 else (-1, 0, 1)[k % 3]), 0, 0) for k in range(200)]
    assert len(dm.frame_stream(0, jitter).errors) == 1

    off_grid = regular[:150] + [(5 * 149 + 2, 0, 0)] + regular[150:]
    framing = dm.frame_stream(0, off_grid)
    assert [(error.cycle, error.kind) for error in framing.errors][0] == (5 * 149 + 2, "off-grid")
    assert [frame.epoch for frame in framing.frames] == [0, 1]

    # Frame 1 has been requested (sample 167) but not completed (sample 191)
    gap = regular[:180] + regular[181:]
    framing = dm.frame_stream(0, gap)
    assert framing.errors[0].cycle == 5 * 179 + 6 and framing.errors[0].kind == "gap"
    assert framing.aborted_requests[0] == 5 * 167
    assert [(frame.epoch, frame.index) for frame in framing.frames] == [(0, 0)]

    try:
        dm.frame_stream(0, [(0, 0, 0), (5, 0, 0), (6, 0, 0)])
    except dm.StimulusError:
        pass
    else:
        raise AssertionError("a valid one cycle after a sample was accepted")


# Track merger

def mask_from_ranges(*ranges):
    mask = np.zeros(dm.FRAME, dtype=bool)
    for a, b in ranges:
        mask[a:b + 1] = True
    return mask


def scan(merger, mask, config):
    return merger.scan(mask, config, 10**9, dm.FitterTiming(), 0)


def test_widening_run_stays_one_track():
    config = dm.Config(gap_frames=2, width_limit=400)
    merger = dm.TrackMerger(0, 24)
    scan(merger, mask_from_ranges((40, 42)), config)
    scan(merger, mask_from_ranges((38, 42)), config)
    scan(merger, mask_from_ranges(), config)
    closed = scan(merger, mask_from_ranges(), config)
    assert len(closed) == 1
    track = closed[0]
    assert (track.width, track.f_min, track.f_max, track.n) == (2, 38, 42, 8)
    assert track.s_f == 41 * 3 + 40 * 5 and track.s_tf == 40 * 5 and track.s_t == 5


def test_oldest_candidate_and_lowest_slot():
    config = dm.Config(gap_frames=1, width_limit=400)
    merger = dm.TrackMerger(0, 16)
    scan(merger, mask_from_ranges((20, 21)), config)
    scan(merger, mask_from_ranges((20, 21), (24, 25)), config)
    assert [slot.state for slot in merger.slots[:3]] == ["open", "open", "free"]
    # A run touching both goes to the older slot, the younger misses and closes
    closed = scan(merger, mask_from_ranges((21, 24)), config)
    assert [track.slot for track in closed] == [1]
    assert merger.slots[0].previous == (21, 24)


def test_full_slots_drop_runs():
    config = dm.Config(gap_frames=2, width_limit=400)
    merger = dm.TrackMerger(0, 16)
    runs = [(4 * j, 4 * j + 1) for j in range(20)]
    scan(merger, mask_from_ranges(*runs), config)
    assert merger.dropped == 4
    scan(merger, mask_from_ranges(*runs), config)
    assert merger.dropped == 8


def test_width_limit_and_restart():
    config = dm.Config(gap_frames=2, width_limit=3)
    merger = dm.TrackMerger(0, 16)
    widths = []
    for _ in range(4):
        widths += [track.width for track in scan(merger, mask_from_ranges((10, 10)), config)]
    assert widths == [3]
    closed = merger.restart(123)
    assert [(track.width, track.cause) for track in closed] == [(1, "restart")]


def test_slot_freeing_hazard_is_raised():
    config = dm.Config(gap_frames=1, width_limit=400)
    merger = dm.TrackMerger(0, 16)
    fitter = dm.FitterTiming()
    runs = [(4 * j, 4 * j + 1) for j in range(16)]
    merger.scan(mask_from_ranges(*runs), config, 1000, fitter, 0)
    closed = merger.scan(mask_from_ranges(), config, 1320, fitter, 0)
    for track in closed:
        merger.slots[track.slot].token = fitter.add(1456, 0, track.slot)
    try:
        merger.scan(mask_from_ranges(*[(4 * j + 2, 4 * j + 2) for j in range(16)]), config,
                    1640, fitter, 0)
    except dm.TimingHazard:
        pass
    else:
        raise AssertionError("16 allocations right after 16 closes did not raise")


# Slope fit

def line_track(slope_bins, width, bins_per_frame=1):
    sums = {"n": 0, "s_t": 0, "s_tt": 0, "s_f": 0, "s_tf": 0}
    for t in range(width):
        f = 40 + round(slope_bins * t)
        run = range(f, f + bins_per_frame)
        sums["n"] += len(run)
        sums["s_t"] += t * len(run)
        sums["s_tt"] += t * t * len(run)
        sums["s_f"] += sum(run)
        sums["s_tf"] += t * sum(run)
    return dm.Track(0, 0, width, 40, 40, sums["n"], sums["s_t"], sums["s_tt"], sums["s_f"],
                    sums["s_tf"], "misses", 0, 0)


def test_fit():
    config = dm.Config(slope_min=41, slope_max=8192, width_min=2, width_max=320)
    assert dm.fit(line_track(1, 10, 3), config) == (4096, True)
    assert dm.fit(line_track(-1, 10), config) == (-4096, True)
    assert dm.fit(line_track(0, 10), config) == (0, False)
    assert dm.fit(line_track(0, 1), config) == (0, False)
    assert dm.fit(line_track(20, 3), config) == (32767, False)
    slope, chirp = dm.fit(line_track(0.5, 8), config)
    assert abs(slope - 2048) < 300 and chirp


# Burst voting

def record(time_us, stream=0):
    return dm.Record(stream, True, 1000, 10, 0, 0, 30, time_us, None)


def test_burst_voting():
    config = dm.Config(cycles_per_us=999, burst_gap=100, vote_count=3, window=10_000)
    voter = dm.BurstVoter()
    for time_us in (0, 50, 1000, 1050, 2000):
        voter.vote(record(time_us), config, time_us, time_us)
    assert voter.count(0) == 3 and voter.irq == [1, 0]
    voter.clear(0, True, 3000, 3000)
    assert voter.count(0) == 0 and voter.irq == [0, 0]
    voter.vote(record(3001), config, 3001, 3001)
    assert voter.count(0) == 1
    voter.vote(record(20_000), config, 20_000, 20_000)
    assert voter.count(0) == 1
    try:
        voter.vote(record(20_110), config, 20_110, 20_110)
    except dm.TimingHazard:
        pass
    else:
        raise AssertionError("a pulse 110 us after the last with a 100 us burst gap did not raise")


# Generated cases

def test_cases_replay():
    names = ["workload", "tracks24", "tracks16", "tracks32", "jitter", "collide", "backpressure",
             "apb", "reset_core", "reset_apb", "reset_min", "floor", "votes", "twiddle",
             "split", "queue", "vote_timing"]
    missing = [name for name in names if not (CASES / name / "counts.hex").exists()]
    assert not missing, f"cases not generated: {missing}"
    for name in names:
        open_tracks = int(name[6:]) if name.startswith("tracks") else 16
        problems = dm.replay(CASES / name, open_tracks)
        assert not problems, f"{name}: {problems}"


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
