#!/usr/bin/env python3
# Lane testbench windows

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import sassuolo_model as model

KINDS = ("channel", "channel", "channel", "uniform", "saturate", "radius", "negative", "zero", "gain", "clamp")


def clip(value):
    return max(-128, min(127, value))


def channel_taps(draw, sign=1):
    taps = [sign * draw.randint(100, 600)]
    magnitude = abs(taps[0]) * draw.uniform(0.2, 0.5)
    for _ in range(6):
        taps.append(draw.choice((-1, 1)) * int(magnitude))
        magnitude *= draw.uniform(0.3, 0.7)
    return taps


def channel_samples(draw, taps, sigma):
    symbols = [draw.choice(model.SYMBOLS) for _ in range(32)]
    samples = []
    for level in range(32):
        total = sum(taps[j] * symbols[level - j] for j in range(7) if level - j >= 0)
        samples.append(clip(round(total / 16 + draw.gauss(0, sigma))))
    return samples


def make_window(draw, kind):
    """Taps of the window's rail, samples, base radius, gain and scale."""
    scale = draw.choice((0, 1, 2, 3, 17, 64, 255, draw.randint(0, 255)))
    base = draw.randint(2000, 60000)
    gain = draw.randint(128, 512)
    if kind == "channel":
        taps = channel_taps(draw)
        samples = channel_samples(draw, taps, draw.uniform(1.0, 12.0))
    elif kind == "uniform":
        taps = [draw.randint(-2048, 2047) for _ in range(7)]
        samples = [draw.randint(-128, 127) for _ in range(32)]
    elif kind == "saturate":
        taps = [draw.choice((-1, 1)) * draw.randint(1500, 2047) for _ in range(7)]
        samples = [draw.choice((-128, 127, draw.randint(-128, 127))) for _ in range(32)]
        base = 65535
        gain = 1023
    elif kind == "radius":
        taps = channel_taps(draw)
        samples = channel_samples(draw, taps, draw.uniform(4.0, 30.0))
        base, gain = draw.choice(((0, draw.randint(0, 1023)), (draw.randint(0, 65535), 0), (draw.randint(1, 400), 1), (draw.randint(1, 3000), 256)))
    elif kind == "negative":
        taps = channel_taps(draw, -1)
        samples = channel_samples(draw, taps, draw.uniform(1.0, 12.0))
    elif kind == "zero":
        taps = [0] + channel_taps(draw)[1:]
        samples = [draw.randint(-128, 127) for _ in range(32)]
    elif kind == "gain":
        taps = channel_taps(draw, draw.choice((-1, 1)))
        samples = channel_samples(draw, taps, draw.uniform(1.0, 20.0))
        gain = draw.choice((0, 1, 1023))
        base = draw.choice((0, 1, 255, 256, 65535, draw.randint(0, 65535)))
    else:
        # errors around the clamp: a zero cursor and one large post-cursor
        taps = [0, draw.choice((-1, 1)) * draw.randint(670, 700)] + [draw.randint(-8, 8) for _ in range(5)]
        samples = [draw.choice((-128, -127, 126, 127, draw.randint(-128, 127))) for _ in range(32)]
    return taps, samples, base, gain, scale


def main():
    parser = argparse.ArgumentParser(description="Write lane testbench windows and their expected beats")
    parser.add_argument("--windows", type=int, default=200)
    parser.add_argument("--split", type=int, default=0, help="window that starts the sequence after a reset")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--kinds", default="mixed", help="mixed, or one kind")
    parser.add_argument("--profiles", type=int, default=64, help="number of profile indices that the windows name")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    draw = random.Random(arguments.seed)
    statistics = model.Statistics()
    os.makedirs(arguments.out, exist_ok=True)
    records = []
    beats = []
    number = 0
    for index in range(arguments.windows):
        if index in (0, arguments.split):
            number = draw.randint(0, 4095) if index else 0
        first = index in (0, arguments.split)
        kind = draw.choice(KINDS) if arguments.kinds == "mixed" else arguments.kinds
        taps, samples, base, gain, scale = make_window(draw, kind)
        rail = draw.randint(0, 1)
        other = [draw.randint(-2048, 2047) for _ in range(7)]
        rails = (taps, other) if rail == 0 else (other, taps)
        profile_index = draw.randint(0, arguments.profiles - 1)
        word = model.pack_profile(rails[0], rails[1], base, scale, draw.getrandbits(64))
        first_level = model.HEAD_LEVELS if first else 0
        before = statistics.radius_empty
        llrs = model.detect_window(samples, model.Profile(word), rail, gain, first_level, statistics)
        events = statistics.radius_empty - before
        beats.extend(model.window_beats(llrs, number, rail))
        packed_samples = 0
        for position, sample in enumerate(samples):
            packed_samples |= (sample & 0xFF) << (8 * position)
        meta = (events << 32) | (int(first) << 31) | (rail << 30) | (number << 16) | (profile_index << 10) | gain
        records.append("%016x%064x%064x" % (meta, word, packed_samples))
        number = (number + 2) % model.WINDOW_NUMBERS

    with open(os.path.join(arguments.out, "windows.hex"), "w") as handle:
        handle.write("\n".join(records) + "\n")
    with open(os.path.join(arguments.out, "beats.hex"), "w") as handle:
        handle.write("\n".join("%016x" % beat for beat in beats) + "\n")
    print("wrote %d windows, %d beats to %s" % (arguments.windows, len(beats), arguments.out))
    print("corners: radius_empty %d, saturated %d, clamped %d, distance>>4 at 255/256/257: %s, ties %d, h0<=0 windows %d" % (
        statistics.radius_empty, statistics.saturated, statistics.clamped,
        "/".join(str(statistics.clamp_values[value]) for value in (255, 256, 257)),
        statistics.ties, statistics.nonpositive_h0))


if __name__ == "__main__":
    main()
