# Sassuolo-SD reference model

SYMBOLS = (-3, -1, 1, 3)
GRAY_LABELS = {-3: (0, 0), -1: (0, 1), 1: (1, 1), 3: (1, 0)}

HISTORY_LENGTH = 6
WINDOW_LEVELS = 32
WINDOW_STEP = 24
HEAD_LEVELS = 6
DELIVERED_LEVELS = 24
SURVIVORS = 4
BEATS_PER_WINDOW = 6

METRIC_MAX = 65535
ERROR_CLAMP = 256
LLR_CLIP = 31
WINDOW_NUMBERS = 4096
PROFILE_ENTRIES = 64


def signed(value, bits):
    """Read the low `bits` of `value` as two's complement."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


class SampleBeat:
    """One in_data beat: two samples of each rail and the sideband."""

    def __init__(self, data):
        self.q_early = signed(field(data, 0, 8), 8)
        self.i_early = signed(field(data, 8, 8), 8)
        self.q_late = signed(field(data, 16, 8), 8)
        self.i_late = signed(field(data, 24, 8), 8)
        self.profile_index = field(data, 32, 6)
        self.gain = field(data, 38, 10)

    def samples(self, rail):
        """Samples 2b and 2b + 1 of the I rail (0) or the Q rail (1)."""
        if rail == 0:
            return (self.i_early, self.i_late)
        return (self.q_early, self.q_late)


def pack_sample_beat(i_samples, q_samples, profile_index=0, gain=0):
    """Build in_data from the earlier and later samples of each rail."""
    data = (q_samples[0] & 0xFF)
    data |= (i_samples[0] & 0xFF) << 8
    data |= (q_samples[1] & 0xFF) << 16
    data |= (i_samples[1] & 0xFF) << 24
    data |= (profile_index & 0x3F) << 32
    data |= (gain & 0x3FF) << 38
    return data


class Profile:
    """One 256-bit profile word: taps h0 to h6 of each rail, base radius, LLR scale."""

    def __init__(self, word):
        self.taps = []
        for rail in range(2):
            base = 84 * rail
            self.taps.append([signed(field(word, base + 12 * j, 12), 12)
                              for j in range(HISTORY_LENGTH + 1)])
        self.base_radius = field(word, 168, 16)
        self.llr_scale = field(word, 184, 8)


def pack_profile(i_taps, q_taps, base_radius, llr_scale, unused=0):
    """Build a profile word from its fields."""
    word = 0
    for rail, taps in enumerate((i_taps, q_taps)):
        for j, tap in enumerate(taps):
            word |= (tap & 0xFFF) << (84 * rail + 12 * j)
    word |= (base_radius & 0xFFFF) << 168
    word |= (llr_scale & 0xFF) << 184
    word |= (unused & ((1 << 64) - 1)) << 192
    return word


def window_radius(base_radius, gain):
    return min(METRIC_MAX, (base_radius * gain) >> 8)


class Statistics:
    """Counts of the corners that the search reached."""

    def __init__(self):
        self.windows = 0
        self.radius_empty = 0
        self.saturated = 0
        self.clamped = 0
        self.clamp_values = {255: 0, 256: 0, 257: 0}
        self.ties = 0
        self.nonpositive_h0 = 0


class Survivor:
    """A valid survivor: path metric and history, newest symbol first.

    An empty history position holds 0, so that its product is zero.
    """

    def __init__(self, metric, history):
        self.metric = metric
        self.history = history


class Candidate:
    def __init__(self, index, metric, parent, symbol):
        self.index = index
        self.metric = metric
        self.parent = parent
        self.symbol = symbol


def residual(sample, taps, history):
    interference = 0
    for j in range(HISTORY_LENGTH):
        interference += taps[j + 1] * history[j]
    value = 16 * sample - interference
    assert -(1 << 16) <= value < (1 << 16), "residual exceeds 17 bits"
    return value


def children(value, h0):
    """The two nearest symbols to the residual and their distances.

    Returns [(symbol, distance), (symbol, distance)], child 0 first.
    Ties go to the lower symbol.
    """
    ranked = sorted(SYMBOLS, key=lambda symbol: (abs(value - h0 * symbol), symbol))
    return [(symbol, abs(value - h0 * symbol)) for symbol in ranked[:2]]


def branch_metric(distance):
    return min(distance >> 4, ERROR_CLAMP) ** 2


def search_level(survivors, sample, taps, radius, statistics=None):
    """Run one level of the list search.

    `survivors` is a list of four entries, each a Survivor or None (invalid).
    Returns (new survivors, back-pointers, radius_empty). The back-pointer
    entry of new survivor i is (parent index, symbol), or None when the
    survivor is invalid.
    """
    candidates = []
    for parent, survivor in enumerate(survivors):
        if survivor is None:
            continue
        value = residual(sample, taps, survivor.history)
        for child, (symbol, distance) in enumerate(children(value, taps[0])):
            metric = min(METRIC_MAX, survivor.metric + branch_metric(distance))
            candidates.append(Candidate(2 * parent + child, metric, parent, symbol))
            if statistics is not None:
                count_candidate(statistics, survivor.metric, distance)

    # Select the best four, ties to the lower candidate index
    ranked = sorted(candidates, key=lambda candidate: (candidate.metric, candidate.index))
    selected = ranked[:SURVIVORS]
    if statistics is not None:
        count_ties(statistics, ranked)

    # Prune by radius, survivor 0 always kept
    radius_empty = selected[0].metric > radius
    kept = [selected[0]] + [c for c in selected[1:] if c.metric <= radius]

    # Renormalize and extend the histories
    best = kept[0].metric
    new_survivors = [None] * SURVIVORS
    back_pointers = [None] * SURVIVORS
    for position, candidate in enumerate(kept):
        parent_history = survivors[candidate.parent].history
        history = (candidate.symbol,) + parent_history[:HISTORY_LENGTH - 1]
        new_survivors[position] = Survivor(candidate.metric - best, history)
        back_pointers[position] = (candidate.parent, candidate.symbol)

    if statistics is not None and radius_empty:
        statistics.radius_empty += 1
    return new_survivors, back_pointers, radius_empty


def count_candidate(statistics, parent_metric, distance):
    truncated = distance >> 4
    if truncated in statistics.clamp_values:
        statistics.clamp_values[truncated] += 1
    if truncated >= ERROR_CLAMP:
        statistics.clamped += 1
    if parent_metric + branch_metric(distance) > METRIC_MAX:
        statistics.saturated += 1


def count_ties(statistics, ranked):
    # Count a level when the candidate index decides the best path or the fourth place
    for first, second in ((0, 1), (3, 4)):
        if second < len(ranked) and ranked[first].metric == ranked[second].metric:
            statistics.ties += 1
            return


def search_window(samples, taps, radius, first_level=0, statistics=None):
    """Run the list search over one window.

    `samples` holds the 32 window positions (entries before `first_level`
    are not read). Returns (final survivors, back-pointers by level), where
    the back-pointer list has None for levels before `first_level`.
    """
    survivors = [Survivor(0, (0,) * HISTORY_LENGTH)] + [None] * (SURVIVORS - 1)
    back_pointers = [None] * WINDOW_LEVELS
    for level in range(first_level, WINDOW_LEVELS):
        survivors, back_pointers[level], _ = search_level(
            survivors, samples[level], taps, radius, statistics)
    return survivors, back_pointers


def trace_paths(survivors, back_pointers):
    """Trace every valid final survivor back to the delivered levels.

    Returns one entry per final survivor: None when invalid, else the list
    of its symbols at levels 6 to 29.
    """
    paths = []
    for final, survivor in enumerate(survivors):
        if survivor is None:
            paths.append(None)
            continue
        symbols = {}
        index = final
        for level in range(WINDOW_LEVELS - 1, HEAD_LEVELS - 1, -1):
            parent, symbol = back_pointers[level][index]
            symbols[level] = symbol
            index = parent
        paths.append([symbols[level] for level in range(HEAD_LEVELS, HEAD_LEVELS + DELIVERED_LEVELS)])
    return paths


def scaled_metric(metric, llr_scale):
    return min(LLR_CLIP, (metric * llr_scale) >> 6)


def level_llrs(symbols, scaled_metrics):
    """LLRs of label bits b0 and b1 at one level.

    `symbols` and `scaled_metrics` hold one entry per valid final path,
    path 0 first.
    """
    llrs = []
    for bit in range(2):
        best_bit = GRAY_LABELS[symbols[0]][bit]
        magnitude = LLR_CLIP
        for symbol, scaled in zip(symbols[1:], scaled_metrics[1:]):
            if GRAY_LABELS[symbol][bit] != best_bit:
                magnitude = min(magnitude, scaled)
        llrs.append(magnitude if best_bit == 0 else -magnitude)
    return llrs


def window_llrs(survivors, back_pointers, llr_scale):
    """The 48 LLRs of a window: b0 then b1 of levels 6 to 29."""
    paths = trace_paths(survivors, back_pointers)
    valid = [i for i, path in enumerate(paths) if path is not None]
    scaled_metrics = [scaled_metric(survivors[i].metric, llr_scale) for i in valid]
    llrs = []
    for offset in range(DELIVERED_LEVELS):
        symbols = [paths[i][offset] for i in valid]
        llrs.extend(level_llrs(symbols, scaled_metrics))
    return llrs


def pack_output_beat(llrs, window_number, rail, beat_index):
    """Build out_data from eight LLRs and the tag."""
    data = 0
    for k, llr in enumerate(llrs):
        data |= (llr & 0x3F) << (6 * k)
    tag = ((window_number % WINDOW_NUMBERS) << 4) | (rail << 3) | beat_index
    return data | (tag << 48)


def window_beats(llrs, window_number, rail):
    """The six output beats of a window, in the order they leave (5 to 0)."""
    beats = []
    for beat_index in range(BEATS_PER_WINDOW - 1, -1, -1):
        beat_llrs = llrs[8 * beat_index:8 * beat_index + 8]
        beats.append(pack_output_beat(beat_llrs, window_number, rail, beat_index))
    return beats


def complete_window_pairs(beat_count):
    """Number of window pairs whose samples are all within `beat_count` beats."""
    if beat_count < 13:
        return 0
    return (beat_count - 13) // 12 + 1


def stream_samples(beats, rail):
    samples = []
    for beat in beats:
        samples.extend(beat.samples(rail))
    return samples


def detect_window(samples, profile, rail, gain, first_level, statistics=None):
    """Search one window and return its 48 LLRs."""
    taps = profile.taps[rail]
    radius = window_radius(profile.base_radius, gain)
    survivors, back_pointers = search_window(samples, taps, radius, first_level, statistics)
    if statistics is not None:
        statistics.windows += 1
        if taps[0] <= 0:
            statistics.nonpositive_h0 += 1
    return window_llrs(survivors, back_pointers, profile.llr_scale)


def detect_stream(beats, profile_table, profile_writes=(), statistics=None):
    """Detect a sample stream that starts right after a core reset.

    beats           in_data values (48-bit integers), first beat after the reset
    profile_table   64 profile words (256-bit integers) loaded before traffic
    profile_writes  (beat index, entry, word) for writes made during traffic,
                    each seen by every window whose beat 12n is at or after
                    that beat index
    statistics      a Statistics to count corners in, or None

    Returns the out_data values (64-bit integers) of every window whose
    samples are all in `beats`, in the order I0, Q0, I1, Q1, ..., each
    window's beats from 5 down to 0.
    """
    decoded = [SampleBeat(data) for data in beats]
    rails = [stream_samples(decoded, rail) for rail in range(2)]
    table = list(profile_table)
    pending_writes = sorted(profile_writes, key=lambda write: write[0])

    output = []
    for number in range(complete_window_pairs(len(beats))):
        first_beat = 12 * number
        while pending_writes and pending_writes[0][0] <= first_beat:
            _, entry, word = pending_writes.pop(0)
            table[entry] = word
        sideband = decoded[first_beat]
        profile = Profile(table[sideband.profile_index])

        # Window 0 has no head and starts at level 6
        start = WINDOW_STEP * number - HEAD_LEVELS
        first_level = HEAD_LEVELS if number == 0 else 0
        for rail in range(2):
            samples = [0] * first_level + rails[rail][start + first_level:start + WINDOW_LEVELS]
            llrs = detect_window(samples, profile, rail, sideband.gain, first_level, statistics)
            output.extend(window_beats(llrs, number, rail))
    return output


# Output-stall event

OUT_STALL_EDGES = 64
OUT_STALL_HOLD = 16


def two_clock_trace(clk_edges, ctl_offset_ns, stalled=(), core_reset=(), control_reset=(),
                    clears=(), clk_ns=1.25, ctl_ns=5.0):
    """Build the edge lists that out_stall_flags reads.

    clk_edges      number of rising edges of clk, edge k at (k + 0.5) clk periods
    ctl_offset_ns  time of the first rising edge of ctl_clk
    stalled        indices of the clk edges where out_valid is high and out_ready low
    core_reset     (start, end) times in ns during which rst_n is low
    control_reset  (start, end) times in ns during which ctl_rst_n is low
    clears         indices of the ctl_clk edges where a write of 1 to OUT_STALL takes effect
    """
    def low(intervals, time):
        return any(start <= time < end for start, end in intervals)

    stalled = set(stalled)
    clears = set(clears)
    core_edges = []
    for k in range(clk_edges):
        time = (k + 0.5) * clk_ns
        core_edges.append((time, k in stalled, not low(core_reset, time), not low(control_reset, time)))
    control_edges = []
    j = 0
    while ctl_offset_ns + j * ctl_ns < clk_edges * clk_ns:
        time = ctl_offset_ns + j * ctl_ns
        control_edges.append((time, j in clears, not low(control_reset, time)))
        j += 1
    return core_edges, control_edges


def _out_stall_world(core_edges, control_edges, latency, sync_stages, reset_edge_counts):
    events = [(edge[0], 0, edge) for edge in core_edges]
    events += [(edge[0], 1, edge) for edge in control_edges]
    events.sort(key=lambda event: (event[0], event[1]))
    times = [event[0] for event in events]
    assert len(set(times)) == len(times), "a clk edge and a ctl_clk edge coincide"

    # Start both clock domains in reset, which the pins then release
    core_sync = [False, False]
    profile_sync = [False, False]
    control_sync = [False, False]
    count = 0
    previous_hit = False
    hold = 0
    level = False
    stages = [False] * sync_stages
    flag = False
    flags = []
    for _, domain, edge in events:
        if domain == 0:
            _, stalled, rst_n, ctl_rst_n = edge
            in_reset = not core_sync[1]
            profile_reset = not profile_sync[1]
            counted = stalled and (reset_edge_counts or not in_reset)
            hit = counted and count + 1 >= OUT_STALL_EDGES
            count = 0 if in_reset or not stalled else min(count + 1, OUT_STALL_EDGES)
            event = hit if latency == 0 else previous_hit
            previous_hit = hit
            if profile_reset:
                hold = 0
            elif event:
                hold = OUT_STALL_HOLD
            elif hold > 0:
                hold -= 1
            level = hold > 0
            core_sync = [rst_n, core_sync[0]]
            profile_sync = [ctl_rst_n, profile_sync[0]]
        else:
            _, clear, ctl_rst_n = edge
            if not control_sync[1]:
                flag = False
            else:
                flag = stages[-1] or (flag and not clear)
            stages = [level] + stages[:-1]
            control_sync = [ctl_rst_n, control_sync[0]]
            flags.append(flag)
    return flags


def out_stall_flags(core_edges, control_edges):
    """Follow EVENTS.OUT_STALL through a trace of both clocks.

    core_edges     (time, stalled, rst_n, ctl_rst_n) at each rising edge of clk, where
                   stalled means out_valid high and out_ready low at that edge and the
                   pins are their levels just before it
    control_edges  (time, clear, ctl_rst_n) at each rising edge of ctl_clk, where clear
                   means that a write of 1 to OUT_STALL takes effect at that edge

    Returns the flag after each ctl_clk edge: 1, 0, or None where the rule
    allows either. Both domains start in reset. Three things are left open:
    whether the 16-cycle hold starts at the edge where the count reaches 64
    or one edge later (the port register), whether the level crosses in two
    or three ctl_clk cycles, and whether a stalled edge counts when the core
    reset is already acting at it. The resets pass through two-stage
    synchronizers. In simulation a synchronizer has no metastability, so a
    clear meets a set exactly when the level was high when the crossing
    sampled it.
    """
    worlds = [_out_stall_world(core_edges, control_edges, latency, stages, counts)
              for latency in (0, 1) for stages in (2, 3) for counts in (False, True)]
    result = []
    for values in zip(*worlds):
        result.append(int(values[0]) if all(value == values[0] for value in values) else None)
    return result
