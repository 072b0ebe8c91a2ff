Revision 0x02's four-lane block routed
======================================

Run 33 takes revision 0x02's four-lane block on from run 32's global
route (``build/sassuolo_sd_4lane/5_1_grt.odb``, flow of commit
``1a6424e``), with ``make VARIANT=4lane THREADS=14 views`` at commit
``a7772aa``, whose flow sources are those of ``1a6424e``. Nothing ran
beside the detailed route.

Detailed route
--------------

The route ran from 22:30 to 01:17 (161.7 minutes in the router, 38.8 GB
peak), against 61 minutes for release 1.2's four-lane route in run 27 and
132 minutes for run 32's three-lane route on this machine. The router's
own lines::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 26953.
    [INFO DRT-0267] cpu time = 09:18:43, elapsed time = 00:42:50, memory = 32835.94 (MB), peak = 35757.88 (MB)
    [INFO DRT-0199]   Number of violations = 3422.
    [INFO DRT-0267] cpu time = 12:29:08, elapsed time = 00:57:16, memory = 35061.88 (MB), peak = 38812.14 (MB)
    [INFO DRT-0199]   Number of violations = 1991.
    [INFO DRT-0199]   Number of violations = 47.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 34:25:46, elapsed time = 02:41:39, memory = 34369.69 (MB), peak = 38812.14 (MB)

The routed ECO stage found nothing to repair::

    eco: routed SS setup WNS 29.0 ps TNS 0.0 ps, hold WNS 31.4 ps
    eco: routed FF setup WNS 313.1 ps TNS 0.0 ps, hold WNS 9.1 ps

Sign-off of the routed database
-------------------------------

Two ``--record`` runs on this database (``--only
bench,size,placement,routing,power,slack,exceptions,goals`` and ``--only
constrained,sdc,ir,clocks``, each with its own ``--out``, 01:36 to 02:00)
passed every check but one::

    PASS  slack        36 of 36 items passed, 464 s
    PASS  routing      6 of 6 items passed, 1497 s
    PASS  ir           2 of 2 items passed, 1328 s
    FAIL  clocks       14 of 16 items passed, 1391 s
            fail slew/func/TT: 118 ps (at most 60), g_lane[3].u_lane.u_next.taps[50]_reg/CLK; 4 of 19821 pins over
            fail slew/shift/TT: 118 ps (at most 60), g_lane[3].u_lane.u_next.taps[50]_reg/CLK; 4 of 19821 pins over

=================================  ==============================================
figure                             run 33, routed, before the clock move
=================================  ==============================================
setup at SS, ``func``              +29.0 ps, lane 0's loop registers
hold at FF, both modes             +9.7 ps, lane 0's next-state triple into a slot
hold at TT                         +19.6 ps (``func``), +18.1 ps (``shift``, a scan enable)
hold at SS, both modes             +33.3 ps
timed endpoints, both modes        103,173 (82,928 in run 27)
cells (buffers and ties aside)     80,983
standard-cell area, wire length    15,363 um2, 719,647 um
power on the workload at TT        70.69 mW (estimate)
static drop VDD, VSS               1.32%, 1.38%, 45 um bump pitch
port registers from the mean, SS   32.7 ps (limit 62.5 ps)
loop-register skew at SS           28.1 ps (budget 45 ps), clock report
=================================  ==============================================

The clock slew miss
-------------------

The four registers over the limit hang on one buffer that the tree step's
split of slow leaves (``flow/cts.tcl``) added. The split takes the
registers of a leaf beyond the widest gap in distance from the leaf's
driver, and places the new buffer at their mean. Lane 3's capture-clock
leaf had those registers on two sides of its driver, so the new buffer
(``clock_split14785``, a ``BUFx4_ASAP7_75t_L`` at 163, 45 um) drove four
``scale`` registers about 20 um away and ``taps[50]_reg`` at 125, 122 um,
on 24 fF of wire. The flow's timer at SS on the final parasitics::

    slew 138.612701 {g_lane\[3\].u_lane.u_next.taps\[50\]_reg} clock_split_net14775
    slew 91.777817 {g_lane\[3\].u_lane.u_next.scale\[4\]_reg} clock_split_net14775
    slew 64.466469 {g_lane\[0\].u_lane.u_next.taps\[64\]_reg} {clknet_3_7_0_g_lane[0].u_lane.u_next.capture_clock}

The next worst register outside that net sees 64.5 ps at SS, and it
passes at TT. Run 32's three-lane block has none above 53.6 ps at SS.

