#!/usr/bin/env python3
import math
import pathlib
import sys
from dataclasses import dataclass, field

import numpy as np

from channel import Ue, gain, received
from latency import group_latency
from srs_toa_model import HYPOTHESES, Block, Config, decode_beats, occasion_stream

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"
UNIT_GAIN = 8000
FULL_RECIP = 2 ** 18 - 1
CLOSE_MARGIN = 0.03


def nominal_recip(length):
    return round(2 ** 28 / (127 * length))


def largest_prime_below(value):
    for candidate in range(value - 1, 1, -1):
        if all(candidate % divisor for divisor in range(2, math.isqrt(candidate) + 1)):
            return candidate
    raise ValueError(value)


def circular_distance(a, b):
    distance = (a - b) % 3072
    return min(distance, 3072 - distance)


def spread_windows(rng, shifts, spacing):
    """Windows whose search ranges stay `spacing` units apart in phase-step space."""
    while True:
        windows = [int(w) for w in rng.integers(0, 3072, len(shifts))]
        centres = [(256 * n - w - HYPOTHESES // 2) % 3072 for w, n in zip(windows, shifts)]
        if all(circular_distance(a, b) >= spacing
               for index, a in enumerate(centres) for b in centres[index + 1:]):
            return windows


def random_ue(rng, level_db, delay, shift, spread=3):
    gains = tuple(gain(level_db - rng.uniform(0, spread), rng.uniform(0, 2 * np.pi), UNIT_GAIN) for _ in range(2))
    return Ue(gains, delay, shift)


@dataclass
class Occasion:
    ues: list
    noise: float
    samples: np.ndarray = None
    clipped: int = 0


@dataclass
class Case:
    name: str
    seed: int
    purpose: str
    config: Config
    occasions: list
    second: Config = None
    notes: list = field(default_factory=list)


def prepare(case, rng):
    for occasion in case.occasions:
        occasion.samples, occasion.clipped = received(occasion.ues, case.config.root, case.config.prime,
                                                      case.config.length, occasion.noise, rng)


# cases

def workload(seed):
    rng = np.random.default_rng(seed)
    length = 816
    prime = largest_prime_below(length)
    shifts = [int(n) for n in rng.permutation(12)[:8]]
    windows = spread_windows(rng, shifts, 96)
    config = Config(int(rng.integers(1, prime)), prime, length, nominal_recip(length), windows, shifts)
    occasions = []
    for _ in range(3):
        levels = rng.permutation(np.linspace(0, -20, 8))
        ues = [random_ue(rng, level, w + rng.uniform(0.5, 30.5), n) for level, w, n in zip(levels, windows, shifts)]
        occasions.append(Occasion(ues, 200))
    case = Case("workload", seed, "sustained run of three occasions with eight UEs for the cycle figures",
                config, occasions)
    prepare(case, rng)
    return case


def delays(seed):
    rng = np.random.default_rng(seed)
    length = 816
    prime = largest_prime_below(length)
    shifts = [int(n) for n in rng.permutation(12)[:8]]
    windows = spread_windows(rng, shifts, 96)
    config = Config(int(rng.integers(1, prime)), prime, length, nominal_recip(length), windows, shifts)
    bins = [0, 31, 5, 12, 17, 23, 28, 9]
    levels = np.linspace(0, -10, 8)
    ues = [random_ue(rng, level, w + h, n) for level, w, n, h in zip(levels, windows, shifts, bins)]
    case = Case("delays", seed, "integer delays, every reported bin equals delay - w", config,
                [Occasion(ues, 100)])
    prepare(case, rng)
    return case


def small(seed):
    rng = np.random.default_rng(seed)
    length = 12
    prime = largest_prime_below(length)
    config = Config(int(rng.integers(1, prime)), prime, length, nominal_recip(length), [700], [4])
    # the second occasion is silent, so all 32 powers are equal and the lowest h must win
    occasions = [Occasion([random_ue(rng, 0, 700 + rng.uniform(0, 31), 4)], 150), Occasion([], 0)]
    case = Case("small", seed, "smallest M with one UE, then a silent occasion where every hypothesis ties",
                config, occasions)
    prepare(case, rng)
    return case


def odd(seed):
    rng = np.random.default_rng(seed)
    length = 27
    prime = largest_prime_below(length)
    shifts = [1, 5, 9]
    windows = spread_windows(rng, shifts, 96)
    config = Config(int(rng.integers(1, prime)), prime, length, nominal_recip(length), windows, shifts)
    ues = [random_ue(rng, level, w + rng.uniform(0, 31), n) for level, w, n in zip((0, -4, -8), windows, shifts)]
    case = Case("odd", seed, "odd M with a half-empty last word, cyclic extension and uneven sub-bands",
                config, [Occasion(ues, 150)])
    prepare(case, rng)
    return case


def edges(seed):
    rng = np.random.default_rng(seed)
    length = 96
    prime = largest_prime_below(length)
    # UE1 is entered as 3272 (200 + 3072) and UE3 as shift 14 (2 + 12) to test the modulo on raw fields
    windows = [100, 3272, 3060, 3060]
    shifts = [1, 5, 2, 14]
    config = Config(int(rng.integers(1, prime)), prime, length, nominal_recip(length), windows, shifts)
    ues = [random_ue(rng, 0, 100 - 0.4, 1),
           random_ue(rng, -2, 200 + 31.4, 5),
           random_ue(rng, -4, 3060 + 14.3, 2)]
    case = Case("edges", seed, "peaks at h = 0 and h = 31, a window wrapping past 3071, and two UE entries "
                "with equal metrics", config, [Occasion(ues, 30)])
    prepare(case, rng)
    return case


def fullscale(seed):
    rng = np.random.default_rng(seed)
    length = 48
    prime = largest_prime_below(length)
    config = Config(int(rng.integers(1, prime)), prime, length, FULL_RECIP, [500, 1700], [3, 8])
    strong = Ue((gain(0, 0.5, 1e7), gain(0, 2.1, 1e7)), 510, 3)
    case = Case("fullscale", seed, "full-scale diagonal samples on every subcarrier and a saturating cancellation",
                config, [Occasion([strong], 0)])
    prepare(case, rng)
    return case


def ranking(seed):
    rng = np.random.default_rng(seed)
    length = 816
    prime = largest_prime_below(length)
    windows, shifts = [1300, 400], [3, 7]
    config = Config(int(rng.integers(1, prime)), prime, length, nominal_recip(length), windows, shifts)
    occasions = []
    for weak_bin, strong_bin in ((0, 4), (4, 8)):
        weak = random_ue(rng, -20, windows[0] + weak_bin, shifts[0], spread=0)
        strong = random_ue(rng, 0, windows[1] + strong_bin, shifts[1], spread=0)
        occasions.append(Occasion([weak, strong], 100))
    case = Case("ranking", seed, "UE1 20 dB above UE0 must rank first, first at h = 4 against h = 0, then at "
                "h = 8 (midway between coarse points) against h = 4", config, occasions)
    prepare(case, rng)
    return case


def commit(seed):
    rng = np.random.default_rng(seed)
    length = 48
    prime = largest_prime_below(length)
    root = int(rng.integers(1, prime))
    first = Config(root, prime, length, nominal_recip(length), [300, 1200], [2, 7])
    second = Config(root, prime, length, nominal_recip(length) // 2, [1195, 290], [7, 2])
    ues = [random_ue(rng, 0, 310, 2), random_ue(rng, -6, 1220, 7)]
    case = Case("commit", seed, "one occasion under two committed sets with different windows and reciprocal",
                first, [Occasion(ues, 100)], second=second)
    prepare(case, rng)
    return case


def close(seed):
    rng = np.random.default_rng(seed)
    length = 22
    prime = largest_prime_below(length)
    shifts = [int(n) for n in rng.permutation(12)[:8]]
    windows = spread_windows(rng, shifts, 96)
    config = Config(int(rng.integers(1, prime)), prime, length, nominal_recip(length), windows, shifts)
    occasions = []
    for _ in range(2):
        ues = [random_ue(rng, 0, w + rng.uniform(0, 31), n, spread=1) for w, n in zip(windows, shifts)]
        occasions.append(Occasion(ues, 100))
    case = Case("close", seed, "eight UEs within 1 dB at M = 22, where two sub-bands end on an even subcarrier, every "
                "sub-band is shorter than a dump set and the ranking rests on close coarse metrics", config, occasions)
    prepare(case, rng)
    return case


# expected results

def run_case(case):
    stream = [word for occasion in case.occasions for word in occasion_stream(occasion.samples)]
    block = Block()
    block.commit(case.config)
    beats = [beat for tag, data in stream for beat in block.sample(tag, data)]

    second_beats = []
    if case.second is not None:
        block.commit(case.second)
        second_beats = [beat for tag, data in stream for beat in block.sample(tag, data)]
    return stream, beats, second_beats, block.traces


def check_case(case, beats, traces):
    results = decode_beats(beats)
    per_group = case.config.ues
    groups = [results[first:first + per_group] for first in range(0, len(results), per_group)]
    failures = []

    if case.name in ("workload", "delays"):
        for occasion, group in zip(case.occasions, groups):
            for result in group:
                ue = result["ue"]
                offset = (occasion.ues[ue].delay - case.config.windows[ue]) % 3072
                if case.name == "delays" and result["peak"] != round(offset):
                    failures.append(f"UE{ue} bin {result['peak']} for delay - w = {offset}")
                if abs(result["peak"] - offset) > 1:
                    failures.append(f"UE{ue} bin {result['peak']} far from delay - w = {offset:.2f}")

    if case.name == "edges":
        by_ue = {result["ue"]: result for result in groups[0]}
        if not (by_ue[0]["peak"] == 0 and by_ue[0]["edge_low"] and by_ue[0]["left"] == 0):
            failures.append("UE0 is not at the low edge")
        if not (by_ue[1]["peak"] == 31 and by_ue[1]["edge_high"] and by_ue[1]["right"] == 0):
            failures.append("UE1 is not at the high edge")
        if traces[0].metrics[2] != traces[0].metrics[3] or traces[0].rank.index(2) + 1 != traces[0].rank.index(3):
            failures.append("UE2 and UE3 do not tie in rank order")

    if case.name == "fullscale":
        samples = case.occasions[0].samples
        if not np.all((samples == 32767) | (samples == -32768)):
            failures.append("not every sample component is full scale")
        if traces[0].saturated == 0:
            failures.append("no write-back component saturates")

    if case.name == "small" and not (traces[1].peak_ties and groups[1][0]["peak"] == 0):
        failures.append("the silent occasion does not tie at h = 0")

    # the order of two UEs then depends on every sub-band dump and on the low bits of the metric
    if case.name == "close":
        for index, trace in enumerate(traces):
            metrics = sorted(trace.metrics)
            if min((high - low) / high for low, high in zip(metrics, metrics[1:])) >= CLOSE_MARGIN:
                failures.append(f"occasion {index} has no two coarse metrics within {CLOSE_MARGIN:.0%}")

    if case.name == "ranking":
        for trace in traces:
            if trace.rank[0] != 1:
                failures.append("the stronger UE1 is not ranked first")
    return failures


# files

def header(seed):
    return f"// generated by model/gen_cases.py from seed {seed}; do not edit"


def write_hex(path, seed, words, digits):
    lines = [header(seed), f"{len(words):0{digits}x}"] + [f"{word:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def config_words(config):
    return [address << 32 | data for address, data in config.register_writes()]


# from the last sample, then from the previous group's last beat, each at an even and an odd count of
# unstalled cycles after the core reset
def latency_words(config):
    return [group_latency(config.length, config.ues, queued, parity) for queued in (False, True) for parity in (0, 1)]


def describe(case, traces):
    config = case.config
    lines = [
        header(case.seed),
        f"name = {case.name}",
        f"purpose = {case.purpose}",
        f"M = {config.length}",
        f"G = {config.ues}",
        f"occasions = {len(case.occasions)}",
        f"seed = {case.seed}",
        f"N = {config.prime}",
        f"u = {config.root}",
        f"R = {config.recip}",
        f"w = {' '.join(str(w) for w in config.windows)}",
        f"n = {' '.join(str(n) for n in config.shifts)}",
        f"latency = {' '.join(str(cycles) for cycles in latency_words(config))}",
    ]
    if case.second is not None:
        lines += [
            f"second set R = {case.second.recip}",
            f"second set w = {' '.join(str(w) for w in case.second.windows)}",
            f"second set n = {' '.join(str(n) for n in case.second.shifts)}",
            "second run = expect_b.hex assumes the same samples are sent again after config_b.hex is committed, "
            "so its commit count is 2 and its group number 1",
        ]
    for index, occasion in enumerate(case.occasions):
        delays = " ".join(f"{ue.delay:.2f}" for ue in occasion.ues)
        shifts = " ".join(str(ue.shift) for ue in occasion.ues)
        levels = " ".join(f"{20 * math.log10(abs(ue.gains[0]) / UNIT_GAIN):.1f}" for ue in occasion.ues)
        lines.append(f"occasion {index} transmitter delays = {delays}")
        lines.append(f"occasion {index} transmitter shifts = {shifts}")
        lines.append(f"occasion {index} antenna 0 levels dB = {levels}")
        lines.append(f"occasion {index} noise rms = {occasion.noise}")
        lines.append(f"occasion {index} clipped components = {occasion.clipped}")
    for index, trace in enumerate(traces):
        lines.append(f"group {index} rank = {' '.join(str(ue) for ue in trace.rank)}")
        lines.append(f"group {index} peaks = {' '.join(str(peak) for peak in trace.peaks)}")
        lines.append(f"group {index} rank ties = {trace.rank_ties}")
        lines.append(f"group {index} peak ties = {trace.peak_ties}")
        lines.append(f"group {index} saturated write-back components = {trace.saturated}")
        lines.append(f"group {index} largest stored magnitude = {trace.stored_max}")
        lines.append(f"group {index} largest lane input = {trace.lane_max}")
    return "\n".join(lines) + "\n"


CASES = [(workload, 1), (delays, 2), (small, 3), (odd, 4), (edges, 5), (fullscale, 6), (ranking, 7), (commit, 8),
         (close, 9)]


def main():
    failed = False
    for build, seed in CASES:
        case = build(seed)
        stream, beats, second_beats, traces = run_case(case)
        failures = check_case(case, beats, traces)
        for failure in failures:
            print(f"{case.name}: {failure}")
        failed |= bool(failures)

        folder = CASES_DIR / case.name
        folder.mkdir(parents=True, exist_ok=True)
        write_hex(folder / "config.hex", seed, config_words(case.config), 11)
        write_hex(folder / "samples.hex", seed, [tag << 32 | data for tag, data in stream], 11)
        write_hex(folder / "expect.hex", seed, beats, 16)
        write_hex(folder / "latency.hex", seed, latency_words(case.config), 8)
        if case.second is not None:
            write_hex(folder / "config_b.hex", seed, config_words(case.second), 11)
            write_hex(folder / "expect_b.hex", seed, second_beats, 16)
            write_hex(folder / "latency_b.hex", seed, latency_words(case.second), 8)
        (folder / "case.txt").write_text(describe(case, traces))
        print(f"wrote tests/cases/{case.name}: {len(stream)} samples, {len(beats) + len(second_beats)} beats")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
