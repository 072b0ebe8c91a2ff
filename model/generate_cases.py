#!/usr/bin/env python3
# Testbench case generator

import os
import random
import sys

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MODEL_DIR)

import sassuolo_model as model

CASES_DIR = os.path.join(os.path.dirname(MODEL_DIR), "tests", "cases")


class Draw:
    """Seeded draws built on random() alone, whose sequence Python keeps fixed across versions."""

    def __init__(self, seed):
        self.source = random.Random(seed)

    def integer(self, low, high):
        return low + int(self.source.random() * (high - low + 1))

    def choice(self, items):
        return items[self.integer(0, len(items) - 1)]

    def sign(self):
        return self.choice((-1, 1))

    def noise(self, sigma):
        return sigma * (sum(self.source.random() for _ in range(12)) - 6.0)


def clip_sample(value):
    return max(-128, min(127, value))


# Profiles

def channel_taps(draw, h0_low=160, h0_high=288):
    """Whitened channel: large main cursor, post-cursors of random sign decaying."""
    taps = [draw.integer(h0_low, h0_high)]
    magnitude = taps[0] * draw.integer(20, 45) / 100
    for _ in range(6):
        taps.append(draw.sign() * int(magnitude))
        magnitude *= draw.integer(35, 65) / 100
    return taps