The register's timing allows it to move to a buffer of the tree near it:
at FF its launch has at least 74.2 ps of hold slack
(``stored_taps[50]`` in the slots), and at SS its capture has 354.2 ps of
setup slack, against an arrival that moves by about 58 ps at FF and 87
ps at SS. The routed ECO stage (``flow/eco.tcl``) now moves each register
more than 40 um from the driver of a clock net that has a register over
70 ps of slew at SS to the nearest buffer under the same clock gate, and
routes the two nets again around the routed design::

    eco: g_lane\[3\].u_lane.u_next.taps\[50\]_reg, 138.6 ps of clock slew at SS, 114.5 um from the driver of clock_split_net14775, moves to clknet_3_5__leaf_g_lane\[3\].u_lane.u_next.capture_clock, 8.6 um away

The incremental route of those two nets works over the whole die, as run
22's delay cell did: its first iteration took 50 minutes and 41.5 GB and
left 2,042 violations::

    [INFO DRT-0199]   Number of violations = 2042.
    [INFO DRT-0267] cpu time = 10:53:01, elapsed time = 00:50:18, memory = 38460.52 (MB), peak = 41498.07 (MB)

The stage moves nothing in run 32's three-lane block, so its final
database is the one that the flow of this commit builds.

It was stopped there, 60 minutes into the stage, so that the session's
work could land, and the routed database stays the one before the move.

Sign-off with the normal bars
-----------------------------

With the clock slew listed in ``signoff/pending``, ``scripts/signoff.sh``
ran the whole sign-off on that database beside the project's own checks
(``OUT=build/sassuolo_sd_4lane VARIANT=4lane
SIGNOFF_CONFIG=signoff/sassuolo_sd_4lane.toml``, without ``--release``,
03:11 to 03:52). It found one more miss, in ``electrical``::

    FAIL  electrical   11 of 13 items passed, 476 s
            fail slew/func/SS: 1 pins over; worst place11634/A 0.3207 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst place11634/A 0.3207 ns (at most 0.32)

``place11634/A`` lies 70 um from its driver, the scan flop
``g_lane[2].u_lane.u_slots.ring[7]_reg``, which drives eight loads. The
ECO stage now also swaps the driver of each pin over the slew limit to
its faster flavour. Tried in the flow's timer on the final database, the
flop's SLVT twin gives 279.0 ps at that pin and leaves 58.4 ps of hold at
FF at its scan link (133.6 ps before) and more at its other loads::

    eco: place11634/A at 320.7 ps of slew at SS
    eco: g_lane\[2\].u_lane.u_slots.ring\[7\]_reg swapped from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL for slew
    eco: 1 drivers swapped for slew, 0 pins over the slew limit at SS left

The run ended::

    OPEN  clocks       14 of 16 items passed, 1065 s
    PASS  drc          3 of 3 items passed, 1472 s
    PASS  faults       4 of 4 items passed, 258 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL sassuolo_sd_4lane (not signed off): 29 passed; failed: electrical; open: clocks; not applicable: frozen, antenna, levels
    4 passed, 1 failed

Every other check passed, DRC and LVS among them. The own checks passed
4 of 4 beside the failed sign-off run: every chain flushed (eight of 2,438 or 2,439 flops on
``clk`` and one of 313 on ``ctl_clk``), the four-state reset simulation,
the final database (utilization 60.5%, SLVT 0.9% of 95,088 cells, 5,796
loop registers in their columns) and the clock gating floor (69.15%
against 69.0%).

Run 34: the ECO stage's swap and move, routed
---------------------------------------------

Run 34 ran ``make VARIANT=4lane THREADS=14 views`` at commit ``e45ed59``
on run 33's routed database (04:45 to 08:14), which ran the ECO stage of
commit ``280ef1f``, the finish stage and the views. Nothing heavy ran
beside it. The stage swapped the one driver and moved the one register::

    eco: place11634/A at 320.7 ps of slew at SS
    eco: g_lane\[2\].u_lane.u_slots.ring\[7\]_reg swapped from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL for slew
    eco: 1 drivers swapped for slew, 0 pins over the slew limit at SS left
    eco: g_lane\[3\].u_lane.u_next.taps\[50\]_reg, 138.6 ps of clock slew at SS, 114.5 um from the driver of clock_split_net14775, moves to clknet_3_5__leaf_g_lane\[3\].u_lane.u_next.capture_clock, 8.6 um away

