#!/usr/bin/env python3
# Reference model self-test

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sassuolo_model as model


def survivor_table(survivors):
    return [None if s is None else s.metric for s in survivors]


def clamp_profile_level_0():
    taps = [1024, 2047, 0, 0, 0, 0, 0]
    start = [model.Survivor(0, (0,) * 6), None, None, None]
    survivors, pointers, empty = model.search_level(start, -128, taps, 65200)
    return taps, survivors, pointers, empty


def check_children_zero_and_negative_h0():
    # h0 = 0 puts every symbol at the same distance
    assert model.children(500, 0) == [(-3, 500), (-1, 500)]
    assert model.children(-77, 0) == [(-3, 77), (-1, 77)]

    # r = 250 against h0 = -100 is nearest to -3, then -1
    assert model.children(250, -100) == [(-3, 50), (-1, 150)]
    assert model.children(2000, 400) == [(3, 800), (1, 1600)]

    # Midpoints go to the lower symbol
    assert model.children(0, 256) == [(-1, 256), (1, 256)]
    assert model.children(-512, 256) == [(-3, 256), (-1, 256)]
    assert model.children(512, -256) == [(-3, 256), (-1, 256)]


def check_branch_clamp():
    assert model.branch_metric(15) == 0
    assert model.branch_metric(16) == 1
    assert model.branch_metric(4080) == 65025
    assert model.branch_metric(4095) == 65025
    assert model.branch_metric(4096) == 65536
    assert model.branch_metric(4111) == 65536
    assert model.branch_metric(4112) == 65536
    assert model.branch_metric(45056) == 65536


def check_clamp_levels():
    # Level 0 from y = -128 with h0 = 1024 gives children -3 and -1 at 4096 each
    taps, survivors, pointers, empty = clamp_profile_level_0()
    assert not empty
    assert survivor_table(survivors) == [0, 0, None, None]
    assert pointers == [(0, -3), (0, -1), None, None]
    assert survivors[0].history == (-3, 0, 0, 0, 0, 0)

    # |e| >> 4 = 255 for candidate 1 (metric 65025) stays within radius 65200
    new, pointers, empty = model.search_level(survivors, -64, taps, 65200)
    assert not empty
    assert survivor_table(new) == [0, 16129, 16129, 65025]
    assert pointers == [(1, 1), (0, 3), (1, -1), (0, 1)]

    # |e| >> 4 = 256 saturates candidate 1, and the radius drops it
    new, pointers, empty = model.search_level(survivors, -63, taps, 65200)
    assert survivor_table(new) == [0, 16129, 16384, None]
    assert pointers == [(1, 1), (1, 3), (0, 3), None]

    # |e| >> 4 = 257 is clamped to the same saturated metric
    new, pointers, empty = model.search_level(survivors, -62, taps, 65200)
    assert survivor_table(new) == [0, 15875, 16640, None]
    assert pointers == [(1, 1), (1, 3), (0, 3), None]
    assert new[1].history == (3, -1, 0, 0, 0, 0)


def check_window_zero():
    # Window 0 starts at level 6 with an empty history and never reads positions 0 to 5
    taps = [1024, 2047, 0, 0, 0, 0, 0]
    samples = [127] * 6 + [-128] + [0] * 25
    _, pointers = model.search_window(samples, taps, 65200, first_level=6)
    assert pointers[:6] == [None] * 6
    assert pointers[6] == [(0, -3), (0, -1), None, None]

    _, pointers = model.search_window(samples, taps, 65200, first_level=0)
    assert pointers[6] != [(0, -3), (0, -1), None, None]


def check_candidate_ties():
    # Equal metrics rank by candidate index
    taps = [0, 0, 0, 0, 0, 0, 0]
    start = [model.Survivor(0, (1, 1, 1, 1, 1, 1)) for _ in range(4)]
    new, pointers, _ = model.search_level(start, 37, taps, 65535)
    assert pointers == [(0, -3), (0, -1), (1, -3), (1, -1)]
    assert survivor_table(new) == [0, 0, 0, 0]

    taps = [256, 0, 0, 0, 0, 0, 0]
    start = [model.Survivor(0, (0,) * 6) for _ in range(4)]
    new, pointers, _ = model.search_level(start, 0, taps, 65535)
    assert pointers == [(0, -1), (0, 1), (1, -1), (1, 1)]

    # Candidate 2 beats candidate 1 on metric, and candidate 4 loses fourth place on index
    start = [model.Survivor(0, (0,) * 6), model.Survivor(0, (0,) * 6),
             model.Survivor(256, (0,) * 6), None]
    new, pointers, _ = model.search_level(start, 4, taps, 65535)
    assert pointers == [(0, 1), (1, 1), (0, -1), (1, -1)]
    assert survivor_table(new) == [0, 0, 256, 256]


