Runs
====

One row for each run of the flow that decided something. Slack figures are
at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 35 ps of setup
uncertainty, from the flow's own timer on estimated parasitics, so they
are not sign-off figures. Areas are standard-cell areas without the
macros.

===  ==========================  ========  ========  ============  ============  ========  =======  =====  ==========  =========================
run  stage reached               WNS (ps)  TNS (ps)  hold SS (ps)  hold FF (ps)  overflow  DRC      lanes  area (um2)  record
===  ==========================  ========  ========  ============  ============  ========  =======  =====  ==========  =========================
1    synthesis                                                                                      4      12,721      ``01_lane_count.rst``
2    synthesis                                                                                      3      9,736       ``01_lane_count.rst``
3    global placement, regions   -34.4     -783      not run       not run       not run   not run  3                  ``02_slice_regions.rst``
4    detailed placement stopped  -214      -30,616   not run       not run       not run   not run  3                  ``02_slice_regions.rst``
5    detailed placement, repair  -23.8     -243      not run       not run       not run   not run  3      11,269      ``03_placed.rst``
6    clock tree, repair          -24.2     -121      7.0           -1.0          not run   not run  3                  ``04_clock_tree.rst``
7    global route, repair        0.1       0         10.6          -1.2          0         not run  3                  ``05_global_route.rst``
8    detailed route stopped                                                      0         38,558   3                  ``06_detailed_route.rst``
9    detailed route stopped      0.1       0         -18.6         -27.1         0         56,254   3                  ``06_detailed_route.rst``
10   capped route, sign-off      -98.9     -12,560   -28.5         -32.9         0         19,711   3      12,072      ``07_capped_route.rst``
11   capped route, finish        -97.7     -12,541   1.9           -15.0         0         9,282    3      12,120      ``08_mesh_grid.rst``
12   capped route, sign-off      -97.7     -12,540   1.9           -15.0         0         9,282    3      12,120      ``09_fresh_machine.rst``
13   global route, delay cells   0.0       0         5.4           5.0           0         not run  3                  ``09_fresh_machine.rst``
14   run 12 with patches, DRC    -97.7     -12,541   1.9           -15.0         0         9,282    3      12,120      ``09_fresh_machine.rst``
15   detailed placement stopped                                                                     3                  ``10_routable_columns.rst``
16   clock tree stopped          0.3       0         not run       not run       not run   not run  3                  ``10_routable_columns.rst``
17   routed, sign-off pass       14.7      0         12.1          0.8           0         0        3      12,172      ``10_routable_columns.rst``
18   release, sign-off pass      14.7      0         12.1          0.8           0         0        3      12,172      ``11_release.rst``
19   new machine, sign-off pass  14.7      0         12.1          0.8           0         0        3      12,172      ``12_replaced_machine.rst``
20   clock tree, trials                                                          not run   not run  3                  ``13_scan_order.rst``
21   detailed route stopped      0.0       0         26.0          10.3          0         not run  3                  ``13_scan_order.rst``
22   routed, partial sign-off    18.9      0         10.7          4.3           0         0        3      11,674      ``14_release_1_1.rst``
23   routed, sign-off pass       18.0      0         12.2          6.1           0         0        3      11,702      ``14_release_1_1.rst``
24   release, sign-off pass      18.0      0         12.2          6.1           0         0        3      11,702      ``14_release_1_1.rst``
25   rebuild, sign-off pass      11.1      0         13.9          5.5           0         0        3      11,732      ``15_four_lane.rst``
26   first pass, sign-off pass   9.8       0         28.7          5.4           0         0        4      15,306      ``15_four_lane.rst``
27   release 1.2, three lanes    23.6      0         21.8          8.7           0         0        3      11,734      ``16_release_1_2.rst``
27   release 1.2, four lanes     18.4      0         30.0          8.9           0         0        4      15,309      ``16_release_1_2.rst``
28   ECO trials, route stopped                                                   0         61       3                  ``17_release_1_3.rst``
29   release 1.3 build, blocks   23.6      0         21.8          8.7           0         0        3      11,734      ``17_release_1_3.rst``
29   release 1.3 build, blocks   18.4      0         30.0          8.9           0         0        4      15,309      ``17_release_1_3.rst``
30   release 1.2 rebuilt, views  23.6      0         21.8          8.7           0         0        3      11,734      ``17_release_1_3.rst``
30   release 1.2 rebuilt, views  18.4      0         30.0          8.9           0         0        4      15,309      ``17_release_1_3.rst``
30   ECO trial 17, sign-off      23.3      0         23.0          8.0           0         80       3      11,749      ``17_release_1_3.rst``
30   ECO trial 4, route stopped                                                  0         4        4                  ``17_release_1_3.rst``
30   ECO trial 5, routed         18.4      0         26.0          8.3           0         0        4                  ``17_release_1_3.rst``
31   ECO trial 21, sign-off      23.3      0         23.0          8.0           0         0        3      11,749      ``17_release_1_3.rst``
31   ECO trial 8, routed         18.4      0         26.0          8.3           0         0        4                  ``17_release_1_3.rst``
31   ECO trial 22, same views    23.3      0         23.0          8.0           0         0        3      11,749      ``17_release_1_3.rst``
31   ECO trial 9, sign-off       18.4      0         26.0          8.3           0         0        4      15,325      ``17_release_1_3.rst``
32   revision 0x02, sign-off     22.8      0         20.3          6.2           0         0        3      11,760      ``18_revision_02.rst``
32   revision 0x02, four lanes   10.1      0         35.2          10.7          0         not run  4                  ``18_revision_02.rst``
33   routed, sign-off fail       29.0      0         31.4          9.1           0         0        4      15,363      ``19_four_lane_02.rst``
33   clock move, route stopped                                                   0         2,042    4                  ``19_four_lane_02.rst``
34   ECO, clock swap, sign-off   29.0      0         31.3          9.2           0         0        4      15,363      ``19_four_lane_02.rst``
===  ==========================  ========  ========  ============  ============  ========  =======  =====  ==========  =========================