The incremental route gave the router guides for every net (959,977), and
it worked over the whole die for 182 minutes (42.6 GB peak). The first
three iterations left about 2,000 spacing violations on M1 and M2, the
fourth 25, and the seventh none::

    [INFO DRT-0199]   Number of violations = 2042.
    [INFO DRT-0267] cpu time = 12:20:55, elapsed time = 00:59:18, memory = 37435.93 (MB), peak = 40664.61 (MB)
    [INFO DRT-0199]   Number of violations = 2009.
    [INFO DRT-0199]   Number of violations = 2010.
    [INFO DRT-0199]   Number of violations = 25.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 37:08:07, elapsed time = 03:02:11, memory = 37966.41 (MB), peak = 42613.46 (MB)
    eco: 1 registers moved to another clock buffer, 2 nets routed again, 0 router violations, 189.2 min
    eco: routed SS setup WNS 29.0 ps TNS 0.0 ps, hold WNS 31.4 ps
    eco: routed FF setup WNS 313.1 ps TNS 0.0 ps, hold WNS 6.0 ps
    eco: nothing to repair

The hold figure there is read on run 33's parasitics, which lack the moved
register's new wire. The finish stage's extraction of the new route
gave::

    finish: SS setup WNS 29.0 ps TNS 0.0 ps, hold WNS 31.0 ps TNS 0.0 ps
    finish: FF setup WNS 312.9 ps TNS 0.0 ps, hold WNS 9.2 ps TNS 0.0 ps
    finish: cells 95089 (R 61.8%, L 37.2%, SL 0.9%), cell area 15363.2 um2, macros 3616.0 um2, utilization 60.5%

The clock report (``make VARIANT=4lane clock-report``) shows the latest
register arrival at SS back at 447.3 ps, against 482.7 ps before the
move::

    clk      SS registers 19508 insertion  395.6 ps (375.2 to 447.3), skew  72.1 ps, port registers within  32.9 ps of the mean, macros -11.4 to +18.9 ps
    clk      SS loop registers  5796 skew  28.0 ps, within the 45 ps budget
    clk      FF registers 19508 insertion  231.0 ps (217.3 to 264.9), skew  47.6 ps, port registers within  22.4 ps of the mean, macros -9.9 to +13.8 ps
    ctl_clk  SS registers   313 insertion  153.4 ps (144.8 to 157.1), skew  12.3 ps, port registers within   8.6 ps of the mean

The layout picture is unchanged, since no cell moved.

Two ``--record`` runs on that database (each with its own ``--out``, 08:10
to 08:38) passed everything but one item of ``clocks``: three registers of
another leaf of lane 0's capture clock, 64.5 ps at SS in the flow's timer
and so under the ECO stage's 70 ps threshold, read just over the limit at
TT::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 60.863 ps (at most 60), g_lane[0].u_lane.u_next.taps[64]_reg/CLK; 3 of 19821 pins over
            fail slew/shift/TT: 60.863 ps (at most 60), g_lane[0].u_lane.u_next.taps[64]_reg/CLK; 3 of 19821 pins over

Their driver ``clkbuf_3_7_0_g_lane[0].u_lane.u_next.capture_clock`` is a
``BUFx12_ASAP7_75t_L``. The finish stage (commit ``ead2089``, design review
S19) now times the final wires at TT as well and swaps the driver of each
clock net with a register clock pin over 60 ps to its faster flavour, which
keeps the footprint, the pins and every wire. ``make VARIANT=4lane
THREADS=14 views`` ran the finish stage and the views again (09:10 to
09:26)::

    finish: g_lane[0].u_lane.u_next.taps[56]_reg/CLK at 60.70 ps of clock slew at TT, driven by clkbuf_3_7_0_g_lane\[0\].u_lane.u_next.capture_clock (BUFx12_ASAP7_75t_L)
    finish: clkbuf_3_7_0_g_lane\[0\].u_lane.u_next.capture_clock swapped from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL for clock slew
    finish: g_lane[0].u_lane.u_next.taps[64]_reg/CLK now at 59.54 ps of clock slew at TT
    finish: 1 clock drivers swapped for slew, 0 register clock pins over 60.0 ps at TT left
    finish: SS setup WNS 29.0 ps TNS 0.0 ps, hold WNS 31.3 ps TNS 0.0 ps
    finish: FF setup WNS 312.7 ps TNS 0.0 ps, hold WNS 9.2 ps TNS 0.0 ps
    finish: cells 95089 (R 61.8%, L 37.2%, SL 0.9%), cell area 15363.2 um2, macros 3616.0 um2, utilization 60.5%