def check_radius_empty():
    assert model.window_radius(1000, 0) == 0
    assert model.window_radius(300, 256) == 300
    assert model.window_radius(1000, 383) == 1496
    assert model.window_radius(20000, 1023) == 65535
    assert model.window_radius(65535, 1023) == 65535

    # Both candidates cost 4096: radius 4095 removes them all, 4096 keeps both
    taps = [1024, 0, 0, 0, 0, 0, 0]
    start = [model.Survivor(0, (0,) * 6), None, None, None]
    new, pointers, empty = model.search_level(start, -128, taps, 4095)
    assert empty
    assert survivor_table(new) == [0, None, None, None]
    assert pointers == [(0, -3), None, None, None]
    new, pointers, empty = model.search_level(start, -128, taps, 4096)
    assert not empty
    assert survivor_table(new) == [0, 0, None, None]

    # Radius 0 keeps equal-metric survivors
    start = [model.Survivor(0, (0,) * 6), model.Survivor(0, (0,) * 6), None, None]
    new, pointers, empty = model.search_level(start, 0, [0] * 7, 0)
    assert not empty
    assert survivor_table(new) == [0, 0, 0, 0]


def check_llrs():
    assert model.scaled_metric(100, 16) == 25
    assert model.scaled_metric(300, 16) == 31
    assert model.scaled_metric(63, 1) == 0
    assert model.scaled_metric(64, 1) == 1
    assert model.scaled_metric(65535, 255) == 31

    # Gray labels: -3 00, -1 01, +1 11, +3 10
    assert model.level_llrs([-3, -1, 3], [0, 25, 31]) == [31, 25]
    assert model.level_llrs([1, 3, -1], [0, 25, 31]) == [-31, -25]
    assert model.level_llrs([3], [0]) == [-31, 31]
    assert model.level_llrs([-1, 1], [0, 0]) == [0, -31]
    assert model.level_llrs([-1, -3, 1], [0, 7, 3]) == [3, -7]

    # The nearest disagreeing path sets the magnitude
    assert model.level_llrs([-1, 3, 1], [0, 20, 9]) == [9, -20]


def check_traceback():
    # Survivors 0 and 1 swap lineage at level 7
    pointers = [None] * 6 + [[(0, -3), (0, 1), None, None], [(1, 3), (0, -1), None, None]]
    pointers += [[(0, 1), (1, 1), None, None] for _ in range(24)]
    finals = [model.Survivor(0, ()), model.Survivor(5, ()), None, None]
    paths = model.trace_paths(finals, pointers)
    assert paths[0][:3] == [1, 3, 1] and paths[1][:3] == [-3, -1, 1]
    assert paths[2] is None and paths[3] is None

    llrs = model.window_llrs(finals, pointers, 64)
    assert llrs[:6] == [-5, -5, -5, 5, -31, -31]
    assert llrs[46:] == [-31, -31]


def check_beat_and_profile_fields():
    beat = model.SampleBeat(0xFFEAFF017F80)
    assert (beat.q_early, beat.i_early, beat.q_late, beat.i_late) == (-128, 127, 1, -1)
    assert (beat.profile_index, beat.gain) == (0x2A, 0x3FF)
    assert beat.samples(0) == (127, -1)
    assert model.pack_sample_beat((127, -1), (-128, 1), 0x2A, 0x3FF) == 0xFFEAFF017F80

    word = (0x800 | 0x7FF << 72 | 0xFFF << 84 | 0x123 << 156
            | 0xBEEF << 168 | 0xA5 << 184 | ((1 << 64) - 1) << 192)
    profile = model.Profile(word)
    assert profile.taps[0] == [-2048, 0, 0, 0, 0, 0, 2047]
    assert profile.taps[1] == [-1, 0, 0, 0, 0, 0, 0x123]
    assert (profile.base_radius, profile.llr_scale) == (0xBEEF, 0xA5)
    assert model.pack_profile(profile.taps[0], profile.taps[1], 0xBEEF, 0xA5, (1 << 64) - 1) == word


