Detailed routing and the macro pins
===================================

Run 8 is a trial of ``flow/detail_route.tcl`` on the global-route database
of run 7, whose macros had been moved by hand onto the M4 tracks after the
clock tree. Its first iteration passed the macro pins and had reached 80%
after 62 minutes on eight threads, at 26 GB::

    Completing 80% with 38558 violations.
    elapsed time = 01:02:02, memory = 26456.00 (MB).

It was stopped there, because a second router of that size does not fit in
the machine's memory beside it, and run 9 was the one to keep.

Run 9 is ``make route`` on a fresh clone of commit ``4a73e85``, with
``flow/cts.tcl`` of commit ``d007074`` (the branch and macro clock nets
named apart from their buffers, so that Yosys and Verilator can read the
final netlist). Synthesis, placement and the clock tree gave the figures of
runs 5 and 6 again, since the flow runs at a fixed thread count. Global
routing had no overflow::

    route: global route SS setup WNS -142.4 ps TNS -15880.8 ps, hold WNS -3.5 ps
    route: global route legalized SS setup WNS -266.1 ps TNS -13008.0 ps, hold WNS -18.6 ps
    route: global route repaired SS setup WNS 0.1 ps TNS 0.0 ps, hold WNS -18.6 ps
    route: global route repaired FF setup WNS 298.5 ps TNS 0.0 ps, hold WNS -27.1 ps

Its detailed routing stopped in the first iteration on the pins of lane 0's
survivor memory::

    [ERROR DRT-0255] Maze Route cannot find path of net macro_clock_0_net in worker of routeBox ( 7980 31920 ) ( 11970 35910 ).

The floorplan places each macro on the placement grid, which leaves its M4
pins between M4 tracks. ``flow/detail_route.tcl`` now moves every macro up
by less than one track pitch before routing (24 to 42 nm), inside its halo,
so that no cell moves and the supply pins stay on the grid's vias::

    route: g_lane\[0\].u_lane.u_survivor_memory.u_macro moved +42 nm onto the M4 tracks
    route: u_profile.u_ram.u_macro moved +24 nm onto the M4 tracks

The proper place for this is the floorplan, which would change every stage
after it, so it is left there for the next full run.

With the macros on the tracks, the first iteration of run 9 passed the
macro pins. It took 101 minutes on eight threads (13 CPU hours, 28 GB at
its peak) and left 56,254 violations, most of them on M2 and M3::

    [INFO DRT-0199]   Number of violations = 56254.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0   1252      0    555      0     34      0     44      0
    EOL                  0      0   2532      0   1131      0    826      0    112      0     20      0      3
    Metal Spacing      137      0   1367      0   3484      0   1299      0    396      0   2700      0     53
    Recheck              8      0   3205      0   2427      0   1092      0    337      0     79      0     16
    Short                0      1   4632    307   4330     62   1535     69    321     67    286      7     40
    eolKeepOut           0      0  12189      0   3876      0   4437      0    720      0    232      0     34

At that rate the router needs several more hours, more than a working
session, so run 9 was stopped in its second iteration. The placement is
not crowded overall: over 10 um bins the standard-cell density of the
global-route database is 58.7% on average and at most 84%. The grid's rail
stacks are a candidate cause. About 13,000 of them run from M2 to M8
under the M9 straps, one on each rail every 6.48 um, and each leaves a pad
on every layer from M3 to M7 that signal routes must pass around. The M6
spacing violations (2,700) point the same way, since M6 holds no pins.
Neither cause is proven yet.

Legalizing the repair after global routing moves cells across the whole
design (13,400 um in total, up to 28 um for one cell), which cost 266 ps
of setup and 9 ps of hold at FF before the threshold swaps recovered the
setup. Hold at FF is left to the ECO stage on the routed database.
