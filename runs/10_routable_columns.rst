Routable loop columns
=====================

Run 12's router left 39,333 violations after its first iteration and
9,282 after its second, and global routing had reported no overflow. This
record finds the cause, and runs 15 to 17 take the fix to a routed
database.

Cause
-----

Run 12's databases were read in 10 um tiles: the standard-cell area over
the free area of the placed and globally routed design, the router's
markers from ``5_2_route_drc.rpt``, and the column strips of the slice
stage. The markers follow density only loosely (16 a tile below 50%, 35
from 50 to 60%, 98 from 75 to 80%), and they do not gather at abutting
cell edges (20% of the M2 end-of-line markers lie within 0.11 um of one,
against 25% of random points in a cell), so cell padding had no support.
They gather in the loop areas instead:

====================================  =======  ==========  ============
place                                 markers  area (um2)  markers/um2
====================================  =======  ==========  ============
inside a column strip                 1,224    4,865       0.25
within 0.5 um east of a strip         2,001    1,670       1.2
rest of the loop areas                3,888    4,136       0.94
outside the loop areas                2,169    10,300      0.21
====================================  =======  ==========  ============

The exclusive strips ran over the whole height of every stage band, so
they took 41 to 54% of each loop area while their registers filled only
28 to 36% of them. The loop logic beside them packed to 75 to 91% (lane 0
91%, lane 1 85%, lane 2 75%). The layout picture coloured by unit showed
the second cause: global placement ran with the registers free, and the
slice stage then pulled them into their columns, so a third of lane 1's
loop logic stayed in lane 2's band, far from its registers.

Fix
---

Each strip now takes only the rows that its registers fill at 80%,
counting a row with a tap inside the strip as taken, and grows from the
middle of its stage band. Global placement fixes every loop register on
its row before it places the logic, and the slice stage builds the
regions on the same rows. On run 12's netlist the strips cover 2,213 um2
instead of 4,866. The change was reviewed before the full run (findings
S1 to S7 of the design review). The grid stage now also builds the M5
straps over the macros, which the detailed-route stage had added.

Run 15 sized the strips alone, from their registers' median height after
free global placement, and stopped in placement, because a strip crossed
by a tap column had too few free rows::

    [ERROR DPL-0017] cannot place instance g_lane\[1\].u_lane.u_loop.loop_s1_residual_0\[14\]_reg.

Run 16 took run 12's netlist through the final column scripts. Global
placement read -111.3 ps, since the stage 1 and stage 2 strips stand
14.3 um apart (review finding S1), but placement repair ended at +0.3 ps
with no negative slack, against -21.4 ps and -269 ps in run 12. The clock
tree stage then stopped: the hold repair added 3,465 buffers, 537 of them
were put into the strips of the registers they feed, and the strips had
no rows left for them (DPL-0017 on ``hold12495``). The hold buffers now
stay outside the strips.

Run 17
------

Run 17 is the first layout of the RTL frozen at commit ``3da9e03``. It ran
in a fresh clone: ``make build/sassuolo_sd/3_place.odb`` at commit
``3ed556e``, then ``make build/sassuolo_sd/5_2_route.odb THREADS=14`` at
commit ``ae0a877``. The second commit changed only the clock-tree and
global-route scripts, the clock report and documents, and ``make -n``
listed only the clock tree, global and detailed routing to build, so the
database equals that of one ``make`` at ``ae0a877``.

The clock tree stage split 16 clock leaves whose far registers saw more
than 55 ps of slew at SS, and the hold repair added 7,877 buffers (+3.9%
of cell area) for 6,944 endpoints, most of them scan inputs::

    [INFO RSZ-0046] Found 6944 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -67.586 | -28158.094 | g_lane[2].u_lane.u_slots.g_slot[6].stored_radius[4]_reg/SI
    final |       0 |    7877 |            0 |    +3.9% |   5.001 |   0.000 | g_lane[0].u_lane.u_llr.spare_beat[35]_reg/SI

