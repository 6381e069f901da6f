#!/usr/bin/env python3
import math
import pathlib
import sys
from fractions import Fraction

import numpy as np

import gen_phasor_rom
from channel import Ue, gain, received
from gen_cases import largest_prime_below, latency_words, nominal_recip
from latency import formula_latency, group_latency
from phasor import P12, P8
from srs_toa_model import (ACCUMULATOR_BITS, ESTIMATE_BITS, HYPOTHESES, MAX_LENGTH, POWER_BITS, Block, Config,
                           Staging, buffer_words, decode_beats, despread, occasion_stream, rnd, run_group,
                           tag_of, zc_phase_closed, zc_phases)

ROOT = pathlib.Path(__file__).resolve().parent.parent
results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")


# phasor tables and generated roms

def check_tables():
    worst = 0.0
    ties = 0
    for amplitude, table in ((2047, P12), (127, P8)):
        for angle, (re, im) in enumerate(table):
            for value, exact in ((re, math.cos(2 * math.pi * angle / 3072)),
                                 (im, math.sin(2 * math.pi * angle / 3072))):
                error = value - amplitude * exact
                worst = max(worst, abs(error))
                if abs(abs(error) - 0.5) < 1e-9:
                    ties += 1
                    if error < 0:
                        check(f"tie at angle {angle} rounds up", False, f"{value}")
    check("phasor tables within half a step", worst <= 0.5 + 1e-9, f"worst {worst:.6f}")
    check("phasor table ties at cos or sin = +-1/2", ties == 16, f"{ties} ties, all rounded up")
    check("phasor tie values", P12[512] == (1024, 1773) and P12[1024] == (-1023, 1773)
          and P8[256] == (110, 64) and P8[2816] == (110, -63))

    for name, width, table in (("phasor12_rom", 12, P12), ("phasor8_rom", 8, P8)):
        path = ROOT / "rtl" / f"{name}.sv"
        current = path.read_text() if path.exists() else ""
        check(f"rtl/{name}.sv matches its generator", current == gen_phasor_rom.rom_text(name, width, table))


# widths

def check_rounder():
    bad = 0
    low, high = 0, 0
    for value in range(-32768, 32768):
        lane = rnd(value, 6)
        low, high = min(low, lane), max(high, lane)
        exact = math.floor(Fraction(value, 64) + Fraction(1, 2))
        if lane != exact:
            bad += 1
    check("16-to-10-bit rounder over 65,536 inputs", bad == 0 and (low, high) == (-512, 512),
          f"range {low}..{high}, {bad} wrong")


def corner_extremes(table, limit_low, limit_high, shift):
    largest = 0
    for c, d in table:
        for x_i in (limit_low, limit_high):
            for x_q in (limit_low, limit_high):
                largest = max(largest, abs(rnd(x_i * c - x_q * d, shift)), abs(rnd(x_i * d + x_q * c, shift)))
    return largest


