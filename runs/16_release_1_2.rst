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

Run 27: release 1.2
-------------------

A fresh clone of commit ``269ec74`` (the hold fix) with empty build folders
ran ``make THREADS=14 views clock-report long-paths-placed`` for the
three-lane block, and for the four-lane block the same through global
route, then its detailed route once the three-lane route had ended, so
that the two routes (30 and 38 GB) never ran side by side. Global route
repeated the trials above exactly in both blocks. ``make signoff
THREADS=14 SIGNOFF_ARGS=--record`` then ran for each block. Both passed
every check but ``rebuilt``, which compares the hand-off copies in
``views/`` with the views just built, and both were renewed from this
build in commit ``c094bf2`` together with ``runs/signoff.csv`` and the two
pictures. The clone moved to ``c094bf2``, where ``make -n`` listed only
the clock reports, and ``make signoff THREADS=14 SIGNOFF_ARGS=--release``
ran for each block, side by side, beside a CI run, and ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 163 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sassuolo_sd: 31 passed; not applicable: frozen, antenna, levels
    5 passed, 0 failed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 243 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sassuolo_sd_4lane: 31 passed; not applicable: frozen, antenna, levels
    5 passed, 0 failed

The four-lane ``faults`` check planted the three layout faults (a cut
scan chain, an ungrouped column register, a chain ending on a
synchronizer's first stage) in its own build and saw each caught. The
mutant check caught 20 of 20 control mutants at three lanes and 19 of 20
at four lanes, the survivor being the one above. Sign-off read a static
drop of 1.51% and 1.60% (three lanes, 50 um) and 1.32% and 1.38% (four
lanes, 45 um), hold at FF of +8.7 and +8.9 ps, and setup at SS of +23.6
and +18.4 ps. The release sign-offs took 19.2 and 26.8 minutes. The
commit is tagged ``release-1.2`` in the clone.

The flow's own timer on the extracted routed databases read::

    three lanes
    eco: routed SS setup WNS 23.6 ps TNS 0.0 ps, hold WNS 21.8 ps
    eco: routed FF setup WNS 352.3 ps TNS 0.0 ps, hold WNS 8.7 ps
    eco: nothing to repair
    four lanes
    eco: routed SS setup WNS 18.4 ps TNS 0.0 ps, hold WNS 30.0 ps
    eco: routed FF setup WNS 300.2 ps TNS 0.0 ps, hold WNS 8.9 ps
    eco: nothing to repair

so the ECO stage changed nothing in either block, and the routed setup
gained 13.4 and 8.4 ps over global route.

======================================  ==============  ==============  ==============  ==============
figure                                  run 25 (3)      run 27 (3)      run 26 (4)      run 27 (4)
======================================  ==============  ==============  ==============  ==============
hold cells: tree, global route, delay   821, 40, 1,303  821, 41, 1,307  1,159, 71,      1,159, 70,
                                                                        1,815           1,825
cells placed and routed                 72,191          72,207          94,174          94,213
setup at SS, global route and routed    +0.2, +11.1     +10.2, +23.6    +0.1, +9.8      +10.0, +18.4
hold at FF before the ECO (ps)          +5.6            +8.7            +1.9            +8.9
ECO stage                               nothing         nothing         1 swap          nothing
loop-register skew at SS (ps)           21.6            22.6            28.0            26.7
SLVT share                              0.7%            1.0%            0.8%            0.9%
router time (min), peak (GB)            53.8, 30.6      46.1, 30.5      60.8, 37.9      61.4, 37.9
======================================  ==============  ==============  ==============  ==============

The placed databases, and so the long paths after placement, are those of
runs 25 and 26, since nothing before global route changed. ``make
long-paths-placed`` on the four-lane build gave the four named paths of
the floorplan notes:

===================================  ==========  ================================================
path                                 slack (ps)  ends
===================================  ==========  ================================================
a distributor to lane 3 register     465.3       ``u_dist.stage_phase[1]`` to ``g_lane[3].data[13]``
a write bus to lane 3                811.6       ``g_lane[3].pos[2]`` to lane 3's window buffer
b delivered report                   885.8       ``u_pack.delivered_number[1]`` to the outstanding
                                                 table
c lane 0 beat register               33.7        lane 0's survivor memory to ``beat_data[10]``
c lane 0 beat to packer              334.2       ``beat_valid`` to ``u_pack.out_data[40]``
d taps to lane 0, to lane 3          895.8,      ``u_profile.tap_data[169]`` to the lanes'
                                     824.6       ``u_next``
===================================  ==========  ================================================

At three lanes the same groups kept 66.9 ps or more (lane 0's beat
register), and 179.2 ps on the tap valid to lane 2.

Stage times
~~~~~~~~~~~

Times are read from the stage logs' modification times and the run's
own time stamps. The four-lane route waited from 09:07 to 09:45 for the
three-lane route.

==================================  ============  ============
stage                               three lanes   four lanes
==================================  ============  ============
synthesis to global route           18.4 min      29.0 min
detailed routing                    48.0 min      64.0 min
extraction to the views             8.3 min       9.9 min
``--record`` sign-off, own checks   16.1 min      23.0 min
==================================  ============  ============