The swap takes the leaf's insertion delay down by 6 ps at SS (433.6 to
427.5 ps at ``taps[64]_reg``) and leaves the worst setup and hold slack
where they were. The clock report after it is the one above, but for the
port registers at SS, 33.0 ps from the mean. The same finish stage on run
32's three-lane database (a scratch folder, 1 thread) swaps nothing and
writes a ``6_final.odb`` and ``6_final.def`` byte for byte run 32's::

    finish: 0 clock drivers swapped for slew, 0 register clock pins over 60.0 ps at TT left
    finish: SS setup WNS 22.8 ps TNS 0.0 ps, hold WNS 20.3 ps TNS 0.0 ps
    finish: FF setup WNS 330.9 ps TNS 0.0 ps, hold WNS 6.2 ps TNS 0.0 ps

The same stage at commit ``e45ed59`` on run 32's routed three-lane
database (a copy in a scratch folder, 4 threads) changes nothing, so run
32's final database stays the one that the flow builds::

    eco: 0 drivers swapped for slew, 0 pins over the slew limit at SS left
    eco: no register clock pin over 70.0 ps of slew at SS
    eco: routed FF setup WNS 330.9 ps TNS 0.0 ps, hold WNS 6.2 ps
    eco: nothing to repair
    stage: wrote 5_3_eco.odb, a copy of 5_2_route.odb

Two ``--record`` runs on that database (09:27 to 10:08) passed
``clocks`` (59.542 ps at TT, 0 of 19,821 pins over), ``ir``, ``slack``
and the rest, but failed ``routing``::

    FAIL  routing      5 of 21 items passed, 2500 s
            fail rules/Corner_Spacing/M3: 6715 in .../routing/violations.txt: VDD and _000028_ at 169.479 55.056 um, ...
            fail rules/Min_Area/M2: 29622 in .../routing/violations.txt: _000000_ at 154.377 61.065 um, ...

The finish session had written ``6_final.odb`` and its DEF again after
the swap, and extraction drops the router's patches from the database in
memory (the reason why the ECO stage extracts in a session of its own).
Commit ``5934d33`` has the finish stage list its swaps in
``6_final_clock_swaps.txt`` and apply them in a session of their own,
``flow/clock_swap.tcl``, to the ``6_final.odb`` saved before extraction.
``make VARIANT=4lane THREADS=14 views`` ran the finish stage, the swap and
the views again (10:09 to 10:26)::

    finish: 1 clock drivers swapped for slew, 0 register clock pins over 60.0 ps at TT left
    finish: SS setup WNS 29.0 ps TNS 0.0 ps, hold WNS 31.3 ps TNS 0.0 ps
    finish: FF setup WNS 312.7 ps TNS 0.0 ps, hold WNS 9.2 ps TNS 0.0 ps
    clock swap: clkbuf_3_7_0_g_lane\[0\].u_lane.u_next.capture_clock from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL

The figures in ``runs/signoff.csv`` are those of the ``--record`` runs
above, on the database without the router's patches; the release run's
``record`` check compares them with the figures of the final database.

Release sign-off
----------------

The release run (``scripts/signoff.sh`` with ``SIGNOFF_ARGS=--release``,
``OUT=build/sassuolo_sd_4lane``, ``VARIANT=4lane``) ran on this database
from 10:27 to 11:32, beside the project's own checks, and beside ``.ci/run``
on a fresh clone of commit ``74c6ca2`` for its first 22 minutes::

    PASS  electrical   13 of 13 items passed, 736 s
    PASS  slack        36 of 36 items passed, 760 s
    PASS  clocks       16 of 16 items passed, 1586 s
    PASS  routing      6 of 6 items passed, 2323 s
    PASS  drc          3 of 3 items passed, 2490 s
    PASS  mutants      2 of 2 items passed, 2617 s
    PASS  faults       7 of 7 items passed, 824 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sassuolo_sd_4lane: 31 passed; not applicable: frozen, antenna, levels
    5 passed, 0 failed

The worst signal slew at SS is 298.7 ps at ``place11664/A`` (limit 320
ps), and the worst register clock pin 59.542 ps at TT (limit 60 ps). The
own checks passed 5 of 5: every chain flushed (eight of 2,438 or 2,439
flops on ``clk`` and one of 313 on ``ctl_clk``), the four-state reset
simulation, the final database (utilization 60.5%, SLVT 0.9% of 95,088
cells, 5,796 loop registers in their columns), the clock gating floor
(69.15% against 69.0%) and the sign-off verdict. The record check found
every figure of ``runs/signoff.csv`` within its bounds on the final
database. ``mutants`` keeps its known survivor, lane 0's
``buffer_release`` stuck at 1 (finding E1).

Both pending rows are gone from ``signoff/pending``, and the hand-off
views in ``views/4lane`` are this database's.
