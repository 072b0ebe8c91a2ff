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


CASES = [
    ("workload", lambda: workload_stream(Draw(1), 200)),
    ("stalls", lambda: workload_stream(Draw(2), 60)),
    ("profiles", lambda: profiles_stream(Draw(3))),
    ("corners", lambda: corners_stream(Draw(4))),
    ("reset_a", lambda: reset_stream(5, 20, 7)),
    ("reset_b", lambda: reset_stream(6, 20, 0)),
    ("wrap", lambda: wrap_stream(Draw(7), 4136)),
    ("unclipped", lambda: unclipped_stream(Draw(8), 100)),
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

    with open(os.path.join(CASES_DIR, "README.rst"), "w") as handle:
        handle.write(README_HEAD + readme_table(rows))
    print(f"wrote {len(rows)} cases to {CASES_DIR}")


if __name__ == "__main__":
    main()
