--- a/model/sassuolo_model.py
+++ b/model/sassuolo_model.py
@@ -354,3 +354,114 @@
             llrs = detect_window(samples, profile, rail, sideband.gain, first_level, statistics)
             output.extend(window_beats(llrs, number, rail))
     return output
+
+
+# Output-stall event
+
+OUT_STALL_EDGES = 64
+OUT_STALL_HOLD = 16
+
+
+def two_clock_trace(clk_edges, ctl_offset_ns, stalled=(), core_reset=(), control_reset=(),
+                    clears=(), clk_ns=1.25, ctl_ns=5.0):
+    """Build the edge lists that out_stall_flags reads.
+
+    clk_edges      number of rising edges of clk, edge k at (k + 0.5) clk periods
+    ctl_offset_ns  time of the first rising edge of ctl_clk
+    stalled        indices of the clk edges where out_valid is high and out_ready low
+    core_reset     (start, end) times in ns during which rst_n is low
+    control_reset  (start, end) times in ns during which ctl_rst_n is low
+    clears         indices of the ctl_clk edges where a write of 1 to OUT_STALL takes effect
+    """
+    def low(intervals, time):
+        return any(start <= time < end for start, end in intervals)
+
+    stalled = set(stalled)
+    clears = set(clears)
+    core_edges = []
+    for k in range(clk_edges):
+        time = (k + 0.5) * clk_ns
+        core_edges.append((time, k in stalled, not low(core_reset, time), not low(control_reset, time)))
+    control_edges = []
+    j = 0
+    while ctl_offset_ns + j * ctl_ns < clk_edges * clk_ns:
+        time = ctl_offset_ns + j * ctl_ns
+        control_edges.append((time, j in clears, not low(control_reset, time)))
+        j += 1
+    return core_edges, control_edges
+
+
+def _out_stall_world(core_edges, control_edges, latency, sync_stages, reset_edge_counts):
+    events = [(edge[0], 0, edge) for edge in core_edges]
+    events += [(edge[0], 1, edge) for edge in control_edges]
+    events.sort(key=lambda event: (event[0], event[1]))
+    times = [event[0] for event in events]
+    assert len(set(times)) == len(times), "a clk edge and a ctl_clk edge coincide"
+
+    # Start both clock domains in reset, which the pins then release
+    core_sync = [False, False]
+    profile_sync = [False, False]
+    control_sync = [False, False]
+    count = 0
+    previous_hit = False
+    hold = 0
+    level = False
+    stages = [False] * sync_stages
+    flag = False
+    flags = []
+    for _, domain, edge in events:
+        if domain == 0:
+            _, stalled, rst_n, ctl_rst_n = edge
+            in_reset = not core_sync[1]
+            profile_reset = not profile_sync[1]
+            counted = stalled and (reset_edge_counts or not in_reset)
+            hit = counted and count + 1 >= OUT_STALL_EDGES
+            count = 0 if in_reset or not stalled else min(count + 1, OUT_STALL_EDGES)
+            event = hit if latency == 0 else previous_hit
+            previous_hit = hit
+            if profile_reset:
+                hold = 0
+            elif event:
+                hold = OUT_STALL_HOLD
+            elif hold > 0:
+                hold -= 1
+            level = hold > 0
+            core_sync = [rst_n, core_sync[0]]
+            profile_sync = [ctl_rst_n, profile_sync[0]]
+        else:
+            _, clear, ctl_rst_n = edge
+            if not control_sync[1]:
+                flag = False
+            else:
+                flag = stages[-1] or (flag and not clear)
+            stages = [level] + stages[:-1]
+            control_sync = [ctl_rst_n, control_sync[0]]
+            flags.append(flag)
+    return flags
+
+
+def out_stall_flags(core_edges, control_edges):
+    """Follow EVENTS.OUT_STALL through a trace of both clocks.
+
+    core_edges     (time, stalled, rst_n, ctl_rst_n) at each rising edge of clk, where
+                   stalled means out_valid high and out_ready low at that edge and the
+                   pins are their levels just before it
+    control_edges  (time, clear, ctl_rst_n) at each rising edge of ctl_clk, where clear
+                   means that a write of 1 to OUT_STALL takes effect at that edge
+
+    Returns the flag after each ctl_clk edge: 1, 0, or None where the rule
+    allows either. Both domains start in reset. Three things are left open:
+    whether the 16-cycle hold starts at the edge where the count reaches 64
+    or one edge later (the port register), whether the level crosses in two
+    or three ctl_clk cycles, and whether a stalled edge counts when the core
+    reset is already acting at it. The resets pass through two-stage
+    synchronizers. In simulation a synchronizer has no metastability, so a
+    clear meets a set exactly when the level was high when the crossing
+    sampled it.
+    """
+    worlds = [_out_stall_world(core_edges, control_edges, latency, stages, counts)
+              for latency in (0, 1) for stages in (2, 3) for counts in (False, True)]
+    result = []
+    for values in zip(*worlds):
+        result.append(int(values[0]) if all(value == values[0] for value in values) else None)
+    return result
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -308,6 +308,164 @@
     return table, build_beats(draw, pairs, table), ()
 
 