def partial_response_taps(draw):
    """Taps whose sum is near zero, so symbol sequences offset by 2 give nearly the same samples."""
    main = draw.integer(200, 280)
    post = [draw.sign() * draw.integer(0, main // 16) for _ in range(5)]
    return [main, draw.integer(-16, 16) - main - sum(post)] + post


def large_taps(draw):
    return [draw.sign() * draw.integer(1200, 2047) for _ in range(7)]


def channel_profile(draw):
    return model.pack_profile(channel_taps(draw), channel_taps(draw),
                              draw.integer(8000, 40000), draw.integer(1, 3),
                              draw.integer(0, (1 << 64) - 1))


def filled_table(draw, entries):
    """64 profile words: the given entries, the rest plausible channels."""
    return [entries[index] if index in entries else channel_profile(draw)
            for index in range(model.PROFILE_ENTRIES)]


# Sample kinds

def channel_sample(draw, taps, symbols, s, sigma):
    total = 0
    for j in range(7):
        if s - j >= 0:
            total += taps[j] * symbols[s - j]
    return clip_sample(round(total / 16 + draw.noise(sigma)))


def sample_maker(kind, sigma=3.0):
    if kind == "channel":
        return lambda draw, taps, symbols, s: channel_sample(draw, taps, symbols, s, sigma)
    if kind == "uniform":
        return lambda draw, taps, symbols, s: draw.integer(-128, 127)
    if kind == "extreme":
        return lambda draw, taps, symbols, s: draw.choice((-128, 127))
    if kind == "midpoints":
        return lambda draw, taps, symbols, s: draw.choice((-32, 0, 32))
    raise ValueError(kind)


class Pair:
    """The plan of one window pair: sideband of beat 12n and how its 24 samples are made."""

    def __init__(self, profile_index, gain, kind="channel", sigma=3.0):
        self.profile_index = profile_index
        self.gain = gain
        self.make_sample = sample_maker(kind, sigma)


def build_beats(draw, pairs, table, writes=(), extra_beats=0, overrides=None, symbols_sent=model.SYMBOLS):
    """Make the beats of a stream of window pairs.

    Samples of pair n (stream samples 24n to 24n + 23) follow the taps that
    pair n will use, writes included. Beats other than 12n carry a random
    profile index and gain, which the block must ignore.
    """
    beat_count = 12 * len(pairs) + 1 + extra_beats
    sample_count = 2 * beat_count

    # Find the table each pair sees
    effective = []
    current = list(table)
    pending = sorted(writes, key=lambda write: write[0])
    for number, pair in enumerate(pairs):
        while pending and pending[0][0] <= 12 * number:
            _, entry, word = pending.pop(0)
            current[entry] = word
        effective.append(model.Profile(current[pair.profile_index]))

    # Draw symbols and samples per rail
    rails = []
    for rail in range(2):
        symbols = [draw.choice(symbols_sent) for _ in range(sample_count)]
        samples = []
        for s in range(sample_count):
            number = min(s // 24, len(pairs) - 1)
            taps = effective[number].taps[rail]
            samples.append(pairs[number].make_sample(draw, taps, symbols, s))
        rails.append(samples)
    for s, (i_value, q_value) in (overrides or {}).items():
        rails[0][s] = i_value
        rails[1][s] = q_value

    # Pack beats with the sideband on beat 12n only
    beats = []
    for b in range(beat_count):
        if b % 12 == 0 and b // 12 < len(pairs):
            pair = pairs[b // 12]
            index, gain = pair.profile_index, pair.gain
        else:
            index, gain = draw.integer(0, 63), draw.integer(0, 1023)
        beats.append(model.pack_sample_beat(rails[0][2 * b:2 * b + 2],
                                            rails[1][2 * b:2 * b + 2], index, gain))
    return beats


# Cases

def draw_distinct(draw, count, excluded=()):
    chosen = []
    while len(chosen) < count:
        index = draw.integer(0, model.PROFILE_ENTRIES - 1)
        if index not in chosen and index not in excluded:
            chosen.append(index)
    return chosen


def workload_stream(draw, pair_count, extra_beats=0):
    entries = {}
    for index in draw_distinct(draw, 4):
        entries[index] = channel_profile(draw)
    table = filled_table(draw, entries)
    pairs = []
    choices = sorted(entries)
    index = draw.choice(choices)
    sigma = draw.integer(90, 160) / 10
    while len(pairs) < pair_count:
        for _ in range(draw.integer(12, 40)):
            pairs.append(Pair(index, draw.integer(236, 276), "channel", sigma))
        index = draw.choice([other for other in choices if other != index])
        sigma = draw.integer(90, 160) / 10
    pairs = pairs[:pair_count]
    return table, build_beats(draw, pairs, table, extra_beats=extra_beats), ()


def unclipped_stream(draw, pair_count):
    # Send only the inner symbols over partial-response channels. Paths offset
    # by 2 then keep a small metric, so the final paths disagree at most levels
    # and most LLRs stay below the clip.
    entries = {}
    for index in draw_distinct(draw, 4):
        entries[index] = model.pack_profile(partial_response_taps(draw), partial_response_taps(draw),
                                            draw.integer(56000, 60000), draw.integer(1, 3),
                                            draw.integer(0, (1 << 64) - 1))
    table = filled_table(draw, entries)
    pairs = []
    choices = sorted(entries)
    index = draw.choice(choices)
    while len(pairs) < pair_count:
        sigma = draw.integer(20, 40) / 10
        for _ in range(draw.integer(12, 40)):
            pairs.append(Pair(index, draw.integer(236, 276), "channel", sigma))
        index = draw.choice([other for other in choices if other != index])
    pairs = pairs[:pair_count]
    return table, build_beats(draw, pairs, table, symbols_sent=(-1, 1)), ()


def reset_table():
    # Use one table for both reset cases, since a core reset keeps the profile table
    draw = Draw(56)
    entries = {index: channel_profile(draw) for index in (9, 44)}
    return filled_table(draw, entries)


def reset_stream(seed, pair_count, extra_beats):
    draw = Draw(seed)
    table = reset_table()
    pairs = []
    for number in range(pair_count):
        index = 9 if (number // 7) % 2 == 0 else 44
        pairs.append(Pair(index, draw.integer(240, 272), "channel", 5.0))
    return table, build_beats(draw, pairs, table, extra_beats=extra_beats), ()


def profiles_stream(draw):
    table = []
    for _ in range(model.PROFILE_ENTRIES):
        i_taps = channel_taps(draw, 160, 480)
        q_taps = channel_taps(draw, 160, 480)
        if draw.integer(0, 3) == 0:
            i_taps = [-tap for tap in i_taps]
        table.append(model.pack_profile(i_taps, q_taps, draw.integer(2000, 40000),
                                        draw.integer(0, 3), draw.integer(0, (1 << 64) - 1)))

    # Name entries 20, 33 and 50 only where the writes need them
    fixed = {10: 20, 14: 20, 22: 20, 12: 33, 16: 33, 25: 50}
    indices = []
    for number in range(32):
        if number in fixed:
            indices.append(fixed[number])
            continue
        while True:
            index = draw.integer(0, model.PROFILE_ENTRIES - 1)
            neighbours = [indices[-1]] if indices else []
            neighbours.append(fixed.get(number + 1))
            if index not in (20, 33, 50) and index not in neighbours:
                break
        indices.append(index)

    # Rewrite entry 20 just after window 10 named it, entry 33 exactly at beat 12n of window 16
    writes = []
    for beat, entry in ((12 * 5 + 7, 50), (12 * 10 + 1, 20), (12 * 16, 33), (12 * 20 + 5, 20)):
        word = model.pack_profile(channel_taps(draw, 160, 480), channel_taps(draw, 160, 480),
                                  draw.integer(2000, 40000), draw.integer(1, 3))
        writes.append((beat, entry, word))

    pairs = [Pair(index, draw.integer(128, 512), "channel", draw.integer(20, 60) / 10)
             for index in indices]
    return table, build_beats(draw, pairs, table, writes), writes


def corners_stream(draw):
    clamp_taps = [1024, 2047, 0, 0, 0, 0, 0]
    ties_taps = [256, 0, 0, 0, 0, 0, 0]
    negative_channel = [-tap for tap in channel_taps(draw)]
    steep_negative = [-2048] + [draw.sign() * draw.integer(0, 300) for _ in range(6)]
    zero_main = [0] + channel_taps(draw)[1:]
    small_taps = [16] + [draw.integer(-4, 4) for _ in range(6)]
    clamp_random = [[1024] + [draw.sign() * draw.integer(500, 2047) for _ in range(6)]
                    for _ in range(2)]

    entries = {
        1: model.pack_profile(large_taps(draw), large_taps(draw), 65535, 255),
        2: model.pack_profile(small_taps, small_taps, 65535, 1),
        3: model.pack_profile(channel_taps(draw), channel_taps(draw), 1, 4),
        4: model.pack_profile(channel_taps(draw), channel_taps(draw), 30000, 4),
        5: model.pack_profile(negative_channel, steep_negative, 20000, 3),
        6: model.pack_profile(zero_main, [0] * 7, 20000, 5),
        7: model.pack_profile(channel_taps(draw), channel_taps(draw), 16000, 2),
        8: model.pack_profile(channel_taps(draw), channel_taps(draw), 20000, 2),
        9: model.pack_profile(clamp_taps, clamp_taps, 65200, 0),
        10: model.pack_profile(ties_taps, ties_taps, 65535, 8),
        11: model.pack_profile(clamp_random[0], clamp_random[1], 65200, 1),
    }
    table = filled_table(draw, entries)

    pairs = []
    pairs += [Pair(1, 1023, "uniform") for _ in range(4)]
    pairs += [Pair(2, 256, "extreme")]
    pairs += [Pair(3, 256, "channel", 4.0) for _ in range(2)]
    pairs += [Pair(4, 0, "channel", 4.0) for _ in range(2)]
    pairs += [Pair(5, 256, "channel", 3.0) for _ in range(3)]
    pairs += [Pair(6, 256, "channel", 3.0) for _ in range(2)]
    pairs += [Pair(7, 1023, "channel", 3.0), Pair(8, 1023, "channel", 3.0)]
    pairs += [Pair(9, 256, "uniform") for _ in range(4)]
    pairs += [Pair(10, 256, "midpoints") for _ in range(2)]
    pairs += [Pair(11, 256, "uniform") for _ in range(4)]
    while len(pairs) < 32:
        pairs.append(Pair(draw.integer(1, 11), draw.choice((0, 1, 255, 256, 1023)), "channel", 4.0))

    # Set the first two levels of windows 17 to 19 so that |e| >> 4 is 255, 256 and 257
    overrides = {}
    for number, (i_second, q_second) in zip((17, 18, 19), ((-64, -62), (-63, -64), (-62, -63))):
        start = 24 * number - 6
        overrides[start] = (-128, -128)
        overrides[start + 1] = (i_second, q_second)
    return table, build_beats(draw, pairs, table, overrides=overrides), ()


def wrap_stream(draw, pair_count):
    table = filled_table(draw, {})
    pairs = [Pair(12, 256, "channel", 3.0)] * pair_count
    return table, build_beats(draw, pairs, table), ()


# Output-stall steps

STEP_STALL = 1
STEP_CLEAR_IN_STALL = 2
STEP_CLEAR_AFTER = 3
STEP_CORE_RESET = 4
STEP_CONTROL_RESET = 5

EITHER = 2
NOT_READ = 3
ANY_SLOT = 15

CLK_NS = 1.25
CTL_NS = 5.0
SETTLE_NS = 60.0
CORE_RESET_NS = 50.0
PIN_DELAY_NS = 0.3
FIRST_ACCESS_NS = 6 * CTL_NS
EARLY_READ_EDGE = 94
EARLY_READ_RESET_EDGE = 120
QUIET_EDGES = 40
TAIL_EDGES = 240

# Offsets of the first ctl_clk edge, none on a clk edge
CTL_OFFSETS = [0.3 + 0.6 * i for i in range(8)]


def edge_time(index):
    return (index + 0.5) * CLK_NS


def edge_slot(index, offset):
    """Quarter of the ctl_clk period in which clk edge `index` falls."""
    return int(((edge_time(index) - offset) % CTL_NS) // CLK_NS)


def first_edge_in_slot(slot, offset):
    index = QUIET_EDGES
    while edge_slot(index, offset) != slot:
        index += 1
    return index


def clear_after_edge(index, offset):
    """Index of the first ctl_clk edge after clk edge `index`."""
    return int((edge_time(index) - offset) // CTL_NS) + 1


def settled_value(values):
    if values and all(value == values[0] for value in values) and values[0] is not None:
        return values[0]
    return EITHER


def flags_between(trace, flags, start, end):
    return [flag for (time, _, _), flag in zip(trace[1], flags) if start <= time <= end]


def step_expectations(kind, edges, position, slot, length, offset):
    """Expected OUT_STALL reads of one step at one ctl_clk offset: before, first and settled."""
    before, first, settled = [], [], []
    start = first_edge_in_slot(step_slot(kind, edges, position, slot), offset)
    last = start + edges - 1
    clears = ()
    core_reset = ()
    control_reset = ()
    stalled = range(start, last + 1)

    if kind == STEP_CLEAR_IN_STALL:
        clears = (clear_after_edge(start + position - 1, offset),)
    elif kind == STEP_CLEAR_AFTER:
        clears = (clear_after_edge(last + position, offset),)
    elif kind == STEP_CORE_RESET:
        # The stall lasts until the core reset acts, three edges after the pin falls
        fall = edge_time(start + position - 1) + PIN_DELAY_NS
        core_reset = ((fall, fall + CORE_RESET_NS),)
        last = start + position + 2
        stalled = range(start, last + 1)
    elif kind == STEP_CONTROL_RESET:
        fall = edge_time(start + position - 1) + PIN_DELAY_NS
        control_reset = ((fall, fall + length * CLK_NS),)

    count = max(last, start + position + length) + TAIL_EDGES
    trace = model.two_clock_trace(count, offset, stalled, core_reset, control_reset, clears)
    flags = model.out_stall_flags(*trace)
    end = count * CLK_NS
    if kind in (STEP_STALL, STEP_CLEAR_AFTER, STEP_CLEAR_IN_STALL):
        settled = flags_between(trace, flags, edge_time(last) + SETTLE_NS, end)
        if clears:
            clear_time = offset + clears[0] * CTL_NS
            settled = flags_between(trace, flags, max(edge_time(last), clear_time) + SETTLE_NS, end)
            if kind == STEP_CLEAR_IN_STALL:
                first = flags_between(trace, flags, clear_time + CTL_NS, clear_time + 4 * CTL_NS)
    elif kind == STEP_CORE_RESET:
        rise = core_reset[0][1]
        first = flags_between(trace, flags, rise, rise + FIRST_ACCESS_NS)
        settled = flags_between(trace, flags, rise + SETTLE_NS, end)
    else:
        fall, rise = control_reset[0]
        if position >= EARLY_READ_RESET_EDGE:
            before = flags_between(trace, flags, edge_time(start + EARLY_READ_EDGE - 1), fall)
        first = flags_between(trace, flags, rise, rise + FIRST_ACCESS_NS)
        settled = flags_between(trace, flags, max(rise, edge_time(last)) + SETTLE_NS, end)
    return [settled_value(values) if values else NOT_READ for values in (before, first, settled)]


def step_slot(kind, edges, position, slot):
    # Start a stall with a clear so that the clear's clk edge is the last of its ctl_clk period
    if kind == STEP_CLEAR_IN_STALL:
        return (3 - (position - 1)) % 4
    if kind == STEP_CLEAR_AFTER:
        return (3 - (edges + position - 1)) % 4
    return slot


def fold(results):
    """One expectation over every ctl_clk offset and slot: the common value, else either."""
    folded = []
    for values in zip(*results):
        folded.append(values[0] if all(value == values[0] for value in values) else EITHER)
    return folded


def out_stall_steps():
    steps = []
    for slot in range(4):
        steps.append((STEP_STALL, 63, 0, slot, 0))
    for slot in range(4):
        steps.append((STEP_STALL, 64, 0, slot, 0))
    for edges in (62, 65, 200):
        steps.append((STEP_STALL, edges, 0, ANY_SLOT, 0))
    for edges, position in ((210, 150), (110, 66), (130, 80), (330, 170), (360, 300)):
        steps.append((STEP_CLEAR_IN_STALL, edges, position, ANY_SLOT, 0))
    for position in (0, 3, 8, 12, 16, 19, 21, 22, 23, 24, 25, 26, 27, 28, 29, 32, 40):
        steps.append((STEP_CLEAR_AFTER, 100, position, ANY_SLOT, 0))
    for position in (10, 30):
        steps.append((STEP_CLEAR_AFTER, 64, position, ANY_SLOT, 0))
    for position in (56, 60, 61, 62, 63):
        steps.append((STEP_CORE_RESET, 0, position, ANY_SLOT, 0))
    for position in (64, 65):
        for slot in range(4):
            steps.append((STEP_CORE_RESET, 0, position, slot, 0))
    for position in (66, 67, 69, 72, 80, 100):
        steps.append((STEP_CORE_RESET, 0, position, ANY_SLOT, 0))
    for edges, position, length in ((160, 140, 80), (100, 101, 8), (400, 140, 40), (200, 120, 8)):
        steps.append((STEP_CONTROL_RESET, edges, position, ANY_SLOT, length))

    rows = []
    for kind, edges, position, slot, length in steps:
        results = []
        slots = range(4) if step_slot(kind, edges, position, slot) == ANY_SLOT else (slot,)
        for offset in CTL_OFFSETS:
            for each in slots:
                results.append(step_expectations(kind, edges, position, each, length, offset))
        rows.append((kind, edges, position, slot, length) + tuple(fold(results)))
    return rows


CASES = [
    ("workload", lambda: workload_stream(Draw(1), 200)),
    ("stalls", lambda: workload_stream(Draw(2), 60)),
    ("profiles", lambda: profiles_stream(Draw(3))),
    ("corners", lambda: corners_stream(Draw(4))),
    ("reset_a", lambda: reset_stream(5, 20, 7)),
    ("reset_b", lambda: reset_stream(6, 20, 0)),
    ("wrap", lambda: wrap_stream(Draw(7), 4136)),
    ("unclipped", lambda: unclipped_stream(Draw(8), 100)),
    ("out_stall", lambda: workload_stream(Draw(9), 40)),
]


# Files

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return os.path.getsize(path)


def clipped_share(expected):
    llrs = [(beat >> (6 * k)) & 0x3F for beat in expected for k in range(8)]
    clipped = sum(1 for llr in llrs if llr in (31, 64 - 31))
    return 100.0 * clipped / len(llrs) if llrs else 0.0


def write_case(name, table, beats, writes):
    directory = os.path.join(CASES_DIR, name)
    os.makedirs(directory, exist_ok=True)
    statistics = model.Statistics()
    expected = model.detect_stream(beats, table, writes, statistics)
    statistics.clipped_share = clipped_share(expected)

    size = write_lines(os.path.join(directory, "profiles.hex"), [f"{word:064x}" for word in table])
    size += write_lines(os.path.join(directory, "beats.hex"),
                        [f"{len(beats):08x}"] + [f"{beat:012x}" for beat in beats])
    size += write_lines(os.path.join(directory, "expected.hex"),
                        [f"{len(expected):08x}"] + [f"{beat:016x}" for beat in expected])
    writes_path = os.path.join(directory, "writes.hex")
    if writes:
        size += write_lines(writes_path, [f"{len(writes):08x}"]
                            + [f"{beat:08x} {entry:02x} {word:064x}" for beat, entry, word in writes])
    elif os.path.exists(writes_path):
        os.remove(writes_path)
    return statistics, len(expected), size


README_HEAD = """Testbench cases
===============

Every file under this folder is generated by ``model/generate_cases.py``
from the reference model. Run ``python3 model/generate_cases.py`` from the
repository root to write them again. The script takes no options and its
seeds are fixed, so every run writes the same files. Do not edit the files
by hand.

Files
-----

Every case is a folder with the files below, all read with ``$readmemh``.

================  ===============================================================
file              contents
================  ===============================================================
``profiles.hex``  64 lines, one 256-bit profile word each (64 hex digits), entry 0
                  first, loaded through the register port before traffic
``beats.hex``     the beat count N (8 hex digits), then N lines of ``in_data``
                  (12 hex digits)
``expected.hex``  the beat count M (8 hex digits), then M lines of ``out_data``
                  (16 hex digits) in the order I0, Q0, I1, Q1 and so on, each
                  window's beats from 5 down to 0
``writes.hex``    only in ``profiles``: the write count W (8 hex digits), then W
                  lines of beat index (8 hex digits), entry (2) and word (64),
                  separated by single spaces
``steps.hex``     only in ``out_stall``: the step count S (8 hex digits), then S
                  lines of kind (2 hex digits), edges (4), position (4), slot (2),
                  length (4) and three expected reads (1 each), separated by
                  single spaces
================  ===============================================================

Only windows whose samples are all in ``beats.hex`` are in ``expected.hex``.
Beats other than beat ``12n`` carry a random profile index and gain, which
the block must ignore.

For a line of ``writes.hex`` you stop the input before that beat index,
write the entry through the register port and wait until
``STATUS.PROFILE_BUSY`` is 0 before you go on. The model applies such a
write to every window whose beat ``12n`` is at or after that beat index.

Cases
-----

=============  ============================================================================
case           use
=============  ============================================================================
``workload``   realistic stream with four channel profiles, run at full rate to measure
               throughput and to give the activity for power
``stalls``     like ``workload``, run with input gaps and output stalls
``profiles``   a different profile in every window pair, and four profile writes during
               traffic (entry 20 is rewritten at beat 121, while window 10 still names it,
               and entry 33 exactly at beat 192, which window 16 sees)
``corners``    the arithmetic corners in the table below
``reset_a``    run before a core reset. It ends with 7 beats of an incomplete window,
               so the reset discards a window in flight
``reset_b``    run after that core reset. It has the same profile table as ``reset_a``,
               which the core reset must keep
``wrap``       enough window pairs for the window number to wrap past 4,095 and run
               40 pairs further
``unclipped``  only the inner symbols over four partial-response channels whose taps sum
               to nearly zero, run at full rate. Paths offset by 2 stay close in metric,
               so most LLRs are below the clip of 31
``out_stall``  a stream like ``workload`` that the output-stall runs hold back, and
               start again after each core reset, with the steps of those runs
=============  ============================================================================

The window pairs of ``corners`` are laid out as follows.

=======  =====  ==========================================================================
windows  entry  corner
=======  =====  ==========================================================================
0-3      1      taps of 1,200 to 2,047 against random samples, gain 1,023, radius 65,535:
                saturated metrics and clamped errors
4        2      samples at -128 and 127 against taps of 16 and less
5-6      3      base radius 1: the radius removes every candidate at most levels
7-8      4      gain 0, so radius 0
9-11     5      I rail with a negated channel (h0 < 0), Q rail with h0 = -2,048
12-13    6      I rail with h0 = 0, Q rail with every tap 0
14       7      gain 1,023 with base radius 16,000 (radius 63,937)
15       8      gain 1,023 with base radius 20,000 (radius saturates at 65,535)
16-19    9      taps 1,024 and 2,047, radius 65,200, LLR scale 0. The first two samples
                of windows 17 to 19 give child 1 of survivor 0 ``|e| >> 4`` of 255, 256
                and 257 at level 1, where only 255 stays within the radius
20-21    10     h0 = 256 alone with samples on the decision midpoints: ties of children
                and of candidates
22-25    11     h0 = 1,024 with large post-cursors and radius 65,200: errors around the
                clamp decide which candidates survive
26-31    1-11   the entries above again, with gains of 0, 1, 255, 256 and 1,023
=======  =====  ==========================================================================

Corner counts
-------------

The counts below come from the model, and windows are counted per rail.
Radius empty counts levels where the radius removed every candidate. If
you clear ``EVENTS`` before a case, ``EVENTS.RADIUS_EMPTY`` must be set
after it exactly when that count is nonzero. Saturated counts candidates
whose metric reached 65,535 by saturation, clamp counts candidates with
``|e| >> 4`` of at least 256, and ties counts levels where the candidate
index decided the best path or the fourth place. Clipped gives the share of
LLRs at -31 or 31.

"""


STEPS_README = """
Output-stall steps
------------------

``steps.hex`` in ``out_stall`` lists the steps of the output-stall runs.
Every step starts with ``EVENTS.OUT_STALL`` clear and no stall going on. A
stall of N edges means that ``out_valid`` is high and ``out_ready`` low at
exactly N consecutive rising edges of ``clk``. Its first edge falls in the
given slot, the quarter of the ``ctl_clk`` period counted from a rising edge
of ``ctl_clk``, or in any slot where the slot is 15. The clocks run at 1.25 ns
and 5 ns.

====  ==================  ====================================================================
kind  step                what is done, and when the flag is read
====  ==================  ====================================================================
1     stall               a stall of N edges. The flag is read 60 ns after the last stalled
                          edge
2     clear in a stall    a stall of N edges, and a write of 1 to ``OUT_STALL`` that takes
                          effect at the first ``ctl_clk`` edge after stalled edge K (the
                          position). The flag is read right after the write, while the stall
                          goes on, and 60 ns after the stall
3     clear after a       a stall of N edges, and a clear that takes effect at the first
      stall               ``ctl_clk`` edge after the m-th ``clk`` edge past the last stalled
                          edge (m is the position). The flag is read 60 ns after the clear
4     core reset          the output stalled until the core reset acts, with ``rst_n`` low
                          from 0.3 ns after stalled edge P (the position) for 50 ns. The
                          stall ends at the edge where the reset acts, the third after the
                          pin falls. The flag is read in the first access after ``rst_n``
                          rises and 60 ns after it
5     control reset       a stall of N edges, and ``ctl_rst_n`` low from 0.3 ns after ``clk``
                          edge F of the stall (the position, counted from its first edge)
                          for the given length in ``clk`` periods. The flag is read during
                          the stall before the reset when F is 120 or more, in the first
                          access after ``ctl_rst_n`` rises, and 60 ns after the later of that
                          rise and the last stalled edge
====  ==================  ====================================================================

An expected read is 0 or 1, 2 where either value is allowed, and 3 where
the step makes no such read. The model works each step out for every slot
that it allows and for eight phases of ``ctl_clk``, and writes 2 where they
differ.

"""


def steps_table(rows):
    header = ("step", "kind", "edges", "position", "slot", "length", "before", "first", "settled")
    names = {0: "0", 1: "1", 2: "either", 3: "-"}
    cells = [header]
    for number, (kind, edges, position, slot, length, before, first, settled) in enumerate(rows):
        cells.append((str(number), str(kind), str(edges), str(position),
                      "any" if slot == ANY_SLOT else str(slot), str(length),
                      names[before], names[first], names[settled]))
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def write_steps(rows):
    lines = [f"{len(rows):08x}"]
    for kind, edges, position, slot, length, before, first, settled in rows:
        lines.append(f"{kind:02x} {edges:04x} {position:04x} {slot:02x} {length:04x} {before:x} {first:x} {settled:x}")
    return write_lines(os.path.join(CASES_DIR, "out_stall", "steps.hex"), lines)


def readme_table(rows):
    header = ("case", "windows", "in beats", "out beats", "radius empty", "saturated",
              "clamp", "255/256/257", "h0 <= 0", "ties", "clipped", "bytes")
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    os.makedirs(CASES_DIR, exist_ok=True)
    rows = []
    for name, make in CASES:
        print(f"generating {name}", flush=True)
        table, beats, writes = make()
        statistics, output_count, size = write_case(name, table, beats, writes)
        clamp_values = "/".join(str(statistics.clamp_values[value]) for value in (255, 256, 257))
        row = (name, str(statistics.windows), str(len(beats)), str(output_count),
               str(statistics.radius_empty), str(statistics.saturated), str(statistics.clamped),
               clamp_values, str(statistics.nonpositive_h0), str(statistics.ties),
               f"{statistics.clipped_share:.1f}%", str(size))
        rows.append(row)
        print(f"  windows {row[1]}, beats in {row[2]}, out {row[3]}, writes {len(writes)}, "
              f"radius empty {row[4]}, saturated {row[5]}, clamp {row[6]} ({row[7]}), "
              f"h0<=0 {row[8]}, ties {row[9]}, clipped {row[10]}, {size} bytes", flush=True)

    # Work out the output-stall steps
    print("working out the output-stall steps", flush=True)
    out_stall = [row for row in rows if row[0] == "out_stall"]
    if not out_stall or out_stall[0][4] != "0":
        raise SystemExit("case out_stall must have no radius-empty level, since its runs expect EVENTS.RADIUS_EMPTY clear")
    steps = out_stall_steps()
    size = write_steps(steps)
    print(f"  {len(steps)} steps, {size} bytes", flush=True)

    with open(os.path.join(CASES_DIR, "README.rst"), "w") as handle:
        handle.write(README_HEAD + readme_table(rows) + STEPS_README + steps_table(steps))
    print(f"wrote {len(rows)} cases to {CASES_DIR}")


if __name__ == "__main__":
    main()