Runs 3 and 4 differ in the power grid only. Run 4's slack is the global
placement's, since its detailed placement was stopped after 20 minutes.
Run 5 is the committed flow (``make place``) at commit ``95310d6``. Run 8
stopped at 80% of the router's first iteration, and run 9 after its first
iteration, so their DRC figures are the router's own counts at that point,
and run 9's slack is that of its global route. Run 10's slack is
sign-off's, on extracted parasitics of its capped routed database.
Run 11's slack is the flow's own at ``flow/finish.tcl`` on extracted
parasitics of its capped routed database; its sign-off run was cut off
with the machine that ran it. Run 12 rebuilt the same flow on a new
machine, repeated run 11's figures exactly, and its slack is sign-off's.
Run 13 is run 12's clock-tree database through the global-route stage
with the delay cells for hold. Run 14 is run 12's routed database through
the ECO stage that keeps the router's patches, with the flow's own slack
and sign-off's ``drc``, ``lvs`` and ``routing`` checks alone.
Runs 15 and 16 took run 12's netlist through the sized column strips,
and run 16's slack is that of its placement. Run 17 is the first layout
of the RTL frozen at commit ``3da9e03``, routed without a violation, and
its slack is sign-off's; its ``make signoff`` ended ``SIGNOFF PASS``.
Run 9 is ``make route`` on a fresh clone and repeats the placement and
clock tree figures of runs 5 and 6. Run 18 is release 1.0, ``make signoff
THREADS=14`` on a fresh clone of commit ``0168a42`` with sign-off's
release bars, and it repeats run 17 byte for byte. Run 19 is ``make
signoff THREADS=14`` on a fresh clone of commit ``76369a4`` on a replaced
machine, and it repeats run 18's router counts, swaps, views and sign-off
figures. Run 20 rebuilt commit ``f78eeec`` to its clock tree, on which the
chain orders of ``13_scan_order.rst`` were tried; its figures are the
trials' table there. Run 21 is commit ``c3b846e``, the flow
with the chains ordered along the tree and the delay cells, from run 20's
placement; its slack is that of its global route, and its detailed
routing was cut off with the machine that ran it. Run 22 is the same flow
from an empty build folder at commit ``b2feee5``, and its slack is that of
a sign-off run of the timing, clock, electrical, crossing and power checks
alone. Run 23 is run 22's clock-tree database through the flow of commit
``af62ce8``, with delay-cell margins set by input; its slack is that of
its ``make signoff SIGNOFF_ARGS=--record``, which ended ``SIGNOFF PASS``
and wrote ``runs/signoff.csv``. Run 24 is release 1.1: the flow from an
empty build folder in a fresh clone of commit ``af62ce8``, equal to run 23
byte for byte, and ``make signoff THREADS=14 SIGNOFF_ARGS=--release`` in
that clone at commit ``8ece327``. Run 25 is the three-lane block rebuilt
from main at commit ``1cb59dc`` in an empty build folder, with the lane
count read from the define and the scan links buffered at the chain
order, and run 26 is the four-lane derivative's first pass on the same
flow (``make VARIANT=4lane``). Their slack and hold are sign-off's.