def check_tag_layout():
    llrs = [1, -1, 31, -31, 0, 2, -2, 5]
    assert model.pack_output_beat(llrs, 0xABC, 1, 5) == 0xABCD17E08085FFC1
    assert model.pack_output_beat([0] * 8, 4097, 0, 0) >> 48 == 0x0010
    assert model.pack_output_beat([0] * 8, 4095, 1, 2) >> 48 == 0xFFFA

    # Beat k holds levels 6 + 4k to 9 + 4k, beats leave 5 first
    llrs = list(range(48))
    beats = model.window_beats([value % 32 for value in llrs], 3, 0)
    assert [beat >> 48 & 7 for beat in beats] == [5, 4, 3, 2, 1, 0]
    assert beats[5] & 0x3F == 0 and beats[5] >> 42 & 0x3F == 7
    assert beats[0] & 0x3F == 40 % 32 and beats[0] >> 6 & 0x3F == 41 % 32


def channel_stream(symbols_i, symbols_q, taps_i, taps_q, sideband):
    # Build noiseless beats; taps are multiples of 16 so every sample is exact
    rails = []
    for symbols, taps in ((symbols_i, taps_i), (symbols_q, taps_q)):
        samples = []
        for t in range(len(symbols)):
            total = sum(taps[j] * symbols[t - j] for j in range(7) if t - j >= 0)
            samples.append(total // 16)
        rails.append(samples)
    beats = []
    for b in range(len(symbols_i) // 2):
        index, gain = sideband(b)
        beats.append(model.pack_sample_beat(rails[0][2 * b:2 * b + 2],
                                            rails[1][2 * b:2 * b + 2], index, gain))
    return beats


def decoded_signs(output, window_number, rail):
    # Return the LLR signs of a window as label bits, levels 6 to 29
    start = (2 * window_number + rail) * 6
    bits = {}
    for beat in output[start:start + 6]:
        assert beat >> 52 == window_number % 4096 and (beat >> 51) & 1 == rail
        k = (beat >> 48) & 7
        for j in range(8):
            llr = model.signed(beat >> (6 * j), 6)
            assert llr != 0
            bits[(4 * k + j // 2, j % 2)] = 0 if llr > 0 else 1
    return bits


def check_noiseless_stream():
    # Two window pairs with ISI, junk sideband off beat 12n, and a write at beat 12
    taps = [320, 96, -64, 32, -16, 16, -16]
    negated = [-tap for tap in taps]
    state = 12345
    symbols = []
    for _ in range(2 * 50):
        state = (state * 1103515245 + 12345) % (1 << 31)
        symbols.append(model.SYMBOLS[state >> 29])
    symbols_i, symbols_q = symbols[:50], symbols[50:]
    taps_q = [320, -64, 48, 0, 16, 0, -16]

    good = model.pack_profile(taps, taps_q, 65535, 4)
    bad = model.pack_profile(negated, taps_q, 65535, 4)
    table = [bad] * 64
    table[5] = good

    def sideband(b):
        return (5, 256) if b % 12 == 0 else (b % 64 if b % 64 != 5 else 6, 0)

    beats = channel_stream(symbols_i, symbols_q, taps, taps_q, sideband)
    assert model.complete_window_pairs(len(beats)) == 2
    assert model.complete_window_pairs(24) == 1
    assert model.complete_window_pairs(12) == 0

    for writes, flipped in (((), False), (((13, 5, bad),), False), (((12, 5, bad),), True)):
        output = model.detect_stream(beats, table, writes)
        assert len(output) == 24
        for number in range(2):
            for rail, rail_symbols in enumerate((symbols_i, symbols_q)):
                bits = decoded_signs(output, number, rail)
                for offset in range(24):
                    symbol = rail_symbols[24 * number + offset]
                    label = model.GRAY_LABELS[symbol]
                    if number == 1 and rail == 0 and flipped:
                        label = model.GRAY_LABELS[-symbol]
                    assert (bits[(offset, 0)], bits[(offset, 1)]) == label, (number, rail, offset)


def stall_flags(edges, offset, first=40, count=300, **events):
    # Flags after each ctl_clk edge for a stall of `edges` clk edges from edge `first`
    trace = model.two_clock_trace(count, offset, range(first, first + edges), **events)
    return model.out_stall_flags(*trace)


def check_out_stall_threshold():
    # 63 stalled edges never set the flag and 64 always do, whatever the phase
    for offset in (0.3, 1.9, 3.1, 4.4):
        assert set(stall_flags(62, offset)) == {0}, offset
        assert set(stall_flags(63, offset)) == {0}, offset
        flags = stall_flags(64, offset)
        assert flags[-1] == 1 and flags.count(0) > 20, offset
        assert stall_flags(65, offset)[-1] == 1

    # The 64th edge is edge 103, at 129.375 ns: no flag within a ctl_clk period of it, a flag 25 ns on
    flags = stall_flags(64, 0.3)
    edge_times = [0.3 + 5 * j for j in range(len(flags))]
    assert all(flag == 0 for flag, time in zip(flags, edge_times) if time < 129.375 + 5)
    assert all(flag == 1 for flag, time in zip(flags, edge_times) if time > 129.375 + 25)

    # One free edge splits a stall into two that count apart
    trace = model.two_clock_trace(400, 1.1, list(range(40, 103)) + list(range(104, 167)))
    assert set(model.out_stall_flags(*trace)) == {0}


def check_out_stall_clears():
    # A stall of 200 edges from edge 40 ends at edge 239 (299.375 ns); ctl_clk edge j is at 0.3 + 5j
    def final_after_clear(clear_edge, offset=0.3):
        return stall_flags(200, offset, count=500, clears=(clear_edge,))

    # Cleared in the stall, set again at the next edge: set wins over the clear
    flags = final_after_clear(45)
    assert flags[44] == 1 and flags[45] == 1 and flags[46] == 1

    # Cleared 0.9 ns and 25.9 ns after the last stalled edge: the crossing still carries the level
    assert final_after_clear(60)[-1] == 1
    assert final_after_clear(65)[-1] == 1

    # Cleared 30.9 ns after it: the level has fallen on one reading of the rule and not on another
    assert final_after_clear(66)[-1] is None

    # Cleared 40.9 ns after it, outside the window
    flags = final_after_clear(68)
    assert flags[67] == 1 and flags[68] == 0 and flags[-1] == 0


def check_out_stall_core_reset():
    # rst_n falls 0.3 ns after stalled edge P; the stall goes on until the reset acts
    def final(position, offset):
        fall = (40 + position - 1 + 0.5) * 1.25 + 0.3
        trace = model.two_clock_trace(300, offset, range(40, 40 + position + 3),
                                      core_reset=((fall, fall + 50),))
        return model.out_stall_flags(*trace)[-1]

    for offset in (0.3, 1.9, 3.1, 4.4):
        assert final(64, offset) == 1
        assert final(62, offset) == 1
        assert final(61, offset) is None
        assert final(60, offset) == 0


def check_out_stall_control_reset():
    # ctl_rst_n low from 175 ns to 250 ns, in the middle of a stall from 50.625 ns
    flags = stall_flags(160, 1.9, count=400, control_reset=((175.3, 250.3),))
    during = [flag for j, flag in enumerate(flags) if 190 < 1.9 + 5 * j < 250]
    assert set(during) == {0}
    assert flags[-1] == 0

    # The stall goes on past the reset and sets the flag again; ctl_clk edge 49 is at 246.9 ns
    flags = stall_flags(300, 1.9, count=500, control_reset=((175.3, 250.3),))
    assert flags[49] == 0
    assert flags[-1] == 1


CHECKS = [
    check_children_zero_and_negative_h0,
    check_branch_clamp,
    check_clamp_levels,
    check_window_zero,
    check_candidate_ties,
    check_radius_empty,
    check_llrs,
    check_traceback,
    check_beat_and_profile_fields,
    check_tag_layout,
    check_noiseless_stream,
    check_out_stall_threshold,
    check_out_stall_clears,
    check_out_stall_core_reset,
    check_out_stall_control_reset,
]


def main():
    failures = 0
    for check in CHECKS:
        name = check.__name__[len("check_"):]
        try:
            check()
            print(f"PASS {name}")
        except AssertionError as error:
            failures += 1
            print(f"FAIL {name} {error}")
    print(f"{len(CHECKS) - failures} of {len(CHECKS)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