def check_widths():
    despread_max = corner_extremes(P12, -32768, 32767, 12)
    check("despread magnitude <= 23,171", despread_max <= 23171, f"largest {despread_max}")

    product_max = corner_extremes(P8, -512, 512, 2)
    accumulator_max = product_max * MAX_LENGTH
    check("lane accumulator fits 26 bits", accumulator_max < 2 ** (ACCUMULATOR_BITS - 1)
          and accumulator_max <= 32512 * 816,
          f"product {product_max}, sum {accumulator_max} against the stated 26,529,792")

    estimate_max = max(abs(rnd(sign * accumulator_max * (2 ** 18 - 1), 20)) for sign in (1, -1))
    check("estimate fits 24 bits", estimate_max < 2 ** (ESTIMATE_BITS - 1), f"largest {estimate_max}")

    dump_max = max(abs(rnd(sign * accumulator_max, 6)) for sign in (1, -1))
    power_max = 2 * 2 * dump_max ** 2
    check("peak power fits 40 bits unsigned", power_max < 2 ** POWER_BITS,
          f"largest {power_max} ({power_max.bit_length()} bits)")

    band_max = product_max * -(-MAX_LENGTH // 4)
    ordering_max = 2 * 4 * 2 * rnd(band_max, 6) ** 2
    check("ordering sum fits 40 bits unsigned", ordering_max < 2 ** POWER_BITS,
          f"largest {ordering_max} ({ordering_max.bit_length()} bits)")

    estimate_limit = 2 ** (ESTIMATE_BITS - 1)
    reconstruct_max = corner_extremes(P12, -estimate_limit, estimate_limit - 1, 11)
    difference_max = reconstruct_max + 32768
    check("reconstruction before saturation fits 25 bits", difference_max < 2 ** 24,
          f"|rc| <= {reconstruct_max}, |y - rc| <= {difference_max}")


# zadoff-chu

def check_zc():
    pairs = [(1, 811), (810, 811), (25, 811), (1, 13), (12, 13), (5, 13), (1, 2), (1, 3), (2, 3),
             (1, 89), (88, 89), (17, 47), (0, 11)]
    wrong = 0
    for root, prime in pairs:
        incremental = zc_phases(root, prime, 1024)
        closed = [zc_phase_closed(root, prime, k) for k in range(1024)]
        wrong += sum(a != b for a, b in zip(incremental, closed))
    check("incremental ZC phase equals the closed form", wrong == 0,
          f"{len(pairs)} (u, N) pairs, k = 0..1023, {wrong} differ")

    length = 27
    samples = np.zeros((2, length, 2), dtype=np.int64)
    samples[:, :, 0] = 1000
    stored = despread(samples, zc_phases(5, 23, length))
    words = buffer_words(stored)
    pad_zero = all(words[index] & 0xFFFFFFFF == 0 for index in (13, 27))
    layout = words[0] >> 48 == stored[0, 0, 0] & 0xFFFF and words[14] >> 16 & 0xFFFF == stored[1, 1, 0] & 0xFFFF
    check("buffer words for odd M", len(words) == 28 and pad_zero and layout)


# sample stream

def check_stream():
    config = Config(5, 11, 12, nominal_recip(12), [10], [1])
    block = Block()
    block.commit(config)
    samples = np.arange(48, dtype=np.int64).reshape(2, 12, 2)
    stream = occasion_stream(samples)

    groups = 0
    for tag, data in [(tag_of(0, 5), 1)] + stream[:7] + [(tag_of(1, 3), 2), (tag_of(1, 4), 3)] \
            + stream[:3] + stream + stream[:5]:
        groups += bool(block.sample(tag, data))
    check("tag rules: discard, abandon on a wrong tag and on a new start",
          groups == 1 and block.tag_errors == 2 and block.expected == tag_of(0, 5),
          f"{groups} group, {block.tag_errors} tag errors")


# R1, R2 and R11

def single_bin(length, root, shift, window, delay, sign=1):
    prime = largest_prime_below(length)
    ue = Ue((gain(0, 0.7, 6000), gain(-2, -2.0, 6000)), sign * delay, shift)
    samples, _ = received([ue], root, prime, length)
    beats, _ = run_group(samples, Config(root, prime, length, nominal_recip(length), [window], [shift]))
    return decode_beats(beats)[0]["peak"]


# Below M = 96 the peak moves by up to 7 bins with the phasor and lane rounding alone,
# so integer-delay bins are checked only where the main lobe is narrow enough.
R1_CASES = [(816, 25, 3, 0, 10), (816, 25, 0, 100, 131), (816, 400, 11, 3050, 3071), (816, 7, 5, 200, 200),
            (816, 810, 7, 1500, 1516), (96, 30, 2, 40, 57), (96, 4, 9, 20, 33), (96, 88, 1, 3060, 3080)]


def r1_misses(sign):
    misses = []
    for length, root, shift, window, delay in R1_CASES:
        peak = single_bin(length, root, shift, window, delay, sign)
        if peak != delay - window:
            misses.append(f"M={length} n={shift} delay={sign * delay} bin {peak}")
    return misses


def check_r1():
    misses = r1_misses(1)
    check("R1 reported bin equals delay - w", not misses, f"{len(R1_CASES)} cases" + "".join(", " + m for m in misses))
    misses = r1_misses(-1)
    check("R1 negative control with the delay sign flipped is caught", len(misses) > 0,
          f"{len(misses)} of {len(R1_CASES)} cases miss")


def check_r2():
    length, prime, root = 816, 811, 123
    strong_window, weak_window = 1000, 200
    config = Config(root, prime, length, nominal_recip(length), [weak_window, strong_window], [6, 2])
    weak = Ue((gain(-20, 0.4, 5000), gain(-20, 2.5, 5000)), weak_window + 12, 6)

    metrics = []
    wrong = []
    for quarter in range(4 * (HYPOTHESES - 1) + 1):
        position = quarter / 4
        strong = Ue((gain(0, 1.3, 5000), gain(0, -0.2, 5000)), strong_window + position, 2)
        samples, _ = received([strong, weak], root, prime, length)
        _, trace = run_group(samples, config)
        metrics.append(trace.metrics[1])
        if trace.rank[0] != 1:
            wrong.append(position)
    loss = 10 * math.log10(max(metrics) / min(metrics))
    check("R2 ranking across the window in quarter steps", not wrong,
          f"{len(metrics)} positions, worst coarse loss {loss:.2f} dB" + (f", wrong at {wrong}" if wrong else ""))



def check_r11():
    failures = []
    for length in (816, 96):
        prime = largest_prime_below(length)
        root = 31
        windows, shifts = [300, 2000], [4, 9]
        ues = [Ue((gain(0, 0.1, 5000), gain(-1, 0.9, 5000)), windows[0] - 0.4, shifts[0]),
               Ue((gain(-3, 2.0, 5000), gain(-2, 1.5, 5000)), windows[1] + HYPOTHESES - 1 + 0.4, shifts[1])]
        samples, _ = received(ues, root, prime, length)
        beats, _ = run_group(samples, Config(root, prime, length, nominal_recip(length), windows, shifts))
        by_ue = {result["ue"]: result for result in decode_beats(beats)}
        low, high = by_ue[0], by_ue[1]
        if not (low["peak"] == 0 and low["edge_low"] and not low["edge_high"] and low["left"] == 0 and low["right"] > 0):
            failures.append(f"M={length} low edge {low['peak']}")
        if not (high["peak"] == 31 and high["edge_high"] and not high["edge_low"] and high["right"] == 0
                and high["left"] > 0):
            failures.append(f"M={length} high edge {high['peak']}")
    check("R11 edge flags and zero outer neighbour", not failures, ", ".join(failures))


# group latency

def latency_misses():
    misses = []
    for lanes in range(6, 11):
        lengths = sorted(set(range(4 * lanes, 129)) | {203, 330, 511, 640, 777, 815, 816})
        for length in lengths:
            for ues in range(1, 9):
                for queued in (False, True):
                    for parity in (0, 1):
                        schedule = group_latency(length, ues, queued, parity, lanes)
                        formula = formula_latency(length, ues, queued, parity, lanes)
                        if schedule != formula:
                            misses.append(f"LANES={lanes} M={length} G={ues} {schedule} against {formula}")
    return misses


def check_latency():
    misses = latency_misses()
    check("latency formula equals the read schedule for M >= 4 LANES", not misses,
          "LANES 6 to 10, G 1 to 8, both starts and slot phases" + "".join(", " + m for m in misses[:3]))
    figures = [formula_latency(816, 8, queued, parity) for queued in (False, True) for parity in (0, 1)]
    check("latency at M = 816, G = 8", figures == [59067, 59068, 59055, 59054], " ".join(map(str, figures)))
    waits = [group_latency(length, ues) - formula_latency(length, ues) for length, ues in ((12, 1), (22, 8), (27, 3))]
    check("wait cycles below M = 4 LANES", all(wait > 0 for wait in waits), f"{waits} at (12, 1), (22, 8), (27, 3)")
    early = [group_latency(816, 8, queued, parity, write_flag=False) for queued in (False, True) for parity in (0, 1)]
    caught = [a != b for a, b in zip(early, figures)]
    check("latency negative control with the step writer free one cycle early is caught", all(caught),
          " ".join(map(str, early)))


# generated cases

CASE_NAMES = ("workload", "delays", "small", "odd", "edges", "fullscale", "ranking", "commit", "close")


def read_hex(path):
    lines = path.read_text().splitlines()
    if not lines[0].startswith("// generated by model/gen_cases.py from seed "):
        raise ValueError(f"{path.name} has no generator line")
    words = [int(line, 16) for line in lines[1:]]
    if words[0] != len(words) - 1:
        raise ValueError(f"{path.name} count {words[0]} against {len(words) - 1} entries")
    return words[1:]


def replay(block, staging, config_path, samples):
    for word in read_hex(config_path):
        staging.write(word >> 32, word & 0xFFFFFFFF)
    block.commit(staging.config())
    beats = []
    for word in samples:
        beats += block.sample(word >> 32, word & 0xFFFFFFFF)
    return beats


def check_cases():
    for name in CASE_NAMES:
        folder = ROOT / "tests" / "cases" / name
        try:
            samples = read_hex(folder / "samples.hex")
            block, staging = Block(), Staging()
            agree = replay(block, staging, folder / "config.hex", samples) == read_hex(folder / "expect.hex")
            agree &= latency_words(block.armed) == read_hex(folder / "latency.hex")
            if (folder / "config_b.hex").exists() or name == "commit":
                agree &= replay(block, staging, folder / "config_b.hex", samples) == read_hex(folder / "expect_b.hex")
                agree &= latency_words(block.armed) == read_hex(folder / "latency_b.hex")
            check(f"tests/cases/{name} replays to its expected beats and latency", agree and block.tag_errors == 0,
                  f"{len(samples)} samples, {block.group} groups")
        except (OSError, ValueError, IndexError) as error:
            check(f"tests/cases/{name} replays to its expected beats and latency", False, str(error))


def main():
    check_tables()
    check_rounder()
    check_widths()
    check_zc()
    check_stream()
    check_r1()
    check_r2()
    check_r11()
    check_latency()
    check_cases()
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