CI
--

``make ci`` on a fresh clone of commit ``0f62ae8`` took 20.4 minutes on a
quiet machine and ended with ``6 passed, 0 failed``. Synthesis took 2
minutes and global placement 14, and the flow checks and ``signoff
--early`` on the placed database another 2.4, while the function checks
(lock, design, bench, coverage, mutants) ran beside the flow. At commit
``c22e60b``, with the formal check of the ``oldest`` gate and the failing
column-check case added beside the flow, it took 24.3 minutes beside run
18's sign-off and ended with ``7 passed, 0 failed``. The formal check
then moved after global placement, beside the checks of the placed
database, and ``make ci`` on a fresh clone of commit ``29dd8c2`` took 18.5
minutes on a quiet machine with ``7 passed, 0 failed``: 16.2 minutes to
the placed database, 2.0 more for ``signoff --early``, and the formal
check ending with it. On the replaced machine, ``make ci`` on a
fresh clone of commit ``76369a4`` took 16.4 minutes beside the start of
run 19 and ended with ``7 passed, 0 failed``.
At commit ``335cfa0``, with the chain check's failing case on a chain that
ends on a synchronizer's first stage, ``make ci`` on a fresh clone took 8.3
minutes beside the start of run 22, on the machine of runs 22 and 23, 7.3 of them
to the placed database, and ended with ``7 passed, 0 failed``.
At commit ``91841d2``, with the four-lane design and bench checks and the
chain-end guard's failing case added, ``make ci`` on a fresh clone with an
empty HOME took 11.3 minutes beside two sign-off runs and ended with ``8
passed, 0 failed``. At commit ``5dec380`` it took 8.7 minutes on a quiet machine
with the same result. At release 1.2's commit ``c094bf2``,
``.ci/run`` on a fresh clone with an empty HOME took 9.2 minutes beside
the two release sign-offs and ended ``8 passed, 0 failed``.
At commit ``ff31915``, with the output-stall ECO's model self-test and its
design and bench checks at both lane counts added, ``.ci/run`` on a fresh
clone with an empty HOME took 11.0 minutes beside an ECO trial and ended
``11 passed, 0 failed``.
At commit ``acf8087``, with the ECO's route check and mending passes,
``.ci/run`` on a fresh clone with an empty HOME took 10.4 minutes and
ended ``11 passed, 0 failed``.
At commit ``1a6424e``, with the patched bench, the radius case, the shift
constraint check and its failing case, and without the ECO's checks,
``.ci/run`` on a fresh clone with an empty HOME took 21.0 minutes (the
flow through global placement 18.7 minutes), niced beside run 32's
three-lane detailed route, and ended ``9 passed, 0 failed``.
At commit ``29de9e2``, with run 32's views, record and documents,
``.ci/run`` on a fresh clone with an empty HOME took 16.1 minutes on a
quiet machine and ended ``9 passed, 0 failed``.
At commit ``540c1f2``, with run 33's ECO stage changes, views, record and
documents, ``.ci/run`` on a fresh clone with an empty HOME took 16.3
minutes on a quiet machine and ended ``9 passed, 0 failed``.
At commit ``74c6ca2``, with the finish stage's clock swap, ``.ci/run`` on a
fresh clone with an empty HOME took 22.4 minutes beside the four-lane
release run and ended ``9 passed, 0 failed``. At release 1.3's commit
``e0acc0d`` it took 18.6 minutes on a quiet machine with the same result.

Run 32's three-lane row gives the flow's final report, and its four-lane
row the global route; the four-lane block was not routed in run 32. Run
33's first row is the routed ECO stage's report on the four-lane route
before the clock move, and its second the router's count after the first
iteration of the move's reroute, where it was stopped. Run 34's row is the finish stage's
report after the ECO stage's move and swap and the finish stage's clock
swap.
