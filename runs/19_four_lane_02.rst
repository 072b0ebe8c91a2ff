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

Still to run
------------

``make VARIANT=4lane THREADS=14 views`` from the routed database (the ECO
stage with its slew swap and clock move, about two hours of rerouting on
this machine, then the finish and the views), ``make VARIANT=4lane
handoff-views``, the two ``--record`` runs and the release run, after
which the two rows of ``signoff/pending`` are to go. The slew swap was
added to the stage after the sign-off run, and the pending list then
named the ``electrical`` item too.
