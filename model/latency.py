from functools import lru_cache

from srs_toa_model import HYPOTHESES

LANES = 8

# measured in RTL simulation at LANES = 6 to 10: the last ordering read to the ranking, less LANES and
# G^2, and the last sample to the first step write together with the last search read to the last beat
RANK_CYCLES = 13
START_AND_END_CYCLES = 44
QUEUED_SAVING = 13


def ceil_div(a, b):
    return -(-a // b)


def gap(lanes):
    return (17 + (HYPOTHESES - 1) % lanes + 1) // 2 * 2


def passes(ues, lanes):
    return ceil_div(4 * ues, lanes) + ues * ceil_div(HYPOTHESES, lanes)


def pass_cycles(length):
    return 4 * ceil_div(length, 2)


@lru_cache(maxsize=None)
def read_span(length, ues, lanes=LANES, write_flag=True):
    """Cycles from the first word read of a group to its last, by the sequencer's read rules."""
    odd = length % 2
    last_word = (length - 1) // 2
    last_k = length - 1
    band_ends = [(length + 3) // 4 - 1, (length + 1) // 2 - 1, (3 * length + 3) // 4 - 1]
    coarse_slots = 4 * ues
    # the step writer is busy for its trigger, its delay, one cycle a lane and three stages, the last of
    # them the step-write flag
    busy_after = 3 if write_flag else 2

    cycle = 0
    state = "stream"
    searching = subtract = False
    base = iteration = word = antenna = 0
    first_word = True
    dump_age, read_age = 16, 63
    steps_free = 0
    order_valid = None
    first_read = None
    read_slot = False

    while True:
        k_high, k_low = 2 * word, 2 * word + 1
        last_now = word == last_word
        low_valid = not (odd and last_now)
        high_end = k_high == last_k
        low_end = low_valid and k_low == last_k
        if not searching:
            high_end = high_end or k_high in band_ends
            low_end = low_end or (low_valid and k_low in band_ends)
        spacing_ok = not (high_end and dump_age < lanes) and not (low_end and dump_age + 1 < lanes)
        gap_ok = not (first_word and subtract and read_age < gap(lanes))
        steps_ok = not (first_word and cycle < steps_free)
        read_now = state == "stream" and not read_slot and spacing_ok and gap_ok and steps_ok

        if read_now:
            if first_read is None:
                first_read = cycle
            if first_word:
                # the next pass's steps are written from this read on
                steps_free = cycle + 1 + 6 + 1 + lanes + busy_after
            if high_end or low_end:
                dump_age = 0 if low_end else 1
            elif dump_age != 16:
                dump_age += 1
            read_age = 1
            first_word = False
            if not last_now:
                word += 1
            elif not antenna:
                word, antenna = 0, 1
            else:
                word, antenna, first_word = 0, 0, True
                if not searching and base + lanes < coarse_slots:
                    base += lanes
                elif not searching:
                    state = "rank"
                    order_valid = cycle + RANK_CYCLES + lanes - odd + ues * ues
                elif base + lanes < HYPOTHESES:
                    base += lanes
                    subtract = False
                elif iteration + 1 < ues:
                    base, iteration, subtract = 0, iteration + 1, True
                else:
                    return cycle - first_read
        else:
            if dump_age != 16:
                dump_age += 1
            if read_age != 63:
                read_age += 1
            if state == "rank" and cycle == order_valid:
                # steps of the first search pass, then the state machine returns to the stream
                state = "stream"
                searching = True
                base = iteration = 0
                subtract = False
                steps_free = cycle + lanes + 3 + busy_after
                first_word = True
        cycle += 1
        read_slot = not read_slot


def slot_wait(parity, queued=False, lanes=LANES):
    """Wait for a read slot of a group whose start edge has this parity of unstalled cycles after the reset."""
    return (lanes + parity + queued) % 2


def group_latency(length, ues, queued=False, parity=0, lanes=LANES, write_flag=True):
    """clk cycles from the start edge of a group to the acceptance of its last beat, without stalls."""
    # the slot of the cycle in which the sequencer sets up the group, as measured
    read_slot = (parity + queued) % 2
    steps_done = lanes + 5 + write_flag
    first_read = steps_done + (steps_done + read_slot) % 2
    latency = (first_read + read_span(length, ues, lanes, write_flag) + START_AND_END_CYCLES
               + (HYPOTHESES - 1) % lanes - length % 2)
    return latency - QUEUED_SAVING if queued else latency


def formula_latency(length, ues, queued=False, parity=0, lanes=LANES):
    """The closed form of the specification, section Group latency, for M >= 4 LANES."""
    odd = length % 2
    ranking = ues * ues + 19 - odd
    ranking += ranking % 2
    start = 33 if queued else 46
    return (passes(ues, lanes) * pass_cycles(length) + (ues - 1) * (gap(lanes) - 2) + ranking + 3 * lanes
            + (HYPOTHESES - 1) % lanes - odd + start + slot_wait(parity, queued, lanes))