Global routing then used 28.8% of the routing resources against 49.6% in
run 13 (run 12's placement), in one-fortieth of the time::

    [INFO GRT-0018] Total wirelength: 680579 um
    [INFO GRT-0303] Global routing runtime = 00:01:16
    route: global route repaired SS setup WNS 0.2 ps TNS 0.0 ps, hold WNS 9.4 ps
    route: global route repaired FF setup WNS 356.4 ps TNS 0.0 ps, hold WNS 5.0 ps

======================================  ==============  ==============
figure                                  run 12 and 13   run 17
======================================  ==============  ==============
synthesized cells                       66,516          65,807
densest 10 um tile after placement      83%             68%
setup after placement repair (SS)       -21.4 ps        0.0 ps
hold buffers of the clock tree stage    538             7,877
global-route wirelength                 1,108,915 um    680,579 um
global-route usage M2 / M3 / M4         59 / 60 / 57%   56 / 46 / 39%
global-route usage M5 / M6 / M7         45 / 44 / 25%   14 / 11 / 0.1%
global routing runtime                  30.5 min        1.3 min
setup after global route (SS)           0.0 ps          0.2 ps
hold after global route (SS / FF)       5.4 / 5.0 ps    9.4 / 5.0 ps
======================================  ==============  ==============

The densest tile leaves out the strip of rows under lane 0's window
buffer (x = 40 to 50 um, y = 110 to 115 um), which run 12 filled to 75%
and run 17 to 93%.

Stage times of run 17, on 15 cores with the clock tree, routing and their
repair on 14 threads and the rest on eight:

==================================  ============  ============
stage                               run 12 (min)  run 17 (min)
==================================  ============  ============
synthesis, floorplan, grid          3             3
global placement                    18            15
slice regions, scan chains          1             1
detailed placement and repair       8             3
clock trees and repair              26            17
global routing and repair           64            12
==================================  ============  ============

Detailed routing
----------------

The router ran uncapped on 14 threads and ended clean after five
iterations, in 90 minutes with pin access, at a peak of 31.3 GB. CI ran on
the same machine during the second iteration::

    [INFO DRT-0199]   Number of violations = 20569.
    [INFO DRT-0267] cpu time = 05:02:11, elapsed time = 00:24:17, memory = 25037.55 (MB), peak = 27811.04 (MB)
    [INFO DRT-0199]   Number of violations = 2329.
    [INFO DRT-0267] cpu time = 07:12:24, elapsed time = 00:34:08, memory = 27620.53 (MB), peak = 31260.62 (MB)
    [INFO DRT-0199]   Number of violations = 1212.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 18:23:59, elapsed time = 01:29:51, memory = 26084.15 (MB), peak = 31260.62 (MB)

======================================  ==============  ==============
router                                  run 12          run 17
======================================  ==============  ==============
pin access                              8 min           3.5 min
violations after iteration 0            39,333          20,569
violations after iteration 1            9,282           2,329
violations at the end                   9,282 (capped)  0
time                                    163 min         90 min
======================================  ==============  ==============

On the flow's own extraction, the routed design met setup by 14.7 ps at
SS, 14.5 ps more than at global route, and missed hold at FF by 5.1 ps on
12 write inputs of lane 2's window buffer, 10.1 ps less than at global
route::

    eco: routed SS setup WNS 14.7 ps TNS 0.0 ps, hold WNS 12.3 ps
    eco: routed FF setup WNS 363.1 ps TNS 0.0 ps, hold WNS -5.1 ps

ECO cost
--------

The ECO stage then repaired hold as before: 47 hold buffers, 416 nets
whose wires were destroyed, and a detailed route. The router routed every
net again and counted a million violations at 30% of its first iteration,
at 35 GB and rising, so the stage was stopped after 13 minutes::

    eco: 416 nets to route again
        Completing 30% with 1039911 violations.
        elapsed time = 00:08:26, memory = 35271.35 (MB).

The ECO session had extracted parasitics before the repair, which drops
the router's patches from the database in memory, so the router met the
whole design without them. On this design, therefore, an ECO that adds
cells costs more than the whole detailed route. The ECO stage now makes
only moves that keep every wire: it reads the parasitics from a separate
extraction session (``flow/extract.tcl``), swaps cells on failing paths to
the next threshold flavour, whose layout is the same, and saves the
database that it read, with its patches. On run 17's routed database 19
swaps (L to R buffers, most of them on the window buffer's write inputs)
took FF hold from -5.1 to +0.8 ps and left setup at +14.7 ps::

    eco: 19 cells swapped to another threshold flavour
    eco: after the swaps SS setup 14.7 ps, hold 12.3 ps
    eco: after the swaps FF setup 363.1 ps, hold 0.8 ps

After ``replace_cell`` the timer's worst-slack summary read -997.4 ps
while no failing path or check existed, so the stage reports the worst
path of each kind instead. The measured gap between global route and the
routed database is +14.5 ps of setup at SS and -10.1 ps of hold at FF.
The setup repair before routing therefore needs no margin. A hold margin
of 15 ps at global route would cover the hold gap, but the clock-tree
stage already added 7,877 hold buffers at 5 ps, and the swaps above mend
the gap without a wire moved, so the margin stays at 5 ps.

Sign-off
--------

The ECO, fill, views and ``make signoff SIGNOFF_ARGS=--record`` ran at
commit ``e489144``, with synthesis kept by ``make -o`` over a change of
the bench list in ``design.json``, which synthesis does not read. Every
check of ``signoff run`` passed on its own items, and so did the project's
own checks:

.. code-block:: text

    PASS  slack        36 of 37 items passed
            pass setup/func/SS: 0.014703 ns (at least 0), g_lane[1].u_lane.u_loop.loop_s1_residual_0[15]_reg/QN to g_lane[1].u_lane.u_loop.loop_s2_distance_1[0]_reg/D
            pass hold/func/FF: 0.000781 ns (at least 0)
    PASS  clocks       slew/func/TT: 55.466 ps (at most 60), 0 of 15201 pins over
    PASS  electrical   0 pins over at SS, TT and FF
    PASS  routing      0 violations, 0 shorts, 0 of 78727 signal nets open
    PASS  drc          ran 258 rules; 77309 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  lvs          0 shorts, 0 of 78729 nets open
    PASS  ir           drop/VSS: 1.5996 % (at most 2)
    PASS scan shift simulation of every chain in the final database
    PASS four-state reset simulation
    PASS utilization, SLVT share, slice columns and chains of the final database
    PASS share of flops behind a clock gate in the final database

The run still ended ``SIGNOFF FAIL``, because ``slack``, ``clocks``,
``electrical``, ``routing``, ``drc`` and ``lvs`` each failed one item:
``nothing fails under the pending row ...: remove the row``. The pending
list was emptied at commit ``931b214``, and ``make signoff`` ran again on
the same databases, rebuilding nothing but the clock report::

    SIGNOFF PASS sassuolo_sd: 29 passed; not applicable: frozen, antenna, levels, faults, record
    5 passed, 0 failed

Its figures are in ``runs/signoff.csv``.

Stage times of run 17 on 15 cores, from the files' times:

==================================  ============
stage                               minutes
==================================  ============
synthesis, floorplan, grid          2.8
global placement                    15.1
slice regions, scan chains          0.7
detailed placement and repair       3.4
clock trees and repair              16.8
global routing and repair           11.8
detailed routing                    94.1
extraction, ECO swaps               3.9
fill and final reports              4.5
views                               3.3
``signoff run`` and own checks      30.7
total                               187.1
==================================  ============

The stopped rerouting ECO (13 minutes) is left out. The clock tree,
routing and their repairs ran on 14 threads (``THREADS=14``) and the rest
on eight. The DRC deck of ``signoff run`` draws 54 of the die's 270
windows, so the DRC figures cover that share of the die.