+# Output-stall steps
+
+STEP_STALL = 1
+STEP_CLEAR_IN_STALL = 2
+STEP_CLEAR_AFTER = 3
+STEP_CORE_RESET = 4
+STEP_CONTROL_RESET = 5
+
+EITHER = 2
+NOT_READ = 3
+ANY_SLOT = 15
+
+CLK_NS = 1.25
+CTL_NS = 5.0
+SETTLE_NS = 60.0
+CORE_RESET_NS = 50.0
+PIN_DELAY_NS = 0.3
+FIRST_ACCESS_NS = 6 * CTL_NS
+EARLY_READ_EDGE = 94
+EARLY_READ_RESET_EDGE = 120
+QUIET_EDGES = 40
+TAIL_EDGES = 240
+
+# Offsets of the first ctl_clk edge, none on a clk edge
+CTL_OFFSETS = [0.3 + 0.6 * i for i in range(8)]
+
+
+def edge_time(index):
+    return (index + 0.5) * CLK_NS
+
+
+def edge_slot(index, offset):
+    """Quarter of the ctl_clk period in which clk edge `index` falls."""
+    return int(((edge_time(index) - offset) % CTL_NS) // CLK_NS)
+
+
+def first_edge_in_slot(slot, offset):
+    index = QUIET_EDGES
+    while edge_slot(index, offset) != slot:
+        index += 1
+    return index
+
+
+def clear_after_edge(index, offset):
+    """Index of the first ctl_clk edge after clk edge `index`."""
+    return int((edge_time(index) - offset) // CTL_NS) + 1
+
+
+def settled_value(values):
+    if values and all(value == values[0] for value in values) and values[0] is not None:
+        return values[0]
+    return EITHER
+
+
+def flags_between(trace, flags, start, end):
+    return [flag for (time, _, _), flag in zip(trace[1], flags) if start <= time <= end]
+
+
+def step_expectations(kind, edges, position, slot, length, offset):
+    """Expected OUT_STALL reads of one step at one ctl_clk offset: before, first and settled."""
+    before, first, settled = [], [], []
+    start = first_edge_in_slot(step_slot(kind, edges, position, slot), offset)
+    last = start + edges - 1
+    clears = ()
+    core_reset = ()
+    control_reset = ()
+    stalled = range(start, last + 1)
+
+    if kind == STEP_CLEAR_IN_STALL:
+        clears = (clear_after_edge(start + position - 1, offset),)
+    elif kind == STEP_CLEAR_AFTER:
+        clears = (clear_after_edge(last + position, offset),)
+    elif kind == STEP_CORE_RESET:
+        # The stall lasts until the core reset acts, three edges after the pin falls
+        fall = edge_time(start + position - 1) + PIN_DELAY_NS
+        core_reset = ((fall, fall + CORE_RESET_NS),)
+        last = start + position + 2
+        stalled = range(start, last + 1)
+    elif kind == STEP_CONTROL_RESET:
+        fall = edge_time(start + position - 1) + PIN_DELAY_NS
+        control_reset = ((fall, fall + length * CLK_NS),)
+
+    count = max(last, start + position + length) + TAIL_EDGES
+    trace = model.two_clock_trace(count, offset, stalled, core_reset, control_reset, clears)
+    flags = model.out_stall_flags(*trace)
+    end = count * CLK_NS
+    if kind in (STEP_STALL, STEP_CLEAR_AFTER, STEP_CLEAR_IN_STALL):
+        settled = flags_between(trace, flags, edge_time(last) + SETTLE_NS, end)
+        if clears:
+            clear_time = offset + clears[0] * CTL_NS
+            settled = flags_between(trace, flags, max(edge_time(last), clear_time) + SETTLE_NS, end)
+            if kind == STEP_CLEAR_IN_STALL:
+                first = flags_between(trace, flags, clear_time + CTL_NS, clear_time + 4 * CTL_NS)
+    elif kind == STEP_CORE_RESET:
+        rise = core_reset[0][1]
+        first = flags_between(trace, flags, rise, rise + FIRST_ACCESS_NS)
+        settled = flags_between(trace, flags, rise + SETTLE_NS, end)
+    else:
+        fall, rise = control_reset[0]
+        if position >= EARLY_READ_RESET_EDGE:
+            before = flags_between(trace, flags, edge_time(start + EARLY_READ_EDGE - 1), fall)
+        first = flags_between(trace, flags, rise, rise + FIRST_ACCESS_NS)
+        settled = flags_between(trace, flags, max(rise, edge_time(last)) + SETTLE_NS, end)
+    return [settled_value(values) if values else NOT_READ for values in (before, first, settled)]
+
+
+def step_slot(kind, edges, position, slot):
+    # Start a stall with a clear so that the clear's clk edge is the last of its ctl_clk period
+    if kind == STEP_CLEAR_IN_STALL:
+        return (3 - (position - 1)) % 4
+    if kind == STEP_CLEAR_AFTER:
+        return (3 - (edges + position - 1)) % 4
+    return slot
+
+
+def fold(results):
+    """One expectation over every ctl_clk offset and slot: the common value, else either."""
+    folded = []
+    for values in zip(*results):
+        folded.append(values[0] if all(value == values[0] for value in values) else EITHER)
+    return folded
+
+
+def out_stall_steps():
+    steps = []
+    for slot in range(4):
+        steps.append((STEP_STALL, 63, 0, slot, 0))
+    for slot in range(4):
+        steps.append((STEP_STALL, 64, 0, slot, 0))
+    for edges in (62, 65, 200):
+        steps.append((STEP_STALL, edges, 0, ANY_SLOT, 0))
+    for edges, position in ((210, 150), (110, 66), (130, 80), (330, 170), (360, 300)):
+        steps.append((STEP_CLEAR_IN_STALL, edges, position, ANY_SLOT, 0))
+    for position in (0, 3, 8, 12, 16, 19, 21, 22, 23, 24, 25, 26, 27, 28, 29, 32, 40):
+        steps.append((STEP_CLEAR_AFTER, 100, position, ANY_SLOT, 0))
+    for position in (10, 30):
+        steps.append((STEP_CLEAR_AFTER, 64, position, ANY_SLOT, 0))
+    for position in (56, 60, 61, 62, 63):
+        steps.append((STEP_CORE_RESET, 0, position, ANY_SLOT, 0))
+    for position in (64, 65):
+        for slot in range(4):
+            steps.append((STEP_CORE_RESET, 0, position, slot, 0))
+    for position in (66, 67, 69, 72, 80, 100):
+        steps.append((STEP_CORE_RESET, 0, position, ANY_SLOT, 0))
+    for edges, position, length in ((160, 140, 80), (100, 101, 8), (400, 140, 40), (200, 120, 8)):
+        steps.append((STEP_CONTROL_RESET, edges, position, ANY_SLOT, length))
+
+    rows = []
+    for kind, edges, position, slot, length in steps:
+        results = []
+        slots = range(4) if step_slot(kind, edges, position, slot) == ANY_SLOT else (slot,)
+        for offset in CTL_OFFSETS:
+            for each in slots:
+                results.append(step_expectations(kind, edges, position, each, length, offset))
+        rows.append((kind, edges, position, slot, length) + tuple(fold(results)))
+    return rows
+
+
 CASES = [
     ("workload", lambda: workload_stream(Draw(1), 200)),
     ("stalls", lambda: workload_stream(Draw(2), 60)),
@@ -317,6 +475,7 @@
     ("reset_b", lambda: reset_stream(6, 20, 0)),
     ("wrap", lambda: wrap_stream(Draw(7), 4136)),
     ("unclipped", lambda: unclipped_stream(Draw(8), 100)),
+    ("out_stall", lambda: workload_stream(Draw(9), 40)),
 ]
 
 
@@ -382,6 +541,10 @@
 ``writes.hex``    only in ``profiles``: the write count W (8 hex digits), then W
                   lines of beat index (8 hex digits), entry (2) and word (64),
                   separated by single spaces
+``steps.hex``     only in ``out_stall``: the step count S (8 hex digits), then S
+                  lines of kind (2 hex digits), edges (4), position (4), slot (2),
+                  length (4) and three expected reads (1 each), separated by
+                  single spaces
 ================  ===============================================================
 
 Only windows whose samples are all in ``beats.hex`` are in ``expected.hex``.
@@ -415,6 +578,8 @@
 ``unclipped``  only the inner symbols over four partial-response channels whose taps sum
                to nearly zero, run at full rate. Paths offset by 2 stay close in metric,
                so most LLRs are below the clip of 31
+``out_stall``  a stream like ``workload`` that the output-stall runs hold back, and
+               start again after each core reset, with the steps of those runs
 =============  ============================================================================
 
 The window pairs of ``corners`` are laid out as follows.
@@ -456,6 +621,75 @@
 """
 
 
+STEPS_README = """
+Output-stall steps
+------------------
+
+``steps.hex`` in ``out_stall`` lists the steps of the output-stall runs.
+Every step starts with ``EVENTS.OUT_STALL`` clear and no stall going on. A
+stall of N edges means that ``out_valid`` is high and ``out_ready`` low at
+exactly N consecutive rising edges of ``clk``. Its first edge falls in the
+given slot, the quarter of the ``ctl_clk`` period counted from a rising edge
+of ``ctl_clk``, or in any slot where the slot is 15. The clocks run at 1.25 ns
+and 5 ns.
+
+====  ==================  ====================================================================
+kind  step                what is done, and when the flag is read
+====  ==================  ====================================================================
+1     stall               a stall of N edges. The flag is read 60 ns after the last stalled
+                          edge
+2     clear in a stall    a stall of N edges, and a write of 1 to ``OUT_STALL`` that takes
+                          effect at the first ``ctl_clk`` edge after stalled edge K (the
+                          position). The flag is read right after the write, while the stall
+                          goes on, and 60 ns after the stall
+3     clear after a       a stall of N edges, and a clear that takes effect at the first
+      stall               ``ctl_clk`` edge after the m-th ``clk`` edge past the last stalled
+                          edge (m is the position). The flag is read 60 ns after the clear
+4     core reset          the output stalled until the core reset acts, with ``rst_n`` low
+                          from 0.3 ns after stalled edge P (the position) for 50 ns. The
+                          stall ends at the edge where the reset acts, the third after the
+                          pin falls. The flag is read in the first access after ``rst_n``
+                          rises and 60 ns after it
+5     control reset       a stall of N edges, and ``ctl_rst_n`` low from 0.3 ns after ``clk``
+                          edge F of the stall (the position, counted from its first edge)
+                          for the given length in ``clk`` periods. The flag is read during
+                          the stall before the reset when F is 120 or more, in the first
+                          access after ``ctl_rst_n`` rises, and 60 ns after the later of that
+                          rise and the last stalled edge
+====  ==================  ====================================================================
+
+An expected read is 0 or 1, 2 where either value is allowed, and 3 where
+the step makes no such read. The model works each step out for every slot
+that it allows and for eight phases of ``ctl_clk``, and writes 2 where they
+differ.
+
+"""
+
+
+def steps_table(rows):
+    header = ("step", "kind", "edges", "position", "slot", "length", "before", "first", "settled")
+    names = {0: "0", 1: "1", 2: "either", 3: "-"}
+    cells = [header]
+    for number, (kind, edges, position, slot, length, before, first, settled) in enumerate(rows):
+        cells.append((str(number), str(kind), str(edges), str(position),
+                      "any" if slot == ANY_SLOT else str(slot), str(length),
+                      names[before], names[first], names[settled]))
+    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
+    rule = "  ".join("=" * width for width in widths)
+    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
+    for row in cells[1:]:
+        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
+    lines.append(rule)
+    return "\n".join(lines) + "\n"
+
+
+def write_steps(rows):
+    lines = [f"{len(rows):08x}"]
+    for kind, edges, position, slot, length, before, first, settled in rows:
+        lines.append(f"{kind:02x} {edges:04x} {position:04x} {slot:02x} {length:04x} {before:x} {first:x} {settled:x}")
+    return write_lines(os.path.join(CASES_DIR, "out_stall", "steps.hex"), lines)
+
+
 def readme_table(rows):
     header = ("case", "windows", "in beats", "out beats", "radius empty", "saturated",
               "clamp", "255/256/257", "h0 <= 0", "ties", "clipped", "bytes")
@@ -486,8 +720,17 @@
               f"radius empty {row[4]}, saturated {row[5]}, clamp {row[6]} ({row[7]}), "
               f"h0<=0 {row[8]}, ties {row[9]}, clipped {row[10]}, {size} bytes", flush=True)
 
+    # Work out the output-stall steps
+    print("working out the output-stall steps", flush=True)
+    out_stall = [row for row in rows if row[0] == "out_stall"]
+    if not out_stall or out_stall[0][4] != "0":
+        raise SystemExit("case out_stall must have no radius-empty level, since its runs expect EVENTS.RADIUS_EMPTY clear")
+    steps = out_stall_steps()
+    size = write_steps(steps)
+    print(f"  {len(steps)} steps, {size} bytes", flush=True)
+
     with open(os.path.join(CASES_DIR, "README.rst"), "w") as handle:
-        handle.write(README_HEAD + readme_table(rows))
+        handle.write(README_HEAD + readme_table(rows) + STEPS_README + steps_table(steps))
     print(f"wrote {len(rows)} cases to {CASES_DIR}")
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -262,6 +262,81 @@
                     assert (bits[(offset, 0)], bits[(offset, 1)]) == label, (number, rail, offset)
 
 
+def stall_flags(edges, offset, first=40, count=300, **events):
+    # Flags after each ctl_clk edge for a stall of `edges` clk edges from edge `first`
+    trace = model.two_clock_trace(count, offset, range(first, first + edges), **events)
+    return model.out_stall_flags(*trace)
+
+
+def check_out_stall_threshold():
+    # 63 stalled edges never set the flag and 64 always do, whatever the phase
+    for offset in (0.3, 1.9, 3.1, 4.4):
+        assert set(stall_flags(62, offset)) == {0}, offset
+        assert set(stall_flags(63, offset)) == {0}, offset
+        flags = stall_flags(64, offset)
+        assert flags[-1] == 1 and flags.count(0) > 20, offset
+        assert stall_flags(65, offset)[-1] == 1
+
+    # The 64th edge is edge 103, at 129.375 ns: no flag within a ctl_clk period of it, a flag 25 ns on
+    flags = stall_flags(64, 0.3)
+    edge_times = [0.3 + 5 * j for j in range(len(flags))]
+    assert all(flag == 0 for flag, time in zip(flags, edge_times) if time < 129.375 + 5)
+    assert all(flag == 1 for flag, time in zip(flags, edge_times) if time > 129.375 + 25)
+
+    # One free edge splits a stall into two that count apart
+    trace = model.two_clock_trace(400, 1.1, list(range(40, 103)) + list(range(104, 167)))
+    assert set(model.out_stall_flags(*trace)) == {0}
+
+
+def check_out_stall_clears():
+    # A stall of 200 edges from edge 40 ends at edge 239 (299.375 ns); ctl_clk edge j is at 0.3 + 5j
+    def final_after_clear(clear_edge, offset=0.3):
+        return stall_flags(200, offset, count=500, clears=(clear_edge,))
+
+    # Cleared in the stall, set again at the next edge: set wins over the clear
+    flags = final_after_clear(45)
+    assert flags[44] == 1 and flags[45] == 1 and flags[46] == 1
+
+    # Cleared 0.9 ns and 25.9 ns after the last stalled edge: the crossing still carries the level
+    assert final_after_clear(60)[-1] == 1
+    assert final_after_clear(65)[-1] == 1
+
+    # Cleared 30.9 ns after it: the level has fallen on one reading of the rule and not on another
+    assert final_after_clear(66)[-1] is None
+
+    # Cleared 40.9 ns after it, outside the window
+    flags = final_after_clear(68)
+    assert flags[67] == 1 and flags[68] == 0 and flags[-1] == 0
+
+
+def check_out_stall_core_reset():
+    # rst_n falls 0.3 ns after stalled edge P; the stall goes on until the reset acts
+    def final(position, offset):
+        fall = (40 + position - 1 + 0.5) * 1.25 + 0.3
+        trace = model.two_clock_trace(300, offset, range(40, 40 + position + 3),
+                                      core_reset=((fall, fall + 50),))
+        return model.out_stall_flags(*trace)[-1]
+
+    for offset in (0.3, 1.9, 3.1, 4.4):
+        assert final(64, offset) == 1
+        assert final(62, offset) == 1
+        assert final(61, offset) is None
+        assert final(60, offset) == 0
+
+
+def check_out_stall_control_reset():
+    # ctl_rst_n low from 175 ns to 250 ns, in the middle of a stall from 50.625 ns
+    flags = stall_flags(160, 1.9, count=400, control_reset=((175.3, 250.3),))
+    during = [flag for j, flag in enumerate(flags) if 190 < 1.9 + 5 * j < 250]
+    assert set(during) == {0}
+    assert flags[-1] == 0
+
+    # The stall goes on past the reset and sets the flag again; ctl_clk edge 49 is at 246.9 ns
+    flags = stall_flags(300, 1.9, count=500, control_reset=((175.3, 250.3),))
+    assert flags[49] == 0
+    assert flags[-1] == 1
+
+
 CHECKS = [
     check_children_zero_and_negative_h0,
     check_branch_clamp,
@@ -274,6 +349,10 @@
     check_beat_and_profile_fields,
     check_tag_layout,
     check_noiseless_stream,
+    check_out_stall_threshold,
+    check_out_stall_clears,
+    check_out_stall_core_reset,
+    check_out_stall_control_reset,
 ]
 
 
