Four-lane closure and release 1.2
=================================

Release 1.2 holds both blocks: the three-lane ``sassuolo_sd`` and the
four-lane derivative, built by one flow from one commit. Before the release
run, the hold that routing took from the first four-lane pass was traced
to its cause, the surviving four-lane control mutant was examined, and the
checkouts of the earlier releases were tried against the current lock.

Hold at FF before the ECO
-------------------------

Run 26 read +1.9 ps of hold at FF on the routed four-lane database, and
its ECO stage swapped one cell to reach +5.4 ps. Run 25 read +5.6 ps on
the three-lane database, with no swap. ``make hold-loss`` (new with this
release) times every endpoint under 20 ps at FF twice, on the global route
with its estimated parasitics and on the routed database with its
extraction, and sorts them by input and by where the launch comes from.
On runs 26 and 25::

    # run 26, four lanes
    input  launch              count  mean loss  worst loss  worst routed  worst endpoint
    data   into a split leaf       2        4.3         6.6          13.0  u_dist.stage_number[1]_reg/D
    data   other                 308        2.1        10.1           8.5  u_pack.delivered_number[4]_reg/D
    macro  other                  77        3.6         7.6          10.8  g_lane[3]...u_window_buffer.u_macro/wmask_in[33]
    scan   from a port             2        0.8         3.3          16.6  g_lane[2].u_lane.u_llr.spare_beat[21]_reg/SI
    scan   into a split leaf       3        8.6        14.9           1.9  g_lane[3]...g_slot[2].stored_radius[15]_reg/SI
    scan   other               11725        0.5         7.1           8.9  g_lane[1]...g_entry[4].profile[5]_reg/SI
    # run 25, three lanes
    scan   from a port             3        6.4        13.8           5.6  g_lane[1]...g_slot[2].stored_taps[38]_reg/SI
    scan   into a split leaf       2        2.7         4.7          12.1  g_lane[2]...g_slot[4].stored_radius[13]_reg/SI
    scan   other                8919        0.5         6.4           8.8  g_lane[0]...g_slot[3].stored_triples[16]_reg/SI

Two kinds of scan input lose far more than the rest. The first is a link
into a split clock leaf from a register outside it. The clock-tree stage
gives the far registers of a wide leaf a buffer of their own
(``clock_split``), and the link from the near part of the leaf to the far
part then sees that buffer's delay as skew. In run 26 the feed wire of
the split buffer before ``g_slot[2].stored_radius[15]_reg`` grew from
32.5 to 42.1 ps in routing, and the link lost 14.9 ps in all. The second
is a chain head launched by a ``scan_in`` port, whose long wire lost 13.8
ps in run 25. Global route gave both kinds the 15 ps margin of every scan
input, against a loss that every other scan input kept under 7.1 ps, so
the delay-cell step of global route is the stage that left them short.

The step now keeps 22 ps before both kinds, 7 ps above their worst loss,
since only five such endpoints came under 20 ps in the two runs. Setup
repair at global route also aims 10 ps above zero now, since routing gave
back about 10 ps at SS in both runs (+0.2 and +0.1 ps at global route,
+11.1 and +9.8 ps routed) and the release wants +10 ps before any ECO.
Global route on run 25's and run 26's clock-tree databases with the change,
at 14 threads, gave:

=================================  ===========  ===========  ===========  ===========
figure                             run 25 (3)   trial (3)    run 26 (4)   trial (4)
=================================  ===========  ===========  ===========  ===========
delay cells                        1,303        1,307        1,815        1,825
setup at SS after the repair       +0.2 ps      +10.2 ps     +0.1 ps      +10.0 ps
hold at FF at the end              11.3 ps      11.3 ps      10.2 ps      10.2 ps
overflow                           0            0            0            0
=================================  ===========  ===========  ===========  ===========

The three short endpoints of run 26 each got a delay cell. The release run
below routes the change.

The surviving control mutant at four lanes
------------------------------------------

The mutant check draws lane 0's ``buffer_release`` stuck at 1
(``rtl/search_loop.v``, stage 7) in both configurations. The three-lane
``decoder_depth`` run catches it, with LLR mismatches in window 91's Q
beats 4 and 3, because there lane 0's 16 slots span 24 window numbers and
the distributor overwrites a window that the loop still reads. At four
lanes no bench run catches it, and no case data can.

Lane 0 takes only the even I windows at four lanes, so its 16 slots span
exactly 32 window numbers, and the window that reuses window n's slot is
window n+32. The out-of-order bound opens window n+32 only once window n's
beat 0 has left the block, and beat 0 is the last beat of the traceback,
which starts after the loop has read the whole window. A probe of lane 0
in the ``workload`` run showed each slot reused about 32 cycles after its
release, after delivery:

==============  ================  ==========  ============================
lane 0 window   buffer released   beat 0 out  next window in the same slot
==============  ================  ==========  ============================
I34             cycle 12,215      12,242      I66 at 12,247
I64             cycle 12,654      12,681      I96 at 12,686
==============  ================  ==========  ============================

At cycle 12,180 lane 0 held all 16 slots and its free count was 0, and
the bound was closed as well (next window 65, oldest 33). The slot count
never binds at four lanes, so the early release changes no output beat in
any run (data and order compared beat by beat in the nine runs other
than ``regmap``). Its
free count counts up every cycle and wraps, and ``in_ready`` then falls
for single cycles (beat 237, opening window 20, refused at cycle 11,651
with the bound 20 windows away). The testbench checks ``in_ready`` low
only in resets, with ``RUN`` at 0 and in its fill test, and the
interface description does not say when ``in_ready`` must be high, so
the case data cannot carry a test that sees the refusal. A check in
``workload`` at four lanes that every refused beat after the first opens
a window at least 27 numbers above the oldest window still missing a beat
failed on the mutant and passed on the design in a scratch copy of the
bench. It would change the locked testbench and state a requirement on
``in_ready`` that the specification lacks, so the survivor stays listed.
The mutant check passes its bar at four lanes with 19 of 20 control
mutants and 30 of 30 in all, and with 20 of 20 at three lanes.

Earlier releases against the current lock
-----------------------------------------

The four-lane limits joined the lock after release 1.1. In a checkout of
either earlier release beside the current lock, ``signoff lock`` ends::

    fail files: 1 of 4 locked files are missing or changed: signoff/sassuolo_sd_4lane.limits.toml
    LOCK FAIL

and ``signoff run signoff/sassuolo_sd.toml --only lock`` in the checkout of
``8ece327`` ends ``SIGNOFF FAIL sassuolo_sd (not signed off): 0 passed;
failed: lock``. A whole sign-off of a rebuild there therefore fails on
``lock``, whatever the rest gives. In a checkout with no lock beside it,
``signoff lock`` ends ``LOCK N/A: there is no ../shared, so nothing was
compared``, and the ``lock`` check is not applicable, so a rebuild's
sign-off is judged on its other checks alone. Neither release was rebuilt
or signed off again here.
